"""The spare-cell check (scripts/spares_check.py) fails on the bad layout and plan in tests/cases/spares."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "spares"


def run(*arguments):
    if "FLOW_HOME" not in os.environ:
        pytest.fail("FLOW_HOME is not set, so the kit's Liberty files can't be found")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "spares_check.py"), *map(str, arguments)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def check(name, *extra, plan="plan.txt"):
    return run("--plan", CASE / plan, "--def", f"tests/cases/spares/{name}.def", "--netlist", CASE / f"{name}.v",
               "--top", "tiny", *extra)


def test_spares_pass_on_the_good_layout():
    code, output = check("good")
    assert code == 0 and "PASS spares" in output, output


def test_spares_list_every_fault_of_the_bad_layout():
    code, output = check("bad")
    assert code == 1, output
    for line in (CASE / "expected.txt").read_text().splitlines():
        assert line in output, f"missing {line!r} in:\n{output}"


def test_a_spare_in_use_is_not_held_to_its_ties():
    used = CASE / "used.txt"
    code, output = check("bad", "--used", used)
    assert code == 1, output
    assert "spare_core_inv_0/" not in output, output
    assert "spare_core_dff_0: CLK traced to clock gate" in output, output


def test_spares_fail_on_an_unread_plan_line():
    code, output = check("good", plan="bad_plan.txt")
    assert code == 1 and "unparsed line 'spare everything'" in output, output


def test_spares_fail_without_the_layout():
    code, output = check("missing")
    assert code == 1 and "FAIL" in output, output
