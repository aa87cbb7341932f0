// One complex MAC of the product unit, V times y
module engine_product_mac #(
    parameter OFF_SHIFT = 1
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        valid,
    input  wire        w_mode,
    input  wire        first,
    input  wire        last,
    input  wire        doubled,
    input  wire [1:0]  index,
    input  wire [1:0]  pair,
    input  wire [35:0] v,
    input  wire [35:0] y,
    output reg  signed [39:0] acc_re,
    output reg  signed [39:0] acc_im,
    output reg         done,
    output reg         done_w,
    output reg  [1:0]  done_index,
    output reg  [1:0]  done_pair
);

    // the caller registers v, in step with the y register here
    wire signed [17:0] vr = v[35:18];
    wire signed [17:0] vi = v[17:0];
    reg  signed [17:0] yr, yi;
    reg  signed [35:0] p0, p1, p2, p3;
    reg  [1:0] index_1, index_2, pair_1, pair_2;
    reg        valid_1, valid_2, w_1, w_2, first_1, first_2, last_1, last_2, double_1, double_2;

    // V y only; the caller stores B conjugated, so V conj(B) needs no sign selection here
    wire signed [39:0] sum_re = $signed({{4{p0[35]}}, p0}) - $signed({{4{p1[35]}}, p1});
    wire signed [39:0] sum_im = $signed({{4{p2[35]}}, p2}) + $signed({{4{p3[35]}}, p3});

    // The term goes into the accumulator without a register of its own, so the caller
    // decodes its phases a cycle later than with a term register.
    wire signed [39:0] term_re = double_2 ? sum_re <<< OFF_SHIFT : sum_re;
    wire signed [39:0] term_im = double_2 ? sum_im <<< OFF_SHIFT : sum_im;

    always @(posedge clk) begin
        yr <= y[35:18];
        yi <= y[17:0];
        valid_1 <= valid && !rst;
        w_1 <= w_mode;
        first_1 <= first;
        last_1 <= last;
        double_1 <= doubled;
        index_1 <= index;
        pair_1 <= pair;

        p0 <= vr * yr;
        p1 <= vi * yi;
        p2 <= vr * yi;
        p3 <= vi * yr;
        valid_2 <= valid_1 && !rst;
        w_2 <= w_1;
        first_2 <= first_1;
        last_2 <= last_1;
        double_2 <= double_1;
        index_2 <= index_1;
        pair_2 <= pair_1;

        if (valid_2) begin
            acc_re <= first_2 ? term_re : acc_re + term_re;
            acc_im <= first_2 ? term_im : acc_im + term_im;
        end
        done <= valid_2 && last_2 && !rst;
        done_w <= w_2;
        done_index <= index_2;
        done_pair <= pair_2;
    end

endmodule
