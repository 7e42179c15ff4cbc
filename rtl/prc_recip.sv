// Reciprocal of a positive SF, seven-stage pipeline that takes an operand every cycle.
// A bipartite table gives a 16-bit seed y0 good to 13.39 bits, and one Newton step
// y1 = y0 - y0 (X y0 - 1) brings it to a 24-bit mantissa with one RNE at the end.
// Each multiply reduces its rows to carry-save form in one stage and adds them
// in the next. Zero, negative or unnormalized input gives the largest SF.
module prc_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [34:0] in_data,
  output logic        out_valid,
  output logic [34:0] out_data
);

  localparam logic [34:0] SF_MAX = {1'b0, 10'd511, 24'hffffff};

  logic [6:0] valid;

  // Stage 1: operand
  logic [9:0]  exponent_1;
  logic [23:0] mantissa_1;
  logic        invalid_1;

  // Stage 2: seed and result exponent
  logic [23:0] mantissa_2;
  logic [15:0] seed_2;
  logic [9:0]  exponent_2;
  logic        exact_2;
  logic        saturate_2;

  // Stage 3: m Y0 in carry-save form
  logic [26:0] delta_sum_3;
  logic [26:0] delta_carry_3;
  logic [15:0] seed_3;
  logic [9:0]  exponent_3;
  logic        exact_3;
  logic        saturate_3;

  // Stage 4: negated, rounded correction in offset binary
  logic [15:0] correction_4;
  logic [15:0] seed_4;
  logic [9:0]  exponent_4;
  logic        exact_4;
  logic        saturate_4;

  // Stage 5: Y0 times the correction in carry-save form, and the Y0 term
  logic [31:0] term_sum_5;
  logic [31:0] term_carry_5;
  logic [28:0] base_5;
  logic [9:0]  exponent_5;
  logic        exact_5;
  logic        saturate_5;

  // Stage 6: y1 before rounding
  logic [23:0] truncated_6;
  logic        guard_6;
  logic        sticky_6;
  logic [9:0]  exponent_6;
  logic        exact_6;
  logic        saturate_6;

  // Sixteen rows to two by rows of full adders, six levels deep
  function automatic logic [63:0] compress(input logic [15:0][31:0] rows);
    logic [15:0][31:0] level;
    logic [15:0][31:0] next;
    level = rows;
    for (int step = 0; step < 6; step++) begin
      next = '0;
      for (int group = 0; group < 5; group++) begin
        next[2 * group] = level[3 * group] ^ level[3 * group + 1] ^ level[3 * group + 2];
        next[2 * group + 1] = ((level[3 * group] & level[3 * group + 1]) | (level[3 * group] & level[3 * group + 2]) | (level[3 * group + 1] & level[3 * group + 2])) << 1;
      end
      next[10] = level[15];
      level = next;
    end
    compress = {level[1], level[0]};
  endfunction

  // Valid chain
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:0], in_valid};
    end
  end

  assign out_valid = valid[6];

  // Stage 1
  always_ff @(posedge clk) begin
    exponent_1 <= in_data[33:24];
    mantissa_1 <= in_data[23:0];
    invalid_1 <= in_data[34] | ~in_data[23];
  end

  // Stage 2
  logic [14:0] initial_value;
  logic [6:0]  offset_value;
  logic        exact_1;

  prc_recip_table table_rom (
    .initial_index (mantissa_1[22:14]),
    .offset_index  ({mantissa_1[22:18], mantissa_1[13:10]}),
    .initial_value (initial_value),
    .offset_value  (offset_value)
  );

  assign exact_1 = mantissa_1[22:0] == '0;

  always_ff @(posedge clk) begin
    mantissa_2 <= mantissa_1;
    seed_2 <= {1'b1, initial_value} + {{9{offset_value[6]}}, offset_value};
    exponent_2 <= exact_1 ? -exponent_1 : ~exponent_1;
    exact_2 <= exact_1;
    saturate_2 <= invalid_1 | (exact_1 & (exponent_1 == 10'h200));
  end

  // Stage 3: only the low 27 bits of m Y0 are formed, because m Y0 - 2^39 fits 27 signed bits
  logic [15:0][31:0] delta_rows;
  logic [63:0]       delta_2;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      delta_rows[i] = seed_2[i] ? ({8'd0, mantissa_2} << i) : 32'd0;
    end
  end

  assign delta_2 = compress(delta_rows);

  always_ff @(posedge clk) begin
    delta_sum_3 <= delta_2[26:0];
    delta_carry_3 <= delta_2[58:32];
    seed_3 <= seed_2;
    exponent_3 <= exponent_2;
    exact_3 <= exact_2;
    saturate_3 <= saturate_2;
  end

  // Stage 4: correction = RNE(delta / 2^11), kept as 2^15 - correction
  logic [26:0] delta_3;
  logic        round_up_3;
  logic [15:0] negated_3;

  assign delta_3 = delta_sum_3 + delta_carry_3;
  assign round_up_3 = delta_3[10] & (delta_3[11] | (delta_3[9:0] != '0));
  assign negated_3 = ~delta_3[26:11] + {15'd0, ~round_up_3};

  always_ff @(posedge clk) begin
    correction_4 <= {~negated_3[15], negated_3[14:0]};
    seed_4 <= seed_3;
    exponent_4 <= exponent_3;
    exact_4 <= exact_3;
    saturate_4 <= saturate_3;
  end

  // Stage 5: Y0 2^28 - Y0 correction = Y0 (2^13 - 1) 2^15 + Y0 (2^15 - correction)
  logic [15:0][31:0] term_rows;
  logic [63:0]       term_4;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      term_rows[i] = correction_4[i] ? ({16'd0, seed_4} << i) : 32'd0;
    end
  end

  assign term_4 = compress(term_rows);

  always_ff @(posedge clk) begin
    term_sum_5 <= term_4[31:0];
    term_carry_5 <= term_4[63:32];
    base_5 <= {seed_4, 13'd0} - {13'd0, seed_4};
    exponent_5 <= exponent_4;
    exact_5 <= exact_4;
    saturate_5 <= saturate_4;
  end

  // Stage 6: total at 2^-20 of the result ulp.
  // It wraps only for the exact input 2^23, whose result is replaced in stage 7.
  logic [43:0] base_shifted_5;
  logic [43:0] partial_sum_5;
  logic [43:0] partial_carry_5;
  logic [43:0] total_5;

  assign base_shifted_5 = {base_5, 15'd0};
  assign partial_sum_5 = base_shifted_5 ^ {12'd0, term_sum_5} ^ {12'd0, term_carry_5};
  assign partial_carry_5 = {(base_shifted_5[42:0] & {11'd0, term_sum_5}) | (base_shifted_5[42:0] & {11'd0, term_carry_5}) | ({11'd0, term_sum_5} & {11'd0, term_carry_5}), 1'b0};
  assign total_5 = partial_sum_5 + partial_carry_5;

  always_ff @(posedge clk) begin
    truncated_6 <= total_5[43:20];
    guard_6 <= total_5[19];
    sticky_6 <= total_5[18:0] != '0;
    exponent_6 <= exponent_5;
    exact_6 <= exact_5;
    saturate_6 <= saturate_5;
  end

  // Stage 7: RNE and result
  logic [23:0] rounded_6;

  assign rounded_6 = truncated_6 + {23'd0, guard_6 & (sticky_6 | truncated_6[0])};

  always_ff @(posedge clk) begin
    if (saturate_6) begin
      out_data <= SF_MAX;
    end else if (exact_6) begin
      out_data <= {1'b0, exponent_6, 24'h800000};
    end else begin
      out_data <= {1'b0, exponent_6, rounded_6};
    end
  end

endmodule
