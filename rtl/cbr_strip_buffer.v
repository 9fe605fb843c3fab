// Strip buffer

module cbr_strip_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         write,
    input  wire [511:0] write_data,
    input  wire         s_tready,
    output wire         space,
    input  wire         take,
    output wire         ready,
    output wire [511:0] row
);

    reg  [7:0]   rows;
    reg  [6:0]   write_slot;
    reg  [6:0]   read_slot;
    reg          deferred;
    reg  [6:0]   deferred_slot;
    reg  [511:0] deferred_data;
    reg          held;
    reg          held_bank;

    wire read_now;
    wire read_bank;
    wire write_bank;
    wire deferred_bank;
    wire defer;
    wire direct;
    wire bank0_deferred;
    wire bank1_deferred;
    wire bank0_direct;
    wire bank1_direct;
    wire bank0_write;
    wire bank1_write;
    wire bank0_read;
    wire bank1_read;
    wire [8:0] in_flight;

    wire         bank0_enable;
    wire         bank1_enable;
    wire [5:0]   bank0_address;
    wire [5:0]   bank1_address;
    wire [511:0] bank0_data;
    wire [511:0] bank1_data;
    wire [511:0] bank0_row;
    wire [511:0] bank1_row;

    // Slots and banks
    // The buffer is a ring of 128 slots, and slot s lies in bank s[0] at
    // address s[6:1]. Consecutive rows therefore alternate between the banks,
    // and so do consecutive reads.
    assign read_bank = read_slot[0];
    assign write_bank = write_slot[0];
    assign deferred_bank = deferred_slot[0];

    // Read whenever a row is stored and the output stage is free or being
    // taken. A write never holds a read back.
    assign read_now = (rows != 8'd0) & (~held | take);

    // Write the incoming row, or defer it by one cycle
    // A macro is never read and written in one cycle, so a row whose bank is
    // being read waits one cycle in the deferred register. The next read is
    // of the other bank, so the deferred row is always written in the next
    // cycle, beside the next incoming row, which lies in the other bank too.
    // Rows therefore enter the macros in order, and every cycle can take
    // one row and give one row.
    assign defer = write & read_now & (write_bank == read_bank);
    assign direct = write & ~defer;

    assign bank0_deferred = deferred & ~deferred_bank;
    assign bank1_deferred = deferred & deferred_bank;
    assign bank0_direct = direct & ~write_bank;
    assign bank1_direct = direct & write_bank;
    assign bank0_write = bank0_deferred | bank0_direct;
    assign bank1_write = bank1_deferred | bank1_direct;
    assign bank0_read = read_now & ~read_bank;
    assign bank1_read = read_now & read_bank;

    // Count the stored rows and move the slots
    always @(posedge clk) begin
        if (!rst_n) begin
            rows <= 8'd0;
            write_slot <= 7'd0;
            read_slot <= 7'd0;
            deferred <= 1'b0;
        end else begin
            rows <= rows + {7'd0, bank0_write} + {7'd0, bank1_write} - {7'd0, read_now};
            write_slot <= write_slot + {6'd0, write};
            read_slot <= read_slot + {6'd0, read_now};
            deferred <= defer;
        end
    end

    always @(posedge clk) begin
        if (defer)
            deferred_slot <= write_slot;
    end

    // Keep the deferred row, one clock gate for each 32-bit word
    genvar word;

    generate
        for (word = 0; word < 16; word = word + 1) begin : words
            wire deferred_clk;

            cbr_clock_gate u_deferred_gate (
                .clk         (clk),
                .enable      (defer | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (deferred_clk)
            );

            always @(posedge deferred_clk)
                deferred_data[32*word+31:32*word] <= write_data[32*word+31:32*word];
        end
    endgenerate

    // Track the row held at the SRAM outputs
    // The macro keeps rd_out until its next read, so the held row survives
    // stalls and writes into the same bank.
    assign ready = read_now | (held & ~take);

    always @(posedge clk) begin
        if (!rst_n)
            held <= 1'b0;
        else
            held <= ready;
    end

    always @(posedge clk) begin
        if (read_now)
            held_bank <= read_bank;
    end

    // Steer each bank to the deferred row, the incoming row or the reader
    assign bank0_enable = bank0_write | bank0_read;
    assign bank1_enable = bank1_write | bank1_read;
    assign bank0_address = bank0_deferred ? deferred_slot[6:1] :
                           bank0_direct   ? write_slot[6:1]    : read_slot[6:1];
    assign bank1_address = bank1_deferred ? deferred_slot[6:1] :
                           bank1_direct   ? write_slot[6:1]    : read_slot[6:1];
    assign bank0_data = bank0_deferred ? deferred_data : write_data;
    assign bank1_data = bank1_deferred ? deferred_data : write_data;

    cbr_sram_64x256 u_bank0_low (
        .clk        (clk),
        .enable     (bank0_enable),
        .write      (bank0_write),
        .address    (bank0_address),
        .write_data (bank0_data[255:0]),
        .read_data  (bank0_row[255:0])
    );

    cbr_sram_64x256 u_bank0_high (
        .clk        (clk),
        .enable     (bank0_enable),
        .write      (bank0_write),
        .address    (bank0_address),
        .write_data (bank0_data[511:256]),
        .read_data  (bank0_row[511:256])
    );

    cbr_sram_64x256 u_bank1_low (
        .clk        (clk),
        .enable     (bank1_enable),
        .write      (bank1_write),
        .address    (bank1_address),
        .write_data (bank1_data[255:0]),
        .read_data  (bank1_row[255:0])
    );

    cbr_sram_64x256 u_bank1_high (
        .clk        (clk),
        .enable     (bank1_enable),
        .write      (bank1_write),
        .address    (bank1_address),
        .write_data (bank1_data[511:256]),
        .read_data  (bank1_row[511:256])
    );

    assign row = held_bank ? bank1_row : bank0_row;

    // Keep room for the rows in flight
    // Count the stored rows, the deferred row, the row being written and the
    // beat that may be accepted in this cycle, less the row being read, so
    // that a full buffer that is read in every cycle takes a row in every
    // cycle too.
    assign in_flight = {1'b0, rows} + {8'd0, deferred} + {8'd0, write} + {8'd0, s_tready};
    assign space = (in_flight < 9'd128) | (read_now & (in_flight == 9'd128));

endmodule
