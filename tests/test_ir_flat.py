"""The flat IR check fails on a bad voltage file, on a grid fed from one bump, on a top built from another grid
script and on a memory without the specification's power estimate, follows a change of the top's grid, reports the
bound and the split, and passes nothing it cannot read."""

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
INPUTS = [TOP_DB, SLICE_DEF, TOP_IR / "VDD.tcl", TOP_IR / "VDDPLL.tcl", SLICE_IR / "VDD.tcl"]
needs_router = pytest.mark.skipif(shutil.which(LAYOUT) is None, reason="needs the router")
needs_top_and_slice = pytest.mark.skipif(shutil.which(LAYOUT) is None or not (TOP_DB.exists() and SLICE_DEF.exists()),
                                         reason="needs the router and the routed top and slice")
needs_layouts = pytest.mark.skipif(shutil.which(LAYOUT) is None or not all(path.exists() for path in INPUTS),
                                   reason="needs the router, the routed top and slice and both levels' sign-off IR runs")


def ir_flat(work_dir, **settings):
    # The bound's and the split's solves are left out unless a test asks for them.
    settings = dict(dict(TOP_IR=str(TOP_IR), SLICE_IR=str(SLICE_IR), BOUND="0", SPLIT="0"), **settings)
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


def worst_in_slices(output, net):
    figures = [float(value) for value in
               re.findall(rf"^(?:PASS|FAIL) {net} gen_slice\[\d\]\.u_slice +worst ([0-9.]+) %", output, re.M)]
    assert len(figures) == 8, output
    return max(figures)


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
    # The slices' worst is compared: with the specification's memory load the
    # net's worst can stand in the spine's west end, which M8 hardly feeds.
    code, base = ir_flat(tmp_path / "base")
    code, thinned = ir_flat(tmp_path / "work", TOP_DB=str(thin / "7_route.odb"))
    assert worst_in_slices(thinned, "VDD") > worst_in_slices(base, "VDD") + 0.03, base + thinned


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


@needs_top_and_slice
def test_ir_flat_fails_on_a_memory_without_an_estimate(tmp_path):
    # Every memory takes the specification's estimate; the slice's limits
    # without the 32x46 register file's estimate fail both of its instances
    # by name, and the released limits load all of them.
    code, output = ir_flat(tmp_path, LOAD_ONLY="1", SLICE_LIMITS=str(CASE / "limits_no_regfile.toml"))
    assert code == 1, output
    for name in ("u_cmp.u_delay0.u_rf", "u_cmp.u_delay1.u_rf"):
        assert f"FAIL memory {name} (fakeregfile_32x46) of the slice has no estimate" in output, output
    assert output.count("FAIL memory") == 2, output
    code, output = ir_flat(tmp_path, LOAD_ONLY="1")
    assert code == 0, output
    for line in ("ir_flat: load fakeregfile_32x46: 2 a slice, 16 in all, 1.500 mW each",
                 "ir_flat: load fakeram_256x128: 3 a slice, 24 in all, 5.000 mW each",
                 "ir_flat: load fakeram_256x64: 1 a slice, 8 in all, 3.000 mW each",
                 "ir_flat: load apg_pll: 1 at the top, 6.000 mW each"):
        assert line in output, output


@needs_layouts
def test_ir_flat_reports_the_bound_and_the_split(tmp_path):
    # Sign-off's load (view plus estimate) is above the specification's at
    # every memory, so the bound reads higher than the judged figure; the
    # split's two parts add up to the point's drop.
    code, output = ir_flat(tmp_path, BOUND="1", SPLIT="1")
    judged = worst(output, "VDD")
    match = re.search(r"^BOUND VDD worst ([0-9.]+) %.*not judged$", output, re.M)
    assert match and float(match.group(1)) > judged, output
    split = re.search(r"^SPLIT VDD .*: bumps to the slice's pins ([0-9.]+) % .*pins to the cell ([0-9.]+) % .*sum ([0-9.]+) %$",
                      output, re.M)
    assert split, output
    top, inner, total = (float(value) for value in split.groups())
    assert abs(top + inner - total) < 0.002 and top > 0 and inner > 0, output
