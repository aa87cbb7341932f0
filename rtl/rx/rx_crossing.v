// Fixed-distance crossing of all eight chains from sclk_rx into clk_core
//
// One write counter in sclk_rx and one read counter in clk_core share a
// 16-entry buffer. After a release, clk_core launches a slot pulse in a fixed
// phase of slot sample 0, and the write counter is zeroed in the first write
// cycle after it arrives and then runs freely. The read address is the slot
// sample minus READ_DELAY, so latency depends only on the markers. Each pass
// of the write counter through 0 is echoed, and the cycles from the echo to
// the read of entry 0 give the distance that the calibration table checks.

module rx_crossing #(
    parameter READ_DELAY   = 6,
    parameter READ_PHASE   = 1,
    parameter LAUNCH_PHASE = 2
) (
    input  wire         sclk_rx,
    input  wire         rst_rx,
    input  wire [1:0]   wphase,
    input  wire         write_enable,
    input  wire [191:0] write_data,

    input  wire         clk_core,
    input  wire         rst_core,
    input  wire         timing_valid,
    input  wire [1:0]   sample_phase,
    input  wire [13:0]  slot_sample,
    input  wire         jump,
    input  wire         table_valid,
    input  wire [7:0]   table_samples,

    output reg  [191:0] read_data,
    output wire         read_strobe,
    output wire         rx_ready,
    output reg          released,
    output reg  [7:0]   cycles,
    output reg  [7:0]   samples,
    output reg          valid,
    output reg          changed,
    output wire         distance_mute
);

    reg [191:0] buffer [0:15];

    // Write side, zeroed in the first write cycle after the slot pulse
    reg        slot_toggle;
    wire       slot_toggle_rx;
    reg        slot_last;
    reg        zero_pending;
    reg  [3:0] write_address;
    reg        wrap_toggle;

    sync_bit slot_sync (.clock(sclk_rx), .d(slot_toggle), .q(slot_toggle_rx));

    wire       slot_arrived = slot_toggle_rx != slot_last;
    wire       write_cycle = write_enable && wphase == 2'd0;
    wire [3:0] address = (zero_pending || slot_arrived) ? 4'd0 : write_address;

    always @(posedge sclk_rx) begin
        if (write_cycle)
            buffer[address] <= write_data;
    end

    always @(posedge sclk_rx) begin
        slot_last <= slot_toggle_rx;
        if (rst_rx || !write_enable) begin
            zero_pending <= 1'b0;
            write_address <= 4'd0;
            wrap_toggle <= 1'b0;
        end else if (write_cycle) begin
            zero_pending <= 1'b0;
            write_address <= address + 4'd1;
            if (address == 4'd0)
                wrap_toggle <= ~wrap_toggle;
        end else if (slot_arrived) begin
            zero_pending <= 1'b1;
        end
    end

    // Read side
    wire [3:0] read_address = slot_sample[3:0] - READ_DELAY[3:0];

    assign read_strobe = timing_valid && sample_phase == READ_PHASE[1:0];

    always @(posedge clk_core) begin
        if (read_strobe)
            read_data <= buffer[read_address];
    end

    // Slot pulse after each release of either side and after a timing jump
    reg  ready_last;
    reg  pulse_wanted;
    reg  launched;

    sync_bit ready_sync (.clock(clk_core), .d(write_enable), .q(rx_ready));

    wire read_zero = read_strobe && read_address == 4'd0;
    wire launch = pulse_wanted && rx_ready && timing_valid && !jump &&
                  slot_sample == 14'd0 && sample_phase == LAUNCH_PHASE[1:0];
    wire release_now = launched && read_zero && slot_sample == READ_DELAY[13:0];

    always @(posedge clk_core) begin
        ready_last <= rx_ready;
        if (rst_core) begin
            slot_toggle <= 1'b0;
            pulse_wanted <= 1'b1;
            launched <= 1'b0;
            released <= 1'b0;
        end else begin
            if (launch) begin
                slot_toggle <= ~slot_toggle;
                pulse_wanted <= 1'b0;
                launched <= 1'b1;
            end
            if (release_now) begin
                launched <= 1'b0;
                released <= 1'b1;
            end
            if (jump || (rx_ready && !ready_last)) begin
                pulse_wanted <= 1'b1;
                launched <= 1'b0;
                released <= 1'b0;
            end
            if (!rx_ready || !timing_valid) begin
                launched <= 1'b0;
                released <= 1'b0;
            end
        end
    end

    // Echo of the write counter passing 0, counted up to the read of entry 0.
    // A running count keeps cycles + 1 as whole samples and a remainder.
    //
    // The echo is registered once more after its synchronizer, which puts the
    // count at 8, 9 or 10 for markers up to 10 ns apart (the capture race at
    // aligned edges and the spare synchronizer cycle each move it by one).
    // All three are 3 samples, where 9 to 11 straddled the step to 4.
    wire       wrap_core;
    reg        wrap_last;
    reg        wrap_taken;
    reg        counting;
    reg  [7:0] count;
    reg  [7:0] whole;
    reg  [1:0] remainder;

    sync_bit wrap_sync (.clock(clk_core), .d(wrap_toggle), .q(wrap_core));

    wire wrap_arrived = wrap_last != wrap_taken;

    always @(posedge clk_core) begin
        wrap_last <= wrap_core;
        wrap_taken <= wrap_last;
        if (rst_core) begin
            counting <= 1'b0;
            cycles <= 8'd0;
            samples <= 8'd0;
            valid <= 1'b0;
            changed <= 1'b0;
        end else begin
            if (wrap_arrived) begin
                counting <= 1'b1;
                count <= 8'd1;
                whole <= 8'd0;
                remainder <= 2'd2;
            end else if (counting && count != 8'hff) begin
                count <= count + 8'd1;
                remainder <= (remainder == 2'd2) ? 2'd0 : remainder + 2'd1;
                if (remainder == 2'd2)
                    whole <= whole + 8'd1;
            end

            if (counting && read_zero && !wrap_arrived) begin
                counting <= 1'b0;
                if (released || release_now) begin
                    cycles <= count;
                    samples <= whole;
                    valid <= 1'b1;
                    if (valid && whole != samples)
                        changed <= 1'b1;
                end
            end

            if (launch) begin
                valid <= 1'b0;
                changed <= 1'b0;
            end
        end
    end

    assign distance_mute = released && valid && (changed || (table_valid && samples != table_samples));

endmodule
