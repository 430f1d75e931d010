"""Fixtures shared by the tests of the checks."""

import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]


@pytest.fixture
def make_variable():
    """The words of a make variable as the project's Makefile sets it."""
    def value(name):
        result = subprocess.run(["make", "--no-print-directory", "-s", "--eval", f"print-variable: ; @echo $({name})",
                                 "print-variable"], capture_output=True, text=True, cwd=ROOT)
        assert result.returncode == 0, result.stdout + result.stderr
        return result.stdout.split()
    return value
