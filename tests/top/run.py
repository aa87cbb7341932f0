#!/usr/bin/env python3
"""Build the top-level testbench, run one case and check it against the model."""

import argparse
import fcntl
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from tests.top import check, resets, scenario  # noqa: E402
from tools.lint import instantiated, modules_in  # noqa: E402

BUILD = ROOT / "build" / "tb_top"
BENCH = ROOT / "tests" / "top" / "tb_top.sv"
RESETS_BENCH = ROOT / "tests" / "top" / "tb_resets.sv"
STUB = ROOT / "rtl" / "top" / "barrage_core_stub.v"
PATTERN = ROOT / "tests" / "top" / "pattern_core.v"
ADC_DEPTH = 1 << 21


class ToolMissing(RuntimeError):
    pass


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise ToolMissing(f"{name} is not installed")
    return path


def sources(core="auto"):
    """RTL files reachable from barrage_top, and the simulation models.

    Units that barrage_top does not reach are left out, so that a unit still
    being written cannot break the bench. A stub core gives way to any other
    barrage_core, and core "pattern" puts the bench's test core in its place.
    """
    rtl = sorted(ROOT.glob("rtl/*/*.v"))
    models = sorted(ROOT.glob("sim/ecp5/*.v"))
    defined = {}
    for path in rtl:
        for name in modules_in(path):
            defined.setdefault(name, []).append(path)
    for name, paths in defined.items():
        if len(paths) > 1:
            if name == "barrage_core" and STUB in paths:
                defined[name] = [p for p in paths if p != STUB][:1]
            else:
                raise RuntimeError(f"module {name} is defined in {', '.join(map(str, paths))}")
    if core == "pattern":
        defined["barrage_core"] = [PATTERN]

    chosen = []
    pending = ["barrage_top"]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen or name not in defined:
            continue
        seen.add(name)
        path = defined[name][0]
        if path not in chosen:
            chosen.append(path)
            pending.extend(instantiated(path, [n for n in defined if n not in seen]))
    return sorted(chosen), models


# C++ at -O2 runs the bench about 11% faster than Verilator's -Os but compiles
# two to three times longer, so only runs of half an hour and more ask for it.
OPTIMIZE = os.environ.get("TB_TOP_OPTIMIZE", "")
BUILD_JOBS = int(os.environ.get("TB_TOP_BUILD_JOBS", "2"))


def build(core="auto", jitter=True, defines=(), out=None, top="tb_top", adc_depth=ADC_DEPTH):
    """Verilator build of the bench, kept while its sources and options are unchanged."""
    rtl, models = sources(core)
    name = "_".join([core, *sorted(d.split("=")[0].lower() for d in defines)])
    if top != "tb_top":
        name = f"{top}_{name}"
    out = Path(out or BUILD / f"obj_{name}")
    out.mkdir(parents=True, exist_ok=True)
    include = sorted({f"-I{p.parent}" for p in rtl})
    options = ["-DSIM_SYNC_JITTER"] if jitter else []
    options += [f"-D{d}" for d in defines]
    benches = [BENCH] if top == "tb_top" else [BENCH, RESETS_BENCH]
    speed = ["-CFLAGS", OPTIMIZE] if OPTIMIZE else []
    command = [tool("verilator"), "--binary", "--timing", "-j", str(BUILD_JOBS), *speed,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
               "--timescale", "1ps/1fs", "--default-language", "1364-2005", "+1800-2017ext+sv",
               "--top-module", top, f"-GADC_DEPTH={adc_depth}", *include, *options,
               "--Mdir", str(out), "-o", top, *map(str, benches), *map(str, models), *map(str, rtl)]

    digest = hashlib.sha256(" ".join(command[1:]).encode())
    digest.update(subprocess.run([command[0], "--version"], capture_output=True, text=True).stdout.encode())
    for path in [*benches, *models, *rtl, *sorted(ROOT.glob("rtl/*/*.vh")), *sorted(ROOT.glob("rtl/*/*.hex"))]:
        digest.update(Path(path).read_bytes())
    stamp = out / "stamp"
    binary = out / top

    # Test files running side by side share a build, so the first one builds while the others wait.
    with open(out / "lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
            return binary, rtl

        if stamp.exists():
            stamp.unlink()
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
        (out / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
        if result.returncode != 0 or not binary.exists():
            raise RuntimeError(f"Verilator build failed, see {out / 'build.log'}:\n{result.stderr[-3000:]}")
        stamp.write_text(digest.hexdigest())
    return binary, rtl


def build_icarus(core="auto", out=None, defines=()):
    """Four-state build of tb_top with Icarus, for the check of unknown outputs."""
    rtl, models = sources(core)
    name = "_".join([core, *sorted(d.split("=")[0].lower() for d in defines)])
    out = Path(out or BUILD / f"icarus_{name}")
    out.mkdir(parents=True, exist_ok=True)
    image = out / "tb_top.vvp"

    # The bench needs SystemVerilog, and the RTL is Verilog-2005 with names
    # such as "context" that SystemVerilog reserves.
    keywords = out / "verilog_2005.v"
    keywords.write_text('`begin_keywords "1364-2005"\n')
    command = [tool("iverilog"), "-g2012", "-DSIM_SYNC_JITTER", *[f"-D{d}" for d in defines],
               "-s", "tb_top", "-P", "tb_top.ADC_DEPTH=65536",
               *sorted({f"-I{p.parent}" for p in rtl}), "-o", str(image), str(BENCH), str(keywords),
               *map(str, models), *map(str, rtl)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    (out / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"Icarus build failed, see {out / 'build.log'}:\n{result.stderr[-3000:]}")
    return [tool("vvp"), "-n", str(image)]


def simulate(binary, case, seed, timeout):
    command = binary if isinstance(binary, list) else [str(binary)]
    result = subprocess.run([*command, f"+case={case}", f"+seed={seed}"], cwd=ROOT, capture_output=True,
                            text=True, timeout=timeout)
    log = result.stdout + result.stderr
    (Path(case) / "simulation.log").write_text(log)
    return result.returncode, log


def store_probe(core="auto"):
    """The define that points the bench at the transmit stores' complete flags, when the core has them."""
    rtl, _ = sources(core)
    cores = [p for p in rtl if "module barrage_core" in p.read_text()]
    if cores and re.search(r"wire\s*\[1:0\]\s*store_complete\b", cores[0].read_text()):
        return ["TB_STORE_COMPLETE=dut.core.store_complete"]
    return []


def run(options, core="auto", out=None, defines=None, timeout=7200):
    case = Path(out or BUILD / f"{options.name}_seed{options.seed}")
    if case.exists():
        shutil.rmtree(case)
    started = time.time()
    scenario.build(options, case)
    generated = time.time()
    defines = store_probe(core) if defines is None else defines
    binary, rtl = build(core, defines=defines)
    built = time.time()
    code, log = simulate(binary, case, options.seed, timeout)
    simulated = time.time()
    report = check.check(case, simulation_code=code, simulation_log=log)
    report["rtl"] = [str(p.relative_to(ROOT)) for p in rtl]
    report["seconds"] = {"scenario": round(generated - started, 1), "build": round(built - generated, 1),
                         "simulation": round(simulated - built, 1), "check": round(time.time() - simulated, 1)}
    (case / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    return report


def run_resets(options, core="auto", out=None, timeout=None):
    """Repeated reference loss and relock, with the latency of every chain after each."""
    case = Path(out or BUILD / f"{options.name}_seed{options.seed}")
    if case.exists():
        shutil.rmtree(case)
    started = time.time()
    plan = resets.build(options, case)
    generated = time.time()
    binary, rtl = build(core, top="tb_resets", adc_depth=1 << 16)
    built = time.time()
    timeout = timeout or 1800 + 600 * len(plan["resets"])
    code, log = simulate(binary, case, options.seed, timeout)
    simulated = time.time()
    report = resets.check_case(case, simulation_code=code, simulation_log=log)
    report["rtl"] = [str(p.relative_to(ROOT)) for p in rtl]
    report["seconds"] = {"scenario": round(generated - started, 1), "build": round(built - generated, 1),
                         "simulation": round(simulated - built, 1), "check": round(time.time() - simulated, 1)}
    (case / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", choices=("short", "long", "early_request", "resets"), default="short")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--resets", type=int, default=resets.SHORT.resets, help="reference losses in a resets case")
    parser.add_argument("--core", choices=("auto", "pattern"), default="auto")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--define", action="append",
                        help="Verilog define, for example TB_STORE_COMPLETE=dut.core.store_complete")
    args = parser.parse_args()
    try:
        if args.case == "resets":
            report = run_resets(resets.Options(seed=args.seed, resets=args.resets), args.core, args.out)
        else:
            base = {"short": scenario.SHORT, "long": scenario.LONG, "early_request": scenario.EARLY_REQUEST}[args.case]
            options = scenario.Options(**{**base.__dict__, "seed": args.seed})
            report = run(options, args.core, args.out, args.define)
    except ToolMissing as error:
        print(f"FAIL tb_top {args.case}: {error}")
        sys.exit(1)
    check.print_report(report)
    sys.exit(0 if report["passed"] else 1)


if __name__ == "__main__":
    os.environ.setdefault("TMPDIR", "/tmp")
    main()
