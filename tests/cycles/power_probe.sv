// Cycles of POWER's T branch, from the choice to the state after POWER_SUM
module power_probe (
  input logic clk,
  input logic rst,
  input logic choice_t,
  input logic sum_done
);
  int start;
  int cycle;
  bit open;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      open <= 1'b0;
    end else if (choice_t) begin
      start <= cycle;
      open <= 1'b1;
    end else if (open & sum_done) begin
      $display("PROBE power_t_cycles %0d", cycle - start + 1);
      open <= 1'b0;
    end
  end
endmodule

bind prc_sequencer power_probe u_power_probe (
  .clk(clk),
  .rst(rst),
  .choice_t((state == POWER_CHOICE) & power_from_t),
  .sum_done((state == POWER_SUM) & entered & list_done)
);
