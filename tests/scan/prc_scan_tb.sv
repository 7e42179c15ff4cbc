// Scan shift testbench for the prc netlist
module prc_scan_tb;

  localparam int CHAINS = 8;
  localparam int ALTERNATING = 256;
  localparam int WALKING = 256;
  localparam int RANDOM_MARGIN = 512;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic chan_valid = 1'b0;
  logic chan_ready;
  logic [63:0] chan_data = '0;
  logic chan_last = 1'b0;
  logic prec_valid;
  logic prec_ready = 1'b0;
  logic [63:0] prec_data;
  logic prec_last;
  logic slot_strobe = 1'b0;
  logic slot_done;
  logic slot_error;

  prc dut (.*);

  // Shift at 100 MHz
  always #5 clk_core = ~clk_core;

  // Chain c sees alternating bits, then a walking one and a walking zero at a
  // place of its own, then a hashed random stream long enough to fill it
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] hash;
    int place;
    place = 32 + 16 * chain;
    if (cycle < ALTERNATING) begin
      return cycle[0];
    end
    if (cycle < ALTERNATING + WALKING) begin
      return cycle - ALTERNATING == place;
    end
    if (cycle < ALTERNATING + 2 * WALKING) begin
      return cycle - ALTERNATING - WALKING != place;
    end
    hash = 32'(cycle) * 32'h9E3779B1 ^ 32'(chain + 1) * 32'h85EBCA6B;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  int length [CHAINS];
  int inverted [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  int longest;
  int cycles;
  int total_errors;
  logic expected;

  initial begin
    // Expected length and output polarity of every chain
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", c), inverted[c])) begin
        $fatal(1, "SCAN FAIL: no length or polarity given for chain %0d", c);
      end
      if (length[c] < 1) begin
        $fatal(1, "SCAN FAIL: chain %0d has length %0d", c, length[c]);
      end
      longest = length[c] > longest ? length[c] : longest;
      compared[c] = 0;
      errors[c] = 0;
    end
    cycles = longest + ALTERNATING + 2 * WALKING + longest + RANDOM_MARGIN;

    // Shift: sample before each rising edge, then drive the next bit
    @(negedge clk_core);
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) begin
          expected = pattern_bit(c, k - length[c]) ^ inverted[c][0];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (errors[c] <= 5) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", c, k, scan_out[c], expected);
            end
          end
        end
        scan_in[c] = pattern_bit(c, k);
      end
      @(negedge clk_core);
    end

    // Results
    total_errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", c, length[c], compared[c], errors[c]);
      total_errors += errors[c];
    end
    if (total_errors != 0) begin
      $fatal(1, "SCAN FAIL: %0d mismatches in %0d shift cycles", total_errors, cycles);
    end
    $display("SCAN PASS: %0d shift cycles", cycles);
    $finish;
  end

endmodule
