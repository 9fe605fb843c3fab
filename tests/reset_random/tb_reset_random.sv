// Reset from a random start state
`timescale 1ns/1ps

module tb_reset_random;

  localparam int DEPTH = 512;
  localparam int LINE = 560;
  localparam int STREAMS = 3;
  localparam int RESET_CYCLES = 8;
  localparam int DRAIN_CYCLES = 80;
  localparam int TIMEOUT_CYCLES = 20000;

  // Beat line fields
  localparam int FLAG_LAST = 548;
  localparam int FLAG_USER = 549;

  // Input and output modes
  localparam int INPUT_IDLE = 0;
  localparam int INPUT_STEADY = 1;
  localparam int INPUT_RANDOM = 2;
  localparam int OUTPUT_STEADY = 0;
  localparam int OUTPUT_RANDOM = 1;
  localparam int OUTPUT_HOLD = 2;

  string scenario = "idle";
  int unsigned seed = 1;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // DUT ports
  logic [LINE-1:0] in_beat [STREAMS];
  logic [STREAMS-1:0] in_valid = '0;
  wire [STREAMS-1:0] in_ready;
  wire [511:0] m_out_tdata;
  wire m_out_tvalid;
  wire m_out_tlast;
  logic m_out_tready = 1'b0;
  wire [15:0] scan_out;
  wire s_col_tready;
  wire s_his_tready;
  wire s_ids_tready;

  assign in_ready = {s_ids_tready, s_his_tready, s_col_tready};

  cbr_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_col_tdata  (in_beat[0][511:0]),
    .s_col_tvalid (in_valid[0]),
    .s_col_tready (s_col_tready),
    .s_col_tlast  (in_beat[0][FLAG_LAST]),
    .s_col_tuser  (in_beat[0][FLAG_USER]),
    .s_his_tdata  (in_beat[1][511:0]),
    .s_his_tvalid (in_valid[1]),
    .s_his_tready (s_his_tready),
    .s_his_tlast  (in_beat[1][FLAG_LAST]),
    .s_ids_tdata  (in_beat[2][511:0]),
    .s_ids_tvalid (in_valid[2]),
    .s_ids_tready (s_ids_tready),
    .s_ids_tlast  (in_beat[2][FLAG_LAST]),
    .m_out_tdata  (m_out_tdata),
    .m_out_tvalid (m_out_tvalid),
    .m_out_tready (m_out_tready),
    .m_out_tlast  (m_out_tlast),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  always #0.5 clk = ~clk;

  // Case memories
  logic [LINE-1:0] col_mem [DEPTH];
  logic [LINE-1:0] his_mem [DEPTH];
  logic [LINE-1:0] ids_mem [DEPTH];
  logic [LINE-1:0] out_mem [DEPTH];
  logic [31:0] length_mem [3];
  int unsigned in_count [STREAMS];
  int unsigned out_count = 0;
  string case_name = "none";

  // Sequencer settings
  int input_mode = INPUT_IDLE;
  int output_mode = OUTPUT_STEADY;
  logic checking = 1'b0;

  // Reset edges, named as in the interface document
  longint cycle = 0;
  longint reset_edge = -1;
  longint release_edge = -1;
  int low_edges = 0;
  int resets_done = 0;

  // Stream and checker state
  int unsigned in_index [STREAMS];
  int unsigned out_index = 0;
  int unsigned beats_total = 0;
  logic [31:0] random_state = 32'h1;
  logic out_stalled = 1'b0;
  logic [511:0] out_held_data = '0;
  logic out_held_last = 1'b0;
  logic failed = 1'b0;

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

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR cycle %0d: %s", cycle, message);
      $display("RESET-RANDOM FAIL");
      $finish;
    end
  endtask

  // Port checks, drivers and output checker, all on the sampled values
  always @(posedge clk) begin
    logic [STREAMS-1:0] handshake;
    logic [LINE-1:0] expected;
    logic closed;
    logic [31:0] value;

    cycle <= cycle + 1;
    handshake = in_valid & in_ready;
    value = xorshift(random_state);
    random_state <= value;

    // Find E0 and R0 and count the low samples
    if (!rst_n) begin
      if (reset_edge < 0 || release_edge >= 0) begin
        reset_edge = cycle;
        release_edge = -1;
        low_edges = 0;
        $display("cycle %0d: E0, %0d of %0d beats of case %s checked", cycle, out_index,
                 out_count, case_name);
      end
      low_edges = low_edges + 1;
    end else if (reset_edge >= 0 && release_edge < 0) begin
      release_edge = cycle;
      if (low_edges != RESET_CYCLES)
        fail($sformatf("rst_n was low for %0d edges, not %0d", low_edges, RESET_CYCLES));
      $display("cycle %0d: R0 after %0d low edges, offering case %s", cycle, low_edges, case_name);
    end

    // Require closed ports in the cycles from E0 to R2
    closed = reset_edge >= 0 && cycle > reset_edge && (release_edge < 0 || cycle <= release_edge + 2);
    if (closed && |handshake)
      fail($sformatf("beat accepted in reset (col/his/ids valid %b, tready %b)",
                     {in_valid[0], in_valid[1], in_valid[2]}, {s_col_tready, s_his_tready, s_ids_tready}));
    if (closed && (s_col_tready || s_his_tready || s_ids_tready))
      fail($sformatf("s_*_tready high in reset (col %b, his %b, ids %b)", s_col_tready,
                     s_his_tready, s_ids_tready));
    if (closed && m_out_tvalid)
      fail("m_out_tvalid high in reset");

    // Require open, empty buffers in cycle R2, so the beats offered at R0 go at R3
    if (release_edge >= 0 && cycle == release_edge + 3) begin
      if (!(s_col_tready && s_his_tready && s_ids_tready))
        fail($sformatf("s_*_tready not all high in cycle R2 (col %b, his %b, ids %b)",
                       s_col_tready, s_his_tready, s_ids_tready));
      if (handshake != 3'b111)
        fail($sformatf("beats offered at R0 not taken at R3 (valid %b)", in_valid));
      $display("cycle %0d: R3, the beats offered at R0 are taken", cycle);
    end

    // Require m_out_tlast low with m_out_tvalid low from R0 on
    if (release_edge >= 0 && cycle > release_edge && !m_out_tvalid && m_out_tlast)
      fail("m_out_tlast high with m_out_tvalid low");
    if (^{s_col_tready, s_his_tready, s_ids_tready, m_out_tvalid, m_out_tlast} === 1'bx)
      fail("unknown value on a handshake port");
    if (scan_out != 16'd0)
      fail($sformatf("scan_out = %h with scan_en = 0", scan_out));

    // Hold rules of the output stream outside reset
    if (checking && out_stalled && !closed) begin
      if (!m_out_tvalid)
        fail("m_out_tvalid dropped before the handshake");
      else if (m_out_tdata !== out_held_data || m_out_tlast !== out_held_last)
        fail("m_out_tdata or m_out_tlast changed while stalled");
    end
    out_stalled <= rst_n && m_out_tvalid && !m_out_tready;
    out_held_data <= m_out_tdata;
    out_held_last <= m_out_tlast;

    // Compare every transferred beat with the model's case
    if (checking && m_out_tvalid && m_out_tready) begin
      if (out_index >= out_count)
        fail($sformatf("extra output beat after the %0d of case %s", out_count, case_name));
      expected = out_mem[out_index];
      if (m_out_tdata !== expected[511:0] || m_out_tlast !== expected[FLAG_LAST])
        fail($sformatf("output beat %0d of case %s differs: frame %0d, strip %0d, row %0d, tlast %b for %b",
                       out_index, case_name, expected[547:536], expected[535:524],
                       expected[523:512], m_out_tlast, expected[FLAG_LAST]));
      out_index = out_index + 1;
      beats_total = beats_total + 1;
      if (out_index % 64 == 0 || out_index == out_count)
        $display("cycle %0d: %0d of %0d beats of case %s checked", cycle, out_index, out_count,
                 case_name);
    end

    // Offer a beat on every stream in cycle R0, then follow the input mode
    for (int s = 0; s < STREAMS; s++) begin
      int unsigned next;
      next = in_index[s] + (handshake[s] ? 1 : 0);
      if (!rst_n) begin
        // Keep a held beat, otherwise offer any beat of the case at random
        if (input_mode == INPUT_IDLE) begin
          in_valid[s] <= 1'b0;
        end else if (!in_valid[s] || value[s]) begin
          in_valid[s] <= value[s + 8];
          in_beat[s] <= stimulus(s, (value[31:16] + s) % in_count[s]);
        end
        in_index[s] = 0;
      end else if (cycle == release_edge) begin
        in_valid[s] <= 1'b1;
        in_beat[s] <= stimulus(s, 0);
        in_index[s] = 0;
      end else begin
        in_index[s] = next;
        if (in_valid[s] && !handshake[s]) begin
          in_valid[s] <= 1'b1;
        end else if (input_mode == INPUT_IDLE || next >= in_count[s]) begin
          in_valid[s] <= 1'b0;
        end else if (input_mode == INPUT_RANDOM && value[3*s +: 3] == 3'd0) begin
          in_valid[s] <= 1'b0;
        end else begin
          in_valid[s] <= 1'b1;
          in_beat[s] <= stimulus(s, next);
        end
      end
    end

    // Output ready, high in cycle R0
    if (rst_n && cycle == release_edge)
      m_out_tready <= 1'b1;
    else
      case (output_mode)
        OUTPUT_STEADY: m_out_tready <= 1'b1;
        OUTPUT_HOLD: m_out_tready <= 1'b0;
        default: m_out_tready <= value[21:20] != 2'b00;
      endcase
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
    $readmemh({base, ".col"}, col_mem, 0, length_mem[0] - 1);
    $readmemh({base, ".his"}, his_mem, 0, length_mem[1] - 1);
    $readmemh({base, ".ids"}, ids_mem, 0, length_mem[1] - 1);
    $readmemh({base, ".out"}, out_mem, 0, length_mem[2] - 1);
    in_count[0] = length_mem[0];
    in_count[1] = length_mem[1];
    in_count[2] = length_mem[1];
    out_count = length_mem[2];
    out_index = 0;
    case_name = name;
  endtask

  // Hold rst_n low for exactly the minimum length from the next edge, with
  // traffic and backpressure unless the inputs are idle. The next case is
  // loaded after E0, so that a beat taken at E0 is still checked.
  task automatic reset_into(input string name, input int inputs, input int outputs);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    load_case(name);
    if (input_mode != INPUT_IDLE) begin
      input_mode = INPUT_RANDOM;
      output_mode = OUTPUT_RANDOM;
    end
    repeat (RESET_CYCLES - 2) @(negedge clk);
    input_mode = inputs;
    output_mode = outputs;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    resets_done = resets_done + 1;
  endtask

  task automatic wait_beats(input int unsigned beats);
    longint start;
    start = cycle;
    while (out_index < beats) begin
      @(negedge clk);
      if (cycle - start > TIMEOUT_CYCLES)
        fail($sformatf("%0d of %0d beats of case %s after %0d cycles", out_index, beats,
                       case_name, TIMEOUT_CYCLES));
    end
  endtask

  // Take every beat of the case, then watch for extra beats
  task automatic finish_case();
    wait_beats(out_count);
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (in_index[0] != in_count[0] || in_index[1] != in_count[1] || in_index[2] != in_count[2])
      fail($sformatf("case %s inputs not all taken: %0d/%0d/%0d of %0d/%0d/%0d", case_name,
                     in_index[0], in_index[1], in_index[2], in_count[0], in_count[1], in_count[2]));
  endtask

  // Stop the output and wait until it holds a beat with the inputs offering more
  task automatic stall_output();
    output_mode = OUTPUT_HOLD;
    repeat (4) @(negedge clk);
    while (!m_out_tvalid || in_valid == 3'b000) @(negedge clk);
  endtask

  // Show a few registers of the random start state
  task automatic show_start();
    $display("start state: control in_frame %b rows_left %0d phase %0d, merge count %0d, color rows %0d, tile 7 alloc head %h",
             dut.u_control.in_frame, dut.u_control.rows_left, dut.u_control.phase,
             dut.u_merge.count, dut.u_buffer_color.rows, dut.u_tile_7.u_alloc.head);
  endtask

  // Sequencer
  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      in_beat[s] = '0;
      in_index[s] = 0;
      in_count[s] = 1;
    end
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    if (seed == 0) seed = 1;
    random_state = xorshift(seed * 32'h9E3779B9);
    $display("scenario %s, seed %0d", scenario, seed);
    #0.1;
    show_start();

    case (scenario)
      "idle": begin
        // First reset from time 0, inputs idle
        rst_n = 1'b0;
        repeat (RESET_CYCLES - 1) @(negedge clk);
        load_case("reset_b");
        input_mode = INPUT_STEADY;
        @(negedge clk);
        rst_n = 1'b1;
        checking = 1'b1;
        resets_done = 1;
        finish_case();

        // A second reset with the block drained and nothing offered
        input_mode = INPUT_IDLE;
        repeat (seed % 7 + 3) @(negedge clk);
        reset_into("reset_d", INPUT_STEADY, OUTPUT_STEADY);
        finish_case();
      end
      "traffic": begin
        // Run the random state with traffic and backpressure, then reset it
        load_case("reset_a");
        input_mode = INPUT_RANDOM;
        output_mode = OUTPUT_RANDOM;
        rst_n = 1'b1;
        repeat (seed % 31 + 5) @(negedge clk);
        reset_into("reset_c", INPUT_RANDOM, OUTPUT_RANDOM);

        // Reset in the middle of a frame with the output stalled
        wait_beats(40 + seed % 97);
        input_mode = INPUT_STEADY;
        stall_output();
        if (out_index >= out_count)
          fail("case reset_c ended before the reset");
        reset_into("reset_b", INPUT_STEADY, OUTPUT_RANDOM);

        // Reset in the middle of a frame with the output flowing
        wait_beats(5 + seed % 19);
        reset_into("reset_d", INPUT_RANDOM, OUTPUT_STEADY);
        finish_case();
      end
      default: fail($sformatf("unknown scenario %s", scenario));
    endcase

    $display("%0d resets, the first from a random start, %0d beats checked in %0d cycles", resets_done,
             beats_total, cycle);
    $display("RESET-RANDOM PASS");
    $finish;
  end

endmodule
