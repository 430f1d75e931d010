"""The top's scan shift check (chains through blocks, idle levels in shift) and the four-state reset check fail
on the bad cases in tests/cases and pass on the good ones."""

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tools"))
from tool_commands import SIM4  # noqa: E402

CASES = ROOT / "tests" / "cases"


def run(*arguments, cwd=ROOT):
    result = subprocess.run([*map(str, arguments)], capture_output=True, text=True, cwd=cwd, timeout=900)
    return result.returncode, result.stdout + result.stderr


def scan_shift_top(netlist, out):
    if "FLOW_HOME" not in os.environ:
        pytest.fail("FLOW_HOME is not set, so the kit's Liberty files can't be found")
    case = CASES / "scan_shift_top"
    return run(sys.executable, ROOT / "scripts" / "scan_shift.py", "--netlist", case / netlist, "--chains",
               case / "top_chains.txt", "--top", "tiny_top", "--block",
               f"blk:{case / 'block.v'}:{case / 'block_chains.txt'}", "--clock", "tclk", "--hold", "test_mode=1",
               "--hold", "scan_en=1", "--hold", "rst_n=1", "--pulse", "rst_n=0:4", "--idle",
               "phy_[ns][0-9]+_(ce_n)=1", "--idle", "phy_[ns][0-9]+_(dq_oe)=0", "--out", out, "--threads", "2")


def expect(output, name):
    for line in (CASES / "scan_shift_top" / name).read_text().splitlines():
        assert line in output, f"missing {line!r} in:\n{output}"


@pytest.mark.skipif(shutil.which("verilator") is None, reason="needs Verilator")
def test_scan_shift_top_fails_on_a_pin_that_leaves_its_idle_level(tmp_path):
    code, output = scan_shift_top("idle_top.v", tmp_path / "idle")
    assert code == 1, output
    expect(output, "expected.txt")


def test_scan_shift_top_fails_on_a_block_chain_wired_to_another_output(tmp_path):
    code, output = scan_shift_top("wiring_top.v", tmp_path / "wiring")
    assert code == 1, output
    expect(output, "expected_wiring.txt")


@pytest.mark.skipif(shutil.which("verilator") is None, reason="needs Verilator")
def test_scan_shift_top_passes_on_chains_through_a_block_and_clamped_pins(tmp_path):
    code, output = scan_shift_top("good_top.v", tmp_path / "good")
    assert code == 0, output
    assert "PASS scan shift through 3 chains" in output and "PASS idle levels in shift: 2 ports" in output, output


# four-state reset runs on the final netlists, with the clamp input cut

RESET_CASES = json.loads((CASES / "reset_sim" / "cuts.json").read_text())


@pytest.mark.parametrize("level", ["slice", "top"])
def test_reset_sim_fails_on_a_floating_clamp(tmp_path, level):
    netlists = {name: ROOT / RESET_CASES[name]["netlist"] for name in ("slice", "top")}
    if not all(path.exists() for path in netlists.values()) or shutil.which(SIM4) is None:
        pytest.skip("needs the routed slice and top and the four-state simulator")
    cut = RESET_CASES[level]
    text, count = re.subn(cut["find"], cut["replace"], netlists[level].read_text(), count=1, flags=re.S)
    assert count == 1, f"the {level} netlist has no {cut['find']}"
    bad = tmp_path / f"{level}_cut.v"
    bad.write_text(text)
    code, output = run("make", "--no-print-directory", f"reset-sim-{level}",
                       f"RESET_SIM_{level.upper()}_NETLIST={bad}", f"RESET_SIM_OUT={tmp_path / 'out'}")
    assert code != 0, output
    for line in (CASES / "reset_sim" / "expected.txt").read_text().splitlines():
        name, _, expected = line.partition(": ")
        if name == level:
            assert expected in output, f"missing {expected!r} in:\n{output}"
