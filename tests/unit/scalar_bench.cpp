// Runs a text trace through scalar_pair and logs each command's destination register and flag.
// Trace lines: "W addr value" for a direct write while idle, and
// "C op dst a b imm side_addr side_value side_cycles gap" for a command, with a direct
// write of side_value to side_addr during its first side_cycles busy cycles (none if side_addr is 32).
#include "Vscalar_pair.h"
#include "verilated.h"
#include <cstdint>
#include <cstdio>

int main(int argc, char** argv) {
  if (argc < 3) return 2;
  FILE* in = fopen(argv[1], "r");
  FILE* out = fopen(argv[2], "w");
  if (!in || !out) return 2;

  Vscalar_pair top;
  auto tick = [&]() { top.clk = 0; top.eval(); top.clk = 1; top.eval(); };
  top.rst = 1;
  top.command_valid = 0;
  top.write_enable = 0;
  for (int i = 0; i < 4; i++) tick();
  top.rst = 0;

  char kind[2];
  while (fscanf(in, "%1s", kind) == 1) {
    if (kind[0] == 'W') {
      unsigned addr;
      unsigned long long value;
      if (fscanf(in, "%u %llx", &addr, &value) != 2) return 2;
      top.write_enable = 1;
      top.write_addr = addr;
      top.write_data = value;
      tick();
      top.write_enable = 0;
      continue;
    }
    unsigned op, dst, a, b, imm, side_addr, side_cycles, gap;
    unsigned long long side_value;
    if (fscanf(in, "%u %u %u %u %u %u %llx %u %u", &op, &dst, &a, &b, &imm, &side_addr, &side_value, &side_cycles, &gap) != 9) return 2;
    for (unsigned i = 0; i < gap; i++) tick();
    top.command_valid = 1;
    top.command_op = op;
    top.command_dst = dst;
    top.command_a = a;
    top.command_b = b;
    top.command_imm = imm;
    top.eval();
    if (!top.command_ready) { fprintf(stderr, "command_ready low while idle\n"); return 1; }
    tick();

    // Keep command_valid high with another operation to check that busy blocks it
    top.command_op = (op + 1) & 15;
    int cycles = 0;
    top.eval();
    while (top.busy) {
      if (top.command_ready) { fprintf(stderr, "command_ready high while busy\n"); return 1; }
      bool side = side_addr < 32 && cycles < (int)side_cycles;
      top.write_enable = side;
      top.write_addr = side_addr;
      top.write_data = side_value;
      tick();
      top.write_enable = 0;
      top.eval();
      if (++cycles > 100) { fprintf(stderr, "busy never fell\n"); return 1; }
    }
    top.command_valid = 0;
    top.read_addr_a = dst;
    top.eval();
    fprintf(out, "%09llx %u %d\n", (unsigned long long)top.read_data_a, (unsigned)top.flag, cycles);
  }
  for (unsigned r = 0; r < 32; r++) {
    top.read_addr_b = r;
    top.eval();
    fprintf(out, "%09llx\n", (unsigned long long)top.read_data_b);
  }
  fclose(out);
  return 0;
}
