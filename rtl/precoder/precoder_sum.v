// Two-operand signed sum, kept as its own module so that Yosys maps it to one carry chain
(* keep_hierarchy *)
module precoder_sum #(
    parameter WIDTH = 34
) (
    input  wire signed [WIDTH-1:0] a,
    input  wire signed [WIDTH-1:0] b,
    output wire signed [WIDTH:0]   y
);

    assign y = a + b;

endmodule
