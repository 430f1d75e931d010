# Flow gate on routed reports, with its bad cases
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "flow_gate")
GATE = os.path.join(ROOT, "scripts", "flow_gate.py")


def gate(report, pending):
    return subprocess.run([sys.executable, GATE, "apg_slice", os.path.join(CASES, report),
                           os.path.join(CASES, "clean.drc.rpt"), pending], capture_output=True, text=True)


def test_negative_setup_fails(tmp_path):
    result = gate("negative_setup.rpt", str(tmp_path / "none"))
    assert result.returncode == 1 and "FAIL  flow gate apg_slice: setup WNS -12.5 ps" in result.stdout


def test_listed_miss_passes(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("flow_apg_slice_setup  12 ps short\n")
    result = gate("negative_setup.rpt", str(pending))
    assert result.returncode == 0 and "listed as flow_apg_slice_setup" in result.stdout


def test_unreadable_report_fails(tmp_path):
    result = gate("missing_line.rpt", str(tmp_path / "none"))
    assert result.returncode == 1 and "no line for electrical" in result.stdout
