// Output merge and FIFO

module cbr_merge (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          ports_open,
    input  wire          scan_en,
    input  wire [15:0]   pair_valid,
    input  wire [15:0]   pair_last,
    input  wire [1023:0] pair_data,
    output wire          beat,
    output wire [2:0]    used,
    output reg  [511:0]  m_out_tdata,
    output reg           m_out_tvalid,
    output reg           m_out_tlast,
    input  wire          m_out_tready
);

    reg  [2:0] write_pointer;
    reg  [2:0] read_pointer;
    reg  [2:0] count;

    wire [512:0] incoming;
    wire [512:0] body_head;
    wire hold;
    wire body_empty;
    wire to_body;
    wire from_body;
    wire head_clk;

    // Merge each lane from the tile whose quad is missing
    genvar lane;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            assign incoming[64*lane+63:64*lane] = pair_valid[2*lane] ? pair_data[128*lane+63:128*lane] : pair_data[128*lane+127:128*lane+64];
        end
    endgenerate

    assign incoming[512] = pair_valid[0] ? pair_last[0] : pair_last[1];
    assign beat = pair_valid[0] | pair_valid[1];

    // Route the beat into the head when it is free, otherwise into the body
    assign hold = m_out_tvalid & ~m_out_tready;
    assign body_empty = (count == 3'd0);
    assign to_body = beat & (~body_empty | hold);
    assign from_body = ~body_empty & ~hold;

    // Body entries
    genvar index;

    generate
        for (index = 0; index < 5; index = index + 1) begin : entries
            wire entry_clk;
            reg [512:0] data;

            cbr_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      ((to_body & (write_pointer == index)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= incoming;
            end
        end
    endgenerate

    assign body_head = (read_pointer == 3'd0) ? entries[0].data :
                       (read_pointer == 3'd1) ? entries[1].data :
                       (read_pointer == 3'd2) ? entries[2].data :
                       (read_pointer == 3'd3) ? entries[3].data :
                                                entries[4].data;

    always @(posedge clk) begin
        if (!rst_n) begin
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

    // Output register, clocked whenever the port does not hold a beat
    // m_out_tready goes to this gate unregistered, so a beat is never lost or
    // repeated whatever the pattern of tready.
    cbr_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (~hold | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        if (body_empty) begin
            m_out_tdata <= incoming[511:0];
            // Load tlast only with a beat, because the tiles' end-of-strip
            // flags are unknown for the first cycles after reset
            m_out_tlast <= incoming[512] & beat;
        end else begin
            m_out_tdata <= body_head[511:0];
            m_out_tlast <= body_head[512];
        end
    end

    always @(posedge clk) begin
        m_out_tvalid <= ports_open & (hold | ~body_empty | beat);
    end

    assign used = count + {2'b00, m_out_tvalid};

endmodule
