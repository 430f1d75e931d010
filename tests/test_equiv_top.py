"""make equiv-top fails on the final top netlist with one gate swapped, and on a proof that runs out of time."""

import os
import sys
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tools"))
from tool_commands import EQUIV, SYNTH  # noqa: E402

CASES = ROOT / "tests" / "cases" / "equiv_top"
TOP_NETLIST = ROOT / "build" / "top" / "final.v"

needs_top = pytest.mark.skipif(not TOP_NETLIST.exists() or shutil.which(EQUIV) is None
                               or shutil.which(SYNTH) is None,
                               reason="needs the routed top, the synthesis tool and the equivalence tool")


def equiv_top(work, netlist=None, **environment):
    """make equiv-top into a folder of the test (the equivalence tool wants a real path, which tmp_path is)."""
    settings = [f"TOP_EQUIV={work}", "TOP_THREADS=2"]
    if netlist is not None:
        settings.append(f"TOP_EQUIV_NETLIST={netlist}")
    result = subprocess.run(["make", "--no-print-directory", "equiv-top", *settings], capture_output=True, text=True,
                            cwd=ROOT, env=dict(os.environ, **environment), timeout=1800)
    return result.returncode, result.stdout + result.stderr


def swapped(target):
    """The final netlist with the case's one gate swapped."""
    rule = [line.split() for line in (CASES / "swap.txt").read_text().splitlines() if line and line[0] != "#"]
    (before, after), = rule
    text = TOP_NETLIST.read_text()
    key = f"\n {before} "
    assert key in text, f"the final netlist has no {before}"
    target.write_text(text.replace(key, f"\n {after} ", 1))
    return target


@needs_top
def test_equiv_top_fails_on_a_swapped_gate(tmp_path):
    code, output = equiv_top(tmp_path / "equiv", netlist=swapped(tmp_path / "swapped.v"))
    assert code != 0, output
    assert "NOT-EQUIVALENT (exit 1)" in output and "FAIL equivalence: exit 1" in output, output


@needs_top
def test_equiv_top_fails_on_an_undecided_proof(tmp_path):
    code, output = equiv_top(tmp_path / "equiv", EQUIV_BUDGET_S="1")
    assert code != 0, output
    assert "FAIL equivalence: exit 2" in output, output
