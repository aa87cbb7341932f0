// Host SPI slave, mode 0, oversampled in clk_sys
//
// The three host pins pass through two-flop synchronizers and the SPI clock
// edges are found in clk_sys, so host_sclk must stay at or below 10 MHz. A
// read is requested from the register bank after the 24th bit and its data
// leaves on host_miso from the falling edge after the 32nd bit. A write is
// handed over when host_cs_n rises after at least 56 bits.

module host_spi (
    input  wire        clk_sys,
    input  wire        rst_sys,

    input  wire        host_sclk,
    input  wire        host_cs_n,
    input  wire        host_mosi,
    output reg         host_miso,

    output reg         write_valid,
    output wire [13:0] write_address,
    output wire [31:0] write_data,
    output reg         read_valid,
    output reg  [13:0] read_address,
    output wire [13:0] address_next,
    input  wire        read_done,
    input  wire [31:0] read_data,
    output reg         transfer_error
);

    localparam [7:0] COMMAND_WRITE = 8'h00;
    localparam [7:0] COMMAND_READ  = 8'h80;

    // host_miso drives a pin before clk_sys runs, so it takes its idle level
    // from the configuration as well as from the reset.
    // verilator lint_off PROCASSINIT
    initial host_miso = 1'b0;
    // verilator lint_on PROCASSINIT

    // pin synchronizers
    wire sclk;
    wire cs_n;
    wire mosi;

    sync_bit sync_sclk (.clock(clk_sys), .d(host_sclk), .q(sclk));
    sync_bit #(.INIT(1'b1)) sync_cs_n (.clock(clk_sys), .d(host_cs_n), .q(cs_n));
    sync_bit sync_mosi (.clock(clk_sys), .d(host_mosi), .q(mosi));

    reg  sclk_last;
    wire sclk_rise = sclk && !sclk_last;
    wire sclk_fall = !sclk && sclk_last;

    // transfer framing
    // A transfer counts only if host_cs_n was seen high since the reset, so
    // one already under way when the reset ends is ignored until it rises.
    reg        armed;
    reg        active;
    reg  [6:0] bits;
    reg        is_read;
    reg        is_write;
    reg [47:0] shift;
    reg        read_pending;
    reg        read_loaded;

    wire selected = !cs_n && (active || armed);

    always @(posedge clk_sys)
        if (rst_sys) begin
            sclk_last <= 1'b0;
            armed <= 1'b0;
            active <= 1'b0;
            bits <= 7'd0;
            is_read <= 1'b0;
            is_write <= 1'b0;
            write_valid <= 1'b0;
            read_valid <= 1'b0;
            transfer_error <= 1'b0;
            read_pending <= 1'b0;
            read_loaded <= 1'b0;
            host_miso <= 1'b0;
        end else begin
            sclk_last <= sclk;
            write_valid <= 1'b0;
            read_valid <= 1'b0;
            transfer_error <= 1'b0;

            // end of transfer
            if (cs_n) begin
                armed <= 1'b1;
                active <= 1'b0;
                read_pending <= 1'b0;
                host_miso <= 1'b0;
                if (active) begin
                    if (is_write && bits >= 7'd56)
                        write_valid <= 1'b1;
                    else if (!(is_read && bits >= 7'd64))
                        transfer_error <= 1'b1;
                end
            end else if (armed) begin
                armed <= 1'b0;
                active <= 1'b1;
                bits <= 7'd0;
                is_read <= 1'b0;
                is_write <= 1'b0;
                read_loaded <= 1'b0;
            end

            // bits in
            if (selected && sclk_rise) begin
                if (bits != 7'd127)
                    bits <= bits + 7'd1;
                if (bits == 7'd7) begin
                    is_read <= {shift[6:0], mosi} == COMMAND_READ;
                    is_write <= {shift[6:0], mosi} == COMMAND_WRITE;
                end
                if (bits == 7'd23 && is_read) begin
                    read_valid <= 1'b1;
                    read_address <= shift[14:1];
                    read_pending <= 1'b1;
                end
            end

            // read data
            if (read_pending && read_done) begin
                read_pending <= 1'b0;
                read_loaded <= 1'b1;
            end

            // bits out
            if (selected && sclk_fall && is_read) begin
                if (bits == 7'd32) begin
                    host_miso <= read_loaded && shift[31];
                    read_pending <= 1'b0;
                    if (!read_loaded)
                        transfer_error <= 1'b1;
                end else if (bits > 7'd32 && bits < 7'd64) begin
                    host_miso <= shift[31];
                end else begin
                    host_miso <= 1'b0;
                end
            end
        end

    // datapath
    // A read stops taking host_mosi after its address, and the read word
    // waits in the low half of shift, which moves out from bit 32 on. A write
    // is taken from shift itself, which stands still while host_cs_n is high.
    assign write_address = shift[47:34];
    assign address_next = shift[14:1];
    assign write_data = shift[31:0];

    // The bit count moves only at a rising host_sclk edge, at least six
    // cycles before the next edge, so its compares are registered.
    reg  taking;
    reg  sending;
    reg  sending_first;

    always @(posedge clk_sys) begin
        taking <= bits < 7'd56 && !(is_read && bits >= 7'd24);
        sending <= is_read && bits >= 7'd32;
        sending_first <= bits == 7'd32;
    end

    wire shift_in = selected && sclk_rise && taking;
    wire shift_out = selected && sclk_fall && sending;
    wire clear_out = shift_out && sending_first && !read_loaded;

    always @(posedge clk_sys)
        if (clear_out)
            shift[31:0] <= 32'd0;
        else if (shift_in || shift_out)
            shift <= {shift[46:0], shift_in && mosi};
        else if (read_pending && read_done)
            shift[31:0] <= read_data;

endmodule
