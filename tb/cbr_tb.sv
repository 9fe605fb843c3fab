// Cappadocia-CBR top-level testbench
`timescale 1ns/1ps

module cbr_tb;

  localparam int DEPTH = 16384;
  localparam int LINE = 560;
  localparam int STREAMS = 3;
  localparam int RESET_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam int DRAIN_CYCLES = 80;
  localparam int PROGRESS_BEATS = 1024;

  // Buffer depth tests
  localparam int RUNAHEAD_ROWS = 129;
  localparam int RUNAHEAD_COMMON_MAX = 64;
  // Watch tready for 32 cycles. A row taken leaves the pipeline within 27
  // cycles (24 and up to three empty slots), and tready and the source's tvalid
  // add one register each, so any space freed late shows inside the watch.
  localparam int RUNAHEAD_QUIET = 32;
  localparam int RUNAHEAD_CYCLES = 2000;
  localparam logic [31:0] RUNAHEAD_CONFIG = 32'h0063_0000;
  localparam int BURST_ROWS = 128;
  localparam int BURST_FRAME_ROWS = 1024;
  localparam logic [31:0] BURST_CONFIG = 32'h00FF_0000;
  localparam int STALL_CYCLES = 1000;
  localparam int BURST_FRAME_CYCLES = 8192;

  // Streams ahead in a long frame
  localparam int AHEAD_ROWS = 124;
  localparam int AHEAD_COMMON = 8;
  localparam int AHEAD_SMALL_ROWS = 8;
  localparam int AHEAD_LARGE_ROWS = 8192;
  localparam logic [31:0] AHEAD_SMALL_CONFIG = 32'h0001_0000;
  localparam logic [31:0] AHEAD_LARGE_CONFIG = 32'h01FF_0003;
  localparam int PACE_FROM = 200;
  localparam int PACE_BLOCK = 1000;
  localparam int PACE_BLOCKS = (AHEAD_LARGE_ROWS - PACE_FROM) / PACE_BLOCK;
  localparam int PACE_WINDOW = 16;
  localparam int PACE_WINDOW_CYCLES = 17;

  // Beat line fields
  localparam int FLAG_LAST = 548;
  localparam int FLAG_USER = 549;
  localparam int FLAG_SYNC = 550;

  // Input and output timing modes
  localparam int INPUT_STEADY = 0;
  localparam int INPUT_RANDOM = 1;
  localparam int OUTPUT_STEADY = 0;
  localparam int OUTPUT_PATTERNS = 1;
  localparam int OUTPUT_RANDOM = 2;
  localparam int OUTPUT_HOLD = 3;

  // Clock, reset and test settings
  real period_ns = 0.888889;
  string test = "workload";
  int unsigned seed = 1;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // DUT ports
  logic [511:0] s_col_tdata;
  logic s_col_tvalid;
  logic s_col_tready;
  logic s_col_tlast;
  logic s_col_tuser;
  logic [511:0] s_his_tdata;
  logic s_his_tvalid;
  logic s_his_tready;
  logic s_his_tlast;
  logic [511:0] s_ids_tdata;
  logic s_ids_tvalid;
  logic s_ids_tready;
  logic s_ids_tlast;
  logic [511:0] m_out_tdata;
  logic m_out_tvalid;
  logic m_out_tready = 1'b0;
  logic m_out_tlast;
  logic [15:0] scan_out;

  cbr_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_col_tdata  (s_col_tdata),
    .s_col_tvalid (s_col_tvalid),
    .s_col_tready (s_col_tready),
    .s_col_tlast  (s_col_tlast),
    .s_col_tuser  (s_col_tuser),
    .s_his_tdata  (s_his_tdata),
    .s_his_tvalid (s_his_tvalid),
    .s_his_tready (s_his_tready),
    .s_his_tlast  (s_his_tlast),
    .s_ids_tdata  (s_ids_tdata),
    .s_ids_tvalid (s_ids_tvalid),
    .s_ids_tready (s_ids_tready),
    .s_ids_tlast  (s_ids_tlast),
    .m_out_tdata  (m_out_tdata),
    .m_out_tvalid (m_out_tvalid),
    .m_out_tready (m_out_tready),
    .m_out_tlast  (m_out_tlast),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Case memories
  logic [LINE-1:0] col_mem [DEPTH];
  logic [LINE-1:0] his_mem [DEPTH];
  logic [LINE-1:0] ids_mem [DEPTH];
  logic [LINE-1:0] out_mem [DEPTH];
  logic [31:0] length_mem [3];
  int unsigned in_count [STREAMS];
  int unsigned out_count = 0;
  string case_name = "";

  // Segment control from the sequencer
  logic drive = 1'b0;
  int input_mode = INPUT_STEADY;
  int output_mode = OUTPUT_STEADY;
  int unsigned segment = 0;
  logic failed = 1'b0;

  // Input drivers
  logic [STREAMS-1:0] in_valid = '0;
  logic [LINE-1:0] in_beat [STREAMS];
  int unsigned in_index [STREAMS];
  int unsigned in_wait [STREAMS];
  logic [STREAMS-1:0] in_released = '0;
  logic [STREAMS-1:0] in_rolled = '0;
  logic [31:0] in_random [STREAMS];
  logic [STREAMS-1:0] in_ready;

  // Direct source: each stream sends its beats up to a stop index
  logic direct = 1'b0;
  logic [STREAMS-1:0] direct_valid = '0;
  logic [LINE-1:0] direct_beat [STREAMS] = '{default: '0};
  int unsigned direct_next [STREAMS] = '{default: 0};
  int unsigned direct_stop [STREAMS] = '{default: 0};
  logic check_output = 1'b1;
  logic [STREAMS-1:0] port_valid;
  logic [LINE-1:0] port_beat [STREAMS];

  // Output checker
  int unsigned out_index = 0;
  int unsigned checked_segment = 0;
  int unsigned beats_total = 0;
  logic [31:0] out_random = 32'h1;
  longint unsigned cycle = 0;
  longint unsigned first_beat_cycle = 0;
  longint unsigned last_beat_cycle = 0;
  longint unsigned quiet_cycles = 0;
  logic out_stalled = 1'b0;
  int unsigned beat_frame = 0;
  longint unsigned idle_inside_max = 0;
  longint unsigned idle_frame_max = 0;
  longint unsigned idle_frame_total = 0;
  int unsigned frame_starts = 0;
  logic [511:0] out_held_data = '0;
  logic out_held_last = 1'b0;

  // Reset monitor
  logic reset_seen = 1'b0;
  logic reset_q1 = 1'b0;
  logic reset_q2 = 1'b0;
  logic [2:0] since_reset = '0;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      port_valid[s] = direct ? direct_valid[s] : in_valid[s];
      port_beat[s] = direct ? direct_beat[s] : in_beat[s];
    end
  end

  assign s_col_tvalid = port_valid[0];
  assign s_col_tdata = port_beat[0][511:0];
  assign s_col_tlast = port_beat[0][FLAG_LAST];
  assign s_col_tuser = port_beat[0][FLAG_USER];
  assign s_his_tvalid = port_valid[1];
  assign s_his_tdata = port_beat[1][511:0];
  assign s_his_tlast = port_beat[1][FLAG_LAST];
  assign s_ids_tvalid = port_valid[2];
  assign s_ids_tdata = port_beat[2][511:0];
  assign s_ids_tlast = port_beat[2][FLAG_LAST];
  assign in_ready = {s_ids_tready, s_his_tready, s_col_tready};

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [LINE-1:0] stimulus(input int stream, input int unsigned index);
    case (stream)
      0: return col_mem[index];
      1: return his_mem[index];
      default: return ids_mem[index];
    endcase
  endfunction

  // Draw the idle cycles before a beat from a bursty distribution
  function automatic int unsigned idle_cycles(input logic [31:0] value);
    int unsigned draw;
    draw = value[31:24] % 100;
    if (draw < 55) return 0;
    if (draw < 85) return 1 + value[7:0] % 3;
    if (draw < 97) return 4 + value[7:0] % 7;
    return 20 + value[7:0] % 41;
  endfunction

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%s: %s at cycle %0d", test, message, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Input streams: barrier, idle cycles and AXI4-Stream hold
  always @(posedge clk) begin
    logic [STREAMS-1:0] handshake;
    logic [STREAMS-1:0] free;
    logic [STREAMS-1:0] at_barrier;
    logic [STREAMS-1:0] finished;
    logic release_all;
    int unsigned next [STREAMS];
    logic [LINE-1:0] beat;
    int unsigned wait_left;
    logic released;
    logic rolled;
    logic [31:0] random_value;

    // Find the streams that wait at a frame barrier
    for (int s = 0; s < STREAMS; s++) begin
      handshake[s] = in_valid[s] && in_ready[s];
      free[s] = !in_valid[s] || in_ready[s];
      next[s] = in_index[s] + (handshake[s] ? 1 : 0);
      finished[s] = next[s] >= in_count[s];
      beat = stimulus(s, next[s]);
      at_barrier[s] = free[s] && (finished[s] ||
                                  (beat[FLAG_SYNC] && !(in_released[s] && !handshake[s])));
    end
    release_all = (&at_barrier) && !(&finished);

    for (int s = 0; s < STREAMS; s++) begin
      if (!drive) begin
        in_valid[s] <= 1'b0;
        in_index[s] <= 0;
        in_released[s] <= 1'b0;
        in_rolled[s] <= 1'b0;
        in_random[s] <= xorshift(seed * 32'h9E3779B9 + s * 32'h85EBCA6B + segment);
        in_wait[s] <= (input_mode == INPUT_RANDOM) ? (s * 13 + seed * 7) % 31 : 0;
      end else begin
        released = in_released[s] && !handshake[s];
        rolled = in_rolled[s] && !handshake[s];
        wait_left = in_wait[s];
        random_value = in_random[s];
        beat = stimulus(s, next[s]);
        in_index[s] <= next[s];
        if (!free[s]) begin
          in_valid[s] <= 1'b1;
        end else if (finished[s]) begin
          in_valid[s] <= 1'b0;
        end else if (beat[FLAG_SYNC] && !released && !release_all) begin
          in_valid[s] <= 1'b0;
        end else begin
          if (beat[FLAG_SYNC] && !released) begin
            released = 1'b1;
            wait_left = beat[559:552];
          end
          if (input_mode == INPUT_RANDOM && !rolled) begin
            rolled = 1'b1;
            random_value = xorshift(random_value);
            wait_left = wait_left + idle_cycles(random_value);
          end
          if (wait_left == 0) begin
            in_valid[s] <= 1'b1;
            in_beat[s] <= beat;
          end else begin
            in_valid[s] <= 1'b0;
            wait_left = wait_left - 1;
          end
        end
        in_released[s] <= released;
        in_rolled[s] <= rolled;
        in_wait[s] <= wait_left;
        in_random[s] <= random_value;
      end
    end
  end

  // Direct source: hold tvalid from the first cycle after R0 until the stop
  always @(posedge clk) begin
    int unsigned next;
    for (int s = 0; s < STREAMS; s++) begin
      next = direct_next[s] + (direct_valid[s] && in_ready[s] ? 1 : 0);
      if (!rst_n) next = 0;
      direct_next[s] <= next;
      direct_valid[s] <= direct && rst_n && next < direct_stop[s];
      direct_beat[s] <= stimulus(s, next);
    end
  end

  // Output ready patterns
  always @(posedge clk) begin
    logic [31:0] value;
    longint unsigned phase;
    value = xorshift(out_random);
    out_random <= value;
    phase = cycle % 640;
    case (output_mode)
      OUTPUT_STEADY: m_out_tready <= 1'b1;
      OUTPUT_HOLD: m_out_tready <= 1'b0;
      OUTPUT_RANDOM: m_out_tready <= value[31:30] != 2'b00 ? value[7] : value[3];
      default: begin
        if (phase < 128) m_out_tready <= cycle[0];
        else if (phase < 256) m_out_tready <= cycle[1] ^ cycle[0];
        else if (phase < 384) m_out_tready <= phase >= 370;
        else if (phase < 512) m_out_tready <= value[9];
        else m_out_tready <= value[12:10] != 3'b000;
      end
    endcase
  end

  // Reset monitor: ports stay idle from the first edge with rst_n low
  always @(posedge clk) begin
    reset_q1 <= !rst_n;
    reset_q2 <= reset_q1;
    if (!rst_n) reset_seen <= 1'b1;
    if (!rst_n) since_reset <= '0;
    else if (since_reset != 3'd7) since_reset <= since_reset + 3'd1;
    if (reset_q1 || reset_q2) begin
      if (s_col_tready || s_his_tready || s_ids_tready)
        fail($sformatf("s_*_tready high in reset (col %b, his %b, ids %b)",
                       s_col_tready, s_his_tready, s_ids_tready));
      if (m_out_tvalid)
        fail("m_out_tvalid high in reset");
    end
  end

  // Output checker
  always @(posedge clk) begin
    logic [LINE-1:0] expected;
    int unsigned index;
    longint unsigned idle;
    cycle <= cycle + 1;
    quiet_cycles <= quiet_cycles + 1;
    if (|(in_valid & in_ready)) quiet_cycles <= 0;
    index = out_index;
    if (checked_segment != segment) begin
      checked_segment <= segment;
      index = 0;
      idle_inside_max <= 0;
      idle_frame_max <= 0;
      idle_frame_total <= 0;
      frame_starts <= 0;
    end
    if (reset_seen && !reset_q1) begin
      // AXI4-Stream hold rules
      if (out_stalled && !m_out_tvalid)
        fail("m_out_tvalid dropped before the handshake");
      if (out_stalled && m_out_tvalid &&
          (m_out_tdata !== out_held_data || m_out_tlast !== out_held_last))
        fail("m_out_tdata or m_out_tlast changed while stalled");

      // Idle output: tlast is 0, and once the reset pipeline has ended
      // (edge R4 on), tdata keeps its value while tvalid is low
      if (!m_out_tvalid && m_out_tlast !== 1'b0)
        fail("m_out_tlast high while m_out_tvalid is low");
      if (!m_out_tvalid && since_reset >= 3'd5 && m_out_tdata !== out_held_data)
        fail("m_out_tdata changed while m_out_tvalid is low");

      // Compare every transferred beat
      if (m_out_tvalid && m_out_tready && !failed && check_output) begin
        quiet_cycles <= 0;
        if (index >= out_count)
          fail($sformatf("unexpected output beat %0d after the %0d expected", index, out_count));
        expected = out_mem[index];
        if (m_out_tdata !== expected[511:0] || m_out_tlast !== expected[FLAG_LAST]) begin
          $display("%s: mismatch at output beat %0d of case %s: frame %0d, strip %0d, row %0d",
                   test, index, case_name, expected[547:536], expected[535:524], expected[523:512]);
          for (int lane = 0; lane < 8; lane++) begin
            if (m_out_tdata[64*lane +: 64] !== expected[64*lane +: 64])
              $display("  lane %0d: expected %016h, got %016h", lane, expected[64*lane +: 64],
                       m_out_tdata[64*lane +: 64]);
          end
          if (m_out_tlast !== expected[FLAG_LAST])
            $display("  tlast: expected %b, got %b", expected[FLAG_LAST], m_out_tlast);
          fail("output mismatch");
        end
        if (index == 0) first_beat_cycle <= cycle;

        // Idle cycles before the beat, inside a frame or at its start
        if (index > 0) begin
          idle = cycle - last_beat_cycle - 1;
          if (expected[547:536] != beat_frame) begin
            if (idle > idle_frame_max) idle_frame_max <= idle;
            idle_frame_total <= idle_frame_total + idle;
            frame_starts <= frame_starts + 1;
          end else if (idle > idle_inside_max) begin
            idle_inside_max <= idle;
          end
        end
        beat_frame <= expected[547:536];
        last_beat_cycle <= cycle;
        beats_total <= beats_total + 1;
        if ((index + 1) % PROGRESS_BEATS == 0 || index + 1 == out_count)
          $display("%s: %0d of %0d beats of case %s checked", test, index + 1, out_count, case_name);
        index = index + 1;
      end
    end
    out_index <= index;
    out_stalled <= reset_seen && rst_n && m_out_tvalid && !m_out_tready;
    out_held_data <= m_out_tdata;
    out_held_last <= m_out_tlast;
  end

  // Watchdog
  always @(posedge clk) begin
    if (drive && quiet_cycles > WATCHDOG_CYCLES)
      fail($sformatf("no transfer for %0d cycles, %0d of %0d beats of case %s checked",
                     WATCHDOG_CYCLES, out_index, out_count, case_name));
  end

  // Output pace of the long frame of the ahead cases
  logic pace_on = 1'b0;
  int unsigned pace_segment = 0;
  int unsigned pace_blocks = 0;
  int unsigned pace_slow = 0;
  longint unsigned pace_start = 0;
  longint unsigned pace_window_max = 0;
  int unsigned pace_window_row = 0;
  longint unsigned pace_cycles [PACE_WINDOW];

  always @(posedge clk) begin
    int unsigned row;
    longint unsigned span;
    if (pace_segment != segment) begin
      pace_segment <= segment;
      pace_blocks <= 0;
      pace_slow <= 0;
      pace_window_max <= 0;
      pace_window_row <= 0;
    end else if (pace_on && m_out_tvalid && m_out_tready && out_index >= AHEAD_SMALL_ROWS) begin
      row = out_index - AHEAD_SMALL_ROWS;
      pace_cycles[row % PACE_WINDOW] <= cycle;

      // Time the 16 rows that end here
      if (row >= PACE_FROM + PACE_WINDOW - 1) begin
        span = cycle - pace_cycles[(row + 1) % PACE_WINDOW] + 1;
        if (span > pace_window_max) begin
          pace_window_max <= span;
          pace_window_row <= row + 1 - PACE_WINDOW;
        end
      end

      // Time each block of rows
      if (row >= PACE_FROM && (row - PACE_FROM) % PACE_BLOCK == 0)
        pace_start <= cycle;
      if (row >= PACE_FROM && (row - PACE_FROM) % PACE_BLOCK == PACE_BLOCK - 1) begin
        span = cycle - pace_start + 1;
        $display("%s: rows %0d to %0d in %0d cycles", test, row + 1 - PACE_BLOCK, row, span);
        pace_blocks <= pace_blocks + 1;
        if (span != PACE_BLOCK) pace_slow <= pace_slow + 1;
      end
    end
  end

  // Load one case from tests/cases
  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < 3; i++) length_mem[i] = '0;
    $readmemh({base, ".len"}, length_mem);
    if (length_mem[0] == 0 || length_mem[1] == 0 || length_mem[2] == 0 ||
        length_mem[0] > DEPTH || length_mem[1] > DEPTH || length_mem[2] > DEPTH)
      fail($sformatf("cannot read case %s", base));
    $readmemh({base, ".col"}, col_mem);
    $readmemh({base, ".his"}, his_mem);
    $readmemh({base, ".ids"}, ids_mem);
    $readmemh({base, ".out"}, out_mem);
    in_count[0] = length_mem[0];
    in_count[1] = length_mem[1];
    in_count[2] = length_mem[1];
    out_count = length_mem[2];
    case_name = name;
  endtask

  // Load a case and start driving it, after the reset if one is asserted
  task automatic start_segment(input string name, input int inputs, input int outputs);
    // Keep the expected beats of the last case until the edge that samples rst_n low
    @(negedge clk);
    drive = 1'b0;
    load_case(name);
    input_mode = inputs;
    output_mode = outputs;
    segment = segment + 1;
    $display("%s: case %s, %0d color beats, %0d rows, %0d output beats", test, name,
             in_count[0], in_count[1], out_count);
    if (rst_n) begin
      @(negedge clk);
    end else begin
      repeat (RESET_CYCLES - 1) @(negedge clk);
    end
    rst_n = 1'b1;
    drive = 1'b1;
    @(negedge clk);
  endtask

  // Assert rst_n at the next falling edge, for start_segment to release
  task automatic assert_reset();
    @(negedge clk);
    $display("%s: reset asserted with %0d of %0d beats of case %s checked", test, out_index,
             out_count, case_name);
    rst_n = 1'b0;
    drive = 1'b0;
  endtask

  task automatic wait_done();
    while (out_index < out_count || in_index[0] < in_count[0] || in_index[1] < in_count[1] ||
           in_index[2] < in_count[2])
      @(negedge clk);

    // Leave time for the checker to catch extra beats
    repeat (DRAIN_CYCLES) @(negedge clk);
  endtask

  task automatic wait_beats(input int unsigned beats);
    while (out_index < beats)
      @(negedge clk);
  endtask

  function automatic real cycles_per_16_rows();
    return 16.0 * real'(last_beat_cycle - first_beat_cycle) / real'(out_count - 1);
  endfunction

  // Fail a steady run that misses 16 rows in 17 cycles
  task automatic check_throughput();
    if (cycles_per_16_rows() > 17.0)
      fail($sformatf("%0.2f cycles per 16 rows, more than 17", cycles_per_16_rows()));
  endtask

  // Fail a steady run of small frames that idles inside a frame, or idles more
  // than gap_max before one frame or cost per frame in all. A frame's first
  // row waits for a slot of its phase, so the total can run three cycles over.
  task automatic check_pace(input int unsigned gap_max, input int unsigned cost);
    longint unsigned budget;
    logic [LINE-1:0] last_line;
    $display("%s: case %s, %0d beats in %0d cycles", test, case_name, out_count,
             last_beat_cycle - first_beat_cycle + 1);
    $display("%s: idle cycles %0d at most inside a frame, %0d at most and %0d in all before %0d frames",
             test, idle_inside_max, idle_frame_max, idle_frame_total, frame_starts);
    last_line = out_mem[out_count - 1];
    if (frame_starts != last_line[547:536])
      fail($sformatf("case %s shows %0d frame starts, not %0d", case_name, frame_starts,
                     last_line[547:536]));
    budget = frame_starts * cost + (cost > 0 ? 3 : 0);
    if (idle_inside_max > 0)
      fail($sformatf("case %s idles %0d cycles inside a frame", case_name, idle_inside_max));
    if (idle_frame_max > gap_max)
      fail($sformatf("case %s idles %0d cycles before a frame, more than %0d", case_name,
                     idle_frame_max, gap_max));
    if (idle_frame_total > budget)
      fail($sformatf("case %s idles %0d cycles before its frames, more than %0d", case_name,
                     idle_frame_total, budget));
  endtask

  function automatic string stream_name(input int stream);
    case (stream)
      0: return "color";
      1: return "history";
      default: return "ids";
    endcase
  endfunction

  function automatic logic direct_done();
    for (int s = 0; s < STREAMS; s++)
      if (direct_next[s] < direct_stop[s]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int unsigned direct_total();
    return direct_next[0] + direct_next[1] + direct_next[2];
  endfunction

  // Reset for 8 cycles with the configuration beat offered from R0, and
  // require every tready high at R3
  task automatic direct_reset();
    @(negedge clk);
    rst_n = 1'b0;
    direct = 1'b1;
    for (int s = 0; s < STREAMS; s++) direct_stop[s] = 0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    direct_stop[0] = 1;
    repeat (3) @(negedge clk);
    if (in_ready !== 3'b111)
      fail($sformatf("tready at R3 is %b (ids, history, color), not 111", in_ready));
  endtask

  // Wait until every stream reaches its stop, or report a stall
  task automatic direct_wait(output logic stalled);
    int unsigned idle = 0;
    int unsigned total = direct_total();
    stalled = 1'b0;
    while (!direct_done()) begin
      @(negedge clk);
      if (direct_total() != total) begin
        total = direct_total();
        idle = 0;
      end else if (++idle >= STALL_CYCLES) begin
        stalled = 1'b1;
        return;
      end
    end
  endtask

  // Fill the memories with a configuration beat and distinct rows
  task automatic runahead_rows();
    col_mem[0] = '0;
    col_mem[0][31:0] = RUNAHEAD_CONFIG;
    col_mem[0][FLAG_USER] = 1'b1;
    for (int row = 0; row < DEPTH - 1; row++) begin
      col_mem[row + 1] = {48'd0, {16{8'h1, 24'(row)}}};
      his_mem[row] = {48'd0, {16{8'h2, 24'(row)}}};
      ids_mem[row] = {48'd0, {16{8'h3, 24'(row)}}};
    end
  endtask

  // Count the rows that one stream sends alone after common rows on all three
  task automatic runahead_run(input int stream, input int unsigned common, output logic passed);
    logic stalled;
    int unsigned base;
    int unsigned sent;
    int unsigned quiet;
    int unsigned cycles;
    int unsigned count;

    direct_reset();
    direct_wait(stalled);
    if (stalled) begin
      $display("%s: %s stream, %0d common rows: configuration beat not taken", test,
               stream_name(stream), common);
      passed = 1'b0;
      return;
    end

    direct_stop[0] = 1 + common;
    direct_stop[1] = common;
    direct_stop[2] = common;
    direct_wait(stalled);
    if (stalled) begin
      $display("%s: %s stream, %0d common rows: stalled at %0d, %0d and %0d rows", test,
               stream_name(stream), common, direct_next[0] - 1, direct_next[1], direct_next[2]);
      passed = 1'b0;
      return;
    end

    // Run the stream alone until its tready stays low
    base = direct_next[stream];
    sent = base;
    quiet = 0;
    cycles = 0;
    direct_stop[stream] = base + 2 * RUNAHEAD_ROWS;
    while (quiet < RUNAHEAD_QUIET && direct_next[stream] < direct_stop[stream] &&
           cycles < RUNAHEAD_CYCLES) begin
      @(negedge clk);
      cycles++;
      if (direct_next[stream] != sent) begin
        sent = direct_next[stream];
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    count = direct_next[stream] - base;
    passed = count == RUNAHEAD_ROWS && quiet >= RUNAHEAD_QUIET;
    if (!passed && quiet >= RUNAHEAD_QUIET)
      $display("%s: %s stream, %0d common rows: %0d rows ahead, not %0d", test,
               stream_name(stream), common, count, RUNAHEAD_ROWS);
    else if (!passed)
      $display("%s: %s stream, %0d common rows: %0d rows ahead and tready not held low", test,
               stream_name(stream), common, count);
  endtask

  // Sweep the common rows for each stream
  task automatic runahead();
    int unsigned runs = 0;
    int unsigned failures = 0;
    int unsigned stream_failures;
    logic passed;

    check_output = 1'b0;
    output_mode = OUTPUT_STEADY;
    runahead_rows();
    for (int s = 0; s < STREAMS; s++) begin
      stream_failures = 0;
      for (int common = 0; common <= RUNAHEAD_COMMON_MAX; common++) begin
        runahead_run(s, common, passed);
        runs++;
        if (!passed) stream_failures++;
      end
      failures += stream_failures;
      $display("%s: %s stream, %0d of %0d runs pass", test, stream_name(s),
               RUNAHEAD_COMMON_MAX + 1 - stream_failures, RUNAHEAD_COMMON_MAX + 1);
    end
    $display("%s: %0d runs, %0d passed, %0d failed", test, runs, runs - failures, failures);
    if (failures > 0)
      fail($sformatf("%0d of %0d runs miss %0d rows ahead", failures, runs, RUNAHEAD_ROWS));
  endtask

  // Serve one stream at a time in bursts of 128 rows
  task automatic bursts();
    logic stalled;
    longint unsigned start;
    logic [LINE-1:0] first;

    load_case("bursts");
    first = col_mem[0];
    if (in_count[0] != BURST_FRAME_ROWS + 1 || in_count[1] != BURST_FRAME_ROWS ||
        out_count != BURST_FRAME_ROWS || first[FLAG_USER] !== 1'b1 ||
        first[31:0] !== BURST_CONFIG)
      fail("case bursts is not one 32x1024 frame after its configuration beat");

    // Leave at once, because the run stops only at the end of this time step
    if (failed) return;

    segment = segment + 1;
    $display("%s: case %s, %0d color beats, %0d rows, %0d output beats", test, case_name,
             in_count[0], in_count[1], out_count);

    // Check the output from this reset on, since the sweep left it unchecked
    direct_reset();
    check_output = 1'b1;
    start = cycle;
    for (int burst = 0; burst < BURST_FRAME_ROWS / BURST_ROWS; burst++) begin
      for (int s = 0; s < STREAMS; s++) begin
        direct_stop[s] = (burst + 1) * BURST_ROWS + (s == 0 ? 1 : 0);
        direct_wait(stalled);
        if (stalled)
          fail($sformatf("deadlock: %s stream stalled %0d cycles at row %0d in burst %0d, %0d of %0d beats out",
                         stream_name(s), STALL_CYCLES, direct_next[s] - (s == 0 ? 1 : 0), burst,
                         out_index, out_count));
        if (cycle - start > BURST_FRAME_CYCLES)
          fail($sformatf("frame not delivered within %0d cycles", BURST_FRAME_CYCLES));
      end
      $display("%s: burst %0d delivered on every stream, %0d of %0d beats out", test, burst,
               out_index, out_count);
    end

    // Wait for the output, then for any extra beat
    while (out_index < out_count) begin
      @(negedge clk);
      if (cycle - start > BURST_FRAME_CYCLES)
        fail($sformatf("deadlock: %0d of %0d beats out after %0d cycles", out_index, out_count,
                       BURST_FRAME_CYCLES));
    end
    $display("%s: frame done in %0d cycles", test, cycle - start);
    repeat (DRAIN_CYCLES) @(negedge clk);
  endtask

  // Load an ahead case and check its two frames
  task automatic ahead_load(input int parity);
    logic [LINE-1:0] small_config;
    logic [LINE-1:0] large_config;
    logic [31:0] parity_bit;

    load_case(parity ? "ahead_odd" : "ahead_even");
    small_config = col_mem[0];
    large_config = col_mem[AHEAD_SMALL_ROWS + 1];
    parity_bit = parity ? 32'h8000_0000 : 32'h0;
    if (in_count[0] != AHEAD_SMALL_ROWS + AHEAD_LARGE_ROWS + 2 ||
        in_count[1] != AHEAD_SMALL_ROWS + AHEAD_LARGE_ROWS ||
        out_count != AHEAD_SMALL_ROWS + AHEAD_LARGE_ROWS ||
        small_config[FLAG_USER] !== 1'b1 || large_config[FLAG_USER] !== 1'b1 ||
        small_config[31:0] !== (AHEAD_SMALL_CONFIG | parity_bit) ||
        large_config[31:0] !== (AHEAD_LARGE_CONFIG | parity_bit))
      fail($sformatf("case %s is not a 32x8 and a 128x2048 frame of parity %0d", case_name,
                     parity));
  endtask

  // Wait for the output of the case, or fail on a stall
  task automatic ahead_drain(input string run);
    int unsigned idle = 0;
    int unsigned beats = out_index;
    while (out_index < out_count) begin
      @(negedge clk);
      if (out_index != beats) begin
        beats = out_index;
        idle = 0;
      end else if (++idle >= STALL_CYCLES) begin
        fail($sformatf("deadlock: %s, no output for %0d cycles, %0d of %0d beats out", run,
                       STALL_CYCLES, out_index, out_count));
        return;
      end
    end
    repeat (DRAIN_CYCLES) @(negedge clk);
  endtask

  int unsigned ahead_runs = 0;
  int unsigned ahead_failures = 0;

  // Run the long frame with one stream ahead alone, or with one stream
  // held back for AHEAD_ROWS cycles while the other two go on
  task automatic ahead_run(input int stream, input logic alone);
    string run;
    logic passed;
    int unsigned idle;
    logic stalled;
    longint unsigned start;

    run = alone ? $sformatf("%s ahead alone", stream_name(stream))
                : $sformatf("%s held back", stream_name(stream));
    $display("%s: case %s, %s", test, case_name, run);
    segment = segment + 1;
    direct_reset();

    // Send the small frame and let it drain
    direct_stop[0] = AHEAD_SMALL_ROWS + 1;
    direct_stop[1] = AHEAD_SMALL_ROWS;
    direct_stop[2] = AHEAD_SMALL_ROWS;
    idle = 0;
    while (out_index < AHEAD_SMALL_ROWS) begin
      @(negedge clk);
      if (++idle >= STALL_CYCLES)
        fail($sformatf("deadlock: %s, small frame not out after %0d cycles", run, STALL_CYCLES));
    end
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (m_out_tvalid || in_ready !== 3'b111)
      fail($sformatf("%s: block not idle after the small frame", run));

    // Start the long frame with the common rows
    pace_on = 1'b1;
    start = cycle;
    direct_stop[0] = AHEAD_SMALL_ROWS + 2 + AHEAD_COMMON;
    direct_stop[1] = AHEAD_SMALL_ROWS + AHEAD_COMMON;
    direct_stop[2] = AHEAD_SMALL_ROWS + AHEAD_COMMON;
    if (alone) begin
      direct_wait(stalled);
      if (!stalled) begin
        direct_stop[stream] = direct_stop[stream] + AHEAD_ROWS;
        direct_wait(stalled);
      end
      if (stalled)
        fail($sformatf("deadlock: %s, stalled at %0d, %0d and %0d beats", run, direct_next[0],
                       direct_next[1], direct_next[2]));
    end else begin
      // Drop tvalid for AHEAD_ROWS cycles after the last common row. The
      // source drops it at the edge that takes that row and raises it at the
      // edge after the stop moves, so the wait is one cycle shorter.
      for (int s = 0; s < STREAMS; s++)
        if (s != stream) direct_stop[s] = in_count[s];
      idle = 0;
      while (direct_next[stream] < direct_stop[stream]) begin
        @(negedge clk);
        if (++idle >= STALL_CYCLES)
          fail($sformatf("deadlock: %s, common rows not taken", run));
      end
      repeat (AHEAD_ROWS - 1) @(negedge clk);
    end
    $display("%s: %s, %0d color, %0d history and %0d ID rows in before the rest", test, run,
             direct_next[0] - AHEAD_SMALL_ROWS - 2, direct_next[1] - AHEAD_SMALL_ROWS,
             direct_next[2] - AHEAD_SMALL_ROWS);

    // Send the rest of the frame on every stream
    for (int s = 0; s < STREAMS; s++) direct_stop[s] = in_count[s];
    ahead_drain(run);
    pace_on = 1'b0;
    $display("%s: %s, frame out in %0d cycles, slowest 16 rows %0d to %0d in %0d cycles", test,
             run, last_beat_cycle - start, pace_window_row, pace_window_row + PACE_WINDOW - 1,
             pace_window_max);

    passed = pace_blocks == PACE_BLOCKS && pace_slow == 0 &&
             pace_window_max <= PACE_WINDOW_CYCLES;
    ahead_runs++;
    if (!passed) ahead_failures++;
    if (pace_blocks != PACE_BLOCKS)
      $display("%s: %s, %0d blocks of %0d rows timed, not %0d", test, run, pace_blocks,
               PACE_BLOCK, PACE_BLOCKS);
    if (pace_slow > 0)
      $display("%s: %s, %0d of %0d blocks of %0d rows take more than %0d cycles", test, run,
               pace_slow, pace_blocks, PACE_BLOCK, PACE_BLOCK);
    if (pace_window_max > PACE_WINDOW_CYCLES)
      $display("%s: %s, rows %0d to %0d take %0d cycles, more than %0d", test, run,
               pace_window_row, pace_window_row + PACE_WINDOW - 1, pace_window_max,
               PACE_WINDOW_CYCLES);
  endtask

  task automatic ahead();
    check_output = 1'b1;
    output_mode = OUTPUT_STEADY;

    // Hold back each stream in the even case, history first
    ahead_load(0);
    for (int order = 1; order <= STREAMS && !failed; order++)
      ahead_run(order % STREAMS, 1'b0);

    // Run each stream ahead alone in the odd case
    if (!failed) ahead_load(1);
    for (int stream = 0; stream < STREAMS && !failed; stream++)
      ahead_run(stream, 1'b1);

    // Leave at once, because the run stops only at the end of this time step
    if (failed) return;
    $display("%s: %0d runs, %0d passed, %0d failed", test, ahead_runs,
             ahead_runs - ahead_failures, ahead_failures);
    if (ahead_failures > 0)
      fail($sformatf("output misses one beat per cycle in %0d of %0d runs", ahead_failures,
                     ahead_runs));
  endtask

  // Sequencer
  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      in_beat[s] = '0;
      in_index[s] = 0;
      in_wait[s] = 0;
      in_random[s] = 32'h1;
      in_count[s] = 0;
    end
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    if (seed == 0) seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("%s: seed %0d, clock period %0.6f ns", test, seed, period_ns);
    rst_n = 1'b0;

    case (test)
      "workload": begin
        start_segment("workload", INPUT_STEADY, OUTPUT_STEADY);
        wait_done();
        $display("FIGURE cycles_per_16_rows %0.2f", cycles_per_16_rows());
        check_throughput();
      end
      "frame512": begin
        start_segment("frame512", INPUT_STEADY, OUTPUT_STEADY);
        wait_done();
        $display("%s: %0.2f cycles per 16 rows", test, cycles_per_16_rows());
        check_throughput();
      end
      "edges": begin
        start_segment("edges", INPUT_STEADY, OUTPUT_STEADY);
        wait_done();
      end
      "frames": begin
        start_segment("frames", INPUT_STEADY, OUTPUT_STEADY);
        wait_done();
      end
      "gaps": begin
        start_segment("mixed", INPUT_RANDOM, OUTPUT_STEADY);
        wait_done();
      end
      "tready": begin
        start_segment("mixed", INPUT_STEADY, OUTPUT_PATTERNS);
        wait_done();
      end
      "stress": begin
        start_segment("mixed", INPUT_RANDOM, OUTPUT_RANDOM);
        wait_done();
      end
      "small": begin
        start_segment("small_bare", INPUT_STEADY, OUTPUT_STEADY);
        wait_done();
        check_pace(0, 0);

        // A configuration beat costs a color cycle, in gaps of four
        start_segment("small_same", INPUT_STEADY, OUTPUT_STEADY);
        wait_done();
        check_pace(4, 1);

        // A parity change costs two cycles and covers the configuration beat
        start_segment("small_flip", INPUT_STEADY, OUTPUT_STEADY);
        wait_done();
        check_pace(2, 2);
      end
      "framegap": begin
        start_segment("framegap", INPUT_STEADY, OUTPUT_STEADY);
        wait_done();
      end
      "reset": begin
        // Reset configuration, cut off in mid-traffic
        start_segment("reset_a", INPUT_STEADY, OUTPUT_STEADY);
        wait_beats(100);
        if (in_index[0] >= in_count[0])
          fail("case reset_a ended before the reset");
        assert_reset();

        // New frame offered in the first cycle after reset
        start_segment("reset_b", INPUT_STEADY, OUTPUT_STEADY);
        wait_done();

        // Reset while the output is stalled and the inputs offer beats
        start_segment("reset_c", INPUT_STEADY, OUTPUT_STEADY);
        wait_beats(40);
        output_mode = OUTPUT_HOLD;
        repeat (6) @(negedge clk);
        if (!m_out_tvalid || m_out_tready || !s_col_tvalid)
          fail("case reset_c is not in the middle of a transfer");
        assert_reset();

        start_segment("reset_d", INPUT_RANDOM, OUTPUT_RANDOM);
        wait_done();

        // Resets one cycle apart in the slot rotation, some with the output stalled
        for (int step = 0; step < 8; step++) begin
          start_segment("reset_c", INPUT_STEADY, OUTPUT_STEADY);
          wait_beats(24 + step);
          if (step % 2 == 1) begin
            output_mode = OUTPUT_HOLD;
            repeat (step) @(negedge clk);
          end
          assert_reset();
        end
        start_segment("reset_b", INPUT_STEADY, OUTPUT_STEADY);
        wait_done();
      end
      "runahead": begin
        runahead();
        if (!failed) bursts();
        if (!failed) ahead();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    if (!failed) begin
      $display("%s: %0d beats checked in %0d cycles", test, beats_total, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
