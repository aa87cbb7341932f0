// Clause 22 MDIO frame engine, MDC at clk_sys / 64

module mdio_master (
    input  wire        clk_sys,
    input  wire        rst_sys,

    input  wire        start,
    input  wire [26:0] command,
    output wire        busy,
    output wire [15:0] read_data,
    output reg         read_valid,

    output reg         phy_mdc,
    input  wire        phy_mdio_in,
    output reg         phy_mdio_out,
    output reg         phy_mdio_enable
);

    // command is {read, phy[4:0], register[4:0], write data[15:0]}, and the
    // bank refuses a new one while we are busy, so it stands still for the
    // whole frame and we read the bits straight from it.
    wire mdio_in;

    sync_bit sync_mdio (.clock(clk_sys), .d(phy_mdio_in), .q(mdio_in));

    reg        running;
    reg        reading;
    reg [5:0]  phase;
    reg [6:0]  bit_count;
    reg [15:0] capture;

    assign busy = running || start;
    assign read_data = capture;

    // 32 ones of preamble, then start, opcode, addresses, turnaround and
    // data. Bit k of the frame after the first is at k mod 32 of the tail,
    // the start bit at 31 and the rest from 0.
    wire [31:0] frame_tail = {2'b01, reading ? 2'b10 : 2'b01, command[25:16], 2'b10, command[15:0]};
    wire [31:0] tail_by_count;
    reg         frame_bit;

    genvar position;

    generate
        for (position = 0; position < 31; position = position + 1) begin : tail_order
            assign tail_by_count[position] = frame_tail[30 - position];
        end
    endgenerate

    assign tail_by_count[31] = frame_tail[31];

    // The count moves only at a falling MDC edge, 64 cycles apart, so the
    // next bit is picked a cycle after it.
    always @(posedge clk_sys)
        frame_bit <= bit_count < 7'd31 || (bit_count != 7'd63 && tail_by_count[bit_count[4:0]]);

    // The PHY samples MDIO on the rising edge of MDC. We change MDIO at the
    // falling edge and sample the PHY's bits just before the rising edge. Both
    // edges are flagged a cycle ahead, at phases 31 and 63.
    reg mdc_rise;
    reg mdc_fall;

    always @(posedge clk_sys)
        if (rst_sys) begin
            running <= 1'b0;
            reading <= 1'b0;
            phase <= 6'd0;
            bit_count <= 7'd0;
            phy_mdc <= 1'b0;
            phy_mdio_out <= 1'b0;
            phy_mdio_enable <= 1'b0;
            read_valid <= 1'b0;
            mdc_rise <= 1'b0;
            mdc_fall <= 1'b0;
        end else begin
            read_valid <= 1'b0;
            mdc_rise <= running && phase == 6'd30;
            mdc_fall <= running && phase == 6'd62;

            if (start && !running) begin
                running <= 1'b1;
                reading <= command[26];
                phase <= 6'd0;
                bit_count <= 7'd0;
                // the first preamble bit goes on the line at once
                phy_mdio_out <= 1'b1;
                phy_mdio_enable <= 1'b1;
            end else if (running) begin
                phase <= phase + 6'd1;

                if (mdc_rise) begin
                    phy_mdc <= 1'b1;
                    if (reading && bit_count >= 7'd48)
                        capture <= {capture[14:0], mdio_in};
                end

                if (mdc_fall) begin
                    phy_mdc <= 1'b0;
                    bit_count <= bit_count + 7'd1;
                    phy_mdio_out <= frame_bit;
                    // a read releases the line from the turnaround on
                    phy_mdio_enable <= !(reading && bit_count >= 7'd45) && bit_count != 7'd63;
                    if (bit_count == 7'd63) begin
                        running <= 1'b0;
                        if (reading)
                            read_valid <= 1'b1;
                    end
                end
            end
        end

endmodule
