// Mutant 109 proof benches

// Scheduler of tile 1 beside its mutant, on shared inputs
module prove_109_sched #(
    parameter RESET_CYCLES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        slot,
    input  wire [3:0]  phase,
    input  wire        row_valid,
    input  wire        row_need_a,
    input  wire        row_need_b,
    input  wire        row_first,
    input  wire        row_last,
    input  wire        row_strip_end,
    input  wire        cfg_left_edge,
    input  wire        cfg_right_edge,
    input  wire [5:0]  grant_a,
    input  wire [5:0]  grant_b,
    input  wire [5:0]  grant_result
);

    wire [2:0]  original_write_request;
    wire [3:0]  original_release_valid;
    wire [23:0] original_release_index;
    wire        original_issue_valid;
    wire [23:0] original_issue_index;
    wire        original_done_valid;
    wire        original_done_top_end;
    wire        original_done_bottom_end;
    wire [2:0]  mutant_write_request;
    wire [3:0]  mutant_release_valid;
    wire [23:0] mutant_release_index;
    wire        mutant_issue_valid;
    wire [23:0] mutant_issue_index;
    wire        mutant_done_valid;
    wire        mutant_done_top_end;
    wire        mutant_done_bottom_end;

    cbr_tile_sched #(
        .INDEX_WIDTH (6)
    ) original (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .slot            (slot),
        .phase           (phase),
        .row_valid       (row_valid),
        .row_need_a      (row_need_a),
        .row_need_b      (row_need_b),
        .row_first       (row_first),
        .row_last        (row_last),
        .row_strip_end   (row_strip_end),
        .cfg_left_edge   (cfg_left_edge),
        .cfg_right_edge  (cfg_right_edge),
        .grant_a         (grant_a),
        .grant_b         (grant_b),
        .grant_result    (grant_result),
        .write_request   (original_write_request),
        .release_valid   (original_release_valid),
        .release_index   (original_release_index),
        .issue_valid     (original_issue_valid),
        .issue_index     (original_issue_index),
        .done_valid      (original_done_valid),
        .done_top_end    (original_done_top_end),
        .done_bottom_end (original_done_bottom_end)
    );

    cbr_tile_sched_mutant #(
        .INDEX_WIDTH (6)
    ) mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .slot            (slot),
        .phase           (phase),
        .row_valid       (row_valid),
        .row_need_a      (row_need_a),
        .row_need_b      (row_need_b),
        .row_first       (row_first),
        .row_last        (row_last),
        .row_strip_end   (row_strip_end),
        .cfg_left_edge   (cfg_left_edge),
        .cfg_right_edge  (cfg_right_edge),
        .grant_a         (grant_a),
        .grant_b         (grant_b),
        .grant_result    (grant_result),
        .write_request   (mutant_write_request),
        .release_valid   (mutant_release_valid),
        .release_index   (mutant_release_index),
        .issue_valid     (mutant_issue_valid),
        .issue_index     (mutant_issue_index),
        .done_valid      (mutant_done_valid),
        .done_top_end    (mutant_done_top_end),
        .done_bottom_end (mutant_done_bottom_end)
    );

    // Count the cycles of each reset
    reg [3:0] low_count = 4'd0;
    reg       was_low = 1'b0;

    always @(posedge clk) begin
        low_count <= rst_n ? 4'd0 : (low_count == 4'd15 ? 4'd15 : low_count + 4'd1);
        was_low <= ~rst_n;
    end

    // Hold every reset for the minimum length, and clear row_valid after a
    // reset cycle as the tile's input register does
    always @(*) begin
        assume (!(rst_n && low_count != 4'd0 && low_count < RESET_CYCLES));
        assume (!(was_low && row_valid));
    end

    always @(*) begin
        assert (mutant_write_request == original_write_request);
        assert (mutant_release_valid == original_release_valid);
        assert (mutant_release_index == original_release_index);
        assert (mutant_issue_valid == original_issue_valid);
        assert (mutant_issue_index == original_issue_index);
        assert (mutant_done_valid == original_done_valid);
        assert (mutant_done_top_end == original_done_top_end);
        assert (mutant_done_bottom_end == original_done_bottom_end);
    end

    // Show that the copies part, and that quads are issued after they do
    reg parted = 1'b0;

    always @(posedge clk)
        if (mutant.stage0_top_valid != original.stage0_top_valid)
            parted <= 1'b1;

    always @(*) begin
        cover (mutant.stage0_top_valid != original.stage0_top_valid);
        cover (parted && rst_n && original_issue_valid && phase[2]);
    end

endmodule

// The scheduler's reset and row_valid inside tile 1
module prove_109_tile (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_left_edge,
    input  wire        cfg_right_edge,
    input  wire        cfg_col_odd,
    input  wire        in_slot,
    input  wire        in_valid,
    input  wire [1:0]  in_phase,
    input  wire        in_first,
    input  wire        in_last,
    input  wire        in_strip_end,
    input  wire [29:0] in_col_a,
    input  wire [29:0] in_col_b,
    input  wire [59:0] in_his,
    input  wire [63:0] in_ids
);

    wire        scan_out;
    wire        out_valid;
    wire        out_last;
    wire [59:0] out_data;

    cbr_tile dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .scan_in        (1'b0),
        .scan_out       (scan_out),
        .cfg_left_edge  (cfg_left_edge),
        .cfg_right_edge (cfg_right_edge),
        .cfg_col_odd    (cfg_col_odd),
        .in_slot        (in_slot),
        .in_valid       (in_valid),
        .in_phase       (in_phase),
        .in_first       (in_first),
        .in_last        (in_last),
        .in_strip_end   (in_strip_end),
        .in_col_a       (in_col_a),
        .in_col_b       (in_col_b),
        .in_his         (in_his),
        .in_ids         (in_ids),
        .out_valid      (out_valid),
        .out_last       (out_last),
        .out_data       (out_data)
    );

    wire sched_rst_n = dut.u_sched.rst_n;
    wire sched_row_valid = dut.u_sched.row_valid;

    reg started = 1'b0;
    reg last_rst_n = 1'b1;
    reg last_sched_rst_n = 1'b1;

    always @(posedge clk) begin
        started <= 1'b1;
        last_rst_n <= rst_n;
        last_sched_rst_n <= sched_rst_n;
    end

    // The scheduler sees rst_n one cycle late, and no row after a reset cycle
    always @(*)
        if (started) begin
            assert (sched_rst_n == last_rst_n);
            assert (!(!last_sched_rst_n && sched_row_valid));
        end

endmodule
