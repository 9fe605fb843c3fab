// Scan shift bench of the top netlist

`timescale 1ns / 1ps

module scan_top_tb;

    localparam integer CHAINS = 16;
    localparam integer MAX_CYCLES = 65536;
    localparam integer IDLE_CYCLES = 16;

    reg          clk = 1'b0;
    reg          rst_n = 1'b1;
    reg  [511:0] s_col_tdata = 512'd0;
    reg          s_col_tvalid = 1'b0;
    wire         s_col_tready;
    reg          s_col_tlast = 1'b0;
    reg          s_col_tuser = 1'b0;
    reg  [511:0] s_his_tdata = 512'd0;
    reg          s_his_tvalid = 1'b0;
    wire         s_his_tready;
    reg          s_his_tlast = 1'b0;
    reg  [511:0] s_ids_tdata = 512'd0;
    reg          s_ids_tvalid = 1'b0;
    wire         s_ids_tready;
    reg          s_ids_tlast = 1'b0;
    wire [511:0] m_out_tdata;
    wire         m_out_tvalid;
    reg          m_out_tready = 1'b0;
    wire         m_out_tlast;
    reg          scan_en = 1'b0;
    reg  [15:0]  scan_in = 16'd0;
    wire [15:0]  scan_out;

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

    reg  [15:0] sent [0:MAX_CYCLES-1];
    integer     length [0:CHAINS-1];
    integer     polarity [0:CHAINS-1];
    integer     compared [0:CHAINS-1];
    integer     mismatches [0:CHAINS-1];
    integer     unknown [0:CHAINS-1];
    integer     gated_errors;
    integer     longest;
    integer     extra;
    integer     seed;
    integer     total;
    integer     cycle;
    integer     chain;
    integer     file;
    integer     count;
    integer     word;
    integer     failed;
    string      chains_file;
    reg         expected;

    // Drive every functional input at random
    task randomize_inputs;
        begin
            for (word = 0; word < 16; word = word + 1) begin
                s_col_tdata[32*word +: 32] = $random(seed);
                s_his_tdata[32*word +: 32] = $random(seed);
                s_ids_tdata[32*word +: 32] = $random(seed);
            end
            s_col_tvalid = $random(seed);
            s_col_tlast = $random(seed);
            s_col_tuser = $random(seed);
            s_his_tvalid = $random(seed);
            s_his_tlast = $random(seed);
            s_ids_tvalid = $random(seed);
            s_ids_tlast = $random(seed);
            m_out_tready = $random(seed);
        end
    endtask

    // Run cycles with scan_en low, where every scan_out must stay 0
    task run_gated(input integer cycles);
        integer index;
        begin
            for (index = 0; index < cycles; index = index + 1) begin
                #1;
                scan_in = $random(seed);
                randomize_inputs;
                #4 clk = 1'b1;
                #1;
                if (scan_out !== 16'd0) begin
                    gated_errors = gated_errors + 1;
                    if (gated_errors <= 5)
                        $display("ERROR scan_en 0: scan_out %b, expected 0", scan_out);
                end
                #4 clk = 1'b0;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("chains=%s", chains_file))
            $fatal(1, "+chains is needed");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("extra=%d", extra))
            extra = 64;

        // Read the length and polarity of each chain
        file = $fopen(chains_file, "r");
        if (file == 0)
            $fatal(1, "cannot open %0s", chains_file);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            count = $fscanf(file, "%d %d\n", length[chain], polarity[chain]);
            if (count != 2 || length[chain] < 1)
                $fatal(1, "bad line %0d in %0s", chain + 1, chains_file);
            if (length[chain] > longest)
                longest = length[chain];
            compared[chain] = 0;
            mismatches[chain] = 0;
            unknown[chain] = 0;
        end
        $fclose(file);
        total = longest + extra;
        if (total > MAX_CYCLES)
            $fatal(1, "chain length %0d is out of range", longest);
        gated_errors = 0;

        // Functional mode first, rst_n held high
        $display("seed %0d, longest chain %0d", seed, longest);
        $display("scan_en 0 for %0d cycles", IDLE_CYCLES);
        run_gated(IDLE_CYCLES);

        // Shift every chain at once
        $display("shifting %0d cycles", total);
        scan_en = 1'b1;
        for (cycle = 0; cycle < total; cycle = cycle + 1) begin
            #1;
            scan_in = $random(seed);
            // The bit that each chain's last flop holds when shifting ends
            // reads 1 at scan_out, so that a scan_out gate that stops
            // gating shows at once when scan_en falls
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                if (cycle == total - length[chain])
                    scan_in[chain] = ~polarity[chain][0];
            sent[cycle] = scan_in;
            randomize_inputs;
            #4 clk = 1'b1;
            #1;

            // Compare each chain once its first bit has crossed it
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle + 1 >= length[chain]) begin
                    expected = sent[cycle + 1 - length[chain]][chain] ^ polarity[chain][0];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
                        unknown[chain] = unknown[chain] + 1;
                        if (unknown[chain] <= 3)
                            $display("ERROR chain %0d cycle %0d: scan_out is unknown", chain, cycle);
                    end else if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (mismatches[chain] <= 3)
                            $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b",
                                     chain, cycle, scan_out[chain], expected);
                    end
                end
            end
            if (cycle % 1000 == 999)
                $display("cycle %0d of %0d", cycle + 1, total);
            #4 clk = 1'b0;
        end

        // Back to functional mode with the chains full of data; before the
        // next edge every last flop still holds a 1 for its scan_out
        scan_en = 1'b0;
        #1;
        if (scan_out !== 16'd0) begin
            gated_errors = gated_errors + 1;
            $display("ERROR scan_en fell: scan_out %b, expected 0", scan_out);
        end
        $display("scan_en 0 for %0d cycles", IDLE_CYCLES);
        run_gated(IDLE_CYCLES);

        failed = gated_errors != 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d length %0d polarity %0d compared %0d mismatches %0d unknown %0d",
                     chain, length[chain], polarity[chain], compared[chain], mismatches[chain], unknown[chain]);
            if (mismatches[chain] != 0 || unknown[chain] != 0 || compared[chain] <= extra)
                failed = 1;
        end
        $display("gated scan_out errors %0d", gated_errors);
        if (failed)
            $display("FAIL");
        else
            $display("PASS");
        $finish;
    end

endmodule
