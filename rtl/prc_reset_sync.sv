// Reset synchronizer: asserted at once by rst_n, released on the second clock edge
module prc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage;

  // These two flops are the only ones with an asynchronous set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b1;
      rst <= 1'b1;
    end else begin
      stage <= 1'b0;
      rst <= stage;
    end
  end

endmodule
