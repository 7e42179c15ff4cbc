// Self-checking testbench for prc against the reference cases in tests/cases
`timescale 1ns / 1ps

module prc_tb;

  localparam int DEPTH = 32768;
  localparam int PACKET_WORDS = 257;
  localparam int RESET_COUNT = 35;
  localparam int QUEUE_DEPTH = 16;
  localparam int MAX_FAILURES = 10;
  localparam int IDLE_LIMIT = 100000;
  localparam int MAX_COMPLETIONS = 256;

  localparam int PARSE_DISCARD = 0;
  localparam int PARSE_HEADER = 1;
  localparam int PARSE_CONFIG = 2;
  localparam int PARSE_CHANNEL = 3;
  localparam int PARSE_HELD = 4;

  // ports
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic chan_valid = 1'b0;
  logic chan_ready;
  logic chan_last = 1'b0;
  logic [63:0] chan_data = '0;
  logic prec_valid;
  logic prec_ready = 1'b0;
  logic prec_last;
  logic [63:0] prec_data;
  logic slot_strobe = 1'b0;
  logic slot_done;
  logic slot_error;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  // run settings
  real period_ns = 0.889;
  string test = "workload";
  int seed = 1;
  longint cycle = 0;
  longint cycle_limit = 200000;
  int failures = 0;

  // case files, each loaded at its own base: count at base, words from base + 1
  logic [64:0] source_words [0:DEPTH-1];
  logic [64:0] expect_words [0:DEPTH-1];
  int case_done = 0;
  int case_error = 0;
  int extra_done = 0;
  int extra_error = 0;

  // stimulus
  logic [31:0] random_state = 32'h2545_f491;
  bit source_enabled = 1'b0;
  bit source_eager = 1'b0;
  int source_ptr = 0;
  int source_end = 0;
  int source_next_ptr = 0;
  int source_next_end = 0;
  bit source_next_pending = 1'b0;
  int source_position = 0;
  logic [7:0] source_packet_type = '0;
  int source_channel_headers = 0;
  int source_gap = 0;
  int input_gap_percent = 0;
  int input_burst_rate = 0;
  int input_burst_max = 1;

  bit sink_enabled = 1'b0;
  int sink_first = 0;
  int sink_ptr = 0;
  int sink_end = 0;
  int sink_position = 0;
  int sink_gap = 0;
  int sink_packets = 0;
  int output_stall_percent = 0;
  int output_burst_rate = 0;
  int output_burst_max = 1;
  int strobe_permille = 0;
  bit strobe_request = 1'b0;
  int strobe_count = 0;

  // strobes aimed at a slot's first header and last word, and strobes in reset
  bit strobe_aim = 1'b0;
  int aimed_first = 0;
  int aimed_last = 0;
  int reset_strobe_percent = 0;
  int reset_strobes = 0;
  int early_strobes = 0;
  bit reset_holds_ready = 1'b0;

  // switch made at the first edge of the next reset
  bit reset_switch = 1'b0;
  bit reset_continue = 1'b0;
  int reset_source_ptr = 0;
  int reset_source_end = 0;
  int reset_sink_ptr = 0;
  int reset_sink_end = 0;

  // reset tracking
  int fall_edges = 0;
  int rise_edges = 0;
  bit reset_seen = 1'b0;
  logic reset_window;
  logic judged;
  // The synchronized reset ends on the second edge after rst_n rises, and
  // chan_ready is a flop behind it, so no port may accept a transfer through
  // the third edge and chan_ready is judged from the fourth.
  assign reset_window = (!rst_n && fall_edges >= 1) || (rst_n && reset_seen && rise_edges <= 2);
  assign judged = rst_n && reset_seen && rise_edges >= 3;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      fall_edges <= fall_edges + 1;
      rise_edges <= 0;
      reset_seen <= 1'b1;
    end else begin
      fall_edges <= 0;
      if (rise_edges < 1000) rise_edges <= rise_edges + 1;
    end
  end

  // reference parser and slot state
  int parse_state = PARSE_DISCARD;
  int parse_words = 0;
  logic [5:0] parse_index = '0;
  logic [5:0] header_count = '0;
  logic [3:0] header_iterations = '0;
  logic [3:0] header_steps = '0;
  int config_count = RESET_COUNT;
  int config_iterations = 4;
  int config_steps = 8;
  logic [5:0] queue_index [0:QUEUE_DEPTH-1];
  int queue_count [0:QUEUE_DEPTH-1];
  int queue_iterations [0:QUEUE_DEPTH-1];
  int queue_steps [0:QUEUE_DEPTH-1];
  int queue_head = 0;
  int queue_tail = 0;
  int accepted_count = 0;
  int completed_count = 0;
  int drop_events = 0;
  int close_error_events = 0;
  int done_events = 0;
  bit slot_open = 1'b0;
  bit slot_clamp = 1'b0;
  bit have_previous = 1'b0;
  logic [5:0] previous_index = '0;
  logic [5:0] current_index = '0;
  int current_count = RESET_COUNT;
  bit nondefault_loops = 1'b0;
  // Every slot event shows in the second cycle after it: bit 1 is due two
  // edges after the event is seen, bit 0 at the next edge. A drop counts from
  // the transfer of its word, so it shows in the cycle after the word is parsed.
  logic [1:0] done_due = '0;
  logic [1:0] error_due = '0;
  int idle_cycles = 0;

  // chan_ready is judged against the parser as it stood two edges earlier
  bit waiting_1 = 1'b0;
  bit waiting_2 = 1'b0;
  int accepted_1 = 0;
  int accepted_2 = 0;

  // channel header in the input registers until a buffer is released
  longint held_cycle = 0;
  bit held_waited = 1'b0;
  int held_released = 0;

  // words taken in the last cycle before chan_ready falls, by kind
  int between_channel = 0;
  int between_channel_illegal = 0;
  int between_config = 0;
  int between_nop = 0;
  bit last_taken_header = 1'b0;
  logic [64:0] last_taken_word = '0;
  int configs_taken = 0;

  longint completion_cycle [0:MAX_COMPLETIONS-1];
  int completions = 0;
  longint channel_end_cycle = -1;
  longint config_cycle = -1;
  longint offer_cycle [0:MAX_COMPLETIONS-1];
  int offers = 0;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(next_random() % limit);
  endfunction

  task automatic finish_run();
    $display("%s ended at cycle %0d with %0d failures", test, cycle, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failures = failures + 1;
    if (failures >= MAX_FAILURES) finish_run();
  endtask

  // case loading
  task automatic load_case(input string name, input int base, output int in_first, output int in_last,
                           output int out_first, output int out_last);
    string path;
    int fd;
    int fields;
    int in_count;
    int out_count;
    path = {"tests/cases/", name, ".in.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot read ", path});
      finish_run();
    end
    $fclose(fd);
    $readmemh(path, source_words, base);
    in_count = int'(source_words[base]);
    path = {"tests/cases/", name, ".out.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot read ", path});
      finish_run();
    end
    $fclose(fd);
    $readmemh(path, expect_words, base);
    out_count = int'(expect_words[base]);
    path = {"tests/cases/", name, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot read ", path});
      finish_run();
    end
    fields = $fscanf(fd, "done %d error %d", case_done, case_error);
    $fclose(fd);
    if (fields != 2) begin
      fail({"cannot parse ", path});
      finish_run();
    end
    if (in_count <= 0 || base + in_count >= DEPTH || out_count < 0 || base + out_count >= DEPTH ||
        out_count % PACKET_WORDS != 0 || source_words[base + in_count][64] !== 1'b1 ||
        (out_count > 0 && expect_words[base + out_count][64] !== 1'b1)) begin
      fail($sformatf("case %s has bad word counts (%0d in, %0d out)", name, in_count, out_count));
      finish_run();
    end
    cycle_limit = cycle_limit + 80000 * (out_count / PACKET_WORDS);
    in_first = base + 1;
    in_last = base + 1 + in_count;
    out_first = base + 1;
    out_last = base + 1 + out_count;
    $display("case %s: %0d input words, %0d output packets, done %0d error %0d", name, in_count,
             out_count / PACKET_WORDS, case_done, case_error);
  endtask

  // reference state after reset
  task automatic clear_reference();
    parse_state = PARSE_DISCARD;
    parse_words = 0;
    config_count = RESET_COUNT;
    config_iterations = 4;
    config_steps = 8;
    queue_head = 0;
    queue_tail = 0;
    accepted_count = 0;
    completed_count = 0;
    drop_events = 0;
    close_error_events = 0;
    done_events = 0;
    slot_open = 1'b0;
    slot_clamp = 1'b0;
    have_previous = 1'b0;
    done_due = '0;
    error_due = '0;
    waiting_1 = 1'b0;
    waiting_2 = 1'b0;
    accepted_1 = 0;
    accepted_2 = 0;
    held_waited = 1'b0;
    completions = 0;
    channel_end_cycle = -1;
    config_cycle = -1;
    offers = 0;
  endtask

  task automatic drop_packet();
    drop_events = drop_events + 1;
    error_due[1] = 1'b1;
  endtask

  // parser rules on one transferred input word
  task automatic parse_word(input logic [63:0] data, input logic last);
    logic [7:0] kind;
    logic legal;
    if (parse_state == PARSE_HELD) parse_state = PARSE_CHANNEL;
    case (parse_state)
      PARSE_DISCARD: begin
        if (last) parse_state = PARSE_HEADER;
      end
      PARSE_HEADER: begin
        kind = data[63:56];
        legal = data[55:48] == 8'hb5 && ((kind == 8'h00 && data[47:32] == 16'd0) ||
                                         (kind == 8'h01 && data[47:32] == 16'd1) ||
                                         (kind == 8'h02 && data[47:32] == 16'd256));
        if (!legal) begin
          drop_packet();
          parse_state = last ? PARSE_HEADER : PARSE_DISCARD;
        end else if (kind == 8'h00) begin
          if (!last) begin
            drop_packet();
            parse_state = PARSE_DISCARD;
          end
        end else if (last) begin
          drop_packet();
        end else if (kind == 8'h01) begin
          header_count = data[29:24];
          header_iterations = data[23:20];
          header_steps = data[19:16];
          parse_state = PARSE_CONFIG;
        end else begin
          parse_index = data[29:24];
          parse_words = 0;
          parse_state = PARSE_HELD;
          held_cycle = cycle;
          held_waited = 1'b0;
        end
      end
      PARSE_CONFIG: begin
        if (!last) begin
          drop_packet();
          parse_state = PARSE_DISCARD;
        end else begin
          parse_state = PARSE_HEADER;
          if (header_count == 0 || header_iterations == 0 || header_steps == 0 || !data[55] || !data[23]) begin
            drop_packet();
          end else begin
            config_count = int'(header_count);
            config_iterations = int'(header_iterations);
            config_steps = int'(header_steps);
            config_cycle = cycle;
            configs_taken = configs_taken + 1;
            $display("configuration (%0d iterations, %0d steps, %0d per slot) taken at cycle %0d with %0d subbands held",
                     config_iterations, config_steps, config_count, cycle, accepted_count - completed_count);
          end
        end
      end
      default: begin
        parse_words = parse_words + 1;
        if (parse_words < 256 && last) begin
          drop_packet();
          parse_state = PARSE_HEADER;
        end else if (parse_words == 256 && !last) begin
          drop_packet();
          parse_state = PARSE_DISCARD;
        end else if (parse_words == 256) begin
          if (queue_tail - queue_head >= QUEUE_DEPTH) fail("reference queue overflow");
          queue_index[queue_tail % QUEUE_DEPTH] = parse_index;
          queue_count[queue_tail % QUEUE_DEPTH] = config_count;
          queue_iterations[queue_tail % QUEUE_DEPTH] = config_iterations;
          queue_steps[queue_tail % QUEUE_DEPTH] = config_steps;
          queue_tail = queue_tail + 1;
          accepted_count = accepted_count + 1;
          channel_end_cycle = cycle;
          parse_state = PARSE_HEADER;
        end
      end
    endcase
  endtask

  // slot rules on one transferred output word
  task automatic slot_word(input logic [63:0] data, input int position);
    logic [5:0] index;
    if (position == 0) begin
      index = data[55:50];
      if (queue_head == queue_tail) begin
        fail($sformatf("precoder header %h with no channel packet accepted", data));
        current_count = RESET_COUNT;
      end else begin
        if (queue_index[queue_head % QUEUE_DEPTH] != index) begin
          fail($sformatf("precoder header index %0d, channel packet index %0d", index,
                         queue_index[queue_head % QUEUE_DEPTH]));
        end
        current_count = queue_count[queue_head % QUEUE_DEPTH];
        if (queue_iterations[queue_head % QUEUE_DEPTH] != 4 || queue_steps[queue_head % QUEUE_DEPTH] != 8) begin
          nondefault_loops = 1'b1;
        end
        queue_head = queue_head + 1;
      end
      if (slot_open && have_previous && index <= previous_index) begin
        done_due[1] = 1'b1;
        error_due[1] = 1'b1;
        done_events = done_events + 1;
        close_error_events = close_error_events + 1;
        slot_clamp = 1'b0;
      end
      if (!slot_open) slot_clamp = 1'b0;
      slot_open = 1'b1;
      slot_clamp = slot_clamp | data[49];
      have_previous = 1'b1;
      previous_index = index;
      current_index = index;
    end
    if (position == PACKET_WORDS - 1) begin
      completed_count = completed_count + 1;
      if (int'(current_index) == current_count - 1) begin
        done_due[1] = 1'b1;
        done_events = done_events + 1;
        if (slot_clamp) begin
          error_due[1] = 1'b1;
          close_error_events = close_error_events + 1;
        end
        slot_open = 1'b0;
        slot_clamp = 1'b0;
      end
    end
  endtask

  // one clock edge: checks, then drive the next cycle
  always @(posedge clk_core) begin
    bit chan_fire;
    bit prec_fire;
    bit reset_edge;
    bit gap;
    bit fire_strobe;
    bit aim;
    bit hold_for_aim;
    bit open_at_start;
    int position_at_start;
    logic [64:0] expected;
    int scan;

    cycle = cycle + 1;
    chan_fire = chan_valid && chan_ready;
    prec_fire = prec_valid && prec_ready;
    reset_edge = !rst_n && fall_edges == 0;

    if (chan_fire || prec_fire) idle_cycles = 0;
    else idle_cycles = idle_cycles + 1;
    if (idle_cycles == IDLE_LIMIT && (source_enabled || sink_enabled)) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (%0d of %0d words sent, %0d of %0d received)",
                     IDLE_LIMIT, source_ptr, source_end, sink_ptr, sink_end));
      finish_run();
    end
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
      finish_run();
    end

    // pulses and ready against the reference
    if (judged) begin
      if (slot_done !== done_due[0]) begin
        fail($sformatf("slot_done %b, expected %b", slot_done, done_due[0]));
      end
      if (slot_error !== error_due[0]) begin
        fail($sformatf("slot_error %b, expected %b (drops %0d, closes with error %0d)", slot_error, error_due[0],
                       drop_events, close_error_events));
      end
      if (!chan_ready && (!waiting_2 || accepted_2 - completed_count < 4)) begin
        fail($sformatf("chan_ready low at edge %0d after rst_n rose, parser %0s two edges before, at most %0d channel buffers held",
                       rise_edges + 1, waiting_2 ? "waiting for a header" : "not waiting for a header",
                       accepted_2 - completed_count));
      end
      // A subband is released only after its output buffer was written, which
      // waits for the packet two before it to leave, so six packets ahead of the
      // output mean four held channel buffers.
      if (chan_ready !== 1'b0 && waiting_2 && accepted_2 - completed_count >= 6) begin
        fail($sformatf("chan_ready %b while waiting for a header with %0d channel packets ahead of the output",
                       chan_ready, accepted_2 - completed_count));
      end

      // word taken in the last cycle before chan_ready fell
      if (!chan_ready && last_taken_header) begin
        case (last_taken_word[63:56])
          8'h00: between_nop = between_nop + 1;
          8'h01: between_config = between_config + 1;
          8'h02: begin
            if (last_taken_word[64] || last_taken_word[55:48] != 8'hb5 || last_taken_word[47:32] != 16'd256) begin
              between_channel_illegal = between_channel_illegal + 1;
            end else begin
              between_channel = between_channel + 1;
            end
          end
          default: begin
          end
        endcase
      end

      // The held header is parsed when a buffer is released, and chan_ready
      // rises in the cycle after. Before the second edge ready still shows the
      // state from before the header was parsed.
      if (parse_state == PARSE_HELD) begin
        if (!chan_ready) begin
          held_waited = 1'b1;
        end else if (cycle >= held_cycle + 2) begin
          parse_state = PARSE_CHANNEL;
          if (held_waited) held_released = held_released + 1;
        end
      end
    end
    done_due = {1'b0, done_due[1]};
    error_due = {1'b0, error_due[1]};
    last_taken_header = 1'b0;

    // cycle in which each precoder header is first offered
    if (prec_valid === 1'b1 && sink_position == 0 && offers == sink_packets && offers < MAX_COMPLETIONS) begin
      offer_cycle[offers] = cycle;
      offers = offers + 1;
    end

    // input transfer
    if (chan_fire) begin
      source_ptr = source_ptr + 1;
      if (source_position == 0) begin
        source_packet_type = chan_data[63:56];
        if (chan_data[63:56] == 8'h02) source_channel_headers = source_channel_headers + 1;
      end
      last_taken_header = source_position == 0 && judged;
      last_taken_word = {chan_last, chan_data};
      source_position = chan_last ? 0 : source_position + 1;
      if (judged) parse_word(chan_data, chan_last);
      if (source_eager && rst_n) begin
        $display("first input word after reset taken at edge %0d after rst_n rose", rise_edges + 1);
      end
      source_eager = 1'b0;
    end

    // The strobe is judged against the slot as it stood at the start of the cycle
    open_at_start = slot_open;
    position_at_start = sink_position;

    // output transfer
    if (prec_fire) begin
      if (sink_ptr >= sink_end) begin
        fail($sformatf("unexpected output word %h last %b", prec_data, prec_last));
      end else begin
        expected = expect_words[sink_ptr];
        if (prec_data !== expected[63:0] || prec_last !== expected[64]) begin
          fail($sformatf("output word %0d (packet %0d word %0d): expected %h last %b, got %h last %b",
                         sink_ptr - sink_first, sink_packets, sink_position, expected[63:0], expected[64], prec_data,
                         prec_last));
        end
      end
      if (prec_last !== (sink_position == PACKET_WORDS - 1)) begin
        fail($sformatf("prec_last %b on packet word %0d", prec_last, sink_position));
      end
      if (judged) slot_word(prec_data, sink_position);
      if (sink_position == PACKET_WORDS - 1 && completions < MAX_COMPLETIONS) begin
        completion_cycle[completions] = cycle;
        completions = completions + 1;
      end
      sink_ptr = sink_ptr + 1;
      if (sink_position == PACKET_WORDS - 1) begin
        sink_position = 0;
        sink_packets = sink_packets + 1;
      end else begin
        sink_position = sink_position + 1;
      end
    end

    // strobe sampled at this edge
    if (slot_strobe && judged) begin
      strobe_count = strobe_count + 1;
      if (open_at_start) error_due[1] = 1'b1;
      if (prec_fire && position_at_start == 0 && !open_at_start) aimed_first = aimed_first + 1;
      if (prec_fire && position_at_start == PACKET_WORDS - 1 && !slot_open) aimed_last = aimed_last + 1;
    end
    if (slot_strobe && !judged && reset_seen) begin
      if (rise_edges == 2) early_strobes = early_strobes + 1;
      else reset_strobes = reset_strobes + 1;
    end

    // first edge of a reset
    if (reset_edge) begin
      clear_reference();
      source_eager = source_enabled;
      if (reset_switch) begin
        if (reset_continue && (source_position != 0 || (chan_valid && !chan_fire))) begin
          scan = source_ptr;
          while (scan < source_end && !source_words[scan][64]) scan = scan + 1;
          source_end = scan + 1;
          source_next_ptr = reset_source_ptr;
          source_next_end = reset_source_end;
          source_next_pending = 1'b1;
        end else begin
          source_ptr = reset_source_ptr;
          source_end = reset_source_end;
          source_next_pending = 1'b0;
          source_position = 0;
        end
        sink_first = reset_sink_ptr;
        sink_ptr = reset_sink_ptr;
        sink_end = reset_sink_end;
        reset_switch = 1'b0;
      end
      sink_position = 0;
      sink_packets = 0;
    end

    waiting_2 = waiting_1;
    accepted_2 = accepted_1;
    waiting_1 = parse_state == PARSE_HEADER || parse_state == PARSE_HELD;
    accepted_1 = accepted_count;

    // next input word
    if (!(chan_valid && !chan_fire) || reset_edge) begin
      if (source_ptr >= source_end && source_next_pending) begin
        source_ptr = source_next_ptr;
        source_end = source_next_end;
        source_next_pending = 1'b0;
        source_position = 0;
      end
      gap = 1'b0;
      if (source_gap > 0) begin
        source_gap = source_gap - 1;
        gap = 1'b1;
      end else if (random_below(100000) < input_burst_rate) begin
        source_gap = 1 + random_below(input_burst_max);
        gap = 1'b1;
      end else if (random_below(100) < input_gap_percent) begin
        gap = 1'b1;
      end
      if (source_eager) gap = 1'b0;
      if (source_enabled && source_ptr < source_end && !gap) begin
        chan_valid <= 1'b1;
        chan_data <= source_words[source_ptr][63:0];
        chan_last <= source_words[source_ptr][64];
      end else begin
        chan_valid <= 1'b0;
        chan_data <= {next_random(), next_random()};
        chan_last <= next_random() >= 32'h8000_0000;
      end
    end

    // strobe
    fire_strobe = 1'b0;
    if (judged && (strobe_request || random_below(1000) < strobe_permille)) begin
      fire_strobe = 1'b1;
      strobe_request = 1'b0;
    end

    // Aimed strobe: ready stays low until the header that opens a slot, or the
    // word that closes one, is offered, and that word is then taken in the
    // cycle of a strobe. A slot that holds a clamped subband is not aimed at
    // its close, since the strobe's error would hide the close's own.
    aim = 1'b0;
    hold_for_aim = 1'b0;
    if (strobe_aim && judged && sink_enabled && !reset_edge &&
        ((sink_position == 0 && !slot_open) ||
         (sink_position == PACKET_WORDS - 1 && int'(current_index) == current_count - 1 && !slot_clamp))) begin
      if (prec_valid === 1'b1 && !prec_fire) begin
        aim = 1'b1;
        fire_strobe = 1'b1;
      end else begin
        hold_for_aim = 1'b1;
      end
    end

    // Strobes while the reset is held, and in the first cycle after the
    // synchronized reset ends
    if (reset_strobe_percent > 0 && reset_seen && !judged) begin
      if (rst_n && rise_edges == 1) fire_strobe = 1'b1;
      else if (!rst_n && random_below(100) < reset_strobe_percent) fire_strobe = 1'b1;
    end
    slot_strobe <= fire_strobe;

    // next output ready
    gap = 1'b0;
    if (sink_gap > 0) begin
      sink_gap = sink_gap - 1;
      gap = 1'b1;
    end else if (random_below(100000) < output_burst_rate) begin
      sink_gap = 1 + random_below(output_burst_max);
      gap = 1'b1;
    end else if (random_below(100) < output_stall_percent) begin
      gap = 1'b1;
    end
    if (aim) gap = 1'b0;
    else if (hold_for_aim) gap = 1'b1;
    if (reset_holds_ready && (!rst_n || reset_edge)) gap = 1'b1;
    prec_ready <= sink_enabled && !gap;
  end

  // protocol rules
  property hold_until_taken(logic valid, logic ready, logic [64:0] word);
    @(posedge clk_core) disable iff (!rst_n || !reset_seen) (valid && !ready) |=> (valid && $stable(word));
  endproperty

  precoder_hold: assert property (hold_until_taken(prec_valid, prec_ready, {prec_last, prec_data}))
    else fail("prec_valid dropped or prec_data changed before the word was taken");

  channel_hold: assert property (hold_until_taken(chan_valid, chan_ready, {chan_last, chan_data}))
    else fail("bench source broke the channel handshake");

  reset_quiet: assert property (@(posedge clk_core) reset_window |-> !chan_ready && !prec_valid && !slot_done && !slot_error)
    else fail($sformatf("during reset chan_ready %b prec_valid %b slot_done %b slot_error %b", $sampled(chan_ready),
                        $sampled(prec_valid), $sampled(slot_done), $sampled(slot_error)));

  // Power budget of every precoder packet: sum_j S_j 2^(2 x_j - 30) <= P (1 + 2^-8) + 2^-54,
  // with P of the last legal configuration before the subband's channel packet. The
  // reference parser runs in the same edge, so its results are read at the falling edge.
  real budget_power = 1.0;
  real budget_queue [$];
  real budget_packet_power = 1.0;
  int budget_accepted = 0;
  longint budget_config_cycle = -1;
  logic [63:0] budget_input_word = '0;
  int budget_position = 0;
  int budget_exponent [8];
  longint budget_column [8];

  always @(posedge clk_core) begin
    logic signed [15:0] field;
    real total;
    real limit;
    if (chan_valid && chan_ready) budget_input_word = chan_data;
    if (!rst_n) begin
      budget_position = 0;
    end else if (prec_valid && prec_ready) begin
      if (budget_position == 0) begin
        for (int j = 0; j < 8; j++) begin
          budget_exponent[j] = int'($signed(prec_data[6*j +: 6]));
          budget_column[j] = 0;
        end
        if (budget_queue.size() == 0) fail("precoder packet with no channel packet for its power budget");
        else budget_packet_power = budget_queue.pop_front();
      end else begin
        for (int f = 0; f < 4; f++) begin
          field = prec_data[16*f +: 16];
          budget_column[(budget_position - 1) / 32] += longint'(field) * longint'(field);
        end
      end
      if (budget_position == PACKET_WORDS - 1) begin
        total = 0.0;
        for (int j = 0; j < 8; j++) total += real'(budget_column[j]) * 2.0 ** real'(2 * budget_exponent[j] - 30);
        limit = budget_packet_power * (1.0 + 2.0 ** -8.0) + 2.0 ** -54.0;
        if (total > limit) begin
          fail($sformatf("precoder packet %0d carries power %g, above the budget %g of P = %g", sink_packets, total,
                         limit, budget_packet_power));
        end
        budget_position = 0;
      end else begin
        budget_position = budget_position + 1;
      end
    end
  end

  always @(negedge clk_core) begin
    if (!rst_n) begin
      budget_power = 1.0;
      budget_queue.delete();
      budget_accepted = 0;
    end else begin
      if (config_cycle == cycle && config_cycle != budget_config_cycle) begin
        budget_power = real'(budget_input_word[55:32]) * 2.0 ** real'(int'($signed(budget_input_word[63:56])) - 23);
        budget_config_cycle = config_cycle;
      end
      while (budget_accepted < accepted_count) begin
        budget_queue.push_back(budget_power);
        budget_accepted = budget_accepted + 1;
      end
    end
  end

  // run sequencing
  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    repeat (length) @(negedge clk_core);
    rst_n = 1'b1;
  endtask

  task automatic wait_finished(input string name);
    int drain;
    do @(negedge clk_core);
    while (!(source_ptr >= source_end && !source_next_pending && !chan_valid && sink_ptr >= sink_end));
    drain = 0;
    while (drain < 200) begin
      @(negedge clk_core);
      drain = drain + 1;
    end
    if (queue_head != queue_tail) fail($sformatf("%0d accepted channel packets gave no output", queue_tail - queue_head));
    if (done_events != case_done + extra_done || drop_events + close_error_events != case_error + extra_error) begin
      fail($sformatf("%s: slot_done %0d and slot_error events %0d (drops %0d), expected done %0d error %0d",
                     name, done_events, drop_events + close_error_events, drop_events, case_done + extra_done,
                     case_error + extra_error));
    end
    $display("%s: %0d output packets, slot_done %0d, drops %0d, closes with error %0d, strobes %0d", name,
             sink_packets, done_events, drop_events, close_error_events, strobe_count);
    $display("headers taken before chan_ready fell: %0d channel, %0d illegal channel, %0d configuration, %0d no-operation; %0d channel headers held until a release",
             between_channel, between_channel_illegal, between_config, between_nop, held_released);
    if (strobe_aim) begin
      $display("strobes with the header that opens a slot %0d, with the word that closes one %0d", aimed_first,
               aimed_last);
      if (aimed_first == 0 || aimed_last == 0) fail("no strobe met the first header or the last word of a slot");
    end
    if (reset_strobe_percent > 0) begin
      $display("strobes while rst_n was low or the reset synchronizer held %0d, in the first cycle after it %0d",
               reset_strobes, early_strobes);
      if (early_strobes == 0) fail("no strobe in the first cycle after a reset");
    end
  endtask

  // index after the given number of channel packets
  function automatic int packet_end(input int first, input int last, input int packets);
    int scan;
    int seen;
    bit start;
    logic [7:0] kind;
    scan = first;
    seen = 0;
    start = 1'b1;
    kind = '0;
    while (scan < last && seen < packets) begin
      if (start) kind = source_words[scan][63:56];
      start = source_words[scan][64];
      if (start && kind == 8'h02) seen = seen + 1;
      scan = scan + 1;
    end
    return scan;
  endfunction

  task automatic append_input(input int first, input int last, inout int tail);
    for (int i = first; i < last; i++) begin
      source_words[tail] = source_words[i];
      tail = tail + 1;
    end
  endtask

  task automatic append_output(input int first, input int last, inout int tail);
    for (int i = first; i < last; i++) begin
      expect_words[tail] = expect_words[i];
      tail = tail + 1;
    end
  endtask

  // A whole case at the tails, its pulse counts added to the expected ones.
  // Each case is loaded at the bottom and copied before the next one is loaded.
  task automatic append_case(input string name, inout int in_tail, inout int out_tail);
    int in_first;
    int in_last;
    int out_first;
    int out_last;
    load_case(name, 0, in_first, in_last, out_first, out_last);
    append_input(in_first, in_last, in_tail);
    append_output(out_first, out_last, out_tail);
    extra_done = extra_done + case_done;
    extra_error = extra_error + case_error;
  endtask

  function automatic logic [63:0] header_word(input logic [7:0] kind, input logic [7:0] sync, input logic [15:0] length,
                                              input logic [5:0] field, input logic [3:0] iterations,
                                              input logic [3:0] steps);
    return {kind, sync, length, 2'(next_random()), field, iterations, steps, 16'(next_random())};
  endfunction

  function automatic logic [31:0] config_value(input bit normalized);
    logic [31:0] value;
    value = next_random();
    value[23] = normalized;
    return value;
  endfunction

  function automatic logic [15:0] wrong_length(input logic [15:0] length);
    logic [15:0] value;
    value = 16'(next_random());
    if (value == length) value = value ^ 16'h0100;
    return value;
  endfunction

  task automatic put_word(input logic [63:0] data, input bit last, inout int tail);
    source_words[tail] = {last, data};
    tail = tail + 1;
  endtask

  // One packet that the parser must drop exactly once, ending on a word with chan_last
  task automatic append_junk(input int kind, inout int tail);
    logic [7:0] sync;
    logic [7:0] type_code;
    logic [5:0] count;
    logic [3:0] iterations;
    logic [3:0] steps;
    int words;
    sync = 8'(next_random());
    if (sync == 8'hb5) sync = 8'hb4;
    type_code = 8'(3 + random_below(253));
    count = 6'(1 + random_below(63));
    iterations = 4'(1 + random_below(15));
    steps = 4'(1 + random_below(15));
    case (kind)
      0: put_word(header_word(8'(random_below(3)), sync, 16'd0, count, iterations, steps), 1'b1, tail);
      1: begin
        put_word(header_word(type_code, 8'hb5, 16'(next_random()), count, iterations, steps), 1'b0, tail);
        words = 1 + random_below(3);
        for (int i = 0; i < words; i++) put_word({next_random(), next_random()}, i == words - 1, tail);
      end
      2: put_word(header_word(8'h00, 8'hb5, wrong_length(16'd0), count, iterations, steps), 1'b1, tail);
      3: begin
        put_word(header_word(8'h01, 8'hb5, wrong_length(16'd1), count, iterations, steps), 1'b0, tail);
        put_word({config_value(1'b1), config_value(1'b1)}, 1'b1, tail);
      end
      4: begin
        put_word(header_word(8'h02, 8'hb5, wrong_length(16'd256), count, iterations, steps), 1'b0, tail);
        put_word({next_random(), next_random()}, 1'b1, tail);
      end
      5, 6, 7: begin
        put_word(header_word(8'h01, 8'hb5, 16'd1, kind == 5 ? 6'd0 : count, kind == 6 ? 4'd0 : iterations,
                             kind == 7 ? 4'd0 : steps), 1'b0, tail);
        put_word({config_value(1'b1), config_value(1'b1)}, 1'b1, tail);
      end
      8, 9: begin
        put_word(header_word(8'h01, 8'hb5, 16'd1, count, iterations, steps), 1'b0, tail);
        put_word({config_value(kind != 8), config_value(kind != 9)}, 1'b1, tail);
      end
      10: put_word(header_word(8'h01, 8'hb5, 16'd1, count, iterations, steps), 1'b1, tail);
      11: begin
        put_word(header_word(8'h01, 8'hb5, 16'd1, count, iterations, steps), 1'b0, tail);
        put_word({config_value(1'b1), config_value(1'b1)}, 1'b0, tail);
        put_word({next_random(), next_random()}, 1'b1, tail);
      end
      12: put_word(header_word(8'h02, 8'hb5, 16'd256, count, iterations, steps), 1'b1, tail);
      13: begin
        put_word(header_word(8'h02, 8'hb5, 16'd256, count, iterations, steps), 1'b0, tail);
        words = 1 + random_below(255);
        for (int i = 0; i < words; i++) put_word({next_random(), next_random()}, i == words - 1, tail);
      end
      14: begin
        put_word(header_word(8'h02, 8'hb5, 16'd256, count, iterations, steps), 1'b0, tail);
        words = 257 + random_below(3);
        for (int i = 0; i < words; i++) put_word({next_random(), next_random()}, i == words - 1, tail);
      end
      default: begin
        put_word(header_word(8'h00, 8'hb5, 16'd0, count, iterations, steps), 1'b0, tail);
        put_word({next_random(), next_random()}, 1'b1, tail);
      end
    endcase
  endtask

  // Copy a case stream with reserved header bits set at random and, after
  // each packet but the first, the given number of dropped packets of every
  // kind in turn. Reserved bits are ignored and a drop changes nothing, so the
  // case's own output stands; only slot_error gains one pulse for each drop.
  task automatic append_mixed(input int first, input int last, input int per_packet, inout int tail, inout int drops);
    logic [63:0] header;
    bit start;
    int packets;
    int kind;
    int inserted;
    start = 1'b1;
    packets = 0;
    kind = random_below(16);
    inserted = 0;
    for (int i = first; i < last; i++) begin
      header = source_words[i][63:0];
      if (start && header[55:48] == 8'hb5) begin
        case (header[63:56])
          8'h00: header[31:0] = next_random();
          8'h01: header = {header[63:32], 2'(next_random()), header[29:16], 16'(next_random())};
          8'h02: header = {header[63:32], 2'(next_random()), header[29:24], 19'(next_random()), header[4:0]};
          default: begin
          end
        endcase
      end
      put_word(start ? header : source_words[i][63:0], source_words[i][64], tail);
      start = source_words[i][64];
      if (start) begin
        packets = packets + 1;
        for (int j = 0; j < per_packet && packets > 1; j++) begin
          append_junk(kind, tail);
          kind = (kind + 1) % 16;
          inserted = inserted + 1;
        end
      end
    end
    drops = drops + inserted;
    $display("%0d dropped packets inserted", inserted);
  endtask

  task automatic start_streams(input int in_first, input int in_last, input int out_first, input int out_last);
    source_ptr = in_first;
    source_end = in_last;
    source_position = 0;
    sink_first = out_first;
    sink_ptr = out_first;
    sink_end = out_last;
    source_enabled = 1'b1;
    sink_enabled = 1'b1;
  endtask

  task automatic random_stalls();
    input_gap_percent = random_below(60);
    input_burst_rate = random_below(20);
    input_burst_max = 500 + random_below(3000);
    output_stall_percent = random_below(60);
    output_burst_rate = random_below(5);
    output_burst_max = 1000 + random_below(16000);
    $display("stalls: input %0d%% and %0d bursts per 100k cycles up to %0d, output %0d%% and %0d per 100k up to %0d",
             input_gap_percent, input_burst_rate, input_burst_max, output_stall_percent, output_burst_rate,
             output_burst_max);
  endtask

  // runs
  initial begin
    int in_first;
    int in_last;
    int out_first;
    int out_last;
    int post_in_first;
    int post_in_last;
    int post_out_first;
    int post_out_last;
    int target;
    int word;
    int in_tail;
    int out_tail;
    string post_name;
    int worst;
    int interval;
    int packet_first;
    int first_hold;
    int second_hold;
    int hold_cycles;
    int gap_percent;
    int burst_rate;
    longint subband_time;
    longint running_start;
    string case_name;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) random_state = 32'h1;
    $display("prc_tb: test %s seed %0d period %0.3f ns", test, seed, period_ns);

    fork
      forever begin
        #(period_ns / 2.0) clk_core = ~clk_core;
      end
    join_none

    // rst_n falls before the first clock edge, so the opening reset of 4
    // cycles starts from whatever state the flops and SRAMs power up in, and
    // the RTL's own assertions never see that state outside reset.
    #(period_ns / 4.0);
    apply_reset(4);
    repeat (2) @(negedge clk_core);

    case (test)
      "workload": begin
        load_case("workload", 0, in_first, in_last, out_first, out_last);
        strobe_request = 1'b1;
        start_streams(in_first, in_last, out_first, out_last);
        wait_finished("workload");
        if (nondefault_loops) fail("workload case is not at the default loop counts");
        if (completions < 3) begin
          fail("workload needs at least three subbands for a steady-state figure");
        end else begin
          worst = 0;
          for (int i = 2; i < completions; i++) begin
            interval = int'(completion_cycle[i] - completion_cycle[i - 1]);
            $display("subband %0d out %0d cycles after subband %0d", i, interval, i - 1);
            if (interval > worst) worst = interval;
          end
          $display("first subband out after %0d cycles", completion_cycle[0]);
          $display("FIGURE subband_cycles %0d", worst);
        end
      end

      // First workload subband twice, then the stalls case. Each index 0 after
      // the first closes the open slot short. The stalls configuration lowers
      // the loop counts from 4 and 8 to 2 and 3, and it is held back until the
      // second copy of the subband, at the defaults, is past its second
      // iteration (seed 1) or its third (seed 2), so its iteration count already
      // stands above the new limit. The first copy runs alone and gives the
      // time from a channel packet to its precoder header.
      "stalls": begin
        load_case("workload", 0, in_first, in_last, out_first, out_last);
        load_case("stalls", DEPTH / 4, post_in_first, post_in_last, post_out_first, post_out_last);
        packet_first = packet_end(in_first, in_last, 0);
        while (!source_words[packet_first][64]) packet_first = packet_first + 1;
        packet_first = packet_first + 1;
        in_tail = DEPTH / 2;
        append_input(in_first, packet_end(in_first, in_last, 1), in_tail);
        first_hold = in_tail;
        append_input(packet_first, packet_end(in_first, in_last, 1), in_tail);
        second_hold = in_tail;
        append_input(post_in_first, post_in_last, in_tail);
        out_tail = DEPTH / 2;
        append_output(out_first, out_first + PACKET_WORDS, out_tail);
        append_output(out_first, out_first + PACKET_WORDS, out_tail);
        append_output(post_out_first, post_out_last, out_tail);
        extra_done = 2;
        extra_error = 2;
        random_stalls();
        strobe_permille = 1;
        strobe_request = 1'b1;
        strobe_aim = 1'b1;
        start_streams(DEPTH / 2, in_tail, DEPTH / 2, out_tail);

        source_end = first_hold;
        do @(negedge clk_core);
        while (!(completions >= 1));
        subband_time = offer_cycle[0] - channel_end_cycle;
        source_end = second_hold;
        do @(negedge clk_core);
        while (!(accepted_count >= 2));
        running_start = channel_end_cycle;
        hold_cycles = int'(subband_time * (seed % 2 == 1 ? 0.58 : 0.80));
        while (cycle < running_start + hold_cycles) @(negedge clk_core);
        gap_percent = input_gap_percent;
        burst_rate = input_burst_rate;
        input_gap_percent = 0;
        input_burst_rate = 0;
        source_end = in_tail;
        while (config_cycle < 0 && offers < 2) @(negedge clk_core);
        input_gap_percent = gap_percent;
        input_burst_rate = burst_rate;
        wait_finished("workload subband twice and stalls");
        if (config_cycle < 0 || offers < 2 || config_cycle >= offer_cycle[1]) begin
          fail($sformatf("configuration taken at cycle %0d, not while the second workload subband ran (out at cycle %0d)",
                         config_cycle, offers < 2 ? -1 : offer_cycle[1]));
        end else begin
          $display("configuration taken %0d cycles into the running subband, %0d cycles before its output of %0d",
                   config_cycle - running_start, offer_cycle[1] - config_cycle, subband_time);
        end
      end

      // Singular channels, a pivot clamped in a bisection step, weak users that
      // are switched off, users on disjoint antennas, Gram entries with a real
      // part of -1, a c_k in the third quadrant at a power of two, and two
      // saturated T entries, one whose real part rounds from -1 to 0, a
      // column lost on a rank-4 channel, and a saturated B sent after a
      // rejected step whose final T rounds from -1 to 0, user 4 off at the
      // end of a subband, three line-of-sight channels: users on one path,
      // users 0.25 degrees apart, and a user switched off at gmax above 2^24,
      // a line-of-sight channel with a zero user, and two identical users at
      // 20 and 30 dB. Every case closes its own slot, so the cases follow one
      // another in one stream.
      "singular": begin
        in_tail = DEPTH / 2;
        out_tail = DEPTH / 2;
        append_case("singular", in_tail, out_tail);
        append_case("pivot_clamp", in_tail, out_tail);
        append_case("weak_users", in_tail, out_tail);
        append_case("orthogonal", in_tail, out_tail);
        append_case("small_parts", in_tail, out_tail);
        append_case("negative_c", in_tail, out_tail);
        append_case("saturated_t", in_tail, out_tail);
        append_case("saturated_t_seed2", in_tail, out_tail);
        append_case("lost_column", in_tail, out_tail);
        append_case("saturated_final_t", in_tail, out_tail);
        append_case("off_user_4", in_tail, out_tail);
        append_case("los_common", in_tail, out_tail);
        append_case("los_close", in_tail, out_tail);
        append_case("weak_off_user", in_tail, out_tail);
        append_case("zero_user", in_tail, out_tail);
        append_case("identical_users", in_tail, out_tail);
        case_done = 0;
        case_error = 0;
        strobe_permille = 1;
        strobe_aim = 1'b1;
        start_streams(DEPTH / 2, in_tail, DEPTH / 2, out_tail);
        wait_finished("singular, pivot_clamp, weak_users, orthogonal, small_parts, negative_c, both saturated_t cases, lost_column, saturated_final_t, off_user_4, the line-of-sight cases, zero_user and identical_users");
      end

      // Every buffer held. The output stays stopped until six channel packets are
      // ahead of it and the next header, a configuration, waits, and then for
      // longer than one subband takes, so a buffer released before its output
      // shows on chan_ready. The configuration must reach only the two subbands
      // after it.
      // The source never pauses, so the word after each packet that fills the
      // fourth buffer is taken in the cycle before chan_ready falls. After
      // channel packet 4 that word is a channel header of the wrong length,
      // dropped at once, so the parser discards one more word and a
      // no-operation packet then meets the same cycle. After packet 5 it is a
      // configuration at the reset values, parsed at once, so its data word and
      // then the header of packet 6 follow, and the header waits. After packet
      // 6 it is a channel header with chan_last, and the header of packet 8
      // meets the cycle on its own. None of them changes the case's output,
      // and the two illegal headers add two drops.
      "full": begin
        load_case("full_config", 0, in_first, in_last, out_first, out_last);
        in_tail = DEPTH / 2;
        append_input(in_first, packet_end(in_first, in_last, 4), in_tail);
        put_word(header_word(8'h02, 8'hb5, 16'd255, 6'd0, 4'd0, 4'd0), 1'b0, in_tail);
        put_word({next_random(), next_random()}, 1'b1, in_tail);
        put_word(header_word(8'h00, 8'hb5, 16'd0, 6'd0, 4'd0, 4'd0), 1'b1, in_tail);
        append_input(packet_end(in_first, in_last, 4), packet_end(in_first, in_last, 5), in_tail);
        put_word(header_word(8'h01, 8'hb5, 16'd1, 6'(RESET_COUNT), 4'd4, 4'd8), 1'b0, in_tail);
        put_word({32'h0080_0000, 32'hf980_0000}, 1'b1, in_tail);
        append_input(packet_end(in_first, in_last, 5), packet_end(in_first, in_last, 6), in_tail);
        put_word(header_word(8'h02, 8'hb5, 16'd256, 6'd0, 4'd0, 4'd0), 1'b1, in_tail);
        append_input(packet_end(in_first, in_last, 6), in_last, in_tail);
        extra_error = 2;
        strobe_permille = 1;
        start_streams(DEPTH / 2, in_tail, out_first, out_last);
        sink_enabled = 1'b0;
        do @(negedge clk_core);
        while (accepted_count < 1);
        running_start = channel_end_cycle;
        do @(negedge clk_core);
        while (!(accepted_count - completed_count >= 6 && parse_state == PARSE_HEADER && chan_valid && !chan_ready));
        subband_time = offer_cycle[0] - running_start;
        hold_cycles = int'(subband_time * 3 / 2);
        $display("output stopped with %0d channel packets ahead of it at cycle %0d, held for %0d cycles",
                 accepted_count - completed_count, cycle, hold_cycles);
        if (chan_data[63:56] != 8'h01) fail($sformatf("waiting header %h is not the configuration", chan_data));
        repeat (hold_cycles) @(negedge clk_core);
        if (accepted_count != 6 || completed_count != 0 || configs_taken != 1) begin
          fail($sformatf("%0d channel packets, %0d configurations and %0d precoder packets taken while the output was stopped (expected 6, the one at the reset values, and none)",
                         accepted_count, configs_taken, completed_count));
        end
        output_stall_percent = 20;
        sink_enabled = 1'b1;
        wait_finished("full_config behind a stopped output");
        if (between_nop == 0 || between_config == 0 || between_channel_illegal < 2 || between_channel < 2 ||
            held_released < 2) begin
          fail($sformatf("before chan_ready fell: %0d no-operation, %0d configuration, %0d illegal channel and %0d channel headers taken, %0d held headers parsed after a release (expected at least 1, 1, 2, 2 and 2)",
                         between_nop, between_config, between_channel_illegal, between_channel, held_released));
        end
      end

      // dropped packets between those of the case
      "config_change", "hard": begin
        load_case(test, 0, in_first, in_last, out_first, out_last);
        in_tail = DEPTH / 2;
        append_mixed(in_first, in_last, 1, in_tail, extra_error);
        strobe_permille = 1;
        start_streams(DEPTH / 2, in_tail, out_first, out_last);
        wait_finished(test);
      end

      "framing": begin
        load_case("framing", 0, in_first, in_last, out_first, out_last);
        in_tail = DEPTH / 2;
        append_mixed(in_first, in_last, 2, in_tail, extra_error);
        input_gap_percent = 20;
        output_stall_percent = 10;
        strobe_permille = 2;
        strobe_aim = 1'b1;
        start_streams(DEPTH / 2, in_tail, out_first, out_last);
        wait_finished("framing");
      end

      // reset in mid channel packet at the minimum length, source finishes its packet
      "reset_input": begin
        load_case("workload", 0, in_first, in_last, out_first, out_last);
        load_case("reset_a", DEPTH / 2, post_in_first, post_in_last, post_out_first, post_out_last);
        start_streams(in_first, in_last, out_first, out_last);
        target = 2 + random_below(4);
        word = 1 + random_below(255);
        do @(negedge clk_core);
        while (!(source_channel_headers >= target && source_packet_type == 8'h02 && source_position >= word));
        $display("reset at cycle %0d, input word %0d of channel packet %0d, output word %0d", cycle,
                 source_position, source_channel_headers, sink_ptr - out_first);
        reset_switch = 1'b1;
        reset_continue = 1'b1;
        reset_source_ptr = post_in_first;
        reset_source_end = post_in_last;
        reset_sink_ptr = post_out_first;
        reset_sink_end = post_out_last;
        strobe_request = 1'b1;
        reset_strobe_percent = 50;
        apply_reset(4);
        wait_finished("reset_a");
      end

      // reset in mid precoder packet at the minimum length, source restarts,
      // prec_ready low while rst_n is low
      "reset_output": begin
        load_case("stalls", 0, in_first, in_last, out_first, out_last);
        load_case("reset_b", DEPTH / 2, post_in_first, post_in_last, post_out_first, post_out_last);
        output_stall_percent = 30;
        start_streams(in_first, in_last, out_first, out_last);
        target = 1 + random_below(255);
        do @(negedge clk_core);
        while (!(sink_packets >= 1 && sink_position == target));
        $display("reset at cycle %0d, output word %0d of packet %0d", cycle, sink_position, sink_packets);
        reset_switch = 1'b1;
        reset_continue = 1'b0;
        reset_source_ptr = post_in_first;
        reset_source_end = post_in_last;
        reset_sink_ptr = post_out_first;
        reset_sink_end = post_out_last;
        strobe_request = 1'b1;
        reset_strobe_percent = 50;
        reset_holds_ready = 1'b1;
        apply_reset(4);
        wait_finished("reset_b");
      end

      // random traffic, a reset of random length, a second one soon after at the minimum length
      "reset_random": begin
        load_case("stalls", 0, in_first, in_last, out_first, out_last);
        post_name = seed % 2 == 1 ? "reset_a" : "reset_b";
        load_case(post_name, DEPTH / 2, post_in_first, post_in_last, post_out_first, post_out_last);
        random_stalls();
        strobe_permille = 1;
        reset_strobe_percent = 50;
        start_streams(in_first, in_last, out_first, out_last);
        if (seed % 2 == 1) begin
          target = 8 + random_below(in_last - in_first - 16);
          do @(negedge clk_core);
          while (source_ptr - in_first < target);
        end else begin
          target = random_below(out_last - out_first);
          do @(negedge clk_core);
          while (sink_ptr - out_first < target);
          repeat (random_below(64)) @(negedge clk_core);
        end
        $display("reset at cycle %0d, input word %0d, output word %0d", cycle, source_ptr - in_first,
                 sink_ptr - out_first);
        reset_switch = 1'b1;
        reset_continue = random_below(2) == 1;
        reset_source_ptr = post_in_first;
        reset_source_end = post_in_last;
        reset_sink_ptr = post_out_first;
        reset_sink_end = post_out_last;
        apply_reset(4 + random_below(40));
        repeat (random_below(24)) @(negedge clk_core);
        $display("second reset at cycle %0d", cycle);
        reset_switch = 1'b1;
        reset_continue = 1'b1;
        apply_reset(4);
        wait_finished(post_name);
      end

      // One named case on its own, from reset and without strobes, for
      // tests/test_bench_cases.py. No sign-off run plays it.
      "case": begin
        if (!$value$plusargs("case=%s", case_name)) begin
          fail("test case needs +case=NAME");
          finish_run();
        end
        load_case(case_name, 0, in_first, in_last, out_first, out_last);
        start_streams(in_first, in_last, out_first, out_last);
        wait_finished(case_name);
      end

      default: begin
        fail({"unknown test ", test});
      end
    endcase
    finish_run();
  end

endmodule
