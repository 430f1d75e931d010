"""The flat IR check fails on a bad voltage file, on a grid fed from one bump and on a top built from another grid
script, follows a change of the top's grid, and passes nothing it cannot read."""

import hashlib
import sys
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tools"))
from tool_commands import LAYOUT  # noqa: E402

CASE = ROOT / "tests" / "cases" / "ir_flat"
TOP_DB = ROOT / "build" / "top" / "8_eco.odb"
SLICE_DEF = ROOT / "build" / "slice" / "final.def"
# Both levels' sign-off IR runs on the current layouts; make's IR_FLAT_TOP_IR and IR_FLAT_SLICE_IR name others.
TOP_IR = ROOT / os.environ.get("IR_FLAT_TOP_IR", "build/signoff/evora_apg/ir")
SLICE_IR = ROOT / os.environ.get("IR_FLAT_SLICE_IR", "build/signoff/apg_slice/ir")
INPUTS = [TOP_DB, SLICE_DEF, TOP_IR / "VDD.tcl", TOP_IR / "VDDPLL.log", SLICE_IR / "VDD.tcl"]
needs_router = pytest.mark.skipif(shutil.which(LAYOUT) is None, reason="needs the router")
needs_layouts = pytest.mark.skipif(shutil.which(LAYOUT) is None or not all(path.exists() for path in INPUTS),
                                   reason="needs the router, the routed top and slice and both levels' sign-off IR runs")


def ir_flat(work_dir, **settings):
    settings = dict(dict(TOP_IR=str(TOP_IR), SLICE_IR=str(SLICE_IR)), **settings)
    environment = dict(os.environ, NETS="VDD", THREADS="4", WORK_DIR=str(work_dir), **settings)
    result = subprocess.run([LAYOUT, "-exit", str(ROOT / "scripts" / "ir_flat.tcl")], capture_output=True,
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


def worst(output, net):
    for line in output.splitlines():
        match = re.match(rf"(PASS|FAIL) {net} worst ([0-9.]+) %", line)
        if match:
            return float(match.group(2))
    raise AssertionError(f"no worst {net} figure in:\n{output}")


@needs_layouts
def test_ir_flat_fails_on_a_top_built_from_another_grid_script(tmp_path):
    # A layout built from another tree's grid script (the cause of the trial
    # whose denser grid read the same to the last digit) is refused.
    other = tmp_path / "pdn.tcl"
    other.write_text((ROOT / "flow" / "top" / "pdn.tcl").read_text() + "\n# another grid\n")
    inputs = tmp_path / "1_floorplan.inputs"
    digest = hashlib.sha256((ROOT / "flow" / "top" / "pdn.tcl").read_bytes()).hexdigest()
    inputs.write_text(f"{digest}  flow/top/pdn.tcl\n")
    code, output = ir_flat(tmp_path, GRID_INPUTS=str(inputs), GRID_SCRIPT=str(other))
    assert code == 1 and "was built from a grid script with hash" in output, output
    code, output = ir_flat(tmp_path, GRID_INPUTS=str(tmp_path / "none.inputs"))
    assert code == 1 and "no record of the grid script" in output, output


@needs_layouts
def test_ir_flat_follows_a_change_of_the_top_grid(tmp_path):
    # Every other VDD strap on the top's M8 taken out must raise the flat
    # figure: the check reads the top's grid, not a fixed or cached one.
    thin = tmp_path / "thin"
    thin.mkdir()
    shutil.copy(TOP_DB.parent / "1_floorplan.inputs", thin / "1_floorplan.inputs")
    environment = dict(os.environ, TOP_DB=str(TOP_DB), OUT_DB=str(thin / "7_route.odb"))
    made = subprocess.run([LAYOUT, "-exit", str(CASE / "thin_m8.tcl")], capture_output=True, text=True,
                          env=environment, timeout=600)
    assert made.returncode == 0 and "thin_m8:" in made.stdout, made.stdout + made.stderr
    code, base = ir_flat(tmp_path / "base")
    code, thinned = ir_flat(tmp_path / "work", TOP_DB=str(thin / "7_route.odb"))
    assert worst(thinned, "VDD") > worst(base, "VDD") + 0.05, base + thinned


@needs_router
def test_ir_flat_fails_on_a_missing_corner_power_list(tmp_path):
    code, output = ir_flat(tmp_path, TOP_WATTS=str(tmp_path / "none.tcl"), VOLTS="0.63")
    assert code == 1, output
    assert f"FAIL missing input {tmp_path / 'none.tcl'}" in output, output


@pytest.mark.skipif(shutil.which("openroad") is None, reason="needs OpenROAD")
def test_power_corner_fails_without_a_signoff_run(tmp_path):
    environment = dict(os.environ, SIGNOFF_DIR=str(tmp_path / "none"), CORNER="slow", OUT=str(tmp_path / "w.tcl"))
    result = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "scripts" / "power_corner.tcl")],
                            capture_output=True, text=True, cwd=ROOT, env=environment, timeout=300)
    output = result.stdout + result.stderr
    assert result.returncode == 1, output
    assert "FAIL power_corner: missing input" in output, output
    assert not (tmp_path / "w.tcl").exists()
