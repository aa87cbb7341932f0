// Multi-bit crossing by four-phase request and acknowledge with held data

module cdc_bundle #(
    parameter WIDTH = 8,
    parameter [WIDTH-1:0] INIT = {WIDTH{1'b0}},
    parameter SOURCE_HOLDS = 0,
    parameter DESTINATION_REGISTER = 1
) (
    input  wire             source_clock,
    input  wire             source_reset,
    input  wire             send,
    input  wire [WIDTH-1:0] source_data,
    output wire             source_busy,
    output wire             source_done,

    input  wire             destination_clock,
    input  wire             destination_reset,
    input  wire             destination_ready,
    output wire [WIDTH-1:0] destination_data,
    output reg              destination_valid
);

    // The held word and the captured word have no reset. A source reset
    // only drops the request, so the destination takes either the whole held
    // word or nothing, and a destination reset keeps the last word it took.
    // Either side may be tied out of reset, so every flop also has its
    // configuration value.
    // verilator lint_off PROCASSINIT
    reg request = 1'b0;
    reg acknowledge = 1'b0;
    initial destination_valid = 1'b0;
    // verilator lint_on PROCASSINIT

    wire request_seen;
    wire acknowledge_seen;

    sync_bit sync_request (.clock(destination_clock), .d(request), .q(request_seen));
    sync_bit sync_acknowledge (.clock(source_clock), .d(acknowledge), .q(acknowledge_seen));

    // source side
    // Done marks a word that the destination took while the request was
    // still up, so a word orphaned by a source reset never counts as taken.
    assign source_busy = request || acknowledge_seen;
    assign source_done = request && acknowledge_seen;

    always @(posedge source_clock)
        if (source_reset)
            request <= 1'b0;
        else if (request && acknowledge_seen)
            request <= 1'b0;
        else if (send && !source_busy)
            request <= 1'b1;

    // With SOURCE_HOLDS the sender keeps source_data still from send until
    // source_busy falls, and the word crosses without a copy of its own.
    wire [WIDTH-1:0] word;

    generate
        if (SOURCE_HOLDS) begin : direct_word
            assign word = source_data;
        end else begin : held_word
            // verilator lint_off PROCASSINIT
            reg [WIDTH-1:0] held = INIT;
            // verilator lint_on PROCASSINIT

            always @(posedge source_clock)
                if (send && !source_busy && !source_reset)
                    held <= source_data;

            assign word = held;
        end
    endgenerate

    // destination side
    wire take = request_seen && !acknowledge && destination_ready;

    always @(posedge destination_clock)
        if (destination_reset) begin
            acknowledge <= 1'b0;
            destination_valid <= 1'b0;
        end else begin
            destination_valid <= take;
            if (!request_seen)
                acknowledge <= 1'b0;
            else if (destination_ready)
                acknowledge <= 1'b1;
        end

    // Without DESTINATION_REGISTER the receiver must take destination_data in
    // the cycle of destination_valid. The word is still then, because the
    // source cannot see the acknowledge for two more of its own cycles.
    generate
        if (DESTINATION_REGISTER) begin : captured_word
            // verilator lint_off PROCASSINIT
            reg [WIDTH-1:0] captured = INIT;
            // verilator lint_on PROCASSINIT

            always @(posedge destination_clock)
                if (take && !destination_reset)
                    captured <= word;

            assign destination_data = captured;
        end else begin : open_word
            assign destination_data = word;
        end
    endgenerate

endmodule
