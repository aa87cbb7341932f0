// Serial sat18(rnd(value, shift)) of both rails with overflow flags, for the solver

module pilot_est_round (
    input  wire               clk,
    input  wire               rst,
    input  wire               start,
    input  wire signed [36:0] value_re,
    input  wire signed [36:0] value_im,
    input  wire signed [6:0]  shift,
    output reg                done,
    output wire signed [17:0] result_re,
    output wire signed [17:0] result_im,
    output wire               overflow_re,
    output wire               overflow_im
);

    // A right shift by s is s - 1 floor steps and a final round, a left shift
    // is exact and only has to stay inside 18 bits. Steps are of eight or one.
    // Every operand fits 37 bits, and a bit lost off the top of a left shift
    // means an overflow in any width, so 37 bits give the same results as 40.
    localparam IDLE = 2'd0, RIGHT = 2'd1, LEFT = 2'd2, FINISH = 2'd3;

    reg  [1:0] state;
    reg  [5:0] count;
    reg        right;

    wire step_eight = count >= 6'd8;
    wire step_one = count != 6'd0;

    always @(posedge clk) begin
        done <= 1'b0;
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:
                    if (start) begin
                        right <= shift > 7'sd0;
                        if (shift > 7'sd0) begin
                            count <= shift[5:0] - 6'd1;
                            state <= RIGHT;
                        end else begin
                            count <= 6'd0 - shift[5:0];
                            state <= LEFT;
                        end
                    end
                RIGHT, LEFT:
                    if (step_eight)
                        count <= count - 6'd8;
                    else if (step_one)
                        count <= count - 6'd1;
                    else
                        state <= FINISH;
                default: begin
                    state <= IDLE;
                    done <= 1'b1;
                end
            endcase
        end
    end

    wire load = state == IDLE && start;
    wire shift_right = state == RIGHT && step_one;
    wire shift_left = state == LEFT && step_one;
    wire finish = state == FINISH;

    pilot_est_round_rail rail_re (
        .clk(clk), .load(load), .value(value_re), .shift_right(shift_right), .shift_left(shift_left),
        .step_eight(step_eight), .finish(finish), .right(right), .result(result_re), .overflow(overflow_re)
    );

    pilot_est_round_rail rail_im (
        .clk(clk), .load(load), .value(value_im), .shift_right(shift_right), .shift_left(shift_left),
        .step_eight(step_eight), .finish(finish), .right(right), .result(result_im), .overflow(overflow_im)
    );

endmodule
