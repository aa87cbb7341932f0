// Self-checking testbench of fft_multiplier and the MULT18X18D model
`timescale 1ns/1ps

module tb_multiplier;

    localparam EXTREME_PAIRS = 25;
    localparam RANDOM_PAIRS  = 4000;
    localparam PAIRS         = EXTREME_PAIRS + RANDOM_PAIRS;
    localparam SHOWN         = 10;

    // BAD_CONFIG puts the direct block's output register on CLK1, which the
    // model must refuse at elaboration.
`ifdef BAD_CONFIG
    localparam DIRECT_OUTPUT_CLK = "CLK1";
`else
    localparam DIRECT_OUTPUT_CLK = "NONE";
`endif

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg  signed [17:0] a = 18'sd0;
    reg  signed [17:0] b = 18'sd0;
    wire signed [35:0] product;
    wire signed [35:0] direct_product;

    fft_multiplier dut (.clk(clk), .a(a), .b(b), .product(product));

    // Unregistered block on the same operands
    MULT18X18D #(
        .REG_INPUTA_CLK  ("NONE"),
        .REG_INPUTB_CLK  ("NONE"),
        .REG_PIPELINE_CLK("NONE"),
        .REG_OUTPUT_CLK  (DIRECT_OUTPUT_CLK),
        .RESETMODE       ("SYNC")
    ) direct (
        .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]),
        .A6(a[6]), .A7(a[7]), .A8(a[8]), .A9(a[9]), .A10(a[10]), .A11(a[11]),
        .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]), .A16(a[16]), .A17(a[17]),
        .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]),
        .B6(b[6]), .B7(b[7]), .B8(b[8]), .B9(b[9]), .B10(b[10]), .B11(b[11]),
        .B12(b[12]), .B13(b[13]), .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]),
        .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
        .CLK0(1'b0), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
        .CE0(1'b0), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
        .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
        .P0(direct_product[0]), .P1(direct_product[1]), .P2(direct_product[2]),
        .P3(direct_product[3]), .P4(direct_product[4]), .P5(direct_product[5]),
        .P6(direct_product[6]), .P7(direct_product[7]), .P8(direct_product[8]),
        .P9(direct_product[9]), .P10(direct_product[10]), .P11(direct_product[11]),
        .P12(direct_product[12]), .P13(direct_product[13]), .P14(direct_product[14]),
        .P15(direct_product[15]), .P16(direct_product[16]), .P17(direct_product[17]),
        .P18(direct_product[18]), .P19(direct_product[19]), .P20(direct_product[20]),
        .P21(direct_product[21]), .P22(direct_product[22]), .P23(direct_product[23]),
        .P24(direct_product[24]), .P25(direct_product[25]), .P26(direct_product[26]),
        .P27(direct_product[27]), .P28(direct_product[28]), .P29(direct_product[29]),
        .P30(direct_product[30]), .P31(direct_product[31]), .P32(direct_product[32]),
        .P33(direct_product[33]), .P34(direct_product[34]), .P35(direct_product[35])
    );

    reg signed [17:0] extremes [0:4];
    reg signed [35:0] expected [0:PAIRS-1];

    integer latency;
    integer seed = 1;
    integer cycle;
    integer pipelined_checks = 0;
    integer pipelined_errors = 0;
    integer direct_checks = 0;
    integer direct_errors = 0;

    initial begin
        // The checked latency can be moved to show that the check fails.
        if (!$value$plusargs("latency=%d", latency))
            latency = 2;

        extremes[0] = -18'sd131072;
        extremes[1] = 18'sd131071;
        extremes[2] = 18'sd0;
        extremes[3] = -18'sd1;
        extremes[4] = 18'sd1;

        @(posedge clk);
        #1;

        // One new pair per cycle, zeros while the pipeline drains
        for (cycle = 0; cycle < PAIRS + latency; cycle = cycle + 1) begin
            if (cycle < EXTREME_PAIRS) begin
                a = extremes[cycle / 5];
                b = extremes[cycle % 5];
            end else if (cycle < PAIRS) begin
                a = $random(seed);
                b = $random(seed);
            end else begin
                a = 18'sd0;
                b = 18'sd0;
            end
            if (cycle < PAIRS)
                expected[cycle] = a * b;
            #1;

            // Direct block, same cycle
            if (cycle < PAIRS) begin
                direct_checks = direct_checks + 1;
                if (direct_product !== expected[cycle]) begin
                    if (direct_errors < SHOWN)
                        $display("pair %0d: direct %0d * %0d gave %0d", cycle, a, b, direct_product);
                    direct_errors = direct_errors + 1;
                end
            end

            // Registered multiplier, pair from latency cycles ago
            if (cycle >= latency) begin
                pipelined_checks = pipelined_checks + 1;
                if (product !== expected[cycle - latency]) begin
                    if (pipelined_errors < SHOWN)
                        $display("cycle %0d: product %0d, expected %0d from pair %0d",
                                 cycle, product, expected[cycle - latency], cycle - latency);
                    pipelined_errors = pipelined_errors + 1;
                end
            end

            @(posedge clk);
            #1;
        end

        if (pipelined_errors == 0 && direct_errors == 0 && pipelined_checks == PAIRS && direct_checks == PAIRS)
            $display("PASS tb_multiplier: %0d pipelined and %0d direct products", pipelined_checks, direct_checks);
        else
            $display("FAIL tb_multiplier: %0d of %0d pipelined and %0d of %0d direct products wrong",
                     pipelined_errors, pipelined_checks, direct_errors, direct_checks);
        $finish;
    end

endmodule
