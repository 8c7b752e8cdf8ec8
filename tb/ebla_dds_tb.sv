module ebla_dds_tb;

  localparam int CELLS = 64;
  localparam int BINS = 128;
  localparam int BEATS = 64;
  localparam int SWEEP_CYCLES = 2048;
  localparam int SWEEP_SLACK = 32;

  // A configuration packet opens no window. After its last beat ready is low for
  // one cycle, and the next header is registered before its first beat is taken,
  // in the worst case in a further cycle of its own.
  localparam int CONFIG_FOLLOW_CYCLES = 3;

  // a drain has cleared its last word only once the output has taken all beats
  // of the stack but those that the FIFO, the output register and the reads in
  // flight can hold
  localparam int DRAIN_SLACK = 16;
  localparam int ERROR_LIMIT = 10;
  localparam int VECTOR_LINES = 8192;
  localparam real OUT_PERIOD = 20.0;
  localparam real WATCHDOG_NS = 4.0e6;
  localparam real SCENARIO_DELAY = 1.0;
  localparam real DRIVE_DELAY = 2.0;

  localparam logic [7:0] ADDRESS_LOOK_LIMIT = 8'h00;
  localparam logic [7:0] ADDRESS_HEADROOM = 8'h01;
  localparam logic [7:0] ADDRESS_CLOSE = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;

  localparam int SHORT_PACKETS = 0;
  localparam int LONG_PACKETS = 1;
  localparam int SATURATED_P1 = 2;
  localparam int BAD_WRITES = 6;
  localparam int LOST_STACKS = 7;

  localparam longint MAXIMUM_WORD = 64'sd2147483647;
  localparam longint MINIMUM_WORD = -64'sd2147483648;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;

  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_FULL = 1;
  localparam int STYLE_PATTERN = 2;

  localparam logic [1:0] REQUEST_BEAM = 2'd0;
  localparam logic [1:0] REQUEST_WRITE = 2'd1;
  localparam logic [1:0] REQUEST_GAP = 2'd2;

  localparam int SOURCE_MODEL = 0;
  localparam int SOURCE_PACKET = 1;
  localparam int SOURCE_ZERO = 2;

  logic clk_core;
  logic clk_out;
  logic rst_core_n;
  logic rst_out_n;

  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [95:0] s_axis_tdata;
  logic [19:0] s_axis_tuser;
  logic s_axis_tlast;

  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [19:0] m_axis_tuser;
  logic m_axis_tlast;

  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_si;
  logic [8:0] scan_so;

  logic bist_en;
  logic [7:0] bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [10:0] bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic [2:0] bist_sel;
  logic [63:0] bist_dout;

  ebla_dds dut (
    .clk_core(clk_core),
    .clk_out(clk_out),
    .rst_core_n(rst_core_n),
    .rst_out_n(rst_out_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_si(scan_si),
    .scan_so(scan_so),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_sel(bist_sel),
    .bist_dout(bist_dout)
  );

  typedef struct packed {
    logic gap;
    logic [15:0] gap_cycles;
    logic last;
    logic [19:0] user;
    logic [95:0] data;
  } input_item_t;

  typedef struct packed {
    logic [7:0] address;
    logic [31:0] value;
  } register_write_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] cell_number;
    logic [7:0] shift;
    logic [3:0] exponent;
    logic last;
    logic [1:0] style;
    logic [11:0] amplitude;
    logic [7:0] beats;
    logic [15:0] gap_cycles;
    logic first_write;
    logic final_write;
    logic [7:0] address;
    logic [31:0] value;
  } request_t;

  typedef struct packed {
    logic write;
    logic read;
    logic [7:0] memories;
    logic [10:0] address;
    logic [63:0] data;
    logic [63:0] mask;
    logic [2:0] select;
    logic [63:0] expected;
  } bist_operation_t;

  class expected_packet;
    logic [148:0] beats [$];
    logic [148:0] mask;
    int cell_number;
    int received;
    bit presented;
    bit is_status;
    bit capture_pending;
    bit status_clear;
    bit abort_allowed;
    bit abort_required;
    bit lost;
    string label;

    function new();
      beats = {};
      mask = '1;
      cell_number = 0;
      received = 0;
      presented = 0;
      is_status = 0;
      capture_pending = 0;
      status_clear = 0;
      abort_allowed = 0;
      abort_required = 0;
      lost = 0;
      label = "";
    endfunction
  endclass

  string test_name;
  string next_test;
  int unsigned seed;
  real core_period;
  bit out_clock_stopped;
  int error_count;
  bit stopping;
  bit checks_armed;
  bit verbose;

  logic [63:0] stimulus_state;
  logic [63:0] ready_state;
  logic [63:0] noise_state;

  // stimulus and response queues
  input_item_t input_queue [$];
  request_t request_queue [$];
  register_write_t pending_writes [$];
  expected_packet expected_queue [$];
  logic [63:0] bist_shadow [int];
  bist_operation_t bist_operations [$];

  // loop bounds in variables keep the compiler from unrolling the BIST lists
  int memory_count;
  int word_count;

  // input side state
  bit input_presenting;
  bit input_accepted;
  bit input_abort;
  bit input_noise;
  int gap_left;
  int gap_percent;
  longint core_cycle;
  longint accepted_count;
  longint last_accept_cycle;
  longint measure_start_count;
  longint measure_first_cycle;
  bit burst_active;
  bit burst_previous_full;
  bit burst_pattern;
  bit frame_open;
  bit frame_beam;
  int frame_beats;
  longint window_start;
  logic [19:0] window_header;
  int config_follow_checks;
  bit config_ended;
  longint config_end_cycle;
  int edges_since_core_release;
  int bist_high_edges;
  int edges_since_bist_exit;
  bit bist_was_high;
  bit bist_noise;
  bit bist_noise_setting;
  bit bist_entry_edge;

  // output side state
  int ready_mode;
  int ready_percent;
  longint output_beat_count;
  bit output_holding;
  bit output_packet_open;
  bit output_packet_previous_open;
  logic [148:0] held_beat;
  int aborts_seen;
  int packets_checked;
  int status_checked;

  // reference model state
  bit model_enabled;
  logic [127:0] status_ignored;
  int model_accumulator [CELLS][BINS][4];
  expected_packet closed_stack [CELLS];
  int model_looks [CELLS];
  int model_reference [CELLS];
  int model_counter [8];
  int model_look_limit;
  int model_headroom;
  bit model_in_packet;
  bit model_is_config;
  bit model_discard;
  bit model_closing;
  int model_beat;
  int model_cell;
  int model_shift;
  int model_difference;

  // vectors of the model run
  logic [119:0] stimulus [0:VECTOR_LINES-1];
  logic [151:0] response [0:VECTOR_LINES-1];

  // error reporting
  // nothing is printed after the verdict, because $finish lets the current time step run to its end
  function automatic void report_error(input string message);
    if (stopping) return;
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      stopping = 1'b1;
      $display("BENCH FAIL: %0d errors, stopped", error_count);
      $finish;
    end
  endfunction

  task automatic stop_with_failure(input string message);
    if (!stopping) begin
      error_count++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
      stopping = 1'b1;
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
    forever @(posedge clk_core);
  endtask

  // pseudo-random numbers
  function automatic logic [63:0] xorshift(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  function automatic logic [31:0] random_word();
    stimulus_state = xorshift(stimulus_state);
    return stimulus_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] word;
    word = random_word();
    if (limit <= 0) return 0;
    return int'(word[30:0] % 31'(limit));
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [31:0] noise_word();
    noise_state = xorshift(noise_state);
    return noise_state[47:16];
  endfunction

  // clocks
  initial begin
    core_period = 11.76;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // a stopped clk_out stays low, and restarts on the grid of its running phase
  initial begin
    clk_out = 1'b0;
    #3.3;
    forever #(OUT_PERIOD / 2.0) clk_out = !clk_out && !out_clock_stopped;
  end

  // scenario time slots
  task automatic wait_core(input int cycles);
    for (int count = 0; count < cycles; count++) begin
      @(posedge clk_core);
      #(SCENARIO_DELAY);
    end
  endtask

  task automatic wait_out(input int cycles);
    for (int count = 0; count < cycles; count++) begin
      @(posedge clk_out);
      #(SCENARIO_DELAY);
    end
  endtask

  // beam input driver
  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    input_presenting = 1'b0;
    input_abort = 1'b0;
    gap_left = 0;
    forever begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      if (input_abort) begin
        input_abort = 1'b0;
        input_presenting = 1'b0;
        gap_left = 0;
      end
      if (input_presenting && !input_accepted) continue;
      input_presenting = 1'b0;
      s_axis_tvalid = 1'b0;
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        if (input_queue.size() == 0 && request_queue.size() > 0) expand_request(request_queue.pop_front());
        if (input_queue.size() > 0) begin
          input_item_t item;
          item = input_queue.pop_front();
          if (item.gap) begin
            gap_left = int'(item.gap_cycles) - 1;
          end else begin
            s_axis_tvalid = 1'b1;
            s_axis_tdata = item.data;
            s_axis_tuser = item.user;
            s_axis_tlast = item.last;
            input_presenting = 1'b1;
          end
        end
      end
      if (!s_axis_tvalid && input_noise) begin
        s_axis_tdata = {noise_word(), noise_word(), noise_word()};
        s_axis_tuser = 20'(noise_word());
        s_axis_tlast = noise_word() > 32'h8000_0000;
      end
      if (bist_noise) begin
        bist_men = 8'(noise_word());
        bist_wen = noise_word() > 32'h8000_0000;
        bist_ren = noise_word() > 32'h8000_0000;
        bist_addr = 11'(noise_word());
        bist_din = {noise_word(), noise_word()};
        bist_bm = {noise_word(), noise_word()};
        bist_sel = 3'(noise_word());
      end
    end
  end

  // stack output ready
  initial begin
    m_axis_tready = 1'b0;
    forever begin
      @(posedge clk_out);
      #(DRIVE_DELAY);
      case (ready_mode)
        READY_HIGH: m_axis_tready = 1'b1;
        READY_LOW: m_axis_tready = 1'b0;
        READY_TOGGLE: m_axis_tready = ~m_axis_tready;
        default: begin
          ready_state = xorshift(ready_state);
          m_axis_tready = (int'(ready_state[40:32]) % 100) < ready_percent;
        end
      endcase
    end
  end

  // input side monitor
  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    input_accepted = s_axis_tvalid && s_axis_tready;
    bist_entry_edge = bist_en && !bist_was_high;
    if (checks_armed) begin
      if (!rst_core_n) begin
        if (s_axis_tready) report_error("s_axis_tready high while rst_core_n is low");
        if (bist_dout != '0) report_error($sformatf("bist_dout is %h while rst_core_n is low", bist_dout));
        edges_since_core_release = 0;
      end else begin
        if (edges_since_core_release < 1000000) edges_since_core_release++;
        if (edges_since_core_release <= SWEEP_CYCLES && s_axis_tready) begin
          report_error($sformatf("s_axis_tready high %0d cycles after rst_core_n rose, inside the sweep", edges_since_core_release));
        end
      end
      if (bist_en) begin
        bist_high_edges++;
        if (bist_high_edges >= 2 && s_axis_tready) begin
          report_error($sformatf("s_axis_tready high in cycle %0d of BIST, with s_axis_tvalid %0d", bist_high_edges, s_axis_tvalid));
        end
        if (bist_high_edges <= 2 && bist_men != '0) report_error("bench: bist_men high in a guard cycle");
      end else begin
        if (bist_was_high) begin
          edges_since_bist_exit = 0;
          if (bist_men != '0) report_error("bench: bist_men high in the cycle in which bist_en fell");
        end
        if (edges_since_bist_exit < 1000000) edges_since_bist_exit++;
        if (edges_since_bist_exit <= SWEEP_CYCLES && s_axis_tready) begin
          report_error($sformatf("s_axis_tready high %0d cycles after BIST ended, inside the sweep", edges_since_bist_exit));
        end
        bist_high_edges = 0;
      end
    end
    if (!rst_core_n) frame_open = 1'b0;

    // in a burst of full beam packets ready is high in every second cycle
    if (burst_active && burst_pattern && s_axis_tvalid && (frame_open || !s_axis_tuser[0])) begin
      if (s_axis_tready != ((core_cycle - window_start) % 2 == 0)) begin
        report_error($sformatf("s_axis_tready %0d in cycle %0d after the first beat of the beam packet with header %h, in a burst where it is high in every second cycle",
                               s_axis_tready, core_cycle - window_start, window_header));
      end
    end

    // beam packet straight after a configuration packet, with valid held high
    if (!s_axis_tvalid) config_ended = 1'b0;
    if (input_accepted && !frame_open && config_ended) begin
      config_ended = 1'b0;
      if (config_follow_checks > 0 && !s_axis_tuser[0]) begin
        config_follow_checks--;
        $display("beam packet with header %h accepted %0d cycles after the last beat of the configuration packet before it",
                 s_axis_tuser, core_cycle - config_end_cycle);
        if (core_cycle - config_end_cycle > CONFIG_FOLLOW_CYCLES) begin
          report_error($sformatf("beam packet with header %h accepted %0d cycles after the last beat of the configuration packet before it, with s_axis_tvalid high throughout, where a configuration packet opens no window and the beam must follow within %0d cycles",
                                 s_axis_tuser, core_cycle - config_end_cycle, CONFIG_FOLLOW_CYCLES));
        end
      end
    end

    // beam windows, seen from the packet framing alone
    if (input_accepted && !frame_open) begin
      if (window_start >= 0 && core_cycle - window_start < BINS) begin
        report_error($sformatf("packet with header %h accepted %0d cycles after the first beat of the beam packet with header %h, inside its window of %0d cycles",
                               s_axis_tuser, core_cycle - window_start, window_header, BINS));
      end else if (burst_active && burst_previous_full && !s_axis_tuser[0] && core_cycle - window_start != BINS) begin
        report_error($sformatf("beam packet with header %h accepted %0d cycles after the full beam packet with header %h, in a burst where it follows after %0d",
                               s_axis_tuser, core_cycle - window_start, window_header, BINS));
      end
      frame_beam = !s_axis_tuser[0];
      frame_beats = 0;
      burst_pattern = burst_active && frame_beam;
      if (frame_beam) begin
        window_start = core_cycle;
        window_header = s_axis_tuser;
      end
    end
    if (input_accepted) begin
      frame_beats++;
      frame_open = !s_axis_tlast;
      if (s_axis_tlast) begin
        burst_previous_full = frame_beam && frame_beats == BEATS;
        burst_pattern = burst_pattern && burst_previous_full;
        config_ended = !frame_beam;
        config_end_cycle = core_cycle;
      end
    end
    if (input_accepted) begin
      if (verbose && (!model_in_packet || !model_enabled)) begin
        $display("%0.3f ns: input packet header %h, first data %h", $realtime, s_axis_tuser, s_axis_tdata);
      end
      accepted_count++;
      last_accept_cycle = core_cycle;
      if (accepted_count == measure_start_count + 1) measure_first_cycle = core_cycle;
      if (model_enabled) model_input_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast, bist_entry_edge);
    end
    if (bist_entry_edge && model_enabled) model_bist_enter();
    if (!bist_en && bist_was_high && model_enabled) model_bist_leave();
    bist_was_high = bist_en;
  end

  // output side monitor
  always @(posedge clk_out) begin
    if (checks_armed) begin
      if (!rst_out_n) begin
        if (m_axis_tvalid) report_error("m_axis_tvalid high while rst_out_n is low");
        output_holding = 1'b0;
        output_packet_open = 1'b0;
        output_packet_previous_open = 1'b0;
      end else begin
        if (output_holding) begin
          if (!m_axis_tvalid) begin
            report_error("m_axis_tvalid fell without a handshake");
          end else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != held_beat) begin
            report_error($sformatf("output beat changed before it was accepted: held %h, now %h", held_beat, {m_axis_tlast, m_axis_tuser, m_axis_tdata}));
          end
        end
        output_holding = 1'b0;
        if (m_axis_tvalid) begin
          output_packet_open = !m_axis_tlast;
          if (expected_queue.size() > 0) expected_queue[0].presented = 1'b1;
          if (m_axis_tready) begin
            if (verbose && !output_packet_previous_open) $display("%0.3f ns: output %s", $realtime, describe_beat({m_axis_tlast, m_axis_tuser, m_axis_tdata}));
            output_packet_previous_open = !m_axis_tlast;
            output_beat_count++;
            check_output_beat({m_axis_tlast, m_axis_tuser, m_axis_tdata});
          end else begin
            output_holding = 1'b1;
            held_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
          end
        end
      end
    end
  end

  // output comparison
  function automatic logic [148:0] aborted_beat(input int cell_number);
    return {1'b1, 4'd0, 9'd0, 6'(cell_number), 1'b0, 128'd0};
  endfunction

  function automatic string describe_beat(input logic [148:0] beat);
    return $sformatf("last %0d kind %0d cell %0d looks %0d reference %0d data %h", beat[148], beat[128], beat[134:129], beat[143:135], beat[147:144], beat[127:0]);
  endfunction

  function automatic void capture_status(expected_packet packet);
    logic [127:0] data;
    for (int index = 0; index < 8; index++) data[16 * index +: 16] = 16'(model_counter[index]);
    packet.beats[0] = {1'b1, 20'h00001, data};
    if (packet.status_clear) begin
      for (int index = 0; index < 8; index++) model_counter[index] = 0;
    end
    packet.capture_pending = 1'b0;
  endfunction

  function automatic void check_output_beat(input logic [148:0] seen);
    expected_packet packet;
    logic [148:0] expected;
    if (expected_queue.size() == 0) begin
      report_error($sformatf("unexpected output beat: %s", describe_beat(seen)));
      return;
    end
    packet = expected_queue[0];
    if (packet.capture_pending) capture_status(packet);
    expected = packet.beats[packet.received];
    if (((seen ^ expected) & packet.mask) == '0) begin
      if (seen == aborted_beat(packet.cell_number)) aborts_seen++;
      packet.received++;
      if (packet.received == packet.beats.size()) begin
        if (packet.abort_required) report_error($sformatf("%s completed where an aborted beat was due", packet.label));
        packets_checked++;
        if (packet.is_status) status_checked++;
        void'(expected_queue.pop_front());
      end
    end else if (packet.abort_allowed && seen == aborted_beat(packet.cell_number)) begin
      aborts_seen++;
      void'(expected_queue.pop_front());
    end else begin
      report_error($sformatf("%s, beat %0d: expected %s, seen %s", packet.label, packet.received, describe_beat(expected), describe_beat(seen)));
      packet.received++;
      if (packet.received == packet.beats.size()) void'(expected_queue.pop_front());
    end
  endfunction

  // reference model
  function automatic int effective_look_limit();
    if (model_look_limit == 0 || model_look_limit > 256) return 256;
    return model_look_limit;
  endfunction

  function automatic void model_count(input int index);
    if (model_counter[index] < 65535) model_counter[index]++;
  endfunction

  function automatic void clear_cell(input int cell_number);
    model_looks[cell_number] = 0;
    model_reference[cell_number] = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      for (int word = 0; word < 4; word++) model_accumulator[cell_number][bin][word] = 0;
    end
  endfunction

  function automatic void model_reset();
    for (int cell_number = 0; cell_number < CELLS; cell_number++) clear_cell(cell_number);
    for (int cell_number = 0; cell_number < CELLS; cell_number++) closed_stack[cell_number] = null;
    for (int index = 0; index < 8; index++) model_counter[index] = 0;
    model_look_limit = 256;
    model_headroom = 2;
    model_in_packet = 1'b0;
    model_is_config = 1'b0;
    model_discard = 1'b0;
    model_closing = 1'b0;
    model_beat = 0;
  endfunction

  function automatic void enqueue_stack(input int cell_number);
    expected_packet packet;
    logic [19:0] user;
    packet = new();
    user = {4'(model_reference[cell_number]), 9'(model_looks[cell_number]), 6'(cell_number), 1'b0};
    for (int bin = 0; bin < BINS; bin++) begin
      packet.beats.push_back({bin == BINS - 1, user, model_accumulator[cell_number][bin][3], model_accumulator[cell_number][bin][2],
                              model_accumulator[cell_number][bin][1], model_accumulator[cell_number][bin][0]});
    end
    packet.cell_number = cell_number;
    packet.label = $sformatf("stack of cell %0d with %0d looks", cell_number, model_looks[cell_number]);
    expected_queue.push_back(packet);
    closed_stack[cell_number] = packet;
  endfunction

  function automatic void model_status_request(input bit clear);
    expected_packet packet;
    expected_packet head;
    packet = new();
    packet.is_status = 1'b1;
    packet.capture_pending = 1'b1;
    packet.status_clear = clear;
    packet.beats.push_back('0);
    packet.mask[127:0] = ~status_ignored;
    packet.label = "status packet";
    if (expected_queue.size() == 0) begin
      expected_queue.push_back(packet);
      return;
    end
    head = expected_queue[0];
    if (!head.is_status && head.presented && head.beats.size() - head.received >= 16) begin
      if (expected_queue.size() > 1 && expected_queue[1].is_status) begin
        expected_queue[1].status_clear = expected_queue[1].status_clear | clear;
      end else begin
        expected_queue.insert(1, packet);
      end
      return;
    end
    report_error("bench: status requested where the order of the output is not fixed");
  endfunction

  function automatic void model_write(input logic [7:0] address, input logic [31:0] value);
    case (address)
      ADDRESS_LOOK_LIMIT: model_look_limit = int'(value[8:0]);
      ADDRESS_HEADROOM: model_headroom = int'(value[3:0]);
      ADDRESS_CLOSE: begin
        if (model_looks[value[5:0]] > 0) begin
          enqueue_stack(int'(value[5:0]));
          clear_cell(int'(value[5:0]));
        end
      end
      ADDRESS_STATUS: model_status_request(value[0]);
      default: model_count(BAD_WRITES);
    endcase
  endfunction

  function automatic void model_beam_start(input logic [19:0] user);
    int exponent;
    int reference;
    expected_packet closed;
    model_cell = int'(user[6:1]);

    // a cell whose stack is closing, closed or draining takes no beam until its drain has ended
    closed = closed_stack[model_cell];
    if (closed != null && !closed.lost && (!closed.presented || closed.received < BINS - DRAIN_SLACK)) begin
      report_error($sformatf("beam packet with header %h accepted while the closed stack of its cell had sent %0d of %0d beats",
                             user, closed.received, BINS));
    end
    model_shift = int'($signed(user[14:7]));
    exponent = int'(user[18:15]);
    if (model_looks[model_cell] == 0) begin
      reference = exponent + model_headroom;
      if (reference > 15) reference = 15;
      model_reference[model_cell] = reference;
      model_looks[model_cell] = 1;
    end else begin
      model_looks[model_cell]++;
    end
    model_difference = model_reference[model_cell] - exponent;
    model_closing = user[19] || model_looks[model_cell] >= effective_look_limit();
  endfunction

  function automatic void model_beam_end();
    if (model_closing) begin
      enqueue_stack(model_cell);
      clear_cell(model_cell);
      model_closing = 1'b0;
    end
  endfunction

  function automatic longint sample(input logic [11:0] value);
    return longint'($signed(value));
  endfunction

  function automatic void model_update(input int cell_number, input int bin, input int word, input longint product);
    longint scaled;
    longint sum;
    bit saturated;
    saturated = 1'b0;
    if (model_difference > 0) begin
      scaled = (product + (64'sd1 <<< (2 * model_difference - 1))) >>> (2 * model_difference);
    end else if (model_difference == 0) begin
      scaled = product;
    end else begin
      scaled = product * (64'sd1 <<< (-2 * model_difference));
    end
    if (scaled > MAXIMUM_WORD) begin
      scaled = MAXIMUM_WORD;
      saturated = 1'b1;
    end
    if (scaled < MINIMUM_WORD) begin
      scaled = MINIMUM_WORD;
      saturated = 1'b1;
    end
    sum = longint'(model_accumulator[cell_number][bin][word]) + scaled;
    if (sum > MAXIMUM_WORD) begin
      sum = MAXIMUM_WORD;
      saturated = 1'b1;
    end
    if (sum < MINIMUM_WORD) begin
      sum = MINIMUM_WORD;
      saturated = 1'b1;
    end
    model_accumulator[cell_number][bin][word] = int'(sum);
    if (saturated) model_count(SATURATED_P1 + word);
  endfunction

  function automatic void model_beam_beat(input logic [95:0] data, input int beat);
    for (int half = 0; half < 2; half++) begin
      longint first_i;
      longint first_q;
      longint second_i;
      longint second_q;
      longint product [4];
      int bin;
      first_i = sample(data[24 * half +: 12]);
      first_q = sample(data[24 * half + 12 +: 12]);
      second_i = sample(data[48 + 24 * half +: 12]);
      second_q = sample(data[48 + 24 * half + 12 +: 12]);
      product[0] = first_i * first_i + first_q * first_q;
      product[1] = second_i * second_i + second_q * second_q;
      product[2] = first_i * second_i + first_q * second_q;
      product[3] = first_q * second_i - first_i * second_q;
      bin = 2 * beat + half + model_shift;
      if (bin >= 0 && bin < BINS) begin
        for (int word = 0; word < 4; word++) model_update(model_cell, bin, word, product[word]);
      end
    end
  endfunction

  // a beat accepted at the edge that first sees bist_en belongs to the packet in
  // progress, which BIST abandons, also when the beat starts or ends that packet
  function automatic void model_input_beat(input logic [95:0] data, input logic [19:0] user, input logic last, input bit abandoned);
    if (!model_in_packet) begin
      model_in_packet = 1'b1;
      model_beat = 0;
      model_discard = abandoned;
      model_is_config = user[0];
      if (!model_is_config && !abandoned) model_beam_start(user);
    end
    if (abandoned) model_discard = 1'b1;
    if (!model_discard && model_is_config) model_write(data[39:32], data[31:0]);
    if (!model_discard && !model_is_config && model_beat < BEATS) begin
      model_beam_beat(data, model_beat);
      if (model_beat == BEATS - 1) begin
        model_beam_end();
        if (!last) model_count(LONG_PACKETS);
      end else if (last) begin
        model_count(SHORT_PACKETS);
        model_beam_end();
      end
    end
    if (last) model_in_packet = 1'b0;
    model_beat++;
  endfunction

  // a packet in progress is abandoned on entry, the stacks are lost on exit
  function automatic void model_bist_enter();
    if (model_in_packet) model_discard = 1'b1;
    model_closing = 1'b0;
  endfunction

  function automatic void model_bist_leave();
    for (int cell_number = 0; cell_number < CELLS; cell_number++) clear_cell(cell_number);
    for (int cell_number = 0; cell_number < CELLS; cell_number++) closed_stack[cell_number] = null;
  endfunction

  // an output reset loses the stack at the head of the output
  function automatic void lose_head_stack();
    expected_queue[0].lost = 1'b1;
    void'(expected_queue.pop_front());
    model_count(LOST_STACKS);
  endfunction

  function automatic logic [63:0] model_word(input int memory, input int address);
    int cell_number;
    int bin;
    cell_number = address / 32;
    bin = (address % 32) * 4 + memory / 2;
    if (memory % 2 == 0) return {model_accumulator[cell_number][bin][1], model_accumulator[cell_number][bin][0]};
    return {model_accumulator[cell_number][bin][3], model_accumulator[cell_number][bin][2]};
  endfunction

  function automatic logic [63:0] packet_word(expected_packet packet, input int memory, input int address);
    int bin;
    logic [148:0] beat;
    bin = (address % 32) * 4 + memory / 2;
    beat = packet.beats[bin];
    if (memory % 2 == 0) return beat[63:0];
    return beat[127:64];
  endfunction

  // stimulus
  function automatic logic [11:0] random_sample(input int amplitude);
    if (amplitude >= 2048) return 12'(random_word());
    return 12'(random_between(-amplitude, amplitude));
  endfunction

  function automatic logic [95:0] beat_data(input int style, input int amplitude, input int beat);
    logic [95:0] data;
    for (int half = 0; half < 2; half++) begin
      logic [11:0] first_i;
      logic [11:0] first_q;
      logic [11:0] second_i;
      logic [11:0] second_q;
      int bin;
      bin = 2 * beat + half;
      case (style)
        STYLE_FULL: begin
          first_i = 12'h800;
          first_q = 12'h800;
          second_i = 12'h800;
          second_q = 12'h800;
        end
        // bins by eight: P1 alone, {P1 P2 Re}, {P1 P2 Im}, all four
        STYLE_PATTERN: begin
          case (bin % 8)
            0, 1: begin
              first_i = 12'h800;
              first_q = 12'h800;
              second_i = '0;
              second_q = '0;
            end
            2, 3, 4: begin
              first_i = 12'h800;
              first_q = 12'h800;
              second_i = 12'h800;
              second_q = 12'h800;
            end
            5: begin
              first_i = 12'h800;
              first_q = 12'd1000;
              second_i = -12'sd1000;
              second_q = 12'h800;
            end
            default: begin
              first_i = 12'h800;
              first_q = '0;
              second_i = 12'h800;
              second_q = 12'h800;
            end
          endcase
        end
        default: begin
          first_i = random_sample(amplitude);
          first_q = random_sample(amplitude);
          second_i = random_sample(amplitude);
          second_q = random_sample(amplitude);
        end
      endcase
      data[24 * half +: 12] = first_i;
      data[24 * half + 12 +: 12] = first_q;
      data[48 + 24 * half +: 12] = second_i;
      data[48 + 24 * half + 12 +: 12] = second_q;
    end
    return data;
  endfunction

  function automatic void push_gap(input int cycles);
    input_item_t item;
    item = '0;
    item.gap = 1'b1;
    item.gap_cycles = 16'(cycles);
    input_queue.push_back(item);
  endfunction

  // requests are expanded into beats by the driver, one at a time
  function automatic void expand_request(input request_t request);
    if (request.kind == REQUEST_GAP) begin
      push_gap(int'(request.gap_cycles));
    end else if (request.kind == REQUEST_WRITE) begin
      input_item_t item;
      item = '0;
      item.data = {random_word(), 24'(random_word()), request.address, request.value};
      item.user = request.first_write ? {19'(random_word()), 1'b1} : 20'(random_word());
      item.last = request.final_write;
      input_queue.push_back(item);
    end else begin
      logic [19:0] header;
      header = {request.last, request.exponent, request.shift, request.cell_number, 1'b0};
      for (int beat = 0; beat < int'(request.beats); beat++) begin
        input_item_t item;
        if (beat > 0 && gap_percent > 0 && random_below(100) < gap_percent) push_gap(random_between(1, 4));
        item = '0;
        item.data = beat_data(int'(request.style), int'(request.amplitude), beat % BEATS);
        item.user = (beat == 0) ? header : 20'(random_word());
        item.last = (beat == int'(request.beats) - 1);
        input_queue.push_back(item);
      end
    end
  endfunction

  // beam beats whose data also reads as register writes
  function automatic void push_beam_with_headers(input int cell_number, input logic [19:0] restart_header);
    register_write_t writes [4];
    writes = '{{ADDRESS_LOOK_LIMIT, 32'd1}, {ADDRESS_HEADROOM, 32'd9}, {ADDRESS_STATUS, 32'd1}, {8'h41, 32'd0}};
    for (int beat = 0; beat < BEATS; beat++) begin
      input_item_t item;
      item = '0;
      item.data = {random_word(), 24'(random_word()), writes[beat % 4].address, writes[beat % 4].value};
      if (beat == 0) begin
        item.user = {1'b0, 4'd7, 8'd0, 6'(cell_number), 1'b0};
      end else if (beat == 20) begin
        item.user = restart_header;
      end else begin
        item.user = (beat % 2 == 0) ? {1'b1, 4'd7, 8'd0, 6'd33, 1'b0} : {19'(random_word()), 1'b1};
      end
      item.last = beat == BEATS - 1;
      input_queue.push_back(item);
    end
  endfunction

  task automatic send_gap(input int cycles);
    request_t request;
    request = '0;
    request.kind = REQUEST_GAP;
    request.gap_cycles = 16'(cycles);
    request_queue.push_back(request);
  endtask

  task automatic send_beam(input int cell_number, input int shift, input int exponent, input bit last,
                           input int style = STYLE_RANDOM, input int amplitude = 2048, input int beats = BEATS);
    request_t request;
    request = '0;
    request.kind = REQUEST_BEAM;
    request.cell_number = 6'(cell_number);
    request.shift = 8'(shift);
    request.exponent = 4'(exponent);
    request.last = last;
    request.style = 2'(style);
    request.amplitude = 12'(amplitude);
    request.beats = 8'(beats);
    request_queue.push_back(request);
  endtask

  task automatic add_write(input logic [7:0] address, input logic [31:0] value);
    pending_writes.push_back({address, value});
  endtask

  task automatic send_config();
    int count;
    count = pending_writes.size();
    for (int beat = 0; beat < count; beat++) begin
      request_t request;
      register_write_t write;
      write = pending_writes.pop_front();
      request = '0;
      request.kind = REQUEST_WRITE;
      request.first_write = (beat == 0);
      request.final_write = (beat == count - 1);
      request.address = write.address;
      request.value = write.value;
      request_queue.push_back(request);
    end
  endtask

  task automatic send_write(input logic [7:0] address, input logic [31:0] value);
    add_write(address, value);
    send_config();
  endtask

  // a forced close is kept clear of a stack that a beam has just closed,
  // because the two would become closed in an order set by the pipeline
  task automatic send_close(input int cell_number);
    send_gap(24);
    send_write(ADDRESS_CLOSE, 32'(cell_number));
  endtask

  // waits
  task automatic wait_input_idle(input int timeout = 200000);
    int waited;
    waited = 0;
    while (request_queue.size() != 0 || input_queue.size() != 0 || input_presenting || gap_left != 0) begin
      wait_core(1);
      waited++;
      if (waited > timeout) stop_with_failure($sformatf("input stalled: %0d items left, s_axis_tready %0d", input_queue.size(), s_axis_tready));
    end
  endtask

  task automatic wait_output_empty(input int timeout = 60000);
    int waited;
    waited = 0;
    while (expected_queue.size() != 0) begin
      wait_core(1);
      waited++;
      if (waited > timeout) begin
        stop_with_failure($sformatf("output stalled: %0d packets missing, the next is %s after %0d beats",
                                    expected_queue.size(), expected_queue[0].label, expected_queue[0].received));
      end
    end
  endtask

  task automatic barrier();
    wait_input_idle();
    wait_core(32);
    wait_output_empty();
    wait_core(8);
  endtask

  task automatic send_status(input bit clear, input logic [127:0] ignored = '0, input string label = "");
    barrier();
    status_ignored = ignored;
    send_write(ADDRESS_STATUS, {31'(random_word()), clear});
    if (label != "") begin
      wait_input_idle();
      if (expected_queue.size() == 0 || !expected_queue[expected_queue.size() - 1].is_status) stop_with_failure("bench: no status packet expected");
      expected_queue[expected_queue.size() - 1].label = label;
    end
    barrier();
    status_ignored = '0;
  endtask

  task automatic wait_ready_rise(input string event_name);
    int waited;
    waited = 0;
    while (!s_axis_tready) begin
      wait_core(1);
      waited++;
      if (waited == SWEEP_CYCLES + SWEEP_SLACK) report_error($sformatf("s_axis_tready still low %0d cycles after %s", waited, event_name));
      if (waited > 4 * SWEEP_CYCLES) stop_with_failure($sformatf("s_axis_tready never rose after %s", event_name));
    end
    if (verbose) $display("%0.3f ns: s_axis_tready rose %0d cycles after %s", $realtime, waited, event_name);
  endtask

  task automatic wait_output_presented(input int minimum_received, input int timeout = 40000);
    int waited;
    waited = 0;
    while (!(m_axis_tvalid && expected_queue.size() > 0 && expected_queue[0].presented &&
             expected_queue[0].received >= minimum_received && output_packet_open)) begin
      wait_out(1);
      waited++;
      if (waited > timeout) stop_with_failure("no open output packet appeared");
    end
  endtask

  // in a burst, a beam packet that follows a full one starts 128 cycles after it
  task automatic start_burst();
    burst_previous_full = 1'b0;
    burst_pattern = 1'b0;
    burst_active = 1'b1;
  endtask

  task automatic finish_test();
    barrier();
    wait_out(300);
    if (expected_queue.size() != 0) report_error($sformatf("%0d expected packets never arrived", expected_queue.size()));
    $display("%0d input beats; %0d output beats in %0d complete packets (%0d status), %0d aborted packets",
             accepted_count, output_beat_count, packets_checked, status_checked, aborts_seen);
    if (stopping) forever @(posedge clk_core);
    if (next_test != "" && error_count == 0) return;
    stopping = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // the resets start high, so that the synchronized resets see a falling edge
  // in simulation even when every flip-flop starts at the asserted value
  task automatic start_up();
    model_reset();
    wait_out(4);
    rst_core_n = 1'b0;
    rst_out_n = 1'b0;
    checks_armed = 1'b1;
    wait_out(10);
    rst_out_n = 1'b1;
    wait_core(3);
    rst_core_n = 1'b1;
  endtask

  task automatic assert_reset_core(input bit delayed = 1'b1);
    if (delayed) #(random_below(int'(core_period * 1000.0)) * 0.001);
    rst_core_n = 1'b0;
    model_reset();
    request_queue.delete();
    input_queue.delete();
    input_abort = 1'b1;
  endtask

  task automatic assert_reset_out();
    #(random_below(20000) * 0.001);
    rst_out_n = 1'b0;
  endtask

  // the presented beat stays, an aborted beat ends its packet, and the rest is lost
  function automatic void expect_core_reset();
    expected_packet head;
    if (!output_packet_open || expected_queue.size() == 0) begin
      expected_queue.delete();
      return;
    end
    head = expected_queue[0];
    while (head.beats.size() > head.received + (m_axis_tvalid ? 1 : 0)) void'(head.beats.pop_back());
    head.beats.push_back(aborted_beat(head.cell_number));
    head.label = {head.label, " cut by a core reset"};
    expected_queue.delete();
    expected_queue.push_back(head);
  endfunction

  function automatic void drop_unstarted_packets();
    while (expected_queue.size() > 0 && !expected_queue[expected_queue.size() - 1].presented) void'(expected_queue.pop_back());
  endfunction

  // bist
  task automatic bist_enter();
    bist_noise = 1'b0;
    wait_core(1);
    bist_men = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    wait_core(2);
    bist_en = 1'b1;
    wait_core(3);
  endtask

  task automatic bist_quiet();
    bist_noise = 1'b0;
    bist_men = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    wait_core(1);
  endtask

  task automatic bist_leave();
    bist_men = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    wait_core(2);
    bist_en = 1'b0;
    wait_core(3);
    bist_noise = bist_noise_setting;
  endtask

  function automatic void bist_write(input logic [7:0] memories, input int address, input logic [63:0] data, input logic [63:0] mask = '1);
    bist_operation_t operation;
    operation = '0;
    operation.write = 1'b1;
    operation.memories = memories;
    operation.address = 11'(address);
    operation.data = data;
    operation.mask = mask;
    for (int memory = 0; memory < memory_count; memory++) begin
      if (memories[memory]) begin
        logic [63:0] old;
        old = bist_shadow.exists(memory * 2048 + address) ? bist_shadow[memory * 2048 + address] : '0;
        bist_shadow[memory * 2048 + address] = (old & ~mask) | (data & mask);
      end
    end
    bist_operations.push_back(operation);
  endfunction

  function automatic void bist_idle(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) bist_operations.push_back('0);
  endfunction

  function automatic void bist_read(input int memory, input int address, input logic [63:0] expected, input int select = memory);
    bist_operation_t operation;
    operation = '0;
    operation.read = 1'b1;
    operation.memories = 8'(1 << memory);
    operation.address = 11'(address);
    operation.select = 3'(select);
    operation.expected = expected;
    bist_operations.push_back(operation);
  endfunction

  // reads of one cell's words in every memory, expected from the model, from a closed stack or as zero
  function automatic void bist_read_cell(input int cell_number, input int first_word, input int word_step, input int source,
                                         input expected_packet packet = null);
    for (int memory = 0; memory < memory_count; memory++) begin
      for (int word = first_word; word < word_count; word += word_step) begin
        int address;
        address = cell_number * word_count + word;
        case (source)
          SOURCE_MODEL: bist_read(memory, address, model_word(memory, address));
          SOURCE_PACKET: bist_read(memory, address, packet_word(packet, memory, address));
          default: bist_read(memory, address, 64'd0);
        endcase
      end
    end
  endfunction

  task automatic bist_execute();
    int count;
    count = bist_operations.size();
    for (int step = 0; step < count + 3; step++) begin
      if (step < count) begin
        bist_men = bist_operations[step].memories;
        bist_wen = bist_operations[step].write;
        bist_ren = bist_operations[step].read;
        bist_addr = bist_operations[step].address;
        bist_din = bist_operations[step].data;
        bist_bm = bist_operations[step].mask;
      end else begin
        bist_men = '0;
        bist_wen = 1'b0;
        bist_ren = 1'b0;
      end
      if (step >= 2 && step - 2 < count && bist_operations[step - 2].read) bist_sel = bist_operations[step - 2].select;
      if (step >= 3 && bist_operations[step - 3].read && bist_dout != bist_operations[step - 3].expected) begin
        report_error($sformatf("bist read of memory %0d word %0d: expected %h, seen %h", bist_operations[step - 3].select,
                               bist_operations[step - 3].address, bist_operations[step - 3].expected, bist_dout));
      end
      wait_core(1);
    end
    bist_operations.delete();
  endtask

  // workload
  task automatic run_workload();
    int cells [12];
    int shifts [12];
    longint total_cycles;
    int total_beams;
    cells = '{3, 8, 17, 22, 30, 35, 41, 47, 52, 58, 60, 63};
    input_noise = 1'b0;
    ready_mode = READY_HIGH;
    start_up();
    for (int index = 0; index < 12; index++) shifts[index] = random_between(-24, 24);
    total_cycles = 0;
    total_beams = 0;
    for (int burst = 0; burst < 4; burst++) begin
      measure_start_count = accepted_count;
      start_burst();
      for (int slot = 0; slot < 12; slot++) begin
        int index;
        index = (slot * 5 + burst * 3) % 12;
        send_beam(cells[index], shifts[index] + burst, random_between(5, 8), burst == index % 4 || burst == 3,
                  STYLE_RANDOM, random_between(300, 1500));
      end
      wait_input_idle();
      burst_active = 1'b0;
      total_cycles += last_accept_cycle - measure_first_cycle + 1;
      total_beams += 12;
      $display("burst %0d: %0d cycles for 12 beams", burst, last_accept_cycle - measure_first_cycle + 1);
      barrier();
    end
    send_status(1'b0);
    $display("FIGURE beam_cycles %0.2f", real'(total_cycles) / real'(total_beams));
    finish_test();
  endtask

  // random traffic
  function automatic int random_shift();
    int choice;
    choice = random_below(10);
    if (choice < 4) return random_between(-6, 6);
    if (choice < 7) return random_between(-128, 127);
    if (choice < 9) return random_between(-128, -100);
    return random_between(100, 127);
  endfunction

  function automatic logic [31:0] random_look_limit();
    case (random_below(12))
      0: return 32'd0;
      1: return 32'd1;
      2: return 32'd2;
      3: return 32'd3;
      4: return 32'd5;
      5: return 32'd8;
      6: return 32'd256;
      7: return 32'd300;
      8: return 32'h1ff;
      9: return random_word();
      default: return 32'(random_between(10, 40));
    endcase
  endfunction

  task automatic run_random();
    int pool [10];
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    start_up();
    for (int index = 0; index < 10; index++) pool[index] = random_below(CELLS);
    gap_percent = 3;
    for (int packet = 0; packet < 150; packet++) begin
      int choice;
      if (packet % 25 == 0) begin
        case (random_below(5))
          0: ready_mode = READY_HIGH;
          1: ready_mode = READY_TOGGLE;
          2: begin
            ready_mode = READY_RANDOM;
            ready_percent = 20;
          end
          3: begin
            ready_mode = READY_RANDOM;
            ready_percent = 90;
          end
          default: begin
            ready_mode = READY_RANDOM;
            ready_percent = 50;
          end
        endcase
      end
      choice = random_below(100);
      if (choice < 50) begin
        send_beam(pool[random_below(10)], random_shift(), random_below(16), random_below(100) < 12, STYLE_RANDOM,
                  random_below(3) == 0 ? 2048 : random_between(1, 700));
      end else if (choice < 56) begin
        send_beam(pool[random_below(10)], random_shift(), random_below(16), random_below(100) < 20, STYLE_RANDOM, 2048,
                  random_between(1, 63));
      end else if (choice < 61) begin
        send_beam(pool[random_below(10)], random_shift(), random_below(16), random_below(100) < 20, STYLE_RANDOM, 2048,
                  random_between(65, 90));
      end else if (choice < 65) begin
        send_beam(pool[random_below(10)], random_shift(), random_below(16), random_below(100) < 12,
                  random_below(2) == 0 ? STYLE_FULL : STYLE_PATTERN);
      end else if (choice < 80) begin
        int writes;
        bit close;
        writes = random_between(1, 4);
        close = 1'b0;
        for (int index = 0; index < writes; index++) begin
          case (random_below(5))
            0: add_write(ADDRESS_LOOK_LIMIT, random_look_limit());
            1: add_write(ADDRESS_HEADROOM, random_word());
            2: begin
              add_write(ADDRESS_CLOSE, {26'(random_word()), 6'(pool[random_below(10)])});
              close = 1'b1;
            end
            3: add_write(8'(random_between(4, 255)), random_word());
            default: add_write(ADDRESS_LOOK_LIMIT, 32'(random_between(2, 12)));
          endcase
        end
        if (close) send_gap(24);
        send_config();
      end else if (choice < 85) begin
        send_status(random_below(2) == 1);
      end else if (choice < 90) begin
        send_gap(random_between(1, 150));
      end else begin
        for (int index = 0; index < 3; index++) begin
          send_beam(pool[random_below(10)], random_between(-3, 3), random_below(16), random_below(100) < 12, STYLE_RANDOM,
                    random_between(100, 2048));
        end
      end
      if (request_queue.size() > 40) wait_input_idle();
    end
    for (int index = 0; index < 10; index++) send_close(pool[index]);
    send_status(1'b1);
    send_status(1'b0);
    finish_test();
  endtask

  // all sixteen pairs of shifts mod 4, back to back
  task automatic run_boundary();
    int residues [17];
    residues = '{0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3, 0};
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    start_up();
    for (int series = 0; series < 4; series++) begin
      barrier();
      measure_start_count = accepted_count;
      start_burst();
      for (int position = 0; position < 17; position++) begin
        int residue;
        int shift;
        int cell_number;
        bit last;
        residue = residues[position];
        cell_number = 9 + series;
        last = position == 16;
        case (series)
          0: shift = (position % 2 == 0) ? residue : -128 + residue;
          1: shift = (position % 2 == 0) ? residue : 124 + residue;
          2: begin
            shift = residue + 4 * random_between(-32, 31);
            cell_number = (position % 2 == 0) ? 20 : 21;
            last = position >= 15;
          end
          default: shift = residue + 4 * random_between(-32, 31);
        endcase
        send_beam(cell_number, shift, random_between(6, 8), last);
      end
      wait_input_idle();
      burst_active = 1'b0;
      $display("shift series %0d: %0d cycles for 17 beams", series, last_accept_cycle - measure_first_cycle + 1);
    end
    run_forward();
    run_short_between();
    finish_test();
  endtask

  // beams of one cell whose second shift exceeds the first by 128 - d read the
  // last d bins of the first beam d cycles after it, while their write-backs are
  // still pending
  task automatic run_forward();
    int first_shifts [6];
    int cells [2];
    first_shifts = '{0, -1, -2, -3, -62, -125};

    // together these two cells give every address bit both values
    cells = '{42, 21};
    barrier();
    measure_start_count = accepted_count;
    start_burst();
    for (int distance = 1; distance <= 3; distance++) begin
      logic [3:0] groups;
      groups = '0;
      foreach (cells[cell_index]) begin
        foreach (first_shifts[index]) begin
          send_beam(cells[cell_index], first_shifts[index], random_between(6, 8), 1'b0);
          send_beam(cells[cell_index], first_shifts[index] + BINS - distance, random_between(6, 8), 1'b0);
          for (int bin = BINS - distance; bin < BINS; bin++) groups[(bin + first_shifts[index]) % 4] = 1'b1;
        end
      end
      if (groups != 4'b1111) report_error($sformatf("bench: pending words at forward distance %0d reach groups %b only", distance, groups));
    end

    // the same meetings on another cell, or on a lower or a higher word of the
    // group, take no pending value
    for (int distance = 1; distance <= 3; distance++) begin
      foreach (cells[cell_index]) begin
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
          send_beam(cells[cell_index], 0, random_between(6, 8), 1'b0);
          send_beam(cells[cell_index] ^ (1 << bit_index), BINS - distance, random_between(6, 8), 1'b0);
        end
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
          send_beam(cells[cell_index], 0, random_between(6, 8), 1'b0);
          send_beam(cells[cell_index], BINS - distance - 4 * (1 << bit_index), random_between(6, 8), 1'b0);
          send_beam(cells[cell_index], -4 * (1 << bit_index), random_between(6, 8), 1'b0);
          send_beam(cells[cell_index], BINS - distance, random_between(6, 8), 1'b0);
        end
      end
    end
    foreach (cells[cell_index]) begin
      send_beam(cells[cell_index], random_between(-3, 3), 7, 1'b1);
      for (int bit_index = 0; bit_index < 6; bit_index++) send_beam(cells[cell_index] ^ (1 << bit_index), random_between(-3, 3), 7, 1'b1);
    end
    wait_input_idle();
    burst_active = 1'b0;
    $display("forward series: %0d cycles for %0d input beats", last_accept_cycle - measure_first_cycle + 1, accepted_count - measure_start_count);

    // a new stack whose first read is the word of the last read before the drain,
    // while the lane and the write-back register still hold that word's old sum
    for (int group = 0; group < 4; group++) begin
      send_beam(50, -group, 7, 1'b1);
      barrier();
      send_beam(50, BINS - 1 - group, 7, 1'b1);
      barrier();
    end
  endtask

  // a short beam packet keeps its window of 128 cycles, without which the third
  // beam would read the first one's words while they are still pending
  task automatic run_short_between();
    int lengths [4];
    int first_shift;
    lengths = '{1, 2, 31, 63};
    barrier();
    start_burst();
    first_shift = 0;
    for (int first_step = 0; first_step < 4; first_step++) begin
      for (int second_step = 0; second_step < 4; second_step++) begin
        int short_shift;
        int third_shift;
        short_shift = first_shift + first_step + 4 * random_between(-1, 1);
        third_shift = short_shift + second_step + 4 * random_between(-1, 1);
        send_beam(26, first_shift, random_between(6, 8), 1'b0);
        send_beam((first_step + second_step) % 2 == 0 ? 26 : 27, short_shift, random_between(6, 8), 1'b0, STYLE_RANDOM, 2048,
                  lengths[(first_step + second_step) % 4]);
        if (second_step == 3) send_write(ADDRESS_HEADROOM, 32'd2);
        send_beam(26, third_shift, random_between(6, 8), 1'b0);
        first_shift = random_between(-6, 6);
      end
    end

    // one-beat packet and a configuration packet straight after a full beam
    send_beam(28, 0, 7, 1'b0);
    send_beam(28, 1, 7, 1'b0, STYLE_RANDOM, 2048, 1);
    send_beam(28, 2, 7, 1'b0);
    send_write(ADDRESS_LOOK_LIMIT, 32'd256);
    send_beam(28, 127, 7, 1'b0);
    send_beam(26, 0, 7, 1'b1);
    send_beam(27, 0, 7, 1'b1);
    send_beam(28, 0, 7, 1'b1);
    wait_input_idle();
    burst_active = 1'b0;
    send_status(1'b0);
  endtask

  // back-to-back beams of one cell across each kind of close
  task automatic run_close();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    start_up();

    // last flag
    send_beam(5, 0, 7, 1'b0);
    send_beam(5, 1, 7, 1'b0);
    send_beam(5, -1, 7, 1'b1);
    send_beam(5, 0, 8, 1'b0);
    send_beam(5, 2, 6, 1'b0);
    send_beam(5, 0, 7, 1'b1);

    // look limit
    send_write(ADDRESS_LOOK_LIMIT, 32'd3);
    for (int look = 0; look < 6; look++) send_beam(6, look - 3, 7, 1'b0);
    send_beam(6, 0, 7, 1'b1);
    send_write(ADDRESS_LOOK_LIMIT, 32'd256);

    // forced close, then a beam of the same cell at once
    send_beam(7, 0, 7, 1'b0);
    send_beam(7, 3, 7, 1'b0);
    send_close(7);
    send_beam(7, 0, 9, 1'b0);
    send_beam(7, -2, 7, 1'b0);
    send_write(ADDRESS_CLOSE, 32'd7);
    send_beam(7, 0, 7, 1'b1);

    // all three kinds on one cell
    send_beam(9, 1, 7, 1'b0);
    send_beam(9, 1, 7, 1'b1);
    send_beam(9, 1, 7, 1'b0);
    send_write(ADDRESS_LOOK_LIMIT, 32'd2);
    send_beam(9, 0, 7, 1'b0);
    send_beam(9, 0, 7, 1'b0);
    send_close(9);
    send_beam(9, 5, 7, 1'b0);
    send_write(ADDRESS_LOOK_LIMIT, 32'd256);
    send_beam(9, 0, 7, 1'b1);

    // closes that change nothing
    send_close(50);
    send_beam(11, 0, 7, 1'b0);
    send_beam(11, 0, 7, 1'b1);
    send_write(ADDRESS_CLOSE, 32'd11);
    send_beam(11, 4, 7, 1'b1);

    // last flag and limit together, and a limit below the count
    send_beam(12, 0, 7, 1'b1);
    send_write(ADDRESS_LOOK_LIMIT, 32'd2);
    send_beam(13, 0, 7, 1'b0);
    send_beam(13, 0, 7, 1'b1);
    send_write(ADDRESS_LOOK_LIMIT, 32'd256);
    for (int look = 0; look < 4; look++) send_beam(14, look, 7, 1'b0);
    send_write(ADDRESS_LOOK_LIMIT, 32'd2);
    send_beam(14, 0, 7, 1'b0);
    send_write(ADDRESS_LOOK_LIMIT, 32'd256);

    // a cell closed two packets earlier
    send_beam(15, 0, 7, 1'b1);
    send_beam(16, 0, 7, 1'b0);
    send_beam(15, 1, 7, 1'b0);
    send_write(ADDRESS_LOOK_LIMIT, 32'd1);
    send_beam(17, 0, 7, 1'b0);
    send_write(ADDRESS_LOOK_LIMIT, 32'd256);
    send_beam(16, 0, 7, 1'b0);
    send_beam(17, 2, 7, 1'b1);
    send_beam(16, 0, 7, 1'b1);
    send_beam(15, 0, 7, 1'b1);
    send_status(1'b0);

    // every cell closed by its last look and by CLOSE, each followed at once by a beam of that cell
    ready_mode = READY_HIGH;
    for (int cell_number = 0; cell_number < CELLS; cell_number++) begin
      send_beam(cell_number, random_between(-3, 3), 7, 1'b1, STYLE_RANDOM, 2048, random_between(1, 3));
      send_beam(cell_number, random_between(-3, 3), random_between(6, 8), 1'b0, STYLE_RANDOM, 2048, random_between(1, 3));
      send_write(ADDRESS_CLOSE, 32'(cell_number));
      send_beam(cell_number, random_between(-3, 3), 7, 1'b1, STYLE_RANDOM, 2048, random_between(1, 3));
    end
    barrier();
    ready_mode = READY_RANDOM;

    // a beam for a cell that is closing or closed, shown after an idle gap, so that
    // ready is decided with no header on the pins
    for (int gap = 1; gap <= 20; gap++) begin
      send_beam(44, random_between(-3, 3), 7, 1'b1);
      send_gap(gap);
      send_beam(44, random_between(-3, 3), 7, 1'b1, STYLE_RANDOM, 2048, 1);
    end
    barrier();

    // every cell open at once, twice with complementary references
    send_write(ADDRESS_HEADROOM, 32'd0);
    for (int pass = 0; pass < 2; pass++) begin
      for (int cell_number = 0; cell_number < CELLS; cell_number++) begin
        send_beam(cell_number, random_between(-4, 120), pass == 0 ? cell_number % 16 : 15 - cell_number % 16, 1'b0,
                  STYLE_RANDOM, 2048, random_between(1, 8));
      end
      for (int cell_number = CELLS - 1; cell_number >= 0; cell_number--) send_write(ADDRESS_CLOSE, 32'(cell_number));
      barrier();
    end
    send_status(1'b0);
    finish_test();
  endtask

  // a full FIFO during a drain
  task automatic run_backpressure();
    ready_mode = READY_LOW;
    start_up();
    for (int cell_number = 1; cell_number <= 4; cell_number++) send_beam(cell_number, cell_number - 2, 7, 1'b0);
    for (int cell_number = 1; cell_number <= 4; cell_number++) send_beam(cell_number, 0, 7, 1'b1);
    wait_input_idle();
    wait_output_presented(0);
    wait_out(200);
    send_write(ADDRESS_STATUS, 32'd0);
    send_beam(5, 0, 7, 1'b0);
    send_beam(6, 0, 7, 1'b1);
    send_beam(5, 1, 7, 1'b1);
    ready_mode = READY_TOGGLE;
    wait_out(100);
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    wait_out(300);
    ready_mode = READY_LOW;
    wait_out(100);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    wait_out(300);
    ready_mode = READY_HIGH;
    barrier();
    ready_mode = READY_LOW;
    send_beam(7, 0, 7, 1'b1);
    wait_input_idle();
    wait_output_presented(0);
    wait_out(50);
    for (int cycle = 0; cycle < 40; cycle++) begin
      ready_mode = READY_HIGH;
      wait_out(1);
      ready_mode = READY_LOW;
      wait_out(random_between(1, 12));
    end
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    send_status(1'b0);
    finish_test();
  endtask

  // configuration in mid-stream and malformed packets
  task automatic run_config();
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    start_up();

    // look limit
    send_beam(2, 0, 7, 1'b0);
    send_beam(2, 0, 7, 1'b0);
    send_write(ADDRESS_LOOK_LIMIT, 32'd3);
    send_beam(2, 1, 7, 1'b0);
    send_write(ADDRESS_LOOK_LIMIT, 32'h201);
    send_beam(3, 0, 7, 1'b0);
    send_write(ADDRESS_LOOK_LIMIT, 32'd0);
    for (int look = 0; look < 3; look++) send_beam(4, look, 7, 1'b0);
    send_write(ADDRESS_LOOK_LIMIT, 32'd300);
    send_beam(4, 0, 7, 1'b0);
    send_write(ADDRESS_LOOK_LIMIT, 32'd4);
    send_beam(4, 0, 7, 1'b0);
    send_write(ADDRESS_LOOK_LIMIT, 32'd2);
    send_beam(6, 0, 7, 1'b0);
    send_beam(6, 0, 7, 1'b0);
    send_write(ADDRESS_LOOK_LIMIT, 32'd256);
    send_beam(15, 0, 7, 1'b0);
    send_write(ADDRESS_LOOK_LIMIT, 32'd1);
    send_beam(15, 0, 7, 1'b0);
    send_write(ADDRESS_LOOK_LIMIT, 32'hffff_ff00);

    // headroom
    send_write(ADDRESS_HEADROOM, 32'd0);
    send_beam(8, 0, 5, 1'b0);
    send_write(ADDRESS_HEADROOM, 32'd15);
    send_beam(9, 0, 3, 1'b0);
    send_beam(8, 0, 5, 1'b0);
    send_write(ADDRESS_HEADROOM, 32'hffff_fff3);
    send_beam(10, 0, 14, 1'b0);
    send_beam(10, 0, 0, 1'b0);
    send_write(ADDRESS_HEADROOM, 32'd2);
    send_gap(24);
    add_write(ADDRESS_CLOSE, 32'habcd_ef08);
    add_write(ADDRESS_CLOSE, 32'd9);
    add_write(ADDRESS_CLOSE, 32'd10);
    add_write(ADDRESS_CLOSE, 32'd50);
    send_config();

    // status with and without clear
    send_status(1'b0);

    // bad writes, with unused bits set around good ones
    add_write(8'h04, 32'd1);
    add_write(ADDRESS_HEADROOM, 32'h0000_0002);
    add_write(8'h05, 32'd0);
    add_write(8'h80, 32'hffff_ffff);
    add_write(8'hff, 32'd3);
    add_write(8'h10, 32'd0);
    send_config();
    send_status(1'b1);
    send_status(1'b0);

    // short and long beam packets
    send_beam(12, 0, 7, 1'b0, STYLE_RANDOM, 2048, 1);
    send_beam(12, 3, 7, 1'b0, STYLE_RANDOM, 2048, 33);
    send_beam(12, -5, 7, 1'b0, STYLE_RANDOM, 2048, 63);
    send_beam(12, 0, 7, 1'b0, STYLE_RANDOM, 2048, 65);
    send_beam(12, 2, 7, 1'b0, STYLE_RANDOM, 2048, 100);
    send_beam(12, 0, 7, 1'b1, STYLE_RANDOM, 2048, 70);
    send_beam(13, 0, 7, 1'b1, STYLE_RANDOM, 2048, 2);
    send_write(ADDRESS_LOOK_LIMIT, 32'd2);
    send_beam(14, 0, 7, 1'b0, STYLE_RANDOM, 2048, 10);
    send_beam(14, 0, 7, 1'b0, STYLE_RANDOM, 2048, 64);
    send_write(ADDRESS_LOOK_LIMIT, 32'd256);

    // addresses one bit away from a register write nothing, though each value would show
    send_beam(18, 0, 7, 1'b0);
    for (int bit_index = 2; bit_index < 8; bit_index++) begin
      add_write(ADDRESS_LOOK_LIMIT ^ (8'd1 << bit_index), 32'd1);
      add_write(ADDRESS_HEADROOM ^ (8'd1 << bit_index), 32'd9);
      add_write(ADDRESS_CLOSE ^ (8'd1 << bit_index), 32'd18);
      add_write(ADDRESS_STATUS ^ (8'd1 << bit_index), 32'd1);
    end
    send_config();
    send_beam(18, 0, 7, 1'b0);
    send_beam(19, 0, 7, 1'b1);
    send_close(18);

    // long configuration packet
    for (int index = 0; index < 20; index++) add_write(index % 2 == 0 ? ADDRESS_HEADROOM : 8'h07, 32'(index % 5));
    send_config();
    send_beam(16, 0, 9, 1'b1);
    send_status(1'b0);

    // a one-beat configuration packet between beams, first shown after the window
    // of the beam before has run out and then while that window still runs
    config_follow_checks = 2;
    send_beam(20, 0, 7, 1'b0);
    send_gap(16);
    send_write(ADDRESS_HEADROOM, 32'd2);
    send_beam(20, 1, 7, 1'b0);
    send_beam(20, 2, 7, 1'b0);
    send_write(ADDRESS_HEADROOM, 32'd2);
    send_beam(20, -1, 7, 1'b1);
    wait_input_idle();
    if (config_follow_checks != 0) report_error($sformatf("bench: %0d beam packets were not seen straight after a configuration packet with s_axis_tvalid held high", config_follow_checks));
    config_follow_checks = 0;
    send_status(1'b0);

    // requests that wait behind a drain are merged
    send_beam(17, 0, 7, 1'b0);
    send_beam(17, 0, 7, 1'b1);
    wait_input_idle();
    ready_mode = READY_LOW;
    wait_output_presented(0);
    wait_out(40);
    add_write(ADDRESS_STATUS, 32'd0);
    add_write(8'h21, 32'd0);
    add_write(ADDRESS_STATUS, 32'd1);
    send_config();
    wait_input_idle();
    wait_out(20);
    ready_mode = READY_RANDOM;
    send_status(1'b0);

    // every cell to 15 looks, so that each of the four low look-count bits is set in every entry
    send_write(ADDRESS_LOOK_LIMIT, 32'd0);
    for (int look = 0; look < 15; look++) begin
      for (int cell_number = 0; cell_number < CELLS; cell_number++) send_beam(cell_number, random_between(-3, 3), 7, 1'b0, STYLE_RANDOM, 2048, 1);
      wait_input_idle();
    end
    for (int cell_number = 0; cell_number < CELLS; cell_number++) send_write(ADDRESS_CLOSE, 32'(cell_number));
    send_status(1'b0);
    finish_test();
  endtask

  // full-scale 256-look stacks, saturation and the counter limit
  task automatic run_saturate();
    ready_mode = READY_HIGH;
    start_up();

    // first looks: cell 40 at headroom 2, 41 to 43 at 0, 44 at 2, 45 at 15
    send_write(ADDRESS_LOOK_LIMIT, 32'd0);
    send_beam(40, 0, 8, 1'b0, STYLE_FULL);
    send_write(ADDRESS_HEADROOM, 32'd0);
    send_beam(41, 0, 0, 1'b0, STYLE_PATTERN);
    send_beam(42, 0, 0, 1'b0, STYLE_PATTERN);
    send_beam(43, 0, 0, 1'b0, STYLE_PATTERN);
    send_write(ADDRESS_HEADROOM, 32'd2);
    send_beam(44, 0, 8, 1'b0);
    send_write(ADDRESS_HEADROOM, 32'd15);
    send_beam(45, 0, 3, 1'b0);
    send_write(ADDRESS_HEADROOM, 32'd2);

    // mixed exponents on cells 44 and 45, saturation on 43
    for (int round = 0; round < 12; round++) begin
      int exponents [12];
      exponents = '{10, 11, 12, 14, 9, 6, 2, 0, 15, 13, 8, 10};
      send_beam(40, 0, 8, 1'b0, STYLE_FULL);
      send_beam(41, 0, 15, 1'b0, STYLE_PATTERN);
      send_beam(42, 0, 15, 1'b0, STYLE_PATTERN);
      send_beam(44, random_between(-2, 2), exponents[round], round == 11, STYLE_RANDOM, round == 8 ? 40 : 2048);
      if (round < 8) send_beam(45, 0, random_below(16), round == 7);
      if (round < 2) send_beam(43, 0, 15, round == 1, STYLE_PATTERN);
    end
    send_status(1'b0);

    // the rest of the 256 looks
    for (int round = 12; round < 255; round++) begin
      send_beam(40, 0, 8, 1'b0, STYLE_FULL);
      send_beam(41, 0, 15, 1'b0, STYLE_PATTERN);
      send_beam(42, 0, 15, 1'b0, STYLE_PATTERN);
      if (round % 32 == 0) wait_input_idle();
    end
    send_status(1'b0);
    send_status(1'b1);
    send_status(1'b0);
    finish_test();
  endtask

  // bist after a reset, during a beam and during a drain, and the read data after a core reset
  task automatic run_bist();
    int addresses [$];
    expected_packet closed_first;
    expected_packet closed_second;
    bist_noise_setting = 1'b1;
    bist_noise = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    start_up();

    // during the sweep after reset
    wait_core(40);
    bist_enter();
    addresses = {0, 1, 160, 161, 163, 2047};
    for (int memory = 0; memory < memory_count; memory++) begin
      foreach (addresses[index]) begin
        bist_write(8'(1 << memory), addresses[index], {8'(memory), 8'(index), 16'h5a3c, 21'(addresses[index]), 11'(~addresses[index])});
      end
    end
    bist_write(8'hff, 162, 64'h0123_4567_89ab_cdef);
    bist_write(8'b0101_0101, 162, 64'hffff_0000_ffff_0000, 64'h00ff_00ff_f0f0_0f0f);
    bist_write(8'b1000_0010, 1, 64'h0, 64'hffff_ffff_0000_0000);
    addresses.push_back(162);
    foreach (addresses[index]) begin
      for (int memory = 0; memory < memory_count; memory++) bist_read(memory, addresses[index], bist_shadow[memory * 2048 + addresses[index]]);
    end

    // bist_dout holds one memory's data while the others are read
    for (int memory = 0; memory < memory_count; memory++) begin
      bist_read(memory, 0, bist_shadow[memory * 2048]);
      for (int other = 0; other < memory_count; other++) begin
        if (other != memory) bist_read(other, 1, bist_shadow[memory * 2048], memory);
      end
    end
    bist_execute();
    bist_leave();
    send_beam(5, 0, 7, 1'b1);
    wait_ready_rise("BIST ended");
    send_beam(0, 0, 7, 1'b1);
    send_beam(63, 0, 7, 1'b1);
    barrier();

    // during a beam, with one closed stack waiting
    send_beam(10, 0, 7, 1'b0);
    send_beam(11, -3, 7, 1'b0);
    send_beam(12, 5, 7, 1'b0);
    send_beam(10, 1, 8, 1'b0);
    send_beam(11, 0, 7, 1'b0);
    send_beam(12, -60, 6, 1'b0);
    barrier();
    begin
      longint target;
      target = accepted_count + 64 + 20;
      send_beam(13, 2, 7, 1'b1);
      send_beam(14, 0, 7, 1'b0, STYLE_RANDOM, 300);
      while (accepted_count < target) wait_core(1);
    end
    closed_first = expected_queue.size() > 0 ? expected_queue[expected_queue.size() - 1] : null;
    if (closed_first == null || closed_first.cell_number != 13) stop_with_failure("bench: the stack of cell 13 is not waiting");
    drop_unstarted_packets();
    bist_enter();
    for (int cell_number = 10; cell_number <= 12; cell_number++) bist_read_cell(cell_number, 0, 1, SOURCE_MODEL);
    bist_read_cell(13, 0, 3, SOURCE_PACKET, closed_first);
    bist_read_cell(5, 0, 5, SOURCE_ZERO);
    bist_read_cell(40, 1, 5, SOURCE_ZERO);
    bist_read_cell(63, 2, 5, SOURCE_ZERO);
    for (int memory = 0; memory < memory_count; memory++) bist_write(8'(1 << memory), 12 * 32 + memory, ~64'd0);
    bist_execute();
    bist_leave();
    wait_ready_rise("BIST ended");
    send_beam(10, 0, 7, 1'b1);
    send_beam(12, 0, 7, 1'b1);
    send_beam(14, 3, 7, 1'b1);
    send_beam(13, 0, 7, 1'b1);
    send_status(1'b1, 128'h0000_0000_0000_0000_0000_0000_ffff_ffff);

    // during a drain, with the FIFO full and a second stack waiting
    send_write(ADDRESS_HEADROOM, 32'd4);
    add_write(8'h04, 32'd0);
    add_write(8'h40, 32'd0);
    add_write(8'hc0, 32'd0);
    send_config();
    send_beam(19, 0, 7, 1'b0, STYLE_RANDOM, 2048, 30);
    send_beam(19, 0, 7, 1'b0, STYLE_RANDOM, 2048, 80);
    send_beam(19, 0, 7, 1'b1, STYLE_PATTERN);
    barrier();
    ready_mode = READY_LOW;
    send_beam(20, 0, 7, 1'b0);
    send_beam(20, 2, 9, 1'b0);
    send_beam(20, -2, 7, 1'b1);
    send_beam(21, 0, 7, 1'b1);
    wait_input_idle();
    wait_output_presented(0);
    wait_out(60);
    if (expected_queue.size() != 2) stop_with_failure("bench: two stacks should be waiting for the output");
    closed_first = expected_queue[0];
    closed_second = expected_queue[1];
    closed_first.abort_allowed = 1'b1;
    closed_first.abort_required = 1'b1;
    void'(expected_queue.pop_back());
    bist_enter();
    bist_read_cell(20, 16, 1, SOURCE_PACKET, closed_first);
    bist_read_cell(21, 0, 2, SOURCE_PACKET, closed_second);
    bist_execute();
    ready_mode = READY_RANDOM;
    wait_output_empty();
    if (aborts_seen != 1) report_error($sformatf("%0d aborted beats seen where one was due", aborts_seen));
    wait_core(20);
    bist_leave();
    send_beam(22, 0, 7, 1'b1);
    wait_ready_rise("BIST ended");
    send_status(1'b0);
    send_beam(20, 0, 7, 1'b1);
    send_beam(21, 0, 7, 1'b1);

    // a configuration beat accepted at the edge that first sees bist_en is abandoned,
    // here one whose header waited on the pins during the sweep
    barrier();
    bist_enter();
    bist_leave();
    bist_quiet();
    send_write(ADDRESS_HEADROOM, 32'd9);
    wait_ready_rise("BIST ended");
    begin
      longint accepted_before;
      accepted_before = accepted_count;
      bist_en = 1'b1;
      wait_core(1);
      if (accepted_count != accepted_before + 1) stop_with_failure("bench: the configuration beat was not accepted at the first edge of bist_en");
    end
    wait_core(4);
    bist_leave();
    send_beam(25, 0, 3, 1'b1);
    wait_ready_rise("BIST ended");
    barrier();

    // every memory output holds read data, then a core reset clears bist_dout
    bist_enter();
    for (int memory = 0; memory < memory_count; memory++) begin
      bist_write(8'(1 << memory), 700 + memory, {16'h3c5a, 8'(memory), 40'h12_3456_789a});
      bist_read(memory, 700 + memory, bist_shadow[memory * 2048 + 700 + memory]);
    end
    bist_execute();
    bist_leave();
    assert_reset_core();
    wait_out(10);
    @(posedge clk_core);
    #(SCENARIO_DELAY);
    rst_core_n = 1'b1;
    wait_ready_rise("rst_core_n rose");

    // bist in each of the first cycles of a beam on an empty stack, so that every
    // read since the reset has returned zero
    for (int delay = 0; delay < 4; delay++) begin
      longint accepted_before;
      int waited;
      bist_quiet();
      accepted_before = accepted_count;
      send_beam(24, 0, 7, 1'b0, STYLE_PATTERN);
      waited = 0;
      while (accepted_count == accepted_before) begin
        wait_core(1);
        waited++;
        if (waited > 100) stop_with_failure("bench: the beam after the core reset was not accepted");
      end
      wait_core(delay);
      bist_en = 1'b1;
      wait_core(2);
      for (int memory = 0; memory < memory_count; memory++) begin
        bist_sel = 3'(memory);
        wait_core(1);
        if (bist_dout != '0) begin
          report_error($sformatf("bist_dout of memory %0d is %h with no read of a written word since the core reset (bist_en first sampled %0d edges after the first beat)",
                                 memory, bist_dout, delay + 1));
        end
      end
      bist_leave();
      wait_ready_rise("BIST ended");
      wait_input_idle();
    end
    send_beam(24, 0, 7, 1'b1);
    send_status(1'b0);

    // the 20th beat of a beam is accepted at the first edge of bist_en and discarded,
    // the 21st waits on the pins through BIST, and the beats after it carry a beam
    // or a configuration header that restarted framing would take
    for (int pass = 0; pass < 2; pass++) begin
      longint accepted_before;
      int waited;
      barrier();
      bist_quiet();
      accepted_before = accepted_count;
      push_beam_with_headers(32, pass == 0 ? {1'b1, 4'd7, 8'd0, 6'd33, 1'b0} : {19'(random_word()), 1'b1});
      while (accepted_count < accepted_before + 19) wait_core(1);
      waited = 0;
      while (!s_axis_tready) begin
        wait_core(1);
        waited++;
        if (waited > 100) stop_with_failure($sformatf("s_axis_tready low for %0d cycles after the 19th beat of a beam packet", waited));
      end
      bist_en = 1'b1;
      wait_core(1);
      if (accepted_count != accepted_before + 20) stop_with_failure("bench: the 20th beat was not accepted at the first edge of bist_en");
      wait_core(8);
      bist_leave();
      if (accepted_count != accepted_before + 20) stop_with_failure("bench: the 21st beat was accepted during BIST");
      wait_ready_rise("BIST ended");
      wait_input_idle();
      send_beam(34, 1, 7, 1'b0);
      send_beam(34, 0, 7, 1'b0);
      send_close(34);
      send_status(1'b0);
    end
    finish_test();
  endtask

  // one-look stacks once the block takes beams again
  task automatic send_after(input string event_name, input int cell_number);
    wait_ready_rise(event_name);
    send_beam(cell_number, random_between(-3, 3), 7, 1'b1);
    send_beam(cell_number + 1, random_between(-3, 3), 7, 1'b1);
    barrier();
  endtask

  // a write of word 5 of one memory first, then a write and a read of every memory
  function automatic void bist_first_writes(input int first_memory);
    bist_write(8'(1 << first_memory), 5, {random_word(), random_word()});
    for (int memory = 0; memory < memory_count; memory++) bist_write(8'(1 << memory), 600 + memory, {random_word(), random_word()});
    bist_read(first_memory, 5, bist_shadow[first_memory * 2048 + 5]);
    for (int memory = 0; memory < memory_count; memory++) bist_read(memory, 600 + memory, bist_shadow[memory * 2048 + 600 + memory]);
  endfunction

  // bist accesses from the third edge after a core reset ends, in four variants:
  // bist_en first high at the first or the second edge after the release, bist_en
  // high through the reset, and writes in reset and at the first two edges after it
  task automatic run_bist_after_reset();
    string variants [4];
    logic [63:0] kept [8];
    variants = '{"bist_en first high at edge 1 after the release", "bist_en first high at edge 2 after the release",
                 "bist_en high through the reset", "bist writes in reset"};
    bist_noise_setting = 1'b0;
    bist_noise = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    start_up();
    send_after("rst_core_n rose", 2);
    for (int variant = 0; variant < 4; variant++) begin
      $display("%0.3f ns: core reset, %s", $realtime, variants[variant]);
      if (variant >= 2) bist_enter();
      if (variant == 3) begin
        for (int memory = 0; memory < memory_count; memory++) begin
          kept[memory] = {random_word(), random_word()};
          bist_write(8'(1 << memory), 1234, kept[memory]);
        end
        for (int memory = 0; memory < memory_count; memory++) bist_read(memory, 1234, kept[memory]);
        bist_execute();
      end
      expect_core_reset();
      assert_reset_core();
      if (variant == 3) begin
        bist_write(8'hff, 1234, {random_word(), random_word()});
        bist_execute();
      end
      wait_out(10);
      @(posedge clk_core);
      #(SCENARIO_DELAY);
      rst_core_n = 1'b1;
      if (variant == 1) wait_core(1);
      bist_en = 1'b1;
      if (variant == 3) begin
        bist_write(8'hff, 1234, {random_word(), random_word()});
        bist_write(8'hff, 1234, {random_word(), random_word()});
        for (int memory = 0; memory < memory_count; memory++) bist_read(memory, 1234, kept[memory]);
      end else begin
        bist_idle(2);
        bist_first_writes(variant + 1);
      end
      bist_execute();
      bist_leave();
      send_after("BIST ended", 10 + 2 * variant);
    end
    finish_test();
  endtask

  // core resets at each edge near a change of the registered BIST enable, in a
  // session with no accesses. bist_en falls with the reset, as it does from a BIST
  // controller on the same chip reset.
  task automatic run_reset_during_bist();
    bist_noise_setting = 1'b0;
    bist_noise = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    start_up();
    send_after("rst_core_n rose", 2);
    for (int offset = 1; offset <= 7; offset++) begin
      bist_quiet();
      bist_en = 1'b1;
      if (offset <= 6) begin
        $display("%0.3f ns: core reset after edge %0d with bist_en high", $realtime, offset);
        wait_core(offset);
      end else begin
        $display("%0.3f ns: core reset after the edge at which bist_en is first low", $realtime);
        wait_core(6);
        bist_en = 1'b0;
        wait_core(1);
      end
      expect_core_reset();
      assert_reset_core(1'b0);
      bist_en = 1'b0;
      wait_out(10);
      @(posedge clk_core);
      #(SCENARIO_DELAY);
      rst_core_n = 1'b1;
      send_after("rst_core_n rose", 4 + 2 * offset);
    end
    finish_test();
  endtask

  // core reset alone with an output packet open
  task automatic run_reset_core();
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    start_up();
    send_write(ADDRESS_HEADROOM, 32'd5);
    send_write(ADDRESS_LOOK_LIMIT, 32'd4);
    add_write(8'h09, 32'd0);
    send_config();
    send_beam(30, 0, 7, 1'b0, STYLE_RANDOM, 2048, 20);
    send_beam(31, 0, 7, 1'b0);
    send_beam(30, 1, 7, 1'b1);
    send_beam(33, 0, 7, 1'b1);
    wait_input_idle();
    wait_output_presented(5);
    ready_mode = READY_LOW;
    wait_out(2);
    send_beam(31, 0, 7, 1'b0);
    send_beam(32, 0, 7, 1'b0);
    wait_out(40);
    if (!(m_axis_tvalid && output_packet_open)) stop_with_failure("bench: no output packet open before the core reset");
    expect_core_reset();
    assert_reset_core();
    wait_out(10);
    @(posedge clk_core);
    #(SCENARIO_DELAY);
    rst_core_n = 1'b1;
    send_beam(30, 0, 3, 1'b0);
    ready_mode = READY_HIGH;
    wait_ready_rise("rst_core_n rose");
    for (int look = 0; look < 4; look++) send_beam(30, look, 3, 1'b0);
    send_beam(30, 0, 3, 1'b1);
    send_beam(34, 0, 7, 1'b1, STYLE_RANDOM, 2048, 40);
    send_status(1'b0);

    // again with the output idle and a beam in progress
    ready_mode = READY_RANDOM;
    send_beam(35, 0, 7, 1'b0);
    send_beam(36, 0, 7, 1'b1);
    begin
      longint target;
      target = accepted_count + 64 + 30;
      while (accepted_count < target) wait_core(1);
    end
    if (output_packet_open) stop_with_failure("bench: output packet open before the second core reset");
    expect_core_reset();
    assert_reset_core();
    wait_out(8);
    @(posedge clk_core);
    #(SCENARIO_DELAY);
    rst_core_n = 1'b1;
    send_beam(36, 0, 7, 1'b1);
    wait_ready_rise("rst_core_n rose");
    send_beam(35, 0, 7, 1'b1);
    send_status(1'b0);
    finish_test();
  endtask

  // output reset alone with an output packet open
  task automatic run_reset_out();
    longint accepted_before;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    start_up();
    send_beam(42, 0, 7, 1'b0);
    send_beam(43, 0, 7, 1'b0);
    send_beam(40, 0, 7, 1'b0);
    send_beam(40, 1, 7, 1'b1);
    send_beam(41, 0, 7, 1'b1);
    wait_input_idle();
    wait_output_presented(5);
    ready_mode = READY_LOW;
    wait_out(2);
    for (int look = 0; look < 3; look++) begin
      send_beam(42, look, 7, 1'b0);
      send_beam(43, look, 7, 1'b0);
    end
    wait_out(40);
    if (!(m_axis_tvalid && output_packet_open && expected_queue.size() == 2)) stop_with_failure("bench: no output packet open before the output reset");
    lose_head_stack();
    accepted_before = accepted_count;
    assert_reset_out();
    wait_out(300);
    if (accepted_count - accepted_before < 64) report_error($sformatf("only %0d beats accepted at the input while rst_out_n was low", accepted_count - accepted_before));
    @(posedge clk_out);
    #(SCENARIO_DELAY);
    rst_out_n = 1'b1;
    ready_mode = READY_HIGH;
    send_beam(42, 0, 7, 1'b1);
    send_beam(43, 0, 7, 1'b1);
    send_status(1'b0);

    // again with nothing in the FIFO
    assert_reset_out();
    wait_out(8);
    @(posedge clk_out);
    #(SCENARIO_DELAY);
    rst_out_n = 1'b1;
    send_beam(44, 0, 7, 1'b1);
    send_status(1'b0);
    finish_test();
  endtask

  // output resets close behind a core reset, with the read pointer off a multiple of 16
  task automatic run_reset_overlap();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    start_up();
    for (int delay = 0; delay <= 12; delay++) begin
      for (int index = 0; index <= delay % 3; index++) send_status(1'b0);
      send_beam(50 + delay % 4, random_between(-3, 3), 7, 1'b1);
      barrier();
      expect_core_reset();
      assert_reset_core();
      wait_out(10);
      @(posedge clk_core);
      #(SCENARIO_DELAY);
      rst_core_n = 1'b1;
      wait_core(delay);
      rst_out_n = 1'b0;
      wait_out(10);
      @(posedge clk_out);
      #(SCENARIO_DELAY);
      rst_out_n = 1'b1;
      wait_ready_rise("rst_core_n rose");
      send_status(1'b1, '0, $sformatf("status after rst_out_n fell %0d cycles after rst_core_n rose", delay));
    end

    // a stack at the output while its drain runs, then after its drain has ended
    for (int variant = 0; variant < 2; variant++) begin
      send_status(1'b0);
      ready_mode = READY_LOW;
      send_beam(60, variant, 7, 1'b1);
      wait_input_idle();
      wait_output_presented(0);
      if (variant == 1) begin
        ready_mode = READY_HIGH;
        while (expected_queue.size() > 0 && expected_queue[0].received < BINS - 8) wait_out(1);
        ready_mode = READY_LOW;
      end
      wait_out(40);
      if (!(m_axis_tvalid && output_packet_open && expected_queue.size() == 1 && (variant == 0 || expected_queue[0].received == BINS - 8))) begin
        stop_with_failure("bench: the stack is not held at the output as planned before the output reset");
      end
      lose_head_stack();
      assert_reset_out();
      wait_out(10);
      @(posedge clk_out);
      #(SCENARIO_DELAY);
      rst_out_n = 1'b1;
      ready_mode = READY_RANDOM;
      send_beam(60, 2, 7, 1'b1);
      send_status(1'b1, '0, $sformatf("status after an output reset that found a stack (%s)", variant == 0 ? "drain running" : "drain ended"));
    end
    finish_test();
  endtask

  // clk_out held low in mid-drain while the core fills the FIFO and more beams wait
  task automatic run_out_clock_stop();
    ready_mode = READY_HIGH;
    start_up();
    for (int round = 0; round < 3; round++) begin
      int first_beats;
      int stopped_cycles;
      longint accepted_before;
      barrier();
      for (int index = 0; index < 4; index++) send_beam(8 * round + index, random_between(-3, 3), 7, 1'b1);
      first_beats = random_between(1, 100);
      stopped_cycles = random_between(2000, 8000);
      wait_output_presented(first_beats);
      out_clock_stopped = 1'b1;
      accepted_before = accepted_count;
      for (int index = 4; index < 8; index++) send_beam(8 * round + index, random_between(-3, 3), 7, 1'b1);
      wait_core(stopped_cycles);
      out_clock_stopped = 1'b0;
      $display("%0.3f ns: clk_out restarted after %0d clk_core cycles, stopped after beat %0d of the first stack; %0d input beats taken meanwhile",
               $realtime, stopped_cycles, first_beats, accepted_count - accepted_before);
    end
    finish_test();
  endtask

  // vectors from the Python model
  task automatic run_model();
    int handle;
    int line;
    int response_count;
    expected_packet packet;
    model_enabled = 1'b0;
    input_noise = 1'b0;
    ready_mode = READY_HIGH;
    handle = $fopen("tests/cases/model_in.hex", "r");
    if (handle == 0) stop_with_failure("tests/cases/model_in.hex cannot be read");
    $fclose(handle);
    handle = $fopen("tests/cases/model_out.hex", "r");
    if (handle == 0) stop_with_failure("tests/cases/model_out.hex cannot be read");
    $fclose(handle);

    // lines that the files leave out keep a marker that no valid line has
    for (int index = 0; index < VECTOR_LINES; index++) begin
      stimulus[index] = {3'b001, 117'd0};
      response[index] = {3'b010, 149'd0};
    end
    $readmemh("tests/cases/model_in.hex", stimulus);
    $readmemh("tests/cases/model_out.hex", response);

    response_count = 0;
    packet = null;
    for (line = 0; line < VECTOR_LINES; line++) begin
      if (response[line][151]) break;
      if (response[line][150:149] != 2'b00) stop_with_failure($sformatf("model_out.hex line %0d is missing or malformed", line + 1));
      if (packet == null) begin
        packet = new();
        packet.label = $sformatf("model packet from output line %0d", line + 1);
      end
      packet.beats.push_back(response[line][148:0]);
      response_count++;
      if (response[line][148]) begin
        expected_queue.push_back(packet);
        packet = null;
      end
    end
    if (line == VECTOR_LINES) stop_with_failure("model_out.hex has no end line");
    if (packet != null) expected_queue.push_back(packet);
    $display("model vectors: %0d output beats in %0d packets", response_count, expected_queue.size());

    start_up();
    for (line = 0; line < VECTOR_LINES; line++) begin
      logic [119:0] item;
      item = stimulus[line];
      if (item[119]) break;
      if (item[118]) begin
        int waited;
        wait_input_idle();
        waited = 0;
        while (output_beat_count < longint'(item[31:0])) begin
          wait_core(1);
          waited++;
          if (waited > 60000) stop_with_failure($sformatf("model_in.hex line %0d: %0d of %0d output beats arrived", line + 1, output_beat_count, item[31:0]));
        end
      end else if (item[117]) begin
        stop_with_failure($sformatf("model_in.hex line %0d is missing or malformed", line + 1));
      end else begin
        input_item_t beat;
        beat = '0;
        beat.data = item[95:0];
        beat.user = item[115:96];
        beat.last = item[116];
        input_queue.push_back(beat);
      end
    end
    if (line == VECTOR_LINES) stop_with_failure("model_in.hex has no end line");
    finish_test();
  endtask

  function automatic void seed_test();
    stimulus_state = 64'h9e37_79b9_7f4a_7c15 ^ {32'(seed), 32'h1f2e_3d4c};
    foreach (test_name[index]) stimulus_state = xorshift(stimulus_state ^ 64'(test_name[index]));
    ready_state = xorshift(stimulus_state ^ 64'h5555_aaaa_3333_cccc);
    noise_state = xorshift(stimulus_state ^ 64'h0f0f_f0f0_1234_8765);
    $display("test %s, seed %0d", test_name, seed);
  endfunction

  // test selection
  initial begin
    error_count = 0;
    stopping = 1'b0;
    checks_armed = 1'b0;
    rst_core_n = 1'b1;
    rst_out_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_si = '0;
    bist_en = 1'b0;
    bist_men = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_din = '0;
    bist_bm = '0;
    bist_sel = '0;
    bist_noise = 1'b0;
    bist_noise_setting = 1'b0;
    input_noise = 1'b1;
    gap_percent = 0;
    ready_mode = READY_HIGH;
    ready_percent = 50;
    core_cycle = 0;
    accepted_count = 0;
    last_accept_cycle = 0;
    measure_start_count = 0;
    measure_first_cycle = 0;
    burst_active = 1'b0;
    burst_previous_full = 1'b0;
    burst_pattern = 1'b0;
    frame_open = 1'b0;
    frame_beam = 1'b0;
    frame_beats = 0;
    window_start = -1;
    window_header = '0;
    config_follow_checks = 0;
    config_ended = 1'b0;
    config_end_cycle = 0;
    edges_since_core_release = 0;
    edges_since_bist_exit = 1000000;
    bist_high_edges = 0;
    bist_was_high = 1'b0;
    output_beat_count = 0;
    output_holding = 1'b0;
    output_packet_open = 1'b0;
    held_beat = '0;
    aborts_seen = 0;
    packets_checked = 0;
    status_checked = 0;
    model_enabled = 1'b1;
    status_ignored = '0;
    memory_count = 8;
    word_count = 32;
    input_accepted = 1'b0;
    model_reset();

    output_packet_previous_open = 1'b0;
    verbose = $test$plusargs("verbose");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    // +test=NAME,NEXT runs NEXT after NAME, from its own start-up. Each call of a
    // test adds its whole body to the compiled bench, so the tests that can follow
    // another are called only from the second case, also when they run alone.
    test_name = "workload";
    next_test = "";
    void'($value$plusargs("test=%s", test_name));
    for (int index = 0; index < test_name.len(); index++) begin
      if (test_name[index] == ",") begin
        next_test = test_name.substr(index + 1, test_name.len() - 1);
        test_name = test_name.substr(0, index - 1);
        break;
      end
    end
    if (test_name inside {"bist_after_reset", "reset_during_bist", "out_clock_stop"}) begin
      if (next_test != "") stop_with_failure($sformatf("test %s can only come last", test_name));
      next_test = test_name;
    end else begin
      seed_test();
      case (test_name)
        "workload": run_workload();
        "random": run_random();
        "boundary": run_boundary();
        "close": run_close();
        "backpressure": run_backpressure();
        "config": run_config();
        "saturate": run_saturate();
        "bist": run_bist();
        "reset_core": run_reset_core();
        "reset_out": run_reset_out();
        "reset_overlap": run_reset_overlap();
        "model": run_model();
        default: stop_with_failure($sformatf("unknown test %s", test_name));
      endcase
    end

    if (next_test != "") begin
      test_name = next_test;
      next_test = "";
      seed_test();
      case (test_name)
        "bist_after_reset": run_bist_after_reset();
        "reset_during_bist": run_reset_during_bist();
        "out_clock_stop": run_out_clock_stop();
        default: stop_with_failure($sformatf("unknown test %s", test_name));
      endcase
    end
  end

  // watchdog
  initial begin
    #1;
    #(WATCHDOG_NS);
    stop_with_failure("watchdog: the run did not finish");
  end

endmodule
