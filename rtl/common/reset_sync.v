// Reset synchronizer, asserted at once and released on the destination clock

module reset_sync #(
    parameter STAGES = 3
) (
    input  wire clock,
    input  wire reset_in,
    output wire reset_out
);

    // The power-up value is the configured register state.
    // verilator lint_off PROCASSINIT
    (* async_reg = "true" *) reg [STAGES-1:0] stage = {STAGES{1'b1}};

    // keep stops synthesis from merging two synchronizers of one reset.
    (* keep *)
    always @(posedge clock or posedge reset_in)
        if (reset_in)
            stage <= {STAGES{1'b1}};
        else
            stage <= {stage[STAGES-2:0], 1'b0};

`ifdef SIM_SYNC_JITTER
    // Simulation only. A release reaches the domain one cycle late at random.
    reg        held = 1'b1;
    reg        late = 1'b0;
    integer    seed;
    integer    base;
    integer    k;
    reg [8*256-1:0] path;

    initial begin
        $sformat(path, "%m");
        seed = 32'h811c9dc5;
        for (k = 0; k < 256; k = k + 1)
            seed = (seed ^ {24'd0, path[8*k +: 8]}) * 32'h01000193;
        if ($value$plusargs("seed=%d", base))
            seed = seed ^ (base * 32'h9e3779b9);
        for (k = 0; k < 4; k = k + 1)
            base = $random(seed);
    end

    always @(posedge clock or posedge reset_in)
        if (reset_in) begin
            held <= 1'b1;
            late <= $random(seed) % 2 != 0;
        end else begin
            held <= stage[STAGES-1];
        end

    assign reset_out = late ? held : stage[STAGES-1];
`else
    assign reset_out = stage[STAGES-1];
`endif

endmodule
