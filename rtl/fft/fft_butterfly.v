// Single-delay-feedback radix-2 butterfly for two interleaved chains, with a
// delay line of 2^(11-STAGE) slots. In the first half of each block the input
// fills the line while the line sends out the differences of the previous
// block. In the second half the stage adds the input to the stored sample,
// sends the sum on and stores the difference. Odd stages below 10 first turn
// the input by -j where the radix-2^2 pair needs it.
module fft_butterfly #(
    parameter STAGE = 0,
    parameter LABEL_BITS = 12,
    parameter OUT_LABEL_BITS = LABEL_BITS,
    parameter COMPLEMENT = 0
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire [3:0]            tag_scale,
    input  wire [3:0]            tag_transform,
    input  wire [3:0]            tag_inverse,
    input  wire                  in_valid,
    input  wire [LABEL_BITS-1:0] in_slot,
    // Label of the next cycle's input, read only by block RAM lines
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [10-STAGE:0]     read_slot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [1:0]            in_tag,
    input  wire signed [17:0]    in_re,
    input  wire signed [17:0]    in_im,
    output reg                   out_valid,
    output reg  [OUT_LABEL_BITS-1:0] out_slot,
    output wire [LABEL_BITS-1:0] ahead_slot,
    output reg  [1:0]            out_tag,
    output reg  signed [17:0]    out_re,
    output reg  signed [17:0]    out_im,
    output reg                   saturated,
    output reg                   saturated_inverse
);

    localparam DEPTH_BITS = 11 - STAGE;
    localparam DEPTH = 1 << DEPTH_BITS;
    localparam ROTATE = (STAGE % 2 == 1) && (STAGE < 10);
    localparam BLOCK_BIT = !ROTATE ? DEPTH_BITS : (DEPTH_BITS < 11) ? DEPTH_BITS + 1 : 11;

    // The slot label is the input slot that pushed the sample in, and the
    // stages before this one delay by 4096 - 2 * DEPTH slots. The stage's own
    // position therefore has the label's low bits and the block bit inverted.
    wire phase = in_slot[DEPTH_BITS];
    wire turn = ROTATE && !in_slot[BLOCK_BIT];

    // Capture. The line keeps a + s, where s is the block's scale bit, so
    // that both sums take their rounding from the stored operand. The input
    // is registered as it comes, and the adders select their operands from
    // the phase inside their carry cells. Under -j an odd stage swaps the
    // rails on the way in and holds the new imaginary rail inverted, which
    // leaves the carries to complete the negation.
    //
    // With COMPLEMENT the input arrives inverted, and the adders take it so.
    wire [35:0]        stored;
    wire               bias = tag_scale[in_tag];
    wire               swap = phase && turn;

    reg                valid_q;
    reg                counting;
    reg                phase_q;
    reg                scale_q;
    reg                upper_carry_im;
    reg                lower_carry_re, lower_carry_im;
    reg  [LABEL_BITS-1:0] slot_q;
    reg  [1:0]         tag_q;
    reg  [1:0]         held_tag;
    reg  signed [17:0] first_re, first_im;
    reg  signed [17:0] input_re, input_im;

    assign ahead_slot = slot_q;

    always @(posedge clk) begin
        first_re <= stored[35:18];
        first_im <= stored[17:0];
        input_re <= swap ? in_im : in_re;
        input_im <= swap ? ~in_re : in_im;
        upper_carry_im <= swap;
        lower_carry_re <= phase || bias;
        lower_carry_im <= phase ? !swap : bias;
        scale_q <= phase && bias;
        phase_q <= phase;
        slot_q <= in_slot;
        tag_q <= in_tag;
        if (rst) begin
            valid_q <= 1'b0;
            counting <= 1'b0;
        end else begin
            valid_q <= in_valid;
            counting <= in_valid && phase && tag_transform[in_tag];
        end
    end

    // Butterfly. With e the true input, the upper sum is first + e in the
    // second half and first in the first. The lower sum is first - e in the
    // second half and e + s in the first. The cell functions are indexed by
    // {c, b, a}, which is (phase, input, first) in the upper cells and
    // (first, phase, input) in the lower ones. A lower cell generates
    // e ^ phase, which is its operand value wherever it does not propagate.
    function [7:0] upper_propagate;
        input invert;
        integer i;
        reg e;
        begin
            for (i = 0; i < 8; i = i + 1) begin
                e = i[1] ^ invert;
                upper_propagate[i] = i[0] ^ (i[2] & e);
            end
        end
    endfunction

    function [7:0] lower_propagate;
        input invert;
        integer i;
        reg e;
        begin
            for (i = 0; i < 8; i = i + 1) begin
                e = i[0] ^ invert;
                lower_propagate[i] = i[1] ? i[2] ^ !e : e;
            end
        end
    endfunction

    function [3:0] lower_generate;
        input invert;
        integer i;
        begin
            for (i = 0; i < 4; i = i + 1)
                lower_generate[i] = i[0] ^ invert ^ i[1];
        end
    endfunction

    localparam [7:0] UPPER_PROPAGATE = upper_propagate(COMPLEMENT != 0);
    localparam [7:0] LOWER_PROPAGATE = lower_propagate(COMPLEMENT != 0);
    localparam [3:0] LOWER_GENERATE = lower_generate(COMPLEMENT != 0);

    wire [17:0] phase_bits = {18{phase_q}};
    wire [18:0] upper_sum_re, upper_sum_im, lower_sum_re, lower_sum_im;

    fft_adder #(.PROPAGATE(UPPER_PROPAGATE), .GENERATE(4'b1010)) upper_adder_re (
        .a(first_re), .b(input_re), .c(phase_bits), .carry(1'b0), .sum(upper_sum_re)
    );

    fft_adder #(.PROPAGATE(UPPER_PROPAGATE), .GENERATE(4'b1010)) upper_adder_im (
        .a(first_im), .b(input_im), .c(phase_bits), .carry(upper_carry_im), .sum(upper_sum_im)
    );

    fft_adder #(.PROPAGATE(LOWER_PROPAGATE), .GENERATE(LOWER_GENERATE)) lower_adder_re (
        .a(input_re), .b(phase_bits), .c(first_re), .carry(lower_carry_re), .sum(lower_sum_re)
    );

    fft_adder #(.PROPAGATE(LOWER_PROPAGATE), .GENERATE(LOWER_GENERATE)) lower_adder_im (
        .a(input_im), .b(phase_bits), .c(first_im), .carry(lower_carry_im), .sum(lower_sum_im)
    );

    // A stored a + s of +2^17 is held as the code 18'h20000, which is free
    // because the rails are symmetric. It only occurs in scaled blocks, where
    // nothing saturates, so flipping the sign of the scaled result repairs it.
    wire special_re = scale_q && first_re == 18'h20000;
    wire special_im = scale_q && first_im == 18'h20000;

    // Overflow above, below and exactly at -2^17. The last case only needs
    // bit 0 set, so the resets of the other bits skip the wide zero test.
    function [2:0] overflow;
        input [18:0] sum;
        input        scale;
        begin
            overflow[2] = !scale && !sum[18] && sum[17];
            overflow[1] = !scale && sum[18] && !sum[17];
            overflow[0] = !scale && sum[18] && sum[17] && sum[16:0] == 17'd0;
        end
    endfunction

    function [17:0] pick;
        input [18:0] sum;
        input        scale;
        begin
            pick = scale ? sum[18:1] : sum[17:0];
        end
    endfunction

    function [17:0] clip;
        input [17:0] value;
        input [2:0]  over;
        begin
            clip = over[2] ? 18'h1ffff : over[1] ? 18'h20001 : {value[17:1], value[0] | over[0]};
        end
    endfunction

    wire [2:0]  upper_over_re = overflow(upper_sum_re, scale_q);
    wire [2:0]  upper_over_im = overflow(upper_sum_im, scale_q);
    wire [2:0]  lower_over_re = phase_q ? overflow(lower_sum_re, scale_q) : 3'd0;
    wire [2:0]  lower_over_im = phase_q ? overflow(lower_sum_im, scale_q) : 3'd0;
    wire [17:0] upper_re = pick(upper_sum_re, scale_q) ^ {special_re, 17'd0};
    wire [17:0] upper_im = pick(upper_sum_im, scale_q) ^ {special_im, 17'd0};
    wire [17:0] lower_re = pick(lower_sum_re, scale_q) ^ {special_re, 17'd0};
    wire [17:0] lower_im = pick(lower_sum_im, scale_q) ^ {special_im, 17'd0};

    // Saturation goes through the register resets, which leaves a 4-input
    // LUT per bit. Scaled sums never saturate.
    always @(posedge clk) begin
        out_re[17] <= upper_over_re[2] ? 1'b0 : (upper_over_re[1] | upper_re[17]);
        out_re[16:1] <= upper_over_re[1] ? 16'd0 : (upper_re[16:1] | {16{upper_over_re[2]}});
        out_re[0] <= upper_re[0] | (|upper_over_re);
        out_im[17] <= upper_over_im[2] ? 1'b0 : (upper_over_im[1] | upper_im[17]);
        out_im[16:1] <= upper_over_im[1] ? 16'd0 : (upper_im[16:1] | {16{upper_over_im[2]}});
        out_im[0] <= upper_im[0] | (|upper_over_im);
        saturated_inverse <= tag_inverse[tag_q];
        out_slot <= slot_q[OUT_LABEL_BITS-1:0];
        out_tag <= phase_q ? tag_q : held_tag;
        if (rst) begin
            out_valid <= 1'b0;
            held_tag <= 2'd3;
            saturated <= 1'b0;
        end else begin
            saturated <= counting && |{upper_over_re, upper_over_im, lower_over_re, lower_over_im};
            out_valid <= valid_q;
            if (valid_q && phase_q)
                held_tag <= tag_q;
        end
    end

    // Delay line
    generate
        if (DEPTH >= 16) begin : line
            // The write lands two cycles after its sample, which is safe
            // because an address is read again only DEPTH slots later.
            reg                  write_enable;
            reg [DEPTH_BITS-1:0] write_address;
            reg [35:0]           write_data;

            always @(posedge clk) begin
                write_enable <= valid_q && !rst;
                write_address <= slot_q[DEPTH_BITS-1:0];
                write_data[35] <= lower_over_re[2] ? 1'b0 : (lower_over_re[1] | lower_re[17]);
                write_data[34:19] <= lower_over_re[1] ? 16'd0 : (lower_re[16:1] | {16{lower_over_re[2]}});
                write_data[18] <= lower_re[0] | (|lower_over_re);
                write_data[17] <= lower_over_im[2] ? 1'b0 : (lower_over_im[1] | lower_im[17]);
                write_data[16:1] <= lower_over_im[1] ? 16'd0 : (lower_im[16:1] | {16{lower_over_im[2]}});
                write_data[0] <= lower_im[0] | (|lower_over_im);
            end

            if (DEPTH >= 32) begin : block_ram
                // The block RAM read is registered, so it takes the label that
                // the input will carry in the next cycle. That label holds
                // in idle cycles, so the read always meets its sample.
                (* no_rw_check, ram_style = "block" *)
                reg [35:0] memory [0:DEPTH-1];
                reg [35:0] read_data;

                always @(posedge clk) begin
                    if (write_enable)
                        memory[write_address] <= write_data;
                    read_data <= memory[read_slot];
                end

                assign stored = read_data;
            end else begin : distributed_ram
                (* no_rw_check, ram_style = "distributed" *)
                reg [35:0] memory [0:DEPTH-1];

                always @(posedge clk)
                    if (write_enable)
                        memory[write_address] <= write_data;

                assign stored = memory[in_slot[DEPTH_BITS-1:0]];
            end
        end else begin : registers
            // Short lines are written straight from the butterfly, because a
            // two-slot line reads an entry back two cycles after writing it.
            reg [35:0] memory [0:DEPTH-1];

            always @(posedge clk)
                if (valid_q)
                    memory[slot_q[DEPTH_BITS-1:0]] <= {clip(lower_re, lower_over_re), clip(lower_im, lower_over_im)};

            assign stored = memory[in_slot[DEPTH_BITS-1:0]];
        end
    endgenerate

endmodule
