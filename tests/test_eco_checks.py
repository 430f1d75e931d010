"""The ECO's own checks (mk/eco_checks.mk): each base own check has its ECO twin, each reads the ECO's layouts and
writes under build/eco/checks alone, each fails when its inputs are missing, the ECO's equivalence fails on the
base's netlist (which lacks the change), and make signoff judges the base and then the ECO."""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tools"))
from tool_commands import EQUIV, SYNTH  # noqa: E402

CASE = ROOT / "tests" / "cases" / "eco_checks"

# the checks that run one command each; the others (checks-slice-eco, clock-flat-eco, budgets-eco) run these
LEAVES = ["scan-check-slice-eco", "vt-slice-eco", "utilization-slice-eco", "floorplan-check-slice-eco",
          "drc-deck-slice-eco", "spares-check-slice-eco", "scan-sim-slice-eco", "equiv-slice-eco",
          "reset-sim-slice-eco", "equiv-top-eco", "reset-sim-top-eco", "channels-top-eco", "vt-top-eco",
          "spares-check-top-eco", *[f"clock-flat-{mode}-{corner}-eco" for corner in ("ss", "ff")
                                    for mode in ("func", "shift", "capture")],
          "ir-flat-eco", "ir-flat-ss-eco", "load-table-check-eco", "budgets-sdc-eco",
          *[f"budgets-{mode}-{corner}-eco" for corner in ("ss", "ff") for mode in ("func", "shift", "capture")],
          "scan-sim-top-eco"]

# base files that the ECO was made from and keeps: the chain orders, the top's spare table, the top's grid record
BASE_READS = {"build/slice/scan_chains.txt", "build/top/scan_chains.txt", "build/top/spares.tsv",
              "build/top/1_floorplan.inputs"}


def make(*arguments, timeout=600):
    result = subprocess.run(["make", "--no-print-directory", *map(str, arguments)], capture_output=True, text=True,
                            cwd=ROOT, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def variable(name):
    code, output = make("-s", "--eval", f"print-variable: ; @echo $({name})", "print-variable")
    assert code == 0, output
    return output.split()


def prerequisites(target):
    """A target's prerequisites from make's database."""
    code, output = make("-pq", "--eval", "database-only:", "database-only")
    rows = [line for line in output.splitlines() if line.startswith(f"{target}:")]
    assert rows, f"no rule for {target}"
    return rows[0].split(":", 1)[1].split()


def eco_inputs(eco, source="build/eco/src"):
    """-o for every file that the ECO's checks depend on, so that make builds none of them."""
    files = ["slice/final.def", "slice/final.gds", "slice/apg_slice.lef", "slice/apg_slice_ss.lib", "top/final.def",
             "top/8_eco.odb", "syn/apg_slice/synth.v", "syn/evora_apg/synth.v"]
    return [word for name in files for word in ("-o", f"{eco}/{name}")] + ["-o", f"{source}/patched"]


def faults_of_dry_run(text):
    """What a dry run of the ECO's checks must not do: run a layout stage or synthesis, write a base check folder,
    or read a base file other than those that the ECO keeps."""
    faults = []
    for line in text.splitlines():
        for stage in ("laypnr -exit flow/", "gatesyn tools/", "sha256sum "):
            if stage in line:
                faults.append(stage)
        faults += re.findall(r"build/(?:checks|equiv|gatesim|handoff)\S*", line)
        faults += [path for path in re.findall(r"build/(?:slice|top|syn)/[\w./]+", line) if path not in BASE_READS]
    return faults


def test_every_own_check_has_its_eco_twin():
    assert variable("OWN_CHECKS_ECO") == [f"{check}-eco" for check in variable("OWN_CHECKS")]
    assert variable("CHECKS_SLICE_ECO") == [f"{check}-eco" for check in prerequisites("checks-slice")]
    assert set(variable("CLOCK_FLAT_ECO_RUNS")) == {f"{run}-eco" for run in variable("CLOCK_FLAT_RUNS")}
    assert set(variable("BUDGET_ECO_RUNS")) == {f"{run}-eco" for run in variable("BUDGET_RUNS")}


def test_dry_run_fault_finder_fails_on_a_bad_dry_run():
    faults = faults_of_dry_run((CASE / "bad_dry_run.txt").read_text())
    assert faults == (CASE / "bad_dry_run.expected.txt").read_text().splitlines(), faults


def test_eco_checks_read_the_eco_and_write_apart():
    code, output = make("-n", *eco_inputs("build/eco"), *LEAVES)
    assert code == 0, output
    assert faults_of_dry_run(output) == [], output
    # the patched sources: the synthesis's file list, the patched bench, the ECO's sign-off runs and limits
    assert "files=$(cat build/eco/syn/apg_slice/files.f)" in output, output
    assert "files=$(cat build/eco/syn/evora_apg/files.f)" in output, output
    assert output.count("RESET_SIM_SRC=build/eco/src TB_VECTORS=build/eco/src/tb/vectors") == 2, output
    assert "TOP_IR=build/signoff/evora_apg_eco/ir" in output and "SLICE_IR=build/signoff/apg_slice_eco/ir" in output
    assert "--limits signoff/apg_slice_eco.limits.toml signoff/evora_apg_eco.limits.toml" in output, output
    assert output.count("--spares-used build/eco/slice/patch/spares_used.txt") == 1, output
    assert output.count("--used build/eco/slice/patch/spares_used.txt") == 1, output
    assert output.count("--used build/eco/top/patch/spares_used.txt") == 1, output


def expected_failures():
    rows = {}
    for line in (CASE / "expected.txt").read_text().splitlines():
        if line and not line.startswith("#"):
            target, _, text = line.partition(": ")
            rows.setdefault(target, []).append(text)
    return rows


def test_every_eco_check_fails_without_its_inputs(tmp_path):
    eco = tmp_path / "eco"
    settings = [f"ECO_BUILD={eco}", f"ECO_IR_TOP_IR={tmp_path}/signoff/evora_apg_eco/ir",
                f"ECO_IR_SLICE_IR={tmp_path}/signoff/apg_slice_eco/ir"]
    expected = expected_failures()
    assert set(expected) == set(LEAVES)
    # nothing but the checks themselves may run: no layout stage, no synthesis
    code, output = make("-n", *eco_inputs(eco), *settings, *LEAVES)
    assert code == 0 and "laypnr -exit flow/" not in output and "gatesyn tools/" not in output, output
    for target in LEAVES:
        code, output = make(*eco_inputs(eco), *settings, target, timeout=300)
        output = output.replace(str(tmp_path), "TMP")
        assert code != 0, f"{target} passed without its inputs:\n{output}"
        for text in expected[target]:
            assert text in output, f"{target}: missing {text!r} in:\n{output}"


def test_reset_sim_fails_on_a_source_folder_without_the_bench(tmp_path):
    netlist = tmp_path / "net.v"
    netlist.write_text("module apg_slice; endmodule\n")
    result = subprocess.run(["bash", str(ROOT / "tools/gate_reset_sim.sh"), "slice", str(tmp_path / "out"),
                             str(netlist)], capture_output=True, text=True, cwd=ROOT, timeout=60,
                            env=dict(os.environ, RESET_SIM_SRC=str(CASE)))
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"FAIL reset-sim slice: no source {CASE}/rtl/apg_pkg.sv" in result.stdout, result.stdout


def test_signoff_judges_the_base_then_the_eco():
    steps = variable("SIGNOFF_STEPS")
    assert steps == ["signoff-slice", "signoff-top", "own-checks", "eco", "signoff-slice-eco", "signoff-top-eco",
                     "own-checks-eco"]
    code, output = make("-n", "-o", "build/eco/slice/final.gds", "-o", "build/eco/slice/apg_slice.lef",
                        *[word for name in ("ss", "tt", "ff") for word in ("-o", f"build/eco/slice/apg_slice_{name}.lib")],
                        "-o", "build/eco/top/final.gds", "-o", "build/eco/slice/final.def",
                        "-o", "build/eco/top/final.def", "signoff-slice-eco", "signoff-top-eco",
                        "SIGNOFF_FLAGS=--record")
    assert code == 0, output
    runs = [line for line in output.splitlines() if line.startswith("signoff run")]
    assert runs == ["signoff run signoff/apg_slice_eco.toml -j 8 --record --out build/signoff/apg_slice_eco",
                    "signoff run signoff/evora_apg_eco.toml -j 8 --record --out build/signoff/evora_apg_eco"], runs


# The ECO's equivalence compares with the patched RTL: the base's final netlists, which lack the change, differ.
BASE_NETLISTS = {"slice": ROOT / "build/slice/final.v", "top": ROOT / "build/top/final.v"}
ECO_FILES = {"slice": ["build/eco/slice/final.def", "build/eco/syn/apg_slice/synth.v"],
             "top": ["build/eco/top/final.def", "build/eco/syn/evora_apg/synth.v", "build/eco/slice/apg_slice_ss.lib"]}


@pytest.mark.parametrize("level", ["slice", "top"])
def test_eco_equivalence_fails_on_the_base_netlist(tmp_path, level):
    needed = [BASE_NETLISTS[level], *[ROOT / name for name in ECO_FILES[level]],
              ROOT / f"build/eco/syn/{'apg_slice' if level == 'slice' else 'evora_apg'}/files.f"]
    if not all(path.exists() for path in needed) or shutil.which(EQUIV) is None or shutil.which(SYNTH) is None:
        pytest.skip("needs the base's and the ECO's layouts, the synthesis tool and the equivalence tool")
    code, output = make(*[word for name in ECO_FILES[level] for word in ("-o", name)], f"equiv-{level}-eco",
                        f"ECO_{level.upper()}_NETLIST={BASE_NETLISTS[level]}", f"ECO_CHECKS={tmp_path}",
                        "ECO_THREADS=2", timeout=1800)
    assert code != 0, output
    assert "NOT-EQUIVALENT (exit 1)" in output and "FAIL equivalence: exit 1" in output, output
