// Precoder stream from the two output buffers. A post from the sequencer makes
// a buffer full and stores its header, and buffers are sent in the order 0, 1,
// 0 and so on, each as the header and 256 words read from its SRAM. Reads are
// issued ahead into a four-word skid FIFO, enough to cover the three cycles
// from a read request to its data, so a word can leave in every cycle that
// prec_ready is high. The buffer is free again once its last word has left.
module prc_stream_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        out_post,
  input  logic        out_post_id,
  input  logic [63:0] out_header,
  input  logic [5:0]  out_count,
  output logic [1:0]  out_free,

  output logic [1:0]  out_read,
  output logic [7:0]  out_read_addr,
  input  logic [63:0] out_read_data0,
  input  logic [63:0] out_read_data1,

  output logic        prec_valid,
  input  logic        prec_ready,
  output logic [63:0] prec_data,
  output logic        prec_last,

  output logic        header_sent,
  output logic [5:0]  header_index,
  output logic        packet_sent,
  output logic [5:0]  packet_index,
  output logic [5:0]  packet_count,
  output logic        packet_clamp
);

  localparam int DEPTH = 4;
  localparam logic [7:0] HEADER_TYPE = 8'h03;

  logic [1:0]  posted;
  logic        send_pointer;
  logic        active;
  logic        header_loaded;
  logic [8:0]  issue_count;
  logic        issue;
  logic        read_last;
  logic [1:0]  macro_valid;
  logic [1:0]  macro_last;
  logic [1:0]  inflight;
  logic [2:0]  reserved;

  logic [63:0] fifo_data [DEPTH];
  logic [3:0]  fifo_last;
  logic [1:0]  fifo_write_pointer;
  logic [1:0]  fifo_read_pointer;
  logic [2:0]  fifo_count;
  logic        push;
  logic        pop;
  logic [63:0] read_data;

  logic        output_open;
  logic        load_header;
  logic        transfer;
  logic        prec_header;

  logic [55:0] header_copy [2];
  logic [5:0]  count_copy [2];
  logic [63:0] header_current;

  logic        gated_clk;

  assign active = posted[send_pointer];
  assign header_current = {HEADER_TYPE, header_copy[send_pointer]};
  assign out_free = ~posted;

  // Output register hand-off
  assign transfer = prec_valid & prec_ready;
  assign output_open = !prec_valid || prec_ready;
  assign load_header = active && !header_loaded && output_open;
  assign pop = header_loaded && fifo_count != 3'd0 && output_open;

  // Packet events
  assign header_sent = transfer & prec_header;
  assign header_index = header_current[55:50];
  assign packet_sent = transfer & prec_last;
  assign packet_index = header_current[55:50];
  assign packet_clamp = header_current[49];
  assign packet_count = count_copy[send_pointer];

  // Buffer ownership
  always_ff @(posedge clk) begin
    if (rst) begin
      posted <= 2'b00;
      send_pointer <= 1'b0;
    end else begin
      if (packet_sent) begin
        posted[send_pointer] <= 1'b0;
        send_pointer <= ~send_pointer;
      end
      if (out_post) begin
        posted[out_post_id] <= 1'b1;
      end
    end
  end

  // Read issue
  // A read is issued only when the FIFO has room for every word in flight,
  // counting the word that leaves the FIFO in this cycle.
  // The room is settled from flops, and prec_ready only decides whether the
  // word that leaves frees one more place, since its input budget is short.
  assign inflight = 2'(out_read != 2'b00) + 2'(macro_valid[0]) + 2'(macro_valid[1]);
  assign reserved = 3'(inflight) + fifo_count;
  assign issue = active && !issue_count[8] && ((reserved < 3'(DEPTH)) || (pop && (reserved == 3'(DEPTH))));

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_count <= 9'd0;
      out_read <= 2'b00;
      read_last <= 1'b0;
      macro_valid <= 2'b00;
      macro_last <= 2'b00;
    end else begin
      if (packet_sent) begin
        issue_count <= 9'd0;
      end else if (issue) begin
        issue_count <= issue_count + 9'd1;
      end
      out_read <= issue ? 2'b01 << send_pointer : 2'b00;
      read_last <= issue && issue_count[7:0] == 8'd255;
      macro_valid <= {macro_valid[0], out_read != 2'b00};
      macro_last <= {macro_last[0], read_last};
    end
  end

  // Skid FIFO
  assign push = macro_valid[1];
  assign read_data = send_pointer ? out_read_data1 : out_read_data0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (push) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_last[fifo_write_pointer] <= macro_last[1];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      prec_valid <= 1'b0;
      prec_last <= 1'b0;
      prec_header <= 1'b0;
      header_loaded <= 1'b0;
    end else begin
      if (load_header | pop) begin
        prec_valid <= 1'b1;
        prec_last <= pop & fifo_last[fifo_read_pointer];
        prec_header <= load_header;
      end else if (prec_ready) begin
        prec_valid <= 1'b0;
      end
      if (packet_sent) begin
        header_loaded <= 1'b0;
      end else if (load_header) begin
        header_loaded <= 1'b1;
      end
    end
  end

  // Stream stage registers
  // The data path is clocked only while a packet is posted or being sent.
  prc_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (active | out_post),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The type byte of every output header is the same, so only the fields
  // below it are stored
  always_ff @(posedge gated_clk) begin
    if (out_post) begin
      header_copy[out_post_id] <= out_header[55:0];
      count_copy[out_post_id] <= out_count;
    end
  end

  always_ff @(posedge clk) begin
    if (~rst & out_post) begin
      assert (out_header[63:56] == HEADER_TYPE)
        else $error("output header type %0h", out_header[63:56]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      out_read_addr <= issue_count[7:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      fifo_data[fifo_write_pointer] <= read_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_header) begin
      prec_data <= header_current;
    end else if (pop) begin
      prec_data <= fifo_data[fifo_read_pointer];
    end
  end

endmodule
