// prc_scalar with its own prc_recip, for the unit bench.
module scalar_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic        command_valid,
  input  logic [3:0]  command_op,
  input  logic [6:0]  command_dst,
  input  logic [6:0]  command_a,
  input  logic [6:0]  command_b,
  input  logic [9:0]  command_imm,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [34:0] write_data,
  input  logic [6:0]  read_addr_a,
  output logic [34:0] read_data_a,
  input  logic [6:0]  read_addr_b,
  output logic [34:0] read_data_b,
  output logic        pending_a,
  output logic        pending_b,
  output logic        pending_dst,
  output logic        write_free,
  output logic        direct_free,
  output logic        busy
);

  logic [16:0] command_select_dst;
  logic [16:0] command_select_a;
  logic [16:0] command_select_b;
  logic [16:0] read_select_a;
  logic [16:0] read_select_b;
  logic        recip_request;
  logic [34:0] recip_operand;
  logic        recip_done;
  logic [34:0] recip_result;

  // The unit takes its addresses predecoded as well
  assign command_select_dst = {9'(1) << command_dst[6:3], 8'(1) << command_dst[2:0]};
  assign command_select_a = {9'(1) << command_a[6:3], 8'(1) << command_a[2:0]};
  assign command_select_b = {9'(1) << command_b[6:3], 8'(1) << command_b[2:0]};
  assign read_select_a = {9'(1) << read_addr_a[6:3], 8'(1) << read_addr_a[2:0]};
  assign read_select_b = {9'(1) << read_addr_b[6:3], 8'(1) << read_addr_b[2:0]};

  prc_scalar scalar (.*);

  prc_recip recip (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (recip_request),
    .in_data   (recip_operand),
    .out_valid (recip_done),
    .out_data  (recip_result)
  );

endmodule
