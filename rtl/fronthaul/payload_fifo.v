// Payload FIFO from rgmii_rxc to clk_core, 1,024 entries of 36 bits with Gray-coded pointers
//
// Both pointers sit outside the domain resets and take their zero from the
// configuration, because a reset of either side alone must not lose or
// replay entries. The write side reports its free entries from the
// synchronized read pointer three cycles late, so it can only under-report
// free space by what the reader has taken since, and over-report by at most
// the writer's own last two entries. The read side keeps the RAM output and
// the oldest entry in two registers and drops the entry on take.

module payload_fifo (
    input  wire        write_clock,
    input  wire        write,
    input  wire [35:0] write_entry,
    output wire [10:0] free,

    input  wire        read_clock,
    input  wire        read_enable,
    output reg         read_valid,
    output reg  [35:0] read_entry,
    input  wire        take
);

    reg [35:0] memory [0:1023];

    // verilator lint_off PROCASSINIT
    reg [10:0] write_pointer = 11'd0;
    reg [10:0] write_gray = 11'd0;
    reg [10:0] read_pointer = 11'd0;
    reg [10:0] read_gray = 11'd0;
    initial read_valid = 1'b0;
    // verilator lint_on PROCASSINIT

    function [10:0] to_gray;
        input [10:0] value;
        to_gray = value ^ {1'b0, value[10:1]};
    endfunction

    function [10:0] from_gray;
        input [10:0] value;
        integer      k;
        begin
            from_gray[10] = value[10];
            for (k = 9; k >= 0; k = k - 1)
                from_gray[k] = from_gray[k + 1] ^ value[k];
        end
    endfunction

    // write side
    wire [10:0] read_gray_seen;
    reg  [10:0] read_seen;
    reg  [10:0] free_count;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1) begin : read_sync
            sync_bit synchronizer (.clock(write_clock), .d(read_gray[bit_index]), .q(read_gray_seen[bit_index]));
        end
    endgenerate

    assign free = free_count;

    // verilator lint_off PROCASSINIT
    initial read_seen = 11'd0;
    initial free_count = 11'd1024;
    // verilator lint_on PROCASSINIT

    // The synchronized Gray code is held once more before it is decoded, so
    // the route from the synchronizer and the decode take a cycle each.
    reg [10:0] read_gray_held;

    // verilator lint_off PROCASSINIT
    initial read_gray_held = 11'd0;
    // verilator lint_on PROCASSINIT

    always @(posedge write_clock) begin
        read_gray_held <= read_gray_seen;
        read_seen <= from_gray(read_gray_held);
        free_count <= 11'd1024 - (write_pointer - read_seen);
    end

    always @(posedge write_clock)
        if (write) begin
            memory[write_pointer[9:0]] <= write_entry;
            write_pointer <= write_pointer + 11'd1;
            write_gray <= to_gray(write_pointer + 11'd1);
        end

    // read side
    wire [10:0] write_gray_seen;
    reg  [10:0] write_seen;
    reg         stage_valid;
    reg  [35:0] stage_entry;

    // verilator lint_off PROCASSINIT
    initial write_seen = 11'd0;
    initial stage_valid = 1'b0;
    // verilator lint_on PROCASSINIT

    always @(posedge read_clock)
        write_seen <= from_gray(write_gray_seen);

    generate
        for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1) begin : write_sync
            sync_bit synchronizer (.clock(read_clock), .d(write_gray[bit_index]), .q(write_gray_seen[bit_index]));
        end
    endgenerate

    // The RAM output register is the first stage and read_entry the second.
    wire available = write_seen != read_pointer;
    wire move = stage_valid && (!read_valid || take);
    wire fetch = read_enable && available && (!stage_valid || move);

    always @(posedge read_clock) begin
        if (fetch)
            stage_entry <= memory[read_pointer[9:0]];

        if (fetch) begin
            stage_valid <= 1'b1;
            read_pointer <= read_pointer + 11'd1;
            read_gray <= to_gray(read_pointer + 11'd1);
        end else if (move) begin
            stage_valid <= 1'b0;
        end

        if (move) begin
            read_entry <= stage_entry;
            read_valid <= 1'b1;
        end else if (take) begin
            read_valid <= 1'b0;
        end
    end

endmodule
