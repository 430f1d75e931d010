"""The flat IR check fails on a bad voltage file and on a grid fed from one bump, and passes nothing it cannot read."""

import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "ir_flat"
TOP_DB = ROOT / "build" / "top" / "7_route.odb"
SLICE_DEF = ROOT / "build" / "slice" / "final.def"
TOP_IR = ROOT / "build" / "signoff" / "evora_apg" / "ir"
SLICE_IR = ROOT / "build" / "signoff" / "apg_slice" / "ir"
INPUTS = [TOP_DB, SLICE_DEF, TOP_IR / "VDD.tcl", TOP_IR / "VDDPLL.log", SLICE_IR / "VDD.tcl"]
needs_router = pytest.mark.skipif(shutil.which("laypnr") is None, reason="needs the router")
needs_layouts = pytest.mark.skipif(shutil.which("laypnr") is None or not all(path.exists() for path in INPUTS),
                                   reason="needs the router, the routed top and slice and both levels' sign-off IR runs")


def ir_flat(work_dir, **settings):
    environment = dict(os.environ, NETS="VDD", THREADS="4", WORK_DIR=str(work_dir), **settings)
    result = subprocess.run(["laypnr", "-exit", str(ROOT / "scripts" / "ir_flat.tcl")], capture_output=True,
                            text=True, cwd=ROOT, env=environment, timeout=600)
    return result.returncode, result.stdout + result.stderr


@needs_router
def test_ir_flat_fails_without_its_inputs(tmp_path):
    code, output = ir_flat(tmp_path, TOP_IR=str(tmp_path / "none"))
    assert code == 1 and "FAIL missing input" in output, output


@needs_layouts
def test_ir_flat_fails_on_a_slice_copy_over_the_limit(tmp_path):
    shutil.copy(CASE / "VDD.voltage.csv", tmp_path / "VDD.voltage.csv")
    code, output = ir_flat(tmp_path, JUDGE_ONLY="1")
    assert code == 1, output
    for line in (CASE / "expected.txt").read_text().splitlines():
        assert line in output, f"missing {line!r} in:\n{output}"


@needs_layouts
def test_ir_flat_fails_when_fed_from_one_bump(tmp_path):
    code, output = ir_flat(tmp_path, SOURCE_COUNT="1")
    assert code == 1, output
    assert "ir_flat: VDD 1 bump sources" in output and "FAIL VDD worst" in output, output
