"""Fixtures shared by the flow and mutation tests."""

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))


def environment():
    # Drop the parent make's jobserver settings, which a nested make cannot use.
    result = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result["PYTHON"] = sys.executable
    result["TMPDIR"] = "/tmp"
    return result


@pytest.fixture(scope="session")
def root():
    return ROOT


@pytest.fixture(scope="session")
def tool():
    """Path of a tool that the test needs. A missing tool fails the test."""
    def require(name):
        path = shutil.which(name)
        if path is None:
            pytest.fail(f"{name} is not on PATH")
        return path
    return require


@pytest.fixture(scope="session")
def run():
    def execute(command, cwd=ROOT, timeout=600):
        return subprocess.run(command, cwd=cwd, env=environment(), capture_output=True, text=True,
                              timeout=timeout, stdin=subprocess.DEVNULL)
    return execute


@pytest.fixture(scope="session")
def make(run, tool):
    """Runs make with the interpreter of this test session."""
    def execute(*targets, cwd=ROOT, timeout=600):
        tool("make")
        return run(["make", f"PYTHON={sys.executable}", *targets], cwd=cwd, timeout=timeout)
    return execute


# Known misses
#
# A test that fails for a known reason stays in and keeps running. It is marked as an
# expected failure from tests/known_misses.csv, whose rows name the known issue in the
# README; strict mode turns an unexpected pass into a failure, so a fixed miss must
# leave the list.

def _known_misses():
    table = ROOT / "tests" / "known_misses.csv"
    rows = {}
    for line in table.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        node, issue, reason = (field.strip() for field in line.split("|", 2))
        rows[node] = f"known miss {issue}: {reason}"
    return rows


# Full-length variants
#
# A test marked long runs only when -m selects it. Otherwise it is skipped with a
# waiver, which the closing line lists without counting it as failed.

def _waive_long(config, items):
    if "long" in (config.getoption("-m") or ""):
        return
    for item in items:
        marker = item.get_closest_marker("long")
        if marker is not None:
            what = marker.kwargs.get("reason", "full-length variant")
            item.add_marker(pytest.mark.skip(
                reason=f"waiver: {what}, run with python3 -m pytest {item.nodeid.split('::')[0]} -m long"))


def pytest_collection_modifyitems(config, items):
    _waive_long(config, items)
    misses = _known_misses()
    seen = set()
    for item in items:
        reason = misses.get(item.nodeid)
        if reason is not None:
            item.add_marker(pytest.mark.xfail(strict=True, reason=reason))
            seen.add(item.nodeid)
    selected_files = {item.nodeid.split("::")[0] for item in items}
    stale = [node for node in misses if node not in seen and node.split("::")[0] in selected_files
             and not config.getoption("-k") and not config.getoption("-m")]
    if stale:
        raise pytest.UsageError("tests/known_misses.csv names tests that do not exist: " + ", ".join(stale))
