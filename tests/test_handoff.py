"""The hand-off view check fails on the bad views in tests/cases/view_check and passes on the collected views."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "view_check"
HANDOFF = ROOT / "build" / "handoff"


def view_check(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "view_check.py"), *map(str, arguments)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_view_check_fails_on_bad_views():
    code, output = view_check("--lef", CASE / "block.lef", "block", CASE / "block.v",
                              "--lib", CASE / "block.lib", CASE / "block.sdc", CASE / "block.v", "block")
    assert code == 1, output
    for line in (CASE / "expected.txt").read_text().splitlines():
        assert line in output, f"missing {line!r} in:\n{output}"


def test_view_check_fails_on_a_missing_view():
    code, output = view_check("--lef", CASE / "none.lef", "block", CASE / "block.v")
    assert code == 1 and "FAIL" in output, output


@pytest.mark.skipif(not (HANDOFF / "manifest.txt").exists(), reason="needs make handoff")
def test_view_check_passes_on_the_hand_off_views():
    code, output = view_check("--lef", HANDOFF / "lef/apg_slice.lef", "apg_slice", HANDOFF / "netlist/apg_slice.v",
                              "--lef", HANDOFF / "lef/evora_apg.lef", "evora_apg", HANDOFF / "netlist/evora_apg.v",
                              "--lib", HANDOFF / "lib/apg_slice_ss.lib", HANDOFF / "sdc/apg_slice.func.sdc",
                              HANDOFF / "netlist/apg_slice.v", "apg_slice",
                              "--lib", HANDOFF / "lib/evora_apg_ff.lib", HANDOFF / "sdc/evora_apg.func.sdc",
                              HANDOFF / "netlist/evora_apg.v", "evora_apg")
    assert code == 0, output
