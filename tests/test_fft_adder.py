"""The FFT butterfly's hand-placed carry cells against the model that simulation uses."""

import re

import pytest

FFT_SOURCES = ["rtl/fft/fft_core.v", "rtl/fft/fft_butterfly.v", "rtl/fft/fft_rotator.v",
               "rtl/fft/fft_rotator_w8.v", "rtl/fft/fft_twiddle_rom.v", "rtl/fft/fft_adder.v",
               "rtl/fft/fft_multiplier.v"]

SETTING = re.compile(r"\$paramod\\fft_adder\\PROPAGATE=8'([01]{8})\\GENERATE=4'([01]{4})")


def yosys_output(run, tool, script, tmp_path):
    path = tmp_path / "script.ys"
    path.write_text(script)
    result = run([tool("yosys"), "-s", str(path)], timeout=300)
    return result.returncode, result.stdout + result.stderr


def settings_in_use(run, tool, root, tmp_path):
    data = run([tool("yosys-config"), "--datdir"]).stdout.strip()
    script = (f"read_verilog -DSYNTHESIS -lib {data}/ecp5/cells_bb.v\n"
              f"read_verilog -DSYNTHESIS -I{root}/rtl/fft {' '.join(str(root / s) for s in FFT_SOURCES)}\n"
              "hierarchy -top fft_core\n")
    code, text = yosys_output(run, tool, script, tmp_path)
    assert code == 0, text[-2000:]
    return sorted(set(SETTING.findall(text)))


# The cells as synthesized, with Yosys's own CCU2C and LUT4 models read where they
# lie, against the bit-by-bit model that simulation takes outside SYNTHESIS.
def proof_script(data, adder, cells, model):
    wrapper = ("module wrap #(parameter [7:0] P = 8'h00, parameter [3:0] G = 4'h0) ("
               "input [17:0] a, b, c, input carry, output [18:0] sum); "
               "fft_adder #(.PROPAGATE(P), .GENERATE(G)) dut (.a(a), .b(b), .c(c), .carry(carry), .sum(sum)); "
               "endmodule")
    return f"""read_verilog -DSYNTHESIS {adder}
read_verilog {data}/ecp5/common_sim.vh {data}/ecp5/ccu2c_sim.vh
read_verilog <<EOT
{wrapper}
EOT
chparam -set P 8'b{cells[0]} -set G 4'b{cells[1]} wrap
hierarchy -top wrap
flatten; proc; opt_clean
rename wrap gate
design -stash gate
read_verilog -nosynthesis {adder}
read_verilog <<EOT
{wrapper}
EOT
chparam -set P 8'b{model[0]} -set G 4'b{model[1]} wrap
hierarchy -top wrap
flatten; proc; opt_clean
rename wrap gold
design -stash gold
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
"""


def prove(run, tool, root, tmp_path, cells, model):
    data = run([tool("yosys-config"), "--datdir"]).stdout.strip()
    code, text = yosys_output(run, tool, proof_script(data, root / "rtl/fft/fft_adder.v", cells, model), tmp_path)
    return code == 0 and "SAT proof finished - no model found: SUCCESS!" in text, text


def test_every_adder_setting_matches_its_model(run, tool, root, tmp_path):
    settings = settings_in_use(run, tool, root, tmp_path)
    assert len(settings) >= 4, settings
    for setting in settings:
        proved, text = prove(run, tool, root, tmp_path, setting, setting)
        assert proved, f"{setting}: {text[-1500:]}"


def test_proof_sees_a_wrong_setting(run, tool, root, tmp_path):
    proved, _ = prove(run, tool, root, tmp_path, ("10100110", "0110"), ("10100110", "1001"))
    assert not proved

