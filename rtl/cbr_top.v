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

    wire rst_n_core;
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
    wire [511:0] slot_col_a;
    wire [511:0] slot_col_b;
    wire [511:0] slot_history;
    wire [511:0] slot_ids;

    wire [15:0] pair_valid;
    wire [15:0] pair_last;
    wire [1023:0] pair_data;
    wire beat;
    wire [2:0] output_used;

    // Scan outputs
    // Each tile's chain output reaches its port only while scan_en is 1, so
    // the ports stay 0 in functional mode. The top's own flops and a lockup
    // latch are stitched in ahead of each tile's scan_in in the layout.
    wire [15:0] tile_scan_out;
    assign scan_out = tile_scan_out & {16{scan_en}};

    // Reset
    cbr_reset_pipe u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_n_core (rst_n_core),
        .ports_open (ports_open)
    );

    // Ingest
    cbr_ingest u_ingest_color (
        .clk        (clk),
        .rst_n      (rst_n_core),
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
        .rst_n      (rst_n_core),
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
        .rst_n      (rst_n_core),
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
        .rst_n       (rst_n_core),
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
        .rst_n      (rst_n_core),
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
        .rst_n      (rst_n_core),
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
        .rst_n      (rst_n_core),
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
        .rst_n         (rst_n_core),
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
        .rst_n          (rst_n_core),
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
        .rst_n          (rst_n_core),
        .scan_en        (scan_en),
        .scan_in        (scan_in[0]),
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
        .in_col_a       (slot_col_a[31:0]),
        .in_col_b       (slot_col_b[31:0]),
        .in_his         (slot_history[63:0]),
        .in_ids         (slot_ids[63:0]),
        .out_valid      (pair_valid[0]),
        .out_last       (pair_last[0]),
        .out_data       (pair_data[63:0])
    );

    cbr_tile u_tile_1 (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .scan_en        (scan_en),
        .scan_in        (scan_in[1]),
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
        .in_col_a       (slot_col_a[63:32]),
        .in_col_b       (slot_col_b[63:32]),
        .in_his         (slot_history[63:0]),
        .in_ids         (slot_ids[63:0]),
        .out_valid      (pair_valid[1]),
        .out_last       (pair_last[1]),
        .out_data       (pair_data[127:64])
    );

    cbr_tile u_tile_2 (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .scan_en        (scan_en),
        .scan_in        (scan_in[2]),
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
        .in_col_a       (slot_col_a[95:64]),
        .in_col_b       (slot_col_b[95:64]),
        .in_his         (slot_history[127:64]),
        .in_ids         (slot_ids[127:64]),
        .out_valid      (pair_valid[2]),
        .out_last       (pair_last[2]),
        .out_data       (pair_data[191:128])
    );

    cbr_tile u_tile_3 (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3]),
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
        .in_col_a       (slot_col_a[127:96]),
        .in_col_b       (slot_col_b[127:96]),
        .in_his         (slot_history[127:64]),
        .in_ids         (slot_ids[127:64]),
        .out_valid      (pair_valid[3]),
        .out_last       (pair_last[3]),
        .out_data       (pair_data[255:192])
    );

    cbr_tile u_tile_4 (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .scan_en        (scan_en),
        .scan_in        (scan_in[4]),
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
        .in_col_a       (slot_col_a[159:128]),
        .in_col_b       (slot_col_b[159:128]),
        .in_his         (slot_history[191:128]),
        .in_ids         (slot_ids[191:128]),
        .out_valid      (pair_valid[4]),
        .out_last       (pair_last[4]),
        .out_data       (pair_data[319:256])
    );

    cbr_tile u_tile_5 (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .scan_en        (scan_en),
        .scan_in        (scan_in[5]),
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
        .in_col_a       (slot_col_a[191:160]),
        .in_col_b       (slot_col_b[191:160]),
        .in_his         (slot_history[191:128]),
        .in_ids         (slot_ids[191:128]),
        .out_valid      (pair_valid[5]),
        .out_last       (pair_last[5]),
        .out_data       (pair_data[383:320])
    );

    cbr_tile u_tile_6 (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .scan_en        (scan_en),
        .scan_in        (scan_in[6]),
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
        .in_col_a       (slot_col_a[223:192]),
        .in_col_b       (slot_col_b[223:192]),
        .in_his         (slot_history[255:192]),
        .in_ids         (slot_ids[255:192]),
        .out_valid      (pair_valid[6]),
        .out_last       (pair_last[6]),
        .out_data       (pair_data[447:384])
    );

    cbr_tile u_tile_7 (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7]),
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
        .in_col_a       (slot_col_a[255:224]),
        .in_col_b       (slot_col_b[255:224]),
        .in_his         (slot_history[255:192]),
        .in_ids         (slot_ids[255:192]),
        .out_valid      (pair_valid[7]),
        .out_last       (pair_last[7]),
        .out_data       (pair_data[511:448])
    );

    cbr_tile u_tile_8 (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .scan_en        (scan_en),
        .scan_in        (scan_in[8]),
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
        .in_col_a       (slot_col_a[287:256]),
        .in_col_b       (slot_col_b[287:256]),
        .in_his         (slot_history[319:256]),
        .in_ids         (slot_ids[319:256]),
        .out_valid      (pair_valid[8]),
        .out_last       (pair_last[8]),
        .out_data       (pair_data[575:512])
    );

    cbr_tile u_tile_9 (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .scan_en        (scan_en),
        .scan_in        (scan_in[9]),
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
        .in_col_a       (slot_col_a[319:288]),
        .in_col_b       (slot_col_b[319:288]),
        .in_his         (slot_history[319:256]),
        .in_ids         (slot_ids[319:256]),
        .out_valid      (pair_valid[9]),
        .out_last       (pair_last[9]),
        .out_data       (pair_data[639:576])
    );

    cbr_tile u_tile_10 (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .scan_en        (scan_en),
        .scan_in        (scan_in[10]),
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
        .in_col_a       (slot_col_a[351:320]),
        .in_col_b       (slot_col_b[351:320]),
        .in_his         (slot_history[383:320]),
        .in_ids         (slot_ids[383:320]),
        .out_valid      (pair_valid[10]),
        .out_last       (pair_last[10]),
        .out_data       (pair_data[703:640])
    );

    cbr_tile u_tile_11 (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11]),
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
        .in_col_a       (slot_col_a[383:352]),
        .in_col_b       (slot_col_b[383:352]),
        .in_his         (slot_history[383:320]),
        .in_ids         (slot_ids[383:320]),
        .out_valid      (pair_valid[11]),
        .out_last       (pair_last[11]),
        .out_data       (pair_data[767:704])
    );

    cbr_tile u_tile_12 (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .scan_en        (scan_en),
        .scan_in        (scan_in[12]),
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
        .in_col_a       (slot_col_a[415:384]),
        .in_col_b       (slot_col_b[415:384]),
        .in_his         (slot_history[447:384]),
        .in_ids         (slot_ids[447:384]),
        .out_valid      (pair_valid[12]),
        .out_last       (pair_last[12]),
        .out_data       (pair_data[831:768])
    );

    cbr_tile u_tile_13 (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .scan_en        (scan_en),
        .scan_in        (scan_in[13]),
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
        .in_col_a       (slot_col_a[447:416]),
        .in_col_b       (slot_col_b[447:416]),
        .in_his         (slot_history[447:384]),
        .in_ids         (slot_ids[447:384]),
        .out_valid      (pair_valid[13]),
        .out_last       (pair_last[13]),
        .out_data       (pair_data[895:832])
    );

    cbr_tile u_tile_14 (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .scan_en        (scan_en),
        .scan_in        (scan_in[14]),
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
        .in_col_a       (slot_col_a[479:448]),
        .in_col_b       (slot_col_b[479:448]),
        .in_his         (slot_history[511:448]),
        .in_ids         (slot_ids[511:448]),
        .out_valid      (pair_valid[14]),
        .out_last       (pair_last[14]),
        .out_data       (pair_data[959:896])
    );

    cbr_tile u_tile_15 (
        .clk            (clk),
        .rst_n          (rst_n_core),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15]),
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
        .in_col_a       (slot_col_a[511:480]),
        .in_col_b       (slot_col_b[511:480]),
        .in_his         (slot_history[511:448]),
        .in_ids         (slot_ids[511:448]),
        .out_valid      (pair_valid[15]),
        .out_last       (pair_last[15]),
        .out_data       (pair_data[1023:960])
    );

    // Output merge
    cbr_merge u_merge (
        .clk          (clk),
        .rst_n        (rst_n_core),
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
