"""The flat timing record is not written from missing or unfinished logs, and covers every mode that has
constraints."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
from flat_record import MODES  # noqa: E402

CORNERS = ("ss", "ff")


def record(logs, commit, out):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "flat_record.py"), "--logs", str(logs),
                             "--commit", str(commit), "--out", str(out)], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr



def test_every_mode_with_constraints_is_run_and_recorded(make_variable):
    modes = {path.name.split(".")[1] for path in (ROOT / "constraints").glob("evora_apg.*.sdc")}
    assert modes == {"func", "shift", "capture"}, modes
    assert set(MODES) == modes
    assert set(make_variable("TIMING_MODES")) == modes
    assert set(make_variable("CLOCK_FLAT_RUNS")) == {f"clock-flat-{mode}-{corner}" for mode in modes
                                                     for corner in CORNERS}


def test_record_fails_without_logs(tmp_path):
    (tmp_path / "commit.txt").write_text("0000000\n0\n")
    code, output = record(tmp_path, tmp_path / "commit.txt", tmp_path / "flat.rst")
    assert code == 1 and "FAIL no log" in output and not (tmp_path / "flat.rst").exists(), output


def test_record_fails_on_an_unfinished_log(tmp_path):
    (tmp_path / "commit.txt").write_text("0000000\n0\n")
    for mode in MODES:
        for corner in CORNERS:
            (tmp_path / f"clock_flat_{mode}_{corner}.log").write_text(f"clock_flat: level flat, mode {mode}, corner {corner}\n")
    code, output = record(tmp_path, tmp_path / "commit.txt", tmp_path / "flat.rst")
    assert code == 1 and "has no verdict" in output and not (tmp_path / "flat.rst").exists(), output


def test_record_fails_without_the_capture_logs(tmp_path):
    # finished logs of the functional and shift runs alone, as make clock-flat left them before the capture mode
    (tmp_path / "commit.txt").write_text("0000000\n0\n")
    for mode in ("func", "shift"):
        for corner in CORNERS:
            (tmp_path / f"clock_flat_{mode}_{corner}.log").write_text(f"clock_flat flat {mode} {corner}: all checks passed\n")
    code, output = record(tmp_path, tmp_path / "commit.txt", tmp_path / "flat.rst")
    assert code == 1 and not (tmp_path / "flat.rst").exists(), output
    for corner in CORNERS:
        assert f"FAIL no log {tmp_path}/clock_flat_capture_{corner}.log: run make clock-flat" in output, output
    assert output.count("FAIL no log") == 2, output
