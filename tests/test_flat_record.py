"""The flat timing record is not written from missing or unfinished logs."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def record(logs, commit, out):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "flat_record.py"), "--logs", str(logs),
                             "--commit", str(commit), "--out", str(out)], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_record_fails_without_logs(tmp_path):
    (tmp_path / "commit.txt").write_text("0000000\n0\n")
    code, output = record(tmp_path, tmp_path / "commit.txt", tmp_path / "flat.rst")
    assert code == 1 and "FAIL no log" in output and not (tmp_path / "flat.rst").exists(), output


def test_record_fails_on_an_unfinished_log(tmp_path):
    (tmp_path / "commit.txt").write_text("0000000\n0\n")
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            (tmp_path / f"clock_flat_{mode}_{corner}.log").write_text(f"clock_flat: level flat, mode {mode}, corner {corner}\n")
    code, output = record(tmp_path, tmp_path / "commit.txt", tmp_path / "flat.rst")
    assert code == 1 and "has no verdict" in output and not (tmp_path / "flat.rst").exists(), output
