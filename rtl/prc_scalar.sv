// Scalar unit: 72 SF registers and a pipeline that accepts one command a cycle.
// A command reads both operands when it is accepted and its result reaches the
// write stage 5 cycles later, or 10 for RECIP, which runs in the shared
// prc_recip. Each register is pending from acceptance until its result is in
// the write stage, and a reservation register books every write cycle.
module prc_scalar (
  input  logic        clk,
  input  logic        rst,
  input  logic        command_valid,
  input  logic [3:0]  command_op,
  input  logic [6:0]  command_dst,
  input  logic [6:0]  command_a,
  input  logic [6:0]  command_b,
  input  logic [9:0]  command_imm,
  input  logic [16:0] command_select_dst,
  input  logic [16:0] command_select_a,
  input  logic [16:0] command_select_b,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [34:0] write_data,
  input  logic [6:0]  read_addr_a,
  input  logic [16:0] read_select_a,
  output logic [34:0] read_data_a,
  input  logic [6:0]  read_addr_b,
  input  logic [16:0] read_select_b,
  output logic [34:0] read_data_b,
  output logic        pending_a,
  output logic        pending_b,
  output logic        pending_dst,
  output logic        write_free,
  output logic        direct_free,
  output logic        busy,
  output logic        recip_request,
  output logic [34:0] recip_operand,
  input  logic        recip_done,
  input  logic [34:0] recip_result
);

  localparam logic [3:0] OP_MOV = 4'd0;
  localparam logic [3:0] OP_MUL = 4'd1;
  localparam logic [3:0] OP_ADD = 4'd2;
  localparam logic [3:0] OP_SUB = 4'd3;
  localparam logic [3:0] OP_SCALE = 4'd5;
  localparam logic [3:0] OP_RECIP = 4'd6;

  localparam logic [34:0] SF_ZERO = {1'b0, 10'h200, 24'd0};

  logic [34:0] registers [72];
  logic [71:0] pending;

  // Write stage, shared by pipeline results and direct writes
  logic        write_valid;
  logic [6:0]  write_address;
  logic [34:0] write_value;

  // Register file reads from predecoded selects, each a one-hot block of
  // eight registers (address bits 6:3) over a one-hot entry in it (bits
  // 2:0), so the multiplexers start from flops and need no decoder. The
  // write stage is forwarded.
  function automatic logic [34:0] read_register(input logic [16:0] select, input logic [6:0] address);
    logic [34:0] in_block;
    read_register = '0;
    for (int b = 0; b < 9; b++) begin
      in_block = '0;
      for (int e = 0; e < 8; e++) begin
        in_block = in_block | (registers[8 * b + e] & {35{select[e]}});
      end
      read_register = read_register | (in_block & {35{select[8 + b]}});
    end
    if (write_valid & (write_address == address)) begin
      read_register = write_value;
    end
  endfunction

  function automatic logic pending_at(input logic [71:0] flags, input logic [16:0] select);
    logic in_block;
    pending_at = 1'b0;
    for (int b = 0; b < 9; b++) begin
      in_block = (flags[8 * b +: 8] & select[7:0]) != 8'd0;
      pending_at = pending_at | (in_block & select[8 + b]);
    end
  endfunction

  function automatic logic [16:0] select_of(input logic [6:0] address);
    return {9'(1) << address[6:3], 8'(1) << address[2:0]};
  endfunction

  assign read_data_a = read_register(read_select_a, read_addr_a);
  assign read_data_b = read_register(read_select_b, read_addr_b);

  // Write reservations: slot i holds the command whose result enters the
  // write stage i cycles from now. An ordinary command takes slot 4 and
  // RECIP slot 9, so only a RECIP accepted five cycles earlier can block a
  // command.
  logic       accept;
  logic       accept_recip;
  logic [9:1] slot_valid;
  logic [6:0] slot_address [1:9];
  logic [9:1] slot_recip;

  assign accept = command_valid;
  assign accept_recip = command_valid & (command_op == OP_RECIP);
  assign write_free = ~slot_valid[5];
  assign busy = slot_valid != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {1'b0, slot_valid[9:2]};
      if (accept_recip) begin
        slot_valid[9] <= 1'b1;
      end else if (accept) begin
        slot_valid[4] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < 9; i++) begin
      slot_address[i] <= slot_address[i + 1];
      slot_recip[i] <= slot_recip[i + 1];
    end
    slot_recip[9] <= 1'b0;
    if (accept_recip) begin
      slot_address[9] <= command_dst;
      slot_recip[9] <= 1'b1;
    end else if (accept) begin
      slot_address[4] <= command_dst;
      slot_recip[4] <= 1'b0;
    end
  end

  // Pending registers, looked up here for the sequencer's next step, whose
  // selects come from flops
  assign pending_a = pending_at(pending, read_select_a);
  assign pending_b = pending_at(pending, read_select_b);
  assign pending_dst = pending_at(pending, command_select_dst);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int i = 0; i < 72; i++) begin
        if (accept & command_select_dst[8 + i / 8] & command_select_dst[i % 8]) begin
          pending[i] <= 1'b1;
        end else if (slot_valid[1] & (slot_address[1] == 7'(i))) begin
          pending[i] <= 1'b0;
        end
      end
    end
  end

  // Operands
  logic [34:0] operand_a;
  logic [34:0] operand_b;
  logic [34:0] multiplicand;
  logic [34:0] multiplier;
  logic [9:0]  imm_1;

  // The multiplier has its own copy of the operands to keep their fanout
  // off the other operations
  always_ff @(posedge clk) begin
    if (accept) begin
      imm_1 <= command_imm;
      operand_a <= read_register(command_select_a, command_a);
      operand_b <= read_register(command_select_b, command_b);
      multiplicand <= read_register(command_select_a, command_a);
      multiplier <= read_register(command_select_b, command_b);
    end
  end

  // RECIP sends its operand in stage 1 and returns in slot 2
  logic [34:0] recip_value;
  logic        recip_returned;

  always_ff @(posedge clk) begin
    if (rst) begin
      recip_request <= 1'b0;
      recip_returned <= 1'b0;
    end else begin
      recip_request <= accept_recip;
      recip_returned <= recip_done;
    end
  end

  assign recip_operand = operand_a;

  always_ff @(posedge clk) begin
    if (recip_done) begin
      recip_value <= recip_result;
    end
  end

  // Operation classes by stage. MOV and SCALE take their result in stage 1
  // and carry it to the write stage beside the arithmetic.
  logic        subtract_1;
  logic        scale_1;
  logic        multiply_1;
  logic        multiply_2;
  logic        multiply_3;
  logic        carried_1;
  logic        carried_2;
  logic        carried_3;
  logic        carried_4;
  logic [34:0] carried_value_2;
  logic [34:0] carried_value_3;
  logic [34:0] carried_value_4;

  always_ff @(posedge clk) begin
    subtract_1 <= command_op == OP_SUB;
    scale_1 <= command_op == OP_SCALE;
    multiply_1 <= command_op == OP_MUL;
    carried_1 <= (command_op == OP_MOV) | (command_op == OP_SCALE);
    multiply_2 <= multiply_1;
    multiply_3 <= multiply_2;
    carried_2 <= carried_1;
    carried_3 <= carried_2;
    carried_4 <= carried_3;
  end

  // SCALE
  logic [10:0] scaled_exponent;
  logic [34:0] scaled;

  assign scaled_exponent = {operand_a[33], operand_a[33:24]} + {imm_1[9], imm_1};

  always_comb begin
    if (~operand_a[23] | ($signed(scaled_exponent) < -11'sd512)) begin
      scaled = SF_ZERO;
    end else if ($signed(scaled_exponent) > 11'sd511) begin
      scaled = {operand_a[34], 10'd511, 24'hffffff};
    end else begin
      scaled = {operand_a[34], scaled_exponent[9:0], operand_a[23:0]};
    end
  end

  always_ff @(posedge clk) begin
    carried_value_2 <= scale_1 ? scaled : operand_a;
    carried_value_3 <= carried_value_2;
    carried_value_4 <= carried_value_3;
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

  assign sign_b = operand_b[34] ^ subtract_1;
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

  // The same count from a tree on both candidate sums, for the exponent and
  // the range flags, so that these wait neither for the shift nor for the
  // choice of sum. A zero sum counts 31, as in the shift.
  function automatic logic [4:0] leading_zeros(input logic [27:0] value);
    logic [31:0] zero;
    logic [4:0]  count [32];
    logic [31:0] value_wide;
    value_wide = {value, 4'd0};
    for (int i = 0; i < 32; i++) begin
      zero[i] = ~value_wide[i];
      count[i] = '0;
    end
    for (int level = 1; level <= 5; level++) begin
      for (int j = 0; j < (32 >> level); j++) begin
        count[j] = zero[2 * j + 1] ? (count[2 * j] | 5'(1 << (level - 1))) : count[2 * j + 1];
        zero[j] = zero[2 * j + 1] & zero[2 * j];
      end
    end
    return (value == '0) ? 5'd31 : count[0];
  endfunction

  logic [4:0] leading_count;

  assign leading_count = use_reverse_2 ? leading_zeros(reverse_2) : leading_zeros(forward_2);
  assign sum_exponent_3 = sum_exponent_2 + 10'd1 - {5'd0, leading_count};

  // Range flags of the sum before rounding, from the large exponent and the
  // shift alone so that they do not wait for the exponent subtraction
  logic sum_over;
  logic sum_over_carry;
  logic sum_under;
  logic sum_under_carry;

  assign sum_over = (sum_exponent_2 == 10'd511) & (leading_count == 5'd0);
  assign sum_over_carry = ((sum_exponent_2 == 10'd511) & (leading_count < 5'd2))
                        | ((sum_exponent_2 == 10'd510) & (leading_count == 5'd0));
  assign sum_under = {6'd0, leading_count} > room_2 + 11'd1;
  assign sum_under_carry = {6'd0, leading_count} > room_2 + 11'd2;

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
    if (multiply_3) begin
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

  // Write stage. A result has the stage whenever its slot reaches it, and
  // the sequencer makes a direct write wait for a free cycle (direct_free).
  // The long write data paths from the sequencer end at this register, and
  // the register file is written a cycle later.
  assign direct_free = ~slot_valid[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= slot_valid[1] | write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid[1]) begin
      write_address <= slot_address[1];
    end else begin
      write_address <= write_addr;
    end
    if (~slot_valid[1]) begin
      write_value <= write_data;
    end else if (slot_recip[1]) begin
      write_value <= recip_value;
    end else if (carried_4) begin
      write_value <= carried_value_4;
    end else begin
      write_value <= arithmetic;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 72; i++) begin
      if (write_valid & (write_address == 7'(i))) begin
        registers[i] <= write_value;
      end
    end
  end

  // Hazards the sequencer must avoid, and selects that must match their
  // addresses
  always_ff @(posedge clk) begin
    if (~rst) begin
      assert ((read_select_a == select_of(read_addr_a)) & (read_select_b == select_of(read_addr_b)))
        else $error("read selects differ from addresses %0d, %0d", read_addr_a, read_addr_b);
    end
    if (~rst & accept) begin
      assert ((command_select_a == select_of(command_a)) & (command_select_b == select_of(command_b))
              & (command_select_dst == select_of(command_dst)))
        else $error("command selects differ from registers %0d, %0d, %0d", command_dst, command_a, command_b);
      assert (~pending[command_a] & ~pending[command_b] & ~pending[command_dst])
        else $error("command reads or writes a pending register (%0d, %0d, %0d)", command_a, command_b, command_dst);
      assert (accept_recip | write_free)
        else $error("command accepted into a booked write cycle");
      assert ((command_op == OP_MOV) | (command_op == OP_MUL) | (command_op == OP_ADD) | (command_op == OP_SUB)
              | (command_op == OP_SCALE) | (command_op == OP_RECIP))
        else $error("unknown scalar command %0d", command_op);
      assert ((command_dst < 7'd72) & (command_a < 7'd72) & (command_b < 7'd72))
        else $error("scalar register out of range");
    end
    if (~rst & write_enable) begin
      assert (~pending[write_addr] & (write_addr < 7'd72))
        else $error("direct write to pending register %0d", write_addr);
      assert (direct_free)
        else $error("direct write meets a result in the write stage");
    end
    if (~rst & slot_valid[1] & slot_recip[1]) begin
      assert (recip_returned)
        else $error("reciprocal result not back when its write cycle came");
    end
    if (~rst & recip_done) begin
      assert (slot_valid[2] & slot_recip[2])
        else $error("reciprocal result returned out of its slot");
    end
  end

endmodule
