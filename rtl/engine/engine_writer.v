// Writer of one weight engine lane: group exponent, rounding of W and the store writes
module engine_writer (
    input  wire        clk,
    input  wire        rst,
    input  wire [6:0]  cycle,
    input  wire        active,
    input  wire        parity,
    input  wire        bank,
    input  wire [6:0]  group,
    input  wire [3:0]  user_mask,
    input  wire [35:0] column_peak0,
    input  wire [35:0] column_peak1,
    input  wire [35:0] column_peak2,
    input  wire [35:0] column_peak3,
    input  wire [5:0]  column_length0,
    input  wire [5:0]  column_length1,
    input  wire [5:0]  column_length2,
    input  wire [5:0]  column_length3,
    input  wire [11:0] column_shift,
    input  wire [6:0]  s_g,
    input  wire [7:0]  e_h,
    input  wire [5:0]  e_min,
    input  wire [3:0]  kill,
    input  wire        empty,
    input  wire [7:0]  saturated,

    output reg  [5:0]  wtemp_rd_addr,
    input  wire [71:0] wtemp_rd_data,

    output reg         w_we,
    output wire [12:0] w_addr,
    output reg  [35:0] w_data,
    output reg         x_we,
    output wire [7:0]  x_addr,
    output wire [15:0] x_data,
    output reg         toggle,

    output reg         report,
    output wire [3:0]  report_floored,
    output wire        report_empty,
    output wire [7:0]  report_saturated
);

    `include "engine_microcode.vh"

    localparam ENTRY_READ = 7'd9;
    localparam ENTRY_ROUND = 7'd11;
    localparam STATUS_WRITE = 7'd80;

    function [2:0] shift_of;
        input [1:0]  user;
        input [11:0] shifts;
        begin
            shift_of = shifts[3 * user +: 3];
        end
    endfunction

    // exponent of the group from the shifted column peaks; the lengths come straight from the
    // product unit and hold only in cycle 0
    reg [6:0] length0, length1, length2, length3;
    reg [6:0] longest_01, longest_23;
    reg [6:0] try_shift;
    reg       zero;

    always @(posedge clk) begin
        if (cycle == 7'd0) begin
            length0 <= {1'b0, column_length0} + {4'd0, column_shift[2:0]};
            length1 <= {1'b0, column_length1} + {4'd0, column_shift[5:3]};
            length2 <= {1'b0, column_length2} + {4'd0, column_shift[8:6]};
            length3 <= {1'b0, column_length3} + {4'd0, column_shift[11:9]};
            zero <= (column_length0 | column_length1 | column_length2 | column_length3) == 6'd0;
        end
        if (cycle == 7'd1) begin
            longest_01 <= (length0 > length1) ? length0 : length1;
            longest_23 <= (length2 > length3) ? length2 : length3;
        end
        if (cycle == 7'd2)
            try_shift <= ((longest_01 > longest_23) ? longest_01 : longest_23) - 7'd17;
    end

    // one rail: the four peaks in cycles 3 to 6 to catch a carry into 2^17, then re and im
    // of every entry on consecutive cycles from 11
    wire       checking = cycle >= 7'd3 && cycle < 7'd7;
    wire [1:0] check_user = cycle[1:0] - 2'd3;
    wire [2:0] round_index = cycle[2:0] - ENTRY_ROUND[2:0];
    wire [1:0] entry_user = round_index[2:1];
    wire       imaginary = round_index[0];
    reg  [35:0] round_value;
    reg  [6:0]  w_shift;

    always @* begin
        if (checking)
            case (check_user)
                2'd0: round_value = column_peak0;
                2'd1: round_value = column_peak1;
                2'd2: round_value = column_peak2;
                default: round_value = column_peak3;
            endcase
        else
            round_value = imaginary ? wtemp_rd_data[35:0] : wtemp_rd_data[71:36];
    end

    wire [6:0] base = checking ? try_shift : w_shift;
    wire signed [7:0] round_shift = {base[6], base}
                                    - {5'd0, shift_of(checking ? check_user : entry_user, column_shift)};
    wire signed [17:0] rounded;
    wire        clipped;

    engine_round #(.IN(36), .OUT(18), .LEFT(0), .RIGHT(26), .CLIP(0), .INPUT_REG(1)) round_rail (
        .clk(clk), .value(round_value), .shift(round_shift), .result(rounded),
        .clipped(clipped));

    // a peak that rounds to 2^17 clips, and the shift grows by one; never below W_SHIFT_MIN
    reg        carry;
    wire [6:0] final_shift = try_shift + {6'd0, carry | clipped};

    always @(posedge clk) begin
        if (cycle == 7'd5)
            carry <= 1'b0;
        else if (cycle >= 7'd6 && cycle < 7'd9 && clipped)
            carry <= 1'b1;
        if (cycle == 7'd9)
            w_shift <= ($signed(final_shift) < W_SHIFT_MIN) ? W_SHIFT_MIN[6:0] : final_shift;
    end

    // exponent of W and the status word
    wire signed [9:0] half_g = ($signed({{3{s_g[6]}}, s_g}) + 10'sd18) >>> 1;
    reg  signed [9:0] e_base;

    always @(posedge clk)
        if (cycle == 7'd1)
            e_base <= -10'sd28 - $signed({{4{e_min[5]}}, e_min}) - half_g - $signed({{2{e_h[7]}}, e_h});

    wire signed [9:0] e_w = $signed({{3{w_shift[6]}}, w_shift}) + e_base;
    wire [3:0] floored = kill & user_mask & {4{!empty}};

    // Entry n enters the rounding unit in cycles 11 + 2n (re) and 12 + 2n (im). Its word is
    // addressed from cycle 9 + 2n, so that it stays on the RAM output for both cycles.
    wire       reading = active && cycle >= ENTRY_READ && cycle < ENTRY_READ + 7'd64 && cycle[0];
    wire [4:0] read_pair = cycle[5:1] - 5'd5 + {4'd0, cycle[0]};
    reg  [17:0] held_re;
    reg  [5:0] pending;

    always @(posedge clk) begin
        wtemp_rd_addr <= {parity, read_pair};
        pending <= rst ? 6'd0 : {pending[4:0], reading};
        held_re <= rounded;
    end

    // Addresses and the status word hold still for the whole period, apart from the entry
    // number, so they leave without a register and the engine's port registers take them with
    // the write enables. Entry n goes out with w_we in cycle 16 + 2n.
    assign w_addr = {bank, group, cycle[5:1] - 5'd8};
    assign x_addr = {bank, group};
    assign x_data = {saturated != 8'd0, empty, floored, zero ? 10'd0 : e_w};
    assign report_floored = floored;
    assign report_empty = empty;
    assign report_saturated = saturated;

    always @(posedge clk) begin
        w_we <= pending[5] && !rst;
        w_data <= {held_re, rounded};
        x_we <= active && cycle == STATUS_WRITE - 7'd1 && !rst;
        report <= active && cycle == STATUS_WRITE - 7'd1 && !rst;

        if (rst)
            toggle <= 1'b0;
        else if (active && cycle == STATUS_WRITE + 7'd1)
            toggle <= ~toggle;
    end

endmodule
