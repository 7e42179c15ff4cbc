// 256 x 64 SRAM wrapper with registered read data
module prc_sram_256x64 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (addr),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  // The macro's output goes straight into a flop, so no logic sits on its clock-to-output path
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
