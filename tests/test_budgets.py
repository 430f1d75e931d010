"""The partition budget checks fail on the bad inputs in tests/cases/budgets and pass where the table holds."""

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tools"))
sys.path.insert(0, str(ROOT / "scripts"))
from tool_commands import LAYOUT  # noqa: E402
from budgets import MODES  # noqa: E402

CASE = ROOT / "tests" / "cases" / "budgets"
SLICE_NETLIST = ROOT / "build" / "slice" / "final.v"


def budgets(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "budgets.py"), *map(str, arguments)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr



def test_every_mode_with_slice_constraints_is_budgeted(make_variable):
    modes = {path.name.split(".")[1] for path in (ROOT / "constraints").glob("apg_slice.*.sdc")}
    assert modes == {"func", "shift", "capture"}, modes
    assert set(MODES) == modes
    assert set(make_variable("BUDGET_RUNS")) == {f"budgets-{mode}-{corner}" for mode in modes for corner in ("ss", "ff")}
    table = (ROOT / "constraints" / "apg_slice.budgets.csv").read_text()
    for mode in modes:
        assert f",{mode},input,scan_in*," in table, f"no {mode} rows in the budget table"


def test_sdc_check_fails_on_a_changed_figure_and_driver_and_a_clock_timed_as_data():
    code, output = budgets("sdc", "--sdc", CASE / "apg_slice.MODE.sdc", "--netlist", CASE / "slice_ports.v")
    assert code == 1, output
    for line in ("FAIL func: phy_dq_in[0] (row 5, PHY): input_max 470 in the SDC, 480 in the table",
                 "FAIL func: cfg_rsp (row 8, cfg): load 8 in the SDC, 10 in the table",
                 "FAIL func: rst_n (row 3, pclk and reset): driver transition 120 in the SDC, BUFx4_ASAP7_75t_R in the table",
                 "FAIL func: phy_clk (row 4, phy_clk): the table has a clock here, the SDC none",
                 "FAIL shift: phy_clk (row 22, phy_clk): a clock with output_max 4000 in the SDC"):
        assert line in output, f"missing {line!r} in:\n{output}"

    # The capture case is the real capture SDC with one figure changed and scan_en held as in shift: those alone
    # differ.
    capture = [line for line in output.splitlines() if line.startswith("FAIL capture")]
    assert capture == ["FAIL capture: scan_en (row 47, scan and test): held at 1 in the SDC, 0 in the table"] + \
        [f"FAIL capture: scan_in[{bit}] (row 48, scan and test): input_max 4000 in the SDC, 5500 in the table"
         for bit in range(4)], output


def test_sdc_check_fails_on_the_shift_sdc_taken_for_capture(tmp_path):
    # The two modes' slice SDCs differ only in scan_en's constant, so only the held column tells them apart.
    for mode in ("func", "shift"):
        shutil.copy(ROOT / "constraints" / f"apg_slice.{mode}.sdc", tmp_path)
    shutil.copy(ROOT / "constraints" / "apg_slice.shift.sdc", tmp_path / "apg_slice.capture.sdc")
    code, output = budgets("sdc", "--sdc", tmp_path / "apg_slice.MODE.sdc", "--netlist", CASE / "slice_ports.v")
    assert code == 1, output
    assert [line for line in output.splitlines() if line.startswith("FAIL")] == \
        ["FAIL capture: scan_en (row 47, scan and test): held at 1 in the SDC, 0 in the table"], output


def test_sdc_check_fails_on_a_table_without_the_held_column(tmp_path):
    table = tmp_path / "budgets.csv"
    lines = (ROOT / "constraints" / "apg_slice.budgets.csv").read_text().splitlines()
    table.write_text("\n".join([lines[0].replace(",held,", ",")] + lines[1:]) + "\n")
    code, output = budgets("--budgets", table, "sdc", "--netlist", CASE / "slice_ports.v")
    assert code == 1 and f"FAIL {table}: no column held" in output, output


@pytest.mark.parametrize("mode", ["func", "capture"])
def test_sdc_check_fails_on_a_port_without_a_row(tmp_path, mode):
    table = tmp_path / "budgets.csv"
    lines = (ROOT / "constraints" / "apg_slice.budgets.csv").read_text().splitlines()
    table.write_text("\n".join(line for line in lines if not line.startswith(f"fail,{mode},input")) + "\n")
    code, output = budgets("--budgets", table, "sdc", "--netlist", CASE / "slice_ports.v")
    assert code == 1 and f"FAIL {mode}: fail_ready (input) has no budget row" in output, output
    assert [line for line in output.splitlines() if line.startswith("FAIL")] == \
        [f"FAIL {mode}: fail_ready (input) has no budget row"], output


def test_sdc_check_fails_without_the_capture_rows(tmp_path):
    table = tmp_path / "budgets.csv"
    lines = (ROOT / "constraints" / "apg_slice.budgets.csv").read_text().splitlines()
    table.write_text("\n".join(line for line in lines if ",capture," not in line) + "\n")
    code, output = budgets("--budgets", table, "sdc", "--netlist", CASE / "slice_ports.v")
    assert code == 1, output
    failures = [line for line in output.splitlines() if line.startswith("FAIL")]
    assert failures and all(line.startswith("FAIL capture: ") and line.endswith("has no budget row")
                            for line in failures), output


def test_table_fails_without_the_capture_results(tmp_path):
    # results of the functional and shift runs alone, as make budgets left them before the capture mode
    (tmp_path / "commit.txt").write_text("0000000\n0\n")
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            (tmp_path / f"budgets_{mode}_{corner}.txt").write_text(
                f"{mode}\t{corner}\tgen_slice_0_u_slice\t21\tinput_max\t3000.0\t1000.0\trst_n\n")
    code, output = budgets("table", "--results", tmp_path, "--out", tmp_path / "budgets.rst")
    assert code == 1 and f"FAIL no results {tmp_path}/budgets_capture_ss.txt: run make budgets" in output, output
    assert not (tmp_path / "budgets.rst").exists(), output


@pytest.mark.skipif(not SLICE_NETLIST.exists(), reason="needs the routed slice's netlist")
def test_sdc_follows_the_table():
    code, output = budgets("sdc", "--netlist", SLICE_NETLIST)
    assert code == 0, output


FLAT_INPUTS = [ROOT / "build" / "top" / "final.v", ROOT / "build" / "top" / "final.spef", SLICE_NETLIST,
               ROOT / "build" / "slice" / "final.spef"]


@pytest.mark.skipif(shutil.which(LAYOUT) is None or not all(path.exists() for path in FLAT_INPUTS),
                    reason="needs the router, the routed top and the routed slice")
def test_flat_check_fails_on_a_tightened_table(tmp_path):
    environment = dict(os.environ, MODE="func", CORNER="ss", THREADS="4", WORK_DIR=str(tmp_path),
                       BUDGETS=str(CASE / "tight.csv"), RESULT_FILE=str(tmp_path / "results.txt"))
    for level in ("slice", "flat"):
        result = subprocess.run([LAYOUT, "-exit", str(ROOT / "scripts" / "budgets.tcl")], capture_output=True,
                                text=True, cwd=ROOT, env=dict(environment, LEVEL=level), timeout=300)
        output = result.stdout + result.stderr
        if level == "slice":
            assert result.returncode == 0, output
    assert result.returncode != 0, output
    for line in (CASE / "expected_tight.txt").read_text().splitlines():
        assert line in output, f"missing {line!r} in:\n{output}"


@pytest.mark.skipif(shutil.which(LAYOUT) is None or not all(path.exists() for path in FLAT_INPUTS),
                    reason="needs the router, the routed top and the routed slice")
@pytest.mark.parametrize("mode", ["shift", "capture"])
def test_flat_check_fails_on_an_output_that_no_case_analysis_cuts(tmp_path, mode):
    # In the test modes the case analysis cuts the south copies' fail_data flat, which passes as not timed. A false
    # path added through one such pin leaves it without a required time even with the case analysis off, which fails.
    top_sdc = tmp_path / f"evora_apg.{mode}.sdc"
    top_sdc.write_text((ROOT / "constraints" / f"evora_apg.{mode}.sdc").read_text()
                       + "\nset_false_path -through [get_pins {gen_slice_1_u_slice/fail_data[0]}]\n")
    environment = dict(os.environ, MODE=mode, CORNER="ss", THREADS="4", WORK_DIR=str(tmp_path),
                       TOP_SDC=str(top_sdc), RESULT_FILE=str(tmp_path / "results.txt"))
    for level in ("slice", "flat"):
        result = subprocess.run([LAYOUT, "-exit", str(ROOT / "scripts" / "budgets.tcl")], capture_output=True,
                                text=True, cwd=ROOT, env=dict(environment, LEVEL=level), timeout=600)
        output = result.stdout + result.stderr
        if level == "slice":
            assert result.returncode == 0, output
    assert result.returncode != 0, output
    for side in ("setup", "hold"):
        line = (f"FAIL gen_slice_1_u_slice/fail_data[0]: no tclk {side} required time outside, even without the case "
                "analysis on")
        assert line in output, f"missing {line!r} in:\n{output}"
    assert "that case analysis cuts their paths flat, so they are not timed" in output, output
