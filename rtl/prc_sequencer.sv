// Loop sequencer of the subband program. A program state machine walks the
// phases and calls three engines: the sweep engine issues dot products to the
// lanes (and the plain copies between the SRAMs and the register file), the
// scalar engine runs short command lists on prc_scalar, and the pivot unit
// runs the reciprocal and the diagonal updates of the factorization. A lane
// writes results for its own register file columns directly; other results
// share one write port per kind.
module prc_sequencer #(
  parameter int LANES = 4,
  parameter int TAG_BITS = 12
) (
  input  logic                clk,
  input  logic                rst,

  // channel buffers
  input  logic [3:0]          buffer_full,
  input  logic [23:0]         buffer_index,
  input  logic [19:0]         buffer_exponent,
  input  logic [311:0]        buffer_config,
  output logic                buffer_release,
  output logic [1:0]          buffer_release_id,

  // output buffers
  input  logic [1:0]          out_free,
  output logic                out_post,
  output logic                out_post_id,
  output logic [63:0]         out_header,
  output logic [5:0]          out_count,

  // SRAM ports
  output logic                chan_read,
  output logic [1:0]          chan_read_id,
  output logic [7:0]          chan_addr,
  input  logic [63:0]         chan_data,
  output logic [1:0]          iter_enable,
  output logic [1:0]          iter_write,
  output logic [6:0]          iter_addr [2],
  output logic [63:0]         iter_write_data [2],
  input  logic [63:0]         iter_read_data [2],
  output logic                out_write,
  output logic                out_write_id,
  output logic [7:0]          out_addr,
  output logic [63:0]         out_write_data,

  // lane issue
  output logic                issue_valid [LANES],
  output logic                issue_product [LANES],
  output logic                issue_initial [LANES],
  output logic                issue_last [LANES],
  output logic                issue_pair [LANES],
  output logic [TAG_BITS-1:0] issue_tag [LANES],
  output logic [5:0]          issue_sample_exponent [LANES],
  output logic                issue_first,
  output logic                issue_negate,
  output logic                issue_conj_a,
  output logic                issue_conj_b,
  output logic                issue_uniform,
  output logic                issue_scale_given,
  output logic                issue_scale_live,
  output logic [9:0]          issue_scale,
  output logic [1:0]          issue_format,
  output logic [2:0]          issue_delay,
  output logic [LANES-1:0]    lane_enable,

  // lane results
  input  logic                result_valid [LANES],
  input  logic [39:0]         result_data [LANES],
  input  logic [TAG_BITS-1:0] result_tag [LANES],
  output logic                result_taken [LANES],

  // register file reads
  output logic [8*((8+LANES-1)/LANES)-1:0] own_a_pick [LANES],
  output logic [8*((8+LANES-1)/LANES)-1:0] own_y_pick [LANES],
  output logic [2:0]          own_vector_select,
  output logic [1:0]          own_vector_slot [LANES],
  input  logic [39:0]         own_a_data [LANES],
  output logic [2:0]          broadcast_select,
  output logic [5:0]          broadcast_index,
  output logic [39:0]         broadcast_constant,
  output logic [2:0]          bulk_read_row,
  output logic                bulk_read_parity,
  output logic [1:0]          bulk_read_slot,
  output logic                issue_bulk,
  output logic [7:0]          copy_c_onehot,
  input  logic [39:0]         copy_c_data,
  output logic [39:0]         stream_a [LANES],
  output logic [39:0]         stream_b [LANES],
  output logic [2:0]          a_select,
  output logic [2:0]          b_select,
  output logic [1:0]          initial_select,
  output logic [7:0]          vector_onehot,
  output logic [2:0]          update_index,
  input  logic [34:0]         update_d_data,
  input  logic [39:0]         update_q_data,
  input  logic [34:0]         vector_d_data,
  input  logic [39:0]         vector_q_data,
  input  logic [39:0]         vector_l_data,
  input  logic [39:0]         vector_c_data,
  output logic [7:0]          pivot_onehot,
  input  logic [34:0]         pivot_d_data,
  input  logic [39:0]         q_entries [8],

  // register file writes
  output logic                own_write [LANES],
  output logic                side_write [LANES],
  output logic [2:0]          side_kind [LANES],
  output logic [2:0]          side_row [LANES],
  output logic [1:0]          side_slot [LANES],
  output logic [39:0]         side_data [LANES],
  output logic                parity,
  output logic                capture_u [LANES],
  output logic                u_window,
  output logic                write_q,
  output logic [2:0]          write_q_index,
  output logic [39:0]         write_q_data,
  output logic                write_c,
  output logic [2:0]          write_c_index,
  output logic [39:0]         write_c_data,
  output logic                write_r,
  output logic [2:0]          write_r_index,
  output logic [39:0]         write_r_data,
  output logic                write_d,
  output logic [2:0]          write_d_index,
  output logic [34:0]         write_d_data,
  output logic                write_yj,
  output logic [3:0]          write_yj_index,
  output logic [39:0]         write_yj_data,
  output logic                copy_l,
  output logic [2:0]          copy_l_column,

  // scalar unit
  output logic                command_valid,
  output logic [3:0]          command_op,
  output logic [6:0]          command_dst,
  output logic [6:0]          command_a,
  output logic [6:0]          command_b,
  output logic [9:0]          command_imm,
  output logic                scalar_write,
  output logic [6:0]          scalar_write_addr,
  output logic [34:0]         scalar_write_data,
  output logic [16:0]         command_select_dst,
  output logic [6:0]          scalar_read_addr_a,
  output logic [16:0]         scalar_read_select_a,
  input  logic [34:0]         scalar_read_data_a,
  output logic [6:0]          scalar_read_addr_b,
  output logic [16:0]         scalar_read_select_b,
  input  logic [34:0]         scalar_read_data_b,
  input  logic                scalar_pending_a,
  input  logic                scalar_pending_b,
  input  logic                scalar_pending_dst,
  input  logic                scalar_write_free,
  input  logic                scalar_direct_free,
  input  logic                scalar_busy,

  // reciprocal, shared with the scalar unit
  output logic                pivot_recip_valid,
  output logic [34:0]         pivot_recip_operand,
  input  logic                pivot_recip_done,
  input  logic [34:0]         pivot_recip_result
);

  // Formats and constants
  localparam logic [34:0] SF_ZERO = {1'b0, 10'h200, 24'd0};
  localparam logic [34:0] SF_ONE = {1'b0, 10'd0, 24'h800000};
  localparam logic [39:0] CF_ZERO = {8'h80, 32'd0};
  localparam logic [39:0] CF_ONE = {8'd1, 16'd0, 16'd16384};

  localparam logic [1:0] FORMAT_CF = 2'd0;
  localparam logic [1:0] FORMAT_SF = 2'd1;
  localparam logic [1:0] FORMAT_SAMPLE = 2'd2;

  // Result tag kinds: the first four write a lane's own columns or vector entries
  localparam logic [2:0] TAG_A_OWN = 3'd0;
  localparam logic [2:0] TAG_Y_OWN = 3'd1;
  localparam logic [2:0] TAG_L_OWN = 3'd2;
  localparam logic [2:0] TAG_Q_OWN = 3'd3;
  localparam logic [2:0] TAG_SCALAR = 3'd4;
  localparam logic [2:0] TAG_OUT = 3'd5;
  localparam logic [2:0] TAG_Q_ANY = 3'd6;
  localparam logic [2:0] TAG_A_ANY = 3'd7;

  // Register file selects
  localparam logic [2:0] VECTOR_C = 3'd1;
  localparam logic [2:0] VECTOR_YJ = 3'd2;
  localparam logic [2:0] BROADCAST_R = 3'd0;
  localparam logic [2:0] BROADCAST_C = 3'd1;
  localparam logic [2:0] BROADCAST_L = 3'd2;
  localparam logic [2:0] BROADCAST_U = 3'd3;
  localparam logic [2:0] BROADCAST_FACTOR = 3'd4;
  localparam logic [2:0] BROADCAST_CONSTANT = 3'd5;
  localparam logic [2:0] SELECT_OWN_A = 3'd0;
  localparam logic [2:0] SELECT_OWN_Y = 3'd1;
  localparam logic [2:0] SELECT_VECTOR = 3'd2;
  localparam logic [2:0] SELECT_BROADCAST = 3'd3;
  localparam logic [2:0] SELECT_STREAM = 3'd4;
  localparam logic [2:0] SELECT_SELF = 3'd5;

  // Scalar registers
  localparam logic [6:0] REG_DELTA = 7'd0;
  localparam logic [6:0] REG_W = 7'd8;
  localparam logic [6:0] REG_G = 7'd16;
  localparam logic [6:0] REG_P = 7'd64;
  localparam logic [6:0] REG_SIGMA = 7'd65;
  localparam logic [6:0] REG_MU = 7'd66;
  localparam logic [6:0] REG_LO = 7'd67;
  localparam logic [6:0] REG_HI = 7'd68;
  localparam logic [6:0] REG_PINV = 7'd69;
  localparam logic [6:0] REG_T0 = 7'd70;
  localparam logic [6:0] REG_T1 = 7'd71;
  localparam logic [6:0] REG_USER_MU = 7'd24;
  localparam logic [6:0] REG_USER_LO = 7'd32;
  localparam logic [6:0] REG_USER_HI = 7'd40;
  localparam logic [6:0] REG_USER_T0 = 7'd48;
  localparam logic [6:0] REG_USER_T1 = 7'd56;
  // user 0's chain registers, free during the zero-forcing scale search
  localparam logic [6:0] REG_UP = 7'd24;
  localparam logic [6:0] REG_DOWN = 7'd32;

  localparam int SLOTS = (8 + LANES - 1) / LANES;
  localparam int PICKS = 8 * SLOTS;

  // Own-column read selects, one bit per row and slot
  function automatic logic [PICKS-1:0] pick_of(input logic [2:0] row, input logic [1:0] slot);
    pick_of = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int r = 0; r < 8; r++) begin
        pick_of[8*s+r] = (row == 3'(r)) & (slot == 2'(s));
      end
    end
  endfunction

  function automatic logic [PICKS-1:0] entry_pick(input logic [5:0] index);
    return pick_of(index[5:3], 2'(32'(index[2:0]) / LANES));
  endfunction

  function automatic logic [LANES-1:0] owner_of(input logic [2:0] column);
    owner_of = '0;
    for (int l = 0; l < LANES; l++) begin
      owner_of[l] = 32'(column) % LANES == l;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Arithmetic helpers

  function automatic logic [4:0] bit_length16(input logic [16:0] value);
    logic [4:0] count;
    count = 5'd0;
    for (int i = 0; i < 17; i++) begin
      if (value[i]) begin
        count = 5'(i + 1);
      end
    end
    return count;
  endfunction

  // SF of one CF component, exact
  function automatic logic [34:0] sf_of_component(input logic [15:0] value, input logic [7:0] exponent);
    logic [16:0] magnitude;
    logic [4:0]  length;
    logic [23:0] mantissa;
    logic [9:0]  result_exponent;
    if (value == 16'd0) begin
      return SF_ZERO;
    end
    magnitude = value[15] ? (17'd0 - {value[15], value}) : {1'b0, value};
    length = bit_length16(magnitude);
    mantissa = 24'(magnitude) << (5'd24 - length);
    result_exponent = 10'($signed(exponent)) - 10'sd16 + 10'(length);
    return {value[15], result_exponent, mantissa};
  endfunction

  function automatic logic [5:0] trailing_zeros26(input logic [25:0] value);
    logic [5:0] count;
    count = 6'd26;
    for (int i = 25; i >= 0; i--) begin
      if (value[i]) begin
        count = 6'(i);
      end
    end
    return count;
  endfunction

  // Increment with the carry of every bit from a prefix tree
  function automatic logic signed [25:0] increment26(input logic signed [25:0] value, input logic up);
    logic [25:0] run;
    logic [25:0] carry;
    run = value;
    for (int level = 0; level < 5; level++) begin
      for (int i = 25; i >= (1 << level); i--) begin
        run[i] = run[i] & run[i - (1 << level)];
      end
    end
    carry = {run[24:0], 1'b1} & {26{up}};
    return value ^ carry;
  endfunction

  // Round half to even of candidate c, from a value shifted one place short
  function automatic logic signed [25:0] round_candidate(input logic signed [25:0] shifted, input logic sticky, input int candidate);
    logic signed [25:0] quotient;
    logic               guard;
    logic               rest;
    logic               up;
    quotient = shifted >>> (candidate + 1);
    guard = shifted[candidate];
    rest = sticky;
    for (int i = 0; i < 3; i++) begin
      if (i < candidate) begin
        rest = rest | shifted[i];
      end
    end
    up = guard & (rest | quotient[0]);
    return increment26(quotient, up);
  endfunction

  // Whether candidate c fits 16 bits once rounded, found from the quotient
  // before the increment, so that the test runs beside the incrementer
  function automatic logic round_fits16(input logic signed [25:0] shifted, input logic sticky, input int candidate);
    logic signed [25:0] quotient;
    logic               guard;
    logic               rest;
    logic               up;
    logic               in_range;
    logic               at_top;
    logic               below_bottom;
    quotient = shifted >>> (candidate + 1);
    guard = shifted[candidate];
    rest = sticky;
    for (int i = 0; i < 3; i++) begin
      if (i < candidate) begin
        rest = rest | shifted[i];
      end
    end
    up = guard & (rest | quotient[0]);
    in_range = (quotient[25:15] == 11'h000) | (quotient[25:15] == 11'h7ff);
    at_top = (quotient[25:15] == 11'h000) & (quotient[14:0] == 15'h7fff);
    below_bottom = (quotient[25:16] == 10'h3ff) & (quotient[15:0] == 16'h7fff);
    return (in_range & ~(at_top & up)) | (below_bottom & up);
  endfunction

  // CF of two SF values as one exact complex number, one rounding. The
  // component with the larger exponent rounds at 2^8, 2^9 or 2^10 of its
  // mantissa, the other one the exponent difference further down. The
  // conversion is split into alignment and rounding, so that it can take two
  // cycles.
  typedef struct packed {
    logic               zero;
    logic               real_major;
    logic [9:0]         exponent;
    logic signed [25:0] major_shifted;
    logic signed [25:0] minor_shifted;
    logic               major_sticky;
    logic               minor_sticky;
  } cf_aligned_t;

  // The minor component of either order is aligned beside the exponent
  // compare, so that the compare only drives the last mux. Two's complement
  // keeps the trailing zeros of the magnitude, so the sticky test does not
  // wait for the negation.
  function automatic logic [26:0] minor_align(input logic signed [25:0] value, input logic [25:0] magnitude,
                                              input logic [10:0] distance);
    logic signed [25:0] value_shifted;
    logic [5:0]         zeros;
    if (distance > 11'd18) begin
      return {value[25] ? -26'sd1 : 26'sd0, value != 26'sd0};
    end
    value_shifted = value >>> 7;
    zeros = trailing_zeros26(magnitude);
    return {value_shifted >>> distance[4:0], (zeros < 6'd7) | (5'(zeros - 6'd7) < distance[4:0])};
  endfunction

  function automatic cf_aligned_t cf_align(input logic [34:0] real_part, input logic [34:0] imag_part);
    cf_aligned_t        aligned;
    logic               real_zero;
    logic               imag_zero;
    logic               one_zero;
    logic signed [25:0] real_value;
    logic signed [25:0] imag_value;
    logic [25:0]        real_magnitude;
    logic [25:0]        imag_magnitude;
    logic [26:0]        real_minor;
    logic [26:0]        imag_minor;
    real_zero = real_part[23:0] == 24'd0;
    imag_zero = imag_part[23:0] == 24'd0;
    one_zero = real_zero | imag_zero;
    aligned.zero = real_zero & imag_zero;
    aligned.real_major = imag_zero | (~real_zero & ($signed(real_part[33:24]) >= $signed(imag_part[33:24])));
    real_value = real_part[34] ? (26'sd0 - 26'(real_part[23:0])) : 26'(real_part[23:0]);
    imag_value = imag_part[34] ? (26'sd0 - 26'(imag_part[23:0])) : 26'(imag_part[23:0]);
    real_magnitude = one_zero ? 26'd0 : 26'(real_part[23:0]);
    imag_magnitude = one_zero ? 26'd0 : 26'(imag_part[23:0]);
    real_minor = minor_align(one_zero ? 26'sd0 : real_value, real_magnitude,
                             11'($signed(imag_part[33:24]) - $signed(real_part[33:24])));
    imag_minor = minor_align(one_zero ? 26'sd0 : imag_value, imag_magnitude,
                             11'($signed(real_part[33:24]) - $signed(imag_part[33:24])));
    if (aligned.real_major) begin
      aligned.exponent = real_part[33:24];
      aligned.major_shifted = real_value >>> 7;
      aligned.major_sticky = real_part[6:0] != 7'd0;
      {aligned.minor_shifted, aligned.minor_sticky} = imag_minor;
    end else begin
      aligned.exponent = imag_part[33:24];
      aligned.major_shifted = imag_value >>> 7;
      aligned.major_sticky = imag_part[6:0] != 7'd0;
      {aligned.minor_shifted, aligned.minor_sticky} = real_minor;
    end
    return aligned;
  endfunction

  // Saturated component of candidate c, 0 or the limit of its sign. Zero
  // and sign are found from the quotient before the increment, so the test
  // runs beside the incrementer.
  function automatic logic [15:0] saturate_cf(input logic signed [25:0] shifted, input logic sticky, input int candidate);
    logic signed [25:0] quotient;
    logic               guard;
    logic               rest;
    logic               up;
    quotient = shifted >>> (candidate + 1);
    guard = shifted[candidate];
    rest = sticky;
    for (int i = 0; i < 3; i++) begin
      if (i < candidate) begin
        rest = rest | shifted[i];
      end
    end
    up = guard & (rest | quotient[0]);
    if (((quotient == 26'sd0) & ~up) | ((quotient == -26'sd1) & up)) begin
      return 16'd0;
    end
    return quotient[25] ? 16'h8000 : 16'h7fff;
  endfunction

  // Each candidate's result, with its exponent, range and component order,
  // is formed in full beside the rounding, so the choice only drives the last
  // mux
  function automatic logic [39:0] cf_round(input cf_aligned_t aligned);
    logic signed [25:0] major_round;
    logic signed [25:0] minor_round;
    logic signed [11:0] exponent;
    logic [39:0]        candidate [3];
    logic [1:0]         choice;
    for (int c = 0; c < 3; c++) begin
      major_round = round_candidate(aligned.major_shifted, aligned.major_sticky, c);
      minor_round = round_candidate(aligned.minor_shifted, aligned.minor_sticky, c);
      exponent = 12'($signed(aligned.exponent)) + 12'(c);
      if (aligned.zero | (exponent <= -12'sd128)) begin
        candidate[c] = CF_ZERO;
      end else begin
        if (exponent > 12'sd127) begin
          candidate[c][39:32] = 8'd127;
          candidate[c][15:0] = saturate_cf(aligned.major_shifted, aligned.major_sticky, c);
          candidate[c][31:16] = saturate_cf(aligned.minor_shifted, aligned.minor_sticky, c);
        end else begin
          candidate[c] = {exponent[7:0], minor_round[15:0], major_round[15:0]};
        end
        if (~aligned.real_major) begin
          candidate[c] = {candidate[c][39:32], candidate[c][15:0], candidate[c][31:16]};
        end
      end
    end
    choice = 2'd2;
    if (round_fits16(aligned.major_shifted, aligned.major_sticky, 1)
        & round_fits16(aligned.minor_shifted, aligned.minor_sticky, 1)) begin
      choice = 2'd1;
    end
    if (round_fits16(aligned.major_shifted, aligned.major_sticky, 0)
        & round_fits16(aligned.minor_shifted, aligned.minor_sticky, 0)) begin
      choice = 2'd0;
    end
    return candidate[choice];
  endfunction

  function automatic logic [39:0] cf_of_pair(input logic [34:0] real_part, input logic [34:0] imag_part);
    return cf_round(cf_align(real_part, imag_part));
  endfunction

  // Exact a <= b
  function automatic logic sf_less_equal(input logic [34:0] a, input logic [34:0] b);
    logic a_zero;
    logic b_zero;
    logic magnitude_le;
    logic magnitude_ge;
    a_zero = a[23:0] == 24'd0;
    b_zero = b[23:0] == 24'd0;
    magnitude_le = ($signed(a[33:24]) < $signed(b[33:24])) | ((a[33:24] == b[33:24]) & (a[23:0] <= b[23:0]));
    magnitude_ge = ($signed(a[33:24]) > $signed(b[33:24])) | ((a[33:24] == b[33:24]) & (a[23:0] >= b[23:0]));
    if (a_zero & b_zero) begin
      return 1'b1;
    end
    if (a_zero) begin
      return ~b[34];
    end
    if (b_zero) begin
      return a[34];
    end
    if (a[34] != b[34]) begin
      return a[34];
    end
    return a[34] ? magnitude_ge : magnitude_le;
  endfunction

  // Exponent offset with the range rules of NS
  function automatic logic [34:0] sf_scale(input logic [34:0] value, input logic signed [11:0] offset);
    logic signed [11:0] exponent;
    if (value[23:0] == 24'd0) begin
      return SF_ZERO;
    end
    exponent = 12'($signed(value[33:24])) + offset;
    if (exponent < -12'sd512) begin
      return SF_ZERO;
    end
    if (exponent > 12'sd511) begin
      return {value[34], 10'd511, 24'hffffff};
    end
    return {value[34], exponent[9:0], value[23:0]};
  endfunction

  // Column exponent of the output from its squared norm
  function automatic logic [5:0] output_exponent(input logic [34:0] norm);
    logic signed [11:0] exponent;
    logic signed [11:0] column;
    if ((norm[23:0] == 24'd0) | norm[34]) begin
      return 6'h20;
    end
    exponent = 12'($signed(norm[33:24]));
    column = (norm[23:0] == 24'h800000) ? ((exponent + 12'sd1) >>> 1) : ((exponent + 12'sd2) >>> 1);
    if (column < -12'sd32) begin
      return 6'h20;
    end
    if (column > 12'sd31) begin
      return 6'd31;
    end
    return column[5:0];
  endfunction

  // Significant bits of a two's complement value
  function automatic logic [5:0] significant40(input logic [39:0] value);
    logic [39:0] magnitude;
    logic [5:0]  count;
    magnitude = value ^ {40{value[39]}};
    count = 6'd0;
    for (int i = 0; i < 40; i++) begin
      if (magnitude[i]) begin
        count = 6'(i + 1);
      end
    end
    return count;
  endfunction

  function automatic logic [5:0] trailing_zeros40(input logic [39:0] value);
    logic [5:0] count;
    count = 6'd40;
    for (int i = 39; i >= 0; i--) begin
      if (value[i]) begin
        count = 6'(i);
      end
    end
    return count;
  endfunction

  // NS of x 2^(scale - 1), second stage: the shift (significant bits less 25)
  // and the sticky bit below it come from the first stage
  // The stage before adds the constants to the shift (distance is shift + 26
  // and base is scale + shift + 23) and hands over the magnitude of the
  // value. Round half to even is symmetric, so rounding the magnitude gives
  // the magnitude of the rounded value without a negation after the round.
  function automatic logic [34:0] sf_narrow(input logic [40:0] value_magnitude, input logic sign, input logic zero,
                                            input logic [6:0] distance, input logic signed [11:0] base, input logic sticky);
    logic [66:0]        wide;
    logic [27:0]        shifted;
    logic [27:0]        quotient;
    logic               up;
    logic [27:0]        magnitude;
    logic               next;
    logic signed [11:0] exponent;
    if (zero) begin
      return SF_ZERO;
    end
    wide = {value_magnitude, 26'd0};
    shifted = 28'(wide >> distance);
    quotient = shifted >> 1;
    up = shifted[0] & (sticky | quotient[0]);
    magnitude = quotient + 28'(up);
    next = magnitude[24];
    if (next) begin
      quotient = shifted >> 2;
      up = shifted[1] & (shifted[0] | sticky | quotient[0]);
      magnitude = quotient + 28'(up);
    end
    // Range checks of both exponents are formed beside the rounding, which
    // only selects between them
    exponent = next ? base + 12'sd1 : base;
    if (next ? ((base < -12'sd513) | (base == 12'sd2047)) : (base < -12'sd512)) begin
      return SF_ZERO;
    end
    if (next ? (base > 12'sd510) : (base > 12'sd511)) begin
      return {sign, 10'd511, 24'hffffff};
    end
    return {sign, exponent[9:0], magnitude[23:0]};
  endfunction

  // Negated radix-4 Booth product of two signed 16-bit values: eight rows of
  // 0, -+a or -+2a, so synthesis builds half the adder tree of a plain
  // multiply. A negative row is inverted and its +1 joins the sum as one
  // more operand.
  function automatic logic signed [31:0] booth_negated_product(input logic signed [15:0] a, input logic signed [15:0] b);
    logic [2:0]         digit;
    logic               negative;
    logic signed [31:0] magnitude;
    logic signed [31:0] rows [8];
    logic [31:0]        carries;
    carries = '0;
    for (int k = 0; k < 8; k++) begin
      digit = (k == 0) ? {b[1], b[0], 1'b0} : b[2*k+1 -: 3];
      negative = ~digit[2];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 32'(a);
        3'b011, 3'b100: magnitude = 32'(a) <<< 1;
        default: magnitude = '0;
      endcase
      rows[k] = (magnitude ^ {32{negative}}) <<< (2 * k);
      carries[2*k] = negative;
    end
    return rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + rows[5] + rows[6] + rows[7] + $signed(carries);
  endfunction

  // Conjugate of a stored CF: -(-32768) saturates
  function automatic logic [39:0] conjugate(input logic [39:0] value);
    logic [15:0] negated;
    negated = (value[31:16] == 16'h8000) ? 16'h7fff : (16'd0 - value[31:16]);
    return {value[39:32], negated, value[15:0]};
  endfunction

  function automatic logic [39:0] channel_sample(input logic [63:0] word, input logic half, input logic [7:0] exponent);
    return half ? {exponent, word[63:32]} : {exponent, word[31:0]};
  endfunction

  function automatic logic [TAG_BITS-1:0] tag(input logic [2:0] kind, input logic [8:0] index);
    return {kind, index};
  endfunction

  // ---------------------------------------------------------------------
  // Subband context

  logic [1:0]  buffer_pointer;
  logic        out_pointer;
  logic [5:0]  subband_index;
  logic [7:0]  channel_exponent;
  logic [5:0]  config_count;
  logic [3:0]  config_iterations;
  logic [3:0]  config_steps;
  logic [34:0] config_power;
  logic [34:0] config_sigma2;
  logic [34:0] gram_diagonal [8];
  logic [34:0] gram_max;
  logic [34:0] pivot_floor;
  logic [7:0]  user_on;
  logic [7:0]  user_live;
  logic        clamp_status;
  logic        clamp_status_pivot;
  logic        pivot_low;
  logic [5:0]  column_exponent [8];
  logic [39:0] constant_cf;
  logic        best_area;
  logic        save_area;
  logic        list_active;
  logic [2:0]  list_user;
  logic [34:0] pair_real;
  logic [34:0] pair_imag;
  cf_aligned_t pair_aligned;
  logic [39:0] pair_cf;
  logic [39:0] pivot_cf;
  logic [15:0] component_value;
  logic        component_step;
  logic        component_held;
  logic        component_next;
  logic [15:0] component_held_value;
  logic [7:0]  component_held_exponent;
  logic [34:0] component_sf;

  // ---------------------------------------------------------------------
  // Sweep engine
  // A sweep is a loop over outer steps, groups and terms. Column c of a plane
  // belongs to lane c mod LANES, so a group hands lane l the columns l + g LANES.
  // A dot product over a row is split across the lanes at a scale known in
  // advance, and the lanes then add their partial sums down to lane 0.

  typedef enum logic [4:0] {
    SWEEP_ROWLOAD,
    SWEEP_GRAM,
    SWEEP_GCOPY,
    SWEEP_LOADA,
    SWEEP_YDIAG,
    SWEEP_BETA,
    SWEEP_T,
    SWEEP_Q,
    SWEEP_Z,
    SWEEP_QCOL,
    SWEEP_L,
    SWEEP_TRAIL,
    SWEEP_YUPD,
    SWEEP_BACK,
    SWEEP_POWQ,
    SWEEP_P1,
    SWEEP_NV,
    SWEEP_OUT,
    SWEEP_BLOAD,
    SWEEP_BOUND,
    SWEEP_PROD
  } sweep_t;

  typedef struct packed {
    logic                valid;
    logic                product;
    logic                initial_term;
    logic                last;
    logic                pair;
    logic [2:0]          a_row;
    logic [1:0]          a_slot;
    logic [2:0]          y_row;
    logic [1:0]          y_slot;
    logic [1:0]          v_slot;
    logic                capture;
    logic [TAG_BITS-1:0] tag;
    logic [1:0]          source;
    logic                half;
    logic [5:0]          sample_exponent;
  } lane_desc_t;

  typedef struct packed {
    logic       active;
    logic       first;
    logic       negate;
    logic       conj_a;
    logic       conj_b;
    logic       uniform;
    logic       scale_given;
    logic       scale_live;
    logic [9:0] scale;
    logic [1:0] format;
    logic [2:0] a_select;
    logic [2:0] b_select;
    logic [1:0] initial_select;
    logic [2:0] vector_select;
    logic [2:0] broadcast_select;
    logic [5:0] broadcast_index;
    logic       stream_b_iter;
    logic       copy;
    logic [4:0] kind;
    logic [5:0] item;
    logic [7:0] chan_addr;
    logic [6:0] iter_addr0;
    logic [6:0] iter_addr1;
    logic       chan_read;
    logic [1:0] iter_read;
  } shared_desc_t;

  sweep_t       sweep_kind;
  logic         sweep_start;
  sweep_t       sweep_start_kind;
  logic         sweep_busy;
  logic         sweep_issuing;
  logic         trail_port;
  logic [5:0]   sweep_outer;
  logic [5:0]   sweep_outer_end;
  logic [6:0]   sweep_group;
  // Column of each lane in the group, a register per lane so that the
  // operand checks of the group start without an adder
  logic [4:0]   lane_column [LANES];
  logic [6:0]   sweep_groups;
  logic [6:0]   sweep_term;
  logic [6:0]   sweep_terms;
  logic [2:0]   sweep_delay;
  logic [3:0]   sweep_row;
  logic [3:0]   sweep_pass;
  logic [2:0]   pivot;
  logic         sweep_direct;
  logic         sweep_advance;
  logic         bulk_issue;
  logic         bulk_active;
  logic [2:0]   bulk_j;
  logic [3:0]   bulk_row;
  logic [6:0]   bulk_group;
  logic [3:0]   yupd_count;
  logic [3:0]   l_count;
  logic         walk_start;
  logic         sweep_start_main;
  logic         group_ready;
  logic [2:0]   sweep_start_pivot;
  logic [3:0]   sweep_start_row;
  logic [5:0]   sweep_start_outer_first;
  logic [5:0]   sweep_start_outer_last;
  logic [6:0]   sweep_start_group;
  logic [4:0]   sweep_start_column [LANES];
  logic [9:0]   pending;
  logic         sweep_done;

  shared_desc_t shared_g;
  lane_desc_t   lane_g [LANES];
  shared_desc_t shared_1;
  lane_desc_t   lane_1 [LANES];
  shared_desc_t shared_2;
  lane_desc_t   lane_2 [LANES];

  // Largest exponents of T rows (off the diagonal), B rows and the B diagonal,
  // the scales of the split dot products
  logic              row_t_live [8];
  logic signed [7:0] row_t_exponent [8];
  logic              row_b_live [8];
  logic signed [7:0] row_b_exponent [8];
  logic              diagonal_b_live [8];
  logic signed [7:0] diagonal_b_exponent [8];
  logic signed [7:0] c_exponent [8];
  logic              power_scale_live;
  logic signed [9:0] power_scale;

  // Largest live term as a tree of pairs, three compares deep. The terms
  // are kept in flops, formed from the values that c and the B diagonal
  // take at their writes, and so are the larger terms of the first pairs.
  // The p1 sweep that reads the result starts many cycles after the last
  // write, so the register stage only moves the first compare off its path.
  logic              power_leaf_live [8];
  logic signed [9:0] power_leaf_term [8];
  logic              power_first_live [4];
  logic signed [9:0] power_first_term [4];
  logic              power_pair_live [4];
  logic signed [9:0] power_pair_term [4];
  logic              power_live [7];
  logic signed [9:0] power_term [7];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      power_first_live[p] = power_leaf_live[2*p] | power_leaf_live[2*p+1];
      if (~power_leaf_live[2*p] | (power_leaf_live[2*p+1] & (power_leaf_term[2*p+1] > power_leaf_term[2*p]))) begin
        power_first_term[p] = power_leaf_term[2*p+1];
      end else begin
        power_first_term[p] = power_leaf_term[2*p];
      end
    end
  end

  always_ff @(posedge clk) begin
    power_pair_live <= power_first_live;
    power_pair_term <= power_first_term;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      power_live[p] = power_pair_live[p];
      power_term[p] = power_pair_term[p];
    end
    for (int n = 0; n < 3; n++) begin
      power_live[4+n] = power_live[2*n] | power_live[2*n+1];
      if (~power_live[2*n] | (power_live[2*n+1] & (power_term[2*n+1] > power_term[2*n]))) begin
        power_term[4+n] = power_term[2*n+1];
      end else begin
        power_term[4+n] = power_term[2*n];
      end
    end
    power_scale_live = power_live[6];
    power_scale = power_term[6];
  end

  always_ff @(posedge clk) begin
    if (~rst & sweep_issuing & (sweep_kind == SWEEP_P1)) begin
      for (int p = 0; p < 4; p++) begin
        assert ((power_pair_live[p] == power_first_live[p]) & (power_pair_term[p] == power_first_term[p]))
          else $error("power term pair %0d changed while p1 was issued", p);
      end
    end
  end

  // Quotient by LANES as a table, so that no divider sits on the advance
  // of a sweep
  function automatic logic [6:0] lane_quotient(input logic [6:0] value);
    lane_quotient = '0;
    for (int v = 0; v < 128; v++) begin
      if (value == 7'(v)) begin
        lane_quotient = 7'(v / LANES);
      end
    end
  endfunction

  // Groups of an outer step run from the first group with a live lane to the
  // end (exclusive)
  function automatic logic [6:0] groups_of(input sweep_t kind, input logic [5:0] outer, input logic [2:0] j);
    case (kind)
      SWEEP_ROWLOAD, SWEEP_GCOPY, SWEEP_BLOAD: return 7'd64;
      SWEEP_LOADA: return 7'(outer);
      SWEEP_YDIAG, SWEEP_BETA: return 7'd8;
      SWEEP_YUPD: return lane_quotient(7'(j)) + 7'd1;
      SWEEP_T, SWEEP_Z, SWEEP_QCOL, SWEEP_L, SWEEP_PROD, SWEEP_TRAIL, SWEEP_BACK, SWEEP_NV: return 7'(SLOTS);
      SWEEP_OUT: return 7'(2 * SLOTS);
      default: return 7'd1;
    endcase
  endfunction

  function automatic logic [6:0] first_group_of(input sweep_t kind, input logic [5:0] outer, input logic [2:0] j);
    case (kind)
      SWEEP_QCOL, SWEEP_L: return lane_quotient(7'(j) + 7'd1);
      SWEEP_PROD, SWEEP_TRAIL: return lane_quotient(7'(outer) + 7'd1);
      default: return 7'd0;
    endcase
  endfunction

  // Descriptor of one issue slot
  always_comb begin
    logic [5:0] outer;
    logic [6:0] group;
    logic [6:0] term;
    logic [2:0] j;
    logic [3:0] row_a;
    logic [4:0] column;
    logic [3:0] i;
    logic [3:0] k;
    logic [3:0] back_term;
    logic [6:0] pair_step;
    logic [2:0] row_q;
    logic [2:0] beta_slot;

    column = '0;
    i = '0;
    k = '0;
    back_term = '0;
    pair_step = '0;
    row_q = '0;
    beta_slot = 3'(sweep_group[2:0] / 3'(LANES));
    outer = sweep_outer;
    group = sweep_group;
    term = sweep_term;
    j = pivot;
    row_a = {sweep_pass[2:0], 1'b0};

    shared_g = '0;
    shared_g.active = sweep_issuing;
    shared_g.first = term == 7'd0;
    shared_g.kind = sweep_kind;
    shared_g.broadcast_select = BROADCAST_CONSTANT;
    for (int l = 0; l < LANES; l++) begin
      lane_g[l] = '0;
      lane_g[l].last = term == sweep_terms - 7'd1;
    end

    case (sweep_kind)
      SWEEP_ROWLOAD: begin
        shared_g.copy = 1'b1;
        shared_g.item = group[5:0];
        shared_g.chan_read = 1'b1;
        shared_g.chan_addr = {3'(row_a + 4'(group[5])), group[4:0]};
      end

      SWEEP_GRAM: begin
        shared_g.uniform = 1'b1;
        shared_g.a_select = SELECT_STREAM;
        shared_g.b_select = SELECT_STREAM;
        shared_g.conj_b = 1'b1;
        shared_g.format = FORMAT_CF;
        shared_g.chan_read = 1'b1;
        shared_g.iter_read = 2'b11;
        if (LANES >= 4) begin
          shared_g.chan_addr = {outer[2:0], term[4:0]};
          shared_g.iter_addr0 = {2'd0, term[4:0]};
          shared_g.iter_addr1 = {2'd0, term[4:0]};
          for (int l = 0; l < 4; l++) begin
            lane_g[l].valid = ((l < 2) | (outer >= 6'(row_a + 4'd1))) & ((term < 7'd32) | (l == 0) | (l == 2));
            lane_g[l].product = term < 7'd32;
            lane_g[l].pair = term == 7'd32;
            lane_g[l].source = (l < 2) ? 2'd0 : 2'd1;
            lane_g[l].half = l[0];
            lane_g[l].last = (term == 7'd32) & ~l[0];
            lane_g[l].tag = tag(TAG_A_ANY, {3'd0, 3'(row_a + 4'(l / 2)), outer[2:0]});
          end
        end else begin
          shared_g.chan_addr = {outer[2:0], term[5:1]};
          shared_g.iter_addr0 = {2'd0, term[5:1]};
          shared_g.iter_addr1 = {2'd0, term[5:1]};
          for (int l = 0; l < 2; l++) begin
            lane_g[l].valid = (l == 0) | (outer >= 6'(row_a + 4'd1));
            lane_g[l].product = 1'b1;
            lane_g[l].source = 2'(l);
            lane_g[l].half = term[0];
            lane_g[l].tag = tag(TAG_A_ANY, {3'd0, 3'(row_a + 4'(l)), outer[2:0]});
          end
        end
      end

      SWEEP_GCOPY, SWEEP_YDIAG: begin
        shared_g.copy = 1'b1;
        shared_g.item = group[5:0];
        if (sweep_kind == SWEEP_GCOPY) begin
          shared_g.iter_addr0 = {1'b1, group[5:0]};
        end
        shared_g.broadcast_select = BROADCAST_C;
        shared_g.broadcast_index = {3'd0, group[2:0]};
      end

      SWEEP_LOADA: begin
        shared_g.copy = 1'b1;
        shared_g.item = {outer[2:0], group[2:0]};
        shared_g.iter_read = 2'b01;
        shared_g.iter_addr0 = {1'b1, outer[2:0], group[2:0]};
      end

      SWEEP_BLOAD: begin
        shared_g.copy = 1'b1;
        shared_g.item = group[5:0];
        shared_g.iter_read = 2'b10;
        shared_g.iter_addr1 = {best_area, group[5:0]};
      end

      // Elementwise on plane Y: B = B0 CF(beta), row by row and one column
      // a group, so that the save port to iter SRAM 1 keeps up. The tags are
      // those of back substitution, which the save path takes.
      SWEEP_BETA: begin
        shared_g.a_select = SELECT_OWN_Y;
        shared_g.b_select = SELECT_BROADCAST;
        shared_g.format = FORMAT_CF;
        for (int l = 0; l < LANES; l++) begin
          lane_g[l].valid = sweep_group[2:0] == 3'(32'(beta_slot) * LANES + l);
          lane_g[l].product = 1'b1;
          lane_g[l].y_row = outer[2:0];
          lane_g[l].y_slot = beta_slot[1:0];
          lane_g[l].tag = tag(TAG_Y_OWN, {2'b01, 2'd0, outer[2:0], beta_slot[1:0]});
        end
      end

      // T = G B: lane of column j, terms over m, G_km streamed from the SRAM
      SWEEP_T: begin
        shared_g.a_select = SELECT_OWN_Y;
        shared_g.b_select = SELECT_STREAM;
        shared_g.stream_b_iter = 1'b1;
        shared_g.format = FORMAT_CF;
        shared_g.iter_read = 2'b01;
        shared_g.iter_addr0 = {1'b1, outer[2:0], term[2:0]};
        for (int l = 0; l < LANES; l++) begin
          column = lane_column[l];
          lane_g[l].valid = column < 5'd8;
          lane_g[l].product = 1'b1;
          lane_g[l].y_row = term[2:0];
          lane_g[l].y_slot = group[1:0];
          lane_g[l].tag = tag(TAG_A_OWN, {4'd0, outer[2:0], group[1:0]});
        end
      end

      // Split dot products over a row: Q_k of T, q_k of B, and p1. The q_k
      // run from row 7 up, the order in which the power list sums them.
      SWEEP_Q, SWEEP_POWQ, SWEEP_P1: begin
        row_q = (sweep_kind == SWEEP_POWQ) ? ~outer[2:0] : outer[2:0];
        shared_g.b_select = (sweep_kind == SWEEP_P1) ? SELECT_VECTOR : SELECT_SELF;
        shared_g.a_select = (sweep_kind == SWEEP_Q) ? SELECT_OWN_A : SELECT_OWN_Y;
        shared_g.vector_select = VECTOR_C;
        shared_g.conj_a = sweep_kind == SWEEP_P1;
        shared_g.conj_b = sweep_kind != SWEEP_P1;
        shared_g.format = FORMAT_SF;
        shared_g.scale_given = 1'b1;
        case (sweep_kind)
          SWEEP_Q: begin
            shared_g.scale_live = row_t_live[outer[2:0]];
            shared_g.scale = (10'(row_t_exponent[outer[2:0]]) <<< 1) - 10'sd30;
          end
          SWEEP_POWQ: begin
            shared_g.scale_live = row_b_live[row_q];
            shared_g.scale = (10'(row_b_exponent[row_q]) <<< 1) - 10'sd30;
          end
          default: begin
            shared_g.scale_live = power_scale_live;
            shared_g.scale = power_scale;
          end
        endcase
        pair_step = term - 7'(SLOTS);
        for (int l = 0; l < LANES; l++) begin
          column = 5'(32'(term) * LANES + l);
          if (term < 7'(SLOTS)) begin
            lane_g[l].valid = column < 5'd8;
            lane_g[l].product = (sweep_kind != SWEEP_Q) | (column[2:0] != outer[2:0]);
            lane_g[l].last = 1'b0;
          end else begin
            lane_g[l].valid = 32'(pair_step) == LANES - 2 - l;
            lane_g[l].pair = 1'b1;
            lane_g[l].last = l == 0;
          end
          lane_g[l].a_row = (sweep_kind == SWEEP_P1) ? column[2:0] : row_q;
          lane_g[l].a_slot = term[1:0];
          lane_g[l].y_row = (sweep_kind == SWEEP_P1) ? column[2:0] : row_q;
          lane_g[l].y_slot = term[1:0];
          lane_g[l].v_slot = term[1:0];
          lane_g[l].tag = (sweep_kind == SWEEP_P1) ? tag(TAG_SCALAR, {2'd0, REG_T0}) : tag(TAG_Q_ANY, {6'd0, row_q});
        end
      end

      // Z_k = abs(T_kk)^2
      SWEEP_Z: begin
        shared_g.a_select = SELECT_OWN_A;
        shared_g.b_select = SELECT_SELF;
        shared_g.conj_b = 1'b1;
        shared_g.format = FORMAT_SF;
        for (int l = 0; l < LANES; l++) begin
          column = lane_column[l];
          lane_g[l].valid = column < 5'd8;
          lane_g[l].product = 1'b1;
          lane_g[l].a_row = column[2:0];
          lane_g[l].a_slot = group[1:0];
          lane_g[l].tag = tag(TAG_L_OWN, {7'd0, group[1:0]});
        end
      end

      // Column j of A below the diagonal, stored as row j of A transposed:
      // q_ij (and a copy of A_ij for the products P), or l_ij
      SWEEP_QCOL, SWEEP_L: begin
        shared_g.a_select = SELECT_OWN_A;
        shared_g.b_select = (sweep_kind == SWEEP_QCOL) ? SELECT_SELF : SELECT_BROADCAST;
        shared_g.conj_b = sweep_kind == SWEEP_QCOL;
        shared_g.broadcast_select = BROADCAST_R;
        shared_g.broadcast_index = {3'd0, j};
        shared_g.format = FORMAT_CF;
        for (int l = 0; l < LANES; l++) begin
          column = lane_column[l];
          lane_g[l].valid = (column < 5'd8) & (column > 5'(j));
          lane_g[l].product = 1'b1;
          lane_g[l].a_row = j;
          lane_g[l].a_slot = group[1:0];
          lane_g[l].capture = sweep_kind == SWEEP_QCOL;
          lane_g[l].tag = tag((sweep_kind == SWEEP_QCOL) ? TAG_Q_OWN : TAG_L_OWN, {2'd0, j[0], 4'd0, group[1:0]});
        end
      end

      // P_ikj = A_ij conj(A_kj) for column k, rows i > k, into plane Y at
      // row k and column i. Y is lower triangular until back substitution
      // writes B, so nothing else reads or writes that entry meanwhile.
      SWEEP_PROD: begin
        k = 4'(outer);
        shared_g.a_select = SELECT_OWN_A;
        shared_g.b_select = SELECT_BROADCAST;
        shared_g.broadcast_select = BROADCAST_U;
        shared_g.broadcast_index = {3'd0, k[2:0]};
        shared_g.conj_b = 1'b1;
        shared_g.format = FORMAT_CF;
        for (int l = 0; l < LANES; l++) begin
          column = lane_column[l];
          lane_g[l].valid = (column < 5'd8) & (column > 5'(k));
          lane_g[l].product = 1'b1;
          lane_g[l].a_row = j;
          lane_g[l].a_slot = group[1:0];
          lane_g[l].tag = tag(TAG_Y_OWN, {4'd0, k[2:0], group[1:0]});
        end
      end

      // A_ik -= r16_j P_ikj for column k, rows i > k (row k of A transposed)
      SWEEP_TRAIL: begin
        k = 4'(outer);
        shared_g.initial_select = 2'd1;
        shared_g.a_select = SELECT_OWN_Y;
        shared_g.b_select = SELECT_BROADCAST;
        shared_g.broadcast_select = BROADCAST_R;
        shared_g.broadcast_index = {3'd0, j};
        shared_g.negate = 1'b1;
        shared_g.format = FORMAT_CF;
        for (int l = 0; l < LANES; l++) begin
          column = lane_column[l];
          lane_g[l].valid = (column < 5'd8) & (column > 5'(k));
          lane_g[l].product = 1'b1;
          lane_g[l].initial_term = 1'b1;
          lane_g[l].a_row = k[2:0];
          lane_g[l].a_slot = group[1:0];
          lane_g[l].y_row = k[2:0];
          lane_g[l].y_slot = group[1:0];
          lane_g[l].tag = tag(TAG_A_OWN, {4'd0, k[2:0], group[1:0]});
        end
      end

      // Y_ic -= l_ij Y_jc for row i, columns c <= j; row j+1 also refills the Y row vector
      SWEEP_YUPD: begin
        i = 4'(outer);
        shared_g.initial_select = 2'd2;
        shared_g.a_select = SELECT_BROADCAST;
        shared_g.broadcast_select = BROADCAST_L;
        shared_g.broadcast_index = {3'd0, i[2:0]};
        shared_g.b_select = SELECT_VECTOR;
        shared_g.vector_select = VECTOR_YJ;
        shared_g.negate = 1'b1;
        shared_g.format = FORMAT_CF;
        for (int l = 0; l < LANES; l++) begin
          column = lane_column[l];
          lane_g[l].valid = column <= 5'(j);
          lane_g[l].product = 1'b1;
          lane_g[l].initial_term = column < 5'(j);
          lane_g[l].y_row = i[2:0];
          lane_g[l].y_slot = group[1:0];
          lane_g[l].v_slot = group[1:0];
          lane_g[l].tag = tag(TAG_Y_OWN, {2'd0, ~j[0], i == 4'(j) + 4'd1, i[2:0], group[1:0]});
        end
      end

      // Back substitution of row i: Y_ic r16_i first, then the rows below
      // from the bottom up, so row i+1, the one just solved, comes last
      SWEEP_BACK: begin
        i = sweep_row;
        back_term = (term == 7'd0) ? 4'd0 : 4'(sweep_terms - term);
        k = i + back_term;
        shared_g.a_select = SELECT_OWN_Y;
        shared_g.b_select = SELECT_BROADCAST;
        shared_g.broadcast_select = (term == 7'd0) ? BROADCAST_R : BROADCAST_FACTOR;
        shared_g.broadcast_index = (term == 7'd0) ? {3'd0, i[2:0]} : {k[2:0], i[2:0]};
        shared_g.conj_b = term != 7'd0;
        shared_g.negate = term != 7'd0;
        shared_g.format = FORMAT_CF;
        for (int l = 0; l < LANES; l++) begin
          column = lane_column[l];
          lane_g[l].valid = column < 5'd8;
          lane_g[l].product = (term != 7'd0) | (column <= 5'(i));
          lane_g[l].y_row = k[2:0];
          lane_g[l].y_slot = group[1:0];
          lane_g[l].tag = tag(TAG_Y_OWN, {2'b01, 2'd0, i[2:0], group[1:0]});
        end
      end

      // Column norms of the final B: conj(B_kj) T_kj over k
      SWEEP_NV: begin
        shared_g.a_select = SELECT_OWN_Y;
        shared_g.b_select = SELECT_OWN_A;
        shared_g.conj_a = 1'b1;
        shared_g.format = FORMAT_SF;
        for (int l = 0; l < LANES; l++) begin
          column = lane_column[l];
          lane_g[l].valid = column < 5'd8;
          lane_g[l].product = 1'b1;
          lane_g[l].a_row = term[2:0];
          lane_g[l].a_slot = group[1:0];
          lane_g[l].y_row = term[2:0];
          lane_g[l].y_slot = group[1:0];
          lane_g[l].tag = tag(TAG_Q_OWN, {7'd0, group[1:0]});
        end
      end

      // Bound of POWER on lane 0: G_kk CF(q_k) over users on, G_kk streamed
      // from the SRAM and CF(q_k) broadcast
      SWEEP_BOUND: begin
        shared_g.a_select = SELECT_BROADCAST;
        shared_g.b_select = SELECT_STREAM;
        shared_g.stream_b_iter = 1'b1;
        shared_g.format = FORMAT_SF;
        shared_g.item = {3'd0, term[2:0]};
        shared_g.iter_read = 2'b01;
        shared_g.iter_addr0 = {1'b1, term[2:0], term[2:0]};
        lane_g[0].valid = 1'b1;
        lane_g[0].product = user_on[term[2:0]];
        lane_g[0].tag = tag(TAG_SCALAR, {2'd0, REG_SIGMA});
        for (int l = 1; l < LANES; l++) begin
          lane_g[l].valid = 1'b0;
        end
      end

      // Output samples of antennas 2p (even group) and 2p+1 (odd group)
      SWEEP_OUT: begin
        shared_g.a_select = SELECT_STREAM;
        shared_g.b_select = SELECT_OWN_Y;
        shared_g.conj_a = 1'b1;
        shared_g.format = FORMAT_SAMPLE;
        shared_g.chan_read = 1'b1;
        shared_g.chan_addr = {term[2:0], outer[4:0]};
        for (int l = 0; l < LANES; l++) begin
          column = 5'(32'(group[6:1]) * LANES + l);
          lane_g[l].valid = column < 5'd8;
          lane_g[l].product = 1'b1;
          lane_g[l].source = 2'd2;
          lane_g[l].half = group[0];
          lane_g[l].y_row = term[2:0];
          lane_g[l].y_slot = group[2:1];
          lane_g[l].sample_exponent = column_exponent[column[2:0]];
          lane_g[l].tag = tag(TAG_OUT, {column[2:0], outer[4:0], group[0]});
        end
      end

      default: begin
      end
    endcase

    if (~shared_g.active) begin
      shared_g.chan_read = 1'b0;
      shared_g.iter_read = 2'b00;
      shared_g.copy = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        lane_g[l].valid = 1'b0;
      end
    end
  end

  // Counters of the sweep
  logic [6:0] next_groups;

  logic [6:0] next_first_group;

  assign next_groups = groups_of(sweep_kind, sweep_outer + 6'd1, pivot);
  assign next_first_group = first_group_of(sweep_kind, sweep_outer + 6'd1, pivot);

  // First outer step and terms per dot product of a starting sweep
  logic [5:0] start_outer;
  logic [6:0] start_terms;

  always_comb begin
    start_outer = 6'd0;
    start_terms = 7'd1;
    case (sweep_start_kind)
      SWEEP_LOADA: start_outer = 6'd1;
      SWEEP_GRAM: begin
        start_outer = 6'({sweep_pass[2:0], 1'b0});
        start_terms = (LANES >= 4) ? 7'd33 : 7'd64;
      end
      SWEEP_T, SWEEP_NV, SWEEP_OUT, SWEEP_BOUND: start_terms = 7'd8;
      SWEEP_Q, SWEEP_POWQ, SWEEP_P1: start_terms = 7'(SLOTS + LANES - 1);
      SWEEP_PROD, SWEEP_TRAIL: start_outer = sweep_start_outer_first;
      SWEEP_YUPD: start_outer = 6'(sweep_start_pivot) + 6'd1;
      SWEEP_BACK: start_terms = 7'(4'd8 - sweep_start_row);
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_issuing <= 1'b0;
      trail_port <= 1'b0;
    end else if (sweep_start) begin
      sweep_issuing <= 1'b1;
      trail_port <= sweep_start_kind == SWEEP_TRAIL;
    end else if (sweep_advance & (sweep_term == sweep_terms - 7'd1) & (sweep_group == sweep_groups - 7'd1) & (sweep_outer == sweep_outer_end)) begin
      sweep_issuing <= 1'b0;
      trail_port <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (trail_port == (sweep_issuing & (sweep_kind == SWEEP_TRAIL)))
        else $error("Y port hold of the trailing update differs from the sweep");
    end
  end

  // Register file sweeps issue straight from the counters and wait for their
  // operands; SRAM sweeps issue two cycles later, when the read data is back.
  // A group is checked once, before its first term, since a dot product must
  // not be interrupted.
  assign sweep_advance = sweep_issuing & (~sweep_direct | (sweep_term != 7'd0) | group_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_kind <= SWEEP_ROWLOAD;
      pivot <= 3'd0;
      sweep_row <= 4'd0;
      sweep_direct <= 1'b0;
      sweep_delay <= 3'd0;
      sweep_outer <= 6'd0;
      sweep_outer_end <= 6'd0;
      sweep_group <= 7'd0;
      for (int l = 0; l < LANES; l++) begin
        lane_column[l] <= 5'(l);
      end
      sweep_groups <= 7'd1;
      sweep_term <= 7'd0;
      sweep_terms <= 7'd1;
    end else if (sweep_start) begin
      sweep_kind <= sweep_start_kind;
      pivot <= sweep_start_pivot;
      sweep_row <= sweep_start_row;
      sweep_direct <= (sweep_start_kind == SWEEP_QCOL) | (sweep_start_kind == SWEEP_L) | (sweep_start_kind == SWEEP_PROD)
                    | (sweep_start_kind == SWEEP_TRAIL) | (sweep_start_kind == SWEEP_YUPD) | (sweep_start_kind == SWEEP_BACK);
      sweep_outer_end <= 6'd0;
      sweep_delay <= 3'd0;
      case (sweep_start_kind)
        SWEEP_LOADA, SWEEP_GRAM, SWEEP_BETA, SWEEP_Q, SWEEP_POWQ, SWEEP_YUPD: begin
          sweep_outer_end <= 6'd7;
        end
        SWEEP_T: begin
          sweep_outer_end <= 6'd7;
          sweep_delay <= 3'd6;
        end
        SWEEP_NV, SWEEP_BOUND: begin
          sweep_delay <= 3'd6;
        end
        SWEEP_OUT: begin
          sweep_outer_end <= 6'd31;
          sweep_delay <= 3'd6;
        end
        SWEEP_PROD, SWEEP_TRAIL: begin
          sweep_outer_end <= sweep_start_outer_last;
        end
        SWEEP_BACK: begin
          sweep_delay <= (sweep_start_row >= 4'd6) ? 3'd0 : 3'd6;
        end
        default: begin
        end
      endcase
      sweep_outer <= start_outer;
      sweep_groups <= groups_of(sweep_start_kind, start_outer, sweep_start_pivot);
      sweep_group <= sweep_start_group;
      for (int l = 0; l < LANES; l++) begin
        lane_column[l] <= sweep_start_column[l];
      end
      sweep_term <= 7'd0;
      sweep_terms <= start_terms;
    end else if (sweep_advance) begin
      if (sweep_term != sweep_terms - 7'd1) begin
        sweep_term <= sweep_term + 7'd1;
      end else begin
        sweep_term <= 7'd0;
        if (sweep_group != sweep_groups - 7'd1) begin
          sweep_group <= sweep_group + 7'd1;
          for (int l = 0; l < LANES; l++) begin
            lane_column[l] <= lane_column[l] + 5'(LANES);
          end
        end else begin
          sweep_group <= next_first_group;
          for (int l = 0; l < LANES; l++) begin
            lane_column[l] <= 5'(32'(next_first_group) * LANES + l);
          end
          sweep_outer <= sweep_outer + 6'd1;
          sweep_groups <= next_groups;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (~rst & sweep_issuing) begin
        assert (lane_column[l] == 5'(32'(sweep_group) * LANES + l))
          else $error("lane %0d column %0d is not that of group %0d", l, lane_column[l], sweep_group);
      end
    end
  end

  // Descriptor pipeline: two stages, so SRAM data meets its descriptor
  always_ff @(posedge clk) begin
    if (rst) begin
      shared_1 <= '0;
      shared_2 <= '0;
      for (int l = 0; l < LANES; l++) begin
        lane_1[l] <= '0;
        lane_2[l] <= '0;
      end
    end else begin
      shared_1 <= sweep_direct ? '0 : shared_g;
      shared_2 <= shared_1;
      lane_1 <= lane_g;
      lane_2 <= lane_1;
    end
  end

  // Decodes of the last descriptor stage, registered beside it from the
  // stage before. They steer the own-column read selects and the write
  // buses of every lane, which must not wait for a compare on the kind.
  logic             copy_read_2;
  logic             pipe_issue_2;
  logic [LANES-1:0] copy_lane_2;
  logic [PICKS-1:0] lane_a_pick_2 [LANES];
  logic [PICKS-1:0] lane_y_pick_2 [LANES];

  function automatic logic [LANES-1:0] copy_lanes(input shared_desc_t d);
    copy_lanes = '0;
    if (d.copy & ((d.kind == 5'(SWEEP_LOADA)) | (d.kind == 5'(SWEEP_YDIAG)) | (d.kind == 5'(SWEEP_BLOAD)))) begin
      copy_lanes = owner_of((d.kind == 5'(SWEEP_LOADA)) ? d.item[5:3] : d.item[2:0]);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_read_2 <= 1'b0;
      pipe_issue_2 <= 1'b0;
      copy_lane_2 <= '0;
      copy_c_onehot <= 8'd1;
      for (int l = 0; l < LANES; l++) begin
        lane_a_pick_2[l] <= pick_of(3'd0, 2'd0);
        lane_y_pick_2[l] <= pick_of(3'd0, 2'd0);
      end
    end else begin
      copy_read_2 <= shared_1.copy & (shared_1.kind == 5'(SWEEP_GCOPY));
      pipe_issue_2 <= shared_1.active & ~shared_1.copy;
      copy_lane_2 <= copy_lanes(shared_1);
      copy_c_onehot <= 8'(1) << shared_1.item[2:0];
      for (int l = 0; l < LANES; l++) begin
        lane_a_pick_2[l] <= pick_of(lane_1[l].a_row, lane_1[l].a_slot);
        lane_y_pick_2[l] <= pick_of(lane_1[l].y_row, lane_1[l].y_slot);
      end
    end
  end

  // Lane issue, from the counters or from the end of the descriptor pipeline
  logic         issuing;
  shared_desc_t shared_i;
  lane_desc_t   lane_i [LANES];

  shared_desc_t shared_b;
  lane_desc_t   lane_b [LANES];

  // No direct sweep gives a scale, so the scale fields of the counters'
  // descriptor, which the power term tree feeds, stay off the issue path
  always_comb begin
    if (sweep_direct & sweep_advance) begin
      shared_i = shared_g;
      shared_i.scale_given = 1'b0;
      shared_i.scale_live = 1'b0;
      shared_i.scale = '0;
      lane_i = lane_g;
    end else if (bulk_issue) begin
      shared_i = shared_b;
      lane_i = lane_b;
    end else begin
      shared_i = shared_2;
      lane_i = lane_2;
    end
    if (sweep_direct & ~sweep_advance & ~bulk_issue) begin
      shared_i.active = 1'b0;
    end
  end

  // Direct-sweep read selects
  typedef struct packed {
    logic [2:0] a_select;
    logic [2:0] b_select;
    logic [1:0] initial_select;
    logic [2:0] vector_select;
    logic [2:0] broadcast_select;
    logic [5:0] broadcast_index;
    logic [2:0] a_row;
    logic [1:0] a_slot;
    logic [2:0] y_row;
    logic [1:0] y_slot;
    logic [1:0] v_slot;
  } direct_read_t;
  direct_read_t direct_read;

  assign issuing = shared_i.active & ~shared_i.copy;

  always_ff @(posedge clk) begin
    if (~rst & sweep_direct) begin
      assert (~shared_g.scale_given & ~shared_g.scale_live & (shared_g.scale == '0))
        else $error("direct sweep of kind %0d gives a scale", sweep_kind);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      issue_valid[l] = lane_i[l].valid & issuing;
      issue_product[l] = lane_i[l].product;
      issue_initial[l] = lane_i[l].initial_term;
      issue_last[l] = lane_i[l].last;
      issue_pair[l] = lane_i[l].pair;
      issue_tag[l] = lane_i[l].tag;
      issue_sample_exponent[l] = lane_i[l].sample_exponent;
      own_vector_slot[l] = sweep_direct ? direct_read.v_slot : lane_2[l].v_slot;
      capture_u[l] = lane_i[l].capture & issue_valid[l];
    end
  end

  // The U entries' clock gates open for the whole issue of a direct Q-column
  // sweep, the only sweep that captures; each entry's capture is a data
  // enable under its gate, so the late lane decode reaches a flop, not a gate
  assign u_window = sweep_issuing & sweep_direct & (sweep_kind == SWEEP_QCOL);

  always_ff @(posedge clk) begin
    if (~rst) begin
      for (int l = 0; l < LANES; l++) begin
        assert (~capture_u[l] | u_window)
          else $error("lane %0d captures U outside the Q-column window", l);
      end
    end
  end

  assign issue_first = shared_i.first;
  assign issue_negate = shared_i.negate;
  assign issue_conj_a = shared_i.conj_a;
  assign issue_conj_b = shared_i.conj_b;
  assign issue_uniform = shared_i.uniform;
  assign issue_scale_given = shared_i.scale_given;
  assign issue_scale_live = shared_i.scale_live;
  assign issue_scale = shared_i.scale;
  assign issue_format = shared_i.format;
  assign issue_delay = sweep_delay;
  assign issue_bulk = bulk_issue;
  assign broadcast_constant = constant_cf;

  // The broadcast constant is CF(beta) for its sweep, and CF(q_k) for each
  // term of the bound of POWER, loaded a stage ahead of the issue
  logic        bound_load;
  cf_aligned_t bound_aligned;
  logic [39:0] bound_operand;

  assign bound_load = shared_1.active & (shared_1.kind == 5'(SWEEP_BOUND));

  // q_k is picked and aligned a stage earlier, by the term counter that gives
  // the descriptor its item, so only the rounding is left on this path. The
  // assertion below holds the aligned value to the descriptor's q_k.
  always_ff @(posedge clk) begin
    bound_aligned <= cf_align(q_entries[sweep_term[2:0]][34:0], SF_ZERO);
  end

  assign bound_operand = cf_round(bound_aligned);

  always_ff @(posedge clk) begin
    if (~rst & bound_load) begin
      assert (q_ready == 8'hff)
        else $error("bound of POWER read q_%0d before every q_k was written", shared_1.item[2:0]);
      assert (bound_aligned == cf_align(q_entries[shared_1.item[2:0]][34:0], SF_ZERO))
        else $error("bound of POWER aligned a q_k other than q_%0d", shared_1.item[2:0]);
    end
  end

  // A new lane delay moves the tap under the terms in flight
  logic [2:0] delay_before;
  logic [9:0] pending_before;
  logic       started_before;

  always_ff @(posedge clk) begin
    delay_before <= sweep_delay;
    pending_before <= pending;
    started_before <= ~rst & sweep_start;
    if (~rst & started_before & (sweep_delay != delay_before)) begin
      assert (pending_before == 10'd0)
        else $error("lane delay changed from %0d to %0d with %0d results in flight", delay_before, sweep_delay,
                    pending_before);
    end
  end

  // The register file's parity is a copy of pivot[0] of its own, held
  // inverted so that synthesis does not merge it with the counter bit
  logic parity_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_n <= 1'b1;
    end else if (sweep_start) begin
      parity_n <= ~sweep_start_pivot[0];
    end
  end

  assign parity = ~parity_n;

  always_ff @(posedge clk) begin
    if (~rst & (sweep_issuing | bulk_active)) begin
      assert (parity == pivot[0])
        else $error("register file parity differs from pivot %0d", pivot);
    end
  end

  // Register file reads are steered by flops alone: a register of the
  // direct sweep's selects, else the end of the descriptor pipeline. The
  // selects cross to the register file column, so they leave here with no
  // logic in front of them. The register is loaded with the selects of the
  // next cycle, formed from the start values and from the counters after an
  // advance, and the start and advance decisions only pick one. The forward
  // pass on Y reads its operands on ports of its own, and the lanes choose
  // between the two, so no read waits for the readiness of a group.

  // The same selects as the descriptor above, for the direct sweeps, where
  // every lane reads the same row and slot of its own columns
  function automatic direct_read_t direct_reads(input sweep_t kind, input logic [2:0] j, input logic [5:0] outer,
                                                input logic [3:0] row, input logic [6:0] group, input logic [6:0] term,
                                                input logic [6:0] terms);
    direct_read_t r;
    logic [3:0] k;
    logic [3:0] back_term;
    r = '0;
    r.broadcast_select = BROADCAST_CONSTANT;
    k = 4'(outer);
    case (kind)
      SWEEP_QCOL, SWEEP_L: begin
        r.a_select = SELECT_OWN_A;
        r.b_select = (kind == SWEEP_QCOL) ? SELECT_SELF : SELECT_BROADCAST;
        r.broadcast_select = BROADCAST_R;
        r.broadcast_index = {3'd0, j};
        r.a_row = j;
        r.a_slot = group[1:0];
      end
      SWEEP_PROD: begin
        r.a_select = SELECT_OWN_A;
        r.b_select = SELECT_BROADCAST;
        r.broadcast_select = BROADCAST_U;
        r.broadcast_index = {3'd0, k[2:0]};
        r.a_row = j;
        r.a_slot = group[1:0];
      end
      SWEEP_TRAIL: begin
        r.initial_select = 2'd1;
        r.a_select = SELECT_OWN_Y;
        r.b_select = SELECT_BROADCAST;
        r.broadcast_select = BROADCAST_R;
        r.broadcast_index = {3'd0, j};
        r.a_row = k[2:0];
        r.a_slot = group[1:0];
        r.y_row = k[2:0];
        r.y_slot = group[1:0];
      end
      SWEEP_YUPD: begin
        r.initial_select = 2'd2;
        r.a_select = SELECT_BROADCAST;
        r.broadcast_select = BROADCAST_L;
        r.broadcast_index = {3'd0, k[2:0]};
        r.b_select = SELECT_VECTOR;
        r.vector_select = VECTOR_YJ;
        r.y_row = k[2:0];
        r.y_slot = group[1:0];
        r.v_slot = group[1:0];
      end
      SWEEP_BACK: begin
        back_term = (term == 7'd0) ? 4'd0 : 4'(terms - term);
        k = row + back_term;
        r.a_select = SELECT_OWN_Y;
        r.b_select = SELECT_BROADCAST;
        r.broadcast_select = (term == 7'd0) ? BROADCAST_R : BROADCAST_FACTOR;
        r.broadcast_index = (term == 7'd0) ? {3'd0, row[2:0]} : {k[2:0], row[2:0]};
        r.y_row = k[2:0];
        r.y_slot = group[1:0];
      end
      default: begin
      end
    endcase
    return r;
  endfunction

  logic [6:0]   advance_term;
  logic [6:0]   advance_group;
  logic [5:0]   advance_outer;

  always_comb begin
    advance_term = sweep_term + 7'd1;
    advance_group = sweep_group;
    advance_outer = sweep_outer;
    if (sweep_term == sweep_terms - 7'd1) begin
      advance_term = 7'd0;
      if (sweep_group != sweep_groups - 7'd1) begin
        advance_group = sweep_group + 7'd1;
      end else begin
        advance_group = next_first_group;
        advance_outer = sweep_outer + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      direct_read <= '0;
    end else if (sweep_start) begin
      direct_read <= direct_reads(sweep_start_kind, sweep_start_pivot, start_outer, sweep_start_row,
                                  sweep_start_group, 7'd0, start_terms);
    end else if (sweep_advance) begin
      direct_read <= direct_reads(sweep_kind, pivot, advance_outer, sweep_row, advance_group, advance_term, sweep_terms);
    end
  end

  // The direct sweep's read selects are decoded after the register, because
  // its load waits for the readiness of the group
  logic [PICKS-1:0] direct_a_pick;
  logic [PICKS-1:0] direct_y_pick;

  assign direct_a_pick = pick_of(direct_read.a_row, direct_read.a_slot);
  assign direct_y_pick = pick_of(direct_read.y_row, direct_read.y_slot);

  always_ff @(posedge clk) begin
    if (~rst & sweep_direct) begin
      assert ((direct_read.a_select == shared_g.a_select) & (direct_read.b_select == shared_g.b_select)
              & (direct_read.initial_select == shared_g.initial_select)
              & (direct_read.vector_select == shared_g.vector_select)
              & (direct_read.broadcast_select == shared_g.broadcast_select)
              & (direct_read.broadcast_index == shared_g.broadcast_index))
        else $error("registered selects of the direct sweep differ from its descriptor");
      for (int l = 0; l < LANES; l++) begin
        assert ((direct_read.a_row == lane_g[l].a_row) & (direct_read.a_slot == lane_g[l].a_slot)
                & (direct_read.y_row == lane_g[l].y_row) & (direct_read.y_slot == lane_g[l].y_slot)
                & (direct_read.v_slot == lane_g[l].v_slot))
          else $error("registered rows of the direct sweep differ from those of lane %0d", l);
      end
    end
  end

  assign own_vector_select = sweep_direct ? direct_read.vector_select : shared_2.vector_select;
  assign a_select = sweep_direct ? direct_read.a_select : shared_2.a_select;
  assign b_select = sweep_direct ? direct_read.b_select : shared_2.b_select;
  assign initial_select = sweep_direct ? direct_read.initial_select : shared_2.initial_select;
  assign bulk_read_row = bulk_row[2:0];
  assign bulk_read_parity = bulk_j[0];
  assign bulk_read_slot = bulk_group[1:0];

  // Stream operands from the SRAM read words
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      case (lane_2[l].source)
        2'd1: stream_a[l] = channel_sample(iter_read_data[1], lane_2[l].half, channel_exponent);
        2'd2: stream_a[l] = channel_sample(chan_data, lane_2[l].half, channel_exponent);
        default: stream_a[l] = channel_sample(iter_read_data[0], lane_2[l].half, channel_exponent);
      endcase
      stream_b[l] = shared_2.stream_b_iter ? iter_read_data[0][39:0] : channel_sample(chan_data, lane_2[l].half, channel_exponent);
    end
  end

  // ---------------------------------------------------------------------
  // Write-back. Results for a lane's own columns go straight onto its bus;
  // the rest take one port per kind and cycle, lowest lane first.

  logic [2:0]       result_kind [LANES];
  logic             result_own [LANES];
  logic [LANES-1:0] want_scalar;
  logic [LANES-1:0] want_out;
  logic [LANES-1:0] want_q;
  logic [LANES-1:0] want_a;
  logic [LANES-1:0] taken;
  logic [3:0]       taken_count;
  logic [3:0]       taken_other_count;
  logic             scalar_any;
  logic             list_writes;
  logic             scalar_port_busy;

  logic        wb_scalar;
  logic [6:0]  wb_scalar_addr;
  logic [34:0] wb_scalar_data;
  logic        wb_out;
  logic [8:0]  wb_out_tag;
  logic [31:0] wb_out_data;
  logic [2:0]  wb_out_lane;
  logic        wb_q;
  logic [2:0]  wb_q_index;
  logic [39:0] wb_q_data;
  logic        wb_a;
  logic [5:0]  wb_a_index;
  logic [39:0] wb_a_data;
  logic [31:0] out_even [LANES];

  // A lane's bus carries its own result, or a write that borrows it (a
  // plane A result of another lane, or a copy). The register file takes the
  // two apart, so that its vector entries, which only a lane's own results
  // write, do not wait for the choice of the borrowed write.
  logic        bus_valid [LANES];
  logic [2:0]  bus_kind [LANES];
  logic [2:0]  bus_row [LANES];
  logic [1:0]  bus_slot [LANES];

  // Copies drive the buses at the end of the descriptor pipeline
  logic        copy_bus;
  logic [2:0]  copy_bus_kind;
  logic [5:0]  copy_bus_index;
  logic [39:0] copy_bus_data;

  always_comb begin
    logic found_scalar;
    logic found_out;
    logic [LANES-1:0] first_q;
    logic [LANES-1:0] first_a;
    logic [LANES-1:0] owner_a [LANES];
    logic same_a;

    for (int l = 0; l < LANES; l++) begin
      result_kind[l] = result_tag[l][TAG_BITS-1:TAG_BITS-3];
      result_own[l] = result_valid[l] & (result_kind[l] <= TAG_Q_OWN);
      want_scalar[l] = result_valid[l] & (result_kind[l] == TAG_SCALAR) & ~scalar_port_busy;
      want_out[l] = result_valid[l] & (result_kind[l] == TAG_OUT);
      want_q[l] = result_valid[l] & (result_kind[l] == TAG_Q_ANY);
      want_a[l] = result_valid[l] & (result_kind[l] == TAG_A_ANY);
      own_write[l] = result_own[l] & ~copy_lane_2[l];
    end

    taken = '0;
    wb_scalar = 1'b0;
    wb_scalar_addr = '0;
    wb_scalar_data = '0;
    wb_out = 1'b0;
    wb_out_tag = '0;
    wb_out_data = '0;
    wb_out_lane = '0;
    wb_q = 1'b0;
    wb_q_index = '0;
    wb_q_data = '0;
    wb_a = 1'b0;
    wb_a_index = '0;
    wb_a_data = '0;
    found_scalar = 1'b0;
    found_out = 1'b0;

    // The first Q and A requests, as one-hot picks of the lanes' tags
    for (int m = 0; m < LANES; m++) begin
      first_q[m] = want_q[m];
      first_a[m] = want_a[m];
      for (int n = 0; n < m; n++) begin
        first_q[m] = first_q[m] & ~want_q[n];
        first_a[m] = first_a[m] & ~want_a[n];
      end
      owner_a[m] = owner_of(result_tag[m][2:0]);
      wb_q = wb_q | first_q[m];
      wb_q_index = wb_q_index | (result_tag[m][2:0] & {3{first_q[m]}});
      wb_q_data = wb_q_data | (result_data[m] & {40{first_q[m]}});
      wb_a_index = wb_a_index | (result_tag[m][5:0] & {6{first_a[m]}});
      wb_a_data = wb_a_data | (result_data[m] & {40{first_a[m]}});
    end

    for (int l = 0; l < LANES; l++) begin
      taken[l] = result_own[l];
      if (want_scalar[l] & ~found_scalar) begin
        found_scalar = 1'b1;
        taken[l] = 1'b1;
        wb_scalar = 1'b1;
        wb_scalar_addr = result_tag[l][6:0];
        wb_scalar_data = result_data[l][34:0];
      end
      // the even sample of a column waits in its lane's holding register
      if (want_out[l] & ~result_tag[l][0]) begin
        taken[l] = 1'b1;
      end
      if (want_out[l] & result_tag[l][0] & ~found_out) begin
        found_out = 1'b1;
        taken[l] = 1'b1;
        wb_out = 1'b1;
        wb_out_tag = result_tag[l][8:0];
        wb_out_data = result_data[l][31:0];
        wb_out_lane = 3'(l);
      end
      if (first_q[l]) begin
        taken[l] = 1'b1;
      end
    end

    // A plane write for any column borrows the bus of the column's owner.
    // The owner and the matching tags are decoded for every lane's own tag
    // at once, and the first request only picks among them.
    for (int l = 0; l < LANES; l++) begin
      side_write[l] = copy_lane_2[l];
      side_kind[l] = copy_lane_2[l] ? copy_bus_kind : TAG_A_OWN;
      side_row[l] = copy_lane_2[l] ? copy_bus_index[5:3] : wb_a_index[5:3];
      side_slot[l] = 2'(32'(copy_lane_2[l] ? copy_bus_index[2:0] : wb_a_index[2:0]) / LANES);
      side_data[l] = copy_lane_2[l] ? copy_bus_data : wb_a_data;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        if (first_a[m] & owner_a[m][l] & ~result_own[l]) begin
          wb_a = 1'b1;
          side_write[l] = 1'b1;
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      same_a = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        same_a = same_a | (first_a[m] & (result_tag[l][5:0] == result_tag[m][5:0]));
      end
      if (want_a[l] & wb_a & same_a) begin
        taken[l] = 1'b1;
      end
    end

    for (int l = 0; l < LANES; l++) begin
      bus_valid[l] = side_write[l] | result_own[l];
      bus_kind[l] = side_write[l] ? side_kind[l] : result_kind[l];
      bus_row[l] = side_write[l] ? side_row[l] : result_tag[l][4:2];
      bus_slot[l] = side_write[l] ? side_slot[l] : result_tag[l][1:0];
    end

    taken_count = '0;
    taken_other_count = '0;
    scalar_any = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      result_taken[l] = taken[l];
      taken_count = taken_count + 4'(taken[l]);
      taken_other_count = taken_other_count + 4'(taken[l] & (result_kind[l] != TAG_SCALAR));
      scalar_any = scalar_any | (result_valid[l] & (result_kind[l] == TAG_SCALAR));
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (want_out[l] & ~result_tag[l][0]) begin
        out_even[l] <= result_data[l][31:0];
      end
    end
  end

  // Exponent tracking for the split dot products. The lanes that write a row
  // in the same cycle and the register of the row are candidates for its
  // largest exponent, and every pair is compared at once, so that neither
  // the lanes nor the start decode form a chain of compares. On equal
  // exponents the lower candidate wins.
  localparam int CANDIDATES = LANES + 1;

  logic              lane_t_valid [LANES][8];
  logic              lane_b_valid [LANES][8];
  logic signed [7:0] lane_exponent [LANES];
  logic              clear_t;
  logic              clear_b;

  always_comb begin
    logic [4:0] column;
    logic [2:0] row;
    logic       live;
    for (int l = 0; l < LANES; l++) begin
      column = 5'(32'(result_tag[l][1:0]) * LANES + l);
      row = result_tag[l][4:2];
      lane_exponent[l] = $signed(result_data[l][39:32]);
      live = result_own[l] & (lane_exponent[l] != -8'sd128);
      for (int r = 0; r < 8; r++) begin
        lane_t_valid[l][r] = live & (sweep_kind == SWEEP_T) & (result_kind[l] == TAG_A_OWN) & (column[2:0] != row)
                           & (row == 3'(r));
        // The last updates of row 7 in the forward pass can land after the back
        // substitution has cleared the row, so only back-substitution tags count
        lane_b_valid[l][r] = live & (sweep_kind == SWEEP_BACK) & (result_kind[l] == TAG_Y_OWN) & result_tag[l][7]
                           & (row == 3'(r));
      end
    end
  end

  // Largest exponent of the valid candidates; the last candidate is the register
  function automatic logic signed [7:0] largest_exponent(input logic valid [CANDIDATES],
                                                         input logic signed [7:0] exponent [CANDIDATES]);
    logic              wins;
    logic signed [7:0] result;
    result = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      wins = valid[i];
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j < i) begin
          wins = wins & (~valid[j] | (exponent[i] > exponent[j]));
        end else if (j > i) begin
          wins = wins & (~valid[j] | (exponent[i] >= exponent[j]));
        end
      end
      result = result | (exponent[i] & {8{wins}});
    end
    return result;
  endfunction

  assign clear_t = rst | (sweep_start & (sweep_start_kind == SWEEP_T));
  assign clear_b = rst | (sweep_start & (sweep_start_kind == SWEEP_BACK) & (sweep_start_row == 4'd7));

  always_ff @(posedge clk) begin
    logic              t_valid [CANDIDATES];
    logic              b_valid [CANDIDATES];
    logic signed [7:0] t_candidate [CANDIDATES];
    logic signed [7:0] b_candidate [CANDIDATES];
    logic              t_any;
    logic              b_any;
    for (int r = 0; r < 8; r++) begin
      t_any = 1'b0;
      b_any = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        t_valid[l] = lane_t_valid[l][r];
        b_valid[l] = lane_b_valid[l][r];
        t_candidate[l] = lane_exponent[l];
        b_candidate[l] = lane_exponent[l];
        t_any = t_any | lane_t_valid[l][r];
        b_any = b_any | lane_b_valid[l][r];
      end
      t_valid[LANES] = ~clear_t & row_t_live[r];
      b_valid[LANES] = ~clear_b & row_b_live[r];
      t_candidate[LANES] = row_t_exponent[r];
      b_candidate[LANES] = row_b_exponent[r];
      row_t_live[r] <= t_valid[LANES] | t_any;
      row_b_live[r] <= b_valid[LANES] | b_any;
      if (t_any) begin
        row_t_exponent[r] <= largest_exponent(t_valid, t_candidate);
      end
      if (b_any) begin
        row_b_exponent[r] <= largest_exponent(b_valid, b_candidate);
      end
    end
  end

  // Diagonal of B and c, the scale of p1
  logic              diagonal_b_live_next [8];
  logic signed [7:0] diagonal_b_exponent_next [8];
  logic signed [7:0] c_exponent_next [8];

  always_comb begin
    logic [4:0]        column;
    logic [2:0]        row;
    logic signed [7:0] exponent;
    for (int r = 0; r < 8; r++) begin
      diagonal_b_live_next[r] = clear_b ? 1'b0 : diagonal_b_live[r];
      diagonal_b_exponent_next[r] = diagonal_b_exponent[r];
    end
    for (int l = 0; l < LANES; l++) begin
      column = 5'(32'(result_tag[l][1:0]) * LANES + l);
      row = result_tag[l][4:2];
      exponent = $signed(result_data[l][39:32]);
      if (result_own[l] & (exponent != -8'sd128) & (sweep_kind == SWEEP_BACK) & (result_kind[l] == TAG_Y_OWN)
          & (column[2:0] == row)) begin
        diagonal_b_exponent_next[row] = exponent;
        diagonal_b_live_next[row] = 1'b1;
      end
    end
    for (int k = 0; k < 8; k++) begin
      c_exponent_next[k] = (write_c & (write_c_index == 3'(k))) ? $signed(write_c_data[39:32]) : c_exponent[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      diagonal_b_live[r] <= diagonal_b_live_next[r];
      diagonal_b_exponent[r] <= diagonal_b_exponent_next[r];
    end
  end

  // The terms follow the exponents a cycle later, from flops; the p1 sweep
  // starts many cycles after the last write of c or of the B diagonal
  always_ff @(posedge clk) begin
    logic live;
    for (int k = 0; k < 8; k++) begin
      live = diagonal_b_live[k] & (c_exponent[k] != -8'sd128);
      power_leaf_live[k] <= live;
      power_leaf_term[k] <= live ? (10'(diagonal_b_exponent[k]) + 10'(c_exponent[k]) - 10'sd30) : 10'sd0;
    end
  end

  // ---------------------------------------------------------------------
  // Scoreboard of the register file sweeps: an entry is pending from the
  // issue of the dot product that writes it until the write. The entries
  // that an issue marks are decoded from each stream's descriptor beside
  // the readiness test, and the issue only enables them.

  typedef struct packed {
    logic [63:0]     a;
    logic [63:0]     y;
    logic [1:0][7:0] l;
    logic [1:0][7:0] yj;
    logic [7:0]      q;
  } marks_t;

  function automatic marks_t issue_marks(input lane_desc_t lanes [LANES]);
    marks_t     marks;
    logic [4:0] column;
    logic [2:0] row;
    logic [2:0] kind;
    marks = '0;
    for (int l = 0; l < LANES; l++) begin
      column = 5'(32'(lanes[l].tag[1:0]) * LANES + l);
      row = lanes[l].tag[4:2];
      kind = lanes[l].tag[TAG_BITS-1:TAG_BITS-3];
      if (lanes[l].valid & lanes[l].last) begin
        case (kind)
          TAG_A_OWN: marks.a[{row, column[2:0]}] = 1'b1;
          TAG_Y_OWN: marks.y[{row, column[2:0]}] = 1'b1;
          TAG_L_OWN: marks.l[lanes[l].tag[6]][column[2:0]] = 1'b1;
          TAG_Q_OWN: marks.q[column[2:0]] = 1'b1;
          default: begin
          end
        endcase
        if ((kind == TAG_Y_OWN) & lanes[l].tag[5]) begin
          marks.yj[lanes[l].tag[6]][column[2:0]] = 1'b1;
        end
      end
    end
    return marks;
  endfunction

  marks_t mark_g;
  marks_t mark_b;
  logic   direct_go;

  assign mark_g = issue_marks(lane_g);
  assign mark_b = issue_marks(lane_b);
  assign direct_go = sweep_direct & sweep_advance;

  logic pending_a [64];
  logic pending_y [64];
  logic pending_l [2][8];
  logic pending_q [8];
  logic pending_yj [2][8];
  logic pending_d [8];
  logic [3:0] recip_count;
  logic [3:0] update_count_done;
  logic [3:0] qcol_count;

  always_ff @(posedge clk) begin
    logic [4:0] column;
    logic [2:0] row;
    if (rst) begin
      for (int e = 0; e < 64; e++) begin
        pending_a[e] <= 1'b0;
        pending_y[e] <= 1'b0;
      end
      for (int e = 0; e < 8; e++) begin
        pending_l[0][e] <= 1'b0;
        pending_l[1][e] <= 1'b0;
        pending_q[e] <= 1'b0;
        pending_yj[0][e] <= 1'b0;
        pending_yj[1][e] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        column = 5'(32'(bus_slot[l]) * LANES + l);
        row = bus_row[l];
        if (bus_valid[l]) begin
          case (bus_kind[l])
            TAG_A_OWN: pending_a[{row, column[2:0]}] <= 1'b0;
            TAG_Y_OWN: pending_y[{row, column[2:0]}] <= 1'b0;
            default: begin
            end
          endcase
        end
        // only a lane's own results write vector entries
        column = 5'(32'(result_tag[l][1:0]) * LANES + l);
        if (own_write[l]) begin
          case (result_kind[l])
            TAG_L_OWN: pending_l[result_tag[l][6]][column[2:0]] <= 1'b0;
            TAG_Q_OWN: pending_q[column[2:0]] <= 1'b0;
            default: begin
            end
          endcase
          if ((result_kind[l] == TAG_Y_OWN) & result_tag[l][5]) begin
            pending_yj[result_tag[l][6]][column[2:0]] <= 1'b0;
          end
        end
      end
      for (int l = 0; l < LANES; l++) begin
        column = lane_column[l];
        if (sweep_direct & sweep_advance & (sweep_kind == SWEEP_BACK) & lane_g[l].valid) begin
          assert (~pending_y[{lane_g[l].y_row, column[2:0]}])
            else $error("back substitution read a pending B entry");
        end
      end
      for (int e = 0; e < 64; e++) begin
        if ((direct_go & mark_g.a[e]) | (bulk_issue & mark_b.a[e])) begin
          pending_a[e] <= 1'b1;
        end
        if ((direct_go & mark_g.y[e]) | (bulk_issue & mark_b.y[e])) begin
          pending_y[e] <= 1'b1;
        end
      end
      for (int e = 0; e < 8; e++) begin
        for (int b = 0; b < 2; b++) begin
          if ((direct_go & mark_g.l[b][e]) | (bulk_issue & mark_b.l[b][e])) begin
            pending_l[b][e] <= 1'b1;
          end
          if ((direct_go & mark_g.yj[b][e]) | (bulk_issue & mark_b.yj[b][e])) begin
            pending_yj[b][e] <= 1'b1;
          end
        end
        if ((direct_go & mark_g.q[e]) | (bulk_issue & mark_b.q[e])) begin
          pending_q[e] <= 1'b1;
        end
      end
    end
  end

  // A product P_ikj sits in plane Y from its issue until the trailing update
  // of pivot j reads it. The P of the next pivot writes the same entry, so it
  // must not issue before that read, which the order of the sweep list gives.
  logic p_unread [64];

  always_ff @(posedge clk) begin
    logic [4:0] column;
    if (rst | walk_start) begin
      for (int e = 0; e < 64; e++) begin
        p_unread[e] <= 1'b0;
      end
    end else if (direct_go) begin
      for (int l = 0; l < LANES; l++) begin
        column = lane_column[l];
        if (lane_g[l].valid & (sweep_kind == SWEEP_PROD)) begin
          assert (~p_unread[{3'(sweep_outer), column[2:0]}])
            else $error("P of pivot %0d overwrites an unread P at row %0d, column %0d", pivot, sweep_outer, column);
          p_unread[{3'(sweep_outer), column[2:0]}] <= 1'b1;
        end
        if (lane_g[l].valid & (sweep_kind == SWEEP_TRAIL)) begin
          assert (p_unread[{lane_g[l].y_row, column[2:0]}] & ~pending_y[{lane_g[l].y_row, column[2:0]}]
                  & (recip_count > 4'(pivot)))
            else $error("trailing update of pivot %0d at row %0d, column %0d issued before its P or r16", pivot,
                        lane_g[l].y_row, column);
          p_unread[{lane_g[l].y_row, column[2:0]}] <= 1'b0;
        end
      end
    end
  end

  // Back substitution: row i of a group may start once its last term, which
  // reads row i+1, issues no earlier than that row's result is written:
  // 8 cycles after its last term, plus its delay line
  logic [4:0] back_age [3];
  logic [4:0] back_wait;

  assign back_wait = 5'd9 + ((sweep_row >= 4'd5) ? 5'd0 : 5'd6) - 5'(4'd8 - sweep_row);

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      if (rst) begin
        back_age[g] <= 5'd31;
      end else if ((sweep_kind == SWEEP_BACK) & sweep_advance & (sweep_term == sweep_terms - 7'd1)
                   & (sweep_group == 7'(g))) begin
        back_age[g] <= 5'd1;
      end else if (back_age[g] != 5'd31) begin
        back_age[g] <= back_age[g] + 5'd1;
      end
    end
  end

  // Operands of the group at the counters. Only direct sweeps wait for a
  // group, so the row of their operand comes from the register of their
  // selects, which equals the descriptor's.
  always_comb begin
    logic [4:0] column;
    logic       lane_ready;
    group_ready = 1'b1;
    case (sweep_kind)
      SWEEP_L: group_ready = (recip_count > 4'(pivot)) & (4'(yupd_count) + 4'd1 >= 4'(pivot));
      SWEEP_QCOL: group_ready = update_count_done >= 4'(pivot);
      SWEEP_TRAIL: group_ready = recip_count > 4'(pivot);
      SWEEP_BACK: group_ready = (recip_count > 4'(sweep_row)) & (yupd_count == 4'd7)
                                & ((sweep_row == 4'd7) | (back_age[sweep_group[1:0]] >= back_wait));
      default: begin
      end
    endcase
    for (int l = 0; l < LANES; l++) begin
      lane_ready = 1'b1;
      column = lane_column[l];
      case (sweep_kind)
        SWEEP_QCOL, SWEEP_L, SWEEP_PROD: lane_ready = ~pending_a[{direct_read.a_row, column[2:0]}];
        SWEEP_TRAIL: lane_ready = ~pending_a[{direct_read.a_row, column[2:0]}] & ~pending_y[{direct_read.y_row, column[2:0]}];
        // row i+1 is timed by its age instead
        SWEEP_BACK: begin
          for (int r = 0; r < 8; r++) begin
            if ((4'(r) >= sweep_row) & (4'(r) != sweep_row + 4'd1) & pending_y[{3'(r), column[2:0]}]) begin
              lane_ready = 1'b0;
            end
          end
        end
        default: begin
        end
      endcase
      if (lane_g[l].valid & ~lane_ready) begin
        group_ready = 1'b0;
      end
    end
  end

  // Results still to come back. The dot products closed by each issue
  // source are counted beside the choice of source, which is known last, so
  // it only picks a count.
  logic [3:0] issued_direct;
  logic [3:0] issued_bulk;
  logic [3:0] issued_pipe;
  logic [3:0] issued_count;

  always_comb begin
    issued_direct = '0;
    issued_bulk = '0;
    issued_pipe = '0;
    for (int l = 0; l < LANES; l++) begin
      issued_direct = issued_direct + 4'(lane_g[l].valid & lane_g[l].last);
      issued_bulk = issued_bulk + 4'(lane_b[l].valid & lane_b[l].last);
      issued_pipe = issued_pipe + 4'(lane_2[l].valid & lane_2[l].last);
    end
    if (~shared_g.active | shared_g.copy) begin
      issued_direct = '0;
    end
    if (~shared_b.active | shared_b.copy) begin
      issued_bulk = '0;
    end
    if (~shared_2.active | shared_2.copy | sweep_direct) begin
      issued_pipe = '0;
    end
    if (sweep_direct & sweep_advance) begin
      issued_count = issued_direct;
    end else if (bulk_issue) begin
      issued_count = issued_bulk;
    end else begin
      issued_count = issued_pipe;
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] closed;
    closed = '0;
    for (int l = 0; l < LANES; l++) begin
      closed = closed + 4'(issue_valid[l] & issue_last[l]);
    end
    if (~rst) begin
      assert (issued_count == closed)
        else $error("issue count %0d differs from the %0d dot products closed", issued_count, closed);
    end
  end

  // The counts of issues and of results taken are known last, so their
  // difference picks one of the sums formed from the flops before them. The
  // counts are one-hot, and each sum is picked where the issues less the
  // results taken meet its offset, so no subtraction follows the counts.
  // Each issue source and each outcome of the scalar result (taken unless a
  // list writes in the same cycle) has its sum picked ahead, so the choice
  // of source and that decision, which come last, only drive the last mux.
  function automatic logic [LANES:0] count_onehot(input logic [3:0] count);
    return (LANES + 1)'(1) << count;
  endfunction

  function automatic logic [9:0] pending_pick(input logic [9:0] sums [2*LANES+1], input logic [LANES:0] issued,
                                              input logic [LANES:0] taken, input int offset);
    logic [9:0] picked;
    picked = '0;
    for (int i = 0; i <= LANES; i++) begin
      for (int j = 0; j <= LANES; j++) begin
        if ((LANES + i - j - offset >= 0) & (LANES + i - j - offset <= 2 * LANES)) begin
          picked = picked | (sums[LANES + i - j - offset] & {10{issued[i] & taken[j]}});
        end
      end
    end
    return picked;
  endfunction

  logic [9:0]     pending_sum [2*LANES+1];
  logic [9:0]     pending_direct [2];
  logic [9:0]     pending_bulk [2];
  logic [9:0]     pending_pipe [2];
  logic [LANES:0] taken_other_onehot;
  logic           scalar_taken;

  assign taken_other_onehot = count_onehot(taken_other_count);

  always_comb begin
    for (int k = 0; k <= 2 * LANES; k++) begin
      pending_sum[k] = pending + 10'(k) - 10'(LANES);
    end
    for (int t = 0; t < 2; t++) begin
      pending_direct[t] = pending_pick(pending_sum, count_onehot(issued_direct), taken_other_onehot, t);
      pending_bulk[t] = pending_pick(pending_sum, count_onehot(issued_bulk), taken_other_onehot, t);
      pending_pipe[t] = pending_pick(pending_sum, count_onehot(issued_pipe), taken_other_onehot, t);
    end
  end

  assign scalar_taken = scalar_any & ~scalar_port_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else if (sweep_direct & sweep_advance) begin
      pending <= pending_direct[scalar_taken];
    end else if (bulk_issue) begin
      pending <= pending_bulk[scalar_taken];
    end else begin
      pending <= pending_pipe[scalar_taken];
    end
  end

  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (taken_count == taken_other_count + {3'd0, scalar_taken})
        else $error("results taken %0d differ from their split count", taken_count);
    end
  end

  assign sweep_busy = sweep_issuing | bulk_active | shared_1.active | shared_2.active | (pending != 10'd0);
  assign sweep_done = ~sweep_busy;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_enable[l] = sweep_busy;
    end
  end

  // ---------------------------------------------------------------------
  // Copies between the SRAMs and the register file

  logic [1:0]  copy_iter_write;
  logic        gram_store;
  logic [5:0]  gram_store_item;
  logic [39:0] gram_store_data;
  logic [39:0] gram_store_entry;
  logic [6:0]  copy_iter_addr [2];
  logic [63:0] copy_iter_data [2];
  logic [5:0]  copy_read_index;
  logic [39:0] copy_read_data;
  logic        copy_diagonal;
  logic [2:0]  copy_diagonal_index;

  // Own-port read of a copy or a scalar source: every lane looks at the row
  // and slot of the entry, and the column's owner answers. A Gram copy reads
  // the upper triangle, so its index is swapped below the diagonal, a cycle
  // early from the descriptor stage before.
  logic [5:0]       item_index;
  logic [5:0]       item_next;
  logic [PICKS-1:0] item_pick;
  logic [LANES-1:0] item_owner;
  logic [PICKS-1:0] list_pick;
  logic [LANES-1:0] list_owner;
  logic             list_read;
  logic [PICKS-1:0] copy_pick;
  logic [LANES-1:0] copy_owner;

  always_comb begin
    item_next = shared_1.item;
    if ((shared_1.kind == 5'(SWEEP_GCOPY)) & (shared_1.item[5:3] > shared_1.item[2:0])) begin
      item_next = {shared_1.item[2:0], shared_1.item[5:3]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      item_index <= '0;
      item_pick <= entry_pick(6'd0);
      item_owner <= owner_of(3'd0);
    end else begin
      item_index <= item_next;
      item_pick <= entry_pick(item_next);
      item_owner <= owner_of(item_next[2:0]);
    end
  end

  // A list reads the diagonal entry of its user, or of the next user once
  // a part of T_kk is held
  logic [2:0] list_read_user;

  assign list_read_user = component_next ? list_user + 3'd1 : list_user;

  always_comb begin
    list_read = ~copy_read_2 & list_active;
    list_pick = entry_pick({list_read_user, list_read_user});
    list_owner = owner_of(list_read_user);
    copy_read_index = list_read ? {list_read_user, list_read_user} : item_index;
    copy_pick = list_read ? list_pick : item_pick;
    copy_owner = list_read ? list_owner : item_owner;
  end

  always_ff @(posedge clk) begin
    if (~rst & (shared_2.kind == 5'(SWEEP_GCOPY)) & (shared_2.item[5:3] > shared_2.item[2:0])) begin
      assert (item_index == {shared_2.item[2:0], shared_2.item[5:3]})
        else $error("swapped Gram copy index %0d is wrong", item_index);
    end else if (~rst) begin
      assert (item_index == shared_2.item)
        else $error("copy index %0d differs from the descriptor", item_index);
    end
  end

  // Plane reads take the copy's entry whenever no sweep can issue. The
  // forward pass on Y has the Y port while it is active, except while a
  // trailing update issues. Back substitution, the other direct sweep that
  // reads Y, waits for the end of the forward pass.
  logic copy_port;

  assign copy_port = ~sweep_direct & ~bulk_active & ~pipe_issue_2;

  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~(bulk_active & direct_go & (sweep_kind == SWEEP_BACK)))
        else $error("back substitution issued beside the forward pass");
      assert (~(shared_2.active & ~shared_2.copy & (sweep_direct | bulk_active)))
        else $error("descriptor pipeline issued beside a direct sweep");
    end
  end

  // Every source of a read select is decoded from flops, so the late
  // choice between them picks decoded selects and the register file only
  // gates its entries
  logic [PICKS-1:0] bulk_y_pick;

  assign bulk_y_pick = pick_of(bulk_row[2:0], bulk_group[1:0]);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      own_a_pick[l] = sweep_direct ? direct_a_pick : lane_a_pick_2[l];
      own_y_pick[l] = (bulk_active & ~trail_port) ? bulk_y_pick : (sweep_direct ? direct_y_pick : lane_y_pick_2[l]);
      if (copy_port) begin
        own_a_pick[l] = copy_pick;
        own_y_pick[l] = copy_pick;
      end
    end
    copy_read_data = '0;
    for (int l = 0; l < LANES; l++) begin
      copy_read_data = copy_read_data | (own_a_data[l] & {40{copy_owner[l]}});
    end
  end

  // The decoded selects against the fields they stand for, whenever an
  // engine reads
  always_ff @(posedge clk) begin
    logic [2:0] a_row;
    logic [1:0] a_slot;
    logic [2:0] y_row;
    logic [1:0] y_slot;
    logic [LANES-1:0] copy_bus_lanes;
    copy_bus_lanes = copy_bus ? owner_of(copy_bus_index[2:0]) : '0;
    if (~rst) begin
      assert ((copy_read_2 == (shared_2.copy & (shared_2.kind == 5'(SWEEP_GCOPY))))
              & (pipe_issue_2 == (shared_2.active & ~shared_2.copy)) & (copy_lane_2 == copy_bus_lanes))
        else $error("registered copy decodes differ from the descriptor");
    end
    if (~rst & (shared_2.active | shared_2.copy)) begin
      assert (copy_c_onehot == 8'(1) << shared_2.item[2:0])
        else $error("registered c index differs from the descriptor");
    end
    if (~rst & (shared_2.active | shared_2.copy | sweep_direct | bulk_active | list_active)) begin
      for (int l = 0; l < LANES; l++) begin
        a_row = sweep_direct ? direct_read.a_row : lane_2[l].a_row;
        a_slot = sweep_direct ? direct_read.a_slot : lane_2[l].a_slot;
        y_row = (bulk_active & ~trail_port) ? lane_b[l].y_row : (sweep_direct ? direct_read.y_row : lane_2[l].y_row);
        y_slot = (bulk_active & ~trail_port) ? lane_b[l].y_slot : (sweep_direct ? direct_read.y_slot : lane_2[l].y_slot);
        if (copy_port) begin
          a_row = copy_read_index[5:3];
          a_slot = 2'(32'(copy_read_index[2:0]) / LANES);
          y_row = copy_read_index[5:3];
          y_slot = 2'(32'(copy_read_index[2:0]) / LANES);
        end
        assert ((own_a_pick[l] == pick_of(a_row, a_slot)) & (own_y_pick[l] == pick_of(y_row, y_slot)))
          else $error("read selects of lane %0d differ from their row and slot", l);
        assert (copy_owner[l] == (32'(copy_read_index[2:0]) % LANES == l))
          else $error("owner decode of lane %0d differs from the copy index", l);
      end
    end
  end

  always_comb begin
    logic [2:0] row;
    logic [2:0] column;
    row = shared_2.item[5:3];
    column = shared_2.item[2:0];
    copy_bus = 1'b0;
    copy_bus_kind = TAG_A_OWN;
    copy_bus_index = shared_2.item;
    copy_bus_data = iter_read_data[0][39:0];
    copy_iter_write = 2'b00;
    copy_iter_addr[0] = {1'b0, shared_2.item};
    copy_iter_addr[1] = {1'b0, shared_2.item};
    copy_iter_data[0] = chan_data;
    copy_iter_data[1] = chan_data;
    copy_diagonal = 1'b0;
    copy_diagonal_index = row;
    if (shared_2.copy) begin
      case (shared_2.kind)
        5'(SWEEP_ROWLOAD): begin
          copy_iter_write = shared_2.item[5] ? 2'b10 : 2'b01;
          copy_iter_addr[0] = {2'd0, shared_2.item[4:0]};
          copy_iter_addr[1] = {2'd0, shared_2.item[4:0]};
        end
        5'(SWEEP_GCOPY): begin
          copy_diagonal = row == column;
        end
        // A_ij (i > j) goes to row j, column i of plane A
        5'(SWEEP_LOADA): begin
          copy_bus = 1'b1;
          copy_bus_index = {column, row};
          copy_bus_data = (user_on[row] & user_on[column]) ? iter_read_data[0][39:0] : CF_ZERO;
        end
        5'(SWEEP_YDIAG): begin
          copy_bus = 1'b1;
          copy_bus_kind = TAG_Y_OWN;
          copy_bus_index = {column, column};
          copy_bus_data = copy_c_data;
        end
        5'(SWEEP_BLOAD): begin
          copy_bus = 1'b1;
          copy_bus_kind = TAG_Y_OWN;
          copy_bus_data = iter_read_data[1][39:0];
        end
        default: begin
        end
      endcase
    end
  end

  // A Gram entry goes to iter SRAM 0 one cycle after its copy, from flops,
  // because its read shares the own-column read ports of the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      gram_store <= 1'b0;
    end else begin
      gram_store <= shared_2.copy & (shared_2.kind == 5'(SWEEP_GCOPY));
    end
  end

  always_ff @(posedge clk) begin
    gram_store_item <= shared_2.item;
    gram_store_data <= copy_read_data;
  end

  // Entries below the diagonal are stored conjugated
  assign gram_store_entry = (gram_store_item[5:3] <= gram_store_item[2:0]) ? gram_store_data : conjugate(gram_store_data);

  // Broadcast select: the sweep's, or a copy's
  always_comb begin
    broadcast_select = sweep_direct ? direct_read.broadcast_select : shared_2.broadcast_select;
    broadcast_index = sweep_direct ? direct_read.broadcast_index : shared_2.broadcast_index;
  end

  // ---------------------------------------------------------------------
  // Scalar engine: command lists on prc_scalar

  typedef enum logic [2:0] {
    STEP_END,
    STEP_OP,
    STEP_WRITE,
    STEP_STORE,
    STEP_TEST_ZERO,
    STEP_JUMP
  } step_kind_t;

  typedef enum logic [3:0] {
    SOURCE_ZERO,
    SOURCE_ONE,
    SOURCE_GRAM,
    SOURCE_Q,
    SOURCE_L,
    SOURCE_T_RE,
    SOURCE_T_IM,
    SOURCE_POWER,
    SOURCE_SIGMA2,
    SOURCE_VALUE,
    SOURCE_VALUE_HI
  } source_t;

  typedef enum logic [1:0] {
    STORE_D,
    STORE_C,
    STORE_C_ZERO,
    STORE_D_ON
  } store_t;

  typedef struct packed {
    step_kind_t kind;
    logic [3:0] op;
    logic [6:0] dst;
    logic       dst_user;
    logic [6:0] a;
    logic       a_user;
    logic [6:0] b;
    logic       b_user;
    logic [9:0] imm;
    source_t    source;
    store_t     store;
    logic [7:0] target;
    logic       each;
    logic       loop;
    logic       down;
    logic       on_only;
    logic       live_only;
    logic       dead_only;
    logic       next_user;
    logic       wait_q;
    logic       wait_p1;
    logic       wait_bound;
  } step_t;

  typedef enum logic [1:0] {
    PC_HOLD,
    PC_START,
    PC_TARGET,
    PC_AFTER
  } pc_select_t;

  localparam logic [3:0] OP_MOV = 4'd0;
  localparam logic [3:0] OP_MUL = 4'd1;
  localparam logic [3:0] OP_ADD = 4'd2;
  localparam logic [3:0] OP_SUB = 4'd3;
  localparam logic [3:0] OP_SCALE = 4'd5;
  localparam logic [3:0] OP_RECIP = 4'd6;

  // Command lists
  localparam logic [7:0] LIST_CONFIG = 7'd0;
  localparam logic [7:0] LIST_USER = 7'd8;
  localparam logic [7:0] LIST_MID = 7'd98;
  localparam logic [7:0] LIST_W_INIT = 7'd47;
  localparam logic [7:0] LIST_MU_HI = 7'd51;
  localparam logic [7:0] LIST_RECIP_P = 7'd55;
  localparam logic [7:0] LIST_ZF_FIRST = 7'd39;
  localparam logic [7:0] LIST_ZF_NEXT_LO = 7'd116;
  localparam logic [7:0] LIST_ZF_NEXT_HI = 7'd33;
  localparam logic [7:0] LIST_LO_MID = 7'd62;
  localparam logic [7:0] LIST_HI_MID = 7'd64;
  localparam logic [7:0] LIST_ZF_SETUP = 7'd66;
  localparam logic [7:0] LIST_DELTA_ONE = 7'd70;
  localparam logic [7:0] LIST_MU_VALUE = 7'd72;
  localparam logic [7:0] LIST_OFF = 7'd74;
  localparam logic [7:0] LIST_D_ALL = 7'd77;
  localparam logic [7:0] LIST_POWER_ALL = 7'd82;
  localparam logic [7:0] LIST_HI_NEXT = 7'd92;
  localparam logic [7:0] LIST_LO_NEXT = 7'd95;
  localparam logic [7:0] LIST_SPEC = 7'd101;
  localparam logic [7:0] LIST_POWER_T = 7'd112;
  localparam logic [7:0] LIST_ZF_ZERO = 7'd3;
  localparam logic [7:0] LIST_ZF_KEEP = 8'd128;
  localparam logic [7:0] LIST_FALLBACK = 8'd132;
  localparam logic [7:0] LIST_HI_STEP = 7'd6;
  localparam logic [7:0] LIST_FINAL = 7'd57;

  // 2^-10 R of the last POWER and P less it, in registers that no list of
  // the bisection or of the zero-forcing search touches
  localparam logic [6:0] REG_MARGIN = REG_USER_HI;
  localparam logic [6:0] REG_LIMIT = REG_USER_T0;

  function automatic step_t op_step(input logic [3:0] op, input logic [6:0] dst, input logic dst_user,
                                    input logic [6:0] a, input logic a_user, input logic [6:0] b, input logic b_user);
    step_t s;
    s = '0;
    s.kind = STEP_OP;
    s.op = op;
    s.dst = dst;
    s.dst_user = dst_user;
    s.a = a;
    s.a_user = a_user;
    s.b = b;
    s.b_user = b_user;
    return s;
  endfunction

  function automatic step_t write_step(input logic [6:0] dst, input logic dst_user, input source_t source);
    step_t s;
    s = '0;
    s.kind = STEP_WRITE;
    s.dst = dst;
    s.dst_user = dst_user;
    s.source = source;
    return s;
  endfunction

  function automatic step_t store_step(input store_t store, input logic [6:0] a, input logic [6:0] b, input logic user);
    step_t s;
    s = '0;
    s.kind = STEP_STORE;
    s.store = store;
    s.a = a;
    s.a_user = user;
    s.b = b;
    s.b_user = user;
    return s;
  endfunction

  function automatic step_t each_step(input step_t step);
    step_t s;
    s = step;
    s.each = 1'b1;
    return s;
  endfunction

  function automatic step_t live_step(input step_t step);
    step_t s;
    s = step;
    s.each = 1'b1;
    s.live_only = 1'b1;
    return s;
  endfunction

  function automatic step_t dead_step(input step_t step);
    step_t s;
    s = step;
    s.each = 1'b1;
    s.dead_only = 1'b1;
    return s;
  endfunction

  function automatic step_t scale_step(input logic [6:0] register);
    step_t s;
    s = op_step(OP_SCALE, register, 1'b0, register, 1'b0, register, 1'b0);
    s.imm = 10'h3ff;
    return s;
  endfunction

  function automatic step_t jump_step(input logic [7:0] target);
    step_t s;
    s = '0;
    s.kind = STEP_JUMP;
    s.target = target;
    return s;
  endfunction

  function automatic step_t end_step();
    step_t s;
    s = '0;
    s.kind = STEP_END;
    return s;
  endfunction

  function automatic step_t list_step(input logic [7:0] address);
    step_t s;
    case (address)
      // configuration
      7'd0: s = write_step(REG_P, 1'b0, SOURCE_POWER);
      7'd1: s = write_step(REG_SIGMA, 1'b0, SOURCE_SIGMA2);
      7'd2: s = end_step();
      // zero-forcing power with the margin of G's rounding, from zero when p0
      // is not positive
      7'd3: s = write_step(REG_T1, 1'b0, SOURCE_ZERO);
      7'd4: s = op_step(OP_ADD, REG_T1, 1'b0, REG_T1, 1'b0, REG_MARGIN, 1'b0);
      7'd5: s = end_step();
      // beta^2 (p0 + 2^-10 R) of the start, from p0 still in T1, while B
      // is scaled
      8'd128: s = op_step(OP_MUL, REG_T0, 1'b0, REG_LO, 1'b0, REG_LO, 1'b0);
      8'd129: s = op_step(OP_ADD, REG_T1, 1'b0, REG_T1, 1'b0, REG_MARGIN, 1'b0);
      8'd130: s = op_step(OP_MUL, REG_T1, 1'b0, REG_T0, 1'b0, REG_T1, 1'b0);
      8'd131: s = end_step();
      // the same bound again, for the fallback's scale search
      8'd132: s = write_step(REG_T1, 1'b0, SOURCE_VALUE);
      8'd133: s = end_step();
      // receive filters, weights and precoder inputs, each step for users
      // 0 to 7 in turn, so that the users' chains overlap in the pipeline
      7'd8: s = each_step(write_step(REG_USER_MU, 1'b1, SOURCE_Q));
      7'd9: s = each_step(write_step(REG_USER_LO, 1'b1, SOURCE_L));
      7'd10: s = each_step(write_step(REG_USER_T0, 1'b1, SOURCE_T_RE));
      7'd11: s = each_step(write_step(REG_USER_T1, 1'b1, SOURCE_T_IM));
      7'd12: s = each_step(op_step(OP_ADD, REG_USER_HI, 1'b1, REG_USER_MU, 1'b1, REG_SIGMA, 1'b0));
      7'd13: s = each_step(op_step(OP_ADD, REG_G, 1'b1, REG_USER_HI, 1'b1, REG_USER_LO, 1'b1));
      7'd14: s = each_step(op_step(OP_RECIP, REG_USER_MU, 1'b1, REG_G, 1'b1, REG_G, 1'b1));
      7'd15: s = each_step(op_step(OP_MUL, REG_USER_T0, 1'b1, REG_USER_T0, 1'b1, REG_USER_MU, 1'b1));
      7'd16: s = each_step(op_step(OP_MUL, REG_USER_T1, 1'b1, REG_USER_T1, 1'b1, REG_USER_MU, 1'b1));
      7'd17: s = each_step(op_step(OP_RECIP, REG_USER_LO, 1'b1, REG_USER_HI, 1'b1, REG_USER_HI, 1'b1));
      7'd18: s = each_step(op_step(OP_MUL, REG_W, 1'b1, REG_G, 1'b1, REG_USER_LO, 1'b1));
      7'd19: s = each_step(op_step(OP_MUL, REG_USER_MU, 1'b1, REG_USER_T0, 1'b1, REG_USER_T0, 1'b1));
      7'd20: s = each_step(op_step(OP_MUL, REG_USER_LO, 1'b1, REG_USER_T1, 1'b1, REG_USER_T1, 1'b1));
      7'd21: s = each_step(op_step(OP_ADD, REG_USER_HI, 1'b1, REG_USER_MU, 1'b1, REG_USER_LO, 1'b1));
      7'd22: begin
        s = '0;
        s.kind = STEP_TEST_ZERO;
        s.a = REG_USER_HI;
        s.a_user = 1'b1;
        s.b = REG_USER_HI;
        s.b_user = 1'b1;
        s.each = 1'b1;
      end
      7'd23: s = live_step(op_step(OP_MUL, REG_G, 1'b1, REG_W, 1'b1, REG_USER_HI, 1'b1));
      7'd24: s = live_step(op_step(OP_RECIP, REG_DELTA, 1'b1, REG_G, 1'b1, REG_G, 1'b1));
      7'd25: s = live_step(op_step(OP_RECIP, REG_USER_MU, 1'b1, REG_USER_HI, 1'b1, REG_USER_HI, 1'b1));
      7'd26: s = live_step(op_step(OP_MUL, REG_USER_T0, 1'b1, REG_USER_T0, 1'b1, REG_USER_MU, 1'b1));
      7'd27: s = live_step(op_step(OP_MUL, REG_USER_T1, 1'b1, REG_USER_T1, 1'b1, REG_USER_MU, 1'b1));
      7'd28: s = live_step(store_step(STORE_C, REG_USER_T0, REG_USER_T1, 1'b1));
      // a user whose abs(u)^2 is zero
      7'd29: s = dead_step(write_step(REG_G, 1'b1, SOURCE_ZERO));
      7'd30: s = dead_step(write_step(REG_DELTA, 1'b1, SOURCE_ZERO));
      7'd31: s = dead_step(store_step(STORE_C_ZERO, REG_USER_T0, REG_USER_T1, 1'b1));
      7'd32: s = end_step();
      // sum of the weights of users that are on, and mu_hi
      7'd47: s = write_step(REG_MU, 1'b0, SOURCE_ZERO);
      7'd48: begin
        s = each_step(op_step(OP_ADD, REG_MU, 1'b0, REG_MU, 1'b0, REG_W, 1'b1));
        s.on_only = 1'b1;
      end
      7'd49: s = end_step();
      // SOLVE(mu_hi) after a bisection that kept no step
      7'd6: s = op_step(OP_MOV, REG_MU, 1'b0, REG_HI, 1'b0, REG_HI, 1'b0);
      7'd7: s = end_step();
      // column norms with the margin of the kept B, for the output exponents
      7'd57: s = write_step(REG_T0, 1'b0, SOURCE_VALUE);
      7'd58: s = each_step(write_step(REG_USER_MU, 1'b1, SOURCE_Q));
      7'd59: s = each_step(op_step(OP_ADD, REG_USER_MU, 1'b1, REG_USER_MU, 1'b1, REG_T0, 1'b0));
      7'd60: s = end_step();
      7'd51: s = op_step(OP_MUL, REG_MU, 1'b0, REG_MU, 1'b0, REG_PINV, 1'b0);
      7'd52: s = op_step(OP_MOV, REG_HI, 1'b0, REG_MU, 1'b0, REG_MU, 1'b0);
      7'd53: s = write_step(REG_LO, 1'b0, SOURCE_ZERO);
      7'd54: s = jump_step(7'd101);
      7'd55: s = op_step(OP_RECIP, REG_PINV, 1'b0, REG_P, 1'b0, REG_P, 1'b0);
      7'd56: s = end_step();
      // zero-forcing scale search: mid^2 p0 of the midpoint in MU, and both
      // possible next midpoints, SHALF(SADD(mu, hi)) into UP and
      // SHALF(SADD(lo, mu)) into DOWN; the first step forms its midpoint
      7'd39: s = op_step(OP_ADD, REG_MU, 1'b0, REG_LO, 1'b0, REG_HI, 1'b0);
      7'd40: s = scale_step(REG_MU);
      7'd41: s = op_step(OP_MUL, REG_T0, 1'b0, REG_MU, 1'b0, REG_MU, 1'b0);
      7'd42: s = op_step(OP_ADD, REG_UP, 1'b0, REG_MU, 1'b0, REG_HI, 1'b0);
      7'd43: s = op_step(OP_ADD, REG_DOWN, 1'b0, REG_LO, 1'b0, REG_MU, 1'b0);
      7'd44: s = jump_step(7'd121);
      // lo moved up to mu, so the new midpoint is UP
      7'd116: s = op_step(OP_MUL, REG_T0, 1'b0, REG_UP, 1'b0, REG_UP, 1'b0);
      7'd117: s = op_step(OP_ADD, REG_DOWN, 1'b0, REG_MU, 1'b0, REG_UP, 1'b0);
      7'd118: s = op_step(OP_MOV, REG_LO, 1'b0, REG_MU, 1'b0, REG_MU, 1'b0);
      7'd119: s = op_step(OP_MOV, REG_MU, 1'b0, REG_UP, 1'b0, REG_UP, 1'b0);
      7'd120: s = op_step(OP_ADD, REG_UP, 1'b0, REG_UP, 1'b0, REG_HI, 1'b0);
      7'd121: s = op_step(OP_MUL, REG_T0, 1'b0, REG_T0, 1'b0, REG_PINV, 1'b0);
      7'd122: s = scale_step(REG_DOWN);
      7'd123: s = scale_step(REG_UP);
      7'd124: s = end_step();
      // hi moved down to mu, so the new midpoint is DOWN
      7'd33: s = op_step(OP_MUL, REG_T0, 1'b0, REG_DOWN, 1'b0, REG_DOWN, 1'b0);
      7'd34: s = op_step(OP_ADD, REG_UP, 1'b0, REG_DOWN, 1'b0, REG_MU, 1'b0);
      7'd35: s = op_step(OP_MOV, REG_HI, 1'b0, REG_MU, 1'b0, REG_MU, 1'b0);
      7'd36: s = op_step(OP_MOV, REG_MU, 1'b0, REG_DOWN, 1'b0, REG_DOWN, 1'b0);
      7'd37: s = op_step(OP_ADD, REG_DOWN, 1'b0, REG_LO, 1'b0, REG_DOWN, 1'b0);
      7'd38: s = jump_step(7'd121);
      // the last move alone
      7'd62: s = op_step(OP_MOV, REG_LO, 1'b0, REG_MU, 1'b0, REG_MU, 1'b0);
      7'd63: s = end_step();
      7'd64: s = op_step(OP_MOV, REG_HI, 1'b0, REG_MU, 1'b0, REG_MU, 1'b0);
      7'd65: s = end_step();
      7'd66: s = op_step(OP_MOV, REG_PINV, 1'b0, REG_T1, 1'b0, REG_T1, 1'b0);
      7'd67: s = write_step(REG_LO, 1'b0, SOURCE_VALUE);
      7'd68: s = write_step(REG_HI, 1'b0, SOURCE_VALUE_HI);
      7'd69: s = end_step();
      7'd70: s = write_step(REG_DELTA, 1'b1, SOURCE_ONE);
      7'd71: s = end_step();
      7'd72: s = write_step(REG_MU, 1'b0, SOURCE_VALUE);
      7'd73: s = end_step();
      // a user that is live but below the threshold
      7'd74: s = write_step(REG_DELTA, 1'b1, SOURCE_ZERO);
      7'd75: s = store_step(STORE_C_ZERO, REG_T0, REG_T1, 1'b0);
      7'd76: s = end_step();
      // D of every user: products first, then sums, so a pipelined unit overlaps them
      7'd77: begin
        s = write_step(REG_W, 1'b1, SOURCE_GRAM);
        s.each = 1'b1;
        s.on_only = 1'b1;
      end
      7'd78: begin
        s = op_step(OP_MUL, REG_G, 1'b1, REG_MU, 1'b0, REG_DELTA, 1'b1);
        s.each = 1'b1;
        s.on_only = 1'b1;
      end
      7'd79: begin
        s = op_step(OP_ADD, REG_W, 1'b1, REG_W, 1'b1, REG_G, 1'b1);
        s.each = 1'b1;
        s.on_only = 1'b1;
      end
      7'd80: begin
        s = store_step(STORE_D_ON, REG_W, REG_W, 1'b1);
        s.each = 1'b1;
      end
      7'd81: s = end_step();
      // power of B: Delta_k q_k formed as q_k arrives, from user 7 down, and
      // summed one user behind, so that each sum waits for no product; then
      // p1 - mu p2
      7'd82: s = write_step(REG_T1, 1'b0, SOURCE_ZERO);
      7'd83: begin
        s = write_step(REG_USER_MU, 1'b1, SOURCE_Q);
        s.on_only = 1'b1;
        s.wait_q = 1'b1;
      end
      7'd84: begin
        s = op_step(OP_MUL, REG_USER_LO, 1'b1, REG_DELTA, 1'b1, REG_USER_MU, 1'b1);
        s.on_only = 1'b1;
      end
      7'd85: begin
        s = op_step(OP_ADD, REG_T1, 1'b0, REG_T1, 1'b0, REG_USER_LO, 1'b1);
        s.next_user = 1'b1;
        s.loop = 1'b1;
        s.down = 1'b1;
        s.target = 7'd83;
      end
      7'd86: begin
        s = op_step(OP_ADD, REG_T1, 1'b0, REG_T1, 1'b0, REG_USER_LO, 1'b1);
        s.next_user = 1'b1;
      end
      7'd87: s = op_step(OP_MUL, REG_PINV, 1'b0, REG_MU, 1'b0, REG_T1, 1'b0);
      7'd88: begin
        s = op_step(OP_SUB, REG_T1, 1'b0, REG_T0, 1'b0, REG_PINV, 1'b0);
        s.wait_p1 = 1'b1;
      end
      // bound R = sum_k G_kk CF(q_k) + mu p2 into T0; the lanes leave the
      // sum over k in SIGMA, which is loaded again from the configuration
      7'd89: begin
        s = op_step(OP_ADD, REG_T0, 1'b0, REG_SIGMA, 1'b0, REG_PINV, 1'b0);
        s.wait_bound = 1'b1;
      end
      7'd90: s = write_step(REG_SIGMA, 1'b0, SOURCE_SIGMA2);
      7'd91: s = jump_step(7'd125);
      // the margin 2^-10 R of G's rounding, and the limit P - 2^-10 R that a
      // feasible step's power must not exceed
      7'd125: begin
        s = op_step(OP_SCALE, REG_MARGIN, 1'b0, REG_T0, 1'b0, REG_T0, 1'b0);
        s.imm = 10'h3f6;
      end
      7'd126: s = op_step(OP_SUB, REG_LIMIT, 1'b0, REG_P, 1'b0, REG_MARGIN, 1'b0);
      7'd127: s = end_step();
      // Next bisection midpoint: D from W when hi moves (or for the first
      // midpoint) or from G when lo moves, the move, the midpoint, and then,
      // while its SOLVE runs, D of both possible next midpoints:
      // SHALF(SADD(lo, mu)) into W and SHALF(SADD(mu, hi)) into G, products
      // for every user first and then the sums
      7'd92: begin
        s = store_step(STORE_D_ON, REG_W, REG_W, 1'b1);
        s.each = 1'b1;
      end
      7'd93: s = op_step(OP_MOV, REG_HI, 1'b0, REG_MU, 1'b0, REG_MU, 1'b0);
      7'd94: s = jump_step(7'd99);
      7'd95: begin
        s = store_step(STORE_D_ON, REG_G, REG_G, 1'b1);
        s.each = 1'b1;
      end
      7'd96: s = op_step(OP_MOV, REG_LO, 1'b0, REG_MU, 1'b0, REG_MU, 1'b0);
      7'd97: s = jump_step(7'd99);
      7'd98: begin
        s = store_step(STORE_D_ON, REG_W, REG_W, 1'b1);
        s.each = 1'b1;
      end
      7'd99: s = op_step(OP_ADD, REG_MU, 1'b0, REG_LO, 1'b0, REG_HI, 1'b0);
      7'd100: begin
        s = op_step(OP_SCALE, REG_MU, 1'b0, REG_MU, 1'b0, REG_MU, 1'b0);
        s.imm = 10'h3ff;
      end
      7'd101: s = op_step(OP_ADD, REG_T0, 1'b0, REG_LO, 1'b0, REG_MU, 1'b0);
      7'd102: begin
        s = op_step(OP_SCALE, REG_T0, 1'b0, REG_T0, 1'b0, REG_T0, 1'b0);
        s.imm = 10'h3ff;
      end
      7'd103: begin
        s = write_step(REG_W, 1'b1, SOURCE_GRAM);
        s.each = 1'b1;
        s.on_only = 1'b1;
      end
      7'd104: begin
        s = each_step(op_step(OP_MUL, REG_USER_MU, 1'b1, REG_T0, 1'b0, REG_DELTA, 1'b1));
        s.on_only = 1'b1;
      end
      7'd105: begin
        s = each_step(op_step(OP_ADD, REG_W, 1'b1, REG_W, 1'b1, REG_USER_MU, 1'b1));
        s.on_only = 1'b1;
      end
      7'd106: s = op_step(OP_ADD, REG_T0, 1'b0, REG_MU, 1'b0, REG_HI, 1'b0);
      7'd107: begin
        s = op_step(OP_SCALE, REG_T0, 1'b0, REG_T0, 1'b0, REG_T0, 1'b0);
        s.imm = 10'h3ff;
      end
      7'd108: begin
        s = write_step(REG_G, 1'b1, SOURCE_GRAM);
        s.each = 1'b1;
        s.on_only = 1'b1;
      end
      7'd109: begin
        s = each_step(op_step(OP_MUL, REG_USER_LO, 1'b1, REG_T0, 1'b0, REG_DELTA, 1'b1));
        s.on_only = 1'b1;
      end
      7'd110: begin
        s = each_step(op_step(OP_ADD, REG_G, 1'b1, REG_G, 1'b1, REG_USER_LO, 1'b1));
        s.on_only = 1'b1;
      end
      7'd111: s = end_step();
      // power read from T: the column norms in the q vector, summed in increasing j
      7'd112: s = write_step(REG_T1, 1'b0, SOURCE_ZERO);
      7'd113: s = write_step(REG_PINV, 1'b0, SOURCE_Q);
      7'd114: begin
        s = op_step(OP_ADD, REG_T1, 1'b0, REG_T1, 1'b0, REG_PINV, 1'b0);
        s.loop = 1'b1;
        s.target = 7'd113;
      end
      7'd115: s = end_step();
      default: s = end_step();
    endcase
    return s;
  endfunction

  logic        list_start;
  logic [2:0]  list_user_start;
  logic [2:0]  list_user_next;
  logic [7:0]  user_entry;
  logic        list_active_next;
  logic [7:0]  list_start_address;
  logic [7:0]  list_pc;
  logic [7:0]  list_pc_next;
  step_t       step;
  step_t       step_next_entry;
  step_t       step_at_start;
  step_t       step_at_target;
  step_t       step_after;
  logic        step_go;
  logic        step_skip;
  logic        step_next;
  logic [34:0] fsm_value;
  logic [34:0] fsm_value_hi;
  logic        list_done;
  logic        scalar_store_d;
  logic        scalar_store_c;
  logic [39:0] scalar_store_c_data;
  logic        read_zero;
  logic [34:0] held_a;
  logic [34:0] held_b;
  logic [34:0] held_b_times16;
  logic [6:0]  held_address_a;

  // The power sum runs beside the lane sweeps of POWER: q_k is taken once
  // written, and p1 once its sweep is done
  logic [7:0] q_ready;
  logic       power_p1_ready;
  logic       power_bound_ready;
  logic       step_ready;
  logic       d_port_busy;
  logic       d_store_start;

  // The D stores of a bisection midpoint may run beside its SOLVE: each D
  // is pending until stored, and a store yields the port to a pivot update
  assign d_store_start = list_start & ((list_start_address == LIST_HI_NEXT) | (list_start_address == LIST_LO_NEXT)
                                       | (list_start_address == LIST_MID));

  always_ff @(posedge clk) begin
    if (rst | (sweep_start & (sweep_start_kind == SWEEP_POWQ))) begin
      q_ready <= 8'h00;
    end else if (wb_q) begin
      q_ready[wb_q_index] <= 1'b1;
    end
  end


  // A step waits while a scalar register that it reads or writes is pending.
  // An operation also needs its write cycle free, and a RECIP waits while the
  // pivot process may send in the next cycle, because its operand reaches
  // prc_recip a cycle after acceptance and the pivot keeps priority there.
  logic       step_registers_ready;
  logic [6:0] step_dst;
  logic       pivot_send_next;

  assign step_dst = user_register(step.dst, step.dst_user, list_user);
  always_comb begin
    case (step.kind)
      STEP_OP: step_registers_ready = ~scalar_pending_a & ~scalar_pending_b & ~scalar_pending_dst
                                      & ((step.op == OP_RECIP) ? ~pivot_send_next : scalar_write_free);
      STEP_WRITE: step_registers_ready = ~scalar_pending_dst & scalar_direct_free;
      STEP_STORE: step_registers_ready = ~scalar_pending_a & ~scalar_pending_b;
      STEP_TEST_ZERO: step_registers_ready = ~scalar_pending_a;
      STEP_JUMP: step_registers_ready = 1'b1;
      default: step_registers_ready = ~scalar_busy;
    endcase
  end

  // A step on the next user's register skips the first pass of its loop,
  // which has no next user
  // The user's flags are picked by the one-hot user, a flop, instead of
  // decoding list_user
  logic user_on_here;
  logic user_on_after;
  logic user_live_here;
  logic q_ready_here;

  assign user_on_here = (user_on & user_entry) != 8'd0;
  assign user_on_after = (user_on & {user_entry[6:0], user_entry[7]}) != 8'd0;
  assign user_live_here = (user_live & user_entry) != 8'd0;
  assign q_ready_here = (q_ready & user_entry) != 8'd0;

  assign step_skip = (step.on_only & ~user_on_here) | (step.live_only & ~user_live_here)
                   | (step.dead_only & user_live_here)
                   | (step.next_user & (~user_on_after | (step.loop & user_entry[7])));
  assign step_ready = (~step.wait_q | q_ready_here) & (~step.wait_p1 | power_p1_ready)
                    & (~step.wait_bound | power_bound_ready)
                    & ((step.kind != STEP_STORE) | ~d_port_busy) & (~component_step | component_held);
  assign step_go = list_active & ~step_skip & step_ready & step_registers_ready;
  assign list_writes = step_go & (step.kind == STEP_WRITE);

  // A lane result for the scalar unit waits while a list writes or a
  // command's result takes the write stage
  assign scalar_port_busy = list_writes | ~scalar_direct_free;

  // Per-user register blocks start at multiples of 8, so the user number
  // replaces the low bits of the base instead of being added to it
  function automatic logic [6:0] user_register(input logic [6:0] base, input logic user, input logic [2:0] k);
    return user ? {base[6:3], k} : base;
  endfunction

  always_ff @(posedge clk) begin
    if (~rst & list_active) begin
      assert ((~step.dst_user | (step.dst[2:0] == 3'd0)) & (~step.a_user | (step.a[2:0] == 3'd0))
              & (~step.b_user | (step.b[2:0] == 3'd0)))
        else $error("per-user register base %0d, %0d or %0d is not a multiple of 8", step.dst, step.a, step.b);
    end
  end

  // A command's operand addresses are the step's read addresses, which are
  // registered below
  always_comb begin
    command_valid = step_go & (step.kind == STEP_OP);
    command_op = step.op;
    command_dst = step_dst;
    command_a = scalar_read_addr_a;
    command_b = scalar_read_addr_b;
    command_imm = step.imm;
  end

  // A step for users whose abs(u)^2 is zero is passed in one cycle when
  // every user is live
  logic step_skip_run;

  assign step_skip_run = list_active & step.dead_only & (user_live == 8'hff);

  always_ff @(posedge clk) begin
    if (~rst & step_skip_run) begin
      assert (list_user == 3'd0)
        else $error("step skipped for every user from user %0d", list_user);
    end
  end

  // Step counter. Each next value of the list is formed three times, for a
  // list start, a step that moves on and one that holds, with the earlier
  // choices made in each, so that the start and the step decision, which
  // come last, only pick one.
  logic       step_moves;
  pc_select_t pc_select_moved;
  pc_select_t pc_select_held;

  assign step_moves = step_go | (list_active & step_skip);

  always_comb begin
    pc_select_moved = PC_HOLD;
    pc_select_held = PC_HOLD;
    if (step_skip_run) begin
      pc_select_moved = PC_AFTER;
      pc_select_held = PC_AFTER;
    end else begin
      case (step.kind)
        STEP_END: pc_select_moved = PC_HOLD;
        STEP_JUMP: pc_select_moved = PC_TARGET;
        default: begin
          if (step.loop & (list_user != (step.down ? 3'd0 : 3'd7))) begin
            pc_select_moved = PC_TARGET;
          end else if (step_next) begin
            pc_select_moved = PC_AFTER;
          end
        end
      endcase
    end
  end

  // The table is read at all three candidate addresses, and the late step
  // decision selects among the entries, not the address. The start entry is
  // looked up beside its address in the state machine, from the constant
  // list addresses, so that the table is not read from a decoded address.
  always_ff @(posedge clk) begin
    if (~rst & list_start) begin
      assert (step_at_start == list_step(list_start_address))
        else $error("start entry differs from list address %0d", list_start_address);
    end
  end

  assign step_at_target = list_step(step.target);
  assign step_after = list_step(list_pc + 8'd1);

  function automatic step_t entry_at(input pc_select_t select, input step_t at_start, input step_t at_target,
                                     input step_t after, input step_t held);
    case (select)
      PC_START: return at_start;
      PC_TARGET: return at_target;
      PC_AFTER: return after;
      default: return held;
    endcase
  endfunction

  function automatic logic [7:0] address_at(input pc_select_t select, input logic [7:0] start,
                                            input logic [7:0] target, input logic [7:0] pc);
    case (select)
      PC_START: return start;
      PC_TARGET: return target;
      PC_AFTER: return pc + 8'd1;
      default: return pc;
    endcase
  endfunction

  step_t entry_moved;
  step_t entry_held;
  logic  active_moved;
  logic  active_held;

  assign entry_moved = entry_at(pc_select_moved, step_at_start, step_at_target, step_after, step);
  assign entry_held = entry_at(pc_select_held, step_at_start, step_at_target, step_after, step);
  assign step_next_entry = list_start ? step_at_start : step_moves ? entry_moved : entry_held;
  assign list_pc_next = list_start ? list_start_address
                      : step_moves ? address_at(pc_select_moved, list_start_address, step.target, list_pc)
                      : address_at(pc_select_held, list_start_address, step.target, list_pc);

  assign active_moved = list_active & (step.kind != STEP_END);
  assign active_held = list_active;
  assign list_active_next = list_start | (step_moves ? active_moved : active_held);

  always_ff @(posedge clk) begin
    if (rst) begin
      list_active <= 1'b0;
    end else begin
      list_active <= list_active_next;
    end
  end

  // The step register holds the table entry at list_pc, so that the step's
  // controls leave a flop and not the table
  always_ff @(posedge clk) begin
    if (rst) begin
      list_pc <= '0;
      step <= list_step(7'd0);
    end else begin
      list_pc <= list_pc_next;
      step <= step_next_entry;
    end
  end

  // A step marked each runs once per user, 0 to 7; a step marked loop ends a
  // run of steps that repeats once per user from its target, 7 down to 0
  // when it is also marked down
  assign step_next = ~step.each | (list_user == 3'd7);

  logic [2:0] user_moved;
  logic [2:0] user_held;
  logic [7:0] user_entry_moved;
  logic [7:0] user_entry_held;

  logic [7:0] user_entry_start;

  always_comb begin
    user_held = list_user;
    user_entry_held = user_entry;
    user_moved = list_user;
    user_entry_moved = user_entry;
    if (list_active & (step.each | step.loop) & ~step_skip_run) begin
      user_moved = step.down ? list_user - 3'd1 : list_user + 3'd1;
      user_entry_moved = step.down ? {user_entry[0], user_entry[7:1]} : {user_entry[6:0], user_entry[7]};
    end
  end

  assign user_entry_start = 8'(1) << list_user_start;
  assign list_user_next = list_start ? list_user_start : step_moves ? user_moved : user_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_user <= 3'd0;
    end else begin
      list_user <= list_user_next;
    end
  end

  // Live users: a user whose abs(u)^2 is zero is off. The test takes the
  // held read a cycle after its step, so that the register file read does
  // not meet the zero test and the step decision in one cycle.
  logic       live_test;
  logic [2:0] live_test_user;

  always_ff @(posedge clk) begin
    if (rst) begin
      live_test <= 1'b0;
    end else begin
      live_test <= step_go & (step.kind == STEP_TEST_ZERO);
    end
  end

  always_ff @(posedge clk) begin
    live_test_user <= list_user;
  end

  assign read_zero = held_a[23:0] == 24'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      user_live <= 8'h00;
    end else if (live_test) begin
      user_live[live_test_user] <= ~read_zero;
    end
  end

  // The test of a user lands a cycle late, so nothing may read that user's
  // flag in the cycle after its TEST_ZERO step
  always_ff @(posedge clk) begin
    if (~rst & live_test) begin
      assert (list_active & ~step_skip_run
              & ~((step.live_only | step.dead_only) & (list_user == live_test_user)))
        else $error("user %0d live flag read while its test is in flight", live_test_user);
    end
  end

  // Scalar register writes: from the lanes, or from a list step
  logic [34:0] write_source;
  always_comb begin
    case (step.source)
      SOURCE_ONE: write_source = SF_ONE;
      SOURCE_GRAM: write_source = gram_diagonal[list_user];
      SOURCE_Q: write_source = vector_q_data[34:0];
      SOURCE_L: write_source = vector_l_data[34:0];
      SOURCE_T_RE, SOURCE_T_IM: write_source = component_sf;
      SOURCE_POWER: write_source = config_power;
      SOURCE_SIGMA2: write_source = config_sigma2;
      SOURCE_VALUE: write_source = fsm_value;
      SOURCE_VALUE_HI: write_source = fsm_value_hi;
      default: write_source = SF_ZERO;
    endcase
  end

  always_comb begin
    scalar_write = wb_scalar;
    scalar_write_addr = wb_scalar_addr;
    scalar_write_data = wb_scalar_data;
    if (step_go & (step.kind == STEP_WRITE)) begin
      scalar_write = 1'b1;
      scalar_write_addr = user_register(step.dst, step.dst_user, list_user);
      scalar_write_data = write_source;
    end
  end

  // Scalar read addresses
  // Both ports are registered from the next cycle's step and state, so that
  // the register read in prc_scalar starts from flops placed beside it. The
  // sequencer sits across the die from that unit.
  logic [6:0] fsm_read_a_next;
  logic [6:0] fsm_read_b_next;

  logic [6:0] read_a_start;
  logic [6:0] read_a_moved;
  logic [6:0] read_a_held;
  logic [6:0] read_b_start;
  logic [6:0] read_b_moved;
  logic [6:0] read_b_held;

  assign read_a_start = user_register(step_at_start.a, step_at_start.a_user, list_user_start);
  assign read_b_start = user_register(step_at_start.b, step_at_start.b_user,
                                      list_user_start + 3'(step_at_start.next_user));

  assign read_a_moved = active_moved ? user_register(entry_moved.a, entry_moved.a_user, user_moved) : fsm_read_a_next;
  assign read_a_held = active_held ? user_register(entry_held.a, entry_held.a_user, user_held) : fsm_read_a_next;
  assign read_b_moved = active_moved ? user_register(entry_moved.b, entry_moved.b_user,
                                                     user_moved + 3'(entry_moved.next_user)) : fsm_read_b_next;
  assign read_b_held = active_held ? user_register(entry_held.b, entry_held.b_user,
                                                   user_held + 3'(entry_held.next_user)) : fsm_read_b_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      scalar_read_addr_a <= REG_T1;
      scalar_read_addr_b <= REG_P;
    end else begin
      scalar_read_addr_a <= list_start ? read_a_start : step_moves ? read_a_moved : read_a_held;
      scalar_read_addr_b <= list_start ? read_b_start : step_moves ? read_b_moved : read_b_held;
    end
  end

  // Predecoded selects of the same reads and of the step's destination: a
  // one-hot block of eight registers (address bits 6:3) and a one-hot entry
  // in it (bits 2:0), so that the file's multiplexers and pending lookups
  // need no decoder. Every candidate entry and user is decoded before the
  // step decision picks one, which keeps the decode off that path.
  typedef struct packed {
    logic [8:0] block;
    logic [7:0] entry;
  } file_select_t;

  typedef struct packed {
    file_select_t a;
    file_select_t b;
    file_select_t dst;
  } step_select_t;

  function automatic file_select_t file_select(input logic [6:0] base, input logic user, input logic [7:0] user_entry);
    file_select_t selected;
    selected.block = 9'(1) << base[6:3];
    selected.entry = user ? user_entry : 8'(1) << base[2:0];
    return selected;
  endfunction

  function automatic logic [7:0] rotate_up(input logic [7:0] entry);
    return {entry[6:0], entry[7]};
  endfunction

  function automatic step_select_t step_select(input step_t s, input logic [7:0] user_entry);
    step_select_t selected;
    selected.a = file_select(s.a, s.a_user, user_entry);
    selected.b = file_select(s.b, s.b_user, s.next_user ? rotate_up(user_entry) : user_entry);
    selected.dst = file_select(s.dst, s.dst_user, user_entry);
    return selected;
  endfunction

  step_select_t select_fsm;
  step_select_t select_start;
  step_select_t select_moved;
  step_select_t select_held;
  file_select_t dst_select;

  assign select_fsm = {file_select(fsm_read_a_next, 1'b0, 8'd0), file_select(fsm_read_b_next, 1'b0, 8'd0),
                       file_select_t'('0)};
  assign select_start = step_select(step_at_start, user_entry_start);
  assign select_moved = active_moved ? step_select(entry_moved, user_entry_moved) : select_fsm;
  assign select_held = active_held ? step_select(entry_held, user_entry_held) : select_fsm;

  always_ff @(posedge clk) begin
    if (rst) begin
      user_entry <= 8'd1;
    end else begin
      user_entry <= list_start ? user_entry_start : step_moves ? user_entry_moved : user_entry_held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scalar_read_select_a <= file_select(REG_T1, 1'b0, 8'd0);
      scalar_read_select_b <= file_select(REG_P, 1'b0, 8'd0);
      dst_select <= '0;
    end else if (list_start) begin
      scalar_read_select_a <= select_start.a;
      scalar_read_select_b <= select_start.b;
      dst_select <= select_start.dst;
    end else if (step_moves) begin
      scalar_read_select_a <= select_moved.a;
      scalar_read_select_b <= select_moved.b;
      dst_select <= select_moved.dst;
    end else begin
      scalar_read_select_a <= select_held.a;
      scalar_read_select_b <= select_held.b;
      dst_select <= select_held.dst;
    end
  end

  assign command_select_dst = dst_select;

  // The destination select only serves the list's steps
  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (user_entry == 8'(1) << list_user)
        else $error("one-hot user differs from user %0d", list_user);
    end
    if (~rst & list_active) begin
      assert (dst_select == file_select(step_dst, 1'b0, 8'd0))
        else $error("destination select differs from register %0d", step_dst);
    end
  end

  assign scalar_store_d = step_go & (step.kind == STEP_STORE) & ((step.store == STORE_D) | (step.store == STORE_D_ON));
  // A store of c_k writes the registers read in its step three cycles later,
  // when their conversion is done. A list can be done two cycles after its
  // last store, a cycle before the write. No engine reads c that soon after
  // a user list, which an assertion holds, so the last conversion stage
  // costs no cycle.
  logic       store_c [3];
  logic       store_c_zero [3];
  logic [2:0] store_c_index [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      store_c[0] <= 1'b0;
      store_c[1] <= 1'b0;
      store_c[2] <= 1'b0;
    end else begin
      store_c[0] <= step_go & (step.kind == STEP_STORE) & ((step.store == STORE_C) | (step.store == STORE_C_ZERO));
      store_c[1] <= store_c[0];
      store_c[2] <= store_c[1];
    end
  end

  always_ff @(posedge clk) begin
    store_c_zero[0] <= step.store == STORE_C_ZERO;
    store_c_index[0] <= list_user;
    store_c_zero[1] <= store_c_zero[0];
    store_c_index[1] <= store_c_index[0];
    store_c_zero[2] <= store_c_zero[1];
    store_c_index[2] <= store_c_index[1];
  end

  assign scalar_store_c = store_c[2];
  assign list_done = ~list_active & ~scalar_busy & ~store_c[0] & ~store_c[1];

  assign scalar_store_c_data = store_c_zero[2] ? CF_ZERO : pair_cf;

  // ---------------------------------------------------------------------
  // Pivot unit: clamp, reciprocal and the diagonal updates
  // D_i = NS(DOT(D_i, -(r16_j x q_ij))) runs in five stages: operands,
  // product, alignment and sum, and the two narrowing stages.

  logic        pivot_update;
  logic [2:0]  pivot_update_index;
  logic [39:0] pivot_r16;

  logic        update_1;
  logic [2:0]  update_index_1;
  logic [34:0] update_d_1;
  logic [39:0] update_q_1;
  logic [39:0] update_r_1;

  logic        update_2;
  logic [2:0]  update_index_2;
  logic signed [31:0] update_product_2;
  logic               update_product_live_2;
  logic [6:0]         update_product_align_2;
  logic signed [24:0] update_d_2;
  logic               update_d_live_2;
  logic [6:0]         update_d_align_2;
  logic signed [11:0] update_top_2;

  logic        update_3;
  logic [2:0]  update_index_3;
  logic signed [39:0] update_sum_3;
  logic signed [11:0] update_scale_3;

  logic        update_4;
  logic [2:0]  update_index_4;
  logic [40:0]        update_magnitude_4;
  logic               update_sign_4;
  logic               update_zero_4;
  logic [6:0]         update_distance_4;
  logic signed [11:0] update_base_4;
  logic               update_sticky_4;

  logic        update_5;
  logic [2:0]  update_index_5;
  logic [34:0] update_d_5;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_1 <= 1'b0;
      update_2 <= 1'b0;
      update_3 <= 1'b0;
      update_4 <= 1'b0;
      update_5 <= 1'b0;
    end else begin
      update_1 <= pivot_update;
      update_2 <= update_1;
      update_3 <= update_2;
      update_4 <= update_3;
      update_5 <= update_4;
    end
  end

  always_ff @(posedge clk) begin
    update_index_1 <= pivot_update_index;
    update_d_1 <= update_d_data;
    update_q_1 <= update_q_data;
    update_r_1 <= pivot_r16;
  end

  // The sum is written as carry select, the upper half formed for both
  // carries of the lower half, since mapping for area otherwise leaves a
  // 40-bit ripple carry
  function automatic logic signed [39:0] carry_select_sum(input logic signed [39:0] a, input logic signed [39:0] b);
    logic [20:0] low;
    logic [19:0] high_carry;
    logic [19:0] high_plain;
    low = {1'b0, a[19:0]} + {1'b0, b[19:0]};
    high_plain = a[39:20] + b[39:20];
    high_carry = a[39:20] + b[39:20] + 20'd1;
    return {low[20] ? high_carry : high_plain, low[19:0]};
  endfunction

  // Alignment of a term to the common scale: one place left at distance 0,
  // else distance - 1 places right, where 39 places or more leave the sign
  function automatic logic [6:0] align_code(input logic [11:0] distance);
    if (distance == 12'd0) begin
      return 7'h40;
    end
    if (distance > 12'd40) begin
      return 7'd39;
    end
    return 7'(distance - 12'd1);
  endfunction

  function automatic logic signed [39:0] align_term(input logic signed [39:0] value, input logic [6:0] code);
    if (code[6]) begin
      return value <<< 1;
    end
    return value >>> code[5:0];
  endfunction

  // q and r16 are real, so the product is one real multiply. The common
  // scale and both alignments are settled beside the multiply, so
  // that stage 3 only shifts and adds. The term at the top has distance 0
  // and the other the difference of the scales, so both codes are formed
  // from that one difference while the compare picks the top.
  logic               product_live_1;
  logic               d_live_1;
  logic signed [10:0] product_scale_1;
  logic signed [10:0] d_scale_1;
  logic signed [11:0] scale_difference_1;
  logic               product_top_1;
  logic signed [11:0] top_1;

  assign product_live_1 = (update_r_1[39:32] != 8'h80) & (update_q_1[39:32] != 8'h80);
  assign d_live_1 = update_d_1[23:0] != 24'd0;
  assign product_scale_1 = 11'($signed(update_r_1[39:32])) + 11'($signed(update_q_1[39:32])) - 11'sd30;
  assign d_scale_1 = 11'($signed(update_d_1[33:24])) - 11'sd23;
  assign scale_difference_1 = 12'($signed(update_r_1[39:32])) + 12'($signed(update_q_1[39:32]))
                            - 12'($signed(update_d_1[33:24])) - 12'sd7;
  assign product_top_1 = ~d_live_1 | (product_live_1 & ~scale_difference_1[11] & (scale_difference_1 != 12'sd0));
  assign top_1 = product_top_1 ? 12'(product_scale_1) : 12'(d_scale_1);

  always_ff @(posedge clk) begin
    update_index_2 <= update_index_1;
    update_product_2 <= booth_negated_product(update_r_1[15:0], update_q_1[15:0]);
    update_product_live_2 <= product_live_1;
    update_product_align_2 <= product_top_1 ? align_code(12'd0) : align_code(12'sd0 - scale_difference_1);
    update_d_2 <= update_d_1[34] ? (25'sd0 - 25'(update_d_1[23:0])) : 25'(update_d_1[23:0]);
    update_d_live_2 <= d_live_1;
    update_d_align_2 <= product_top_1 ? align_code(scale_difference_1) : align_code(12'd0);
    update_top_2 <= top_1;
  end

  always_ff @(posedge clk) begin
    if (~rst & update_1) begin
      assert (scale_difference_1 == 12'(product_scale_1) - 12'(d_scale_1))
        else $error("scale difference of the diagonal update is wrong");
    end
  end


  always_ff @(posedge clk) begin
    logic signed [39:0] product_aligned;
    logic signed [39:0] d_aligned;
    product_aligned = update_product_live_2 ? align_term(40'(update_product_2), update_product_align_2) : 40'sd0;
    d_aligned = update_d_live_2 ? align_term(40'(update_d_2), update_d_align_2) : 40'sd0;
    update_index_3 <= update_index_2;
    update_sum_3 <= carry_select_sum(product_aligned, d_aligned);
    update_scale_3 <= update_top_2;
  end

  always_ff @(posedge clk) begin
    logic signed [11:0] shift;
    shift = $signed(12'(significant40(update_sum_3))) - 12'sd25;
    update_index_4 <= update_index_3;
    update_magnitude_4 <= update_sum_3[39] ? (41'd0 - 41'(update_sum_3)) : 41'(update_sum_3);
    update_sign_4 <= update_sum_3[39];
    update_zero_4 <= update_sum_3 == 40'sd0;
    update_distance_4 <= 7'(shift + 12'sd26);
    update_base_4 <= update_scale_3 + shift + 12'sd23;
    update_sticky_4 <= (shift > 12'sd0) & ($signed(12'(trailing_zeros40(update_sum_3))) < shift);
  end

  always_ff @(posedge clk) begin
    update_index_5 <= update_index_4;
    update_d_5 <= sf_narrow(update_magnitude_4, update_sign_4, update_zero_4, update_distance_4, update_base_4, update_sticky_4);
  end

  // ---------------------------------------------------------------------
  // Second issue stream: the forward pass on Y. YUPD(j) starts once l_(.,j)
  // is issued and takes the lanes whenever the sweep list has no group ready.

  logic bulk_ready;

  always_comb begin
    logic [4:0] column;
    shared_b = '0;
    shared_b.active = 1'b1;
    shared_b.first = 1'b1;
    shared_b.initial_select = 2'd2;
    shared_b.a_select = SELECT_BROADCAST;
    shared_b.broadcast_select = BROADCAST_L;
    shared_b.broadcast_index = {3'd0, bulk_row[2:0]};
    shared_b.b_select = SELECT_VECTOR;
    shared_b.vector_select = VECTOR_YJ;
    shared_b.negate = 1'b1;
    shared_b.format = FORMAT_CF;
    shared_b.kind = SWEEP_YUPD;
    bulk_ready = bulk_active;
    for (int l = 0; l < LANES; l++) begin
      column = 5'(32'(bulk_group) * LANES + l);
      lane_b[l] = '0;
      lane_b[l].valid = column <= 5'(bulk_j);
      lane_b[l].product = 1'b1;
      lane_b[l].initial_term = column < 5'(bulk_j);
      lane_b[l].last = 1'b1;
      lane_b[l].y_row = bulk_row[2:0];
      lane_b[l].y_slot = bulk_group[1:0];
      lane_b[l].v_slot = bulk_group[1:0];
      lane_b[l].tag = tag(TAG_Y_OWN, {2'd0, ~bulk_j[0], bulk_row == 4'(bulk_j) + 4'd1, bulk_row[2:0], bulk_group[1:0]});
      if (lane_b[l].valid & (pending_y[{bulk_row[2:0], column[2:0]}] | pending_l[bulk_j[0]][bulk_row[2:0]]
                             | pending_yj[bulk_j[0]][column[2:0]])) begin
        bulk_ready = 1'b0;
      end
    end
  end

  // A trailing update reads its P through the Y port, which the forward pass
  // otherwise holds, so the forward pass waits while that sweep issues
  assign bulk_issue = bulk_ready & ~(sweep_direct & sweep_advance) & ~trail_port & ~shared_1.active & ~shared_2.active
                    & (sweep_delay == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      bulk_active <= 1'b0;
      bulk_j <= 3'd0;
      bulk_row <= 4'd0;
      bulk_group <= 7'd0;
      yupd_count <= 4'd0;
    end else if (walk_start) begin
      bulk_active <= 1'b0;
      bulk_j <= 3'd0;
      yupd_count <= 4'd0;
    end else if (~bulk_active) begin
      if ((l_count > 4'(bulk_j)) & (yupd_count < 4'd7)) begin
        bulk_active <= 1'b1;
        bulk_row <= 4'(bulk_j) + 4'd1;
        bulk_group <= 7'd0;
      end
    end else if (bulk_issue) begin
      if (bulk_group != 7'(32'(bulk_j) / LANES)) begin
        bulk_group <= bulk_group + 7'd1;
      end else begin
        bulk_group <= 7'd0;
        if (bulk_row != 4'd7) begin
          bulk_row <= bulk_row + 4'd1;
        end else begin
          bulk_active <= 1'b0;
          yupd_count <= 4'(bulk_j) + 4'd1;
          bulk_j <= bulk_j + 3'd1;
        end
      end
    end
  end

  // l columns issued
  always_ff @(posedge clk) begin
    if (rst | walk_start) begin
      l_count <= 4'd0;
    end else if (sweep_advance & (sweep_kind == SWEEP_L) & (sweep_term == sweep_terms - 7'd1)
                 & (sweep_group == sweep_groups - 7'd1) & (sweep_outer == sweep_outer_end)) begin
      l_count <= 4'(pivot) + 4'd1;
    end
  end

  // ---------------------------------------------------------------------
  // Factorization: a sweep list and a pivot process run side by side and
  // meet through the scoreboard and three progress counts (reciprocals
  // written, pivots whose diagonal updates are all issued, q columns issued).

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_QCOL0,
    WALK_PROD_FIRST0,
    WALK_PROD_REST0,
    WALK_TRAIL_FIRST,
    WALK_L,
    WALK_QCOL,
    WALK_PROD_FIRST,
    WALK_TRAIL_REST,
    WALK_PROD_REST,
    WALK_COPY,
    WALK_BACK,
    WALK_DONE
  } walk_t;

  typedef enum logic [1:0] {
    PV_IDLE,
    PV_CLAMP,
    PV_WAIT,
    PV_DONE
  } pivot_state_t;

  walk_t        walk_state;
  logic [2:0]   walk_pivot;
  logic [3:0]   walk_row;
  logic         walk_copy;
  logic         walk_sweep;
  sweep_t       walk_kind;
  logic [2:0]   walk_kind_pivot;
  logic [5:0]   walk_outer_first;
  logic [5:0]   walk_outer_last;
  logic [2:0]   walk_delay;
  logic         walk_can_start;
  logic         lc_clear;

  pivot_state_t pivot_state;
  logic [2:0]   pivot_j;
  logic [7:0]   pivot_pick;
  logic         update_active;
  logic [2:0]   update_j;
  logic [3:0]   update_i;
  logic [39:0]  r16_buffer [2];
  logic         diagonal_final;
  logic         update_r16_ready;
  logic         pivot_start;
  logic         pivot_fire;
  logic [34:0]  clamped_pivot;

  // Sweeps of the list, in order. Pivot j runs the trailing updates of
  // columns j+1 and j+2, l of column j, the q of column j+1, the products P
  // of pivot j+1 for column j+2, the other trailing updates, the other P of
  // pivot j+1 and the copy of l. A P of pivot j+1 overwrites the P of pivot
  // j in its plane Y entry, so it must follow the update that reads it.
  always_comb begin
    walk_sweep = 1'b0;
    walk_kind = SWEEP_QCOL;
    walk_kind_pivot = walk_pivot;
    walk_outer_first = 6'(walk_pivot) + 6'd1;
    walk_outer_last = 6'(walk_pivot) + 6'd1;
    walk_delay = 3'd0;
    case (walk_state)
      WALK_QCOL0: begin
        walk_sweep = 1'b1;
        walk_kind_pivot = 3'd0;
      end
      WALK_PROD_FIRST0: begin
        walk_sweep = 1'b1;
        walk_kind = SWEEP_PROD;
        walk_kind_pivot = 3'd0;
        walk_outer_first = 6'd1;
        walk_outer_last = 6'd1;
      end
      WALK_PROD_REST0: begin
        walk_sweep = 1'b1;
        walk_kind = SWEEP_PROD;
        walk_kind_pivot = 3'd0;
        walk_outer_first = 6'd2;
        walk_outer_last = 6'd6;
      end
      WALK_TRAIL_FIRST: begin
        walk_sweep = 1'b1;
        walk_kind = SWEEP_TRAIL;
        walk_outer_last = (walk_pivot <= 3'd4) ? 6'(walk_pivot) + 6'd2 : 6'(walk_pivot) + 6'd1;
      end
      WALK_L: begin
        walk_sweep = 1'b1;
        walk_kind = SWEEP_L;
      end
      WALK_QCOL: begin
        walk_sweep = 1'b1;
        walk_kind_pivot = walk_pivot + 3'd1;
      end
      WALK_PROD_FIRST: begin
        walk_sweep = 1'b1;
        walk_kind = SWEEP_PROD;
        walk_kind_pivot = walk_pivot + 3'd1;
        walk_outer_first = 6'(walk_pivot) + 6'd2;
        walk_outer_last = 6'(walk_pivot) + 6'd2;
      end
      WALK_TRAIL_REST: begin
        walk_sweep = 1'b1;
        walk_kind = SWEEP_TRAIL;
        walk_outer_first = 6'(walk_pivot) + 6'd3;
        walk_outer_last = 6'd6;
      end
      WALK_PROD_REST: begin
        walk_sweep = 1'b1;
        walk_kind = SWEEP_PROD;
        walk_kind_pivot = walk_pivot + 3'd1;
        walk_outer_first = 6'(walk_pivot) + 6'd3;
        walk_outer_last = 6'd6;
      end
      WALK_BACK: begin
        walk_sweep = 1'b1;
        walk_kind = SWEEP_BACK;
        walk_delay = (walk_row >= 4'd6) ? 3'd0 : 3'd6;
      end
      default: begin
      end
    endcase
  end

  // First group and lane columns of the walk's sweep. Only the walk starts
  // sweeps that begin past group 0, so these are worked out from its own
  // state, ahead of the late choice of the starting sweep.
  logic [6:0] walk_first_group;
  logic [4:0] walk_first_column [LANES];

  assign walk_first_group = first_group_of(walk_kind, walk_outer_first, walk_kind_pivot);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      walk_first_column[l] = 5'(32'(walk_first_group) * LANES + l);
    end
  end

  // A sweep follows the one still issuing; a change of the lane delay waits
  // until the lanes are empty, since it moves the tap under terms in flight
  assign walk_can_start = ~sweep_issuing & ~shared_1.active & ~shared_2.active
                        & ((walk_delay == sweep_delay) | (pending == 10'd0));

  always_comb begin
    lc_clear = 1'b1;
    for (int e = 0; e < 8; e++) begin
      if (pending_l[walk_pivot[0]][e]) begin
        lc_clear = 1'b0;
      end
    end
  end

  assign walk_copy = (walk_state == WALK_COPY) & ~sweep_issuing & lc_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_state <= WALK_IDLE;
      walk_pivot <= 3'd0;
      walk_row <= 4'd7;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (walk_start) begin
            walk_pivot <= 3'd0;
            walk_row <= 4'd7;
            walk_state <= WALK_QCOL0;
          end
        end
        WALK_QCOL0: begin
          if (walk_can_start) begin
            walk_state <= WALK_PROD_FIRST0;
          end
        end
        WALK_PROD_FIRST0: begin
          if (walk_can_start) begin
            walk_state <= WALK_PROD_REST0;
          end
        end
        WALK_PROD_REST0: begin
          if (walk_can_start) begin
            walk_state <= WALK_TRAIL_FIRST;
          end
        end
        WALK_TRAIL_FIRST: begin
          if (walk_can_start) begin
            walk_state <= WALK_L;
          end
        end
        WALK_L: begin
          if (walk_can_start) begin
            walk_state <= (walk_pivot == 3'd6) ? WALK_COPY : WALK_QCOL;
          end
        end
        WALK_QCOL: begin
          if (walk_can_start) begin
            walk_state <= (walk_pivot <= 3'd4) ? WALK_PROD_FIRST : WALK_COPY;
          end
        end
        WALK_PROD_FIRST: begin
          if (walk_can_start) begin
            walk_state <= (walk_pivot <= 3'd3) ? WALK_TRAIL_REST : WALK_COPY;
          end
        end
        WALK_TRAIL_REST: begin
          if (walk_can_start) begin
            walk_state <= WALK_PROD_REST;
          end
        end
        WALK_PROD_REST: begin
          if (walk_can_start) begin
            walk_state <= WALK_COPY;
          end
        end
        WALK_COPY: begin
          if (walk_copy) begin
            walk_pivot <= walk_pivot + 3'd1;
            walk_state <= (walk_pivot == 3'd6) ? WALK_BACK : (walk_pivot == 3'd5) ? WALK_L : WALK_TRAIL_FIRST;
          end
        end
        WALK_BACK: begin
          if (walk_can_start) begin
            if (walk_row == 4'd0) begin
              walk_state <= WALK_DONE;
            end else begin
              walk_row <= walk_row - 4'd1;
            end
          end
        end
        default: begin
          if (walk_start) begin
            walk_pivot <= 3'd0;
            walk_row <= 4'd7;
            walk_state <= WALK_QCOL0;
          end
        end
      endcase
    end
  end

  // q columns issued
  always_ff @(posedge clk) begin
    if (rst | walk_start) begin
      qcol_count <= 4'd0;
    end else if (sweep_issuing & ~sweep_advance) begin
      qcol_count <= qcol_count;
    end else if (sweep_issuing & (sweep_kind == SWEEP_QCOL) & (sweep_term == sweep_terms - 7'd1)
                 & (sweep_group == sweep_groups - 7'd1) & (sweep_outer == sweep_outer_end)) begin
      qcol_count <= 4'(pivot) + 4'd1;
    end
  end

  // Pivot process: clamp D_j and start its reciprocal in one cycle, then
  // write r16_j. A second process issues the diagonal updates pivot by pivot,
  // D_(j+1) first, so the next clamp waits only for that one.
  assign pivot_onehot = pivot_pick;
  // The placeholder 1.0 of a user that is off is never clamped, since its
  // row of B is zero whatever its pivot
  assign pivot_low = ((user_on & pivot_onehot) != 8'd0) & ~sf_less_equal(pivot_floor, pivot_d_data);
  assign clamped_pivot = pivot_low ? pivot_floor : pivot_d_data;
  assign diagonal_final = (pivot_j == 3'd0) | (update_j >= pivot_j)
                        | ((update_j == pivot_j - 3'd1) & (update_i > 4'(pivot_j))) | ~update_active;
  assign pivot_fire = (pivot_state == PV_CLAMP) & ~pending_d[pivot_j] & diagonal_final;
  assign pivot_recip_valid = pivot_fire;
  // The whole of PV_WAIT counts, not only the cycle that its reciprocal
  // returns, so that the owner queue of prc_recip stays off the step decision
  assign pivot_send_next = pivot_start | (pivot_state == PV_CLAMP) | (pivot_state == PV_WAIT);

  // Every send was foreseen a cycle ahead, and no scalar RECIP was accepted then
  logic pivot_send_foreseen;
  logic recip_accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_send_foreseen <= 1'b0;
      recip_accepted <= 1'b0;
    end else begin
      pivot_send_foreseen <= pivot_send_next;
      recip_accepted <= command_valid & (command_op == OP_RECIP);
    end
  end

  always_ff @(posedge clk) begin
    if (~rst & pivot_fire) begin
      assert (pivot_send_foreseen & ~recip_accepted)
        else $error("pivot send meets a scalar reciprocal at prc_recip");
    end
  end
  assign pivot_recip_operand = clamped_pivot;
  assign pivot_update_index = update_i[2:0];
  assign update_index = pivot_update_index;
  // The first update of a pivot leaves in the cycle its reciprocal returns
  assign update_r16_ready = (recip_count > 4'(update_j)) | (pivot_recip_done & (pivot_j == update_j));
  assign pivot_update = update_active & update_r16_ready & (qcol_count > 4'(update_j))
                      & ~pending_q[update_i[2:0]] & ~pending_d[update_i[2:0]];
  assign pivot_r16 = (recip_count > 4'(update_j)) ? r16_buffer[update_j[0]] : pivot_cf;

  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_state <= PV_IDLE;
      update_active <= 1'b0;
      pivot_j <= 3'd0;
      update_j <= 3'd0;
      update_i <= 4'd1;
      recip_count <= 4'd0;
      update_count_done <= 4'd0;
      clamp_status_pivot <= 1'b0;
    end else begin
      case (pivot_state)
        PV_CLAMP: begin
          if (pivot_fire) begin
            if (pivot_low) begin
              clamp_status_pivot <= 1'b1;
            end
            pivot_state <= PV_WAIT;
          end
        end
        PV_WAIT: begin
          if (pivot_recip_done) begin
            r16_buffer[pivot_j[0]] <= pivot_cf;
            recip_count <= 4'(pivot_j) + 4'd1;
            pivot_j <= pivot_j + 3'd1;
            pivot_state <= (pivot_j == 3'd7) ? PV_DONE : PV_CLAMP;
          end
        end
        default: begin
        end
      endcase
      if (pivot_update) begin
        if (update_i == 4'd7) begin
          update_count_done <= 4'(update_j) + 4'd1;
          update_j <= update_j + 3'd1;
          update_i <= 4'(update_j) + 4'd2;
          if (update_j == 3'd6) begin
            update_active <= 1'b0;
          end
        end else begin
          update_i <= update_i + 4'd1;
        end
      end
      if (pivot_start) begin
        pivot_j <= 3'd0;
        pivot_state <= PV_CLAMP;
        update_active <= 1'b1;
        update_j <= 3'd0;
        update_i <= 4'd1;
      end
      if (walk_start) begin
        recip_count <= 4'd0;
        update_count_done <= 4'd0;
        clamp_status_pivot <= 1'b0;
      end
    end
  end

  // Diagonal updates in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 8; e++) begin
        pending_d[e] <= 1'b0;
      end
    end else begin
      if (update_5) begin
        pending_d[update_index_5] <= 1'b0;
      end
      if (pivot_update) begin
        pending_d[pivot_update_index] <= 1'b1;
      end
      if (d_store_start) begin
        for (int e = 0; e < 8; e++) begin
          pending_d[e] <= 1'b1;
        end
      end
      if (scalar_store_d) begin
        pending_d[list_user] <= 1'b0;
      end
    end
  end

  assign d_port_busy = update_5;

  // Pivot recurrence: from the reciprocal of D_j to that of D_(j+1) takes at
  // most 14 cycles whenever q_(j+1,j) was ready when r16_j came back
  logic [5:0] recurrence_cycles;
  logic       recurrence_waited;

  always_ff @(posedge clk) begin
    if (rst | pivot_start) begin
      recurrence_cycles <= '0;
      recurrence_waited <= 1'b1;
    end else begin
      if (pivot_fire) begin
        recurrence_cycles <= 6'd1;
        recurrence_waited <= 1'b0;
      end else if (recurrence_cycles != 6'd63) begin
        recurrence_cycles <= recurrence_cycles + 6'd1;
      end
      if (update_active & (update_i == 4'(update_j) + 4'd1) & update_r16_ready & ~pivot_update) begin
        recurrence_waited <= 1'b1;
      end
    end
  end

  // pivot_j one-hot, for the D read of the clamp
  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_pick <= 8'd1;
    end else if (pivot_start) begin
      pivot_pick <= 8'd1;
    end else if ((pivot_state == PV_WAIT) & pivot_recip_done) begin
      pivot_pick <= {pivot_pick[6:0], pivot_pick[7]};
    end
  end

  always_ff @(posedge clk) begin
    if (~rst & ((pivot_state == PV_CLAMP) | (pivot_state == PV_WAIT))) begin
      assert (pivot_pick == 8'(1) << pivot_j)
        else $error("one-hot pivot %b differs from pivot %0d", pivot_pick, pivot_j);
    end
  end

  always_ff @(posedge clk) begin
    if (~rst & pivot_fire & (pivot_j != 3'd0) & ~recurrence_waited) begin
      assert (recurrence_cycles <= 6'd14)
        else $error("pivot recurrence took %0d cycles", recurrence_cycles);
    end
  end

  // ---------------------------------------------------------------------
  // While the scalar unit sums the power of a bisection step, A and the
  // diagonal of Y are loaded for the next SOLVE. The diagonal of Y holds B
  // until POWER has chosen its reading, so that load is held until then, and
  // a power read from T loads A again after its sweeps.

  typedef enum logic [2:0] {
    PREP_IDLE,
    PREP_LOADA,
    PREP_YDIAG,
    PREP_DONE
  } prep_t;

  prep_t prep_state;
  logic  prep_start;
  logic  prep_sweep;
  logic  prep_busy;
  logic  prep_clear;
  logic  prep_release;
  sweep_t prep_kind;

  assign prep_busy = (prep_state == PREP_LOADA) | ((prep_state == PREP_YDIAG) & prep_release);
  // after the POWER sweeps have issued: no shared entry. A copy sets the lane
  // delay to zero, so it waits for the bound's terms to leave the delay line.
  assign prep_sweep = prep_busy & ~sweep_issuing & ~shared_1.active & ~shared_2.active & ~sweep_start_main
                    & ((sweep_delay == 3'd0) | (pending == 10'd0));

  always_comb begin
    case (prep_state)
      PREP_YDIAG: prep_kind = SWEEP_YDIAG;
      default: prep_kind = SWEEP_LOADA;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_state <= PREP_IDLE;
    end else if (prep_start) begin
      prep_state <= PREP_LOADA;
    end else begin
      case (prep_state)
        PREP_LOADA: if (prep_sweep) prep_state <= PREP_YDIAG;
        PREP_YDIAG: if (prep_sweep) prep_state <= PREP_DONE;
        PREP_DONE: if (walk_start | prep_clear) prep_state <= PREP_IDLE;
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // Program state machine

  typedef enum logic [6:0] {
    IDLE,
    LOAD_CONFIG,
    GRAM_LOAD,
    GRAM_STREAM,
    GRAM_COPY,
    GRAM_DONE,
    ZF_SETUP,
    ZF_SOLVE,
    ZF_POWER,
    ZF_SIGN,
    ZF_BOUND,
    ZF_CHECK,
    ZF_VALUES,
    ZF_STEP,
    ZF_DECIDE,
    ZF_MOVE,
    ZF_BETA_READ,
    ZF_BETA,
    ZF_FALLBACK,
    IT_T,
    IT_Q,
    IT_Z,
    IT_USER,
    IT_MAX,
    IT_ON,
    IT_OFF,
    IT_W,
    IT_MU_HI,
    IT_MID,
    IT_POWER,
    IT_DECIDE,
    IT_NEXT_STEP,
    IT_HI,
    IT_POWER_HI,
    IT_LOAD_BEST,
    FINAL_T,
    FINAL_NV,
    FINAL_MARGIN,
    FINAL_EXPONENTS,
    OUT_WAIT,
    OUT_SWEEP,
    OUT_POST,
    SOLVE_LOADA,
    SOLVE_YDIAG,
    SOLVE_D,
    SOLVE_FACTOR,
    POWER_P1,
    POWER_Q,
    POWER_INIT,
    POWER_BOUND,
    POWER_CHOICE,
    POWER_HOLD,
    POWER_T,
    POWER_NV,
    POWER_SUM
  } state_t;


  state_t      state;
  state_t      solve_return;
  state_t      power_return;
  logic        entered;
  logic [3:0]  iteration;
  logic [3:0]  step_count;
  logic [3:0]  user;
  logic [34:0] gain_max;
  logic [34:0] gain_floor;
  logic        move_high;
  logic        post_id;
  logic [1:0]  release_id;
  logic        step_kept;
  logic        hi_step;
  logic        p0_negative;
  logic [34:0] margin_best;
  logic [34:0] fallback_power;
  logic        fallback_armed;
  logic        fallback_search;
  logic        beta_wait;
  logic        beta_capture;

  // B of a bisection SOLVE goes to the free half of iter SRAM 1 as back
  // substitution writes it, so a feasible step only flips the half that
  // holds the best B. An entry per column waits for the port, in column order.
  // The zero-forcing B goes straight to the best half, one column a cycle,
  // since it is the fallback of the first iteration.
  logic        save_enable;
  logic        save_valid [8];
  logic [2:0]  save_row [8];
  logic [39:0] save_data [8];
  logic [2:0]  save_column;
  logic        save_write;
  logic        save_busy;

  always_comb begin
    save_busy = 1'b0;
    for (int c = 0; c < 8; c++) begin
      save_busy = save_busy | save_valid[c];
    end
  end

  assign save_write = save_valid[save_column] & ~shared_g.iter_read[1] & ~copy_iter_write[1];

  always_ff @(posedge clk) begin
    logic [4:0] column;
    if (rst) begin
      save_enable <= 1'b0;
      save_area <= 1'b0;
      save_column <= 3'd0;
      for (int c = 0; c < 8; c++) begin
        save_valid[c] <= 1'b0;
      end
    end else begin
      if (walk_start) begin
        save_enable <= (solve_return == IT_POWER) | (solve_return == IT_POWER_HI);
        save_area <= ~best_area;
        save_column <= 3'd0;
      end else if ((state == ZF_BETA) & ~entered) begin
        save_enable <= 1'b1;
        save_area <= best_area;
        save_column <= 3'd0;
      end else if (save_write) begin
        save_column <= save_column + 3'd1;
      end
      if (save_write) begin
        save_valid[save_column] <= 1'b0;
      end
      for (int l = 0; l < LANES; l++) begin
        column = 5'(32'(result_tag[l][1:0]) * LANES + l);
        if (save_enable & result_own[l] & (result_kind[l] == TAG_Y_OWN) & result_tag[l][7]) begin
          assert (~save_valid[column[2:0]] | (save_write & (save_column == column[2:0])))
            else $error("saved B entry of column %0d overwritten", column);
          save_valid[column[2:0]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [4:0] column;
    for (int l = 0; l < LANES; l++) begin
      column = 5'(32'(result_tag[l][1:0]) * LANES + l);
      if (result_own[l] & (result_kind[l] == TAG_Y_OWN) & result_tag[l][7]) begin
        save_row[column[2:0]] <= result_tag[l][4:2];
        save_data[column[2:0]] <= result_data[l];
      end
    end
  end

  // One-cycle start of an engine in the first cycle of a state
  always_comb begin
    sweep_start = 1'b0;
    sweep_start_kind = SWEEP_GRAM;
    sweep_start_pivot = walk_pivot;
    sweep_start_row = walk_row;
    sweep_start_outer_first = 6'(walk_pivot) + 6'd1;
    sweep_start_outer_last = 6'(walk_pivot) + 6'd1;
    sweep_start_group = 7'd0;
    for (int l = 0; l < LANES; l++) begin
      sweep_start_column[l] = 5'(l);
    end
    list_start = 1'b0;
    list_start_address = LIST_CONFIG;
    step_at_start = list_step(LIST_CONFIG);
    list_user_start = user[2:0];
    if (~entered) begin
      case (state)
        LOAD_CONFIG: begin
          list_start = 1'b1;
          list_start_address = LIST_CONFIG;
          step_at_start = list_step(LIST_CONFIG);
        end
        GRAM_LOAD: begin
          sweep_start = 1'b1;
          sweep_start_kind = SWEEP_ROWLOAD;
        end
        GRAM_STREAM: begin
          sweep_start = 1'b1;
          sweep_start_kind = SWEEP_GRAM;
        end
        GRAM_COPY: begin
          sweep_start = 1'b1;
          sweep_start_kind = SWEEP_GCOPY;
        end
        ZF_SETUP: begin
          list_start = 1'b1;
          list_start_address = (user == 4'd8) ? LIST_MU_VALUE : LIST_DELTA_ONE;
          step_at_start = (user == 4'd8) ? list_step(LIST_MU_VALUE) : list_step(LIST_DELTA_ONE);
        end
        ZF_MOVE: begin
          list_start = 1'b1;
          if (step_count == config_steps) begin
            list_start_address = move_high ? LIST_HI_MID : LIST_LO_MID;
            step_at_start = move_high ? list_step(LIST_HI_MID) : list_step(LIST_LO_MID);
          end else begin
            list_start_address = move_high ? LIST_ZF_NEXT_HI : LIST_ZF_NEXT_LO;
            step_at_start = move_high ? list_step(LIST_ZF_NEXT_HI) : list_step(LIST_ZF_NEXT_LO);
          end
        end
        ZF_VALUES: begin
          list_start = 1'b1;
          list_start_address = LIST_ZF_SETUP;
          step_at_start = list_step(LIST_ZF_SETUP);
        end
        ZF_STEP: begin
          list_start = 1'b1;
          list_start_address = LIST_ZF_FIRST;
          step_at_start = list_step(LIST_ZF_FIRST);
        end
        ZF_BOUND: begin
          list_start = p0_negative;
          list_start_address = LIST_ZF_ZERO;
          step_at_start = list_step(LIST_ZF_ZERO);
        end
        ZF_BETA: begin
          sweep_start = 1'b1;
          sweep_start_kind = SWEEP_BETA;
          list_start = ~p0_negative & ~fallback_search;
          list_start_address = LIST_ZF_KEEP;
          step_at_start = list_step(LIST_ZF_KEEP);
        end
        ZF_FALLBACK: begin
          list_start = 1'b1;
          list_start_address = LIST_FALLBACK;
          step_at_start = list_step(LIST_FALLBACK);
        end
        IT_T, FINAL_T, POWER_T: begin
          sweep_start = 1'b1;
          sweep_start_kind = SWEEP_T;
          // 1/P, again each iteration since POWER takes its register
          list_start = state == IT_T;
          list_start_address = LIST_RECIP_P;
          step_at_start = list_step(LIST_RECIP_P);
        end
        IT_Q: begin
          sweep_start = 1'b1;
          sweep_start_kind = SWEEP_Q;
        end
        IT_Z: begin
          sweep_start = 1'b1;
          sweep_start_kind = SWEEP_Z;
        end
        IT_USER: begin
          list_start = 1'b1;
          list_start_address = LIST_USER;
          step_at_start = list_step(LIST_USER);
          list_user_start = 3'd0;
        end
        IT_OFF: begin
          list_start = (user < 4'd8) & user_live[user[2:0]] & ~user_on[user[2:0]];
          list_start_address = LIST_OFF;
          step_at_start = list_step(LIST_OFF);
        end
        IT_W: begin
          list_start = 1'b1;
          list_start_address = LIST_W_INIT;
          step_at_start = list_step(LIST_W_INIT);
          list_user_start = 3'd0;
        end
        IT_MU_HI: begin
          list_start = 1'b1;
          list_start_address = LIST_MU_HI;
          step_at_start = list_step(LIST_MU_HI);
          list_user_start = 3'd0;
        end
        IT_HI: begin
          list_start = 1'b1;
          list_start_address = LIST_HI_STEP;
          step_at_start = list_step(LIST_HI_STEP);
        end
        FINAL_MARGIN: begin
          list_start = 1'b1;
          list_start_address = LIST_FINAL;
          step_at_start = list_step(LIST_FINAL);
          list_user_start = 3'd0;
        end
        IT_MID: begin
          list_start = 1'b1;
          list_start_address = LIST_MID;
          step_at_start = list_step(LIST_MID);
          list_user_start = 3'd0;
        end
        IT_NEXT_STEP: begin
          list_start = (step_count != config_steps) & ~hi_step;
          list_start_address = move_high ? LIST_HI_NEXT : LIST_LO_NEXT;
          step_at_start = move_high ? list_step(LIST_HI_NEXT) : list_step(LIST_LO_NEXT);
          list_user_start = 3'd0;
        end
        IT_LOAD_BEST: begin
          sweep_start = 1'b1;
          sweep_start_kind = SWEEP_BLOAD;
        end
        FINAL_NV, POWER_NV: begin
          sweep_start = 1'b1;
          sweep_start_kind = SWEEP_NV;
        end
        OUT_SWEEP: begin
          sweep_start = 1'b1;
          sweep_start_kind = SWEEP_OUT;
        end
        SOLVE_LOADA: begin
          sweep_start = prep_state != PREP_DONE;
          sweep_start_kind = SWEEP_LOADA;
          // D of every user while A and Y load; a bisection midpoint came with its D
          list_start = solve_return != IT_POWER;
          list_start_address = LIST_D_ALL;
          step_at_start = list_step(LIST_D_ALL);
          list_user_start = 3'd0;
        end
        SOLVE_YDIAG: begin
          sweep_start = 1'b1;
          sweep_start_kind = SWEEP_YDIAG;
        end
        POWER_P1: begin
          sweep_start = 1'b1;
          sweep_start_kind = SWEEP_P1;
        end
        POWER_Q: begin
          sweep_start = 1'b1;
          sweep_start_kind = SWEEP_POWQ;
          list_start = 1'b1;
          list_start_address = LIST_POWER_ALL;
          step_at_start = list_step(LIST_POWER_ALL);
          list_user_start = 3'd7;
        end
        POWER_BOUND: begin
          sweep_start = 1'b1;
          sweep_start_kind = SWEEP_BOUND;
        end
        POWER_SUM: begin
          list_start = 1'b1;
          list_start_address = LIST_POWER_T;
          step_at_start = list_step(LIST_POWER_T);
          list_user_start = 3'd0;
        end
        default: begin
        end
      endcase
    end
    sweep_start_main = sweep_start;
    if (prep_sweep) begin
      sweep_start = 1'b1;
      sweep_start_kind = prep_kind;
    end
    if (walk_sweep & walk_can_start) begin
      sweep_start = 1'b1;
      sweep_start_kind = walk_kind;
      sweep_start_pivot = walk_kind_pivot;
      sweep_start_outer_first = walk_outer_first;
      sweep_start_outer_last = walk_outer_last;
      sweep_start_group = walk_first_group;
      sweep_start_column = walk_first_column;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst & sweep_start) begin
      assert (sweep_start_group == first_group_of(sweep_start_kind, start_outer, sweep_start_pivot))
        else $error("sweep %0d starts at group %0d", sweep_start_kind, sweep_start_group);
    end
  end

  // Read address of the state machine for the next cycle. It follows the
  // state a cycle late, so a state that reads in its first cycle shares its
  // address with the state before it, and the gain loops address the next
  // user.
  always_comb begin
    case (state)
      ZF_STEP, ZF_DECIDE, POWER_INIT: fsm_read_a_next = REG_T0;
      ZF_MOVE: fsm_read_a_next = (step_count == config_steps) ? REG_LO : REG_T0;
      ZF_BETA_READ: fsm_read_a_next = REG_LO;
      IT_USER: fsm_read_a_next = REG_G;
      IT_MAX, IT_ON: fsm_read_a_next = user_register(REG_G, 1'b1, user[2:0] + 3'd1);
      FINAL_MARGIN: fsm_read_a_next = REG_USER_MU;
      FINAL_EXPONENTS: fsm_read_a_next = user_register(REG_USER_MU, 1'b1, user[2:0] + 3'd1);
      default: fsm_read_a_next = REG_T1;
    endcase
    case (state)
      POWER_INIT: fsm_read_b_next = REG_T1;
      POWER_CHOICE, POWER_SUM: fsm_read_b_next = REG_LIMIT;
      IT_DECIDE: fsm_read_b_next = entered ? REG_MARGIN : REG_LIMIT;
      default: fsm_read_b_next = REG_P;
    endcase
  end

  // The state machine reads these only with entered set, and it starts its
  // own engines only in the first cycle of a state, so its starts are left
  // out here. That keeps the start decode off every state transition.
  logic engines_idle;
  logic sweeps_idle;
  logic sweeps_issued;
  logic walk_sweep_start;
  logic prep_sweep_start;
  assign walk_sweep_start = walk_sweep & walk_can_start;
  assign prep_sweep_start = prep_busy & ~sweep_issuing & ~shared_1.active & ~shared_2.active;
  assign engines_idle = sweep_done & list_done & ~walk_sweep_start & ~prep_busy & ~save_busy;
  assign sweeps_idle = sweep_done & ~walk_sweep_start & ~prep_busy & ~save_busy;
  assign sweeps_issued = ~sweep_issuing & ~shared_1.active & ~shared_2.active & ~walk_sweep_start & ~prep_busy;

  // Scalar reads of the cycle before. The decision states compare these
  // instead of the live reads, so the register file read and the compare
  // fall in different cycles. Each such state reads the same registers as
  // the cycle before it, which the assertion below holds.
  always_ff @(posedge clk) begin
    held_a <= scalar_read_data_a;
    held_b <= scalar_read_data_b;
    held_b_times16 <= sf_scale(scalar_read_data_b, 12'sd4);
    held_address_a <= scalar_read_addr_a;
  end

  always_ff @(posedge clk) begin
    if (~rst & ((state == POWER_CHOICE) | (state == ZF_DECIDE) | ((state == IT_DECIDE) & entered))) begin
      assert ((held_a == scalar_read_data_a) & (held_b == scalar_read_data_b))
        else $error("state %0d decides on scalar reads that changed since the cycle before", state);
    end
  end

  always_ff @(posedge clk) begin
    if (~rst & (state == ZF_BETA) & entered & engines_idle & ~fallback_search) begin
      assert ((held_address_a == REG_T1) & (held_a == scalar_read_data_a))
        else $error("fallback bound taken from a read other than the settled REG_T1");
    end
  end

  // The user-off threshold is scaled when the maximum is loaded, so the
  // compare of IT_ON starts from flops
  always_ff @(posedge clk) begin
    if (~rst & (state == IT_ON)) begin
      assert (gain_floor == sf_scale(gain_max, -12'sd16))
        else $error("user-off threshold is not 2^-16 of the largest gain");
    end
    if (~rst & ((state == IT_ON) | ((state == IT_MAX) & (user != 4'd0)))) begin
      assert (held_address_a == user_register(REG_G, 1'b1, user[2:0] - 3'd1))
        else $error("user %0d is decided on a read of register %0d", user - 4'd1, held_address_a);
    end
  end

  // POWER keeps p_I = p1 - mu p2 only for an unclamped SOLVE with R <= 16 p_I,
  // with R in T0 and p_I in T1 as the list leaves them
  logic power_from_t;
  logic power_feasible;

  assign power_from_t = clamp_status_pivot | ~sf_less_equal(held_a, held_b_times16);

  // Output exponent of the column read a cycle before
  logic [2:0] final_column;
  logic       final_empty;
  logic [5:0] final_exponent;

  assign final_column = user[2:0] - 3'd1;
  assign final_empty = (q_entries[final_column][23:0] == 24'd0) | q_entries[final_column][34];
  assign final_exponent = final_empty ? 6'h20 : output_exponent(held_a);

  always_ff @(posedge clk) begin
    if (~rst & (state == FINAL_EXPONENTS) & (user != 4'd0)) begin
      assert (held_address_a == user_register(REG_USER_MU, 1'b1, final_column))
        else $error("column %0d takes its exponent from register %0d", final_column, held_address_a);
    end
    if (~rst & (state == IT_NEXT_STEP) & ~entered & move_high) begin
      assert (scalar_read_addr_b == REG_MARGIN)
        else $error("kept step's margin read from register %0d", scalar_read_addr_b);
    end
  end

  // A step is feasible for 0 < p <= P - 2^-10 R, with p in T1 and the limit
  // in REG_LIMIT
  assign power_feasible = (held_a[23:0] != 24'd0) & ~held_a[34] & sf_less_equal(held_a, held_b);

  always_ff @(posedge clk) begin
    if (rst | (state == POWER_INIT)) begin
      prep_release <= 1'b0;
    end else if (((state == POWER_CHOICE) & ~power_from_t) | (state == POWER_SUM)) begin
      prep_release <= 1'b1;
    end
  end

  // p1 is in REG_T0 once the lanes wrote it, and the sum of the bound in REG_SIGMA
  always_ff @(posedge clk) begin
    if (rst | (sweep_start & (sweep_start_kind == SWEEP_POWQ))) begin
      power_p1_ready <= 1'b0;
      power_bound_ready <= 1'b0;
    end else begin
      if (wb_scalar & (wb_scalar_addr == REG_T0)) begin
        power_p1_ready <= 1'b1;
      end
      if (wb_scalar & (wb_scalar_addr == REG_SIGMA)) begin
        power_bound_ready <= 1'b1;
      end
    end
  end

  assign walk_start = ((state == SOLVE_YDIAG) | ((state == SOLVE_LOADA) & (prep_state == PREP_DONE))) & entered & sweeps_idle;
  assign prep_start = ((state == POWER_INIT) | (state == POWER_SUM)) & ~entered & (power_return == IT_DECIDE);
  assign prep_clear = state == IT_LOAD_BEST;
  assign pivot_start = (state == SOLVE_D) & entered & (list_done | (solve_return == IT_POWER));

  // Vector reads
  always_comb begin
    vector_onehot = copy_c_onehot;
    if (pivot_state == PV_CLAMP) begin
      vector_onehot = pivot_pick;
    end else if (list_active) begin
      vector_onehot = 8'(1) << list_user;
    end
  end

  // Register file writes of the sequencer: results split across lanes, the
  // pivot unit, scalar stores and the starting values
  always_comb begin
    write_q = wb_q;
    write_q_index = wb_q_index;
    write_q_data = wb_q_data;
    write_c = scalar_store_c;
    write_c_index = store_c_index[2];
    write_c_data = scalar_store_c_data;
    if ((state == ZF_SETUP) & (user < 4'd8)) begin
      write_c = 1'b1;
      write_c_index = user[2:0];
      write_c_data = CF_ONE;
    end
    write_d = update_5;
    write_d_index = update_index_5;
    write_d_data = update_d_5;
    if (scalar_store_d) begin
      write_d = 1'b1;
      write_d_index = list_user;
      write_d_data = ((step.store == STORE_D_ON) & ~user_on[list_user]) ? SF_ONE : scalar_read_data_a;
    end
    write_r = pivot_recip_done;
    write_r_index = pivot_j;
    write_r_data = pivot_cf;
    write_yj = pivot_fire;
    write_yj_index = {pivot_j[0], pivot_j};
    write_yj_data = vector_c_data;
    copy_l = walk_copy;
    copy_l_column = walk_pivot;
  end

  // Exponents of c for the scale of p1
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      c_exponent[k] <= c_exponent_next[k];
    end
  end

  // SRAM ports
  always_comb begin
    chan_read = shared_g.chan_read;
    chan_read_id = buffer_pointer;
    chan_addr = shared_g.chan_addr;
    iter_enable = shared_g.iter_read | copy_iter_write;
    iter_write = copy_iter_write;
    iter_addr[0] = copy_iter_write[0] ? copy_iter_addr[0] : shared_g.iter_addr0;
    iter_addr[1] = copy_iter_write[1] ? copy_iter_addr[1] : shared_g.iter_addr1;
    iter_write_data[0] = copy_iter_data[0];
    iter_write_data[1] = copy_iter_data[1];
    if (gram_store) begin
      iter_enable[0] = 1'b1;
      iter_write[0] = 1'b1;
      iter_addr[0] = {1'b1, gram_store_item};
      iter_write_data[0] = {24'd0, gram_store_entry};
    end
    if (save_write) begin
      iter_enable[1] = 1'b1;
      iter_write[1] = 1'b1;
      iter_addr[1] = {save_area, save_row[save_column], save_column};
      iter_write_data[1] = {24'd0, save_data[save_column]};
    end
    out_write = wb_out;
    out_write_id = out_pointer;
    out_addr = wb_out_tag[8:1];
    out_write_data = {wb_out_data, 32'd0};
    for (int l = 0; l < LANES; l++) begin
      if (wb_out_lane == 3'(l)) begin
        out_write_data[31:0] = out_even[l];
      end
    end
  end

  // One CF converter serves CF(beta) once per subband and c_k in the user
  // lists, since their uses never meet in a cycle. It takes the scalar
  // register reads one cycle late, then aligns and rounds in a cycle each,
  // so its result comes three cycles after the read. r16 has a real-only
  // converter of its own, so the pivot recurrence does not wait.
  always_ff @(posedge clk) begin
    pair_real <= scalar_read_data_a;
    pair_imag <= (state == ZF_BETA_READ) ? SF_ZERO : scalar_read_data_b;
  end

  always_ff @(posedge clk) begin
    pair_aligned <= cf_align(pair_real, pair_imag);
  end

  always_ff @(posedge clk) begin
    pair_cf <= cf_round(pair_aligned);
  end

  assign pivot_cf = cf_of_pair(pivot_recip_result, SF_ZERO);
  assign component_value = (list_active & (step.source == SOURCE_T_IM)) ? copy_read_data[31:16] : copy_read_data[15:0];

  // A write of a part of T_kk reads the plane in its first cycle and
  // converts the flopped entry in its second. Within a run of users the
  // plane already reads the next user's entry while one is written, so the
  // run takes one cycle a user after the first.
  assign component_step = list_active & (step.kind == STEP_WRITE)
                        & ((step.source == SOURCE_T_RE) | (step.source == SOURCE_T_IM));
  assign component_next = component_step & component_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      component_held <= 1'b0;
    end else begin
      component_held <= component_step & ~list_start & (~step_go | (step.each & (list_user != 3'd7)));
    end
  end

  always_ff @(posedge clk) begin
    if (~component_held | step_go) begin
      component_held_value <= component_value;
      component_held_exponent <= copy_read_data[39:32];
    end
  end

  assign component_sf = sf_of_component(component_held_value, component_held_exponent);

  // Header of the precoder packet
  always_comb begin
    out_header = {8'h03, subband_index, clamp_status, 1'b0, 48'd0};
    for (int jj = 0; jj < 8; jj++) begin
      out_header[6*jj +: 6] = column_exponent[jj];
    end
  end

  assign out_post_id = post_id;
  assign out_count = config_count;
  assign buffer_release_id = release_id;

  // SF of a Gram diagonal entry, from the copy of the cycle before
  logic        diagonal_capture;
  logic        diagonal_pending;
  logic [2:0]  diagonal_index;
  logic [15:0] diagonal_value;
  logic [7:0]  diagonal_exponent;
  logic [34:0] diagonal_sf;

  assign diagonal_capture = (state == GRAM_COPY) & copy_diagonal & shared_2.copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      diagonal_pending <= 1'b0;
    end else begin
      diagonal_pending <= diagonal_capture;
    end
  end

  always_ff @(posedge clk) begin
    diagonal_index <= copy_diagonal_index;
    diagonal_value <= component_value;
    diagonal_exponent <= copy_read_data[39:32];
  end

  assign diagonal_sf = sf_of_component(diagonal_value, diagonal_exponent);

  // The converted entry is held a cycle before its compare with the largest
  logic        diagonal_ready;
  logic [2:0]  diagonal_ready_index;
  logic [34:0] diagonal_ready_sf;

  always_ff @(posedge clk) begin
    if (rst) begin
      diagonal_ready <= 1'b0;
    end else begin
      diagonal_ready <= diagonal_pending;
    end
  end

  always_ff @(posedge clk) begin
    diagonal_ready_index <= diagonal_index;
    diagonal_ready_sf <= diagonal_sf;
  end

  // Zero-forcing start exponent: smallest b with 2^(2b) p0 >= P. Both
  // outcomes of the mantissa compare get their own subtraction from an
  // offset of P's exponent, so the compare only drives the last mux.
  logic signed [11:0] start_exponent;
  logic signed [11:0] start_low;
  logic signed [11:0] start_high;

  assign start_low = (12'($signed(config_power[33:24])) + 12'sd1) - 12'($signed(held_a[33:24]));
  assign start_high = (12'($signed(config_power[33:24])) + 12'sd2) - 12'($signed(held_a[33:24]));
  // The start exponent is formed from the held read of p0 and taken from a
  // flop, so ZF_CHECK acts in its third cycle
  logic signed [11:0] start_exponent_held;
  logic               p0_unusable;
  logic               check_ready;

  assign start_exponent = ((held_a[23:0] < config_power[23:0]) ? start_high : start_low) >>> 1;

  always_ff @(posedge clk) begin
    start_exponent_held <= start_exponent;
    p0_unusable <= (held_a[23:0] == 24'd0) | held_a[34];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_ready <= 1'b0;
    end else begin
      check_ready <= (state == ZF_CHECK) & entered & ~check_ready;
    end
  end

  // Loads of the broadcast constant. They never meet, so the bound's late
  // operand is given the last mux before the register.
  logic constant_one;

  assign constant_one = (state == ZF_CHECK) & check_ready & p0_unusable;

  always_ff @(posedge clk) begin
    if (~rst & bound_load) begin
      constant_cf <= bound_operand;
    end else if (~rst & constant_one) begin
      constant_cf <= CF_ONE;
    end else if (~rst & beta_capture) begin
      constant_cf <= pair_cf;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~(bound_load & constant_one) & ~(bound_load & beta_capture) & ~(constant_one & beta_capture))
        else $error("broadcast constant loaded from two sources at once");
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      entered <= 1'b0;
      beta_wait <= 1'b0;
      beta_capture <= 1'b0;
      buffer_pointer <= 2'd0;
      out_pointer <= 1'b0;
      buffer_release <= 1'b0;
      out_post <= 1'b0;
      post_id <= 1'b0;
      release_id <= 2'd0;
      solve_return <= IDLE;
      power_return <= IDLE;
      iteration <= 4'd0;
      step_count <= 4'd0;
      user <= 4'd0;
      user_on <= 8'hff;
      move_high <= 1'b0;
      best_area <= 1'b0;
      clamp_status <= 1'b0;
      sweep_pass <= 4'd0;
      step_kept <= 1'b0;
      hi_step <= 1'b0;
      p0_negative <= 1'b0;
      margin_best <= SF_ZERO;
      fallback_power <= SF_ZERO;
      fallback_armed <= 1'b0;
      fallback_search <= 1'b0;
    end else begin
      buffer_release <= 1'b0;
      out_post <= 1'b0;
      entered <= 1'b1;
      beta_capture <= 1'b0;
      case (state)
        IDLE: begin
          if (buffer_full[buffer_pointer]) begin
            subband_index <= buffer_index[6*buffer_pointer +: 6];
            channel_exponent <= 8'({3'd0, buffer_exponent[5*buffer_pointer +: 5]}) - 8'd16;
            {config_count, config_iterations, config_steps} <= buffer_config[78*buffer_pointer+64 +: 14];
            config_power <= {1'b0, 10'($signed(buffer_config[78*buffer_pointer+56 +: 8])), buffer_config[78*buffer_pointer+32 +: 24]};
            config_sigma2 <= {1'b0, 10'($signed(buffer_config[78*buffer_pointer+24 +: 8])), buffer_config[78*buffer_pointer +: 24]};
            clamp_status <= 1'b0;
            state <= LOAD_CONFIG;
            entered <= 1'b0;
          end
        end

        LOAD_CONFIG: begin
          if (entered & engines_idle) begin
            sweep_pass <= 4'd0;
            state <= GRAM_LOAD;
            entered <= 1'b0;
          end
        end

        // Gram: rows 2p and 2p+1 are buffered, every later row streams past
        GRAM_LOAD: begin
          if (entered & engines_idle) begin
            state <= GRAM_STREAM;
            entered <= 1'b0;
          end
        end

        GRAM_STREAM: begin
          if (entered & engines_idle) begin
            entered <= 1'b0;
            if (sweep_pass == 4'd3) begin
              gram_max <= SF_ZERO;
              state <= GRAM_COPY;
            end else begin
              sweep_pass <= sweep_pass + 4'd1;
              state <= GRAM_LOAD;
            end
          end
        end

        // A diagonal entry is converted one cycle after its copy and compared in the next
        GRAM_COPY: begin
          if (entered & engines_idle & ~diagonal_capture & ~diagonal_pending) begin
            state <= GRAM_DONE;
          end
        end

        GRAM_DONE: begin
          pivot_floor <= sf_scale(gram_max, -12'sd24);
          fsm_value <= sf_scale(gram_max, -12'sd14);
          user_on <= 8'hff;
          user <= 4'd0;
          state <= ZF_SETUP;
          entered <= 1'b0;
        end

        // Zero-forcing start: every user on, Delta = 1, c = 1, mu = eps
        ZF_SETUP: begin
          if (entered & engines_idle) begin
            entered <= 1'b0;
            if (user == 4'd8) begin
              state <= ZF_SOLVE;
            end else begin
              user <= user + 4'd1;
            end
          end
        end

        ZF_SOLVE: begin
          solve_return <= ZF_POWER;
          state <= SOLVE_LOADA;
          entered <= 1'b0;
        end

        ZF_POWER: begin
          power_return <= ZF_SIGN;
          state <= POWER_Q;
          entered <= 1'b0;
        end

        // p0 in REG_T1. A p0 that is not positive is a numerical failure,
        // and the search then runs on 2^-10 R alone.
        ZF_SIGN: begin
          if (entered) begin
            p0_negative <= (held_a[23:0] == 24'd0) | held_a[34];
            if ((held_a[23:0] == 24'd0) | held_a[34]) begin
              clamp_status <= 1'b1;
            end
            state <= ZF_BOUND;
            entered <= 1'b0;
          end
        end

        ZF_BOUND: begin
          if (entered & engines_idle) begin
            state <= ZF_CHECK;
            entered <= 1'b0;
          end
        end

        // The scale search on REG_T1, which reads zero only for a zero B0
        // or channel
        ZF_CHECK: begin
          if (check_ready) begin
            entered <= 1'b0;
            if (p0_unusable) begin
              clamp_status <= 1'b1;
              state <= ZF_BETA;
            end else begin
              fsm_value <= sf_scale(SF_ONE, start_exponent_held - 12'sd1);
              fsm_value_hi <= sf_scale(SF_ONE, start_exponent_held);
              step_count <= 4'd0;
              state <= ZF_VALUES;
            end
          end
        end

        ZF_VALUES: begin
          if (entered & engines_idle) begin
            state <= ZF_STEP;
            entered <= 1'b0;
          end
        end

        ZF_STEP: begin
          if (entered & engines_idle) begin
            state <= ZF_DECIDE;
            entered <= 1'b0;
          end
        end

        // SMUL(SMUL(mid, mid), p0) <= P moves lo up
        ZF_DECIDE: begin
          move_high <= ~sf_less_equal(held_a, held_b);
          step_count <= step_count + 4'd1;
          state <= ZF_MOVE;
          entered <= 1'b0;
        end

        // The move list also forms the next step, so the decision follows it
        ZF_MOVE: begin
          if (entered & engines_idle) begin
            state <= (step_count == config_steps) ? ZF_BETA_READ : ZF_DECIDE;
            entered <= 1'b0;
          end
        end

        // lo is read in the first cycle and converted in the next three.
        // CF(beta) lands in the first cycle of ZF_BETA, two cycles before
        // its sweep reads it.
        ZF_BETA_READ: begin
          if (entered) begin
            beta_wait <= 1'b0;
            if (~beta_wait) begin
              beta_capture <= 1'b1;
              state <= ZF_BETA;
              entered <= 1'b0;
            end
          end else begin
            beta_wait <= 1'b1;
          end
        end

        // A B sent from this scale has beta^2 (p0 + 2^-10 R) at most P, so
        // P is its margin. The start from p0 alone keeps that bound for the
        // fallback of the first iteration.
        ZF_BETA: begin
          if (entered & engines_idle) begin
            margin_best <= config_power;
            entered <= 1'b0;
            if (fallback_search) begin
              fallback_search <= 1'b0;
              if (config_iterations == 4'd1) begin
                state <= FINAL_T;
              end else begin
                iteration <= 4'd1;
                state <= IT_T;
              end
            end else begin
              fallback_power <= held_a;
              fallback_armed <= ~p0_negative;
              iteration <= 4'd0;
              state <= IT_T;
            end
          end
        end

        // The first iteration kept nothing: scale its start on the bound
        ZF_FALLBACK: begin
          if (entered & engines_idle) begin
            state <= ZF_CHECK;
            entered <= 1'b0;
          end
        end

        // Iterations

        IT_T: begin
          if (entered & engines_idle) begin
            state <= IT_Q;
            entered <= 1'b0;
          end
        end

        IT_Q: begin
          if (entered & engines_idle) begin
            state <= IT_Z;
            entered <= 1'b0;
          end
        end

        IT_Z: begin
          if (entered & engines_idle) begin
            user <= 4'd0;
            state <= IT_USER;
            entered <= 1'b0;
          end
        end

        IT_USER: begin
          if (entered & engines_idle) begin
            entered <= 1'b0;
            user <= 4'd0;
            state <= IT_MAX;
          end
        end

        // Every g_k is zero or positive, so the first user loads the
        // maximum outright instead of comparing against a cleared register.
        // Each gain is compared a cycle after its read, from the held read.
        // The last compare reads g_0 again, which is the first cycle of
        // IT_ON, so IT_ON starts at user 1.
        IT_MAX: begin
          if ((user == 4'd1) | ((user != 4'd0) & ~sf_less_equal(held_a, gain_max))) begin
            gain_max <= held_a;
            gain_floor <= sf_scale(held_a, -12'sd16);
          end
          if (user == 4'd8) begin
            user <= 4'd1;
            state <= IT_ON;
          end else begin
            user <= user + 4'd1;
          end
        end

        // Each user is decided a cycle after its gain is read, from the
        // held read, so the loop runs to user 8
        IT_ON: begin
          user_on[user[2:0] - 3'd1] <= user_live[user[2:0] - 3'd1] & sf_less_equal(gain_floor, held_a);
          if (user == 4'd8) begin
            user <= 4'd0;
            state <= IT_OFF;
            entered <= 1'b0;
          end else begin
            user <= user + 4'd1;
          end
        end

        // Users that are live but below the threshold; the state is passed in
        // its first cycle when there are none
        IT_OFF: begin
          if (~entered & ((user_live & ~user_on) == 8'h00)) begin
            entered <= 1'b0;
            state <= IT_W;
          end else if (entered & engines_idle) begin
            entered <= 1'b0;
            if (user == 4'd7) begin
              state <= IT_W;
            end else begin
              user <= user + 4'd1;
            end
          end
        end

        IT_W: begin
          if (entered & engines_idle) begin
            entered <= 1'b0;
            state <= IT_MU_HI;
          end
        end

        // mu_hi, and D of the first midpoint and of mu_hi. The bisection
        // starts from the B of the iteration before, which the best half holds.
        IT_MU_HI: begin
          if (entered & engines_idle) begin
            step_count <= 4'd0;
            step_kept <= 1'b0;
            hi_step <= 1'b0;
            state <= IT_MID;
            entered <= 1'b0;
          end
        end

        IT_MID: begin
          if (entered & sweeps_idle) begin
            solve_return <= IT_POWER;
            state <= SOLVE_LOADA;
            entered <= 1'b0;
          end
        end

        IT_POWER: begin
          power_return <= IT_DECIDE;
          state <= POWER_Q;
          entered <= 1'b0;
        end

        // POWER_CHOICE before this state reads other registers, so the
        // decision waits a cycle for the reads of T1 and P to be held
        IT_DECIDE: begin
          if (entered) begin
            move_high <= power_feasible;
            step_count <= step_count + 4'd1;
            if (power_feasible) begin
              best_area <= ~best_area;
              step_kept <= 1'b1;
            end
            state <= IT_NEXT_STEP;
            entered <= 1'b0;
          end
        end

        // A kept step's margin is read in the first cycle
        IT_NEXT_STEP: begin
          if (~entered & move_high) begin
            margin_best <= scalar_read_data_b;
          end
          if (entered & sweeps_idle) begin
            entered <= 1'b0;
            solve_return <= IT_POWER;
            if (hi_step | ((step_count == config_steps) & step_kept)) begin
              state <= IT_LOAD_BEST;
            end else if (step_count == config_steps) begin
              state <= IT_HI;
            end else begin
              state <= SOLVE_LOADA;
            end
          end
        end

        // No step was kept: SOLVE(mu_hi), kept only if its power reads feasible
        IT_HI: begin
          if (entered & engines_idle) begin
            hi_step <= 1'b1;
            solve_return <= IT_POWER_HI;
            state <= SOLVE_LOADA;
            entered <= 1'b0;
          end
        end

        IT_POWER_HI: begin
          power_return <= IT_DECIDE;
          state <= POWER_Q;
          entered <= 1'b0;
        end

        IT_LOAD_BEST: begin
          if (entered & engines_idle) begin
            entered <= 1'b0;
            fallback_armed <= 1'b0;
            if (fallback_armed & ~step_kept) begin
              fsm_value <= fallback_power;
              fallback_search <= 1'b1;
              state <= ZF_FALLBACK;
            end else if (iteration + 4'd1 == config_iterations) begin
              state <= FINAL_T;
            end else begin
              iteration <= iteration + 4'd1;
              state <= IT_T;
            end
          end
        end

        // Final T, column norms and output exponents
        FINAL_T: begin
          if (entered & engines_idle) begin
            state <= FINAL_NV;
            entered <= 1'b0;
          end
        end

        FINAL_NV: begin
          if (entered & engines_idle) begin
            fsm_value <= margin_best;
            state <= FINAL_MARGIN;
            entered <= 1'b0;
          end
        end

        // Column norms plus the margin of the kept B, one user register each
        FINAL_MARGIN: begin
          if (entered & engines_idle) begin
            user <= 4'd0;
            state <= FINAL_EXPONENTS;
            entered <= 1'b0;
          end
        end

        // One column exponent a cycle, from the held read of the column norm
        // with its margin. A column with no positive norm is sent at -32, and
        // a user that is on there saturates.
        FINAL_EXPONENTS: begin
          if (user != 4'd0) begin
            column_exponent[final_column] <= final_exponent;
            if (final_empty & (c_exponent[final_column] != -8'sd128)) begin
              clamp_status <= 1'b1;
            end
          end
          if (user == 4'd8) begin
            state <= OUT_WAIT;
          end else begin
            user <= user + 4'd1;
          end
        end

        OUT_WAIT: begin
          if (out_free[out_pointer]) begin
            state <= OUT_SWEEP;
            entered <= 1'b0;
          end
        end

        OUT_SWEEP: begin
          if (entered & engines_idle) begin
            state <= OUT_POST;
          end
        end

        OUT_POST: begin
          out_post <= 1'b1;
          buffer_release <= 1'b1;
          post_id <= out_pointer;
          release_id <= buffer_pointer;
          out_pointer <= ~out_pointer;
          buffer_pointer <= buffer_pointer + 2'd1;
          state <= IDLE;
        end

        // SOLVE: form A, factor with the forward pass, back substitution.
        // The sweep list starts once A and Y are loaded, and the pivot
        // process once every D is formed.
        SOLVE_LOADA: begin
          if (entered & sweeps_idle) begin
            user <= 4'd0;
            state <= (prep_state == PREP_DONE) ? SOLVE_D : SOLVE_YDIAG;
            entered <= 1'b0;
          end
        end

        SOLVE_YDIAG: begin
          if (entered & sweeps_idle) begin
            user <= 4'd0;
            state <= SOLVE_D;
            entered <= 1'b0;
          end
        end

        SOLVE_D: begin
          if (entered & (list_done | (solve_return == IT_POWER))) begin
            entered <= 1'b0;
            state <= SOLVE_FACTOR;
          end
        end

        SOLVE_FACTOR: begin
          if (entered & (walk_state == WALK_DONE) & (pivot_state == PV_DONE) & ~update_active & sweep_done
              & ~walk_sweep_start & ~prep_sweep_start & list_done) begin
            clamp_status <= clamp_status | clamp_status_pivot;
            state <= solve_return;
            entered <= 1'b0;
          end
        end

        // POWER(B, mu): q_k to the q vector, p1 to REG_T0 and the bound's
        // dot product to REG_SIGMA, while the power list forms p_I in REG_T1
        // and R in REG_T0. The first two sweeps follow one another as soon
        // as they have issued.
        POWER_Q: begin
          if (entered & sweeps_issued) begin
            state <= POWER_P1;
            entered <= 1'b0;
          end
        end

        // The bound waits for every q_k and for the lanes to empty, since it
        // runs with the delay line on
        POWER_P1: begin
          if (entered & sweep_done & (q_ready == 8'hff)) begin
            state <= POWER_BOUND;
            entered <= 1'b0;
          end
        end

        POWER_BOUND: begin
          if (entered & sweeps_issued) begin
            state <= POWER_INIT;
            entered <= 1'b0;
          end
        end

        POWER_INIT: begin
          if (entered & list_done) begin
            state <= POWER_CHOICE;
            entered <= 1'b0;
          end
        end

        POWER_CHOICE: begin
          state <= power_from_t ? POWER_HOLD : power_return;
          entered <= 1'b0;
        end

        // Power from T = G B over the A plane, once the load of A is through,
        // then the column norms
        POWER_HOLD: begin
          if (entered & engines_idle) begin
            state <= POWER_T;
            entered <= 1'b0;
          end
        end

        POWER_T: begin
          if (entered & engines_idle) begin
            state <= POWER_NV;
            entered <= 1'b0;
          end
        end

        POWER_NV: begin
          if (entered & engines_idle) begin
            state <= POWER_SUM;
            entered <= 1'b0;
          end
        end

        POWER_SUM: begin
          if (entered & list_done) begin
            state <= power_return;
            entered <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
      if (diagonal_ready) begin
        gram_diagonal[diagonal_ready_index] <= diagonal_ready_sf;
        if (~sf_less_equal(diagonal_ready_sf, gram_max)) begin
          gram_max <= diagonal_ready_sf;
        end
      end
    end
  end

  // c and CF(beta) reads against their conversions
  always_ff @(posedge clk) begin
    if (~rst & store_c[2]) begin
      assert (~sweep_issuing & ~shared_1.active & ~shared_2.active & ~bulk_active & ~pivot_fire)
        else $error("c read while its conversion is in flight");
    end
    if (~rst & beta_capture) begin
      assert (~shared_1.active & ~shared_2.active)
        else $error("CF(beta) read before it is written");
    end
  end

endmodule
