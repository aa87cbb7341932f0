// clk_core side of the fronthaul
//
// At each deadline slot c + 2 becomes the acceptance target and takes the
// buffer half of its parity until its pilot, and the present target is
// resent to the parser whenever the last is taken. We drain the payload FIFO
// into the user map as its gate, writing a frame only into a half its slot
// owns and a region not yet filled. After a reset we discard FIFO records
// until the parser's take of our new generation comes through.

module fronthaul_core (
    input  wire         clk_core,
    input  wire         rst_core,

    input  wire         timing_valid,
    input  wire         deadline_point,
    input  wire         slot_start,
    input  wire [7:0]   frame,
    input  wire [4:0]   slot,
    input  wire         calibration_frame,

    // target crossing, source side
    output reg          target_request,
    output reg  [36:0]  target_word,
    input  wire         target_acknowledge,

    // payload FIFO, read side
    input  wire         fifo_valid,
    input  wire [35:0]  fifo_entry,
    output wire         fifo_take,

    // result crossing, destination side
    input  wire         result_valid,
    input  wire [40:0]  result_data,

    // user map
    output reg          write_valid,
    input  wire         write_ready,
    output reg  [1:0]   write_user,
    output reg          write_slot,
    output reg          write_symbol,
    output reg  [10:0]  write_address,
    output reg  [7:0]   write_data,
    output reg          fill_valid,
    input  wire         fill_ready,
    output reg  [1:0]   fill_user,
    output reg          fill_slot,
    output reg          fill_symbol,
    output reg  [1:0]   fill_modulation,
    input  wire         users_valid,
    input  wire [3:0]   users_missing,
    input  wire [3:0]   users_mismatched,

    output reg          frame_valid,
    output reg  [4:0]   frame_valid_slot,
    output reg  [31:0]  last_sequence,
    output wire [7:0]   buffer_state,
    output reg  [18:0]  frame_increment
);

    localparam [2:0] RESULT_ACCEPTED    = 3'd0;
    localparam [2:0] RESULT_CRC         = 3'd1;
    localparam [2:0] RESULT_FORMAT      = 3'd2;
    localparam [2:0] RESULT_LATE        = 3'd3;
    localparam [2:0] RESULT_UNSCHEDULED = 3'd4;
    localparam [2:0] RESULT_DUPLICATE   = 3'd5;

    localparam [1:0] ENTRY_PAYLOAD = 2'd0;
    localparam [1:0] ENTRY_START   = 2'd1;
    localparam [1:0] ENTRY_END     = 2'd2;
    localparam [1:0] ENTRY_TAKE    = 2'd3;

    // generation
    // It steps once as each clk_core reset ends and has no reset itself, so
    // the parser and the FIFO can tell our targets from the last reset's.
    // verilator lint_off PROCASSINIT
    reg [7:0] generation = 8'd0;
    reg       reset_last = 1'b1;
    initial target_word = 37'd0;
    // verilator lint_on PROCASSINIT

    always @(posedge clk_core) begin
        reset_last <= rst_core;
        if (reset_last && !rst_core)
            generation <= generation + 8'd1;
    end

    // next target and the slot whose deadline passes now
    wire [5:0] slot_plus_two = {1'b0, slot} + 6'd2;
    wire [5:0] slot_plus_one = {1'b0, slot} + 6'd1;
    wire       target_wraps = slot_plus_two >= 6'd20;
    wire       late_wraps = slot_plus_one >= 6'd20;
    wire [4:0] next_slot = target_wraps ? slot_plus_two[4:0] - 5'd20 : slot_plus_two[4:0];
    wire [7:0] next_frame = target_wraps ? frame + 8'd1 : frame;
    wire [4:0] late_slot = late_wraps ? slot_plus_one[4:0] - 5'd20 : slot_plus_one[4:0];
    wire [7:0] late_frame = late_wraps ? frame + 8'd1 : frame;

    // PN subframe and calibration window carry no downlink data
    wire next_scheduled = next_slot >= 5'd2 && !(calibration_frame && next_slot <= 5'd5);

    // target: late slot, late frame, late valid, scheduled, slot, frame, valid
    reg [28:0] target;

    always @(posedge clk_core)
        if (rst_core || !timing_valid)
            target <= 29'd0;
        else if (deadline_point)
            target <= {late_slot, late_frame, 1'b1, next_scheduled, next_slot, next_frame, 1'b1};

    // target crossing
    // Until the sync the target goes out invalid, still with our generation.
    reg  synced;
    wire acknowledge_seen;
    wire target_busy = target_request || acknowledge_seen;

    sync_bit sync_acknowledge (.clock(clk_core), .d(target_acknowledge), .q(acknowledge_seen));

    always @(posedge clk_core)
        if (rst_core) begin
            target_request <= 1'b0;
        end else if (target_request && acknowledge_seen) begin
            target_request <= 1'b0;
        end else if (!target_busy) begin
            target_request <= 1'b1;
            target_word <= {generation, synced ? target : 29'd0};
        end

    // buffer halves
    reg [1:0] owner_valid;
    reg [7:0] owner_frame [0:1];
    reg [4:0] owner_slot [0:1];
    reg [7:0] filled [0:1];

    // FIFO records
    wire [1:0]  entry_kind = fifo_entry[35:34];
    wire [1:0]  entry_user = fifo_entry[1:0];
    wire        entry_symbol = fifo_entry[2];
    wire        entry_good = fifo_entry[0];
    wire [1:0]  entry_modulation = fifo_entry[2:1];
    wire [7:0]  entry_frame = fifo_entry[10:3];
    wire [4:0]  entry_slot = fifo_entry[15:11];
    wire [7:0]  take_generation = fifo_entry[21:14];
    wire        entry_half = entry_slot[0];
    wire        entry_owned = owner_valid[entry_half] && owner_frame[entry_half] == entry_frame
                              && owner_slot[entry_half] == entry_slot;

    reg        enabled;
    reg        enabled_half;
    reg [2:0]  enabled_region;
    reg [7:0]  enabled_frame;
    reg [4:0]  enabled_slot;
    reg [1:0]  byte_count;
    reg [10:0] next_address;

    wire payload = fifo_valid && entry_kind == ENTRY_PAYLOAD;
    wire payload_step = payload && enabled && write_ready && !fill_valid;

    // A payload word takes four cycles through the user map's byte port, any
    // other record one.
    assign fifo_take = fifo_valid && !rst_core && !fill_valid
                       && (payload ? (!enabled || (write_ready && byte_count == 2'd3)) : 1'b1);

    wire pilot_release = slot_start && timing_valid && owner_valid[slot[0]]
                         && owner_frame[slot[0]] == frame && owner_slot[slot[0]] == slot;
    wire deadline_half = next_slot[0];
    wire assigning = deadline_point && timing_valid;

    always @(posedge clk_core)
        if (rst_core) begin
            synced <= 1'b0;
            owner_valid <= 2'b00;
            filled[0] <= 8'd0;
            filled[1] <= 8'd0;
            enabled <= 1'b0;
            byte_count <= 2'd0;
            write_valid <= 1'b0;
            fill_valid <= 1'b0;
        end else begin
            write_valid <= 1'b0;
            if (fill_valid && fill_ready)
                fill_valid <= 1'b0;

            // payload bytes, MSB byte first
            if (payload_step) begin
                write_valid <= 1'b1;
                write_user <= enabled_region[2:1];
                write_slot <= enabled_half;
                write_symbol <= enabled_region[0];
                write_data <= fifo_entry[31 - 8*byte_count -: 8];
                write_address <= next_address;
                next_address <= next_address + 11'd1;
                byte_count <= byte_count + 2'd1;
            end

            if (fifo_take && !payload) begin
                if (!synced) begin
                    if (entry_kind == ENTRY_TAKE && take_generation == generation)
                        synced <= 1'b1;
                end else if (entry_kind == ENTRY_START) begin
                    enabled <= entry_owned && !filled[entry_half][{entry_user, entry_symbol}];
                    enabled_half <= entry_half;
                    enabled_region <= {entry_user, entry_symbol};
                    enabled_frame <= entry_frame;
                    enabled_slot <= entry_slot;
                    byte_count <= 2'd0;
                    next_address <= 11'd0;
                end else if (entry_kind == ENTRY_END) begin
                    if (enabled && entry_good && entry_owned && entry_frame == enabled_frame
                        && entry_slot == enabled_slot) begin
                        filled[enabled_half][enabled_region] <= 1'b1;
                        fill_valid <= 1'b1;
                        fill_user <= enabled_region[2:1];
                        fill_slot <= enabled_half;
                        fill_symbol <= enabled_region[0];
                        fill_modulation <= entry_modulation;
                    end
                    enabled <= 1'b0;
                end else begin
                    enabled <= 1'b0;
                end
            end

            // An owner goes at its pilot, and a frame still writing into the
            // half stops there.
            if (pilot_release) begin
                owner_valid[slot[0]] <= 1'b0;
                if (enabled_half == slot[0])
                    enabled <= 1'b0;
            end

            if (assigning) begin
                owner_valid[deadline_half] <= next_scheduled;
                owner_frame[deadline_half] <= next_frame;
                owner_slot[deadline_half] <= next_slot;
                filled[deadline_half] <= 8'd0;
                if (enabled_half == deadline_half)
                    enabled <= 1'b0;
            end
        end

    wire target_half = target[9];

    assign buffer_state = (target[0] && owner_valid[target_half] && owner_frame[target_half] == target[8:1]
                           && owner_slot[target_half] == target[13:9]) ? filled[target_half] : 8'd0;

    // frames seen, sequence numbers and counters
    // A step of up to 255 missing frames counts them. A longer jump or a step
    // back is taken as a restart of the distributed unit and counts one.
    wire [2:0]  result_code = result_data[2:0];
    wire        result_good = result_data[3];
    wire [4:0]  result_slot = result_data[8:4];
    wire [31:0] result_sequence = result_data[40:9];
    wire [31:0] step = result_sequence + ~last_sequence;
    reg         step_valid;
    reg         step_small;
    reg  [7:0]  step_low;
    reg         have_sequence;
    wire [7:0]  gap = step_small ? step_low : 8'd1;

    function [2:0] count_of;
        input [3:0] users;
        count_of = {2'd0, users[0]} + {2'd0, users[1]} + {2'd0, users[2]} + {2'd0, users[3]};
    endfunction

    always @(posedge clk_core)
        if (rst_core) begin
            frame_valid <= 1'b0;
            frame_valid_slot <= 5'd0;
            last_sequence <= 32'd0;
            have_sequence <= 1'b0;
            step_valid <= 1'b0;
            frame_increment <= 19'd0;
        end else begin
            frame_valid <= 1'b0;
            step_valid <= 1'b0;
            frame_increment <= 19'd0;

            // the gap is worked out over two cycles
            if (step_valid)
                frame_increment[18:11] <= gap;

            if (result_valid) begin
                case (result_code)
                    RESULT_ACCEPTED:    frame_increment[0] <= 1'b1;
                    RESULT_CRC:         frame_increment[1] <= 1'b1;
                    RESULT_LATE:        frame_increment[5] <= 1'b1;
                    RESULT_UNSCHEDULED: frame_increment[6] <= 1'b1;
                    RESULT_DUPLICATE:   frame_increment[7] <= 1'b1;
                    default: ;
                endcase
                if (result_good) begin
                    frame_valid <= 1'b1;
                    frame_valid_slot <= result_slot;
                    last_sequence <= result_sequence;
                    step_small <= step[31:8] == 24'd0;
                    step_low <= step[7:0];
                    step_valid <= have_sequence;
                    have_sequence <= 1'b1;
                end
            end

            // format drops and missing users, the latter from the user map's decision
            frame_increment[4:2] <= {2'd0, result_valid && result_code == RESULT_FORMAT}
                                    + (users_valid ? count_of(users_mismatched) : 3'd0);
            if (users_valid)
                frame_increment[10:8] <= count_of(users_missing | users_mismatched);
        end

endmodule
