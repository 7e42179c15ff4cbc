// Scalar unit: 32 SF registers and one operation at a time on them.
// An accepted command latches its operands, and its result is written to the
// destination register in the cycle that busy falls, so the next command reads
// the new value. MUL and ADD run four stages (partial products or alignment,
// exact sum, normalize, RNE), and RECIP waits on the shared prc_recip.
//
//   op  name   result                          cycles busy
//   0   MOV    dst = a                         1
//   1   MUL    dst = SMUL(a, b)                4
//   2   ADD    dst = SADD(a, b)                4
//   3   SUB    dst = SADD(a, -b)               4
//   4   NEG    dst = -a (zero stays zero)      1
//   5   SCALE  dst = a 2^imm, clamped as NS    2
//   6   RECIP  dst = RECIP(a)                  prc_recip latency + 2
//   7   MAX    dst = larger of a and b         3
//   8   CMPLE  flag = (a <= b), no write       2
//   9-15       no operation                    1
//
// A direct write has the register file's write port first. A finished result
// waits while write_enable is high, with busy held.
module prc_scalar (
  input  logic        clk,
  input  logic        rst,
  input  logic        command_valid,
  output logic        command_ready,
  input  logic [3:0]  command_op,
  input  logic [4:0]  command_dst,
  input  logic [4:0]  command_a,
  input  logic [4:0]  command_b,
  input  logic [9:0]  command_imm,
  input  logic        write_enable,
  input  logic [4:0]  write_addr,
  input  logic [34:0] write_data,
  input  logic [4:0]  read_addr_a,
  output logic [34:0] read_data_a,
  input  logic [4:0]  read_addr_b,
  output logic [34:0] read_data_b,
  output logic        busy,
  output logic        flag,
  output logic        recip_request,
  output logic [34:0] recip_operand,
  input  logic        recip_done,
  input  logic [34:0] recip_result
);

  localparam logic [3:0] OP_MOV = 4'd0;
  localparam logic [3:0] OP_MUL = 4'd1;
  localparam logic [3:0] OP_ADD = 4'd2;
  localparam logic [3:0] OP_SUB = 4'd3;
  localparam logic [3:0] OP_NEG = 4'd4;
  localparam logic [3:0] OP_SCALE = 4'd5;
  localparam logic [3:0] OP_RECIP = 4'd6;
  localparam logic [3:0] OP_MAX = 4'd7;
  localparam logic [3:0] OP_CMPLE = 4'd8;

  localparam logic [34:0] SF_ZERO = {1'b0, 10'h200, 24'd0};

  logic [34:0] registers [32];

  logic        accept;
  logic [3:0]  op;
  logic [4:0]  dst;
  logic [9:0]  imm;
  logic [34:0] operand_a;
  logic [34:0] operand_b;
  logic [34:0] multiplicand;
  logic [34:0] multiplier;
  logic        mul_op;
  logic        add_op;
  logic [3:0]  done_stage;
  logic        recip_op;
  logic        recip_wait;
  logic        recip_taken;
  logic        pending;
  logic        finished;
  logic        writes_register;
  logic [3:0]  stage;
  logic        result_write;
  logic [34:0] result;

  assign command_ready = ~busy;
  assign accept = command_valid & ~busy;

  // Register file reads, one-hot AND-OR to keep the four ports small. A
  // write still pending in the write stage is passed to every read.
  logic        pending_write;
  logic [4:0]  pending_address;
  logic [34:0] pending_value;

  function automatic logic [34:0] read_register(input logic [4:0] address);
    read_register = '0;
    for (int i = 0; i < 32; i++) begin
      read_register = read_register | (registers[i] & {35{address == 5'(i)}});
    end
    if (pending_write & (pending_address == address)) begin
      read_register = pending_value;
    end
  endfunction

  assign read_data_a = read_register(read_addr_a);
  assign read_data_b = read_register(read_addr_b);

  // Command and operands, operand_b also takes the reciprocal result
  always_ff @(posedge clk) begin
    if (accept) begin
      dst <= command_dst;
      imm <= command_imm;
      operand_a <= read_register(command_a);
      operand_b <= read_register(command_b);
      multiplicand <= read_register(command_a);
      multiplier <= read_register(command_b);
    end else if (recip_wait & recip_done) begin
      operand_b <= recip_result;
    end
  end

  // Sequencing, stage is one-hot from the cycle after acceptance.
  // The operation classes are decoded into flops because they steer the
  // register file's write enables. A finished result can wait because the
  // operands and every datapath stage stay unchanged until busy falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      stage <= '0;
      recip_request <= 1'b0;
      recip_wait <= 1'b0;
      recip_taken <= 1'b0;
      pending <= 1'b0;
      op <= OP_MOV;
      mul_op <= 1'b0;
      add_op <= 1'b0;
      done_stage <= '0;
      recip_op <= 1'b0;
      writes_register <= 1'b0;
    end else begin
      recip_request <= accept & (command_op == OP_RECIP);
      recip_taken <= recip_wait & recip_done;
      if (accept) begin
        op <= command_op;
        mul_op <= command_op == OP_MUL;
        add_op <= (command_op == OP_ADD) | (command_op == OP_SUB);
        case (command_op)
          OP_MUL, OP_ADD, OP_SUB: done_stage <= 4'b1000;
          OP_MAX: done_stage <= 4'b0100;
          OP_SCALE, OP_CMPLE: done_stage <= 4'b0010;
          OP_RECIP: done_stage <= 4'b0000;
          default: done_stage <= 4'b0001;
        endcase
        recip_op <= command_op == OP_RECIP;
        writes_register <= (command_op != OP_CMPLE) & (command_op < 4'd9);
        busy <= 1'b1;
        stage <= 4'b0001;
        recip_wait <= command_op == OP_RECIP;
        pending <= 1'b0;
      end else begin
        stage <= {stage[2:0], 1'b0};
        if (recip_done) begin
          recip_wait <= 1'b0;
        end
        if (busy & finished) begin
          if (result_write | ~writes_register) begin
            busy <= 1'b0;
            pending <= 1'b0;
          end else begin
            pending <= 1'b1;
          end
        end
      end
    end
  end

  assign recip_operand = operand_a;

  assign finished = pending | recip_taken | ((stage & done_stage) != '0);

  assign result_write = busy & finished & writes_register & ~write_enable;

  // Exact compare, the biased exponent and mantissa order magnitudes.
  // Three groups are compared in the first cycle and combined in the second.
  logic [33:0] key_a;
  logic [33:0] key_b;
  logic [2:0]  group_less;
  logic [2:0]  group_equal;
  logic        magnitude_less;
  logic        magnitude_equal;
  logic        less_equal;

  assign key_a = {~operand_a[33], operand_a[32:0]};
  assign key_b = {~operand_b[33], operand_b[32:0]};

  always_ff @(posedge clk) begin
    group_less <= {key_a[33:22] < key_b[33:22], key_a[21:11] < key_b[21:11], key_a[10:0] < key_b[10:0]};
    group_equal <= {key_a[33:22] == key_b[33:22], key_a[21:11] == key_b[21:11], key_a[10:0] == key_b[10:0]};
  end

  assign magnitude_less = group_less[2] | (group_equal[2] & group_less[1]) | (group_equal[2] & group_equal[1] & group_less[0]);
  assign magnitude_equal = group_equal == 3'b111;
  assign less_equal = operand_a[34] ? (~operand_b[34] | ~magnitude_less) : (~operand_b[34] & (magnitude_less | magnitude_equal));

  always_ff @(posedge clk) begin
    if (rst) begin
      flag <= 1'b0;
    end else if (stage[1] & (op == OP_CMPLE)) begin
      flag <= less_equal;
    end
  end

  // SCALE
  logic [10:0] scaled_exponent;
  logic [34:0] scaled;

  assign scaled_exponent = {operand_a[33], operand_a[33:24]} + {imm[9], imm};

  always_comb begin
    if (~operand_a[23] | ($signed(scaled_exponent) < -11'sd512)) begin
      scaled = SF_ZERO;
    end else if ($signed(scaled_exponent) > 11'sd511) begin
      scaled = {operand_a[34], 10'd511, 24'hffffff};
    end else begin
      scaled = {operand_a[34], scaled_exponent[9:0], operand_a[23:0]};
    end
  end

  // MUL stage 1: 24 rows to carry-save form, seven levels of full adders.
  // The multiplier has its own copy of the operands to keep their fanout
  // off the other operations.
  logic [23:0][47:0] product_rows;
  logic [23:0][47:0] level;
  logic [23:0][47:0] next;
  logic [47:0]       product_sum_1;
  logic [47:0]       product_carry_1;
  logic [11:0]       product_exponent_1;
  logic              product_sign_1;
  logic              product_zero_1;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      product_rows[i] = multiplier[i] ? ({24'd0, multiplicand[23:0]} << i) : 48'd0;
    end
    level = product_rows;
    for (int step = 0; step < 7; step++) begin
      next = '0;
      for (int group = 0; group < 8; group++) begin
        next[2 * group] = level[3 * group] ^ level[3 * group + 1] ^ level[3 * group + 2];
        next[2 * group + 1] = ((level[3 * group] & level[3 * group + 1]) | (level[3 * group] & level[3 * group + 2]) | (level[3 * group + 1] & level[3 * group + 2])) << 1;
      end
      level = next;
    end
  end

  always_ff @(posedge clk) begin
    product_sum_1 <= level[0];
    product_carry_1 <= level[1];
    product_exponent_1 <= {{2{multiplicand[33]}}, multiplicand[33:24]} + {{2{multiplier[33]}}, multiplier[33:24]};
    product_sign_1 <= multiplicand[34] ^ multiplier[34];
    product_zero_1 <= ~multiplicand[23] | ~multiplier[23];
  end

  // MUL stage 2: exact product
  logic [47:0] product_2;
  logic [11:0] product_exponent_2;
  logic        product_sign_2;
  logic        product_zero_2;

  always_ff @(posedge clk) begin
    product_2 <= product_sum_1 + product_carry_1;
    product_exponent_2 <= product_exponent_1;
    product_sign_2 <= product_sign_1;
    product_zero_2 <= product_zero_1;
  end

  // ADD stage 1: the operand with the larger exponent goes first. Equal
  // exponents are sorted by the sign of the difference in stages 2 and 3.
  logic        sign_b;
  logic [9:0]  difference_ab;
  logic [9:0]  difference_ba;
  logic        swap;
  logic [23:0] small_mantissa;
  logic [9:0]  shift;
  logic [4:0]  shift_low;
  logic [23:0] sticky_mask;
  logic        large_sign_1;
  logic        small_sign_1;
  logic [9:0]  large_exponent_1;
  logic [23:0] large_mantissa_1;
  logic [23:0] small_mantissa_1;
  logic [4:0]  shift_1;
  logic        far_1;
  logic        equal_1;
  logic        sticky_1;

  assign sign_b = operand_b[34] ^ (op == OP_SUB);
  assign difference_ab = operand_a[33:24] - operand_b[33:24];
  assign difference_ba = operand_b[33:24] - operand_a[33:24];
  assign swap = $signed(operand_a[33:24]) < $signed(operand_b[33:24]);
  assign small_mantissa = swap ? operand_a[23:0] : operand_b[23:0];
  assign shift = swap ? difference_ba : difference_ab;
  assign shift_low = shift[4:0];

  // Bits of the small mantissa that fall below the sticky position
  always_comb begin
    if (shift > 10'd26) begin
      sticky_mask = 24'hffffff;
    end else if (shift > 10'd3) begin
      sticky_mask = ~(24'hffffff << (shift_low - 5'd3));
    end else begin
      sticky_mask = 24'd0;
    end
  end

  always_ff @(posedge clk) begin
    large_sign_1 <= swap ? sign_b : operand_a[34];
    small_sign_1 <= swap ? operand_a[34] : sign_b;
    large_exponent_1 <= swap ? operand_b[33:24] : operand_a[33:24];
    large_mantissa_1 <= swap ? operand_b[23:0] : operand_a[23:0];
    small_mantissa_1 <= small_mantissa;
    shift_1 <= shift_low;
    far_1 <= shift > 10'd26;
    equal_1 <= shift == 10'd0;
    sticky_1 <= (small_mantissa & sticky_mask) != '0;
  end

  // ADD stage 2: align with guard, round and sticky bits, then the exact sum.
  // With equal exponents the reversed difference is kept as well, and stage 3
  // takes it when it is the positive one.
  logic [26:0] small_aligned;
  logic [27:0] forward;
  logic [27:0] reverse;
  logic        subtract;
  logic [27:0] forward_2;
  logic [27:0] reverse_2;
  logic        use_reverse_2;
  logic        large_sign_2;
  logic        small_sign_2;
  logic [9:0]  sum_exponent_2;
  logic [10:0] room_2;

  assign small_aligned = far_1 ? {26'd0, sticky_1} : (({small_mantissa_1, 3'd0} >> shift_1) | {26'd0, sticky_1});
  assign subtract = large_sign_1 ^ small_sign_1;
  assign forward = subtract ? ({1'b0, large_mantissa_1, 3'd0} - {1'b0, small_aligned}) : ({1'b0, large_mantissa_1, 3'd0} + {1'b0, small_aligned});
  assign reverse = {1'b0, small_mantissa_1, 3'd0} - {1'b0, large_mantissa_1, 3'd0};

  always_ff @(posedge clk) begin
    forward_2 <= forward;
    reverse_2 <= reverse;
    use_reverse_2 <= subtract & equal_1 & forward[27];
    large_sign_2 <= large_sign_1;
    small_sign_2 <= small_sign_1;
    sum_exponent_2 <= large_exponent_1;
    room_2 <= {large_exponent_1[9], large_exponent_1} + 11'd512;
  end

  // ADD stage 3: normalize so the leading one lands on bit 27
  logic [27:0] sum_2;
  logic        sum_sign_2;
  logic [27:0] shifted_16;
  logic [27:0] shifted_8;
  logic [27:0] shifted_4;
  logic [27:0] shifted_2;
  logic [27:0] normalized;
  logic [4:0]  leading;
  logic [9:0]  sum_exponent_3;

  assign sum_2 = use_reverse_2 ? reverse_2 : forward_2;
  assign sum_sign_2 = use_reverse_2 ? small_sign_2 : large_sign_2;
  assign leading[4] = sum_2[27:12] == '0;
  assign shifted_16 = leading[4] ? {sum_2[11:0], 16'd0} : sum_2;
  assign leading[3] = shifted_16[27:20] == '0;
  assign shifted_8 = leading[3] ? {shifted_16[19:0], 8'd0} : shifted_16;
  assign leading[2] = shifted_8[27:24] == '0;
  assign shifted_4 = leading[2] ? {shifted_8[23:0], 4'd0} : shifted_8;
  assign leading[1] = shifted_4[27:26] == '0;
  assign shifted_2 = leading[1] ? {shifted_4[25:0], 2'd0} : shifted_4;
  assign leading[0] = ~shifted_2[27];
  assign normalized = leading[0] ? {shifted_2[26:0], 1'b0} : shifted_2;
  assign sum_exponent_3 = sum_exponent_2 + 10'd1 - {5'd0, leading};

  // Range flags of the sum before rounding, from the large exponent and the
  // shift alone so that they do not wait for the exponent subtraction
  logic sum_over;
  logic sum_over_carry;
  logic sum_under;
  logic sum_under_carry;

  assign sum_over = (sum_exponent_2 == 10'd511) & (leading == 5'd0);
  assign sum_over_carry = ((sum_exponent_2 == 10'd511) & (leading < 5'd2)) | ((sum_exponent_2 == 10'd510) & (leading == 5'd0));
  assign sum_under = {6'd0, leading} > room_2 + 11'd1;
  assign sum_under_carry = {6'd0, leading} > room_2 + 11'd2;

  // MUL stage 3: one-bit normalize and range flags
  logic [11:0] product_exponent;

  assign product_exponent = product_exponent_2 + {11'd0, product_2[47]};

  // Rounding inputs from MUL stage 3 or ADD stage 3
  logic        round_sign;
  logic [9:0]  round_exponent;
  logic [23:0] round_mantissa;
  logic        round_guard;
  logic        round_sticky;
  logic        round_zero;
  logic        round_ones;
  logic        round_over;
  logic        round_over_carry;
  logic        round_under;
  logic        round_under_carry;

  always_ff @(posedge clk) begin
    if (mul_op) begin
      round_sign <= product_sign_2;
      round_zero <= product_zero_2;
      round_exponent <= product_exponent[9:0];
      round_over <= $signed(product_exponent) > 12'sd511;
      round_over_carry <= $signed(product_exponent) > 12'sd510;
      round_under <= $signed(product_exponent) < -12'sd512;
      round_under_carry <= $signed(product_exponent) < -12'sd513;
      if (product_2[47]) begin
        round_mantissa <= product_2[47:24];
        round_guard <= product_2[23];
        round_sticky <= product_2[22:0] != '0;
        round_ones <= product_2[47:24] == '1;
      end else begin
        round_mantissa <= product_2[46:23];
        round_guard <= product_2[22];
        round_sticky <= product_2[21:0] != '0;
        round_ones <= product_2[46:23] == '1;
      end
    end else begin
      round_sign <= sum_sign_2;
      round_zero <= sum_2 == '0;
      round_exponent <= sum_exponent_3;
      round_over <= sum_over;
      round_over_carry <= sum_over_carry;
      round_under <= sum_under;
      round_under_carry <= sum_under_carry;
      round_mantissa <= normalized[27:4];
      round_guard <= normalized[3];
      round_sticky <= normalized[2:0] != '0;
      round_ones <= normalized[27:4] == '1;
    end
  end

  // RNE and range. The carry out of the increment comes from the all-ones
  // flag of the previous stage, which keeps it off the incrementer's path.
  logic        round_up;
  logic        carry;
  logic [23:0] rounded;
  logic [9:0]  final_exponent;
  logic [34:0] arithmetic;

  assign round_up = round_guard & (round_sticky | round_mantissa[0]);
  assign carry = round_up & round_ones;
  assign rounded = round_mantissa + {23'd0, round_up};
  assign final_exponent = carry ? round_exponent + 10'd1 : round_exponent;

  always_comb begin
    if (round_zero | (carry ? round_under_carry : round_under)) begin
      arithmetic = SF_ZERO;
    end else if (carry ? round_over_carry : round_over) begin
      arithmetic = {round_sign, 10'd511, 24'hffffff};
    end else begin
      arithmetic = {round_sign, final_exponent, carry ? 24'h800000 : rounded};
    end
  end

  // SCALE and MAX result
  logic [34:0] late_result;

  always_ff @(posedge clk) begin
    late_result <= (op == OP_SCALE) ? scaled : (less_equal ? operand_b : operand_a);
  end

  // Result select
  always_comb begin
    if (recip_op) begin
      result = operand_b;
    end else if (mul_op | add_op) begin
      result = arithmetic;
    end else begin
      case (op)
        OP_MOV: result = operand_a;
        OP_NEG: result = (operand_a[23] ? {~operand_a[34], operand_a[33:0]} : SF_ZERO);
        OP_SCALE: result = late_result;
        OP_MAX: result = late_result;
        default: result = operand_a;
      endcase
    end
  end

  // Register file write, one port shared by direct writes and results
  logic [4:0]  write_address;
  logic [34:0] write_value;

  assign write_address = write_enable ? write_addr : dst;
  assign write_value = write_enable ? write_data : result;

  // The register file is written one cycle later from the write stage, so
  // that the long write data paths end at a single register.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_write <= 1'b0;
    end else begin
      pending_write <= write_enable | result_write;
    end
  end

  always_ff @(posedge clk) begin
    pending_address <= write_address;
    pending_value <= write_value;
  end

  always_ff @(posedge clk) begin
    if (pending_write) begin
      registers[pending_address] <= pending_value;
    end
  end

endmodule
