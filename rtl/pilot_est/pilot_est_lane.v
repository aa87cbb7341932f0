// One product lane, giving the hc rails of one chain at a time.
//
// A product takes two cycles. The sum's real rail is presented in a phase-0
// cycle and its imaginary rail in the phase-1 cycle after it, with the
// coefficient five cycles after the first. The first normalization rounds
// the real rail and then the imaginary rail, and two multipliers give re(f c)
// and im(f c) in successive cycles. The rails go into a small FIFO, and their
// magnitudes go to the caller, which finds the group's bit length from them and
// then reads the rails back through the final normalization.

module pilot_est_lane (
    input  wire               clk,
    input  wire               rst,

    input  wire               operand_valid,
    input  wire               operand_phase,
    input  wire [21:0]        operand_rail,
    input  wire [1:0]         operand_shift,
    input  wire [35:0]        operand_coefficient,

    output wire [35:0]        magnitude,

    input  wire               fifo_write,
    input  wire [4:0]         fifo_write_address,
    input  wire [4:0]         fifo_read_address,
    input  wire [5:0]         length,
    output wire signed [17:0] hc
);

    // Each lane takes its own copy of the operand, so the sequencer's signals
    // reach four registers rather than the whole lane.
    reg        input_valid, input_phase;
    reg [21:0] input_rail;
    reg [1:0]  input_shift;

    always @(posedge clk) begin
        input_phase <= operand_phase;
        input_rail <= operand_rail;
        input_shift <= operand_shift;
        if (rst)
            input_valid <= 1'b0;
        else
            input_valid <= operand_valid;
    end

    // Control delay line, index k is k + 1 cycles after the registered operand
    reg [3:0] valid_delay;
    reg [4:0] phase_delay;

    always @(posedge clk) begin
        phase_delay <= {phase_delay[3:0], input_phase};
        if (rst)
            valid_delay <= 4'd0;
        else
            valid_delay <= {valid_delay[2:0], input_valid};
    end

    // First normalization, sat18(rnd(sum, shift)) or the sum itself for shift 0,
    // one rail a cycle
    reg        [21:0] raw;
    reg        [1:0]  raw_shift;
    reg signed [18:0] shifted;
    reg               round;
    reg signed [17:0] rounded;
    wire [17:0] incremented = shifted[17:0] + {17'd0, round};

    // Rounding reaches +-2^17 only from these two values
    wire at_top = shifted == 19'sd131071 && round;
    wire at_bottom = shifted == -19'sd131072 && !round;

    always @(posedge clk) begin
        raw <= input_rail;
        raw_shift <= input_shift;
        case (raw_shift)
            2'd0:    begin shifted <= raw[18:0];  round <= 1'b0;   end
            2'd1:    begin shifted <= raw[19:1];  round <= raw[0]; end
            2'd2:    begin shifted <= raw[20:2];  round <= raw[1]; end
            default: begin shifted <= raw[21:3];  round <= raw[2]; end
        endcase
        if (at_top)
            rounded <= 18'sd131071;
        else if (at_bottom)
            rounded <= -18'sd131071;
        else
            rounded <= incremented;
    end

    // The real rail is back three cycles after the phase-0 cycle, the imaginary
    // rail and the coefficient four cycles after it
    wire real_back = valid_delay[2] && !phase_delay[2];
    wire both_back = valid_delay[3] && !phase_delay[3];

    // The rounded rails are symmetric, so -f_im always fits 18 bits and the
    // real part's subtraction can be taken by the multiplier.
    reg        [17:0] first_re;
    reg signed [17:0] factor_re, factor_im;
    reg        [35:0] coefficient;

    always @(posedge clk) begin
        if (real_back)
            first_re <= rounded;
        if (both_back) begin
            factor_re <= first_re;
            factor_im <= rounded;
            coefficient <= operand_coefficient;
        end
    end

    // Products, f_re c_re and -f_im c_im in phase 0, f_im c_re and f_re c_im in phase 1
    reg signed [17:0] multiplier_a, multiplier_b, multiplier_c, multiplier_d;
    reg signed [35:0] product_ac, product_bd;
    reg        [35:0] rail;

    always @(posedge clk) begin
        multiplier_a <= phase_delay[4] ? factor_im : factor_re;
        multiplier_b <= coefficient[35:18];
        multiplier_c <= phase_delay[4] ? factor_re : -factor_im;
        multiplier_d <= coefficient[17:0];
        product_ac <= multiplier_a * multiplier_b;
        product_bd <= multiplier_c * multiplier_d;
        rail <= product_ac + product_bd;
    end

    // Rail magnitude for the group's bit length
    assign magnitude = (rail ^ {36{rail[35]}}) + {35'd0, rail[35]};

    // Rails wait here until the group's bit length is known
    (* ram_style = "distributed", no_rw_check *)
    reg [35:0] fifo [0:31];

    always @(posedge clk)
        if (fifo_write)
            fifo[fifo_write_address] <= rail;

    wire [35:0] waiting = fifo[fifo_read_address];

    pilot_est_normalize final_normalize (
        .clk(clk),
        .value(waiting),
        .length(length),
        .result(hc)
    );

endmodule
