// Top-level smoke testbench

`timescale 1ns/1ps

module tb_cbr_top;

    localparam integer MAX_BEATS = 8192;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    reg  [511:0] s_col_tdata = '0;
    reg          s_col_tvalid = 1'b0;
    reg          s_col_tuser = 1'b0;
    wire         s_col_tready;
    reg  [511:0] s_his_tdata = '0;
    reg          s_his_tvalid = 1'b0;
    wire         s_his_tready;
    reg  [511:0] s_ids_tdata = '0;
    reg          s_ids_tvalid = 1'b0;
    wire         s_ids_tready;
    wire [511:0] m_out_tdata;
    wire         m_out_tvalid;
    wire         m_out_tlast;
    reg          m_out_tready = 1'b0;
    wire [15:0]  scan_out;

    reg [512:0] col_mem [0:MAX_BEATS-1];
    reg [511:0] his_mem [0:MAX_BEATS-1];
    reg [511:0] ids_mem [0:MAX_BEATS-1];
    reg [15:0]  gap_mem [0:MAX_BEATS-1];
    integer     gap_left = 0;

    integer col_count, his_count, ids_count, out_count;
    integer col_rate, his_rate, ids_rate, ready_rate;
    integer reset_cycles, timeout, seed;
    integer col_index = 0;
    integer his_index = 0;
    integer ids_index = 0;
    integer out_index = 0;
    integer cycle = 0;
    integer errors = 0;
    integer first_in = -1;
    integer out_file;
    reg [1023:0] stim;
    reg [1023:0] out_name;

    cbr_top dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .s_col_tdata  (s_col_tdata),
        .s_col_tvalid (s_col_tvalid),
        .s_col_tready (s_col_tready),
        .s_col_tlast  (1'b0),
        .s_col_tuser  (s_col_tuser),
        .s_his_tdata  (s_his_tdata),
        .s_his_tvalid (s_his_tvalid),
        .s_his_tready (s_his_tready),
        .s_his_tlast  (1'b0),
        .s_ids_tdata  (s_ids_tdata),
        .s_ids_tvalid (s_ids_tvalid),
        .s_ids_tready (s_ids_tready),
        .s_ids_tlast  (1'b0),
        .m_out_tdata  (m_out_tdata),
        .m_out_tvalid (m_out_tvalid),
        .m_out_tready (m_out_tready),
        .m_out_tlast  (m_out_tlast),
        .scan_en      (1'b0),
        .scan_in      (16'd0),
        .scan_out     (scan_out)
    );

    always #0.5 clk = ~clk;

    function automatic bit chance(input integer percent);
        chance = ($urandom % 100) < percent;
    endfunction

    initial begin
        if (!$value$plusargs("stim=%s", stim)) begin
            $display("FAIL: no +stim");
            $finish;
        end
        void'($value$plusargs("ncol=%d", col_count));
        void'($value$plusargs("nhis=%d", his_count));
        void'($value$plusargs("nids=%d", ids_count));
        void'($value$plusargs("nout=%d", out_count));
        col_rate = 100;
        his_rate = 100;
        ids_rate = 100;
        ready_rate = 100;
        reset_cycles = 8;
        timeout = 200000;
        seed = 1;
        void'($value$plusargs("col_rate=%d", col_rate));
        void'($value$plusargs("his_rate=%d", his_rate));
        void'($value$plusargs("ids_rate=%d", ids_rate));
        void'($value$plusargs("ready_rate=%d", ready_rate));
        void'($value$plusargs("reset=%d", reset_cycles));
        void'($value$plusargs("timeout=%d", timeout));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $readmemh({stim, "/col.hex"}, col_mem);
        $readmemh({stim, "/his.hex"}, his_mem);
        $readmemh({stim, "/ids.hex"}, ids_mem);
        $readmemh({stim, "/gap.hex"}, gap_mem);
        out_name = {stim, "/out.txt"};
        out_file = $fopen(out_name, "w");
        gap_left = gap_mem[0];
        repeat (reset_cycles) @(posedge clk);
        rst_n <= 1'b1;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Pulse rst_n again in the middle of the traffic when asked to
    // Streams restart from their first beat, and out.txt marks the restart.
    integer mid_reset = -1;
    integer mid_length = 8;

    initial begin
        void'($value$plusargs("mid_reset=%d", mid_reset));
        void'($value$plusargs("mid_length=%d", mid_length));
        if (mid_reset > 0) begin
            wait (cycle == mid_reset);
            @(posedge clk);
            rst_n <= 1'b0;
            repeat (mid_length) @(posedge clk);
            rst_n <= 1'b1;
        end
    end

    // Check the ports close from the first edge that samples rst_n low
    reg rst_n_sampled = 1'b1;

    always @(posedge clk) begin
        if (!rst_n_sampled && (s_col_tready || s_his_tready || s_ids_tready || m_out_tvalid)) begin
            $display("ERROR cycle %0d: port open during reset", cycle);
            errors = errors + 1;
        end
        rst_n_sampled <= rst_n;
    end

    // Drive the three input streams with independent gaps
    // gap.hex holds a number of idle cycles to insert before each color beat.
    always @(posedge clk) begin
        if (!rst_n) begin
            col_index = 0;
            first_in = -1;
            gap_left = gap_mem[0];
        end else if (s_col_tvalid && s_col_tready) begin
            if (first_in < 0)
                first_in = cycle;
            col_index = col_index + 1;
            gap_left = gap_mem[col_index];
        end
        if (!rst_n) begin
            s_col_tvalid <= 1'b0;
        end else if (!(s_col_tvalid && !s_col_tready)) begin
            if (gap_left > 0) begin
                gap_left = gap_left - 1;
                s_col_tvalid <= 1'b0;
            end else if (col_index < col_count && chance(col_rate)) begin
                s_col_tvalid <= 1'b1;
                s_col_tuser <= col_mem[col_index][512];
                s_col_tdata <= col_mem[col_index][511:0];
            end else begin
                s_col_tvalid <= 1'b0;
                s_col_tdata <= {16{32'hDEAD0000 | cycle}};
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            his_index = 0;
        else if (s_his_tvalid && s_his_tready)
            his_index = his_index + 1;
        if (!rst_n) begin
            s_his_tvalid <= 1'b0;
        end else if (!(s_his_tvalid && !s_his_tready)) begin
            if (his_index < his_count && chance(his_rate)) begin
                s_his_tvalid <= 1'b1;
                s_his_tdata <= his_mem[his_index];
            end else begin
                s_his_tvalid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            ids_index = 0;
        else if (s_ids_tvalid && s_ids_tready)
            ids_index = ids_index + 1;
        if (!rst_n) begin
            s_ids_tvalid <= 1'b0;
        end else if (!(s_ids_tvalid && !s_ids_tready)) begin
            if (ids_index < ids_count && chance(ids_rate)) begin
                s_ids_tvalid <= 1'b1;
                s_ids_tdata <= ids_mem[ids_index];
            end else begin
                s_ids_tvalid <= 1'b0;
            end
        end
    end

    // Collect output beats and check they hold while stalled
    reg [512:0] stalled_beat;
    reg         stalled = 1'b0;

    always @(posedge clk) begin
        if (stalled && rst_n_sampled && (!m_out_tvalid || {m_out_tlast, m_out_tdata} !== stalled_beat)) begin
            $display("ERROR cycle %0d: output beat changed while stalled", cycle);
            errors = errors + 1;
        end
        stalled <= m_out_tvalid && !m_out_tready;
        stalled_beat <= {m_out_tlast, m_out_tdata};
        if (m_out_tvalid && m_out_tready) begin
            $fdisplay(out_file, "%0d %0d %0d %h", cycle, first_in, m_out_tlast, m_out_tdata);
            out_index = out_index + 1;
        end
        if (!rst_n && rst_n_sampled && cycle > 0) begin
            $fdisplay(out_file, "RESET");
            out_index = 0;
        end
        m_out_tready <= rst_n && chance(ready_rate);
    end

    // Check the internal invariants the top relies on
    // The output credit assumes a pair leaves a tile two cycles after its strobe.
    reg [1:0] strobe_history = 2'b00;

    always @(posedge clk) begin
        strobe_history <= {strobe_history[0], dut.slot_strobe[0]};
        if (dut.beat && !strobe_history[1]) begin
            $display("ERROR cycle %0d: tile pair without a slot two cycles before", cycle);
            errors = errors + 1;
        end
        if (rst_n && dut.u_buffer_color.rows == 8'd128 &&
            (dut.u_buffer_color.bank0_write || dut.u_buffer_color.bank1_write)) begin
            $display("ERROR cycle %0d: color row written over an unread row", cycle);
            errors = errors + 1;
        end
        if (rst_n && ((dut.u_buffer_color.bank0_write && dut.u_buffer_color.bank0_read) ||
                      (dut.u_buffer_color.bank1_write && dut.u_buffer_color.bank1_read))) begin
            $display("ERROR cycle %0d: color bank read and written in one cycle", cycle);
            errors = errors + 1;
        end
        if (rst_n && dut.u_buffer_history.rows == 8'd128 &&
            (dut.u_buffer_history.bank0_write || dut.u_buffer_history.bank1_write)) begin
            $display("ERROR cycle %0d: history row written over an unread row", cycle);
            errors = errors + 1;
        end
        if (rst_n && ((dut.u_buffer_history.bank0_write && dut.u_buffer_history.bank0_read) ||
                      (dut.u_buffer_history.bank1_write && dut.u_buffer_history.bank1_read))) begin
            $display("ERROR cycle %0d: history bank read and written in one cycle", cycle);
            errors = errors + 1;
        end
        if (rst_n && dut.u_buffer_ids.rows == 8'd128 &&
            (dut.u_buffer_ids.bank0_write || dut.u_buffer_ids.bank1_write)) begin
            $display("ERROR cycle %0d: ID row written over an unread row", cycle);
            errors = errors + 1;
        end
        if (rst_n && ((dut.u_buffer_ids.bank0_write && dut.u_buffer_ids.bank0_read) ||
                      (dut.u_buffer_ids.bank1_write && dut.u_buffer_ids.bank1_read))) begin
            $display("ERROR cycle %0d: ID bank read and written in one cycle", cycle);
            errors = errors + 1;
        end
        if (dut.beat && dut.u_merge.count == 3'd5 && dut.u_merge.to_body) begin
            $display("ERROR cycle %0d: output FIFO overflow", cycle);
            errors = errors + 1;
        end
        if (rst_n && dut.take && (^dut.color_row === 1'bx || ^dut.history_row === 1'bx || ^dut.ids_row === 1'bx)) begin
            $display("ERROR cycle %0d: row taken from an unwritten SRAM entry", cycle);
            errors = errors + 1;
        end
    end

    // Stop when every beat is out, or on time-out
    always @(posedge clk) begin
        if (out_index == out_count && out_count > 0) begin
            repeat (40) @(posedge clk);
            if (m_out_tvalid) begin
                $display("ERROR: extra output beat");
                errors = errors + 1;
            end
            $fclose(out_file);
            $display("DONE cycles=%0d errors=%0d", cycle, errors);
            $finish;
        end
        if (cycle > timeout) begin
            $fclose(out_file);
            $display("TIMEOUT after %0d cycles, %0d of %0d beats, inputs %0d/%0d/%0d of %0d/%0d/%0d", cycle, out_index, out_count, col_index, his_index, ids_index, col_count, his_count, ids_count);
            $finish;
        end
    end

endmodule
