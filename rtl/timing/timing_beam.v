// Beam memory and the beam SPI bus
//
// The memory holds four sets of eight 512-bit subarray strings as 32-bit
// words, word w of subarray a in set s at 128 s + 16 a + w. A load shifts the
// set's LENGTH bits out on all eight data lines at once, one bit per two
// samples, bit 31 of word 0 first, and ends with the load strobe. The eight
// words of the next 32 bits are read ahead into a second bank, and the host
// window gets the memory port whenever the load does not need it. A PPS
// realignment drops a load in progress, because its guard is gone.

module timing_beam (
    input  wire        clk,
    input  wire        rst,

    input  wire        access_valid,
    output wire        access_ready,
    input  wire        access_write,
    input  wire [1:0]  access_set,
    input  wire [2:0]  access_subarray,
    input  wire [3:0]  access_word,
    input  wire [31:0] access_data,
    output reg         read_valid,
    output reg  [31:0] read_data,

    input  wire [1:0]  data_set,
    input  wire [1:0]  broadcast_set,
    input  wire [1:0]  calibration_set,
    input  wire [39:0] beam_length,

    input  wire        prepare,
    input  wire        start,
    input  wire [1:0]  kind,
    input  wire        pilot_start,
    input  wire        abort,

    output reg         beam_sclk,
    output reg         beam_cs_n,
    output reg         beam_load,
    output reg  [7:0]  beam_data,

    output reg  [7:0]  generation,
    output reg  [7:0]  pilot_generation,
    output wire        busy
);

    localparam [1:0] KIND_DATA      = 2'd1,
                     KIND_BROADCAST = 2'd2;

    localparam [2:0] S_IDLE  = 3'd0,
                     S_READY = 3'd1,
                     S_SHIFT = 3'd2,
                     S_END   = 3'd3,
                     S_LOAD  = 3'd4;

    reg [2:0] state;
    assign busy = state != S_IDLE;

    // Memory, cleared at configuration
    reg [31:0] memory [0:511];
    reg [31:0] memory_out;
    reg [31:0] memory_q;

    integer index;
    initial begin
        for (index = 0; index < 512; index = index + 1)
            memory[index] = 32'd0;
    end

    // Read-ahead of eight words per 32 bits
    reg  [1:0]  load_set;
    reg  [9:0]  length;
    reg  [3:0]  fetch_word;
    reg  [3:0]  fetch_count;
    reg  [2:0]  landing_subarray;
    reg         landing;
    wire        fetching = fetch_count != 4'd0;

    wire [8:0]  fetch_address = {load_set, 3'd0, fetch_word} + {2'd0, fetch_count[2:0] ^ 3'd7, 4'd0};
    wire [8:0]  access_address = {access_set, access_subarray, access_word};

    assign access_ready = !rst && !fetching;

    always @(posedge clk) begin
        if (access_valid && access_ready && access_write)
            memory[access_address] <= access_data;
        memory_out <= memory[fetching ? fetch_address : access_address];
    end

    // The block RAM output is registered once more before any logic, because
    // its clock-to-output delay alone takes half of the cycle.
    reg [1:0] read_pending;
    reg       fetched;
    reg [2:0] fetched_subarray;

    always @(posedge clk) begin
        memory_q <= memory_out;
        if (rst) begin
            read_pending <= 2'd0;
            read_valid <= 1'b0;
            fetched <= 1'b0;
            landing <= 1'b0;
        end else begin
            read_pending <= {read_pending[0], access_valid && access_ready && !access_write};
            read_valid <= read_pending[1];
            fetched <= fetching;
            landing <= fetched;
        end
        fetched_subarray <= 3'd7 ^ fetch_count[2:0];
        landing_subarray <= fetched_subarray;
        if (read_pending[1])
            read_data <= memory_q;
    end

    // Shift banks
    reg  [255:0] next_words;
    reg  [255:0] shift_words;

    always @(posedge clk) begin
        if (landing)
            next_words[landing_subarray * 32 +: 32] <= memory_q;
    end

    // Load sequencer. A bit lasts six cycles, two samples: data changes with
    // the falling clock, and the rising clock comes three cycles later.
    reg [2:0] bit_cycle;
    reg [9:0] bit_index;
    reg [4:0] tail;

    wire [1:0] chosen_set = (kind == KIND_DATA) ? data_set : (kind == KIND_BROADCAST) ? broadcast_set : calibration_set;
    wire [9:0] chosen_length = beam_length[chosen_set * 10 +: 10];

    integer subarray;

    // verilator lint_off PROCASSINIT
    initial begin
        beam_sclk = 1'b0;
        beam_cs_n = 1'b1;
        beam_load = 1'b0;
        beam_data = 8'd0;
    end
    // verilator lint_on PROCASSINIT

    always @(posedge clk) begin
        if (rst) begin
            state <= S_IDLE;
            fetch_count <= 4'd0;
            fetch_word <= 4'd0;
            bit_cycle <= 3'd0;
            bit_index <= 10'd0;
            beam_sclk <= 1'b0;
            beam_cs_n <= 1'b1;
            beam_load <= 1'b0;
            beam_data <= 8'd0;
            generation <= 8'd0;
            pilot_generation <= 8'd0;
        end else begin
            bit_cycle <= (bit_cycle == 3'd5) ? 3'd0 : bit_cycle + 3'd1;
            if (fetching)
                fetch_count <= fetch_count - 4'd1;
            if (pilot_start)
                pilot_generation <= generation;

            case (state)
                // A length of 0 or over 512 is refused when written, so it is
                // only guarded against here.
                S_IDLE: begin
                    if (prepare && chosen_length != 10'd0) begin
                        load_set <= chosen_set;
                        length <= (chosen_length > 10'd512) ? 10'd512 : chosen_length;
                        fetch_word <= 4'd0;
                        fetch_count <= 4'd8;
                        state <= S_READY;
                    end
                end

                S_READY: begin
                    if (start) begin
                        shift_words <= next_words;
                        fetch_word <= 4'd1;
                        fetch_count <= 4'd8;
                        bit_index <= 10'd0;
                        bit_cycle <= 3'd0;
                        beam_cs_n <= 1'b0;
                        beam_sclk <= 1'b0;
                        for (subarray = 0; subarray < 8; subarray = subarray + 1)
                            beam_data[subarray] <= next_words[subarray * 32 + 31];
                        generation <= generation + 8'd1;
                        state <= S_SHIFT;
                    end
                end

                S_SHIFT: begin
                    if (bit_cycle == 3'd2)
                        beam_sclk <= 1'b1;
                    if (bit_cycle == 3'd5) begin
                        beam_sclk <= 1'b0;
                        if (bit_index == length - 10'd1) begin
                            beam_cs_n <= 1'b1;
                            beam_data <= 8'd0;
                            tail <= 5'd0;
                            state <= S_END;
                        end else begin
                            bit_index <= bit_index + 10'd1;
                            if (bit_index[4:0] == 5'd31) begin
                                shift_words <= next_words;
                                fetch_word <= fetch_word + 4'd1;
                                fetch_count <= 4'd8;
                                for (subarray = 0; subarray < 8; subarray = subarray + 1)
                                    beam_data[subarray] <= next_words[subarray * 32 + 31];
                            end else begin
                                for (subarray = 0; subarray < 8; subarray = subarray + 1) begin
                                    shift_words[subarray * 32 +: 32] <= {shift_words[subarray * 32 +: 31], 1'b0};
                                    beam_data[subarray] <= shift_words[subarray * 32 + 30];
                                end
                            end
                        end
                    end
                end

                // Load high from two to six samples after chip select rises
                S_END: begin
                    tail <= tail + 5'd1;
                    if (tail == 5'd5) begin
                        beam_load <= 1'b1;
                        state <= S_LOAD;
                    end
                end

                default: begin
                    tail <= tail + 5'd1;
                    if (tail == 5'd17) begin
                        beam_load <= 1'b0;
                        state <= S_IDLE;
                    end
                end
            endcase

            // The beamformers latch only on beam_load, so a load cut short
            // before it leaves the old beam in place. The generation it
            // counted stays, which can mute a slot but never pass one.
            if (abort) begin
                state <= S_IDLE;
                fetch_count <= 4'd0;
                beam_sclk <= 1'b0;
                beam_cs_n <= 1'b1;
                beam_load <= 1'b0;
                beam_data <= 8'd0;
            end
        end
    end

endmodule
