// Strip buffer

module cbr_strip_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         write,
    input  wire [511:0] write_data,
    input  wire         s_tready,
    output wire         space,
    input  wire         take,
    output wire         ready,
    output wire [511:0] row
);

    reg  [6:0]   bank0_rows;
    reg  [6:0]   bank1_rows;
    reg  [7:0]   rows;
    reg  [5:0]   bank0_write_address;
    reg  [5:0]   bank1_write_address;
    reg  [5:0]   bank0_read_address;
    reg  [5:0]   bank1_read_address;
    reg  [127:0] order;
    reg  [6:0]   order_write;
    reg  [6:0]   order_read;
    reg          head_bank;
    reg          held;
    reg          held_bank;

    wire want_read;
    wire other_full;
    wire write_bank;
    wire read_now;
    wire bank0_write;
    wire bank1_write;
    wire bank0_read;
    wire bank1_read;

    wire        bank0_enable;
    wire        bank1_enable;
    wire [5:0]  bank0_address;
    wire [5:0]  bank1_address;
    wire [511:0] bank0_row;
    wire [511:0] bank1_row;

    // Read whenever the output stage is free or being taken
    assign want_read = (rows != 8'd0) & (~held | take);

    // Pick the bank for the incoming row
    // Each bank is a FIFO of its own, and order keeps the bank of every
    // stored row, so the two banks together hold 128 rows whatever the
    // pattern of reads and writes. A row goes to the bank that is not being
    // read, or to the emptier bank when nothing is read. Only with the other
    // bank full does it go to the bank being read, and the read then waits a
    // cycle, because a macro is never read and written in one cycle.
    assign other_full = head_bank ? bank0_rows[6] : bank1_rows[6];
    assign write_bank = want_read ? (head_bank ^ ~other_full) : (bank1_rows < bank0_rows);
    assign read_now = want_read & ~(write & (write_bank == head_bank));

    assign bank0_write = write & ~write_bank;
    assign bank1_write = write & write_bank;
    assign bank0_read = read_now & ~head_bank;
    assign bank1_read = read_now & head_bank;

    // Count and address the rows of each bank
    always @(posedge clk) begin
        if (!rst_n) begin
            bank0_rows <= 7'd0;
            bank1_rows <= 7'd0;
            rows <= 8'd0;
            bank0_write_address <= 6'd0;
            bank1_write_address <= 6'd0;
            bank0_read_address <= 6'd0;
            bank1_read_address <= 6'd0;
            order_write <= 7'd0;
            order_read <= 7'd0;
        end else begin
            bank0_rows <= bank0_rows + {6'd0, bank0_write} - {6'd0, bank0_read};
            bank1_rows <= bank1_rows + {6'd0, bank1_write} - {6'd0, bank1_read};
            rows <= rows + {7'd0, write} - {7'd0, read_now};
            bank0_write_address <= bank0_write_address + {5'd0, bank0_write};
            bank1_write_address <= bank1_write_address + {5'd0, bank1_write};
            bank0_read_address <= bank0_read_address + {5'd0, bank0_read};
            bank1_read_address <= bank1_read_address + {5'd0, bank1_read};
            order_write <= order_write + {6'd0, write};
            order_read <= order_read + {6'd0, read_now};
        end
    end

    // Record the bank of every row written
    always @(posedge clk) begin
        if (write)
            order[order_write] <= write_bank;
    end

    // Keep the bank of the oldest stored row
    // With one row stored, the row that follows it is the one being written.
    always @(posedge clk) begin
        if (!rst_n)
            head_bank <= 1'b0;
        else if (read_now & (rows != 8'd1))
            head_bank <= order[order_read + 7'd1];
        else if ((read_now | (rows == 8'd0)) & write)
            head_bank <= write_bank;
    end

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
            held_bank <= head_bank;
    end

    // Steer each bank to the writer or the reader
    assign bank0_enable = bank0_write | bank0_read;
    assign bank1_enable = bank1_write | bank1_read;
    assign bank0_address = bank0_write ? bank0_write_address : bank0_read_address;
    assign bank1_address = bank1_write ? bank1_write_address : bank1_read_address;

    cbr_sram_64x256 u_bank0_low (
        .clk        (clk),
        .enable     (bank0_enable),
        .write      (bank0_write),
        .address    (bank0_address),
        .write_data (write_data[255:0]),
        .read_data  (bank0_row[255:0])
    );

    cbr_sram_64x256 u_bank0_high (
        .clk        (clk),
        .enable     (bank0_enable),
        .write      (bank0_write),
        .address    (bank0_address),
        .write_data (write_data[511:256]),
        .read_data  (bank0_row[511:256])
    );

    cbr_sram_64x256 u_bank1_low (
        .clk        (clk),
        .enable     (bank1_enable),
        .write      (bank1_write),
        .address    (bank1_address),
        .write_data (write_data[255:0]),
        .read_data  (bank1_row[255:0])
    );

    cbr_sram_64x256 u_bank1_high (
        .clk        (clk),
        .enable     (bank1_enable),
        .write      (bank1_write),
        .address    (bank1_address),
        .write_data (write_data[511:256]),
        .read_data  (bank1_row[511:256])
    );

    assign row = held_bank ? bank1_row : bank0_row;

    // Keep room for the row being written and the beat that may be accepted
    assign space = ({1'b0, rows} + {8'd0, write} + {8'd0, s_tready}) < 9'd128;

endmodule
