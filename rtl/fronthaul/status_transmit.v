// Status frame transmitter: one type-2 frame per slot on RGMII, with preamble and FCS

module status_transmit (
    input  wire         clk_sys,
    input  wire         rst_sys,

    input  wire         content_valid,
    input  wire [82:0]  content,
    input  wire [2:0]   mute_low_bits,
    input  wire         status_enable,
    input  wire [111:0] mac_fields,

    output reg  [7:0]   tx_data,
    output reg  [1:0]   tx_control,
    output reg          frame_sent
);

    // 8 bytes of preamble and SFD, 60 bytes of frame, 4 of FCS, 12 of gap
    localparam [6:0] FCS_FIRST = 7'd68;
    localparam [6:0] LAST_BYTE = 7'd71;
    localparam [6:0] GAP_END   = 7'd83;

    reg         sending;
    reg  [6:0]  index;
    reg  [47:0] own_mac;
    reg  [47:0] peer_mac;
    reg  [15:0] ethertype;
    reg  [31:0] sequence_number;
    reg  [31:0] crc;
    reg  [7:0]  frame_byte;
    reg  [7:0]  byte_held;
    reg  [6:0]  index_held;
    reg         byte_valid;

    // content fields, the undefined register bits left out
    wire [7:0]  frame_number = content[7:0];
    wire [4:0]  slot = content[12:8];
    wire [31:0] mute_status = {15'd0, content[20], 6'd0, content[19:13], mute_low_bits};
    wire [31:0] calibration_status = {8'd0, content[41:26], 3'd0, content[25:21]};
    wire [31:0] fronthaul_status = {16'd0, content[50:43], 7'd0, content[42]};
    wire [31:0] last_received = content[82:51];
    wire [31:0] crc_next;

    crc32_byte step (.crc_in(crc), .data(byte_held), .crc_out(crc_next));

    function [7:0] byte_of;
        input [31:0] word;
        input [1:0]  position;
        case (position)
            2'd0:    byte_of = word[31:24];
            2'd1:    byte_of = word[23:16];
            2'd2:    byte_of = word[15:8];
            default: byte_of = word[7:0];
        endcase
    endfunction

    `include "../regs/select_item.vh"

    // the 60 bytes after the SFD as 15 words, padding included
    wire [3:0]   word_index = index[5:2] - 4'd2;
    wire [511:0] frame_words = {
        160'd0,
        {last_received[15:0], 16'd0},
        {fronthaul_status[15:0], last_received[31:16]},
        {calibration_status[15:0], fronthaul_status[31:16]},
        {mute_status[15:0], calibration_status[31:16]},
        {sequence_number[15:0], mute_status[31:16]},
        {16'h0010, sequence_number[31:16]},
        {3'd0, slot, 24'd0},
        {ethertype, 8'h12, frame_number},
        own_mac[31:0],
        {peer_mac[15:0], own_mac[47:32]},
        peer_mac[47:16]
    };
    wire [31:0]  frame_word;

    assign frame_word = select_item({1'b0, word_index}, {512'd0, frame_words});

    // The word and then the byte are chosen in the two cycles before the
    // byte goes out, and the CRC works on the registered byte, with the FCS
    // taken from the CRC as it goes out.
    reg [31:0] word_held;
    reg [6:0]  index_word;
    reg        word_valid;

    always @(*)
        if (index_word < 7'd7)
            frame_byte = 8'h55;
        else if (index_word == 7'd7)
            frame_byte = 8'hD5;
        else
            frame_byte = byte_of(word_held, index_word[1:0]);

    always @(posedge clk_sys)
        if (rst_sys) begin
            sending <= 1'b0;
            index <= 7'd0;
            word_valid <= 1'b0;
            byte_valid <= 1'b0;
            tx_data <= 8'd0;
            tx_control <= 2'b00;
            frame_sent <= 1'b0;
            sequence_number <= 32'd0;
            crc <= 32'hffffffff;
        end else begin
            frame_sent <= 1'b0;
            word_valid <= 1'b0;
            byte_valid <= 1'b0;
            tx_data <= 8'd0;
            tx_control <= 2'b00;

            // word and byte selection
            if (!sending) begin
                if (content_valid && status_enable) begin
                    sending <= 1'b1;
                    index <= 7'd0;
                    {ethertype, peer_mac, own_mac} <= mac_fields;
                end
            end else begin
                index <= index + 7'd1;
                word_valid <= index <= LAST_BYTE;
                word_held <= frame_word;
                index_word <= index;
                if (index == GAP_END)
                    sending <= 1'b0;
            end

            byte_valid <= word_valid;
            byte_held <= frame_byte;
            index_held <= index_word;

            // output and CRC
            if (byte_valid) begin
                tx_control <= 2'b11;
                if (index_held >= FCS_FIRST)
                    tx_data <= ~byte_of(crc, 2'd3 - index_held[1:0]);
                else
                    tx_data <= byte_held;
                if (index_held == 7'd7)
                    crc <= 32'hffffffff;
                else if (index_held < FCS_FIRST)
                    crc <= crc_next;
                if (index_held == LAST_BYTE) begin
                    frame_sent <= 1'b1;
                    sequence_number <= sequence_number + 32'd1;
                end
            end
        end

endmodule
