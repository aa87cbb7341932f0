// Registered copies of a synchronous reset, one for each unit it resets

module reset_copies #(
    parameter COPIES = 2
) (
    input  wire              clock,
    input  wire              reset_in,
    output wire [COPIES-1:0] reset_out
);

    genvar k;
    generate
        for (k = 0; k < COPIES; k = k + 1) begin : copy
            // The power-up value is the configured register state.
            // verilator lint_off PROCASSINIT
            reg held = 1'b1;
            // verilator lint_on PROCASSINIT

            // keep stops synthesis from merging the copies into one register.
            (* keep *)
            always @(posedge clock)
                held <= reset_in;

            assign reset_out[k] = held;
        end
    endgenerate

endmodule
