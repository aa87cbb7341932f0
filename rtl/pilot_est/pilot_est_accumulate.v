// Per-core sums of the pilot tones or of the coupling bursts.
//
// A memory word holds one entry for both chains of the core, half 0 for the
// chain-0 slot and half 1 for the chain-1 slot. The two arrivals of a bin come
// in consecutive cycles and share one read-modify-write, with one adder pair
// that updates half 0 in the cycle after the read and half 1 in the cycle after
// that. For the pilot, the final write of a word also folds the bit length of
// its largest rail into its group's peak, the group being the upper seven bits
// of the pilot's word address.

module pilot_est_accumulate (
    input  wire               clk,
    input  wire               rst,

    input  wire               arrive_read,
    input  wire               arrive_update,
    input  wire [8:0]         arrive_address,
    input  wire               arrive_init,
    input  wire               arrive_pilot,
    input  wire               arrive_differ,
    input  wire               arrive_negate,
    input  wire               arrive_zero,
    input  wire               arrive_final,
    input  wire               arrive_peak_first,

    // Sample of the arrival, one cycle later
    input  wire [17:0]        sample_re,
    input  wire [17:0]        sample_im,

    // Other readers, served in cycles without a chain-0 arrival
    input  wire [8:0]         read_address,
    input  wire               read_clear,
    output wire [87:0]        read_data,

    // Group peak memory, shared by the four cores and outside this module
    output wire               peak_read,
    output wire [6:0]         peak_read_group,
    input  wire [4:0]         peak_data,
    output reg                peak_write,
    output reg  [6:0]         peak_write_group,
    output reg  [4:0]         peak_write_length
);

    // Two stages, to meet the word two cycles after its read
    reg        early_add, early_clear, early_negate, early_pilot, early_differ;
    reg        step_add, step_clear, step_negate;
    reg [18:0] step_u, step_v;

    // The LS estimate is sI (yI + sI sQ yQ) + j sI (yQ - sI sQ yI), so the pilot
    // sign sI is applied by the accumulating adder.
    wire [18:0] re = {sample_re[17], sample_re};
    wire [18:0] im = {sample_im[17], sample_im};
    wire [18:0] cross_u = early_pilot ? im : 19'd0;
    wire [18:0] cross_v = early_pilot ? re : 19'd0;
    wire        flip_v = early_pilot && !early_differ;

    always @(posedge clk) begin
        early_add <= arrive_update && !arrive_zero;
        early_clear <= arrive_update && arrive_init;
        early_negate <= arrive_negate;
        early_pilot <= arrive_pilot;
        early_differ <= arrive_differ;
        step_add <= early_add;
        step_clear <= early_clear;
        step_negate <= early_negate;
        step_u <= re + (cross_u ^ {19{early_differ}}) + {18'd0, early_differ};
        step_v <= im + (cross_v ^ {19{flip_v}}) + {18'd0, flip_v};
    end

    // Sum memory. Each half is written from the register after the adders,
    // half 0 a cycle before half 1, so no register holds the whole word. The
    // block RAM's own output is slow, so a second register follows it.
    wire        rmw_read = arrive_read;
    reg  [87:0] memory_data;
    reg         write_enable;
    reg  [8:0]  write_address;
    reg  [43:0] latest;
    reg         read_step, first_step, second_step;

    (* no_rw_check *)
    reg [87:0] sums [0:511];
    reg [87:0] sums_out;

    always @(posedge clk) begin
        if (second_step)
            sums[write_address][43:0] <= latest;
        if (write_enable)
            sums[write_address][87:44] <= latest;
        sums_out <= sums[rmw_read ? arrive_address : read_address];
        memory_data <= read_clear ? 88'd0 : sums_out;
    end

    assign read_data = memory_data;

    // Shared adder pair, half 0 of the word just read, then half 1
    reg  [43:0] base_high;
    wire [43:0] base_half = second_step ? base_high : memory_data[43:0];
    wire [21:0] base_re = step_clear ? 22'd0 : base_half[43:22];
    wire [21:0] base_im = step_clear ? 22'd0 : base_half[21:0];
    wire [21:0] term_re = step_add ? {{3{step_u[18]}}, step_u} : 22'd0;
    wire [21:0] term_im = step_add ? {{3{step_v[18]}}, step_v} : 22'd0;
    wire [21:0] sum_re = base_re + (term_re ^ {22{step_negate}}) + {21'd0, step_negate};
    wire [21:0] sum_im = base_im + (term_im ^ {22{step_negate}}) + {21'd0, step_negate};

    reg [8:0] pair_address, wait_address;
    reg       pair_final, wait_final, held_final;
    reg       pair_peak_first, wait_peak_first, held_peak_first, spread_peak_first, length_peak_first, peak_first;
    reg [6:0] spread_group, length_group, peak_group;

    always @(posedge clk) begin
        if (first_step) begin
            base_high <= memory_data[87:44];
            write_address <= wait_address;
        end
        pair_address <= arrive_address;
        wait_address <= pair_address;
        pair_final <= arrive_pilot && arrive_final;
        wait_final <= pair_final;
        held_final <= wait_final;
        pair_peak_first <= arrive_peak_first;
        wait_peak_first <= pair_peak_first;
        held_peak_first <= wait_peak_first;
        if (rst) begin
            read_step <= 1'b0;
            first_step <= 1'b0;
            second_step <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            read_step <= rmw_read;
            first_step <= read_step;
            second_step <= first_step;
            write_enable <= second_step;
        end
    end

    // Largest rail magnitude of the written word
    function [21:0] magnitude;
        input [21:0] value;
        begin
            magnitude = (value ^ {22{value[21]}}) + {21'd0, value[21]};
        end
    endfunction

    function [4:0] bit_length;
        input [21:0] value;
        integer i;
        begin
            bit_length = 5'd0;
            for (i = 0; i < 22; i = i + 1)
                if (value[i])
                    bit_length = i[4:0] + 5'd1;
        end
    endfunction

    // The two halves of a word pass the adders a cycle apart, so one pair of
    // magnitudes serves both, the first half's result waiting a cycle.
    reg [21:0] latest_spread, spread;
    reg [4:0]  length, peak_length;
    reg        written_final, spread_final, length_final, peak_final;
    reg        written_peak_first;

    wire [21:0] latest_magnitude = magnitude(latest[43:22]) | magnitude(latest[21:0]);

    always @(posedge clk) begin
        latest <= {sum_re, sum_im};
        latest_spread <= latest_magnitude;
        spread <= latest_magnitude | latest_spread;
        length <= bit_length(spread);
        peak_length <= length;
        written_peak_first <= held_peak_first;
        spread_group <= write_address[8:2];
        spread_peak_first <= written_peak_first;
        length_group <= spread_group;
        length_peak_first <= spread_peak_first;
        peak_group <= length_group;
        peak_first <= length_peak_first;
        if (rst) begin
            written_final <= 1'b0;
            spread_final <= 1'b0;
            length_final <= 1'b0;
            peak_final <= 1'b0;
        end else begin
            written_final <= second_step && held_final;
            spread_final <= written_final;
            length_final <= spread_final;
            peak_final <= length_final;
        end
    end

    // Group peak, read while the length is encoded and written back two cycles
    // after the read data is in
    assign peak_read = spread_final;
    assign peak_read_group = spread_group;

    always @(posedge clk) begin
        peak_write_group <= peak_group;
        peak_write_length <= (peak_first || peak_length > peak_data) ? peak_length : peak_data;
        if (rst)
            peak_write <= 1'b0;
        else
            peak_write <= peak_final;
    end

endmodule
