// Streams operands (binary uint64 words) through prc_recip back to back and writes the results.
#include "Vprc_recip.h"
#include "verilated.h"
#include <cstdint>
#include <cstdio>
#include <vector>

int main(int argc, char** argv) {
  if (argc < 3) return 2;
  FILE* in = fopen(argv[1], "rb");
  if (!in) return 2;
  std::vector<uint64_t> operands;
  uint64_t word;
  while (fread(&word, 8, 1, in) == 1) operands.push_back(word);
  fclose(in);

  Vprc_recip top;
  auto tick = [&]() { top.clk = 0; top.eval(); top.clk = 1; top.eval(); };
  top.rst = 1;
  top.in_valid = 0;
  for (int i = 0; i < 4; i++) tick();
  top.rst = 0;

  // A one-cycle gap every 1000 operands checks that in_valid gaps travel with the data
  std::vector<uint64_t> results;
  size_t sent = 0;
  long cycle = 0, first_in = -1, first_out = -1;
  while (results.size() < operands.size() && cycle < 2 * (long)operands.size() + 100) {
    bool send = sent < operands.size() && !(sent % 1000 == 999 && cycle % 2);
    top.in_valid = send;
    if (send) top.in_data = operands[sent];
    tick();
    if (send && sent++ == 0) first_in = cycle;
    cycle++;
    if (top.out_valid) {
      if (first_out < 0) first_out = cycle;
      results.push_back(top.out_data);
    }
  }
  FILE* out = fopen(argv[2], "wb");
  if (!out) return 2;
  fwrite(results.data(), 8, results.size(), out);
  fclose(out);
  printf("latency %ld\n", first_out - first_in);
  return results.size() == operands.size() ? 0 : 1;
}
