"""The top's own checks fail on the bad inputs in tests/cases and pass on the routed design where it is built."""

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tools"))
from tool_commands import LAYOUT  # noqa: E402

CASES = ROOT / "tests" / "cases"
TOP_DEF = ROOT / "build" / "top" / "final.def"
SLICE_LEF = ROOT / "build" / "slice" / "apg_slice.lef"


def channels(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "channels.py"), *map(str, arguments)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_channels_fail_on_a_wide_channel_and_a_wrong_orientation():
    case = CASES / "channels"
    code, output = channels("--def", case / "wide_channel.def", "--lef", case / "slice.lef")
    assert code == 1, output
    for line in (case / "expected.txt").read_text().splitlines():
        assert line in output, f"missing {line!r} in:\n{output}"


def test_channels_fail_without_the_abstract():
    code, output = channels("--def", CASES / "channels" / "wide_channel.def", "--lef", CASES / "channels" / "none.lef")
    assert code == 1 and "FAIL" in output, output


@pytest.mark.skipif(not TOP_DEF.exists() or not SLICE_LEF.exists(), reason="needs the routed top and the slice abstract")
def test_channels_pass_on_the_routed_top():
    code, output = channels("--def", TOP_DEF, "--lef", SLICE_LEF)
    assert code == 0, output


FLAT_INPUTS = [ROOT / "build" / "top" / "final.v", ROOT / "build" / "top" / "final.spef",
               ROOT / "build" / "slice" / "final.v", ROOT / "build" / "slice" / "final.spef"]
needs_flat_inputs = pytest.mark.skipif(shutil.which(LAYOUT) is None or not all(path.exists() for path in FLAT_INPUTS),
                                       reason="needs the router, the routed top and the routed slice")


def clock_flat(work_dir, **settings):
    environment = dict(os.environ, LEVEL="flat", MODE="func", CORNER="ss", THREADS="4", WORK_DIR=str(work_dir),
                       **settings)
    result = subprocess.run([LAYOUT, "-exit", str(ROOT / "scripts" / "clock_flat.tcl")], capture_output=True,
                            text=True, cwd=ROOT, env=environment, timeout=300)
    return result.returncode, result.stdout + result.stderr


@needs_flat_inputs
def test_clock_flat_fails_on_tight_margins_and_limits(tmp_path):
    case = CASES / "clock_flat"
    code, output = clock_flat(tmp_path, EXTRA_SDC=str(case / "tight_margins.sdc"), INSERTION_LIMIT_PS="100",
                              SKEW_LIMIT_PS="10", CLKOUT_LOAD_LIMIT_FF="0.5", SLICE_MEAN_LIMIT_PS="0.1",
                              PHY_INSERTION_MIN_PS="1000", PENDING=str(case / "pending_none"))
    assert code != 0, output
    for line in (case / "expected.txt").read_text().splitlines():
        assert line in output, f"missing {line!r} in:\n{output}"


@needs_flat_inputs
def test_clock_flat_fails_on_slice_constraints_it_cant_carry(tmp_path):
    case = CASES / "clock_flat"
    code, output = clock_flat(tmp_path, SLICE_SDC=str(case / "slice_bad.sdc"))
    assert code != 0, output
    for line in (case / "expected_slice_bad.txt").read_text().splitlines():
        assert line in output, f"missing {line!r} in:\n{output}"


@needs_flat_inputs
def test_clock_flat_fails_on_a_forwarded_clock_that_pclk_does_not_reach(tmp_path):
    case = CASES / "clock_flat"
    code, output = clock_flat(tmp_path, EXTRA_SDC=str(case / "stopped_phy_clock.sdc"))
    assert code != 0, output
    assert "FAIL phy_n0_clk: pclk does not reach the port" in output, output
    assert "FAIL phy_s0_clk" not in output, output


@needs_flat_inputs
def test_clock_flat_fails_on_a_phy_row_without_a_window(tmp_path):
    case = CASES / "clock_flat"
    code, output = clock_flat(tmp_path, EXTRA_SDC=str(case / "late_phy_row.sdc"))
    assert code != 0, output
    assert "FAIL phy_n0 PHY row window" in output, output
    assert "PASS phy_n0 PHY row insertion" in output, output
    assert "PASS phy_s0 PHY row window" in output, output


@needs_flat_inputs
def test_clock_flat_fails_on_a_fail_memory_block_without_a_window(tmp_path):
    case = CASES / "clock_flat"
    code, output = clock_flat(tmp_path, EXTRA_SDC=str(case / "late_fail_link.sdc"))
    assert code != 0, output
    assert "FAIL fail-memory block window" in output, output
    assert "PASS phy_n0 PHY row window" in output, output


@needs_flat_inputs
def test_clock_flat_reports_a_listed_skew_open_and_fails_a_listed_pass(tmp_path):
    case = CASES / "clock_flat"
    code, output = clock_flat(tmp_path / "miss", SKEW_LIMIT_PS="10", PENDING=str(case / "pending_skew"))
    assert "open pclk skew" in output and "(listed as clock_flat_skew_ss)" in output, output
    assert "FAIL pclk skew" not in output, output
    code, output = clock_flat(tmp_path / "met", SKEW_LIMIT_PS="1000", PENDING=str(case / "pending_skew"))
    assert code != 0 and "clock_flat_skew_ss is still listed: take the row off" in output, output


def test_clock_table_fails_on_a_log_without_every_receiver(tmp_path):
    log = tmp_path / "clock_flat_func_ss.log"
    log.write_text("mean pclk arrival as the top's constraints read it at ss: 477.3 ps\n"
                   "  phy_n0 PHY row at ss: insertion 63.6 ps, window 0.0 to 198.2 ps (registers ...)\n")
    doc = tmp_path / "doc.rst"
    doc.write_text(".. forwarded-clock-table\n")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "clock_table.py"), str(log), str(log), str(doc),
                             str(doc)], capture_output=True, text=True)
    assert result.returncode != 0
    assert "has no line for phy_s0" in result.stderr, result.stderr
    assert doc.read_text() == ".. forwarded-clock-table\n"
