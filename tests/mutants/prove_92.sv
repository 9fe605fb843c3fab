// Mutant 92 proof benches

// Row stream rules of tile 7, on the tile's input registers
module prove_92_rows #(
    parameter ASSERT = 1,
    parameter BROKEN = 0
) (
    input  wire       clk,
    input  wire       enable,
    input  wire       reset_n,
    input  wire       slot,
    input  wire [3:0] phase,
    input  wire       valid,
    input  wire       first,
    input  wire       last,
    output reg  [1:0] last_phase,
    output reg        up_ready
);

    // Track the phase and the up row of the last slot since reset
    // Reset leaves the tile at phase 1, because the first slot comes at phase 2.
    always @(posedge clk)
        if (!reset_n) begin
            last_phase <= 2'd1;
            up_ready <= 1'b0;
        end else if (slot) begin
            last_phase <= {phase[3] | phase[2], phase[3] | phase[1]};
            up_ready <= valid & ~last;
        end

    wire [1:0] next_phase = last_phase + 2'd1;
    wire rotation_ok = phase == (4'b0001 << next_phase);
    wire up_ok = ~(phase[0] & valid & (~first | last)) | up_ready | BROKEN;
    wire tags_ok = ~(valid & first & last);

    always @(*)
        if (enable && slot && reset_n) begin
            if (ASSERT) begin
                assert (rotation_ok);
                assert (up_ok);
                assert (tags_ok);
            end else begin
                assume (rotation_ok);
                assume (up_ok);
                assume (tags_ok);
            end
        end

endmodule

// Tile 7 out of a real reset: its reset low for four cycles in a row
// Its reset register and the two before it can power up low, so a shorter
// pulse can come before the rest of the top has been reset.
module prove_92_ready (
    input  wire clk,
    input  wire reset_n,
    output reg  ready
);

    reg [1:0] low_count = 2'd0;

    initial ready = 1'b0;

    always @(posedge clk) begin
        low_count <= reset_n ? 2'd0 : (low_count == 2'd3 ? 2'd3 : low_count + 2'd1);
        if (!reset_n && low_count == 2'd3)
            ready <= 1'b1;
    end

endmodule

// Connect one copy of tile 7 to its checker
`define PROVE_92_COPY(t) \
        .reset_n             (t.reset_n), \
        .slot                (t.slot), \
        .row_valid           (t.row_valid), \
        .row_phase           (t.row_phase), \
        .row_last            (t.row_last), \
        .row_need_a          (t.row_need_a), \
        .row_need_b          (t.row_need_b), \
        .stage0_top_valid    (t.u_sched.stage0_top_valid), \
        .stage0_bottom_valid (t.u_sched.stage0_bottom_valid), \
        .stage0_first        (t.u_sched.stage0_first), \
        .stage0_last         (t.u_sched.stage0_last), \
        .stage0_up_valid     (t.u_sched.stage0_up_valid), \
        .stage1_top_valid    (t.u_sched.stage1_top_valid), \
        .stage1_bottom_valid (t.u_sched.stage1_bottom_valid), \
        .stage1_first        (t.u_sched.stage1_first), \
        .stage1_last         (t.u_sched.stage1_last), \
        .stage1_up_valid     (t.u_sched.stage1_up_valid), \
        .stage2_top_valid    (t.u_sched.stage2_top_valid), \
        .stage2_bottom_valid (t.u_sched.stage2_bottom_valid), \
        .stage2_last         (t.u_sched.stage2_last), \
        .stage3_valid        (t.u_sched.stage3_valid), \
        .stage3_bottom_valid (t.u_sched.stage3_bottom_valid), \
        .stage3_last         (t.u_sched.stage3_last), \
        .free_valid          (t.u_sched.free_valid), \
        .pointers            ({t.u_sched.stage0_up_a, t.u_sched.stage0_up_b, \
                               t.u_sched.stage1_up_b, t.u_sched.stage2_up_b, \
                               t.u_sched.stage0_top_a, t.u_sched.stage0_top_b, \
                               t.u_sched.stage1_top_b, t.u_sched.stage2_top_b, \
                               t.u_sched.stage0_bottom_a, t.u_sched.stage0_bottom_b, \
                               t.u_sched.stage1_bottom_a, t.u_sched.stage1_bottom_b, \
                               t.u_sched.stage2_bottom_a, t.u_sched.stage2_bottom_b, \
                               t.u_sched.stage3_bottom_b, \
                               t.u_sched.stage0_down_a, t.u_sched.stage0_down_b, \
                               t.u_sched.stage1_down_a, t.u_sched.stage1_down_b, \
                               t.u_sched.stage2_down_a, t.u_sched.stage2_down_b, \
                               t.u_sched.stage3_down_b, \
                               t.u_sched.stage2_top_left, t.u_sched.stage3_top_right, \
                               t.u_sched.stage3_bottom_left}), \
        .request             (t.u_regfile.write_request), \
        .select_a            (t.u_regfile.write_select_a), \
        .select_b            (t.u_regfile.write_select_b), \
        .select_result       (t.u_regfile.write_select_result), \
        .free_list           (t.u_alloc.free_list), \
        .head                (t.u_alloc.head), \
        .tail                (t.u_alloc.tail), \
        .picks               ({t.u_alloc.pick_2, t.u_alloc.pick_1, t.u_alloc.pick_0}), \
        .pick_selects        ({t.u_alloc.pick_select_2, t.u_alloc.pick_select_1, \
                               t.u_alloc.pick_select_0}), \
        .release_valid       (t.u_alloc.release_valid), \
        .release_index       (t.u_alloc.release_index), \
        .read_pending        (t.u_regfile.read_valid), \
        .read_select         (t.u_regfile.read_select)

// Scheduler and register file of one copy of tile 7
module prove_92_copy #(
    parameter GROUP = 0,
    parameter MUTANT = 0,
    parameter DEPTH = 48,
    parameter W = 6,
    parameter POINTERS = 25
) (
    input  wire                  clk,
    input  wire                  ready,
    input  wire [1:0]            last_phase,
    input  wire                  up_ready,
    input  wire [W-1:0]          watch,
    input  wire                  tag_a,
    input  wire                  tag_b,
    input  wire                  tag_result,
    input  wire                  reset_n,
    input  wire                  slot,
    input  wire                  row_valid,
    input  wire [3:0]            row_phase,
    input  wire                  row_last,
    input  wire                  row_need_a,
    input  wire                  row_need_b,
    input  wire                  stage0_top_valid,
    input  wire                  stage0_bottom_valid,
    input  wire                  stage0_first,
    input  wire                  stage0_last,
    input  wire                  stage0_up_valid,
    input  wire                  stage1_top_valid,
    input  wire                  stage1_bottom_valid,
    input  wire                  stage1_first,
    input  wire                  stage1_last,
    input  wire                  stage1_up_valid,
    input  wire                  stage2_top_valid,
    input  wire                  stage2_bottom_valid,
    input  wire                  stage2_last,
    input  wire                  stage3_valid,
    input  wire                  stage3_bottom_valid,
    input  wire                  stage3_last,
    input  wire [3:0]            free_valid,
    input  wire [POINTERS*W-1:0] pointers,
    input  wire [2:0]            request,
    input  wire [DEPTH-1:0]      select_a,
    input  wire [DEPTH-1:0]      select_b,
    input  wire [DEPTH-1:0]      select_result,
    input  wire [DEPTH*W-1:0]    free_list,
    input  wire [DEPTH-1:0]      head,
    input  wire [DEPTH-1:0]      tail,
    input  wire [3*W-1:0]        picks,
    input  wire [3*DEPTH-1:0]    pick_selects,
    input  wire [3:0]            release_valid,
    input  wire [4*W-1:0]        release_index,
    input  wire                  read_pending,
    input  wire [4*DEPTH-1:0]    read_select,
    output wire [POINTERS-1:0]   live,
    output wire [POINTERS-1:0]   on_watch,
    output wire [3:0]            read_on_watch,
    output wire                  tag
);

    wire at_0 = last_phase == 2'd0;
    wire at_1 = last_phase == 2'd1;
    wire at_2 = last_phase == 2'd2;
    wire at_3 = last_phase == 2'd3;
    wire stage0_valid = stage0_top_valid & stage0_bottom_valid;
    wire stage1_valid = stage1_top_valid & stage1_bottom_valid;
    wire stage2_valid = stage2_top_valid & stage2_bottom_valid;

    // Row writes: the original skips the up row that ends a strip, the
    // mutant writes every up row. A quad that is not first, or that is last,
    // reads its up row, so it must have been written.
    wire need_ok = MUTANT ? (row_need_a == row_valid) :
                            (row_need_a == (row_valid & ~(row_phase[3] & row_last)));

    wire [11:0] flags_ok = {
        row_need_a == row_need_b,
        need_ok,
        !(at_3 && up_ready) || stage0_up_valid,
        at_3 || !stage0_top_valid || (stage0_first && !stage0_last) || stage0_up_valid,
        !stage1_top_valid || (stage1_first && !stage1_last) || stage1_up_valid,
        !stage0_top_valid || !(stage0_first && stage0_last),
        !stage1_top_valid || !(stage1_first && stage1_last),
        !stage3_valid || stage3_bottom_valid,
        !at_2 || free_valid == {2'b00, stage0_top_valid, stage0_up_valid},
        !at_3 || free_valid[3:1] == {2'b00, stage2_top_valid},
        !at_0 || free_valid == {1'b0, stage2_valid, stage2_valid & ~stage2_last, stage2_bottom_valid},
        !at_1 || free_valid == {stage3_valid, stage3_valid, stage3_valid & ~stage3_last,
                                stage3_bottom_valid}};

    // Live pointers: from the slot that allocates the entry to the slot that
    // releases it. A pointer that moved on to the next stage leaves a stale
    // copy behind.
    wire down0 = at_2 & stage0_valid & ~stage0_last;
    wire down1 = stage1_valid & ~stage1_last;
    wire down2 = stage2_valid & ~stage2_last;
    wire down3 = stage3_valid & ~stage3_last;

    assign live = {
        stage0_up_valid, stage0_up_valid, stage1_up_valid, at_3 & free_valid[0],
        stage0_top_valid & ~at_3, stage0_top_valid & ~at_3, stage1_top_valid,
        stage2_top_valid & at_3,
        stage0_bottom_valid & (at_1 | at_2), stage0_bottom_valid & (at_1 | at_2),
        stage1_bottom_valid, stage1_bottom_valid, stage2_bottom_valid & (at_3 | at_0),
        stage2_bottom_valid, stage3_bottom_valid & ~at_2,
        down0, down0, down1, down1, down2 & (at_3 | at_0), down2, down3 & ~at_2,
        stage2_valid & (at_3 | at_0), stage3_valid & (at_0 | at_1), stage3_valid & at_1};

    // Tag each write with one free bit, and mark the entries written since reset
    reg [DEPTH-1:0] entry_tag;
    reg [DEPTH-1:0] entry_written;

    wire [DEPTH-1:0] write_a = {DEPTH{request[0]}} & select_a;
    wire [DEPTH-1:0] write_b = {DEPTH{request[1]}} & select_b;
    wire [DEPTH-1:0] write_result = {DEPTH{request[2]}} & select_result;
    wire [DEPTH-1:0] write = write_a | write_b | write_result;
    wire [DEPTH-1:0] write_tag = (write_a & {DEPTH{tag_a}}) | (write_b & {DEPTH{tag_b}}) |
                                 (write_result & {DEPTH{tag_result}});

    always @(posedge clk)
        if (!reset_n) begin
            entry_written <= {DEPTH{1'b0}};
        end else if (slot) begin
            entry_tag <= (entry_tag & ~write) | write_tag;
            entry_written <= entry_written | write;
        end

    // Look up the watched entry
    genvar k;

    generate
        for (k = 0; k < POINTERS; k = k + 1) begin : g_pointer
            assign on_watch[k] = pointers[k*W +: W] == watch;
        end
        for (k = 0; k < 4; k = k + 1) begin : g_read
            assign read_on_watch[k] = read_select[k*DEPTH + watch];
        end
    endgenerate

    assign tag = entry_tag[watch];

    function automatic one_hot(input [DEPTH-1:0] bits);
        integer i;
        reg seen;
        reg twice;
        begin
            seen = 1'b0;
            twice = 1'b0;
            for (i = 0; i < DEPTH; i = i + 1) begin
                twice = twice | (seen & bits[i]);
                seen = seen | bits[i];
            end
            one_hot = seen & ~twice;
        end
    endfunction

    reg [3:0] read_one_hot;
    integer port;

    always @(*)
        for (port = 0; port < 4; port = port + 1)
            read_one_hot[port] = one_hot(read_select[port*DEPTH +: DEPTH]);

    // Count the entries handed out, and follow the head and tail positions
    wire [2:0] pops = request[0] + request[1] + request[2];
    wire [2:0] pushes = release_valid[0] + release_valid[1] + release_valid[2] + release_valid[3];
    reg [W:0] live_count;
    reg [W-1:0] head_position;
    reg [W-1:0] tail_position;
    wire [W:0] head_sum = head_position + pops;
    wire [W:0] tail_sum = tail_position + pushes;

    always @(posedge clk)
        if (!reset_n) begin
            live_count <= 0;
            head_position <= 0;
            tail_position <= 0;
        end else if (slot) begin
            live_count <= live_count + pops - pushes;
            head_position <= (head_sum >= DEPTH) ? head_sum - DEPTH : head_sum;
            tail_position <= (tail_sum >= DEPTH) ? tail_sum - DEPTH : tail_sum;
        end

    // Mark the free positions, all of the list when head and tail meet
    wire [DEPTH-1:0] region;
    wire [W:0] region_size = (tail_position > head_position) ? tail_position - head_position :
                             tail_position + DEPTH - head_position;

    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_region
            assign region[k] = (head_position == tail_position) ? 1'b1 :
                               (head_position < tail_position) ?
                                   (k >= head_position && k < tail_position) :
                                   (k >= head_position || k < tail_position);
        end
    endgenerate

    // Follow the watched entry: free at one position of the list, or held
    reg free_watch;
    reg [W-1:0] free_place;
    wire [W:0] watch_offset = (free_place >= head_position) ? free_place - head_position :
                              free_place + DEPTH - head_position;
    wire popped = free_watch & (watch_offset < pops);
    reg pushed;
    reg [W:0] push_place;
    reg [2:0] offset;

    always @(*) begin
        pushed = 1'b0;
        push_place = 0;
        offset = 0;
        for (port = 0; port < 4; port = port + 1)
            if (release_valid[port]) begin
                if (release_index[port*W +: W] == watch) begin
                    pushed = 1'b1;
                    push_place = tail_position + offset;
                end
                offset = offset + 1;
            end
        if (push_place >= DEPTH)
            push_place = push_place - DEPTH;
    end

    always @(posedge clk)
        if (!reset_n) begin
            free_watch <= 1'b1;
            free_place <= watch;
        end else if (slot) begin
            if (pushed) begin
                free_watch <= 1'b1;
                free_place <= push_place[W-1:0];
            end else if (popped) begin
                free_watch <= 1'b0;
            end
        end

    wire [DEPTH-1:0] in_list;
    wire [POINTERS-1:0] in_pointer = live & on_watch;
    wire [DEPTH-1:0] watch_place = {{(DEPTH-1){1'b0}}, 1'b1} << free_place;

    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_list
            assign in_list[k] = region[k] & (free_list[k*W +: W] == watch);
        end
    endgenerate

    // Read the picks from the head of the list
    reg [3*W-1:0] ahead;
    integer place;
    integer step;

    always @(*) begin
        ahead = {3*W{1'b0}};
        for (place = 0; place < DEPTH; place = place + 1)
            for (step = 0; step < 3; step = step + 1)
                if (head[place])
                    ahead[step*W +: W] = ahead[step*W +: W] | free_list[((place + step) % DEPTH)*W +: W];
    end

    reg picks_ok;

    always @(*) begin
        picks_ok = 1'b1;
        for (step = 0; step < 3; step = step + 1) begin
            if (picks[step*W +: W] != ahead[step*W +: W])
                picks_ok = 1'b0;
            if (pick_selects[step*DEPTH +: DEPTH] != ({{(DEPTH-1){1'b0}}, 1'b1} << picks[step*W +: W]))
                picks_ok = 1'b0;
        end
    end

    reg list_ok;

    always @(*) begin
        list_ok = 1'b1;
        for (place = 0; place < DEPTH; place = place + 1)
            if (free_list[place*W +: W] >= DEPTH)
                list_ok = 1'b0;
    end

    wire [POINTERS-1:0] pointer_in_range;

    generate
        for (k = 0; k < POINTERS; k = k + 1) begin : g_range
            assign pointer_in_range[k] = ~live[k] | (pointers[k*W +: W] < DEPTH);
        end
    endgenerate

    // Group the invariants: flags and the allocator, each half of the free
    // list, the pointers, and the reads
    localparam GROUPS = 5;
    localparam HALF = DEPTH / 2;

    wire [GROUPS-1:0] group_ok;
    wire [DEPTH-1:0] list_expected = free_watch ? watch_place : {DEPTH{1'b0}};

    assign group_ok[0] = &{flags_ok,
                           head == {{(DEPTH-1){1'b0}}, 1'b1} << head_position,
                           tail == {{(DEPTH-1){1'b0}}, 1'b1} << tail_position,
                           head_position < DEPTH, tail_position < DEPTH,
                           live_count == $countones(live),
                           region_size + live_count == DEPTH,
                           picks_ok, list_ok, &pointer_in_range, free_place < DEPTH};
    assign group_ok[1] = in_list[HALF-1:0] == list_expected[HALF-1:0];
    assign group_ok[2] = in_list[DEPTH-1:HALF] == list_expected[DEPTH-1:HALF];
    assign group_ok[3] = free_watch ? (in_pointer == 0) : ($countones(in_pointer) == 1);
    assign group_ok[4] = &{!(|in_pointer) || entry_written[watch],
                           !read_pending || &read_one_hot,
                           !(read_pending && |read_on_watch) || entry_written[watch]};

    // Prove group GROUP from every group one cycle earlier and the groups
    // before it in the same cycle, which by induction over the cycles proves
    // them all. GROUP 0 assumes every group.
    reg [GROUPS-1:0] held;

    always @(posedge clk)
        held <= group_ok | {GROUPS{~ready}};

    integer index;

    always @(*)
        if (GROUP >= 0) begin
            assume (&held);
            if (ready)
                for (index = 0; index < GROUPS; index = index + 1)
                    if (GROUP == 0 || index + 1 < GROUP)
                        assume (group_ok[index]);
                    else if (index + 1 == GROUP)
                        assert (group_ok[index]);
        end

endmodule

// Original tile 7 and its mutant on the same inputs
// MODE 0 proves the original's own invariants, MODE 1 the mutant's, and
// MODE 2 assumes both and proves that the two copies read the same writes.
// MODE 3 is a bounded run from reset with covers.
module prove_92_tile #(
    parameter MODE = 2,
    parameter GROUP = 1,
    parameter BROKEN = 0
) (
    input wire        clk,
    input wire        rst_n,
    input wire        in_slot,
    input wire        in_valid,
    input wire [1:0]  in_phase,
    input wire        in_first,
    input wire        in_last,
    input wire        in_strip_end,
    input wire [29:0] in_col_a,
    input wire [29:0] in_col_b,
    input wire [59:0] in_his,
    input wire [63:0] in_ids,
    input wire        tag_a,
    input wire        tag_b,
    input wire        tag_result
);

    localparam DEPTH = 48;
    localparam W = 6;
    localparam POINTERS = 25;

    wire [1:0] scan;
    wire [1:0] out_valid;
    wire [1:0] out_last;
    wire [119:0] out_data;

    cbr_tile original (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .scan_in (1'b0), .scan_out (scan[0]),
        .cfg_left_edge (1'b0), .cfg_right_edge (1'b0), .cfg_col_odd (1'b1),
        .in_slot (in_slot), .in_valid (in_valid), .in_phase (in_phase), .in_first (in_first),
        .in_last (in_last), .in_strip_end (in_strip_end), .in_col_a (in_col_a), .in_col_b (in_col_b),
        .in_his (in_his), .in_ids (in_ids),
        .out_valid (out_valid[0]), .out_last (out_last[0]), .out_data (out_data[59:0])
    );

    cbr_tile_m_mutant mutated (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .scan_in (1'b0), .scan_out (scan[1]),
        .cfg_left_edge (1'b0), .cfg_right_edge (1'b0), .cfg_col_odd (1'b1),
        .in_slot (in_slot), .in_valid (in_valid), .in_phase (in_phase), .in_first (in_first),
        .in_last (in_last), .in_strip_end (in_strip_end), .in_col_a (in_col_a), .in_col_b (in_col_b),
        .in_his (in_his), .in_ids (in_ids),
        .out_valid (out_valid[1]), .out_last (out_last[1]), .out_data (out_data[119:60])
    );

    // Check from the first real reset on
    reg start = 1'b1;
    wire ready;

    always @(posedge clk)
        start <= 1'b0;

    prove_92_ready reset_done (
        .clk     (clk),
        .reset_n ((MODE == 1) ? mutated.reset_n : original.reset_n),
        .ready   (ready)
    );

    // Watch one entry of each copy, any of them
    reg [W-1:0] o_watch;
    reg [W-1:0] m_watch;

    always @(posedge clk) begin
        o_watch <= o_watch;
        m_watch <= m_watch;
    end

    always @(*)
        assume (o_watch < DEPTH && m_watch < DEPTH);

    // Row stream rules
    wire [1:0] last_phase;
    wire up_ready;

    generate
        if (MODE == 1) begin : g_rules
            prove_92_rows #(.ASSERT(0), .BROKEN(BROKEN)) rules (
                .clk (clk), .enable (ready), .reset_n (mutated.reset_n), .slot (mutated.slot),
                .phase (mutated.row_phase), .valid (mutated.row_valid),
                .first (mutated.row_first), .last (mutated.row_last),
                .last_phase (last_phase), .up_ready (up_ready)
            );
        end else begin : g_rules
            prove_92_rows #(.ASSERT(0), .BROKEN(BROKEN)) rules (
                .clk (clk), .enable (ready), .reset_n (original.reset_n), .slot (original.slot),
                .phase (original.row_phase), .valid (original.row_valid),
                .first (original.row_first), .last (original.row_last),
                .last_phase (last_phase), .up_ready (up_ready)
            );
        end
    endgenerate

    // Invariants of each copy
    wire [POINTERS-1:0] o_live;
    wire [POINTERS-1:0] o_on_watch;
    wire [3:0] o_read_on_watch;
    wire o_tag;
    wire [POINTERS-1:0] m_live;
    wire [POINTERS-1:0] m_on_watch;
    wire [3:0] m_read_on_watch;
    wire m_tag;

    generate
        if (MODE != 1) begin : g_original
            prove_92_copy #(.GROUP(MODE == 0 ? GROUP : MODE == 3 ? -1 : 0), .MUTANT(0)) invariants (
                .clk (clk), .ready (ready), .last_phase (last_phase), .up_ready (up_ready),
                .watch (o_watch), .tag_a (tag_a), .tag_b (tag_b), .tag_result (tag_result),
                `PROVE_92_COPY(original),
                .live (o_live), .on_watch (o_on_watch), .read_on_watch (o_read_on_watch),
                .tag (o_tag)
            );
        end
        if (MODE != 0) begin : g_mutated
            prove_92_copy #(.GROUP(MODE == 1 ? GROUP : MODE == 3 ? -1 : 0), .MUTANT(1)) invariants (
                .clk (clk), .ready (ready), .last_phase (last_phase), .up_ready (up_ready),
                .watch (m_watch), .tag_a (tag_a), .tag_b (tag_b), .tag_result (tag_result),
                `PROVE_92_COPY(mutated),
                .live (m_live), .on_watch (m_on_watch), .read_on_watch (m_read_on_watch),
                .tag (m_tag)
            );
        end
    endgenerate

    // Both copies power up alike, and their control stays alike
    generate
        if (MODE >= 2) begin : g_relation
            wire [23:0] o_flags = {
                original.reset_n, original.slot, original.row_valid, original.row_phase,
                original.row_first, original.row_last, original.u_regfile.read_valid,
                original.u_sched.stage0_top_valid, original.u_sched.stage0_bottom_valid,
                original.u_sched.stage0_first, original.u_sched.stage0_last,
                original.u_sched.stage1_top_valid, original.u_sched.stage1_bottom_valid,
                original.u_sched.stage1_first, original.u_sched.stage1_last,
                original.u_sched.stage2_top_valid, original.u_sched.stage2_bottom_valid,
                original.u_sched.stage2_last, original.u_sched.stage3_valid,
                original.u_sched.stage3_bottom_valid, original.u_sched.stage3_last};
            wire [23:0] m_flags = {
                mutated.reset_n, mutated.slot, mutated.row_valid, mutated.row_phase,
                mutated.row_first, mutated.row_last, mutated.u_regfile.read_valid,
                mutated.u_sched.stage0_top_valid, mutated.u_sched.stage0_bottom_valid,
                mutated.u_sched.stage0_first, mutated.u_sched.stage0_last,
                mutated.u_sched.stage1_top_valid, mutated.u_sched.stage1_bottom_valid,
                mutated.u_sched.stage1_first, mutated.u_sched.stage1_last,
                mutated.u_sched.stage2_top_valid, mutated.u_sched.stage2_bottom_valid,
                mutated.u_sched.stage2_last, mutated.u_sched.stage3_valid,
                mutated.u_sched.stage3_bottom_valid, mutated.u_sched.stage3_last};
            wire [3:0] o_free = original.u_sched.free_valid;
            wire [3:0] m_free = mutated.u_sched.free_valid;
            wire at_3 = last_phase == 2'd3;

            always @(*)
                if (start)
                    assume (o_flags == m_flags);

            // Every live pointer of the original, and every pending read, names
            // the same write in both copies
            wire [POINTERS-1:0] pointer_ok = ~(o_live & o_on_watch & m_on_watch) |
                                             {POINTERS{o_tag == m_tag}};
            wire read_ok = ~|(o_read_on_watch & m_read_on_watch) | (o_tag == m_tag);

            // The control flags match from power-up on, the rest from reset on
            localparam RELATIONS = 5;
            localparam FIRST = POINTERS / 2;

            wire [RELATIONS-1:0] relation_ok;
            wire [RELATIONS-1:0] active = {{(RELATIONS-1){ready}}, 1'b1};

            assign relation_ok[0] = o_flags == m_flags;
            assign relation_ok[1] = &{!original.u_sched.stage0_up_valid || mutated.u_sched.stage0_up_valid,
                                      !original.u_sched.stage1_up_valid || mutated.u_sched.stage1_up_valid,
                                      !(at_3 && o_free[0]) || m_free[0]};
            assign relation_ok[2] = &pointer_ok[FIRST-1:0];
            assign relation_ok[3] = &pointer_ok[POINTERS-1:FIRST];
            assign relation_ok[4] = !original.u_regfile.read_valid || read_ok;

            // Prove the groups in order, as for the copies
            reg [RELATIONS-1:0] held;

            always @(posedge clk)
                held <= relation_ok | ~active;

            integer index;

            always @(*)
                if (MODE == 2) begin
                    assume (&held);
                    for (index = 0; index < RELATIONS; index = index + 1)
                        if (active[index]) begin
                            if (index + 1 < GROUP)
                                assume (relation_ok[index]);
                            else if (index + 1 == GROUP)
                                assert (relation_ok[index]);
                        end
                end

            // Check the reads from reset on, and show that the copies diverge
            // and then read different entries of the same writes
            wire diverged = original.u_sched.stage0_up_valid != mutated.u_sched.stage0_up_valid;
            wire apart = original.slot && original.u_regfile.read_valid &&
                         original.u_regfile.read_select != mutated.u_regfile.read_select;

            always @(*)
                if (MODE == 3) begin
                    if (ready)
                        assert (relation_ok[4]);
                    cover (ready && diverged);
                    cover (ready && apart);
                end
        end
    endgenerate

endmodule

// Tile 7 inside cbr_top: its row stream keeps the rules, and a value that
// may differ between the copies never reaches a valid output beat
module prove_92_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [511:0] s_col_tdata,
    input  wire         s_col_tvalid,
    input  wire         s_col_tlast,
    input  wire         s_col_tuser,
    input  wire [511:0] s_his_tdata,
    input  wire         s_his_tvalid,
    input  wire         s_his_tlast,
    input  wire [511:0] s_ids_tdata,
    input  wire         s_ids_tvalid,
    input  wire         s_ids_tlast,
    input  wire         m_out_tready
);

    localparam RESET_CYCLES = 8;

    wire s_col_tready;
    wire s_his_tready;
    wire s_ids_tready;
    wire [511:0] m_out_tdata;
    wire m_out_tvalid;
    wire m_out_tlast;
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
        .scan_en      (1'b0),
        .scan_in      (16'd0),
        .scan_out     (scan_out)
    );

    // Resets of at least the minimum length, the first one from the start
    reg [3:0] low_count = 4'd0;
    reg started = 1'b0;
    reg early_release = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            if (low_count != 4'd15)
                low_count <= low_count + 4'd1;
            if (low_count >= RESET_CYCLES - 1)
                started <= 1'b1;
        end else begin
            low_count <= 4'd0;
            if (!started || (low_count != 4'd0 && low_count < RESET_CYCLES))
                early_release <= 1'b1;
        end
    end

    always @(*)
        assume (!early_release);

    // Row stream rules of tile 7 from its first reset on, which the tile
    // proof assumes
    wire tile_rst_n = dut.u_tile_7.reset_n;
    wire tile_ready;

    prove_92_ready reset_done (
        .clk     (clk),
        .reset_n (tile_rst_n),
        .ready   (tile_ready)
    );

    wire tile_slot = dut.u_tile_7.slot;
    wire [3:0] tile_phase = dut.u_tile_7.row_phase;
    wire [1:0] last_phase;
    wire up_ready;

    prove_92_rows #(.ASSERT(1)) rules (
        .clk        (clk),
        .enable     (tile_ready),
        .reset_n    (tile_rst_n),
        .slot       (tile_slot),
        .phase      (tile_phase),
        .valid      (dut.u_tile_7.row_valid),
        .first      (dut.u_tile_7.row_first),
        .last       (dut.u_tile_7.row_last),
        .last_phase (last_phase),
        .up_ready   (up_ready)
    );

    // Ghost bits, set where the two tops may hold different values
    // Tile 7 of the mutant reads the same writes as the original in every
    // slot after reset (tile proof), so its read register differs only when
    // it was loaded in reset. Each bit below follows one register of tile 7
    // that then can differ, through that register's own load enable, and
    // the proof script checks on the netlist that nothing else reads them.
    wire read_valid = dut.u_tile_7.u_regfile.read_valid;
    wire c1_valid = dut.u_tile_7.u_resolve.c1_valid;
    wire c2_valid = dut.u_tile_7.u_resolve.c2_valid;
    wire c3_valid = dut.u_tile_7.u_resolve.c3_valid;
    wire emit = dut.u_tile_7.u_outbuf.emit;
    wire result_write = tile_slot & dut.u_tile_7.u_regfile.write_request[2];

    reg differ_read = 1'b1;
    reg differ_c1 = 1'b1;
    reg differ_c2 = 1'b1;
    reg differ_result = 1'b1;
    reg differ_stage2_top_left = 1'b1;
    reg differ_stage3_top_left = 1'b1;
    reg differ_stage3_top_right = 1'b1;
    reg differ_stage3_bottom_left = 1'b1;
    reg differ_stage4_top_left = 1'b1;
    reg differ_stage4_top_right = 1'b1;
    reg differ_stage4_bottom_left = 1'b1;
    reg differ_left = 1'b1;
    reg differ_right = 1'b1;

    always @(posedge clk) begin
        if ((tile_slot & read_valid) | ~tile_rst_n)
            differ_read <= ~(tile_rst_n & tile_ready);
        if ((tile_slot & c1_valid) | ~tile_rst_n)
            differ_c1 <= differ_read;
        if ((tile_slot & c2_valid) | ~tile_rst_n)
            differ_c2 <= differ_c1;
        if ((tile_slot & c3_valid) | ~tile_rst_n)
            differ_result <= differ_c2;
        if ((tile_slot & tile_phase[3]) | ~tile_rst_n) begin
            differ_stage2_top_left <= differ_result;
            differ_stage3_top_left <= differ_stage2_top_left;
            differ_stage4_top_left <= differ_stage3_top_left;
            differ_stage4_top_right <= differ_stage3_top_right;
            differ_stage4_bottom_left <= differ_stage3_bottom_left;
        end
        if ((tile_slot & tile_phase[0]) | ~tile_rst_n)
            differ_stage3_top_right <= differ_result;
        if ((tile_slot & tile_phase[1]) | ~tile_rst_n)
            differ_stage3_bottom_left <= differ_result;
        if (emit | ~tile_rst_n) begin
            differ_left <= tile_phase[1] ? differ_stage4_top_left : differ_stage4_bottom_left;
            differ_right <= tile_phase[1] ? differ_stage4_top_right : differ_result;
        end
    end

    // Merge lane 3 takes tile 7's words unless tile 6 has a beat
    wire lane_rst_n = dut.u_merge.rst_n[3];
    wire tile_6_valid = dut.pair_valid[6];
    wire hold = dut.u_merge.hold;
    wire to_body = dut.u_merge.to_body;
    wire body_empty = dut.u_merge.body_empty;
    wire [2:0] write_pointer = dut.u_merge.write_pointer;
    wire [2:0] read_pointer = dut.u_merge.read_pointer;

    reg [4:0] differ_entry = 5'b11111;
    reg differ_head = 1'b1;

    wire differ_in = ~tile_6_valid & (differ_left | differ_right);
    wire differ_body = (read_pointer == 3'd0) ? differ_entry[0] :
                       (read_pointer == 3'd1) ? differ_entry[1] :
                       (read_pointer == 3'd2) ? differ_entry[2] :
                       (read_pointer == 3'd3) ? differ_entry[3] : differ_entry[4];

    always @(posedge clk) begin
        for (int index = 0; index < 5; index++)
            if ((to_body & (write_pointer == index)) | ~lane_rst_n)
                differ_entry[index] <= differ_in;
        if (~hold | ~lane_rst_n)
            differ_head <= body_empty ? differ_in : differ_body;
    end

    // Results written back and valid beats never carry a differing value
    always @(*) begin
        if (tile_ready)
            assert (!(tile_rst_n && result_write && differ_result));
        if (started)
            assert (!(m_out_tvalid && differ_head));
    end

    // Show that output beats, mutant-sensitive rows and differing registers are reachable
    always @(*)
        if (started) begin
            cover (m_out_tvalid && m_out_tready);
            cover (tile_slot && tile_rst_n && tile_phase[3] && dut.u_tile_7.row_valid &&
                   dut.u_tile_7.row_last);
            cover (differ_head);
        end

endmodule
