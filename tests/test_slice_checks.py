"""The slice's own checks fail on the bad inputs in tests/cases and pass on good ones where a good one is kept."""

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(script, *arguments):
    if "FLOW_HOME" not in os.environ:
        pytest.fail("FLOW_HOME is not set, so the kit's LEF and Liberty files can't be found")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def expect_failure(case, script, *arguments):
    code, output = run(script, *arguments)
    assert code == 1, output
    assert "FAIL" in output, output
    for line in (CASES / case / "expected.txt").read_text().splitlines():
        assert line in output, f"missing {line!r} in:\n{output}"


def test_scan_chains_fail_on_mixed_domains_and_a_first_stage_at_the_end():
    case = CASES / "scan_chains"
    expect_failure("scan_chains", "scan_chains.py", "--netlist", case / "netlist.v", "--chains",
                   case / "bad_chains.txt", "--top", "tiny")
    code, output = run("scan_chains.py", "--netlist", case / "netlist.v", "--chains", case / "good_chains.txt",
                       "--top", "tiny")
    assert code == 0, output


@pytest.mark.skipif(shutil.which("verilator") is None, reason="needs Verilator")
def test_scan_shift_fails_on_a_chain_file_that_skips_a_stage(tmp_path):
    case = CASES / "scan_shift"
    common = ["--netlist", case / "netlist.v", "--top", "tiny", "--clock", "pclk", "--hold", "test_mode=1",
              "--hold", "scan_en=1", "--threads", "2"]
    expect_failure("scan_shift", "scan_shift.py", *common, "--chains", case / "bad_chains.txt",
                   "--out", tmp_path / "bad")
    code, output = run("scan_shift.py", *common, "--chains", case / "good_chains.txt", "--out", tmp_path / "good")
    assert code == 0, output


@pytest.mark.skipif(shutil.which("verilator") is None, reason="needs Verilator")
def test_scan_shift_fails_on_an_output_that_moves_with_shift_data(tmp_path):
    case = CASES / "scan_shift"
    common = ["--netlist", case / "clamp_netlist.v", "--top", "tiny", "--clock", "pclk", "--hold", "test_mode=1",
              "--hold", "scan_en=1", "--chains", case / "good_chains.txt", "--idle", "pin=1", "--threads", "2"]
    code, output = run("scan_shift.py", *common, "--hold", "idle=0", "--out", tmp_path / "bad")
    assert code == 1 and "idle levels in shift: 1 of 1 ports left their idle level" in output, output
    code, output = run("scan_shift.py", *common, "--hold", "idle=1", "--out", tmp_path / "good")
    assert code == 0 and "PASS idle levels in shift: 1 ports held" in output, output


def test_vt_share_fails_over_the_limit():
    expect_failure("vt_share", "vt_share.py", "--def", CASES / "vt_share" / "slvt_heavy.def")


def test_utilization_fails_far_from_the_target():
    expect_failure("utilization", "utilization.py", "--def", CASES / "utilization" / "sparse.def")


def test_floorplan_check_lists_every_fault():
    case = CASES / "floorplan"
    expect_failure("floorplan", "floorplan_check.py", "--placed", case / "placed.def", "--routed",
                   case / "routed.def", "--chains", case / "chains.txt")


def test_floorplan_check_fails_without_its_input():
    case = CASES / "floorplan"
    code, output = run("floorplan_check.py", "--placed", case / "missing.def", "--routed", case / "routed.def",
                       "--chains", case / "chains.txt")
    assert code == 1 and "FAIL" in output, output


def test_utilization_reports_a_listed_miss_open_and_fails_a_listed_pass():
    case = CASES / "utilization"
    code, output = run("utilization.py", "--def", case / "sparse.def", "--pending", case / "pending")
    assert code == 0 and "open  utilization: 2.8% is not within 1 points of 62% (listed as utilization_slice)" in output, output
    code, output = run("utilization.py", "--def", case / "sparse.def", "--target", "2.8", "--pending", case / "pending")
    assert code == 1 and "take the row off" in output, output


def test_area_account_sorts_every_cell_and_fails_on_a_cell_without_a_size(tmp_path):
    synth = tmp_path / "synth.v"
    synth.write_text("""module tiny (clk, rst_n, d, q);
  input clk; input rst_n; input d; output q;
  wire n1, n2, qn;
  AND2x2_ASAP7_75t_R r1 (.A(d), .B(rst_n), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \\u_a.q_reg  (.CLK(clk), .D(n1), .QN(qn));
  INVx1_ASAP7_75t_R o1 (.A(qn), .Y(q));
endmodule
""")
    placed = tmp_path / "placed.v"
    placed.write_text(synth.read_text().replace("DFFHQNx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R").replace(
        "INVx1_ASAP7_75t_R o1 (.A(qn), .Y(q));",
        "INVx1_ASAP7_75t_R o1 (.A(qn), .Y(n2));\n  BUFx2_ASAP7_75t_L hold1 (.A(n2), .Y(q));"))
    code, output = run("area_account.py", "--top", "tiny", "--synth", synth, "--stage", f"placed={placed}")
    assert code == 0, output
    rows = {line[:26].strip(): line[26:].split() for line in output.splitlines()[1:]}
    assert rows["reset gates"] == ["0.1", "0.1"], output
    assert rows["scan extra"] == ["0.0", "0.1"], output
    assert rows["hold cells"] == ["0.0", "0.1"], output
    assert "logic: ports" in rows, output
    bad = tmp_path / "bad.v"
    bad.write_text(placed.read_text().replace("BUFx2_ASAP7_75t_L hold1", "NOSUCHCELL hold1"))
    code, output = run("area_account.py", "--top", "tiny", "--synth", synth, "--stage", f"placed={bad}")
    assert code == 1, output
    assert "no LEF size for NOSUCHCELL" in output, output


def test_scan_chains_keep_spare_registers_off_the_chains():
    case = CASES / "scan_chains_spares"
    expect_failure("scan_chains_spares", "scan_chains.py", "--netlist", case / "bad.v", "--chains",
                   case / "bad_chains.txt", "--top", "tiny", "--spares", case / "plan.txt")
    code, output = run("scan_chains.py", "--netlist", case / "good.v", "--chains", case / "good_chains.txt",
                       "--top", "tiny", "--spares", case / "plan.txt")
    assert code == 1 and "spare register spare_g_dff_1 drives s1 but is not named in use" in output, output
    code, output = run("scan_chains.py", "--netlist", case / "good.v", "--chains", case / "good_chains.txt",
                       "--top", "tiny", "--spares", case / "plan.txt", "--spares-used", case / "used.txt")
    assert code == 0 and "no spare register on a chain" in output, output


def test_floorplan_check_fails_on_planned_spare_registers_that_are_missing():
    case = CASES / "floorplan"
    code, output = run("floorplan_check.py", "--placed", case / "placed.def", "--routed", case / "routed.def",
                       "--chains", case / "chains.txt", "--spares", CASES / "scan_chains_spares" / "plan.txt")
    assert code == 1 and "3 planned spare registers are not placed, first spare_g_dff_0" in output, output
