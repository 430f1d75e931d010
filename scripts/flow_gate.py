#!/usr/bin/env python3
"""Gate on a routed level: setup, hold, electrical and router figures, unless signoff/pending lists the miss.

flow_gate.py LEVEL STAGE_REPORT DRC_REPORT [PENDING]
"""
import re
import sys


def read_report(path):
    figures = {}
    patterns = {
        "setup": r"^setup WNS \(slow\)\s+(-?[\d.]+) ps",
        "hold": r"^hold worst slack\s+(-?[\d.]+) ps",
        "electrical": r"^electrical violations\s+(\d+) slew, (\d+) capacitance",
    }
    with open(path) as handle:
        for line in handle:
            for name, pattern in patterns.items():
                match = re.match(pattern, line)
                if match:
                    figures[name] = [float(value) for value in match.groups()]
    missing = [name for name in patterns if name not in figures]
    if missing:
        raise ValueError(f"{path}: no line for {', '.join(missing)}")
    return figures


def count_markers(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.strip().startswith("violation"))


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    except FileNotFoundError:
        pass
    return keys


def main(argv):
    if len(argv) not in (4, 5):
        print(__doc__.strip())
        return 2
    level, report, drc = argv[1:4]
    pending = pending_keys(argv[4] if len(argv) == 5 else "signoff/pending")
    try:
        figures = read_report(report)
        markers = count_markers(drc)
    except (OSError, ValueError) as error:
        print(f"FAIL flow gate {level}: {error}")
        return 1
    misses = []
    if figures["setup"][0] < 0:
        misses.append(("setup", f"setup WNS {figures['setup'][0]} ps"))
    if figures["hold"][0] < 0:
        misses.append(("hold", f"hold WNS {figures['hold'][0]} ps"))
    if sum(figures["electrical"]) > 0:
        misses.append(("electrical", "slew {:.0f}, capacitance {:.0f}".format(*figures["electrical"])))
    if markers > 0:
        misses.append(("drc", f"{markers} router violations"))
    failed = False
    for item, text in misses:
        key = f"flow_{level}_{item}"
        if key in pending:
            print(f"open  flow gate {level}: {text} (listed as {key})")
        else:
            print(f"FAIL  flow gate {level}: {text}")
            failed = True
    if not failed:
        print(f"PASS  flow gate {level}: setup {figures['setup'][0]} ps, hold {figures['hold'][0]} ps, "
              f"{markers} router violations")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
