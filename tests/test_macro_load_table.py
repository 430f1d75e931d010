"""The memory and PLL load table is right on small runs and fails on a memory without an estimate, a missing file,
an unparsed line and a sign-off load that is not the view's figure plus the estimate."""

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "macro_load"
SLICE_RUN = "tests/cases/macro_load/apg_slice"
TOP_RUN = "tests/cases/macro_load/evora_apg"


def load_table(doc, slice_run=SLICE_RUN, top_run=TOP_RUN, slice_limits=CASE / "apg_slice.limits.toml", check=False):
    command = [sys.executable, str(ROOT / "scripts" / "macro_load_table.py"), str(slice_run), str(top_run),
               "--limits", str(slice_limits), str(CASE / "evora_apg.limits.toml"), "--doc", str(doc)]
    result = subprocess.run(command + (["--check"] if check else []), capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def fresh_doc(tmp_path):
    doc = tmp_path / "doc.rst"
    shutil.copy(CASE / "doc.rst", doc)
    return doc


def copy_run(tmp_path, run):
    copy = tmp_path / Path(run).name
    shutil.copytree(ROOT / run, copy)
    return copy


def test_table_on_the_small_runs(tmp_path):
    doc = fresh_doc(tmp_path)
    code, output = load_table(doc)
    assert code == 0, output
    assert doc.read_text() == (CASE / "expected.rst").read_text()
    code, output = load_table(doc, check=True)
    assert code == 0, output


def test_check_fails_on_a_changed_table(tmp_path):
    doc = tmp_path / "doc.rst"
    doc.write_text((CASE / "expected.rst").read_text().replace("8.083 mW", "8.1 mW"))
    code, output = load_table(doc, check=True)
    assert code != 0 and "the load table differs from the runs'" in output and "+     - 8.083 mW" in output, output


def test_fails_by_name_on_a_memory_without_an_estimate(tmp_path):
    doc = fresh_doc(tmp_path)
    code, output = load_table(doc, slice_limits=CASE / "no_regfile.limits.toml")
    assert code != 0, output
    assert "apg_slice instance u_cmp.u_delay0.u_rf (fakeregfile_32x46) has no estimate" in output, output
    assert doc.read_text() == (CASE / "doc.rst").read_text()


def test_fails_on_a_missing_file(tmp_path):
    slice_run = copy_run(tmp_path, SLICE_RUN)
    (slice_run / "ir" / "VDD.tcl").unlink()
    code, output = load_table(fresh_doc(tmp_path), slice_run=slice_run)
    assert code != 0 and f"cannot read {slice_run / 'ir' / 'VDD.tcl'}" in output, output


def test_fails_on_an_unparsed_line(tmp_path):
    top_run = copy_run(tmp_path, TOP_RUN)
    instances = top_run / "power" / "instances.tsv"
    instances.write_text(instances.read_text() + "u_spare\tapg_pll\t0.0\t0.0\n")
    code, output = load_table(fresh_doc(tmp_path), top_run=top_run)
    assert code != 0 and f"{instances}:6: unparsed line" in output, output


def test_fails_when_the_sum_is_not_view_plus_estimate(tmp_path):
    slice_run = copy_run(tmp_path, SLICE_RUN)
    shutil.copy(CASE / "VDD_wrong_sum.tcl", slice_run / "ir" / "VDD.tcl")
    code, output = load_table(fresh_doc(tmp_path), slice_run=slice_run)
    assert code != 0, output
    assert "apg_slice instance u_seq.u_bank1.u_ram (fakeram_256x128): sign-off's IR puts 5.000000 mW on it" in output, \
        output
