// Kimball-PRC weighted-MMSE precoder: stream interfaces, SRAMs, lanes and the
// engine that runs the subband program.
module prc #(
  parameter int LANES = 3
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        chan_valid,
  output logic        chan_ready,
  input  logic [63:0] chan_data,
  input  logic        chan_last,

  output logic        prec_valid,
  input  logic        prec_ready,
  output logic [63:0] prec_data,
  output logic        prec_last,

  input  logic        slot_strobe,
  output logic        slot_done,
  output logic        slot_error,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int TAG_BITS = 12;
  localparam int PICKS = 8 * ((8 + LANES - 1) / LANES);

  logic clk;
  logic rst;

  assign clk = clk_core;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  prc_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // ---------------------------------------------------------------------
  // Stream in, stream out, slot control

  logic [3:0]   chan_write;
  logic [7:0]   chan_write_addr;
  logic [63:0]  chan_write_data;
  logic [3:0]   buffer_full;
  logic [3:0]   buffer_fill;
  logic [23:0]  buffer_index;
  logic [19:0]  buffer_exponent;
  logic [311:0] buffer_config;
  logic         buffer_release;
  logic [1:0]   buffer_release_id;
  logic         drop_event;

  prc_stream_in u_stream_in (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .chan_valid        (chan_valid),
    .chan_ready        (chan_ready),
    .chan_data         (chan_data),
    .chan_last         (chan_last),
    .chan_write        (chan_write),
    .chan_write_addr   (chan_write_addr),
    .chan_write_data   (chan_write_data),
    .buffer_full       (buffer_full),
    .buffer_fill       (buffer_fill),
    .buffer_index      (buffer_index),
    .buffer_exponent   (buffer_exponent),
    .buffer_config     (buffer_config),
    .buffer_release    (buffer_release),
    .buffer_release_id (buffer_release_id),
    .drop_event        (drop_event)
  );

  logic        out_post;
  logic        out_post_id;
  logic [63:0] out_header;
  logic [5:0]  out_count;
  logic [1:0]  out_free;
  logic [1:0]  out_read;
  logic [7:0]  out_read_addr;
  logic [63:0] out_read_data [2];
  logic        header_sent;
  logic [5:0]  header_index;
  logic        packet_sent;
  logic [5:0]  packet_index;
  logic [5:0]  packet_count;
  logic        packet_clamp;

  prc_stream_out u_stream_out (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .out_post       (out_post),
    .out_post_id    (out_post_id),
    .out_header     (out_header),
    .out_count      (out_count),
    .out_free       (out_free),
    .out_read       (out_read),
    .out_read_addr  (out_read_addr),
    .out_read_data0 (out_read_data[0]),
    .out_read_data1 (out_read_data[1]),
    .prec_valid     (prec_valid),
    .prec_ready     (prec_ready),
    .prec_data      (prec_data),
    .prec_last      (prec_last),
    .header_sent    (header_sent),
    .header_index   (header_index),
    .packet_sent    (packet_sent),
    .packet_index   (packet_index),
    .packet_count   (packet_count),
    .packet_clamp   (packet_clamp)
  );

  prc_slot_ctrl u_slot_ctrl (
    .clk          (clk),
    .rst          (rst),
    .slot_strobe  (slot_strobe),
    .drop_event   (drop_event),
    .header_sent  (header_sent),
    .header_index (header_index),
    .packet_sent  (packet_sent),
    .packet_index (packet_index),
    .packet_count (packet_count),
    .packet_clamp (packet_clamp),
    .slot_done    (slot_done),
    .slot_error   (slot_error)
  );

  // ---------------------------------------------------------------------
  // SRAMs and their port owners

  logic        seq_chan_read;
  logic [1:0]  seq_chan_id;
  logic [7:0]  seq_chan_addr;
  logic [1:0]  iter_enable;
  logic [1:0]  iter_write;
  logic [6:0]  iter_addr [2];
  logic [63:0] iter_write_data [2];
  logic [63:0] iter_read_data [2];
  logic        seq_out_write;
  logic        seq_out_id;
  logic [7:0]  seq_out_addr;
  logic [63:0] seq_out_data;

  logic        chan_enable [4];
  logic        chan_write_enable [4];
  logic [7:0]  chan_addr [4];
  logic [63:0] chan_read_data [4];

  // A channel SRAM belongs to the parser while it fills that buffer
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (buffer_fill[b] | chan_write[b]) begin
        chan_enable[b] = chan_write[b];
        chan_write_enable[b] = chan_write[b];
        chan_addr[b] = chan_write_addr;
      end else begin
        chan_enable[b] = seq_chan_read & (seq_chan_id == 2'(b));
        chan_write_enable[b] = 1'b0;
        chan_addr[b] = seq_chan_addr;
      end
    end
  end

  prc_sram_256x64 u_chan_sram0 (
    .clk          (clk),
    .chip_enable  (chan_enable[0]),
    .write_enable (chan_write_enable[0]),
    .addr         (chan_addr[0]),
    .write_data   (chan_write_data),
    .read_data    (chan_read_data[0])
  );

  prc_sram_256x64 u_chan_sram1 (
    .clk          (clk),
    .chip_enable  (chan_enable[1]),
    .write_enable (chan_write_enable[1]),
    .addr         (chan_addr[1]),
    .write_data   (chan_write_data),
    .read_data    (chan_read_data[1])
  );

  prc_sram_256x64 u_chan_sram2 (
    .clk          (clk),
    .chip_enable  (chan_enable[2]),
    .write_enable (chan_write_enable[2]),
    .addr         (chan_addr[2]),
    .write_data   (chan_write_data),
    .read_data    (chan_read_data[2])
  );

  prc_sram_256x64 u_chan_sram3 (
    .clk          (clk),
    .chip_enable  (chan_enable[3]),
    .write_enable (chan_write_enable[3]),
    .addr         (chan_addr[3]),
    .write_data   (chan_write_data),
    .read_data    (chan_read_data[3])
  );

  prc_sram_128x64 u_iter_sram0 (
    .clk          (clk),
    .chip_enable  (iter_enable[0]),
    .write_enable (iter_write[0]),
    .addr         (iter_addr[0]),
    .write_data   (iter_write_data[0]),
    .read_data    (iter_read_data[0])
  );

  prc_sram_128x64 u_iter_sram1 (
    .clk          (clk),
    .chip_enable  (iter_enable[1]),
    .write_enable (iter_write[1]),
    .addr         (iter_addr[1]),
    .write_data   (iter_write_data[1]),
    .read_data    (iter_read_data[1])
  );

  // An output SRAM belongs to prc_stream_out from the post until the packet has left
  logic       out_enable [2];
  logic       out_write_enable [2];
  logic [7:0] out_addr [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (out_read[b]) begin
        out_enable[b] = 1'b1;
        out_write_enable[b] = 1'b0;
        out_addr[b] = out_read_addr;
      end else begin
        out_enable[b] = seq_out_write & (seq_out_id == 1'(b));
        out_write_enable[b] = seq_out_write & (seq_out_id == 1'(b));
        out_addr[b] = seq_out_addr;
      end
    end
  end

  prc_sram_256x64 u_out_sram0 (
    .clk          (clk),
    .chip_enable  (out_enable[0]),
    .write_enable (out_write_enable[0]),
    .addr         (out_addr[0]),
    .write_data   (seq_out_data),
    .read_data    (out_read_data[0])
  );

  prc_sram_256x64 u_out_sram1 (
    .clk          (clk),
    .chip_enable  (out_enable[1]),
    .write_enable (out_write_enable[1]),
    .addr         (out_addr[1]),
    .write_data   (seq_out_data),
    .read_data    (out_read_data[1])
  );

  // ---------------------------------------------------------------------
  // Engine

  logic                issue_valid [LANES];
  logic                issue_product [LANES];
  logic                issue_initial [LANES];
  logic                issue_last [LANES];
  logic                issue_pair [LANES];
  logic [TAG_BITS-1:0] issue_tag [LANES];
  logic [5:0]          issue_sample_exponent [LANES];
  logic                issue_first;
  logic                issue_negate;
  logic                issue_conj_a;
  logic                issue_conj_b;
  logic                issue_uniform;
  logic                issue_scale_given;
  logic                issue_scale_live;
  logic [9:0]          issue_scale;
  logic [1:0]          issue_format;
  logic [2:0]          issue_delay;
  logic [LANES-1:0]    lane_enable;
  logic                result_valid [LANES];
  logic [39:0]         result_data [LANES];
  logic [TAG_BITS-1:0] result_tag [LANES];
  logic                result_taken [LANES];
  logic [39:0]         accumulator_re [LANES+1];
  logic [39:0]         accumulator_im [LANES+1];

  logic [PICKS-1:0]    own_a_pick [LANES];
  logic [PICKS-1:0]    own_y_pick [LANES];
  logic [2:0]          own_vector_select;
  logic [1:0]          own_vector_slot [LANES];
  logic [39:0]         own_a_data [LANES];
  logic [2:0]          broadcast_select;
  logic [5:0]          broadcast_index;
  logic [39:0]         broadcast_constant;
  logic [2:0]          bulk_read_row;
  logic                bulk_read_parity;
  logic [1:0]          bulk_read_slot;
  logic                issue_bulk;
  logic [39:0]         bulk_a;
  logic [39:0]         bulk_b [LANES];
  logic [39:0]         own_y_data [LANES];
  logic [7:0]          copy_c_onehot;
  logic [39:0]         copy_c_data;
  logic [39:0]         stream_a [LANES];
  logic [39:0]         stream_b [LANES];
  logic [2:0]          a_select;
  logic [2:0]          b_select;
  logic [1:0]          initial_select;
  logic [39:0]         operand_a [LANES];
  logic [39:0]         operand_b [LANES];
  logic [39:0]         operand_initial [LANES];
  logic [7:0]          vector_onehot;
  logic [2:0]          update_index;
  logic [34:0]         update_d_data;
  logic [39:0]         update_q_data;
  logic [34:0]         vector_d_data;
  logic [39:0]         vector_q_data;
  logic [39:0]         vector_l_data;
  logic [39:0]         vector_c_data;
  logic [7:0]          pivot_onehot;
  logic [34:0]         pivot_d_data;
  logic [39:0]         q_entries [8];

  logic                own_write [LANES];
  logic                side_write [LANES];
  logic [2:0]          side_kind [LANES];
  logic [2:0]          side_row [LANES];
  logic [1:0]          side_slot [LANES];
  logic [39:0]         side_data [LANES];
  logic                parity;
  logic                capture_u [LANES];
  logic                u_window;
  logic                write_q;
  logic [2:0]          write_q_index;
  logic [39:0]         write_q_data;
  logic                write_c;
  logic [2:0]          write_c_index;
  logic [39:0]         write_c_data;
  logic                write_r;
  logic [2:0]          write_r_index;
  logic [39:0]         write_r_data;
  logic                write_d;
  logic [2:0]          write_d_index;
  logic [34:0]         write_d_data;
  logic                write_yj;
  logic [3:0]          write_yj_index;
  logic [39:0]         write_yj_data;
  logic                copy_l;
  logic [2:0]          copy_l_column;

  logic                command_valid;
  logic [3:0]          command_op;
  logic [6:0]          command_dst;
  logic [6:0]          command_a;
  logic [6:0]          command_b;
  logic [9:0]          command_imm;
  logic                scalar_write;
  logic [6:0]          scalar_write_addr;
  logic [34:0]         scalar_write_data;
  logic [16:0]         command_select_dst;
  logic [6:0]          scalar_read_addr_a;
  logic [16:0]         scalar_read_select_a;
  logic [34:0]         scalar_read_data_a;
  logic [6:0]          scalar_read_addr_b;
  logic [16:0]         scalar_read_select_b;
  logic [34:0]         scalar_read_data_b;
  logic                scalar_busy;
  logic                scalar_pending_a;
  logic                scalar_pending_b;
  logic                scalar_pending_dst;
  logic                scalar_write_free;
  logic                scalar_direct_free;
  logic                scalar_recip_request;
  logic [34:0]         scalar_recip_operand;
  logic                scalar_recip_done;

  logic                pivot_recip_valid;
  logic [34:0]         pivot_recip_operand;
  logic                pivot_recip_done;
  logic                recip_in_valid;
  logic [34:0]         recip_in_data;
  logic                recip_out_valid;
  logic [34:0]         recip_out_data;

  prc_sequencer #(
    .LANES    (LANES),
    .TAG_BITS (TAG_BITS)
  ) u_sequencer (
    .clk                   (clk),
    .rst                   (rst),
    .buffer_full           (buffer_full),
    .buffer_index          (buffer_index),
    .buffer_exponent       (buffer_exponent),
    .buffer_config         (buffer_config),
    .buffer_release        (buffer_release),
    .buffer_release_id     (buffer_release_id),
    .out_free              (out_free),
    .out_post              (out_post),
    .out_post_id           (out_post_id),
    .out_header            (out_header),
    .out_count             (out_count),
    .chan_read             (seq_chan_read),
    .chan_read_id          (seq_chan_id),
    .chan_addr             (seq_chan_addr),
    .chan_data             (chan_read_data[seq_chan_id]),
    .iter_enable           (iter_enable),
    .iter_write            (iter_write),
    .iter_addr             (iter_addr),
    .iter_write_data       (iter_write_data),
    .iter_read_data        (iter_read_data),
    .out_write             (seq_out_write),
    .out_write_id          (seq_out_id),
    .out_addr              (seq_out_addr),
    .out_write_data        (seq_out_data),
    .issue_valid           (issue_valid),
    .issue_product         (issue_product),
    .issue_initial         (issue_initial),
    .issue_last            (issue_last),
    .issue_pair            (issue_pair),
    .issue_tag             (issue_tag),
    .issue_sample_exponent (issue_sample_exponent),
    .issue_first           (issue_first),
    .issue_negate          (issue_negate),
    .issue_conj_a          (issue_conj_a),
    .issue_conj_b          (issue_conj_b),
    .issue_uniform         (issue_uniform),
    .issue_scale_given     (issue_scale_given),
    .issue_scale_live      (issue_scale_live),
    .issue_scale           (issue_scale),
    .issue_format          (issue_format),
    .issue_delay           (issue_delay),
    .lane_enable           (lane_enable),
    .result_valid          (result_valid),
    .result_data           (result_data),
    .result_tag            (result_tag),
    .result_taken          (result_taken),
    .own_a_pick            (own_a_pick),
    .own_y_pick            (own_y_pick),
    .own_vector_select     (own_vector_select),
    .own_vector_slot       (own_vector_slot),
    .own_a_data            (own_a_data),
    .broadcast_select      (broadcast_select),
    .broadcast_index       (broadcast_index),
    .broadcast_constant    (broadcast_constant),
    .bulk_read_row         (bulk_read_row),
    .bulk_read_parity      (bulk_read_parity),
    .bulk_read_slot        (bulk_read_slot),
    .issue_bulk            (issue_bulk),
    .copy_c_onehot         (copy_c_onehot),
    .copy_c_data           (copy_c_data),
    .stream_a              (stream_a),
    .stream_b              (stream_b),
    .a_select              (a_select),
    .b_select              (b_select),
    .initial_select        (initial_select),
    .vector_onehot         (vector_onehot),
    .update_index          (update_index),
    .update_d_data         (update_d_data),
    .update_q_data         (update_q_data),
    .vector_d_data         (vector_d_data),
    .vector_q_data         (vector_q_data),
    .vector_l_data         (vector_l_data),
    .vector_c_data         (vector_c_data),
    .pivot_onehot          (pivot_onehot),
    .pivot_d_data          (pivot_d_data),
    .q_entries             (q_entries),
    .own_write             (own_write),
    .side_write            (side_write),
    .side_kind             (side_kind),
    .side_row              (side_row),
    .side_slot             (side_slot),
    .side_data             (side_data),
    .parity                (parity),
    .capture_u             (capture_u),
    .u_window              (u_window),
    .write_q               (write_q),
    .write_q_index         (write_q_index),
    .write_q_data          (write_q_data),
    .write_c               (write_c),
    .write_c_index         (write_c_index),
    .write_c_data          (write_c_data),
    .write_r               (write_r),
    .write_r_index         (write_r_index),
    .write_r_data          (write_r_data),
    .write_d               (write_d),
    .write_d_index         (write_d_index),
    .write_d_data          (write_d_data),
    .write_yj              (write_yj),
    .write_yj_index        (write_yj_index),
    .write_yj_data         (write_yj_data),
    .copy_l                (copy_l),
    .copy_l_column         (copy_l_column),
    .command_valid         (command_valid),
    .command_op            (command_op),
    .command_dst           (command_dst),
    .command_a             (command_a),
    .command_b             (command_b),
    .command_imm           (command_imm),
    .scalar_write          (scalar_write),
    .scalar_write_addr     (scalar_write_addr),
    .scalar_write_data     (scalar_write_data),
    .command_select_dst    (command_select_dst),
    .scalar_read_addr_a    (scalar_read_addr_a),
    .scalar_read_select_a  (scalar_read_select_a),
    .scalar_read_data_a    (scalar_read_data_a),
    .scalar_read_addr_b    (scalar_read_addr_b),
    .scalar_read_select_b  (scalar_read_select_b),
    .scalar_read_data_b    (scalar_read_data_b),
    .scalar_pending_a      (scalar_pending_a),
    .scalar_pending_b      (scalar_pending_b),
    .scalar_pending_dst    (scalar_pending_dst),
    .scalar_write_free     (scalar_write_free),
    .scalar_direct_free    (scalar_direct_free),
    .scalar_busy           (scalar_busy),
    .pivot_recip_valid     (pivot_recip_valid),
    .pivot_recip_operand   (pivot_recip_operand),
    .pivot_recip_done      (pivot_recip_done),
    .pivot_recip_result    (recip_out_data)
  );

  prc_factor_rf #(
    .LANES    (LANES),
    .TAG_BITS (TAG_BITS)
  ) u_factor_rf (
    .clk                (clk),
    .scan_en            (scan_en),
    .own_a_pick         (own_a_pick),
    .own_y_pick         (own_y_pick),
    .own_vector_select  (own_vector_select),
    .own_vector_slot    (own_vector_slot),
    .own_a_data         (own_a_data),
    .broadcast_select   (broadcast_select),
    .broadcast_index    (broadcast_index),
    .broadcast_constant (broadcast_constant),
    .bulk_row           (bulk_read_row),
    .bulk_parity        (bulk_read_parity),
    .bulk_slot          (bulk_read_slot),
    .bulk_a             (bulk_a),
    .bulk_b             (bulk_b),
    .own_y_data         (own_y_data),
    .copy_c_onehot      (copy_c_onehot),
    .copy_c_data        (copy_c_data),
    .stream_a           (stream_a),
    .stream_b           (stream_b),
    .a_select           (a_select),
    .b_select           (b_select),
    .initial_select     (initial_select),
    .operand_a          (operand_a),
    .operand_b          (operand_b),
    .operand_initial    (operand_initial),
    .vector_onehot      (vector_onehot),
    .update_index       (update_index),
    .update_d_data      (update_d_data),
    .update_q_data      (update_q_data),
    .vector_d_data      (vector_d_data),
    .vector_q_data      (vector_q_data),
    .vector_l_data      (vector_l_data),
    .vector_c_data      (vector_c_data),
    .pivot_onehot       (pivot_onehot),
    .pivot_d_data       (pivot_d_data),
    .q_entries          (q_entries),
    .own_write          (own_write),
    .own_tag            (result_tag),
    .own_data           (result_data),
    .side_write         (side_write),
    .side_kind          (side_kind),
    .side_row           (side_row),
    .side_slot          (side_slot),
    .side_data          (side_data),
    .parity             (parity),
    .capture_u          (capture_u),
    .u_window           (u_window),
    .write_q            (write_q),
    .write_q_index      (write_q_index),
    .write_q_data       (write_q_data),
    .write_c            (write_c),
    .write_c_index      (write_c_index),
    .write_c_data       (write_c_data),
    .write_r            (write_r),
    .write_r_index      (write_r_index),
    .write_r_data       (write_r_data),
    .write_d            (write_d),
    .write_d_index      (write_d_index),
    .write_d_data       (write_d_data),
    .write_yj           (write_yj),
    .write_yj_index     (write_yj_index),
    .write_yj_data      (write_yj_data),
    .copy_l             (copy_l),
    .copy_l_column      (copy_l_column)
  );

  // Lanes, each on its own clock gate; the neighbour input pairs lanes in the Gram
  assign accumulator_re[LANES] = 40'd0;
  assign accumulator_im[LANES] = 40'd0;

  for (genvar i = 0; i < LANES; i++) begin : lane_gen
    logic lane_clk;

    prc_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    prc_lane #(
      .TAG_BITS (TAG_BITS)
    ) u_lane (
      .clk                   (lane_clk),
      .rst                   (rst),
      .issue_valid           (issue_valid[i]),
      .issue_first           (issue_first),
      .issue_last            (issue_last[i]),
      .issue_product         (issue_product[i]),
      .issue_initial         (issue_initial[i]),
      .issue_pair            (issue_pair[i]),
      .issue_negate          (issue_negate),
      .issue_conj_a          (issue_conj_a),
      .issue_conj_b          (issue_conj_b),
      .issue_uniform         (issue_uniform),
      .issue_scale_given     (issue_scale_given),
      .issue_scale_live      (issue_scale_live),
      .issue_scale           (issue_scale),
      .issue_format          (issue_format),
      .issue_sample_exponent (issue_sample_exponent[i]),
      .issue_tag             (issue_tag[i]),
      .issue_delay           (issue_delay),
      .operand_a             (operand_a[i]),
      .operand_b             (operand_b[i]),
      .operand_initial       (operand_initial[i]),
      .issue_bulk            (issue_bulk),
      .bulk_a                (bulk_a),
      .bulk_b                (bulk_b[i]),
      .bulk_initial          (own_y_data[i]),
      .neighbour_re          (accumulator_re[i+1]),
      .neighbour_im          (accumulator_im[i+1]),
      .accumulator_re        (accumulator_re[i]),
      .accumulator_im        (accumulator_im[i]),
      .result_valid          (result_valid[i]),
      .result_data           (result_data[i]),
      .result_tag            (result_tag[i]),
      .result_taken          (result_taken[i])
    );
  end

  // ---------------------------------------------------------------------
  // Scalar unit and the shared reciprocal

  prc_scalar u_scalar (
    .clk            (clk),
    .rst            (rst),
    .command_valid  (command_valid),
    .command_op     (command_op),
    .command_dst    (command_dst),
    .command_a      (command_a),
    .command_b      (command_b),
    .command_imm    (command_imm),
    .command_select_dst (command_select_dst),
    .command_select_a (scalar_read_select_a),
    .command_select_b (scalar_read_select_b),
    .write_enable   (scalar_write),
    .write_addr     (scalar_write_addr),
    .write_data     (scalar_write_data),
    .read_addr_a    (scalar_read_addr_a),
    .read_select_a  (scalar_read_select_a),
    .read_data_a    (scalar_read_data_a),
    .read_addr_b    (scalar_read_addr_b),
    .read_select_b  (scalar_read_select_b),
    .read_data_b    (scalar_read_data_b),
    .pending_a      (scalar_pending_a),
    .pending_b      (scalar_pending_b),
    .pending_dst    (scalar_pending_dst),
    .write_free     (scalar_write_free),
    .direct_free    (scalar_direct_free),
    .busy           (scalar_busy),
    .recip_request  (scalar_recip_request),
    .recip_operand  (scalar_recip_operand),
    .recip_done     (scalar_recip_done),
    .recip_result   (recip_out_data)
  );

  // The pivot has priority; the sequencer never requests both in one cycle.
  // Results return in order, so a small queue of owners routes them.
  logic [7:0] owner_pivot;
  logic [2:0] owner_write;
  logic [2:0] owner_read;
  logic       owner_is_pivot;
  logic       recip_clk;

  assign recip_in_valid = pivot_recip_valid | scalar_recip_request;
  assign recip_in_data = pivot_recip_valid ? pivot_recip_operand : scalar_recip_operand;
  assign owner_is_pivot = owner_pivot[owner_read];
  assign pivot_recip_done = recip_out_valid & owner_is_pivot;
  assign scalar_recip_done = recip_out_valid & ~owner_is_pivot;

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_write <= '0;
      owner_read <= '0;
    end else begin
      if (recip_in_valid) begin
        owner_write <= owner_write + 3'd1;
      end
      if (recip_out_valid) begin
        owner_read <= owner_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (recip_in_valid) begin
      owner_pivot[owner_write] <= pivot_recip_valid;
    end
  end

  prc_clock_gate u_recip_gate (
    .clk         (clk),
    .enable      (rst | recip_in_valid | (owner_write != owner_read)),
    .test_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  prc_recip u_recip (
    .clk       (recip_clk),
    .rst       (rst),
    .in_valid  (recip_in_valid),
    .in_data   (recip_in_data),
    .out_valid (recip_out_valid),
    .out_data  (recip_out_data)
  );

  // The pivot and the scalar unit never ask for the reciprocal in one cycle
  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~(pivot_recip_valid & scalar_recip_request))
        else $error("reciprocal requested twice in one cycle");
    end
  end

endmodule
