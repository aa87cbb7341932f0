// Streaming 2,048-point FFT/IFFT (R22SDF, decimation in frequency) for two
// chains whose samples alternate, 4,096 slots to a frame. A frame opened with
// in_start is transformed and leaves in bit-reversed order with its bin index,
// while any other frame only pushes the previous one out. The inverse
// transform conjugates at the input and at the output.
module fft_core (
    input  wire               clk,
    input  wire               rst,
    input  wire               in_valid,
    output wire               in_ready,
    input  wire               in_start,
    input  wire               in_chain,
    input  wire signed [17:0] in_re,
    input  wire signed [17:0] in_im,
    input  wire               inverse,
    input  wire [10:0]        scale_mask,
    output reg                out_valid,
    output reg                out_start,
    output wire               out_chain,
    output wire [10:0]        out_bin,
    output reg  signed [17:0] out_re,
    output reg  signed [17:0] out_im,
    output reg  [4:0]         saturated_forward,
    output reg  [4:0]         saturated_inverse,
    output reg                frame_error
);

    assign in_ready = !rst;
    wire accept = in_valid && !rst;

    // Framing
    reg  [11:0] count;
    reg  [1:0]  write_tag;
    reg         frame_inverse;
    wire        frame_first = (count == 12'd0);
    wire        start = frame_first && in_start;
    wire        slot_inverse = frame_first ? start && inverse : frame_inverse;

    always @(posedge clk) begin
        if (rst) begin
            count <= 12'd0;
            write_tag <= 2'd0;
            frame_error <= 1'b0;
        end else begin
            frame_error <= accept && ((in_start && !frame_first) || (in_chain != count[0]));
            if (accept) begin
                count <= count + 1'b1;
                if (count == 12'hfff)
                    write_tag <= write_tag + 1'b1;
            end
        end
        if (accept && frame_first)
            frame_inverse <= start && inverse;
    end

    // Frame attributes by tag. A tag comes round again after four frames,
    // when nothing of its old frame is left inside. The transform flags are
    // cleared in reset because the butterflies hold tag 3 until their first
    // valid slot.
    reg [3:0]  tag_transform;
    reg [3:0]  tag_inverse;
    reg [10:0] tag_scale [0:3];

    always @(posedge clk) begin
        if (rst)
            tag_transform <= 4'd0;
        else if (accept && frame_first)
            tag_transform[write_tag] <= start;
        if (accept && frame_first) begin
            tag_inverse[write_tag] <= start && inverse;
            tag_scale[write_tag] <= start ? scale_mask : 11'd0;
        end
    end

    // Input saturation
    wire signed [17:0] clean_re = (in_re == 18'h20000) ? 18'h20001 : in_re;
    wire signed [17:0] clean_im = (in_im == 18'h20000) ? 18'h20001 : in_im;

    // The twiddle stages fetch their factors ahead, so the stage chain is 21
    // cycles short of the 68-cycle latency and the rest is spent here in one
    // block RAM, read 21 entries behind its write and registered. The first
    // butterfly takes the data inverted like every even stage. The valid
    // bits go through registers so that reset clears them.
    localparam DELAY = 21;

    reg  [4:0]       delay_address;
    reg  [DELAY-1:0] delay_valid;
    (* no_rw_check, ram_style = "block" *)
    reg  [35:0]      delay_memory [0:31];
    reg  [35:0]      delayed;

    always @(posedge clk) begin
        delay_memory[delay_address] <= ~{clean_re, slot_inverse ? -clean_im : clean_im};
        delayed <= delay_memory[delay_address - DELAY];
        if (rst) begin
            delay_address <= 5'd0;
            delay_valid <= {DELAY{1'b0}};
        end else begin
            delay_address <= delay_address + 1'b1;
            delay_valid <= {delay_valid[DELAY-2:0], accept};
        end
    end

    // Labels and tags are counted again behind the delay
    reg                valid_0;
    reg  [11:0]        slot_0;
    reg  [1:0]         tag_0;
    wire [11:0]        slot_0_ahead = slot_0 + {11'd0, delay_valid[DELAY-1]};

    always @(posedge clk) begin
        if (rst) begin
            valid_0 <= 1'b0;
            slot_0 <= 12'hfff;
            tag_0 <= 2'd3;
        end else begin
            valid_0 <= delay_valid[DELAY-1];
            slot_0 <= slot_0_ahead;
            if (delay_valid[DELAY-1] && slot_0 == 12'hfff)
                tag_0 <= tag_0 + 1'b1;
        end
    end

    // Stage chain: butterflies 0..10, twiddles after 1, 3, 5, 7 and 9
    wire                 valid [0:16];
    wire [1:0]           tag   [0:16];
    wire signed [17:0]   re    [0:16];
    wire signed [17:0]   im    [0:16];
    // A link carries only the label bits that the stages after it read, and
    // ahead holds the label of the link's next cycle for the block RAM reads.
    /* verilator lint_off UNUSEDSIGNAL */
    /* verilator lint_off UNDRIVEN */
    wire [11:0]          slot  [0:16];
    wire [11:0]          ahead [0:16];
    /* verilator lint_on UNDRIVEN */
    /* verilator lint_on UNUSEDSIGNAL */

    assign valid[0] = valid_0;
    assign slot[0] = slot_0;
    assign ahead[0] = slot_0_ahead;
    assign tag[0] = tag_0;
    assign re[0] = delayed[35:18];
    assign im[0] = delayed[17:0];

    // Saturation flags in pipeline order
    wire [15:0] stage_saturated;
    wire [15:0] stage_inverse;

    wire [8:0]  table_index [0:3];
    wire [35:0] table_value [0:3];

    fft_twiddle_rom #(.STEP_BITS(0)) large_table (
        .clk(clk),
        .index_a(table_index[0]), .index_b(table_index[1]),
        .value_a(table_value[0]), .value_b(table_value[1])
    );

    fft_twiddle_rom #(.STEP_BITS(4)) small_table (
        .clk(clk),
        .index_a(table_index[2]), .index_b(table_index[3]),
        .value_a(table_value[2]), .value_b(table_value[3])
    );

    function [3:0] scale_bits;
        input [3:0] stage;
        begin
            scale_bits = {tag_scale[3][stage], tag_scale[2][stage], tag_scale[1][stage], tag_scale[0][stage]};
        end
    endfunction

    genvar pair;
    generate
        for (pair = 0; pair < 5; pair = pair + 1) begin : pairs
            localparam LINK = 3 * pair;
            localparam WIDTH = 12 - 2 * pair;

            // Even butterflies take the complement, see fft_butterfly
            fft_butterfly #(.STAGE(2 * pair), .LABEL_BITS(WIDTH), .COMPLEMENT(1)) first (
                .clk(clk), .rst(rst),
                .tag_scale(scale_bits(2 * pair)), .tag_transform(tag_transform), .tag_inverse(tag_inverse),
                .in_valid(valid[LINK]), .in_slot(slot[LINK][WIDTH-1:0]), .in_tag(tag[LINK]),
                .read_slot(ahead[LINK][10-2*pair:0]), .ahead_slot(ahead[LINK + 1][WIDTH-1:0]),
                .in_re(re[LINK]), .in_im(im[LINK]),
                .out_valid(valid[LINK + 1]), .out_slot(slot[LINK + 1][WIDTH-1:0]), .out_tag(tag[LINK + 1]),
                .out_re(re[LINK + 1]), .out_im(im[LINK + 1]),
                .saturated(stage_saturated[LINK]), .saturated_inverse(stage_inverse[LINK])
            );

            // The twiddle stages count their own labels, so only pair 4
            // takes the full label from the second butterfly.
            fft_butterfly #(.STAGE(2 * pair + 1), .LABEL_BITS(WIDTH), .OUT_LABEL_BITS(pair < 4 ? 1 : WIDTH)) second (
                .clk(clk), .rst(rst),
                .tag_scale(scale_bits(2 * pair + 1)), .tag_transform(tag_transform), .tag_inverse(tag_inverse),
                .in_valid(valid[LINK + 1]), .in_slot(slot[LINK + 1][WIDTH-1:0]), .in_tag(tag[LINK + 1]),
                .read_slot(ahead[LINK + 1][9-2*pair:0]), .ahead_slot(ahead[LINK + 2][WIDTH-1:0]),
                .in_re(re[LINK + 1]), .in_im(im[LINK + 1]),
                .out_valid(valid[LINK + 2]), .out_slot(slot[LINK + 2][(pair < 4 ? 0 : WIDTH-1):0]), .out_tag(tag[LINK + 2]),
                .out_re(re[LINK + 2]), .out_im(im[LINK + 2]),
                .saturated(stage_saturated[LINK + 1]), .saturated_inverse(stage_inverse[LINK + 1])
            );

            if (pair < 4) begin : general
                fft_rotator #(.PAIR(pair)) rotator (
                    .clk(clk), .rst(rst),
                    .tag_transform(tag_transform), .tag_inverse(tag_inverse),
                    .early_slot(slot[LINK][WIDTH-1:0]),
                    .in_valid(valid[LINK + 2]), .in_tag(tag[LINK + 2]),
                    .in_re(re[LINK + 2]), .in_im(im[LINK + 2]),
                    .table_index(table_index[pair]), .table_value(table_value[pair]),
                    .out_valid(valid[LINK + 3]), .out_slot(slot[LINK + 3][WIDTH-3:0]), .out_tag(tag[LINK + 3]),
                    .ahead_slot(ahead[LINK + 3][WIDTH-3:0]),
                    .out_complement_re(re[LINK + 3]), .out_complement_im(im[LINK + 3]),
                    .saturated(stage_saturated[LINK + 2]), .saturated_inverse(stage_inverse[LINK + 2])
                );
            end else begin : eighth
                fft_rotator_w8 rotator (
                    .clk(clk), .rst(rst),
                    .tag_transform(tag_transform), .tag_inverse(tag_inverse),
                    .in_valid(valid[LINK + 2]), .in_slot(slot[LINK + 2][WIDTH-1:0]), .in_tag(tag[LINK + 2]),
                    .in_re(re[LINK + 2]), .in_im(im[LINK + 2]),
                    .out_valid(valid[LINK + 3]), .out_slot(slot[LINK + 3][WIDTH-3:0]), .out_tag(tag[LINK + 3]),
                    .out_complement_re(re[LINK + 3]), .out_complement_im(im[LINK + 3]),
                    .saturated(stage_saturated[LINK + 2]), .saturated_inverse(stage_inverse[LINK + 2])
                );
            end
        end
    endgenerate

    fft_butterfly #(.STAGE(10), .LABEL_BITS(2), .COMPLEMENT(1)) last (
        .clk(clk), .rst(rst),
        .tag_scale(scale_bits(10)), .tag_transform(tag_transform), .tag_inverse(tag_inverse),
        .in_valid(valid[15]), .in_slot(slot[15][1:0]), .in_tag(tag[15]),
        .read_slot(1'b0), .ahead_slot(ahead[16][1:0]),
        .in_re(re[15]), .in_im(im[15]),
        .out_valid(valid[16]), .out_slot(slot[16][1:0]), .out_tag(tag[16]),
        .out_re(re[16]), .out_im(im[16]),
        .saturated(stage_saturated[15]), .saturated_inverse(stage_inverse[15])
    );

    // Saturation totals
    wire [15:0] forward_flags = stage_saturated & ~stage_inverse;
    wire [15:0] inverse_flags = stage_saturated & stage_inverse;

    function [4:0] count16;
        input [15:0] flags;
        integer k;
        begin
            count16 = 5'd0;
            for (k = 0; k < 16; k = k + 1)
                count16 = count16 + {4'd0, flags[k]};
        end
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            saturated_forward <= 5'd0;
            saturated_inverse <= 5'd0;
        end else begin
            saturated_forward <= count16(forward_flags);
            saturated_inverse <= count16(inverse_flags);
        end
    end

    // Output order and conjugation. The whole chain delays by 4094 slots, so
    // the output position is the label plus two. The label rises by one with
    // every valid slot, so it is counted here, two ahead. The ports show the
    // position of the last cycle, which is kept instead of a copy of it.
    reg  [11:0] shown;
    reg         moved;
    wire [11:0] position = shown + {11'd0, moved};
    wire        final_transform = tag_transform[tag[16]];
    wire        final_inverse = tag_inverse[tag[16]];

    genvar b;
    generate
        for (b = 0; b < 11; b = b + 1) begin : reverse
            assign out_bin[b] = shown[11 - b];
        end
    endgenerate

    assign out_chain = shown[0];

    always @(posedge clk) begin
        out_re <= re[16];
        out_im <= final_inverse ? -im[16] : im[16];
        if (rst) begin
            shown <= 12'd2;
            moved <= 1'b0;
            out_valid <= 1'b0;
            out_start <= 1'b0;
        end else begin
            shown <= position;
            moved <= valid[16];
            out_valid <= valid[16] && final_transform;
            out_start <= valid[16] && final_transform && (position == 12'd0);
        end
    end

endmodule
