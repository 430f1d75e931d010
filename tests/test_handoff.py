"""The hand-off view check fails on the bad views in tests/cases/view_check and passes on the collected views of
each design; make handoff collects the ECO's views by default and the base's with HANDOFF=base, each into its own
folder with a manifest that names it, and refuses any other design."""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "view_check"
HANDOFF = ROOT / "build" / "handoff"
LAYOUTS = {"eco": ("build/eco/slice", "build/eco/top"), "base": ("build/slice", "build/top")}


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


@pytest.mark.parametrize("design", ["eco", "base"])
def test_view_check_passes_on_the_hand_off_views(design):
    views = HANDOFF / design
    if not (views / "manifest.txt").exists():
        pytest.skip(f"needs make handoff HANDOFF={design}")
    assert f"# design: {design}," in (views / "manifest.txt").read_text()
    code, output = view_check("--lef", views / "lef/apg_slice.lef", "apg_slice", views / "netlist/apg_slice.v",
                              "--lef", views / "lef/evora_apg.lef", "evora_apg", views / "netlist/evora_apg.v",
                              "--lib", views / "lib/apg_slice_ss.lib", views / "sdc/apg_slice.func.sdc",
                              views / "netlist/apg_slice.v", "apg_slice",
                              "--lib", views / "lib/evora_apg_ff.lib", views / "sdc/evora_apg.func.sdc",
                              views / "netlist/evora_apg.v", "evora_apg")
    assert code == 0, output


def make(*arguments):
    result = subprocess.run(["make", "--no-print-directory", *arguments], capture_output=True, text=True, cwd=ROOT,
                            timeout=300)
    return result.returncode, result.stdout + result.stderr


@pytest.mark.parametrize("design", ["eco", "base"])
def test_handoff_collects_each_design_from_its_own_layouts(design):
    slice_dir, top_dir = LAYOUTS[design]
    settings = [] if design == "eco" else ["HANDOFF=base"]
    code, output = make("-n", *settings, "-o", f"{top_dir}/final.def", "-o", f"{slice_dir}/final.def", "handoff")
    assert code == 0, output
    output = re.sub(r"\s*\\\n\s*", " ", output)
    assert (f"python3 scripts/handoff.py --design {design} --slice-dir {slice_dir} --top-dir {top_dir} "
            f"--base-slice-dir build/slice --base-top-dir build/top --work-dir build/handoff/{design}/work "
            f"--out build/handoff/{design}") in output, output
    assert f"TOP_DIR={top_dir} SLICE_DIR={slice_dir}" in output, output
    assert f"--lef build/handoff/{design}/lef/apg_slice.lef" in output, output


def test_handoff_refuses_another_design(tmp_path):
    code, output = make("handoff", "HANDOFF=metal2")
    assert code != 0 and "FAIL handoff: HANDOFF=metal2, not eco or base" in output, output
    result = subprocess.run([sys.executable, str(ROOT / "scripts/handoff.py"), "--design", "metal2", "--out",
                             str(tmp_path)], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 2 and "invalid choice: 'metal2'" in result.stderr, result.stderr


@pytest.mark.parametrize("design", ["eco", "base"])
def test_handoff_manifest_names_the_design_and_fails_on_missing_views(tmp_path, design):
    empty = tmp_path / "layouts"
    empty.mkdir()
    result = subprocess.run([sys.executable, str(ROOT / "scripts/handoff.py"), "--design", design,
                             "--slice-dir", str(empty), "--top-dir", str(empty), "--work-dir", str(empty),
                             "--out", str(tmp_path / "out")], capture_output=True, text=True, cwd=ROOT)
    output = result.stdout + result.stderr
    assert result.returncode == 1, output
    manifest = (tmp_path / "out" / "manifest.txt").read_text().splitlines()
    assert manifest[0].startswith(f"# Evora-APG hand-off views, collected by make handoff HANDOFF={design} "), manifest
    assert manifest[1].startswith(f"# design: {design}, "), manifest
    command = "make eco" if design == "eco" else "make route-slice slice-views slice-gds"
    assert f"FAIL gds/apg_slice.gds: {empty}/final.gds is missing ({command})" in output, output
    assert f"FAIL lef/evora_apg.lef: {empty}/evora_apg.lef is missing (make handoff HANDOFF={design})" in output
