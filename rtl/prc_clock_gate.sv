// Latch-based clock gate, replaced by the kit's ICG cell in synthesis
module prc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // Transparent while clk is low, so the enable cannot glitch the high phase
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
