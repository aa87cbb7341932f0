// Fronthaul frame parser in rgmii_rxc
//
// Each frame addressed to us is judged when its 12-byte header is complete,
// against the acceptance target that clk_core last sent. An accepted data
// frame sends a start record, its payload four bytes an entry and an end
// record through the payload FIFO, and every frame's result goes to clk_core
// for the counters once its FCS has been checked. A target is taken only
// between frames, and a changed one leaves a take record in the FIFO. The
// target, the duplicate flags and the result queue sit outside rst_rgmii, so
// a reset only drops the frame in progress.

module frame_parser (
    input  wire        rgmii_rxc,
    input  wire        rst_rgmii,

    input  wire        byte_valid,
    input  wire [7:0]  byte_data,
    input  wire        frame_end,
    input  wire        frame_good,

    input  wire [47:0] own_mac,
    input  wire [15:0] ethertype,

    // target crossing, destination side
    input  wire        target_request,
    input  wire [36:0] target_word,
    output reg         target_acknowledge,

    // result crossing, source side
    output reg         result_send,
    output reg  [40:0] result_data,
    input  wire        result_busy,

    // payload FIFO, write side
    output reg         fifo_write,
    output reg  [35:0] fifo_entry,
    input  wire [10:0] fifo_free
);

    localparam [2:0] RESULT_ACCEPTED    = 3'd0;
    localparam [2:0] RESULT_CRC         = 3'd1;
    localparam [2:0] RESULT_FORMAT      = 3'd2;
    localparam [2:0] RESULT_LATE        = 3'd3;
    localparam [2:0] RESULT_UNSCHEDULED = 3'd4;
    localparam [2:0] RESULT_DUPLICATE   = 3'd5;
    localparam [2:0] RESULT_KEEPALIVE   = 3'd6;

    localparam [1:0] ENTRY_PAYLOAD = 2'd0;
    localparam [1:0] ENTRY_START   = 2'd1;
    localparam [1:0] ENTRY_END     = 2'd2;
    localparam [1:0] ENTRY_TAKE    = 2'd3;

    localparam [10:0] HEADER_END = 11'd26;

    // target and duplicate flags, outside rst_rgmii
    // verilator lint_off PROCASSINIT
    reg [36:0] target = 37'd0;
    reg [7:0]  received = 8'd0;
    reg        pending = 1'b0;
    reg [40:0] pending_data = 41'd0;
    initial target_acknowledge = 1'b0;
    initial result_send = 1'b0;
    initial fifo_write = 1'b0;
    // verilator lint_on PROCASSINIT

    // target word: generation, late slot, late frame, late valid, scheduled, slot, frame, valid
    wire        target_valid = target[0];
    wire [7:0]  target_frame = target[8:1];
    wire [4:0]  target_slot = target[13:9];
    wire        target_scheduled = target[14];
    wire        late_valid = target[15];
    wire [7:0]  late_frame = target[23:16];
    wire [4:0]  late_slot = target[28:24];
    wire [7:0]  target_generation = target[36:29];

    reg  [10:0] position;
    reg         position_zero;
    reg         header_next;
    reg         past_addresses;

    // Targets are taken only between frames and with room for the take
    // record beyond our last three writes, which the FIFO's free count may
    // not show yet. The held word is stable while its request is up and our
    // copy changes only when we take, so the compare is made a cycle ahead.
    wire target_seen;
    // verilator lint_off PROCASSINIT
    reg  take_room = 1'b0;
    reg  target_changed = 1'b0;
    // verilator lint_on PROCASSINIT
    wire target_ready = position_zero && !frame_end && take_room;
    wire target_take = target_seen && !target_acknowledge && target_ready;

    sync_bit sync_target (.clock(rgmii_rxc), .d(target_request), .q(target_seen));

    always @(posedge rgmii_rxc) begin
        take_room <= fifo_free > 11'd3;
        target_changed <= {target_word[36:29], target_word[13:0]} != {target_generation, target[13:0]};
        if (!target_seen)
            target_acknowledge <= 1'b0;
        else if (target_ready)
            target_acknowledge <= 1'b1;
        if (target_take)
            target <= target_word;
    end

    // header fields
    reg        match;
    reg        check_byte;
    reg [7:0]  expected_byte;
    reg        version_ok;
    reg        is_data;
    reg        is_keepalive;
    reg [7:0]  header_frame;
    reg [4:0]  header_slot;
    reg        slot_ok;
    reg [1:0]  user;
    reg        symbol;
    reg        user_ok;
    reg [1:0]  header_modulation;
    reg        modulation_ok;
    reg        zero_ok;
    reg [15:0] header_length;
    reg [31:0] sequence_number;

    // Destination and EtherType bytes, prepared a byte ahead. A one-hot
    // register marks the first 13 byte positions, so nothing here waits for
    // the position counter.
    wire [10:0] position_next = position + 11'd1;
    reg  [12:0] early;
    wire [7:0]  address_byte = ({8{early[0]}} & own_mac[39:32]) | ({8{early[1]}} & own_mac[31:24])
                               | ({8{early[2]}} & own_mac[23:16]) | ({8{early[3]}} & own_mac[15:8])
                               | ({8{early[4]}} & own_mac[7:0]) | ({8{early[11]}} & ethertype[15:8])
                               | ({8{early[12]}} & ethertype[7:0]);

    // judgement
    // Targets change only between frames and the duplicate flags only at a
    // frame's end, so we judge the header over bytes 22 to 24 and keep the
    // verdict ready for the last header byte.
    wire [2:0]  region = {user, symbol};
    reg  [15:0] expected_length;

    always @(*)
        case (header_modulation)
            2'd0:    expected_length = 16'd300;
            2'd1:    expected_length = 16'd600;
            default: expected_length = 16'd900;
        endcase

    reg        fields_ok;
    reg        data_length_ok;
    reg        empty_length_ok;
    reg        late_match;
    reg        unscheduled;
    reg        duplicate;
    reg [15:0] needed;
    reg        has_room;
    reg        format_ok;
    reg [2:0]  judgement;
    reg        start_ok;

    always @(posedge rgmii_rxc)
        if (byte_valid) begin
            if (position == 11'd22) begin
                fields_ok <= version_ok && user_ok && zero_ok && slot_ok && modulation_ok;
                data_length_ok <= header_length == expected_length;
                empty_length_ok <= header_length == 16'd0;
                late_match <= late_valid && header_frame == late_frame && header_slot == late_slot;
                unscheduled <= !target_valid || !target_scheduled || header_frame != target_frame
                               || header_slot != target_slot;
                duplicate <= received[region];
                needed <= {2'd0, header_length[15:2]} + 16'd2;
            end

            // A frame that finds no room in the FIFO for its payload and both
            // records is dropped as late. Legal traffic never does, see
            // "Fronthaul", section "FIFO sizing".
            if (position == 11'd23) begin
                has_room <= {5'd0, fifo_free} >= needed;
                format_ok <= (is_data && fields_ok && data_length_ok)
                             || (is_keepalive && version_ok && empty_length_ok);
            end

            if (position == 11'd24) begin
                start_ok <= match && format_ok && is_data && !late_match && !unscheduled
                            && !duplicate && has_room;
                if (!format_ok)
                    judgement <= RESULT_FORMAT;
                else if (is_keepalive)
                    judgement <= RESULT_KEEPALIVE;
                else if (late_match)
                    judgement <= RESULT_LATE;
                else if (unscheduled)
                    judgement <= RESULT_UNSCHEDULED;
                else if (duplicate)
                    judgement <= RESULT_DUPLICATE;
                else if (!has_room)
                    judgement <= RESULT_LATE;
                else
                    judgement <= RESULT_ACCEPTED;
            end
        end

    reg        judged;
    reg [2:0]  verdict;
    reg        writing;
    reg [23:0] word_bytes;
    reg [15:0] payload_left;
    reg        in_payload;
    reg        word_due;
    reg [2:0]  trailer;

    // Position compares are made a byte ahead, so the FIFO entry is chosen
    // from registered flags only.
    wire header_last = byte_valid && header_next;
    wire ours = match && past_addresses;

    // result at the end of the frame
    reg [2:0] outcome;
    reg       frame_valid;

    always @(*) begin
        frame_valid = 1'b0;
        if (!judged || verdict == RESULT_FORMAT)
            outcome = RESULT_FORMAT;
        else if (verdict != RESULT_ACCEPTED && verdict != RESULT_KEEPALIVE) begin
            outcome = verdict;
            frame_valid = frame_good;
        end else if (!frame_good)
            outcome = RESULT_CRC;
        else if (verdict == RESULT_ACCEPTED && (in_payload || trailer != 3'd4))
            outcome = RESULT_FORMAT;
        else begin
            outcome = verdict;
            frame_valid = 1'b1;
        end
    end

    wire report = frame_end && ours && !rst_rgmii;

    // frame state and FIFO records
    // The take, start, payload and end entries come from different cycles of
    // a frame, so the entry is an OR of the four.
    wire take_now = target_take && target_changed;
    wire start_now = header_last && start_ok;
    wire payload_now = byte_valid && writing && in_payload && word_due;
    wire end_now = frame_end && writing && !rst_rgmii;

    always @(posedge rgmii_rxc) begin
        fifo_write <= take_now || (!rst_rgmii && (start_now || payload_now || end_now));
        fifo_entry <= ({36{take_now}} & {ENTRY_TAKE, 12'd0, target_word[36:29], target_word[13:0]})
                      | ({36{start_now}} & {ENTRY_START, 18'd0, header_slot, header_frame, symbol, user})
                      | ({36{payload_now}} & {ENTRY_PAYLOAD, 2'd0, word_bytes, byte_data})
                      | ({36{end_now}} & {ENTRY_END, 18'd0, header_slot, header_frame, header_modulation,
                                          outcome == RESULT_ACCEPTED});
    end

    always @(posedge rgmii_rxc)
        if (rst_rgmii || frame_end) begin
            position <= 11'd0;
            position_zero <= 1'b1;
            header_next <= 1'b0;
            past_addresses <= 1'b0;
            match <= 1'b1;
            check_byte <= 1'b1;
            expected_byte <= own_mac[47:40];
            early <= 13'd1;
            judged <= 1'b0;
            writing <= 1'b0;
            payload_left <= 16'd0;
            in_payload <= 1'b0;
        end else begin
            if (byte_valid) begin
                if (position != 11'h7ff)
                    position <= position_next;
                position_zero <= 1'b0;
                header_next <= position == HEADER_END - 11'd2;
                if (position == 11'd13)
                    past_addresses <= 1'b1;

                if (check_byte && byte_data != expected_byte)
                    match <= 1'b0;
                check_byte <= |{early[12:11], early[4:0]};
                early <= {early[11:0], 1'b0};
                expected_byte <= address_byte;

                case (position)
                    11'd14: begin
                        version_ok <= byte_data[7:4] == 4'd1;
                        is_data <= byte_data[3:0] == 4'd0;
                        is_keepalive <= byte_data[3:0] == 4'd1;
                    end
                    11'd15: header_frame <= byte_data;
                    11'd16: begin
                        header_slot <= byte_data[4:0];
                        slot_ok <= byte_data < 8'd20;
                    end
                    11'd17: begin
                        user <= byte_data[1:0];
                        symbol <= byte_data[4];
                        user_ok <= byte_data[7:5] == 3'd0 && byte_data[3:2] == 2'd0;
                    end
                    11'd18: begin
                        header_modulation <= byte_data[1:0];
                        modulation_ok <= byte_data < 8'd3;
                    end
                    11'd19: zero_ok <= byte_data == 8'd0;
                    11'd20: header_length[15:8] <= byte_data;
                    11'd21: header_length[7:0] <= byte_data;
                    default: ;
                endcase
                if (position >= 11'd22 && position < HEADER_END)
                    sequence_number <= {sequence_number[23:0], byte_data};

                // payload, four bytes an entry, then the FCS
                word_bytes <= {word_bytes[15:0], byte_data};
                if (in_payload) begin
                    payload_left <= payload_left - 16'd1;
                    in_payload <= payload_left != 16'd1;
                    word_due <= payload_left[1:0] == 2'd2;
                end else if (judged && trailer != 3'd7) begin
                    trailer <= trailer + 3'd1;
                end
            end else if (position_zero) begin
                // Follow FH_MAC_HIGH until the first byte arrives, so a
                // change applies to the next frame that starts after it.
                expected_byte <= own_mac[47:40];
            end

            if (header_last) begin
                judged <= 1'b1;
                verdict <= judgement;
                writing <= start_ok;
                payload_left <= header_length;
                in_payload <= header_length != 16'd0;
                word_due <= header_length[1:0] == 2'd1;
                trailer <= 3'd0;
            end
        end

    // result queue, outside rst_rgmii
    // One result can wait behind the one offered to the crossing. Frames with
    // a header end at least 46 rgmii_rxc cycles apart and a crossing takes
    // under 20, so legal traffic never finds both full.
    wire        result_taken = result_send && !result_busy;
    wire [40:0] result = {sequence_number, header_slot, frame_valid, outcome};

    always @(posedge rgmii_rxc) begin
        if (result_taken) begin
            if (pending) begin
                result_data <= pending_data;
                pending <= report;
                pending_data <= result;
            end else if (report) begin
                result_data <= result;
            end else begin
                result_send <= 1'b0;
            end
        end else if (report) begin
            if (!result_send) begin
                result_data <= result;
                result_send <= 1'b1;
            end else if (!pending) begin
                pending_data <= result;
                pending <= 1'b1;
            end
        end

        if (target_take && target_changed)
            received <= 8'd0;
        else if (report && writing && outcome == RESULT_ACCEPTED)
            received[region] <= 1'b1;
    end

endmodule
