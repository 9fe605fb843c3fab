// Output merge and FIFO

module cbr_merge (
    input  wire         clk,
    // One reset copy for each lane (7:0) and one for the FIFO pointers (8)
    input  wire [8:0]   rst_n,
    input  wire         ports_open,
    input  wire         scan_en,
    input  wire [15:0]  pair_valid,
    input  wire [15:0]  pair_last,
    input  wire [959:0] pair_data,
    output wire         beat,
    output wire [2:0]   used,
    output wire [511:0] m_out_tdata,
    output reg          m_out_tvalid,
    output reg          m_out_tlast,
    input  wire         m_out_tready
);

    reg  [2:0] write_pointer;
    reg  [2:0] read_pointer;
    reg  [2:0] count;

    wire [479:0] incoming;
    wire incoming_last;
    wire hold;
    wire body_empty;
    wire to_body;
    wire from_body;
    wire head_load;

    // Merge each lane from the tile whose quad is missing
    // A lane is two color words of 30 bits; bits 31:30 of every output word
    // are 0 (specification, Formats) and are not stored.
    genvar lane;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            assign incoming[60*lane+59:60*lane] = pair_valid[2*lane] ? pair_data[120*lane+59:120*lane] : pair_data[120*lane+119:120*lane+60];
        end
    endgenerate

    assign incoming_last = pair_valid[0] ? pair_last[0] : pair_last[1];
    assign beat = pair_valid[0] | pair_valid[1];

    // Route the beat into the head when it is free, otherwise into the body
    assign hold = m_out_tvalid & ~m_out_tready;
    assign body_empty = (count == 3'd0);
    assign to_body = beat & (~body_empty | hold);
    assign from_body = ~body_empty & ~hold;
    assign head_load = beat | ~body_empty;

    // Body entries and output register, one clock gate for each entry and
    // each output word, so that every gate clocks 30 flops of one word
    // m_out_tready reaches no gate enable: it selects a hold mux in front of
    // the output register and m_out_tlast, and steers the FIFO pointers, all
    // flops clocked with the port registers. A gate's clock leads its flops
    // by the gate's delay, which left no room for the port's input delay
    // (sign-off setup -94.3 ps at SS, m_out_tready into the entry gates).
    // m_out_tready stays unregistered, so a beat is never lost or repeated
    // whatever the pattern of tready.
    genvar word;
    genvar index;

    generate
        for (word = 0; word < 16; word = word + 1) begin : words
            wire lane_rst_n = rst_n[word / 2];
            wire [29:0] word_in = incoming[30*word+29:30*word];
            wire [29:0] body_head;
            reg  [29:0] head;
            wire head_clk;

            // Every beat is written into the entry at the write pointer,
            // which is free, and the pointer moves only when the beat stays
            // in the body. A beat that goes straight to the head leaves a
            // copy in the free entry, which the next beat overwrites.
            for (index = 0; index < 5; index = index + 1) begin : entries
                wire entry_clk;
                reg [29:0] data;

                cbr_clock_gate u_entry_gate (
                    .clk         (clk),
                    .enable      ((beat & (write_pointer == index)) | ~lane_rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk)
                    data <= word_in;

                // The first word's gates also clock tlast
                if (word == 0) begin : with_last
                    reg last;

                    always @(posedge entry_clk)
                        last <= incoming_last;
                end
            end

            assign body_head = (read_pointer == 3'd0) ? entries[0].data :
                               (read_pointer == 3'd1) ? entries[1].data :
                               (read_pointer == 3'd2) ? entries[2].data :
                               (read_pointer == 3'd3) ? entries[3].data :
                                                        entries[4].data;

            // Output register, clocked whenever there is a beat to load, and
            // held by the mux while the port holds a beat
            cbr_clock_gate u_head_gate (
                .clk         (clk),
                .enable      (head_load | ~lane_rst_n),
                .test_enable (scan_en),
                .gated_clk   (head_clk)
            );

            always @(posedge head_clk)
                head <= hold ? head : body_empty ? word_in : body_head;

            if (word == 0) begin : with_last
                wire body_last = (read_pointer == 3'd0) ? entries[0].with_last.last :
                                 (read_pointer == 3'd1) ? entries[1].with_last.last :
                                 (read_pointer == 3'd2) ? entries[2].with_last.last :
                                 (read_pointer == 3'd3) ? entries[3].with_last.last :
                                                          entries[4].with_last.last;

                // Load tlast only with a beat, because the tiles' end-of-strip
                // flags are unknown for the first cycles after reset. tlast
                // is clocked every cycle, so that it is 0 whenever
                // m_out_tvalid is 0.
                always @(posedge clk)
                    m_out_tlast <= hold ? m_out_tlast : body_empty ? (incoming_last & beat) : body_last;
            end

            assign m_out_tdata[32*word+31:32*word] = {2'b00, head};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n[8]) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 3'd0;
        end else begin
            if (to_body)
                write_pointer <= (write_pointer == 3'd4) ? 3'd0 : write_pointer + 3'd1;
            if (from_body)
                read_pointer <= (read_pointer == 3'd4) ? 3'd0 : read_pointer + 3'd1;
            count <= count + {2'b00, to_body} - {2'b00, from_body};
        end
    end

    always @(posedge clk) begin
        m_out_tvalid <= ports_open & (hold | ~body_empty | beat);
    end

    assign used = count + {2'b00, m_out_tvalid};

endmodule
