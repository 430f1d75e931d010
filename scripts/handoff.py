#!/usr/bin/env python3
"""Collect the hand-off views under one folder with a manifest of where each came from."""

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
# the modes whose constraints are handed off, with the name the manifest gives them
MODE_NAMES = {"func": "functional", "shift": "scan shift", "capture": "stuck-at capture"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, cwd=ROOT, check=True).stdout.strip()


def sources(stamps):
    """Repository files named in a run's stamp files, each checked against the working tree."""
    files = set()
    stale = []
    for stamp in stamps:
        if not stamp.is_file():
            stale.append(f"{relative(stamp)} is missing")
            continue
        for line in stamp.read_text().splitlines():
            words = line.split()
            if len(words) != 2 or len(words[0]) != 64 or words[1].startswith("build/"):
                continue
            path = ROOT / words[1]
            if not path.is_file() or sha256(path) != words[0]:
                stale.append(f"{words[1]} differs from the one {relative(stamp)} recorded")
            files.add(words[1])
    return sorted(files), stale


def provenance(stamps):
    """(commit, stale) for a run: the last commit that changed any of its sources, and what differs from it."""
    files, stale = sources(stamps)
    if not files:
        return "?", stale + ["no sources recorded"]
    changed = git("status", "--porcelain", "--untracked-files=no", "--", *files)
    if changed:
        stale += [f"uncommitted change: {line}" for line in changed.splitlines()]
    return git("log", "-1", "--format=%h", "--", *files), stale


# the designs that can be handed off, as the manifest names them
DESIGNS = {
    "eco": "the ECO of metal revision 1 (make eco), made on the base's layers in metal only",
    "base": "the base with spares, before metal revision 1",
}


def relative(path):
    """A path as the manifest and the messages give it: from the repository's root where it lies below it."""
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", choices=sorted(DESIGNS), default="eco",
                        help="the design whose views are collected (its layouts in --slice-dir and --top-dir)")
    parser.add_argument("--slice-dir", default="build/eco/slice")
    parser.add_argument("--top-dir", default="build/eco/top")
    parser.add_argument("--base-slice-dir", default="build/slice", help="the base's slice, which the ECO was made from")
    parser.add_argument("--base-top-dir", default="build/top", help="the base's top, which the ECO was made from")
    parser.add_argument("--work-dir", default="build/handoff/eco/work")
    parser.add_argument("--out", default="build/handoff/eco")
    arguments = parser.parse_args()
    design = arguments.design
    slice_dir = ROOT / arguments.slice_dir
    top_dir = ROOT / arguments.top_dir
    work_dir = ROOT / arguments.work_dir
    out = ROOT / arguments.out

    # runs: the stamps of every stage behind them, and the command that made them
    # The ECO's runs stand on the base's: its stamps come after the base's and
    # those of the patched sources and their synthesis.
    slice_stamps = [ROOT / "build/syn/apg_slice/synth.inputs"]
    top_stamps = [ROOT / "build/syn/evora_apg/synth.inputs"]
    if design == "base":
        slice_stamps += sorted(slice_dir.glob("[0-9]_*.inputs"))
        top_stamps += sorted(top_dir.glob("[0-9]_*.inputs"))
        commands = ("make route-slice slice-views slice-gds", "make route-top top-gds")
    else:
        base_slice, base_top = ROOT / arguments.base_slice_dir, ROOT / arguments.base_top_dir
        slice_stamps += sorted(base_slice.glob("[0-9]_*.inputs")) + [
            ROOT / "build/eco/src.inputs", ROOT / "build/eco/syn/apg_slice/synth.inputs"] + sorted(slice_dir.glob("*.inputs"))
        top_stamps += sorted(base_top.glob("[0-9]_*.inputs")) + [
            ROOT / "build/eco/syn/evora_apg/synth.inputs"] + sorted(top_dir.glob("*.inputs"))
        commands = ("make eco", "make eco")
    top_stamps += slice_stamps
    runs = {
        "slice": (commands[0], slice_dir, slice_stamps),
        "top": (commands[1], top_dir, top_stamps),
        "top views": (f"make handoff HANDOFF={design}", work_dir, top_stamps + sorted(work_dir.glob("*.inputs"))),
        "repository": ("committed file", ROOT, []),
    }
    commits = {}
    failures = []
    for name, (command, folder, stamps) in runs.items():
        if name == "repository":
            commits[name] = git("rev-parse", "--short", "HEAD")
            continue
        commit, stale = provenance(stamps)
        commits[name] = commit
        failures += [f"FAIL {name} run ({command}, {relative(folder)}): {line}" for line in stale]

    corners = ("ss", "tt", "ff")
    views = [
        ("gds/evora_apg.gds", top_dir / "final.gds", "top", "top with the slices' layouts in their eight placed copies"),
        ("gds/apg_slice.gds", slice_dir / "final.gds", "slice", "slice alone"),
        ("lef/apg_slice.lef", slice_dir / "apg_slice.lef", "slice", "slice abstract"),
        ("lef/evora_apg.lef", work_dir / "evora_apg.lef", "top views", "top abstract"),
        ("lef/apg_pll.lef", ROOT / "views/apg_pll.lef", "repository", "PLL abstract"),
        *[(f"lib/apg_slice_{corner}.lib", slice_dir / f"apg_slice_{corner}.lib", "slice",
           f"slice timing model, {corner.upper()}, functional mode") for corner in corners],
        *[(f"lib/evora_apg_{corner}.lib", work_dir / f"evora_apg_{corner}.lib", "top views",
           f"top timing model, {corner.upper()}, functional mode") for corner in corners],
        *[(f"lib/apg_pll_{corner}.lib", ROOT / f"views/apg_pll_{corner}.lib", "repository",
           f"PLL timing view, {corner.upper()}") for corner in corners],
        ("netlist/apg_slice.v", slice_dir / "final.v", "slice", "slice, routed"),
        ("netlist/evora_apg.v", top_dir / "final.v", "top", "top, routed, slices as instances of apg_slice"),
        ("spef/apg_slice.spef", slice_dir / "final.spef", "slice",
         "slice parasitics, every corner (the kit has one extraction rule set)"),
        ("spef/evora_apg.spef", top_dir / "final.spef", "top",
         "top parasitics without the slices' insides, every corner (one extraction rule set)"),
        *[(f"sdc/{level}.{mode}.sdc", ROOT / f"constraints/{level}.{mode}.sdc", "repository",
           f"{'slice' if level == 'apg_slice' else 'top'} constraints, {MODE_NAMES[mode]} mode")
          for level in ("apg_slice", "evora_apg") for mode in MODE_NAMES],
        ("budgets/apg_slice.budgets.csv", ROOT / "constraints/apg_slice.budgets.csv", "repository",
         "partition budgets of apg_slice, every mode"),
        ("budgets/budgets.rst", ROOT / "doc/budgets.rst", "repository",
         "partition budgets with the margins that make budgets measured"),
    ]

    for folder in ("gds", "lef", "lib", "netlist", "spef", "sdc", "budgets"):
        shutil.rmtree(out / folder, ignore_errors=True)
    lines = [f"# Evora-APG hand-off views, collected by make handoff HANDOFF={design} at commit {commits['repository']}",
             f"# design: {design}, {DESIGNS[design]}",
             "# file, sha256, bytes, made by (command, build folder), commit of its sources, content", ""]
    for name, source, run, content in views:
        if not source.is_file():
            failures.append(f"FAIL {name}: {relative(source)} is missing ({runs[run][0]})")
            continue
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        command, folder, _ = runs[run]
        made = command if run == "repository" else f"{command}, {relative(folder)}"
        lines.append(f"{name}\t{sha256(target)}\t{target.stat().st_size}\t{made}\t{commits[run]}\t{content}")
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    print((out / "manifest.txt").read_text())
    for line in failures:
        print(line)
    print(f"handoff: {len(lines) - 4} views of the {design} in {relative(out)}"
          + (f", {len(failures)} failure(s)" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
