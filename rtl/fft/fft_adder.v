// A 19-bit sum on ten CCU2C cells whose LUTs form the operands as well.
// Yosys fills carry cells with a plain sum only, which leaves every operand
// multiplexer in a LUT of its own. The D inputs are tied high, so the
// propagate function has three inputs and the low nibble of INIT holds the
// generate term, which a bit passes on wherever it does not propagate.
// Outside synthesis the same INIT values are evaluated bit by bit.
module fft_adder #(
    // Propagate over {c, b, a} and generate over {b, a}
    parameter [7:0] PROPAGATE = 8'h00,
    parameter [3:0] GENERATE = 4'h0
) (
    input  wire [17:0] a,
    input  wire [17:0] b,
    input  wire [17:0] c,
    input  wire        carry,
    output wire [18:0] sum
);

    localparam [15:0] INIT = {PROPAGATE, 4'h0, GENERATE};

    // Position 0 only launches the carry, and position 19 repeats bit 17
    // of the operands as their sign.
    wire [19:0] pin_a = {a[17], a, carry};
    wire [19:0] pin_b = {b[17], b, 1'b0};
    wire [19:0] pin_c = {c[17], c, 1'b0};
    // The sum bit of position 0 is left open
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] total;
    /* verilator lint_on UNUSEDSIGNAL */

    assign sum = total[19:1];

`ifdef SYNTHESIS
    localparam [15:0] LAUNCH = 16'h000a;

    wire [10:0] chain;

    assign chain[0] = 1'b0;

    genvar cell;
    generate
        for (cell = 0; cell < 10; cell = cell + 1) begin : cells
            CCU2C #(
                .INIT0(cell == 0 ? LAUNCH : INIT),
                .INIT1(INIT),
                .INJECT1_0("NO"),
                .INJECT1_1("NO")
            ) slice (
                .CIN(chain[cell]),
                .A0(pin_a[2 * cell]), .B0(pin_b[2 * cell]), .C0(pin_c[2 * cell]), .D0(1'b1),
                .A1(pin_a[2 * cell + 1]), .B1(pin_b[2 * cell + 1]), .C1(pin_c[2 * cell + 1]), .D1(1'b1),
                .S0(total[2 * cell]), .S1(total[2 * cell + 1]),
                .COUT(chain[cell + 1])
            );
        end
    endgenerate
`else
    reg [19:0] bits;
    reg        ripple;
    reg        propagate;
    integer    k;

    always @* begin
        bits[0] = 1'b0;
        ripple = carry;
        for (k = 1; k < 20; k = k + 1) begin
            propagate = INIT[{1'b1, pin_c[k], pin_b[k], pin_a[k]}];
            bits[k] = propagate ^ ripple;
            ripple = propagate ? ripple : INIT[{2'b00, pin_b[k], pin_a[k]}];
        end
    end

    assign total = bits;
`endif

endmodule
