// Cappadocia-CBR top level

module cbr_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [511:0] s_col_tdata,
    input  wire         s_col_tvalid,
    output wire         s_col_tready,
    input  wire         s_col_tlast,
    input  wire         s_col_tuser,
    input  wire [511:0] s_his_tdata,
    input  wire         s_his_tvalid,
    output wire         s_his_tready,
    input  wire         s_his_tlast,
    input  wire [511:0] s_ids_tdata,
    input  wire         s_ids_tvalid,
    output wire         s_ids_tready,
    input  wire         s_ids_tlast,
    output wire [511:0] m_out_tdata,
    output wire         m_out_tvalid,
    input  wire         m_out_tready,
    output wire         m_out_tlast,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Reset copies, one for each region (cbr_reset_pipe)
    localparam R_INGEST = 0;    // ingest band and packet decoder
    localparam R_BUFFER = 1;    // strip buffers: color, history, ids
    localparam R_CONTROL = 4;   // control
    localparam R_DIST = 5;      // distribution lanes 0 to 7
    localparam R_TILE = 13;     // tile columns 0 to 7
    localparam R_MERGE = 21;    // merge lanes 0 to 7, then the FIFO pointers
    localparam REGIONS = 30;

    wire [REGIONS-1:0] rst_n_core;
    wire ports_open;

    wire [511:0] color_beat;
    wire [511:0] history_beat;
    wire [511:0] ids_beat;
    wire color_user;
    wire color_valid;
    wire history_valid;
    wire ids_valid;
    wire color_space;
    wire history_space;
    wire ids_space;
    wire config_space;
    wire color_write;

    wire head_parity;
    wire [9:0] head_pairs;
    wire [6:0] head_strips;
    wire pop;

    wire color_ready;
    wire history_ready;
    wire ids_ready;
    wire [511:0] color_row;
    wire [511:0] history_row;
    wire [511:0] ids_row;

    wire run;
    wire take;
    wire [1:0] phase;
    wire first;
    wire last;
    wire strip_end;

    wire [15:0] slot_strobe;
    wire [15:0] slot_valid;
    wire [31:0] slot_phase;
    wire [15:0] slot_first;
    wire [15:0] slot_last;
    wire [15:0] slot_strip_end;
    wire [479:0] slot_col_a;
    wire [479:0] slot_col_b;
    wire [479:0] slot_history;
    wire [511:0] slot_ids;

    wire [15:0] pair_valid;
    wire [15:0] pair_last;
    wire [959:0] pair_data;
    wire beat;
    wire [2:0] output_used;

    // Scan outputs and inputs
    // Each tile's chain output reaches its port only while scan_en is 1, so
    // the ports stay 0 in functional mode. The top's own flops and a lockup
    // latch are stitched in ahead of each tile's scan input gate in the
    // layout, and the gate holds the tile's scan_in at 0 in functional mode.
    wire [15:0] tile_scan_out;
    assign scan_out = tile_scan_out & {16{scan_en}};

    // Reset
    cbr_reset_pipe #(
        .REGIONS (REGIONS)
    ) u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_n_core (rst_n_core),
        .ports_open (ports_open)
    );

    // Ingest
    cbr_ingest u_ingest_color (
        .clk        (clk),
        .rst_n      (rst_n_core[R_INGEST]),
        .ports_open (ports_open),
        .scan_en    (scan_en),
        .s_tdata    (s_col_tdata),
        .s_tvalid   (s_col_tvalid),
        .s_tuser    (s_col_tuser),
        .s_tready   (s_col_tready),
        .space      (color_space & config_space),
        .beat_data  (color_beat),
        .beat_user  (color_user),
        .beat_valid (color_valid)
    );

    cbr_ingest u_ingest_history (
        .clk        (clk),
        .rst_n      (rst_n_core[R_INGEST]),
        .ports_open (ports_open),
        .scan_en    (scan_en),
        .s_tdata    (s_his_tdata),
        .s_tvalid   (s_his_tvalid),
        .s_tuser    (1'b0),
        .s_tready   (s_his_tready),
        .space      (history_space),
        .beat_data  (history_beat),
        .beat_user  (),
        .beat_valid (history_valid)
    );

    cbr_ingest u_ingest_ids (
        .clk        (clk),
        .rst_n      (rst_n_core[R_INGEST]),
        .ports_open (ports_open),
        .scan_en    (scan_en),
        .s_tdata    (s_ids_tdata),
        .s_tvalid   (s_ids_tvalid),
        .s_tuser    (1'b0),
        .s_tready   (s_ids_tready),
        .space      (ids_space),
        .beat_data  (ids_beat),
        .beat_user  (),
        .beat_valid (ids_valid)
    );

    // Packet decoder
    cbr_decoder u_decoder (
        .clk         (clk),
        .rst_n       (rst_n_core[R_INGEST]),
        .beat_valid  (color_valid),
        .beat_user   (color_user),
        .beat_config (color_beat[31:0]),
        .s_tready    (s_col_tready),
        .pop         (pop),
        .row_write   (color_write),
        .space       (config_space),
        .head_parity (head_parity),
        .head_pairs  (head_pairs),
        .head_strips (head_strips)
    );

    // Strip buffers
    cbr_strip_buffer u_buffer_color (
        .clk        (clk),
        .rst_n      (rst_n_core[R_BUFFER + 0]),
        .scan_en    (scan_en),
        .write      (color_write),
        .write_data (color_beat),
        .s_tready   (s_col_tready),
        .space      (color_space),
        .take       (take),
        .ready      (color_ready),
        .row        (color_row)
    );

    cbr_strip_buffer u_buffer_history (
        .clk        (clk),
        .rst_n      (rst_n_core[R_BUFFER + 1]),
        .scan_en    (scan_en),
        .write      (history_valid),
        .write_data (history_beat),
        .s_tready   (s_his_tready),
        .space      (history_space),
        .take       (take),
        .ready      (history_ready),
        .row        (history_row)
    );

    cbr_strip_buffer u_buffer_ids (
        .clk        (clk),
        .rst_n      (rst_n_core[R_BUFFER + 2]),
        .scan_en    (scan_en),
        .write      (ids_valid),
        .write_data (ids_beat),
        .s_tready   (s_ids_tready),
        .space      (ids_space),
        .take       (take),
        .ready      (ids_ready),
        .row        (ids_row)
    );

    // Control
    cbr_control u_control (
        .clk           (clk),
        .rst_n         (rst_n_core[R_CONTROL]),
        .color_ready   (color_ready),
        .history_ready (history_ready),
        .ids_ready     (ids_ready),
        .head_parity   (head_parity),
        .head_pairs    (head_pairs),
        .head_strips   (head_strips),
        .beat          (beat),
        .output_used   (output_used),
        .run           (run),
        .take          (take),
        .phase         (phase),
        .first         (first),
        .last          (last),
        .strip_end     (strip_end),
        .pop           (pop)
    );

    // Distribution
    cbr_distribution u_distribution (
        .clk            (clk),
        .rst_n          (rst_n_core[R_DIST+7:R_DIST]),
        .scan_en        (scan_en),
        .run            (run),
        .take           (take),
        .phase          (phase),
        .first          (first),
        .last           (last),
        .strip_end      (strip_end),
        .color          (color_row),
        .history        (history_row),
        .ids            (ids_row),
        .slot_strobe    (slot_strobe),
        .slot_valid     (slot_valid),
        .slot_phase     (slot_phase),
        .slot_first     (slot_first),
        .slot_last      (slot_last),
        .slot_strip_end (slot_strip_end),
        .slot_col_a     (slot_col_a),
        .slot_col_b     (slot_col_b),
        .slot_history   (slot_history),
        .slot_ids       (slot_ids)
    );

    // Tiles
    cbr_tile u_tile_0 (
        .clk            (clk),
        .rst_n          (rst_n_core[R_TILE + 0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[0] & scan_en),
        .scan_out       (tile_scan_out[0]),
        .cfg_left_edge  (1'b1),
        .cfg_right_edge (1'b0),
        .cfg_col_odd    (1'b0),
        .in_slot        (slot_strobe[0]),
        .in_valid       (slot_valid[0]),
        .in_phase       (slot_phase[1:0]),
        .in_first       (slot_first[0]),
        .in_last        (slot_last[0]),
        .in_strip_end   (slot_strip_end[0]),
        .in_col_a       (slot_col_a[29:0]),
        .in_col_b       (slot_col_b[29:0]),
        .in_his         (slot_history[59:0]),
        .in_ids         (slot_ids[63:0]),
        .out_valid      (pair_valid[0]),
        .out_last       (pair_last[0]),
        .out_data       (pair_data[59:0])
    );

    cbr_tile u_tile_1 (
        .clk            (clk),
        .rst_n          (rst_n_core[R_TILE + 0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[1] & scan_en),
        .scan_out       (tile_scan_out[1]),
        .cfg_left_edge  (1'b0),
        .cfg_right_edge (1'b0),
        .cfg_col_odd    (1'b1),
        .in_slot        (slot_strobe[1]),
        .in_valid       (slot_valid[1]),
        .in_phase       (slot_phase[3:2]),
        .in_first       (slot_first[1]),
        .in_last        (slot_last[1]),
        .in_strip_end   (slot_strip_end[1]),
        .in_col_a       (slot_col_a[59:30]),
        .in_col_b       (slot_col_b[59:30]),
        .in_his         (slot_history[59:0]),
        .in_ids         (slot_ids[63:0]),
        .out_valid      (pair_valid[1]),
        .out_last       (pair_last[1]),
        .out_data       (pair_data[119:60])
    );

    cbr_tile u_tile_2 (
        .clk            (clk),
        .rst_n          (rst_n_core[R_TILE + 1]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[2] & scan_en),
        .scan_out       (tile_scan_out[2]),
        .cfg_left_edge  (1'b0),
        .cfg_right_edge (1'b0),
        .cfg_col_odd    (1'b0),
        .in_slot        (slot_strobe[2]),
        .in_valid       (slot_valid[2]),
        .in_phase       (slot_phase[5:4]),
        .in_first       (slot_first[2]),
        .in_last        (slot_last[2]),
        .in_strip_end   (slot_strip_end[2]),
        .in_col_a       (slot_col_a[89:60]),
        .in_col_b       (slot_col_b[89:60]),
        .in_his         (slot_history[119:60]),
        .in_ids         (slot_ids[127:64]),
        .out_valid      (pair_valid[2]),
        .out_last       (pair_last[2]),
        .out_data       (pair_data[179:120])
    );

    cbr_tile u_tile_3 (
        .clk            (clk),
        .rst_n          (rst_n_core[R_TILE + 1]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3] & scan_en),
        .scan_out       (tile_scan_out[3]),
        .cfg_left_edge  (1'b0),
        .cfg_right_edge (1'b0),
        .cfg_col_odd    (1'b1),
        .in_slot        (slot_strobe[3]),
        .in_valid       (slot_valid[3]),
        .in_phase       (slot_phase[7:6]),
        .in_first       (slot_first[3]),
        .in_last        (slot_last[3]),
        .in_strip_end   (slot_strip_end[3]),
        .in_col_a       (slot_col_a[119:90]),
        .in_col_b       (slot_col_b[119:90]),
        .in_his         (slot_history[119:60]),
        .in_ids         (slot_ids[127:64]),
        .out_valid      (pair_valid[3]),
        .out_last       (pair_last[3]),
        .out_data       (pair_data[239:180])
    );

    cbr_tile u_tile_4 (
        .clk            (clk),
        .rst_n          (rst_n_core[R_TILE + 2]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[4] & scan_en),
        .scan_out       (tile_scan_out[4]),
        .cfg_left_edge  (1'b0),
        .cfg_right_edge (1'b0),
        .cfg_col_odd    (1'b0),
        .in_slot        (slot_strobe[4]),
        .in_valid       (slot_valid[4]),
        .in_phase       (slot_phase[9:8]),
        .in_first       (slot_first[4]),
        .in_last        (slot_last[4]),
        .in_strip_end   (slot_strip_end[4]),
        .in_col_a       (slot_col_a[149:120]),
        .in_col_b       (slot_col_b[149:120]),
        .in_his         (slot_history[179:120]),
        .in_ids         (slot_ids[191:128]),
        .out_valid      (pair_valid[4]),
        .out_last       (pair_last[4]),
        .out_data       (pair_data[299:240])
    );

    cbr_tile u_tile_5 (
        .clk            (clk),
        .rst_n          (rst_n_core[R_TILE + 2]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[5] & scan_en),
        .scan_out       (tile_scan_out[5]),
        .cfg_left_edge  (1'b0),
        .cfg_right_edge (1'b0),
        .cfg_col_odd    (1'b1),
        .in_slot        (slot_strobe[5]),
        .in_valid       (slot_valid[5]),
        .in_phase       (slot_phase[11:10]),
        .in_first       (slot_first[5]),
        .in_last        (slot_last[5]),
        .in_strip_end   (slot_strip_end[5]),
        .in_col_a       (slot_col_a[179:150]),
        .in_col_b       (slot_col_b[179:150]),
        .in_his         (slot_history[179:120]),
        .in_ids         (slot_ids[191:128]),
        .out_valid      (pair_valid[5]),
        .out_last       (pair_last[5]),
        .out_data       (pair_data[359:300])
    );

    cbr_tile u_tile_6 (
        .clk            (clk),
        .rst_n          (rst_n_core[R_TILE + 3]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[6] & scan_en),
        .scan_out       (tile_scan_out[6]),
        .cfg_left_edge  (1'b0),
        .cfg_right_edge (1'b0),
        .cfg_col_odd    (1'b0),
        .in_slot        (slot_strobe[6]),
        .in_valid       (slot_valid[6]),
        .in_phase       (slot_phase[13:12]),
        .in_first       (slot_first[6]),
        .in_last        (slot_last[6]),
        .in_strip_end   (slot_strip_end[6]),
        .in_col_a       (slot_col_a[209:180]),
        .in_col_b       (slot_col_b[209:180]),
        .in_his         (slot_history[239:180]),
        .in_ids         (slot_ids[255:192]),
        .out_valid      (pair_valid[6]),
        .out_last       (pair_last[6]),
        .out_data       (pair_data[419:360])
    );

    cbr_tile u_tile_7 (
        .clk            (clk),
        .rst_n          (rst_n_core[R_TILE + 3]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7] & scan_en),
        .scan_out       (tile_scan_out[7]),
        .cfg_left_edge  (1'b0),
        .cfg_right_edge (1'b0),
        .cfg_col_odd    (1'b1),
        .in_slot        (slot_strobe[7]),
        .in_valid       (slot_valid[7]),
        .in_phase       (slot_phase[15:14]),
        .in_first       (slot_first[7]),
        .in_last        (slot_last[7]),
        .in_strip_end   (slot_strip_end[7]),
        .in_col_a       (slot_col_a[239:210]),
        .in_col_b       (slot_col_b[239:210]),
        .in_his         (slot_history[239:180]),
        .in_ids         (slot_ids[255:192]),
        .out_valid      (pair_valid[7]),
        .out_last       (pair_last[7]),
        .out_data       (pair_data[479:420])
    );

    cbr_tile u_tile_8 (
        .clk            (clk),
        .rst_n          (rst_n_core[R_TILE + 4]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[8] & scan_en),
        .scan_out       (tile_scan_out[8]),
        .cfg_left_edge  (1'b0),
        .cfg_right_edge (1'b0),
        .cfg_col_odd    (1'b0),
        .in_slot        (slot_strobe[8]),
        .in_valid       (slot_valid[8]),
        .in_phase       (slot_phase[17:16]),
        .in_first       (slot_first[8]),
        .in_last        (slot_last[8]),
        .in_strip_end   (slot_strip_end[8]),
        .in_col_a       (slot_col_a[269:240]),
        .in_col_b       (slot_col_b[269:240]),
        .in_his         (slot_history[299:240]),
        .in_ids         (slot_ids[319:256]),
        .out_valid      (pair_valid[8]),
        .out_last       (pair_last[8]),
        .out_data       (pair_data[539:480])
    );

    cbr_tile u_tile_9 (
        .clk            (clk),
        .rst_n          (rst_n_core[R_TILE + 4]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[9] & scan_en),
        .scan_out       (tile_scan_out[9]),
        .cfg_left_edge  (1'b0),
        .cfg_right_edge (1'b0),
        .cfg_col_odd    (1'b1),
        .in_slot        (slot_strobe[9]),
        .in_valid       (slot_valid[9]),
        .in_phase       (slot_phase[19:18]),
        .in_first       (slot_first[9]),
        .in_last        (slot_last[9]),
        .in_strip_end   (slot_strip_end[9]),
        .in_col_a       (slot_col_a[299:270]),
        .in_col_b       (slot_col_b[299:270]),
        .in_his         (slot_history[299:240]),
        .in_ids         (slot_ids[319:256]),
        .out_valid      (pair_valid[9]),
        .out_last       (pair_last[9]),
        .out_data       (pair_data[599:540])
    );

    cbr_tile u_tile_10 (
        .clk            (clk),
        .rst_n          (rst_n_core[R_TILE + 5]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[10] & scan_en),
        .scan_out       (tile_scan_out[10]),
        .cfg_left_edge  (1'b0),
        .cfg_right_edge (1'b0),
        .cfg_col_odd    (1'b0),
        .in_slot        (slot_strobe[10]),
        .in_valid       (slot_valid[10]),
        .in_phase       (slot_phase[21:20]),
        .in_first       (slot_first[10]),
        .in_last        (slot_last[10]),
        .in_strip_end   (slot_strip_end[10]),
        .in_col_a       (slot_col_a[329:300]),
        .in_col_b       (slot_col_b[329:300]),
        .in_his         (slot_history[359:300]),
        .in_ids         (slot_ids[383:320]),
        .out_valid      (pair_valid[10]),
        .out_last       (pair_last[10]),
        .out_data       (pair_data[659:600])
    );

    cbr_tile u_tile_11 (
        .clk            (clk),
        .rst_n          (rst_n_core[R_TILE + 5]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11] & scan_en),
        .scan_out       (tile_scan_out[11]),
        .cfg_left_edge  (1'b0),
        .cfg_right_edge (1'b0),
        .cfg_col_odd    (1'b1),
        .in_slot        (slot_strobe[11]),
        .in_valid       (slot_valid[11]),
        .in_phase       (slot_phase[23:22]),
        .in_first       (slot_first[11]),
        .in_last        (slot_last[11]),
        .in_strip_end   (slot_strip_end[11]),
        .in_col_a       (slot_col_a[359:330]),
        .in_col_b       (slot_col_b[359:330]),
        .in_his         (slot_history[359:300]),
        .in_ids         (slot_ids[383:320]),
        .out_valid      (pair_valid[11]),
        .out_last       (pair_last[11]),
        .out_data       (pair_data[719:660])
    );

    cbr_tile u_tile_12 (
        .clk            (clk),
        .rst_n          (rst_n_core[R_TILE + 6]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[12] & scan_en),
        .scan_out       (tile_scan_out[12]),
        .cfg_left_edge  (1'b0),
        .cfg_right_edge (1'b0),
        .cfg_col_odd    (1'b0),
        .in_slot        (slot_strobe[12]),
        .in_valid       (slot_valid[12]),
        .in_phase       (slot_phase[25:24]),
        .in_first       (slot_first[12]),
        .in_last        (slot_last[12]),
        .in_strip_end   (slot_strip_end[12]),
        .in_col_a       (slot_col_a[389:360]),
        .in_col_b       (slot_col_b[389:360]),
        .in_his         (slot_history[419:360]),
        .in_ids         (slot_ids[447:384]),
        .out_valid      (pair_valid[12]),
        .out_last       (pair_last[12]),
        .out_data       (pair_data[779:720])
    );

    cbr_tile u_tile_13 (
        .clk            (clk),
        .rst_n          (rst_n_core[R_TILE + 6]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[13] & scan_en),
        .scan_out       (tile_scan_out[13]),
        .cfg_left_edge  (1'b0),
        .cfg_right_edge (1'b0),
        .cfg_col_odd    (1'b1),
        .in_slot        (slot_strobe[13]),
        .in_valid       (slot_valid[13]),
        .in_phase       (slot_phase[27:26]),
        .in_first       (slot_first[13]),
        .in_last        (slot_last[13]),
        .in_strip_end   (slot_strip_end[13]),
        .in_col_a       (slot_col_a[419:390]),
        .in_col_b       (slot_col_b[419:390]),
        .in_his         (slot_history[419:360]),
        .in_ids         (slot_ids[447:384]),
        .out_valid      (pair_valid[13]),
        .out_last       (pair_last[13]),
        .out_data       (pair_data[839:780])
    );

    cbr_tile u_tile_14 (
        .clk            (clk),
        .rst_n          (rst_n_core[R_TILE + 7]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[14] & scan_en),
        .scan_out       (tile_scan_out[14]),
        .cfg_left_edge  (1'b0),
        .cfg_right_edge (1'b0),
        .cfg_col_odd    (1'b0),
        .in_slot        (slot_strobe[14]),
        .in_valid       (slot_valid[14]),
        .in_phase       (slot_phase[29:28]),
        .in_first       (slot_first[14]),
        .in_last        (slot_last[14]),
        .in_strip_end   (slot_strip_end[14]),
        .in_col_a       (slot_col_a[449:420]),
        .in_col_b       (slot_col_b[449:420]),
        .in_his         (slot_history[479:420]),
        .in_ids         (slot_ids[511:448]),
        .out_valid      (pair_valid[14]),
        .out_last       (pair_last[14]),
        .out_data       (pair_data[899:840])
    );

    cbr_tile u_tile_15 (
        .clk            (clk),
        .rst_n          (rst_n_core[R_TILE + 7]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15] & scan_en),
        .scan_out       (tile_scan_out[15]),
        .cfg_left_edge  (1'b0),
        .cfg_right_edge (1'b1),
        .cfg_col_odd    (1'b1),
        .in_slot        (slot_strobe[15]),
        .in_valid       (slot_valid[15]),
        .in_phase       (slot_phase[31:30]),
        .in_first       (slot_first[15]),
        .in_last        (slot_last[15]),
        .in_strip_end   (slot_strip_end[15]),
        .in_col_a       (slot_col_a[479:450]),
        .in_col_b       (slot_col_b[479:450]),
        .in_his         (slot_history[479:420]),
        .in_ids         (slot_ids[511:448]),
        .out_valid      (pair_valid[15]),
        .out_last       (pair_last[15]),
        .out_data       (pair_data[959:900])
    );

    // Output merge
    cbr_merge u_merge (
        .clk          (clk),
        .rst_n        (rst_n_core[R_MERGE+8:R_MERGE]),
        .ports_open   (ports_open),
        .scan_en      (scan_en),
        .pair_valid   (pair_valid),
        .pair_last    (pair_last),
        .pair_data    (pair_data),
        .beat         (beat),
        .used         (output_used),
        .m_out_tdata  (m_out_tdata),
        .m_out_tvalid (m_out_tvalid),
        .m_out_tlast  (m_out_tlast),
        .m_out_tready (m_out_tready)
    );

endmodule
