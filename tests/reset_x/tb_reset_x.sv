// Four-state reset check of cbr_top
`timescale 1ns/1ps

module tb_reset_x;

  localparam int DEPTH = 64;
  localparam int LINE = 560;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 20;
  localparam int DRAIN_CYCLES = 40;
  localparam int TIMEOUT_CYCLES = 500;
  localparam int REPORT_LIMIT = 10;

  // Beat line fields
  localparam int FLAG_LAST = 548;
  localparam int FLAG_USER = 549;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Ports
  // Only the inputs get values at time 0. Every register of the DUT starts
  // at X and must be cleared by the reset alone.
  logic [511:0] s_col_tdata = '0;
  logic s_col_tvalid = 1'b0;
  logic s_col_tlast = 1'b0;
  logic s_col_tuser = 1'b0;
  wire s_col_tready;
  logic [511:0] s_his_tdata = '0;
  logic s_his_tvalid = 1'b0;
  logic s_his_tlast = 1'b0;
  wire s_his_tready;
  logic [511:0] s_ids_tdata = '0;
  logic s_ids_tvalid = 1'b0;
  logic s_ids_tlast = 1'b0;
  wire s_ids_tready;
  wire [511:0] m_out_tdata;
  wire m_out_tvalid;
  wire m_out_tlast;
  logic m_out_tready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'hA5C3;
  wire [15:0] scan_out;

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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #0.5 clk = ~clk;

  // Case memories
  logic [LINE-1:0] col_mem [DEPTH];
  logic [LINE-1:0] his_mem [DEPTH];
  logic [LINE-1:0] ids_mem [DEPTH];
  logic [LINE-1:0] out_mem [DEPTH];
  logic [31:0] length_mem [3];
  int col_count = 0;
  int row_count = 0;
  int out_count = 0;
  string case_base;

  // Cycle count and reset edges
  // Cycle k starts at rising edge k. E0 and R0 are named as in the reset
  // section of the Cappadocia-CBR interface.
  int cycle = -1;
  int reset_edge = -1;
  int release_edge = -1;
  logic drive = 1'b0;
  int col_index = 0;
  int his_index = 0;
  int ids_index = 0;
  int out_index = 0;
  int errors = 0;
  int checked_cycles = 0;

  task automatic error(input string message);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == REPORT_LIMIT + 1)
      $display("ERROR: further errors not shown");
  endtask

  // Find E0 and R0 from the sampled rst_n
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n && reset_edge < 0) begin
      reset_edge = cycle;
      $display("cycle %0d: E0, rst_n sampled low", cycle);
    end
    if (rst_n && reset_edge >= 0 && release_edge < 0) begin
      release_edge = cycle;
      $display("cycle %0d: R0, rst_n sampled high after %0d low cycles", cycle,
               release_edge - reset_edge);
    end
  end

  // Check the ports in the middle of every cycle
  always @(negedge clk) begin
    logic [3:0] handshake;
    handshake = {s_col_tready, s_his_tready, s_ids_tready, m_out_tvalid};

    // Require scan_out at 0 with scan_en low, in and out of reset
    if (scan_out !== 16'h0000)
      error($sformatf("scan_out = %h with scan_en = 0", scan_out));

    // Require closed ports from E0 through the cycle before R2
    if (reset_edge >= 0 && (release_edge < 0 || cycle < release_edge + 2) && handshake !== 4'b0000)
      error($sformatf("tready col/his/ids, m_out_tvalid = %b, expected 0000 before R2", handshake));

    // Require open input ports in the cycle that starts at R2, with the buffers empty
    if (release_edge >= 0 && cycle == release_edge + 2) begin
      if ({s_col_tready, s_his_tready, s_ids_tready} !== 3'b111)
        error($sformatf("tready col/his/ids = %b at R2, expected 111",
                        {s_col_tready, s_his_tready, s_ids_tready}));
      else
        $display("cycle %0d: R2, all three input ports open", cycle);
    end

    // Require known control outputs from the cycle that starts at R0
    if (release_edge >= 0) begin
      checked_cycles = checked_cycles + 1;
      if ((^s_col_tready) === 1'bx)
        error($sformatf("s_col_tready = %b", s_col_tready));
      if ((^s_his_tready) === 1'bx)
        error($sformatf("s_his_tready = %b", s_his_tready));
      if ((^s_ids_tready) === 1'bx)
        error($sformatf("s_ids_tready = %b", s_ids_tready));
      if ((^m_out_tvalid) === 1'bx)
        error($sformatf("m_out_tvalid = %b", m_out_tvalid));
      if ((^m_out_tlast) === 1'bx)
        error($sformatf("m_out_tlast = %b", m_out_tlast));
      if (m_out_tvalid === 1'b0 && m_out_tlast !== 1'b0)
        error($sformatf("m_out_tlast = %b with m_out_tvalid low", m_out_tlast));
      if ((^scan_out) === 1'bx)
        error($sformatf("scan_out = %h", scan_out));
      if (m_out_tvalid === 1'b1 && (^m_out_tdata) === 1'bx)
        error($sformatf("m_out_tdata has X or Z bits with m_out_tvalid high: %h", m_out_tdata));
    end
  end

  // Drive the three input streams, holding each beat until tready
  always @(posedge clk) begin
    logic [LINE-1:0] beat;
    if (s_col_tvalid && s_col_tready)
      col_index = col_index + 1;
    if (s_his_tvalid && s_his_tready)
      his_index = his_index + 1;
    if (s_ids_tvalid && s_ids_tready)
      ids_index = ids_index + 1;

    if (drive && col_index < col_count) begin
      beat = col_mem[col_index];
      s_col_tvalid <= 1'b1;
      s_col_tdata <= beat[511:0];
      s_col_tlast <= beat[FLAG_LAST];
      s_col_tuser <= beat[FLAG_USER];
    end else begin
      s_col_tvalid <= 1'b0;
      s_col_tdata <= '0;
      s_col_tlast <= 1'b0;
      s_col_tuser <= 1'b0;
    end

    if (drive && his_index < row_count) begin
      beat = his_mem[his_index];
      s_his_tvalid <= 1'b1;
      s_his_tdata <= beat[511:0];
      s_his_tlast <= beat[FLAG_LAST];
    end else begin
      s_his_tvalid <= 1'b0;
      s_his_tdata <= '0;
      s_his_tlast <= 1'b0;
    end

    if (drive && ids_index < row_count) begin
      beat = ids_mem[ids_index];
      s_ids_tvalid <= 1'b1;
      s_ids_tdata <= beat[511:0];
      s_ids_tlast <= beat[FLAG_LAST];
    end else begin
      s_ids_tvalid <= 1'b0;
      s_ids_tdata <= '0;
      s_ids_tlast <= 1'b0;
    end
  end

  // Compare the output beats with the case
  always @(posedge clk) begin
    logic [LINE-1:0] expected;
    if (release_edge >= 0 && m_out_tvalid === 1'b1 && m_out_tready) begin
      if (out_index >= out_count) begin
        error($sformatf("output beat %0d beyond the %0d expected", out_index, out_count));
      end else begin
        expected = out_mem[out_index];
        if (m_out_tdata !== expected[511:0] || m_out_tlast !== expected[FLAG_LAST])
          error($sformatf("output beat %0d differs from the case", out_index));
      end
      out_index = out_index + 1;
      if (out_index % 8 == 0 || out_index == out_count)
        $display("cycle %0d: %0d of %0d output beats received", cycle, out_index, out_count);
    end
  end

  // Load the case named by +case
  task automatic load_case();
    if (!$value$plusargs("case=%s", case_base)) begin
      $display("ERROR: no +case given");
      $display("RESET-X FAIL");
      $finish;
    end
    for (int i = 0; i < 3; i++)
      length_mem[i] = '0;
    $readmemh({case_base, ".len"}, length_mem);
    col_count = length_mem[0];
    row_count = length_mem[1];
    out_count = length_mem[2];
    if (col_count == 0 || row_count == 0 || out_count == 0 || col_count > DEPTH ||
        row_count > DEPTH || out_count > DEPTH) begin
      $display("ERROR: cannot read case %s, or it has more than %0d beats", case_base, DEPTH);
      $display("RESET-X FAIL");
      $finish;
    end
    $readmemh({case_base, ".col"}, col_mem, 0, col_count - 1);
    $readmemh({case_base, ".his"}, his_mem, 0, row_count - 1);
    $readmemh({case_base, ".ids"}, ids_mem, 0, row_count - 1);
    $readmemh({case_base, ".out"}, out_mem, 0, out_count - 1);
    $display("case %s: %0d color beats, %0d rows, %0d output beats", case_base, col_count,
             row_count, out_count);
  endtask

  // Reset, idle, send one frame and drain
  initial begin
    load_case();

    // Release rst_n after exactly the minimum reset length
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Idle with every input known, then send the frame
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("cycle %0d: idle done, sending the frame", cycle);
    drive = 1'b1;

    while (out_index < out_count && cycle < TIMEOUT_CYCLES)
      @(negedge clk);
    if (out_index < out_count || col_index != col_count || his_index != row_count ||
        ids_index != row_count) begin
      errors = errors + 1;
      $display("ERROR cycle %0d: frame not complete, %0d of %0d output beats, inputs %0d/%0d/%0d of %0d/%0d/%0d",
               cycle, out_index, out_count, col_index, his_index, ids_index, col_count,
               row_count, row_count);
    end

    // Keep checking while the pipeline drains
    repeat (DRAIN_CYCLES) @(negedge clk);
    $display("%0d cycles checked from R0, %0d output beats, %0d errors", checked_cycles,
             out_index, errors);
    if (errors == 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL");
    $finish;
  end

endmodule
