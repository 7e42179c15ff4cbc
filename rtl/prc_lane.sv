// Complex MAC lane. Every cycle it takes one term of a dot product: a product
// of two CF operands (conjugate and negate controls) and, on the first term, an
// optional CF initial term. Terms are aligned to the largest term scale E of
// their dot product, so the products of a long dot product wait in a delay line
// until E is known, and the accumulator itself only adds. The finished sum is
// narrowed to CF, SF or an output sample in two stages after the accumulator.
module prc_lane #(
  parameter int TAG_BITS = 12
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                issue_valid,
  input  logic                issue_first,
  input  logic                issue_last,
  input  logic                issue_product,
  input  logic                issue_initial,
  input  logic                issue_pair,
  input  logic                issue_negate,
  input  logic                issue_conj_a,
  input  logic                issue_conj_b,
  input  logic                issue_uniform,
  input  logic                issue_scale_given,
  input  logic                issue_scale_live,
  input  logic [9:0]          issue_scale,
  input  logic [1:0]          issue_format,
  input  logic [5:0]          issue_sample_exponent,
  input  logic [TAG_BITS-1:0] issue_tag,
  input  logic [2:0]          issue_delay,
  input  logic [39:0]         operand_a,
  input  logic [39:0]         operand_b,
  input  logic [39:0]         operand_initial,

  input  logic [39:0]         neighbour_re,
  input  logic [39:0]         neighbour_im,
  output logic [39:0]         accumulator_re,
  output logic [39:0]         accumulator_im,

  output logic                result_valid,
  output logic [39:0]         result_data,
  output logic [TAG_BITS-1:0] result_tag,
  input  logic                result_taken
);

  localparam logic [1:0] FORMAT_CF = 2'd0;
  localparam logic [1:0] FORMAT_SF = 2'd1;
  localparam logic [1:0] FORMAT_SAMPLE = 2'd2;
  localparam int DELAY_STAGES = 6;
  localparam int QUEUE_DEPTH = 8;

  // Radix-4 Booth product of two signed 16-bit values: eight rows of 0, +-a
  // or +-2a, so synthesis builds half the adder tree of a plain multiply.
  // Stage 1 sums the rows in two halves, rows 0 to 3 and rows 4 to 7, and
  // stage 2 adds the halves. Every half fits in 32 bits. A negative row is
  // inverted and its +1 joins the sum as one more operand, and a negated
  // product only flips the sign of every row.
  function automatic logic signed [31:0] booth_half(input logic signed [15:0] a, input logic signed [15:0] b,
                                                    input int half, input logic negate);
    logic [2:0]         digit;
    logic               negative;
    logic signed [31:0] magnitude;
    logic signed [31:0] rows [4];
    logic [31:0]        carries;
    carries = '0;
    for (int r = 0; r < 4; r++) begin
      int k;
      k = 4 * half + r;
      digit = (k == 0) ? {b[1], b[0], 1'b0} : b[2*k+1 -: 3];
      negative = digit[2] ^ negate;
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 32'(a);
        3'b011, 3'b100: magnitude = 32'(a) <<< 1;
        default: magnitude = '0;
      endcase
      rows[r] = (magnitude ^ {32{negative}}) <<< (2 * k);
      carries[2*k] = negative;
    end
    return rows[0] + rows[1] + rows[2] + rows[3] + $signed(carries);
  endfunction

  // Stage 0: operands
  logic                v0;
  logic                first0;
  logic                last0;
  logic                product0;
  logic                initial0;
  logic                pair0;
  logic                negate0;
  logic                conj_a0;
  logic                conj_b0;
  logic                uniform0;
  logic                scale_given0;
  logic                scale_live0;
  logic [9:0]          scale0;
  logic [1:0]          format0;
  logic [5:0]          sample_exponent0;
  logic [TAG_BITS-1:0] tag0;
  logic [39:0]         a0;
  logic [39:0]         b0;
  logic [39:0]         initial_operand0;

  always_ff @(posedge clk) begin
    if (rst) begin
      v0 <= 1'b0;
    end else begin
      v0 <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    first0 <= issue_first;
    last0 <= issue_last;
    product0 <= issue_product;
    initial0 <= issue_initial;
    pair0 <= issue_pair;
    negate0 <= issue_negate;
    conj_a0 <= issue_conj_a;
    conj_b0 <= issue_conj_b;
    uniform0 <= issue_uniform;
    scale_given0 <= issue_scale_given;
    scale_live0 <= issue_scale_live;
    scale0 <= issue_scale;
    format0 <= issue_format;
    sample_exponent0 <= issue_sample_exponent;
    tag0 <= issue_tag;
    a0 <= operand_a;
    b0 <= operand_b;
    initial_operand0 <= operand_initial;
  end

  // Stage 1: partial products and term scales
  logic signed [31:0] product_rr1 [2];
  logic signed [31:0] product_ii1 [2];
  logic signed [31:0] product_ri1 [2];
  logic signed [31:0] product_ir1 [2];
  logic               v1;
  logic               first1;
  logic               last1;
  logic               pair1;
  logic               uniform1;
  logic               scale_given1;
  logic signed [9:0]  scale1;
  logic               product_live1;
  logic               initial_live1;
  logic signed [9:0]  product_scale1;
  logic signed [9:0]  initial_scale1;
  logic signed [31:0] initial_re1;
  logic signed [31:0] initial_im1;

  logic               product_live;
  logic               initial_live;
  logic signed [9:0]  product_scale;
  logic signed [9:0]  initial_scale;

  // A conjugate is exact here: it flips the sign of the imaginary partial
  // products, so -(-32768) needs no saturation. The negate control folds into
  // the same signs, and the signs go into the Booth rows.
  logic negate_rr;
  logic negate_ii;
  logic negate_ri;
  logic negate_ir;

  assign negate_rr = negate0;
  assign negate_ii = ~(negate0 ^ conj_a0 ^ conj_b0);
  assign negate_ri = negate0 ^ conj_b0;
  assign negate_ir = negate0 ^ conj_a0;

  assign product_live = product0 & (a0[39:32] != 8'h80) & (b0[39:32] != 8'h80);
  assign initial_live = initial0 & (initial_operand0[39:32] != 8'h80);
  assign product_scale = 10'($signed(a0[39:32])) + 10'($signed(b0[39:32])) - 10'sd30;
  assign initial_scale = 10'($signed(initial_operand0[39:32])) - 10'sd30;

  always_ff @(posedge clk) begin
    if (rst) begin
      v1 <= 1'b0;
    end else begin
      v1 <= v0;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      product_rr1[h] <= booth_half(a0[15:0], b0[15:0], h, negate_rr);
      product_ii1[h] <= booth_half(a0[31:16], b0[31:16], h, negate_ii);
      product_ri1[h] <= booth_half(a0[15:0], b0[31:16], h, negate_ri);
      product_ir1[h] <= booth_half(a0[31:16], b0[15:0], h, negate_ir);
    end
    first1 <= first0;
    last1 <= last0;
    pair1 <= pair0;
    uniform1 <= uniform0;
    scale_given1 <= scale_given0;
    scale1 <= $signed(scale0);
    product_live1 <= product_live;
    initial_live1 <= initial_live;
    product_scale1 <= product_scale;
    initial_scale1 <= initial_scale;
    initial_re1 <= 32'($signed(initial_operand0[15:0])) <<< 15;
    initial_im1 <= 32'($signed(initial_operand0[31:16])) <<< 15;
  end

  // Largest term scale of the open dot product
  logic               dot_live;
  logic signed [9:0]  dot_scale;
  logic               term_live;
  logic signed [9:0]  term_scale;
  logic               running_live;
  logic signed [9:0]  running_scale;

  always_comb begin
    term_live = product_live & v0;
    term_scale = product_scale;
    if (initial_live & v0) begin
      if (~term_live | (initial_scale > product_scale)) begin
        term_scale = initial_scale;
      end
      term_live = 1'b1;
    end
  end

  // A dot product split across lanes comes with its scale, the largest over all lanes
  always_comb begin
    dot_live = term_live;
    dot_scale = term_scale;
    if (~first0 & running_live) begin
      dot_live = 1'b1;
      if (~term_live | (running_scale > term_scale)) begin
        dot_scale = running_scale;
      end
    end
    if (scale_given0) begin
      dot_live = scale_live0;
      dot_scale = $signed(scale0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running_live <= 1'b0;
    end else if (v0) begin
      running_live <= dot_live;
    end
  end

  always_ff @(posedge clk) begin
    if (v0) begin
      running_scale <= dot_scale;
    end
  end

  // Result queue: scale and result controls of each closed dot product
  logic                queue_live [QUEUE_DEPTH];
  logic signed [9:0]   queue_scale [QUEUE_DEPTH];
  logic [1:0]          queue_format [QUEUE_DEPTH];
  logic [5:0]          queue_sample_exponent [QUEUE_DEPTH];
  logic [TAG_BITS-1:0] queue_tag [QUEUE_DEPTH];
  logic [2:0]          queue_write;
  logic [2:0]          queue_read;
  logic                queue_push;
  logic                queue_pop;

  assign queue_push = v0 & last0;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_live[queue_write] <= dot_live;
      queue_scale[queue_write] <= dot_scale;
      queue_format[queue_write] <= format0;
      queue_sample_exponent[queue_write] <= sample_exponent0;
      queue_tag[queue_write] <= tag0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  // Stage 2: complex product
  logic               v2;
  logic               first2;
  logic               last2;
  logic               pair2;
  logic               uniform2;
  logic               scale_given2;
  logic signed [9:0]  scale2;
  logic               product_live2;
  logic               initial_live2;
  logic signed [9:0]  product_scale2;
  logic signed [9:0]  initial_scale2;
  logic signed [32:0] product_re2;
  logic signed [32:0] product_im2;
  logic signed [31:0] initial_re2;
  logic signed [31:0] initial_im2;

  logic signed [32:0] sum_re1;
  logic signed [32:0] sum_im1;

  // Each component is one add of the halves of two signed products
  assign sum_re1 = 33'(product_rr1[0]) + 33'(product_rr1[1]) + 33'(product_ii1[0]) + 33'(product_ii1[1]);
  assign sum_im1 = 33'(product_ri1[0]) + 33'(product_ri1[1]) + 33'(product_ir1[0]) + 33'(product_ir1[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      v2 <= 1'b0;
    end else begin
      v2 <= v1;
    end
  end

  always_ff @(posedge clk) begin
    first2 <= first1;
    last2 <= last1;
    pair2 <= pair1;
    uniform2 <= uniform1;
    scale_given2 <= scale_given1;
    scale2 <= scale1;
    product_live2 <= product_live1;
    initial_live2 <= initial_live1;
    product_scale2 <= product_scale1;
    initial_scale2 <= initial_scale1;
    product_re2 <= sum_re1;
    product_im2 <= sum_im1;
    initial_re2 <= initial_re1;
    initial_im2 <= initial_im1;
  end

  // Delay line for products of long dot products: a sweep takes the products
  // either undelayed or after all six stages. Initial terms only ride the
  // undelayed path, since they occur only in one-term dot products.
  logic               delay_valid [DELAY_STAGES];
  logic               delay_first [DELAY_STAGES];
  logic               delay_last [DELAY_STAGES];
  logic               delay_pair [DELAY_STAGES];
  logic               delay_live [DELAY_STAGES];
  logic signed [9:0]  delay_scale [DELAY_STAGES];
  logic signed [32:0] delay_re [DELAY_STAGES];
  logic signed [32:0] delay_im [DELAY_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DELAY_STAGES; i++) begin
        delay_valid[i] <= 1'b0;
      end
    end else begin
      // Stages past the tap are emptied, so a later, longer delay finds no stale term
      delay_valid[0] <= v2 & (issue_delay != 3'd0);
      for (int i = 1; i < DELAY_STAGES; i++) begin
        delay_valid[i] <= delay_valid[i-1] & (issue_delay != 3'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_first[0] <= first2;
    delay_last[0] <= last2;
    delay_pair[0] <= pair2;
    delay_live[0] <= product_live2;
    delay_scale[0] <= product_scale2;
    delay_re[0] <= product_re2;
    delay_im[0] <= product_im2;
    for (int i = 1; i < DELAY_STAGES; i++) begin
      delay_first[i] <= delay_first[i-1];
      delay_last[i] <= delay_last[i-1];
      delay_pair[i] <= delay_pair[i-1];
      delay_live[i] <= delay_live[i-1];
      delay_scale[i] <= delay_scale[i-1];
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  // Tap of the delay line
  logic               tap_valid;
  logic               tap_first;
  logic               tap_last;
  logic               tap_pair;
  logic               tap_live;
  logic signed [9:0]  tap_scale;
  logic signed [32:0] tap_re;
  logic signed [32:0] tap_im;
  logic               tap_initial_live;

  always_comb begin
    tap_valid = v2;
    tap_first = first2;
    tap_last = last2;
    tap_pair = pair2;
    tap_live = product_live2;
    tap_scale = product_scale2;
    tap_re = product_re2;
    tap_im = product_im2;
    tap_initial_live = initial_live2;
    if (issue_delay != 3'd0) begin
      tap_valid = delay_valid[DELAY_STAGES-1];
      tap_first = delay_first[DELAY_STAGES-1];
      tap_last = delay_last[DELAY_STAGES-1];
      tap_pair = delay_pair[DELAY_STAGES-1];
      tap_live = delay_live[DELAY_STAGES-1];
      tap_scale = delay_scale[DELAY_STAGES-1];
      tap_re = delay_re[DELAY_STAGES-1];
      tap_im = delay_im[DELAY_STAGES-1];
      tap_initial_live = 1'b0;
    end
  end

  // Stage 3: alignment to the dot product scale
  function automatic logic signed [39:0] align(input logic signed [32:0] value, input logic [9:0] distance);
    logic signed [39:0] wide;
    wide = 40'(value);
    if (distance == 10'd0) begin
      return wide <<< 1;
    end
    if (distance > 10'd48) begin
      return wide >>> 39;
    end
    return wide >>> (distance - 10'd1);
  endfunction

  logic               v3;
  logic               first3;
  logic               last3;
  logic               pair3;
  logic signed [39:0] aligned_re3;
  logic signed [39:0] aligned_im3;
  logic signed [39:0] aligned_initial_re3;
  logic signed [39:0] aligned_initial_im3;
  logic               result_live3;
  logic signed [9:0]  result_scale3;
  logic [1:0]         result_format3;
  logic [5:0]         result_sample_exponent3;
  logic [TAG_BITS-1:0] result_tag3;

  logic signed [9:0]  head_scale;
  logic signed [9:0]  align_scale;
  logic [9:0]         product_distance;
  logic [9:0]         initial_distance;

  // A given scale only ever rides the undelayed path
  assign head_scale = queue_scale[queue_read];
  assign align_scale = ((issue_delay == 3'd0) & scale_given2) ? scale2 : head_scale;
  assign product_distance = uniform2 ? 10'd0 : 10'(align_scale - tap_scale);
  assign initial_distance = 10'(align_scale - initial_scale2);
  assign queue_pop = tap_valid & tap_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      v3 <= 1'b0;
    end else begin
      v3 <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    first3 <= tap_first;
    last3 <= tap_last;
    pair3 <= tap_pair;
    aligned_re3 <= tap_live ? align(tap_re, product_distance) : 40'sd0;
    aligned_im3 <= tap_live ? align(tap_im, product_distance) : 40'sd0;
    aligned_initial_re3 <= tap_initial_live ? align(33'(initial_re2), initial_distance) : 40'sd0;
    aligned_initial_im3 <= tap_initial_live ? align(33'(initial_im2), initial_distance) : 40'sd0;
    result_live3 <= queue_live[queue_read];
    result_scale3 <= head_scale;
    result_format3 <= queue_format[queue_read];
    result_sample_exponent3 <= queue_sample_exponent[queue_read];
    result_tag3 <= queue_tag[queue_read];
  end

  // Stage 4: accumulator, one add per cycle
  // The add is written as carry select, the upper half formed for both
  // carries of the lower half, since mapping for area otherwise leaves a
  // 40-bit ripple carry in the loop.
  function automatic logic signed [39:0] carry_select_sum(input logic signed [39:0] a, input logic signed [39:0] b);
    logic [20:0] low;
    logic [19:0] high_carry;
    logic [19:0] high_plain;
    low = {1'b0, a[19:0]} + {1'b0, b[19:0]};
    high_plain = a[39:20] + b[39:20];
    high_carry = a[39:20] + b[39:20] + 20'd1;
    return {low[20] ? high_carry : high_plain, low[19:0]};
  endfunction

  logic signed [39:0] addend_re;
  logic signed [39:0] addend_im;
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;
  logic               done4;
  logic               result_live4;
  logic signed [9:0]  result_scale4;
  logic [1:0]         result_format4;
  logic [5:0]         result_sample_exponent4;
  logic [TAG_BITS-1:0] result_tag4;

  assign addend_re = pair3 ? $signed(neighbour_re) : aligned_re3;
  assign addend_im = pair3 ? $signed(neighbour_im) : aligned_im3;
  assign base_re = first3 ? aligned_initial_re3 : $signed(accumulator_re);
  assign base_im = first3 ? aligned_initial_im3 : $signed(accumulator_im);

  always_ff @(posedge clk) begin
    if (v3) begin
      accumulator_re <= carry_select_sum(base_re, addend_re);
      accumulator_im <= carry_select_sum(base_im, addend_im);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done4 <= 1'b0;
    end else begin
      done4 <= v3 & last3;
    end
  end

  always_ff @(posedge clk) begin
    result_live4 <= result_live3;
    result_scale4 <= result_scale3;
    result_format4 <= result_format3;
    result_sample_exponent4 <= result_sample_exponent3;
    result_tag4 <= result_tag3;
  end

  // Stage 5: significant bits and the shift of the narrowing
  // Candidate c rounds at 2^(shift + 1 + c); the stage also settles the
  // sticky bit below the shift and whether the shifted value leaves the window.
  function automatic logic [5:0] significant(input logic [39:0] value);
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

  function automatic logic [5:0] trailing_zeros(input logic [39:0] value);
    logic [5:0] count;
    count = 6'd40;
    for (int i = 39; i >= 0; i--) begin
      if (value[i]) begin
        count = 6'(i);
      end
    end
    return count;
  endfunction

  logic               done5;
  logic               zero5;
  logic               live5;
  logic signed [39:0] sum_re5;
  logic signed [39:0] sum_im5;
  logic [6:0]         distance5;
  logic signed [11:0] cf_base5;
  logic signed [11:0] sf_base5;
  logic [1:0]         format5;
  logic [TAG_BITS-1:0] tag5;
  logic               sticky_re5;
  logic               sticky_im5;
  logic               outside_re5;
  logic               outside_im5;

  logic [5:0]         significant_re;
  logic [5:0]         significant_im;
  logic [5:0]         significant_max;
  logic signed [11:0] shift4;
  logic signed [11:0] sample_shift;

  assign significant_re = significant(accumulator_re);
  assign significant_im = significant(accumulator_im);
  assign significant_max = (significant_re > significant_im) ? significant_re : significant_im;
  assign sample_shift = 12'($signed(result_sample_exponent4)) - 12'(result_scale4) - 12'sd15;

  always_comb begin
    case (result_format4)
      FORMAT_SF: shift4 = 12'(significant_re) - 12'sd25;
      FORMAT_SAMPLE: shift4 = (sample_shift > 12'sd40) ? 12'sd40 : ((sample_shift < -12'sd18) ? -12'sd18 : sample_shift);
      default: shift4 = 12'(significant_max) - 12'sd17;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done5 <= 1'b0;
    end else begin
      done5 <= done4;
    end
  end

  always_ff @(posedge clk) begin
    sum_re5 <= accumulator_re;
    sum_im5 <= accumulator_im;
    zero5 <= (result_format4 == FORMAT_SF) ? (accumulator_re == 40'd0) : ((accumulator_re == 40'd0) & (accumulator_im == 40'd0));
    live5 <= result_live4;
    distance5 <= 7'(shift4 + 12'sd26);
    cf_base5 <= 12'(result_scale4) + shift4 + 12'sd15;
    sf_base5 <= 12'(result_scale4) + shift4 + 12'sd23;
    format5 <= result_format4;
    tag5 <= result_tag4;
    sticky_re5 <= (shift4 > 12'sd0) & ($signed(12'(trailing_zeros(accumulator_re))) < shift4);
    sticky_im5 <= (shift4 > 12'sd0) & ($signed(12'(trailing_zeros(accumulator_im))) < shift4);
    outside_re5 <= ($signed(12'(significant_re)) - shift4) > 12'sd27;
    outside_im5 <= ($signed(12'(significant_im)) - shift4) > 12'sd27;
  end

  // Stage 6: shift into a 28-bit window, round half to even and range.
  // Stage 5 adds the constants to the shift, so that the shifter and the
  // exponents start from flops.
  function automatic logic signed [27:0] window(input logic signed [39:0] value, input logic [6:0] distance);
    logic signed [65:0] wide;
    wide = {value, 26'd0};
    return 28'(wide >>> distance);
  endfunction

  // Increment in carry-select form, the upper half formed with and without
  // the carry, since mapping for area otherwise leaves a ripple carry
  function automatic logic signed [27:0] increment(input logic signed [27:0] value, input logic up);
    logic [14:0] low;
    logic [13:0] high;
    low = {1'b0, value[13:0]} + 15'(up);
    high = value[27:14] + 14'd1;
    return {low[14] ? high : value[27:14], low[13:0]};
  endfunction

  function automatic logic signed [27:0] round_candidate(input logic signed [27:0] shifted, input logic sticky, input int candidate);
    logic signed [27:0] quotient;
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
    return increment(quotient, up);
  endfunction

  // Whether candidate c fits 16 bits once rounded, found from the quotient
  // before the increment, so that the test runs beside the incrementer
  function automatic logic round_fits16(input logic signed [27:0] shifted, input logic sticky, input int candidate);
    logic signed [27:0] quotient;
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
    // The range tests are written on the bits, which map to balanced trees
    in_range = (quotient[27:15] == 13'h0000) | (quotient[27:15] == 13'h1fff);
    at_top = (quotient[27:15] == 13'h0000) & (quotient[14:0] == 15'h7fff);
    below_bottom = (quotient[27:16] == 12'hfff) & (quotient[15:0] == 16'h7fff);
    return (in_range & ~(at_top & up)) | (below_bottom & up);
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [27:0] value, input logic outside, input logic sign);
    if (outside) begin
      return sign ? 16'h8000 : 16'h7fff;
    end
    if (~value[27] & (value[26:15] != 12'h000)) begin
      return 16'h7fff;
    end
    if (value[27] & (value[26:15] != 12'hfff)) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic signed [27:0] shifted_re;
  logic signed [27:0] shifted_im;
  logic signed [27:0] round_re [3];
  logic signed [27:0] round_im [3];
  logic [39:0]        narrowed;

  always_comb begin
    shifted_re = window(sum_re5, distance5);
    shifted_im = window(sum_im5, distance5);
    for (int c = 0; c < 3; c++) begin
      round_re[c] = round_candidate(shifted_re, sticky_re5, c);
      round_im[c] = round_candidate(shifted_im, sticky_im5, c);
    end
  end

  // Narrowing to CF
  logic [1:0]         cf_choice;
  logic signed [27:0] cf_re;
  logic signed [27:0] cf_im;
  logic signed [11:0] cf_exponent;
  logic [39:0]        cf_result;

  always_comb begin
    cf_choice = 2'd2;
    if (round_fits16(shifted_re, sticky_re5, 1) & round_fits16(shifted_im, sticky_im5, 1)) begin
      cf_choice = 2'd1;
    end
    if (round_fits16(shifted_re, sticky_re5, 0) & round_fits16(shifted_im, sticky_im5, 0)) begin
      cf_choice = 2'd0;
    end
    cf_re = round_re[cf_choice];
    cf_im = round_im[cf_choice];
    cf_exponent = cf_base5 + 12'(cf_choice);
    if (zero5 | ~live5 | (cf_exponent <= -12'sd128)) begin
      cf_result = {8'h80, 32'd0};
    end else if (cf_exponent > 12'sd127) begin
      cf_result[39:32] = 8'd127;
      cf_result[31:16] = (cf_im == 28'sd0) ? 16'd0 : (cf_im > 28'sd0 ? 16'h7fff : 16'h8000);
      cf_result[15:0] = (cf_re == 28'sd0) ? 16'd0 : (cf_re > 28'sd0 ? 16'h7fff : 16'h8000);
    end else begin
      cf_result = {cf_exponent[7:0], cf_im[15:0], cf_re[15:0]};
    end
  end

  // Narrowing to SF
  logic               sf_sign;
  logic [27:0]        sf_magnitude;
  logic               sf_next;
  logic signed [11:0] sf_exponent;
  logic [34:0]        sf_result;

  always_comb begin
    sf_sign = sum_re5[39];
    sf_magnitude = sf_sign ? 28'(increment(~round_re[0], 1'b1)) : 28'(round_re[0]);
    sf_next = sf_magnitude[24];
    if (sf_next) begin
      sf_magnitude = sf_sign ? 28'(increment(~round_re[1], 1'b1)) : 28'(round_re[1]);
    end
    sf_exponent = sf_base5 + 12'(sf_next);
    if (zero5 | ~live5 | (sf_exponent < -12'sd512)) begin
      sf_result = {1'b0, 10'h200, 24'd0};
    end else if (sf_exponent > 12'sd511) begin
      sf_result = {sf_sign, 10'd511, 24'hffffff};
    end else begin
      sf_result = {sf_sign, sf_exponent[9:0], sf_magnitude[23:0]};
    end
  end

  // Output sample
  logic [31:0] sample_result;

  assign sample_result = (zero5 | ~live5) ? 32'd0
                       : {saturate16(round_im[0], outside_im5, sum_im5[39]), saturate16(round_re[0], outside_re5, sum_re5[39])};

  always_comb begin
    case (format5)
      FORMAT_SF: narrowed = {5'd0, sf_result};
      FORMAT_SAMPLE: narrowed = {8'd0, sample_result};
      FORMAT_CF: narrowed = cf_result;
      default: narrowed = cf_result;
    endcase
  end

  // Result register, held until the write-back takes it
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else if (done5) begin
      result_valid <= 1'b1;
    end else if (result_taken) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (done5) begin
      result_data <= narrowed;
      result_tag <= tag5;
    end
  end

  // A new result must never meet one that is still waiting
  always_ff @(posedge clk) begin
    if (~rst & done5) begin
      assert (~result_valid | result_taken)
        else $error("lane result overwritten before write-back");
    end
  end

endmodule
