"""The forwarded clocks' tables of the integration notes and the interface, from the flat clock check's logs.

Usage: clock_table.py SS_LOG FF_LOG INTEGRATION_DOC INTERFACE_DOC

Reads make clock-flat's functional-mode logs at SS and FF: the "PHY row at" and "fail-memory block at" lines give
each receiver's insertion and window, which replace the list-table after the line ".. forwarded-clock-table" in the
integration notes; the forwarded clocks' arrivals, against the top's mean as the constraints read it and against
their slice's mean, replace the list-table after ".. forwarded-clock-arrivals" in the interface. Fails on a log
without all nine receivers or ports, and on a document without its marker.
"""

import re
import sys
from pathlib import Path

ROWS = [(f"PHY row of slice {index}", f"phy_{'ns'[index % 2]}{index // 2}_clk", f"phy_{'ns'[index % 2]}{index // 2}")
        for index in range(8)] + [("fail-memory block", "pclk_out", "fail-memory block")]
LINE = re.compile(r"^\s*(phy_[ns]\d PHY row|fail-memory block) at (ss|ff): insertion ([\d.]+) ps(?: behind pclk_out)?, "
                  r"window ([\d.]+) to ([\d.]+) ps")


def read(log):
    found = {}
    for line in Path(log).read_text().splitlines():
        match = LINE.match(line)
        if match:
            receiver = match.group(1).replace(" PHY row", "")
            found[receiver] = (float(match.group(3)), float(match.group(4)), float(match.group(5)))
    missing = [key for _, _, key in ROWS if key not in found]
    if missing:
        sys.exit(f"clock_table: {log} has no line for {', '.join(missing)}")
    return found


ARRIVAL = re.compile(r"^\s*(phy_[ns]\d_clk) arrival at (?:ss|ff): ([\d.]+) ps, .*? ([+-][\d.]+) ps from its slice's mean")
PCLK_OUT = re.compile(r"^forwarded clock pclk_out, arrival at (?:ss|ff): ([\d.]+) ps")
MEAN = re.compile(r"^mean pclk arrival as the top's constraints read it at (?:ss|ff): ([\d.]+) ps")


def read_arrivals(log):
    arrivals, mean = {}, None
    for line in Path(log).read_text().splitlines():
        if match := ARRIVAL.match(line):
            arrivals[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        elif match := PCLK_OUT.match(line):
            arrivals["pclk_out"] = (float(match.group(1)), None)
        elif match := MEAN.match(line):
            mean = float(match.group(1))
    missing = [port for _, port, _ in ROWS if port not in arrivals]
    if missing or mean is None:
        what = ", ".join(missing) or "the mean as the constraints read it"
        sys.exit(f"clock_table: {log} has no arrival for {what}")
    return arrivals, mean


def replace_table(doc, marker, table):
    lines = doc.read_text().splitlines()
    try:
        start = lines.index(marker) + 1
    except ValueError:
        sys.exit(f"clock_table: {doc} has no line '{marker}'")
    while start < len(lines) and not lines[start].strip():
        start += 1
    end = start
    if end < len(lines) and lines[end].startswith(".. list-table::"):
        end += 1
        while end < len(lines) and (not lines[end].strip() or lines[end].startswith("   ")):
            end += 1
        while lines[end - 1].strip() == "":
            end -= 1
    doc.write_text("\n".join(lines[:start] + table + [""] + lines[end:]) + "\n")


def arrival_table(slow_log, fast_log):
    table = [".. list-table::", "   :header-rows: 1", "", "   * - port", "     - slice", "     - arrival at SS",
             "     - against the top's mean at SS", "     - against its slice's mean at SS", "     - arrival at FF",
             "     - against the top's mean at FF", "     - against its slice's mean at FF"]
    (slow, slow_mean), (fast, fast_mean) = read_arrivals(slow_log), read_arrivals(fast_log)
    for index, (_, port, _) in enumerate(ROWS):
        row = [f"   * - ``{port}``", f"     - gen_slice[{index}]" if index < 8 else "     - (spine)"]
        for arrivals, mean in ((slow, slow_mean), (fast, fast_mean)):
            arrival, to_slice = arrivals[port]
            row += [f"     - {arrival:.1f} ps", f"     - {arrival - mean:+.1f} ps",
                    f"     - {to_slice:+.1f} ps" if to_slice is not None else "     - no slice"]
        table += row
    return table


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    slow, fast, doc = read(argv[1]), read(argv[2]), Path(argv[3])
    table = [".. list-table::", "   :header-rows: 1", "", "   * - receiver", "     - port", "     - insertion to add at SS",
             "     - window at SS", "     - insertion to add at FF", "     - window at FF"]
    for name, port, key in ROWS:
        table += [f"   * - {name}", f"     - ``{port}``", f"     - {slow[key][0]:.1f} ps",
                  f"     - {slow[key][1]:.0f} to {slow[key][2]:.1f} ps" if slow[key][1] == 0 else
                  f"     - {slow[key][1]:.1f} to {slow[key][2]:.1f} ps",
                  f"     - {fast[key][0]:.1f} ps",
                  f"     - {fast[key][1]:.0f} to {fast[key][2]:.1f} ps" if fast[key][1] == 0 else
                  f"     - {fast[key][1]:.1f} to {fast[key][2]:.1f} ps"]
    arrivals = arrival_table(argv[1], argv[2])
    replace_table(doc, ".. forwarded-clock-table", table)
    replace_table(Path(argv[4]), ".. forwarded-clock-arrivals", arrivals)
    print(f"clock_table: {doc} and {argv[4]}: {len(ROWS)} receivers from {argv[1]} and {argv[2]}")


if __name__ == "__main__":
    main(sys.argv)
