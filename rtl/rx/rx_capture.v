// CP removal and hand-off of the pilot and calibration symbols to the FFT cores

module rx_capture #(
    parameter OUT_WIDTH = 18
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   read_strobe,
    input  wire                   capture_window,
    input  wire                   released,
    input  wire [191:0]           samples,

    output reg  [3:0]             fft_in_valid,
    input  wire [3:0]             fft_in_ready,
    output reg  [3:0]             fft_in_start,
    output reg  [3:0]             fft_in_chain,
    output reg  [4*OUT_WIDTH-1:0] fft_in_re,
    output reg  [4*OUT_WIDTH-1:0] fft_in_im,

    output reg  [15:0]            drop_count
);

    // OUT_WIDTH must exceed 12.
    function [OUT_WIDTH-1:0] extend;
        input [11:0] value;
        extend = {{(OUT_WIDTH - 12){value[11]}}, value};
    endfunction

    // The window and the words are taken together at the read, then the
    // even chain goes out in the next cycle and the odd chain in the one after.
    reg  [1:0] stage;
    reg        take;
    reg        taken_before;

    integer core;

    always @(posedge clk) begin
        if (rst) begin
            stage <= 2'd0;
            take <= 1'b0;
            taken_before <= 1'b0;
            fft_in_valid <= 4'd0;
            fft_in_start <= 4'd0;
            fft_in_chain <= 4'd0;
        end else begin
            stage <= {stage[0], read_strobe};
            if (read_strobe) begin
                take <= capture_window && released;
                taken_before <= take;
            end
            fft_in_valid <= {4{(stage[0] || stage[1]) && take}};
            fft_in_start <= {4{stage[0] && take && !taken_before}};
            fft_in_chain <= {4{stage[1]}};
        end
    end

    always @(posedge clk) begin
        for (core = 0; core < 4; core = core + 1) begin
            if (stage[0]) begin
                fft_in_re[core * OUT_WIDTH +: OUT_WIDTH] <= extend(samples[48 * core + 12 +: 12]);
                fft_in_im[core * OUT_WIDTH +: OUT_WIDTH] <= extend(samples[48 * core +: 12]);
            end else begin
                fft_in_re[core * OUT_WIDTH +: OUT_WIDTH] <= extend(samples[48 * core + 36 +: 12]);
                fft_in_im[core * OUT_WIDTH +: OUT_WIDTH] <= extend(samples[48 * core + 24 +: 12]);
            end
        end
    end

    // The input runs at the ADC rate and cannot wait, so a refused sample is
    // lost and counted, one per core.
    function [15:0] ones;
        input [3:0] bits;
        ones = {15'd0, bits[0]} + {15'd0, bits[1]} + {15'd0, bits[2]} + {15'd0, bits[3]};
    endfunction

    always @(posedge clk) begin
        if (rst)
            drop_count <= 16'd0;
        else if (drop_count > 16'hffff - ones(fft_in_valid & ~fft_in_ready))
            drop_count <= 16'hffff;
        else
            drop_count <= drop_count + ones(fft_in_valid & ~fft_in_ready);
    end

endmodule
