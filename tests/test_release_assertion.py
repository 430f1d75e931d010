"""The top's release assertion (gen_release_check) fails when a clamp release changes a PHY pin or fail_valid."""

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/release_assertion"

# Every run releases the clamps after its first lock; resets is among the shortest to get there.
RUN = "resets"
FAILURE = re.compile(r"%Error: evora_apg\.sv:\d+: Assertion failed in \S*\.gen_release_check\[\d\]")

# The bench is compiled without optimization, through make variables in MAKEFLAGS, which takes about half a
# minute instead of nearly four. The assertion fails within the first microsecond, so run speed doesn't matter.
MAKE_OVERRIDES = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"


@pytest.mark.parametrize("case", sorted(path.stem for path in CASES.glob("*.patch")))
def test_release_change_is_caught(case, tmp_path):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not on PATH")
    if shutil.which("patch") is None:
        pytest.fail("patch is not on PATH")

    # patched copy of the RTL and the bench
    for part in ("rtl", "tb"):
        shutil.copytree(ROOT / part, tmp_path / part)
    patched = subprocess.run(["patch", "-p1", "--batch", "--forward", "-i", str(CASES / f"{case}.patch")],
                             cwd=tmp_path, capture_output=True, text=True, timeout=60)
    assert patched.returncode == 0, f"{case}.patch does not apply: {patched.stdout}{patched.stderr}"

    # top bench, one run
    env = dict(os.environ, TB_JOBS="4", MAKEFLAGS=MAKE_OVERRIDES)
    result = subprocess.run(["bash", "tb/run.sh", "top", RUN], cwd=tmp_path, env=env,
                            capture_output=True, text=True, timeout=900)
    top = tmp_path / "build/tb/top"
    if "FAIL build" in result.stdout:
        pytest.fail(f"the top bench does not build: {(top / 'build.log').read_text()[-2000:]}")
    log = top / f"{RUN}.log"
    assert log.exists(), f"no log of the {RUN} run: {result.stdout}{result.stderr}"
    text = log.read_text()
    shutil.rmtree(top / "obj", ignore_errors=True)

    # the release assertion is the first error, and the bench's verdict is FAIL
    errors = [line for line in text.splitlines() if "%Error" in line]
    assert errors, f"{case}: the {RUN} run reports no assertion failure; its log ends with {text[-1500:]}"
    assert FAILURE.search(errors[0]), f"{case}: the first error is not the release assertion: {errors[0]}"
    assert re.search(rf"^FAIL top +{RUN} ", result.stdout, re.M), f"{case}: tb/run.sh passed: {result.stdout}"
