// Dual-port first-octant cos/sin table, every 2^STEP_BITS-th entry.
module fft_twiddle_rom #(
    parameter STEP_BITS = 0
) (
    input  wire        clk,
    // A subsampled table ignores the low index bits, which its users keep at zero.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [8:0]  index_a,
    input  wire [8:0]  index_b,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [35:0] value_a,
    output reg  [35:0] value_b
);

    `include "fft_twiddle_octant.vh"

    localparam ENTRIES = (256 >> STEP_BITS) + 1;
    localparam ADDRESS_BITS = 9 - STEP_BITS;

    wire [ADDRESS_BITS-1:0] address_a = index_a[8:STEP_BITS];
    wire [ADDRESS_BITS-1:0] address_b = index_b[8:STEP_BITS];

    function [35:0] entry;
        input [ADDRESS_BITS-1:0] address;
        begin
            entry = TWIDDLE_OCTANT[(36 << STEP_BITS) * address +: 36];
        end
    endfunction

    generate
        // The block table reads in one cycle and its users register the
        // entry. The logic table has both register stages inside.
        if (STEP_BITS == 0) begin : block_rom
            (* rom_style = "block" *)
            reg [35:0] entries [0:ENTRIES-1];
            integer i;

            initial
                for (i = 0; i < ENTRIES; i = i + 1)
                    entries[i] = TWIDDLE_OCTANT[36*i +: 36];

            always @(posedge clk) begin
                value_a <= entries[address_a];
                value_b <= entries[address_b];
            end
        end else begin : logic_rom
            reg [ADDRESS_BITS-1:0] read_a, read_b;

            always @(posedge clk) begin
                read_a <= address_a;
                read_b <= address_b;
                value_a <= entry(read_a);
                value_b <= entry(read_b);
            end
        end
    endgenerate

endmodule
