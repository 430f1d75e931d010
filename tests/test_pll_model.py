"""The PLL's simulation model runs at CFG's frequency, locks, stops with EN and reports setup and hold violations."""

import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
MODEL = ROOT / "tb/models/apg_pll.sv"
BENCH = ROOT / "tests/pll_model_tb.sv"
CASES = ROOT / "tests/cases/pll_model"

# 100 MHz x CFG[7:0] / CFG[11:8]: 12 / 1 and 24 / 3
PERIOD_PS = {"010c": 833.333, "0318": 1250.0}
LOCK_CYCLES = (7.0, 8.0)


def build(model, folder):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not on PATH")
    result = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", "pll_model_tb",
                             "-Mdir", str(folder), "-o", "bench", str(BENCH), str(model)],
                            capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        return None, result.stdout + result.stderr
    return folder / "bench", ""


def run(program, name):
    result = subprocess.run([str(program), f"+run={name}"], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def model_faults(model, folder):
    program, log = build(model, folder)
    if program is None:
        return [f"the bench does not build: {log[-500:]}"]
    faults = []
    code, text = run(program, "frequency")
    if code != 0 or "RESULT end" not in text:
        faults.append(f"the frequency run failed: {text[-500:]}")
    found = {setting: (period, lock) for setting, period, lock in
             re.findall(r"RESULT cfg=(\w+) period_ps=(\S+) lock_cycles=(\S+)", text)}
    for setting, period in PERIOD_PS.items():
        if setting not in found:
            faults.append(f"no result for CFG = {setting}")
            continue
        measured, lock = found[setting]
        if measured == "none" or abs(float(measured) - period) > 0.01:
            faults.append(f"CFG = {setting} gives a period of {measured} ps, not {period}")
        if lock == "none" or not LOCK_CYCLES[0] <= float(lock) <= LOCK_CYCLES[1]:
            faults.append(f"CFG = {setting} locks after {lock} REFCLK cycles, not {LOCK_CYCLES[0]} to {LOCK_CYCLES[1]}")
    if text.count("RESULT stop clkout=0 lock=0") != len(PERIOD_PS):
        faults.append("CLKOUT or LOCK does not stop at once when EN falls")
    for name in ("setup", "hold"):
        code, text = run(program, name)
        if code == 0 or not re.search(rf"apg_pll: .* inside the [0-9.]+ ns {name} time", text):
            faults.append(f"a {name} violation is not reported")
    return faults


def test_model(tmp_path):
    assert model_faults(MODEL, tmp_path) == []


@pytest.mark.parametrize("case", sorted(path.name for path in CASES.iterdir() if path.is_dir()))
def test_bad_model_is_caught(case, tmp_path):
    """Each case holds a faulty model; expected.txt lists the faults that must be reported."""
    folder = CASES / case
    expected = [line for line in (folder / "expected.txt").read_text().splitlines() if line.strip()]
    found = model_faults(folder / "apg_pll.sv", tmp_path)
    for fault in expected:
        assert any(fault in line for line in found), f"{case}: '{fault}' not reported; found {found}"
