"""The whole-layout DRC run (scripts/drc_deck.py) fails on one bad M4 shape, passes on its fixed form, and fails
when it can't run."""

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "drc_deck"
DECK = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/drc/asap7.lydrc"

needs_deck = pytest.mark.skipif(shutil.which("klayout") is None or not DECK.is_file(),
                                reason="needs KLayout and the flow's ASAP7 deck")


def drc_deck(out_dir, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "drc_deck.py"), "--out", str(out_dir),
                             "--only-checked", "--threads", "1", *map(str, arguments)],
                            capture_output=True, text=True, cwd=ROOT, timeout=300)
    return result.returncode, result.stdout + result.stderr


@needs_deck
def test_fails_on_an_m4_shape_four_minimum_widths_tall(tmp_path):
    code, output = drc_deck(tmp_path, "--gds", CASES / "bad_m4.gds")
    assert code == 1, output
    assert "FAIL drc_deck: M4.W.3: 2 markers" in output, output
    assert "M4.W.3: 2 from top-level shape (wire, patch, grid)" in output, output
    assert len((tmp_path / "markers.txt").read_text().splitlines()) == 2


@needs_deck
def test_passes_on_the_same_shape_three_minimum_widths_tall(tmp_path):
    code, output = drc_deck(tmp_path, "--gds", CASES / "good_m4.gds")
    assert code == 0, output
    assert "PASS drc_deck: M4.W.3: 0 markers" in output, output


@needs_deck
def test_fails_without_the_layout_or_on_a_rule_the_deck_lacks(tmp_path):
    code, output = drc_deck(tmp_path, "--gds", CASES / "none.gds")
    assert code == 2 and "FAIL drc_deck" in output, output
    code, output = drc_deck(tmp_path, "--gds", CASES / "bad_m4.gds", "--rule", "M4.W.99")
    assert code == 2 and "no rule M4.W.99" in output, output


def test_fails_without_the_deck(tmp_path):
    code, output = drc_deck(tmp_path, "--gds", CASES / "bad_m4.gds", "--deck", tmp_path / "none.lydrc")
    assert code == 2 and "FAIL drc_deck" in output and "is missing" in output, output


@needs_deck
def test_a_window_judges_its_inside_and_leaves_out_its_border(tmp_path):
    code, output = drc_deck(tmp_path / "inside", "--gds", CASES / "bad_m4.gds", "--window", "0,0,2,2")
    assert code == 1 and "FAIL drc_deck: M4.W.3: 2 markers" in output, output
    code, output = drc_deck(tmp_path / "border", "--gds", CASES / "bad_m4.gds", "--window", "0,0,0.9,0.9")
    assert code == 0 and "not judged: M4.W.3 2" in output, output
