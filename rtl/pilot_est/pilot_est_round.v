// Serial sat18(rnd(value, shift)) with an overflow flag, for the solver

module pilot_est_round (
    input  wire               clk,
    input  wire               rst,
    input  wire               start,
    input  wire signed [39:0] value,
    input  wire signed [6:0]  shift,
    output reg                done,
    output reg  signed [17:0] result,
    output reg                overflow
);

    // A right shift by s is s - 1 floor steps and a final round, a left shift
    // is exact and only has to stay inside 18 bits. Steps are of eight or one.
    localparam IDLE = 2'd0, RIGHT = 2'd1, LEFT = 2'd2, FINISH = 2'd3;

    reg  [1:0]         state;
    reg  signed [39:0] work;
    reg  [5:0]         count;
    reg                right, lost, negative;

    // (work + 1) >> 1 leaves +-131071 exactly when work >= 2^18 - 1 or
    // work <= -2^18. Inside that range it is (work >> 1) plus bit 0, and only
    // the low 19 bits of work matter.
    wire [17:0] rounded = work[18:1] + {17'd0, work[0]};
    wire        fits_high = work[39:17] == {23{1'b0}} || work[39:17] == {23{1'b1}};
    wire        round_high = work[39] ? (work[39:18] != {22{1'b1}} || work[17:0] == 18'd0)
                                      : (work[39:18] != {22{1'b0}} || work[17:0] == {18{1'b1}});

    always @(posedge clk) begin
        done <= 1'b0;
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:
                    if (start) begin
                        work <= value;
                        lost <= 1'b0;
                        negative <= value[39];
                        right <= shift > 7'sd0;
                        if (shift > 7'sd0) begin
                            count <= shift[5:0] - 6'd1;
                            state <= RIGHT;
                        end else begin
                            count <= 6'd0 - shift[5:0];
                            state <= LEFT;
                        end
                    end
                RIGHT:
                    if (count >= 6'd8) begin
                        work <= work >>> 8;
                        count <= count - 6'd8;
                    end else if (count != 6'd0) begin
                        work <= work >>> 1;
                        count <= count - 6'd1;
                    end else
                        state <= FINISH;
                LEFT:
                    if (count >= 6'd8) begin
                        lost <= lost || (work[39:31] != {9{work[39]}});
                        work <= work <<< 8;
                        count <= count - 6'd8;
                    end else if (count != 6'd0) begin
                        lost <= lost || (work[39] != work[38]);
                        work <= work <<< 1;
                        count <= count - 6'd1;
                    end else
                        state <= FINISH;
                default: begin
                    state <= IDLE;
                    done <= 1'b1;
                    if (right) begin
                        overflow <= round_high;
                        result <= round_high ? (work[39] ? -18'sd131071 : 18'sd131071) : rounded;
                    end else begin
                        overflow <= lost || !fits_high || work == -40'sd131072;
                        result <= (lost || !fits_high || work == -40'sd131072)
                                  ? (negative ? -18'sd131071 : 18'sd131071) : work[17:0];
                    end
                end
            endcase
        end
    end

endmodule
