"""Build flow: lint, synthesis and packing of the design, and the flow tools on a small design."""

import json
import os
import re
import shutil
import struct
import sys
import zlib

import pytest

from tools import clock_table

FORBIDDEN = ("--timing-allow-fail", "--lpf-allow-unconstrained")
SETTINGS = ["TOP=flow_counter", "LPF=constraints/flow_counter.lpf", "CLOCKS=constraints/clocks.csv",
            "BUDGET=constraints/budget.csv"]


def output(result):
    return result.stdout + result.stderr


# The design itself

def test_design_lints(make):
    result = make("lint", timeout=1200)
    assert result.returncode == 0, output(result)


def test_design_synthesizes(make, root):
    result = make("synth", timeout=3600)
    assert result.returncode == 0, output(result)
    assert (root / "build" / "synth" / "barrage_top.json").is_file()
    print((root / "build" / "synth" / "utilization.md").read_text())


def test_design_packs(make, root):
    result = make("pack", timeout=3600)
    assert result.returncode == 0, output(result)
    print((root / "build" / "pack" / "report.md").read_text())


def forbidden_options(paths):
    return [(str(path), option) for path in paths for option in FORBIDDEN if option in path.read_text()]


def test_no_allow_fail_options(root):
    paths = [root / "Makefile", root / ".ci" / "run", *(root / "flow").iterdir(), *(root / "tools").glob("*.py")]
    assert forbidden_options([p for p in paths if p.is_file()]) == []


def test_forbidden_option_check_sees_a_bad_script(tmp_path):
    script = tmp_path / "Makefile"
    script.write_text("pnr:\n\tnextpnr-ecp5 --85k --timing-allow-fail\n")
    assert forbidden_options([script]) == [(str(script), "--timing-allow-fail")]


# Clock table

def test_clock_targets(root):
    table = clock_table.load(root / "flow" / "clocks.csv")
    assert clock_table.target(table, "clk_core") == pytest.approx(92.16)
    assert clock_table.target(table, "clk_core", ooc=True) == pytest.approx(122.88)
    assert clock_table.target(table, "clk_weight", ooc=True) == pytest.approx(81.92)
    assert clock_table.target(table, "clk_sys", ooc=True) == pytest.approx(166.667, abs=1e-3)
    assert clock_table.target(table, "eclk_tx", ooc=True) == pytest.approx(184.32)
    for clock in ("eclk_rx", "sclk_rx", "rgmii_rxc", "clk_osc", "ref_rx_clk", "ref_tx_clk", "osc_clk"):
        assert clock in table


def test_clock_table_agrees_with_the_lpf(root):
    table = clock_table.load(root / "flow" / "clocks.csv")
    lpf = (root / "constraints" / "barrage.lpf").read_text()
    constrained = {name: float(mhz) for name, mhz in
                   re.findall(r'^FREQUENCY (?:PORT|NET) "(\w+)" ([\d.]+) MHZ;', lpf, flags=re.M)}
    assert constrained, "no FREQUENCY lines in constraints/barrage.lpf"
    for name, mhz in constrained.items():
        assert name in table, f"{name} is constrained in the LPF but not in flow/clocks.csv"
        assert table[name][0] == pytest.approx(mhz), name
    # clk_osc is osc_clk without a PLL, so the LPF constrains it through the pin.
    assert set(table) - set(constrained) == {"clk_osc"}
    assert table["clk_osc"][0] == table["osc_clk"][0]


def test_clock_aliases():
    assert clock_table.aliases("clk=clk_core;clk_b=clk_weight") == {"clk": "clk_core", "clk_b": "clk_weight"}
    assert clock_table.aliases("") == {}
    with pytest.raises(ValueError):
        clock_table.aliases("clk")


def test_clock_names_of_nextpnr_nets():
    assert clock_table.base_name("$glbnet$u_clocking.clk_core") == "clk_core"
    assert clock_table.base_name("$glbnet$rgmii_rxc$TRELLIS_IO_IN") == "rgmii_rxc"
    assert clock_table.base_name("clk_weight") == "clk_weight"


# Content stamps

def test_stamp_changes_only_with_content(tmp_path, run, root):
    source = tmp_path / "unit.v"
    source.write_text("module unit; endmodule\n")
    stamp = tmp_path / "stage.sha"

    def update(*options):
        result = run([sys.executable, str(root / "tools" / "stamp.py"), str(stamp), *options, str(source)])
        assert result.returncode == 0, output(result)
        return stamp.stat().st_mtime_ns, stamp.read_text()

    first = update("--tool", "echo 1.0", "--value=-abc9")
    os.utime(stamp, ns=(1, 1))
    assert update("--tool", "echo 1.0", "--value=-abc9")[0] == 1
    os.utime(source)
    assert update("--tool", "echo 1.0", "--value=-abc9")[0] == 1
    assert update("--tool", "echo 1.1", "--value=-abc9")[1] != first[1]
    assert update("--tool", "echo 1.1", "--value=-noabc9")[1] != first[1]
    source.write_text("module unit ; endmodule\n")
    os.utime(stamp, ns=(1, 1))
    assert update("--tool", "echo 1.1", "--value=-noabc9")[0] != 1


def test_stamp_fails_on_a_missing_input(tmp_path, run, root):
    result = run([sys.executable, str(root / "tools" / "stamp.py"), str(tmp_path / "s.sha"), str(tmp_path / "gone.v")])
    assert result.returncode != 0
    assert "does not exist" in output(result)


# Test summary

JUNIT = """<?xml version="1.0" encoding="utf-8"?>
<testsuites><testsuite name="pytest">
<testcase classname="tests.a" name="test_ok" />
<testcase classname="tests.a" name="test_also_ok" />
{extra}
</testsuite></testsuites>
"""


def summary(tmp_path, run, root, extra="", status=0):
    path = tmp_path / "junit.xml"
    path.write_text(JUNIT.format(extra=extra))
    result = run([sys.executable, str(root / "tools" / "test_summary.py"), str(path), "--pytest-status", str(status)])
    return result.returncode, result.stdout.strip().splitlines()


def test_summary_counts_passes(tmp_path, run, root):
    assert summary(tmp_path, run, root) == (0, ["2 passed, 0 failed"])


def test_summary_counts_failures_errors_and_skips(tmp_path, run, root):
    extra = ('<testcase classname="tests.a" name="test_bad"><failure message="x" /></testcase>'
             '<testcase classname="tests.a" name="test_broken"><error message="y" /></testcase>'
             '<testcase classname="tests.a" name="test_skip"><skipped message="no tool" /></testcase>'
             '<testcase classname="tests.a" name="test_waived"><skipped message="waiver: board only" /></testcase>')
    code, lines = summary(tmp_path, run, root, extra, status=1)
    assert code == 1
    assert lines[-1] == "2 passed, 3 failed"
    assert "SKIPPED, counted as failed: tests.a::test_skip (no tool)" in lines
    assert any(line.startswith("WAIVED: tests.a::test_waived") for line in lines)


def test_summary_fails_on_a_broken_run(tmp_path, run, root):
    code, lines = summary(tmp_path, run, root, status=2)
    assert (code, lines[-1]) == (1, "2 passed, 1 failed")
    result = run([sys.executable, str(root / "tools" / "test_summary.py"), str(tmp_path / "none.xml"),
                  "--pytest-status", "0"])
    assert result.returncode == 1
    assert result.stdout.strip().splitlines()[-1] == "0 passed, 1 failed"


def test_summary_lists_known_misses_and_merges_runs(tmp_path, run, root):
    extra = ('<testcase classname="tests.a" name="test_known"><skipped type="pytest.xfail" '
             'message="known miss K-9: planted" /></testcase>'
             '<testcase classname="tests.a" name="test_plain_xfail"><skipped type="pytest.xfail" '
             'message="flaky" /></testcase>')
    code, lines = summary(tmp_path, run, root, extra)
    assert code == 1
    assert any(line.startswith("KNOWN MISS, failing as listed: tests.a::test_known") for line in lines)
    assert lines[-1] == "2 passed, 1 failed"

    other = tmp_path / "other.xml"
    other.write_text(JUNIT.format(extra='<testcase classname="tests.b" name="test_bad"><failure message="x" /></testcase>'))
    first = tmp_path / "first.xml"
    first.write_text(JUNIT.format(extra=""))
    tool_path = str(root / "tools" / "test_summary.py")
    result = run([sys.executable, tool_path, str(first), "--pytest-status", "0", "--also", str(other), "--also-status", "1"])
    assert result.returncode == 1
    assert result.stdout.strip().splitlines()[-1] == "4 passed, 1 failed"
    result = run([sys.executable, tool_path, str(first), "--pytest-status", "0", "--also", str(other)])
    assert result.returncode == 1


# Flow on a small design of our own

@pytest.fixture(scope="module")
def counter_tree(root):
    """Copy of the flow with the counter design as its RTL. Its build directory is kept
    between sessions, so the stamps decide what reruns."""
    tree = root / "build" / "flow" / "tree"
    for name in ("flow", "tools", "rtl", "constraints"):
        shutil.rmtree(tree / name, ignore_errors=True)
    tree.mkdir(parents=True, exist_ok=True)
    shutil.copy(root / "Makefile", tree)
    shutil.copytree(root / "flow", tree / "flow", ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copytree(root / "tools", tree / "tools", ignore=shutil.ignore_patterns("__pycache__"))
    case = root / "tests" / "cases" / "flow_counter"
    (tree / "rtl" / "counter").mkdir(parents=True)
    (tree / "constraints").mkdir()
    for path in case.glob("*.v"):
        shutil.copy(path, tree / "rtl" / "counter")
    for name in ("flow_counter.lpf", "clocks.csv", "budget.csv"):
        shutil.copy(case / name, tree / "constraints")
    return tree


@pytest.fixture(scope="module")
def routed(counter_tree, make, tool):
    tool("nextpnr-ecp5")
    tool("ecppack")
    result = make("-j2", "pnr", "PNR_SEED=1", "PNR_OTHER_SEEDS=2", *SETTINGS, cwd=counter_tree, timeout=1200)
    assert result.returncode == 0, output(result)
    return counter_tree / "build" / "pnr"


def test_counter_lints(counter_tree, make, tool):
    tool("verilator")
    result = make("lint", *SETTINGS, cwd=counter_tree)
    assert result.returncode == 0, output(result)


def test_lint_fails_on_an_unused_input(tmp_path, run, root, tool):
    tool("verilator")
    (tmp_path / "rtl" / "bad").mkdir(parents=True)
    (tmp_path / "rtl" / "bad" / "bad.v").write_text(
        "module bad (\n    input wire a,\n    input wire b,\n    output wire y\n);\n    assign y = a;\nendmodule\n")
    result = run([sys.executable, str(root / "tools" / "lint.py"), "--root", str(tmp_path), "--out", str(tmp_path / "out")])
    assert result.returncode != 0
    assert "UNUSEDSIGNAL" in output(result)


def test_lint_fails_without_rtl(tmp_path, run, root):
    result = run([sys.executable, str(root / "tools" / "lint.py"), "--root", str(tmp_path), "--out", str(tmp_path / "out")])
    assert result.returncode != 0
    assert "no RTL" in output(result)


def test_counter_synthesis_counts_units(counter_tree, make, tool):
    tool("yosys")
    result = make("synth", *SETTINGS, cwd=counter_tree)
    assert result.returncode == 0, output(result)
    text = (counter_tree / "build" / "synth" / "utilization.md").read_text()
    assert "| counter (pulse_counter) | 1 |" in text
    assert "| tally (event_tally) | 1 |" in text
    assert "Over budget: counter MULT18X18D 1 > 0." in text


def test_stages_follow_content_not_dates(counter_tree, make, tool):
    tool("yosys")
    assert make("synth", *SETTINGS, cwd=counter_tree).returncode == 0
    assert "yosys" not in make("synth", *SETTINGS, cwd=counter_tree).stdout

    for path in [*(counter_tree / "rtl" / "counter").iterdir(), *(counter_tree / "flow").iterdir()]:
        os.utime(path)
    assert "yosys" not in make("synth", *SETTINGS, cwd=counter_tree).stdout

    source = counter_tree / "rtl" / "counter" / "event_tally.v"
    original = source.read_text()
    source.write_text(original.replace("10'd3", "10'd5"))
    try:
        changed = make("synth", *SETTINGS, cwd=counter_tree)
    finally:
        source.write_text(original)
    assert changed.returncode == 0, output(changed)
    assert "yosys" in changed.stdout
    assert "yosys" in make("synth", *SETTINGS, cwd=counter_tree).stdout


def test_counter_packs(counter_tree, make, tool):
    tool("nextpnr-ecp5")
    result = make("pack", *SETTINGS, cwd=counter_tree)
    assert result.returncode == 0, output(result)
    text = (counter_tree / "build" / "pack" / "report.md").read_text()
    assert "| IO | 18 | 365 |" in text


def test_pack_fails_on_an_unplaced_port(counter_tree, make, tool):
    tool("nextpnr-ecp5")
    lpf = counter_tree / "constraints" / "flow_counter.lpf"
    partial = counter_tree / "constraints" / "partial.lpf"
    partial.write_text("".join(line for line in lpf.read_text().splitlines(True) if '"btn" SITE' not in line))
    result = make("pack", *SETTINGS[:1], "LPF=constraints/partial.lpf", *SETTINGS[2:], cwd=counter_tree)
    assert result.returncode != 0
    assert "IO 'btn' is unconstrained" in output(result)


def test_pack_fails_on_an_ignored_clock_constraint(counter_tree, make, tool):
    tool("nextpnr-ecp5")
    lpf = counter_tree / "constraints" / "flow_counter.lpf"
    extra = counter_tree / "constraints" / "extra_net.lpf"
    extra.write_text(lpf.read_text() + 'FREQUENCY NET "clk_gone" 100 MHZ;\n')
    result = make("pack", *SETTINGS[:1], "LPF=constraints/extra_net.lpf", *SETTINGS[2:], cwd=counter_tree)
    assert result.returncode != 0
    assert "the constraint on net clk_gone was ignored" in output(result)


def test_counter_out_of_context(counter_tree, make, tool):
    tool("nextpnr-ecp5")
    result = make("ooc", "UNIT=pulse_counter", "OOC_SEEDS=1", *SETTINGS, cwd=counter_tree)
    assert result.returncode == 0, output(result)
    text = (counter_tree / "build" / "ooc" / "pulse_counter" / "report.md").read_text()
    assert "| `clk_fast` |" in text
    assert "| 133.33 | 133.33 | pass |" in text


def test_ooc_needs_a_unit(counter_tree, make):
    result = make("ooc", *SETTINGS, cwd=counter_tree)
    assert result.returncode != 0
    assert "UNIT=" in output(result)


def test_counter_place_and_route(routed):
    report = (routed / "report.md").read_text()
    assert "Result: pass" in report
    assert "0 hold violations, timing met" in report
    assert (routed / "seed_1" / "flow_counter.bit").stat().st_size > 0


def copy_run(routed, tmp_path, name="seed_1"):
    target = tmp_path / name
    shutil.copytree(routed / "seed_1", target)
    return target


def report(run, root, *runs, clocks=None, aliases=""):
    clocks = clocks or root / "tests" / "cases" / "flow_counter" / "clocks.csv"
    command = [sys.executable, str(root / "tools" / "pnr_report.py"), *map(str, runs), "--clocks", str(clocks),
               "--aliases", aliases]
    return run(command)


def test_pnr_report_fails_without_the_routing_section(routed, tmp_path, run, root):
    good = copy_run(routed, tmp_path, "good")
    cut = copy_run(routed, tmp_path, "cut")
    log = cut / "nextpnr.log"
    log.write_text(log.read_text().split("Info: Routing complete.")[0])
    result = report(run, root, cut, good)
    assert result.returncode == 2
    assert "no 'Routing complete' line" in result.stderr


def test_pnr_report_fails_without_fmax_or_exit_code(routed, tmp_path, run, root):
    good = copy_run(routed, tmp_path, "good")
    bare = copy_run(routed, tmp_path, "bare")
    data = json.loads((bare / "report.json").read_text())
    del data["fmax"]
    (bare / "report.json").write_text(json.dumps(data))
    assert report(run, root, bare, good).returncode == 2
    (good / "exit_code").unlink()
    result = report(run, root, good, good)
    assert result.returncode == 2
    assert "exit_code does not exist" in result.stderr


def test_pnr_report_flags_a_slow_clock_and_hold(routed, tmp_path, run, root):
    good = copy_run(routed, tmp_path, "good")
    assert report(run, root, good, good).returncode == 0

    slow = copy_run(routed, tmp_path, "slow")
    data = json.loads((slow / "report.json").read_text())
    net = next(name for name in data["fmax"] if "clk_fast" in name)
    data["fmax"][net]["achieved"] = 50.0
    (slow / "report.json").write_text(json.dumps(data))
    result = report(run, root, slow, good)
    assert result.returncode == 1
    assert "reaches 50.00 MHz of 100.00 MHz" in result.stdout

    hold = copy_run(routed, tmp_path, "hold")
    with open(hold / "nextpnr.log", "a") as handle:
        handle.write("Info: 3 Hold/min time violations (showing 10 worst paths):\n")
    result = report(run, root, good, hold)
    assert result.returncode == 1
    assert "3 hold violations" in result.stdout


def test_pnr_report_flags_a_clock_without_a_target(routed, tmp_path, run, root):
    good = copy_run(routed, tmp_path, "good")
    clocks = tmp_path / "clocks.csv"
    clocks.write_text("clock,mhz,kind\nosc_clk,25,fabric\n")
    result = report(run, root, good, good, clocks=clocks)
    assert result.returncode == 1
    assert "clock $glbnet$clk_fast is not in the clock table" in result.stdout

    clocks.write_text("clock,mhz,kind\nosc_clk,25,fabric\nclk_core,100,fabric\n")
    assert report(run, root, good, good, clocks=clocks, aliases="clk_fast=clk_core").returncode == 0


def png_pixels(path):
    data = path.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    width, height = struct.unpack(">II", data[16:24])
    position, compressed = 8, b""
    while position < len(data):
        length = struct.unpack(">I", data[position:position + 4])[0]
        tag = data[position + 4:position + 8]
        if tag == b"IDAT":
            compressed += data[position + 8:position + 8 + length]
        position += 12 + length
    raw = zlib.decompress(compressed)
    assert len(raw) == height * (1 + 3 * width)
    return width, height, raw


def test_placement_picture(routed, tmp_path, run, root):
    picture = tmp_path / "placement.png"
    key = tmp_path / "key.md"
    result = run([sys.executable, str(root / "tools" / "placement_png.py"), str(routed / "seed_1" / "routed.json"),
                  str(picture), "--key", str(key)])
    assert result.returncode == 0, output(result)
    width, height, raw = png_pixels(picture)
    assert (width, height) == (800, 600)
    text = key.read_text()
    assert "u_count #" in text and "u_tally #" in text
    colour = text.split("u_count #", 1)[1][:6]
    assert bytes.fromhex(colour) in raw


def test_placement_picture_fails_without_placement(counter_tree, tmp_path, run, root, make):
    assert make("synth", *SETTINGS, cwd=counter_tree).returncode == 0
    result = run([sys.executable, str(root / "tools" / "placement_png.py"),
                  str(counter_tree / "build" / "synth" / "flow_counter.json"), str(tmp_path / "x.png")])
    assert result.returncode != 0
    assert "no placed cells" in output(result)
