"""The patches of metal revision 1 apply to the base's sources exactly, and the patched model and RTL hold the change.

Each test copies the sources that make eco-src copies into pytest's tmp_path and applies eco/rtl.patch,
eco/model.patch and eco/tb.patch there as make does: every hunk at its own place, with its whole context. The
bench tests/eco_cmp_count_tb.sv presets counts near saturation, which the benches can't reach in a run, and must
fail on the base's comparator.
"""

import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco_src"
PATCHES = ["eco/rtl.patch", "eco/model.patch", "eco/tb.patch"]
SOURCES = ["rtl", "tb", "model", "designs", "design.json", "tests/cases/model"]



def require(tool):
    if shutil.which(tool) is None:
        pytest.fail(f"{tool} is not on PATH")


def copy_sources(target):
    for name in SOURCES:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, target / name, ignore=shutil.ignore_patterns("__pycache__", ".pytest_cache"))
        else:
            (target / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target / name)
    return target


def apply(copy, patch):
    """Applies one patch; clean means every hunk applied at its place, with no offset or fuzz."""
    require("patch")
    run = subprocess.run(["patch", "-p1", "--fuzz=0", "--batch", "--forward", "--no-backup-if-mismatch", "-d",
                          str(copy), "-i", str(patch)], capture_output=True, text=True)
    output = run.stdout + run.stderr
    clean = run.returncode == 0 and not re.search(r"offset|fuzz|FAILED|Reversed|malformed", output)
    return clean, output


def touched(patch):
    return re.findall(r"^\+\+\+ b/(\S+)", (ROOT / patch).read_text(), re.M)


@pytest.fixture(scope="module")
def patched(tmp_path_factory):
    copy = copy_sources(tmp_path_factory.mktemp("eco_src"))
    for patch in PATCHES:
        clean, output = apply(copy, ROOT / patch)
        assert clean, f"{patch}:\n{output}"
    return copy


def test_patches_apply_cleanly(patched):
    assert not list(patched.rglob("*.rej")) and not list(patched.rglob("*.orig"))


def test_each_patch_keeps_to_its_sources():
    assert touched("eco/rtl.patch") == ["rtl/apg_cmp.sv", "rtl/apg_pkg.sv"]
    assert all(path.startswith("model/") for path in touched("eco/model.patch"))
    bench_lists = ("design.json", "designs/apg_slice.json")
    assert all(path.startswith("tb/") or path in bench_lists for path in touched("eco/tb.patch"))


@pytest.mark.parametrize("case", ["rtl_stale_context.patch", "rtl_offset.patch"])
def test_a_patch_off_its_place_is_not_clean(tmp_path, case):
    copy = copy_sources(tmp_path)
    clean, output = apply(copy, CASES / case)
    assert not clean, output


def test_rtl_change_is_the_new_register_and_the_id(patched):
    cmp = (patched / "rtl" / "apg_cmp.sv").read_text()
    assert "dut_count_q <= dut_fail & dut_en;" in cmp and "dut_count_q <= '0;" in cmp
    assert "end else if (dut_count_q[dut] && !(&fail_count[dut])) begin" in cmp
    assert "dut_failed <= dut_failed | dut_fail_q;" in cmp
    assert "localparam logic [31:0] SPINE_ID_CODE = 32'hA9C5_1100;" in (patched / "rtl" / "apg_pkg.sv").read_text()


def test_patched_model_tests_pass(patched):
    run = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "model/tests"],
                         cwd=patched, capture_output=True, text=True)
    assert run.returncode == 0, run.stdout[-3000:]


def test_patched_cases_regenerate_byte_for_byte(patched):
    run = subprocess.run([sys.executable, "model/gen_cases.py", "--check"], cwd=patched, capture_output=True,
                         text=True)
    assert run.returncode == 0, run.stdout[-3000:]


def exp_lines(folder):
    return (folder / "exp.hex").read_text().splitlines()


def test_model_change_moves_only_the_dropped_count(patched):
    """Against the base's cases, the revision changes FAIL_COUNT2 of dut_disable alone (exp.hex line 7, after the
    header: DUT 2 keeps 24, its count at the drop, where the base counted on to 49) and adds the dut_count case and
    an empty hw.hex to every case."""
    base = ROOT / "tb" / "vectors"
    new = patched / "tb" / "vectors"
    assert sorted(p.name for p in new.iterdir()) == sorted([p.name for p in base.iterdir()] + ["dut_count"])
    for folder in base.iterdir():
        for file in folder.iterdir():
            if (folder.name, file.name) != ("dut_disable", "exp.hex"):
                assert (new / folder.name / file.name).read_text() == file.read_text(), (folder.name, file.name)
        hw = (new / folder.name / "hw.hex").read_text().splitlines()
        assert len(hw) == 33 and set(hw[1:]) == {"0" * 16}
    old = exp_lines(base / "dut_disable")
    changed = exp_lines(new / "dut_disable")
    assert [i for i, (a, b) in enumerate(zip(old, changed)) if a != b] == [7]
    assert int(old[7], 16) == 49 and int(changed[7], 16) == 24


def test_dut_count_case_counts_enabled_fails(patched):
    exp = [int(line, 16) for line in exp_lines(patched / "tb" / "vectors" / "dut_count")[1:]]
    assert exp[4:8] == [33, 9, 16, 22]
    assert exp[14] == 0x9 and exp[13] == 0xF
    hw = [int(line, 16) for line in (patched / "tb" / "vectors" / "dut_count" / "hw.hex").read_text().splitlines()[1:]]
    writes = [(w >> 48, (w >> 32) & 0xFFFF, w & 0xFFFFFFFF) for w in hw if w]
    assert writes == [(40, 0x05, 0x8), (52, 0x05, 0x9), (64, 0x1B, 0)]


def saturation_bench(rtl, build):
    require("verilator")
    files = [rtl / "apg_pkg.sv", rtl / "apg_rf_32x46.sv", rtl / "apg_cmp.sv", ROOT / "tb" / "models" /
             "fakeregfile_32x46.sv", ROOT / "tests" / "eco_cmp_count_tb.sv"]
    built = subprocess.run(["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-j", "2", "--top-module",
                            "eco_cmp_count_tb", "-Mdir", str(build)] + [str(f) for f in files],
                           capture_output=True, text=True)
    assert built.returncode == 0, built.stderr[-3000:]
    run = subprocess.run([str(build / "Veco_cmp_count_tb")], capture_output=True, text=True, timeout=120)
    return run.returncode == 0 and "BENCH PASS" in run.stdout and "BENCH FAIL" not in run.stdout, run.stdout


def test_saturation_while_disabled_on_the_patched_rtl(patched, tmp_path):
    passed, output = saturation_bench(patched / "rtl", tmp_path / "obj")
    assert passed, output[-3000:]


def test_saturation_bench_fails_on_the_base_comparator(tmp_path):
    passed, output = saturation_bench(ROOT / "rtl", tmp_path / "obj")
    assert not passed and "DUT one below saturation while disabled" in output, output[-3000:]
