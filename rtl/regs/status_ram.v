// Status RAM, written in clk_core and read in clk_sys, two banks of 128 words

module status_ram (
    input  wire        clk_core,
    input  wire        write,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,

    input  wire        clk_sys,
    input  wire [7:0]  read_address,
    output wire [31:0] read_data
);

    // A word is read two clk_sys cycles after its address. Synthesis takes
    // two EBRs with the read port's output register, because the EBR clock to
    // output without it (5.05 ns) leaves no room at 166.67 MHz. Yosys never
    // sets that register when it infers a RAM, so the primitive is placed here.
`ifdef SYNTHESIS
    genvar half;

    generate
        for (half = 0; half < 2; half = half + 1) begin : halves
            wire [17:0] read_half;

            DP16KD #(
                .DATA_WIDTH_A(18),
                .DATA_WIDTH_B(18),
                .REGMODE_A("NOREG"),
                .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"),
                .ASYNC_RESET_RELEASE("SYNC"),
                .CSDECODE_A("0b000"),
                .CSDECODE_B("0b000"),
                .WRITEMODE_A("NORMAL"),
                .WRITEMODE_B("NORMAL"),
                .GSR("DISABLED")
            ) memory (
                .CLKA(clk_core), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(1'b0),
                .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                .ADA13(1'b0), .ADA12(1'b0), .ADA11(write_address[7]), .ADA10(write_address[6]),
                .ADA9(write_address[5]), .ADA8(write_address[4]), .ADA7(write_address[3]),
                .ADA6(write_address[2]), .ADA5(write_address[1]), .ADA4(write_address[0]),
                .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
                .DIA17(1'b0), .DIA16(1'b0),
                .DIA15(write_data[16*half + 15]), .DIA14(write_data[16*half + 14]),
                .DIA13(write_data[16*half + 13]), .DIA12(write_data[16*half + 12]),
                .DIA11(write_data[16*half + 11]), .DIA10(write_data[16*half + 10]),
                .DIA9(write_data[16*half + 9]), .DIA8(write_data[16*half + 8]),
                .DIA7(write_data[16*half + 7]), .DIA6(write_data[16*half + 6]),
                .DIA5(write_data[16*half + 5]), .DIA4(write_data[16*half + 4]),
                .DIA3(write_data[16*half + 3]), .DIA2(write_data[16*half + 2]),
                .DIA1(write_data[16*half + 1]), .DIA0(write_data[16*half]),
                .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
                .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

                .CLKB(clk_sys), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
                .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                .ADB13(1'b0), .ADB12(1'b0), .ADB11(read_address[7]), .ADB10(read_address[6]),
                .ADB9(read_address[5]), .ADB8(read_address[4]), .ADB7(read_address[3]),
                .ADB6(read_address[2]), .ADB5(read_address[1]), .ADB4(read_address[0]),
                .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
                .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
                .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
                .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
                .DOB17(read_half[17]), .DOB16(read_half[16]), .DOB15(read_half[15]), .DOB14(read_half[14]),
                .DOB13(read_half[13]), .DOB12(read_half[12]), .DOB11(read_half[11]), .DOB10(read_half[10]),
                .DOB9(read_half[9]), .DOB8(read_half[8]), .DOB7(read_half[7]), .DOB6(read_half[6]),
                .DOB5(read_half[5]), .DOB4(read_half[4]), .DOB3(read_half[3]), .DOB2(read_half[2]),
                .DOB1(read_half[1]), .DOB0(read_half[0])
            );

            assign read_data[16*half +: 16] = read_half[15:0];
        end
    endgenerate
`else
    reg [31:0] memory [0:255];
    reg [31:0] read_word;
    reg [31:0] read_output;

    always @(posedge clk_core)
        if (write)
            memory[write_address] <= write_data;

    always @(posedge clk_sys) begin
        read_word <= memory[read_address];
        read_output <= read_word;
    end

    assign read_data = read_output;
`endif

endmodule
