# Whole-design synthesis for the LFE5U-85F

set top $::env(TOP)
set out $::env(OUT)

yosys read_verilog {*}[lsort [glob rtl/*/*.v]]

# Units keep their own modules so that utilization can be counted per unit, which
# stops optimization across unit boundaries. Place and route takes the flattened
# netlist, which is about 8% smaller.
if {[info exists ::env(FLATTEN)] && $::env(FLATTEN)} {
    yosys synth_ecp5 -top $top
} else {
    yosys synth_ecp5 -top $top -noflatten
}

# nextpnr places the complement leg of an LVDS pair with its true leg, so the
# _n ports exist for simulation only and must leave the netlist before packing.
yosys delete -port $top/adc_lane_n $top/adc_fclk_n $top/dac_lane_n $top/dac_fclk_n
yosys opt_clean

yosys tee -q -o $out/stat.json stat -json -top $top
yosys tee -q -o $out/stat.txt stat -top $top
yosys write_json $out/$top.json
