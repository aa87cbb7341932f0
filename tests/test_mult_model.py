"""fft_multiplier and the MULT18X18D simulation model in Icarus."""

import re

import pytest

SOURCES = ["tests/unit/fft/tb_multiplier.v", "rtl/fft/fft_multiplier.v", "sim/ecp5/MULT18X18D.v"]
VERDICT = re.compile(r"^(PASS|FAIL) tb_multiplier\b.*$", re.MULTILINE)
COUNTS = re.compile(r"^PASS tb_multiplier: (\d+) pipelined and (\d+) direct products$", re.MULTILINE)
PAIRS = 25 + 4000


def build(root):
    directory = root / "build" / "test_mult_model"
    directory.mkdir(parents=True, exist_ok=True)
    return directory


def compile_bench(run, tool, root, name, *defines):
    image = build(root) / f"{name}.vvp"
    command = [tool("iverilog"), "-g2005", "-Wall", "-s", "tb_multiplier", *defines, "-o", str(image),
               *(str(root / source) for source in SOURCES)]
    result = run(command, timeout=300)
    return result.returncode, result.stdout + result.stderr, image


@pytest.fixture(scope="module")
def bench(run, tool, root):
    code, log, image = compile_bench(run, tool, root, "tb_multiplier")
    assert code == 0, log
    return image


def simulate(run, tool, root, image, name, *plusargs):
    result = run([tool("vvp"), "-n", str(image), *plusargs], timeout=300)
    log = result.stdout + result.stderr
    (build(root) / f"{name}.log").write_text(log)
    verdicts = VERDICT.findall(log)
    assert len(verdicts) == 1, "no result line from the testbench\n" + log[-3000:]
    return result.returncode, verdicts[0], log


def test_products(run, tool, root, bench):
    """Extremes in every combination and 4,000 random pairs, one pair per cycle, two cycles to the product."""
    code, verdict, log = simulate(run, tool, root, bench, "products")
    assert code == 0 and verdict == "PASS", log[-3000:]
    assert COUNTS.search(log).groups() == (str(PAIRS), str(PAIRS)), log[-3000:]


def test_bench_catches_a_late_product(run, tool, root, bench):
    """Expecting the product a cycle late must fail."""
    _, verdict, log = simulate(run, tool, root, bench, "latency_3", "+latency=3")
    assert verdict == "FAIL", log[-3000:]


def test_unmodelled_setting_stops_elaboration(run, tool, root):
    """An output register on CLK1 is outside the model and must not elaborate."""
    code, log, _ = compile_bench(run, tool, root, "bad_config", "-DBAD_CONFIG")
    (build(root) / "bad_config.log").write_text(log)
    assert code != 0, log
    assert "MULT18X18D_configuration_not_modelled" in log, log
