// Four-state reset check of prc: no control output is unknown after a reset of minimum length
`timescale 1ns / 1ps

module prc_xprop_tb;

  localparam real PERIOD = 0.889;
  localparam integer RESET_CYCLES = 4;
  localparam integer IDLE_CYCLES = 300;
  localparam integer SUBBAND_LIMIT = 40000;
  localparam integer PACKET_WORDS = 257;

  reg clk_core = 1'b0;
  reg rst_n = 1'b1;
  reg chan_valid = 1'b0;
  reg chan_last = 1'b0;
  reg [63:0] chan_data = 64'd0;
  reg prec_ready = 1'b0;
  reg slot_strobe = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire chan_ready;
  wire prec_valid;
  wire prec_last;
  wire [63:0] prec_data;
  wire slot_done;
  wire slot_error;
  wire [7:0] scan_out;

  prc dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .chan_valid(chan_valid),
    .chan_ready(chan_ready),
    .chan_last(chan_last),
    .chan_data(chan_data),
    .prec_valid(prec_valid),
    .prec_ready(prec_ready),
    .prec_last(prec_last),
    .prec_data(prec_data),
    .slot_strobe(slot_strobe),
    .slot_done(slot_done),
    .slot_error(slot_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2.0) clk_core = ~clk_core;

  reg checking = 1'b0;
  integer cycles_checked = 0;
  integer unknown_cycles = 0;
  integer words_in = 0;
  integer words_out = 0;
  integer last_flags = 0;
  integer done_pulses = 0;
  integer error_pulses = 0;
  integer word;
  reg [31:0] random_state = 32'h2545f491;

  // Outputs are judged at the falling edge, half a cycle after they change
  always @(negedge clk_core) begin
    if (checking) begin
      cycles_checked = cycles_checked + 1;
      if ((^{chan_ready, prec_valid, prec_last, slot_done, slot_error}) === 1'bx
          || (prec_valid === 1'b1 && (^prec_data) === 1'bx)) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 10) begin
          $display("XPROP FAIL cycle %0d after reset: chan_ready %b prec_valid %b prec_last %b slot_done %b slot_error %b prec_data %h",
                   cycles_checked, chan_ready, prec_valid, prec_last, slot_done, slot_error, prec_data);
        end
      end
      if (slot_done === 1'b1) done_pulses = done_pulses + 1;
      if (slot_error === 1'b1) error_pulses = error_pulses + 1;
    end
  end

  // transfers, and a ready that stalls one cycle in three
  always @(posedge clk_core) begin
    if (checking) begin
      if (chan_valid && chan_ready === 1'b1) words_in = words_in + 1;
      if (prec_valid === 1'b1 && prec_ready) begin
        words_out = words_out + 1;
        if (prec_last === 1'b1) last_flags = last_flags + 1;
      end
      prec_ready <= (cycles_checked % 3) != 0;
    end
  end

  function [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    begin
      value = state ^ (state << 13);
      value = value ^ (value >> 17);
      next_random = value ^ (value << 5);
    end
  endfunction

  // One word, held until the block takes it
  task send(input [63:0] data, input last);
    begin
      @(negedge clk_core);
      chan_valid = 1'b1;
      chan_data = data;
      chan_last = last;
      @(posedge clk_core);
      while (chan_ready !== 1'b1 && cycles_checked < SUBBAND_LIMIT) @(posedge clk_core);
      @(negedge clk_core);
      chan_valid = 1'b0;
      chan_last = 1'b0;
      chan_data = 64'd0;
    end
  endtask

  initial begin
    // Every flop starts unknown. Reset at its minimum length, every input known.
    repeat (2) @(negedge clk_core);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_n = 1'b1;
    @(posedge clk_core);
    #(PERIOD / 4.0);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk_core);

    // no-operation packet, a slot strobe, a packet with a bad sync, a configuration
    // of one iteration and one step, then one channel packet
    send({8'h00, 8'hb5, 16'd0, 32'd0}, 1'b1);
    @(negedge clk_core);
    slot_strobe = 1'b1;
    @(negedge clk_core);
    slot_strobe = 1'b0;
    send({8'h02, 8'hb4, 16'd256, 32'd0}, 1'b1);
    send({8'h01, 8'hb5, 16'd1, 2'd0, 6'd1, 4'd1, 4'd1, 16'd0}, 1'b0);
    send({8'h00, 24'h800000, 8'hf9, 24'h800000}, 1'b1);
    send({8'h02, 8'hb5, 16'd256, 2'd0, 6'd0, 19'd0, 5'd16}, 1'b0);
    for (word = 0; word < 256; word = word + 1) begin
      random_state = next_random(random_state);
      chan_data[31:0] = random_state;
      random_state = next_random(random_state);
      send({random_state, chan_data[31:0]}, word == 255);
    end

    // the precoder packet, then a quiet tail
    while (words_out < PACKET_WORDS && cycles_checked < SUBBAND_LIMIT) @(negedge clk_core);
    repeat (100) @(negedge clk_core);

    if (words_in != 4 + PACKET_WORDS || words_out != PACKET_WORDS || last_flags != 1 || done_pulses != 1
        || error_pulses < 1) begin
      $display("XPROP FAIL stimulus incomplete: %0d cycles, %0d words in, %0d words out, %0d prec_last, %0d slot_done, %0d slot_error",
               cycles_checked, words_in, words_out, last_flags, done_pulses, error_pulses);
    end else if (unknown_cycles != 0) begin
      $display("XPROP FAIL %0d of %0d cycles with an unknown control output", unknown_cycles, cycles_checked);
    end else begin
      $display("XPROP PASS %0d cycles checked, %0d words in, %0d words out", cycles_checked, words_in, words_out);
    end
    $finish;
  end

endmodule
