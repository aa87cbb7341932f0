// Sharing of the four FFT cores between the receive symbols and the downlink IFFT
//
// The receive side has priority because the ADC cannot wait. Once a receive
// frame has stopped for four cycles we feed zero slots until the cores have
// finished the frame and taken one whole flush frame, so the last pilot or
// burst leaves the cores without waiting for the next symbol. Every frame
// that starts takes a context entry, which is read back as its first output
// appears, and the outputs go to the estimator or to the transmit stores by
// the direction of their frame.
//
// The choice of source and the choice of destination each end in a register,
// so no path runs from a source through the cores' inputs or from the cores'
// outputs through the context into a destination. The cores take the chosen
// slot one cycle after it was chosen, and their outputs leave one cycle after
// they appear. Each core has its own copy of the direction and scale bits.
// A slot is taken in every cycle out of reset, so a source is ready exactly
// when its own copy of the core reset is low, and there is no ready port.

module fft_share (
    input  wire         clk_core,
    input  wire         rst_core,

    // receive symbols, core c at bit c
    input  wire [3:0]   rx_valid,
    input  wire [3:0]   rx_start,
    input  wire [3:0]   rx_chain,
    input  wire [71:0]  rx_re,
    input  wire [71:0]  rx_im,
    input  wire         rx_burst,
    input  wire [2:0]   rx_transmitter,
    input  wire [3:0]   rx_mask,
    input  wire [10:0]  fft_mask,

    // precoded bins, one frame position for all cores
    input  wire         tx_valid,
    input  wire         tx_start,
    input  wire         tx_chain,
    input  wire [71:0]  tx_re,
    input  wire [71:0]  tx_im,
    input  wire [10:0]  ifft_mask,

    // core inputs, registered; the cores take a slot in every cycle out of reset
    output reg  [3:0]   core_valid,
    output reg  [3:0]   core_start,
    output reg  [3:0]   core_chain,
    output reg  [71:0]  core_re,
    output reg  [71:0]  core_im,
    output wire [3:0]   core_inverse,
    output wire [43:0]  core_scale,

    // core outputs
    input  wire [3:0]   out_valid,
    input  wire [3:0]   out_start,
    input  wire [3:0]   out_chain,
    input  wire [43:0]  out_bin,
    input  wire [71:0]  out_re,
    input  wire [71:0]  out_im,

    // routed outputs, registered; the labels and data serve both directions
    output reg  [3:0]   forward_valid,
    output reg  [3:0]   forward_start,
    output reg          forward_burst,
    output reg  [2:0]   forward_transmitter,
    output reg  [3:0]   forward_mask,
    output reg  [3:0]   inverse_valid,
    output reg  [3:0]   inverse_start,
    output reg  [3:0]   frame_chain,
    output reg  [43:0]  frame_bin,
    output reg  [71:0]  frame_re,
    output reg  [71:0]  frame_im,

    output reg          collision,
    output reg          context_error
);

    localparam [12:0] FRAME_SLOTS = 13'd4096;

    // source selection
    reg  [11:0] position;
    wire rx_any = rx_valid[0];
    wire flush_go;

    reg  [3:0]  pick_valid;
    reg  [3:0]  pick_start;
    reg  [3:0]  pick_chain;
    reg  [71:0] pick_re;
    reg  [71:0] pick_im;
    reg         pick_inverse;
    reg  [10:0] pick_scale;

    always @* begin
        pick_valid = 4'd0;
        pick_start = 4'd0;
        pick_chain = 4'd0;
        pick_re = 72'd0;
        pick_im = 72'd0;
        pick_inverse = 1'b0;
        pick_scale = fft_mask;
        if (rx_any) begin
            pick_valid = rx_valid;
            pick_start = rx_start;
            pick_chain = rx_chain;
            pick_re = rx_re;
            pick_im = rx_im;
        end else if (tx_valid) begin
            pick_valid = 4'b1111;
            pick_start = {4{tx_start}};
            pick_chain = {4{tx_chain}};
            pick_re = tx_re;
            pick_im = tx_im;
            pick_inverse = 1'b1;
            pick_scale = ifft_mask;
        end else if (flush_go) begin
            pick_valid = 4'b1111;
            pick_chain = {4{position[0]}};
        end
    end

    wire accepted = pick_valid[0] && !rst_core;

    always @(posedge clk_core) begin
        core_start <= pick_start;
        core_chain <= pick_chain;
        core_re <= pick_re;
        core_im <= pick_im;
        if (rst_core)
            core_valid <= 4'd0;
        else
            core_valid <= pick_valid;
    end

    // The direction and scale go to every stage of a core, so each core has
    // a copy that the placer can put beside it; keep stops synthesis from
    // merging the copies again.
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : per_core
            reg        inverse_copy;
            reg [10:0] scale_copy;

            (* keep *)
            always @(posedge clk_core) begin
                inverse_copy <= pick_inverse;
                scale_copy <= pick_scale;
            end

            assign core_inverse[c] = inverse_copy;
            assign core_scale[11 * c +: 11] = scale_copy;
        end
    endgenerate

    // frame position of core 0, counted at the choice
    always @(posedge clk_core)
        if (rst_core)
            position <= 12'd0;
        else if (accepted)
            position <= position + 12'd1;

    // flush after receive frames
    reg        flush_pending;
    reg        flushing;
    reg [12:0] flush_left;
    reg [1:0]  rx_quiet;

    assign flush_go = flushing && !rx_any && !tx_valid;

    always @(posedge clk_core)
        if (rst_core) begin
            flush_pending <= 1'b0;
            flushing <= 1'b0;
            flush_left <= 13'd0;
            rx_quiet <= 2'd0;
        end else begin
            rx_quiet <= rx_any ? 2'd0 : (rx_quiet == 2'd3 ? 2'd3 : rx_quiet + 2'd1);
            if (rx_any)
                flush_pending <= 1'b1;

            if (flush_pending && !flushing && !rx_any && rx_quiet == 2'd3) begin
                flushing <= 1'b1;
                flush_pending <= 1'b0;
                flush_left <= (position == 12'd0) ? FRAME_SLOTS : 13'd2 * FRAME_SLOTS - {1'b0, position};
            end else if (flush_go) begin
                flush_left <= flush_left - 13'd1;
                if (flush_left == 13'd1)
                    flushing <= 1'b0;
            end
        end

    // A precoded slot that meets a receive slot is lost, which breaks the
    // frame count of every core, so it is flagged for the status.
    always @(posedge clk_core)
        if (rst_core)
            collision <= 1'b0;
        else
            collision <= tx_valid && rx_any;

    // frame context, from the first slot of a frame to its first output
    localparam CONTEXT_BITS = 9;

    reg [CONTEXT_BITS-1:0] queue [0:3];
    reg [2:0]              queue_count;
    reg [CONTEXT_BITS-1:0] current;
    reg                    current_known;

    // A start away from slot 0 is ignored by the cores, so it takes no entry.
    wire push = accepted && pick_start[0] && position == 12'd0;
    wire pop = out_valid[0] && out_start[0];
    wire [CONTEXT_BITS-1:0] entry = {pick_inverse, rx_burst, rx_transmitter, rx_mask};
    wire head_known = queue_count != 3'd0;
    wire [CONTEXT_BITS-1:0] context = pop ? queue[0] : current;
    wire known = pop ? head_known : current_known;

    integer slot;

    always @(posedge clk_core)
        if (rst_core) begin
            queue_count <= 3'd0;
            current <= {CONTEXT_BITS{1'b0}};
            current_known <= 1'b0;
            context_error <= 1'b0;
        end else begin
            context_error <= (pop && !head_known) || (push && !pop && queue_count == 3'd4);
            if (pop) begin
                current <= queue[0];
                current_known <= head_known;
                for (slot = 0; slot < 3; slot = slot + 1)
                    queue[slot] <= queue[slot + 1];
            end
            if (push && pop && head_known)
                queue[queue_count[1:0] - 2'd1] <= entry;
            else if (push && !pop && queue_count != 3'd4)
                queue[queue_count[1:0]] <= entry;
            else if (push && pop)
                queue[0] <= entry;
            if (push && !(pop && head_known) && queue_count != 3'd4)
                queue_count <= queue_count + 3'd1;
            else if (pop && head_known && !push)
                queue_count <= queue_count - 3'd1;
        end

    wire frame_forward = known && !context[8];
    wire frame_inverse = known && context[8];

    always @(posedge clk_core) begin
        forward_burst <= context[7];
        forward_transmitter <= context[6:4];
        forward_mask <= context[3:0];
        frame_chain <= out_chain;
        frame_bin <= out_bin;
        frame_re <= out_re;
        frame_im <= out_im;
        if (rst_core) begin
            forward_valid <= 4'd0;
            forward_start <= 4'd0;
            inverse_valid <= 4'd0;
            inverse_start <= 4'd0;
        end else begin
            forward_valid <= out_valid & {4{frame_forward}};
            forward_start <= out_start & {4{frame_forward}};
            inverse_valid <= out_valid & {4{frame_inverse}};
            inverse_start <= out_start & {4{frame_inverse}};
        end
    end

endmodule
