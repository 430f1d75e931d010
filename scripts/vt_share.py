# SLVT share of one level's standard cells, from its DEF

import argparse
import re

import layout
import netlist

VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=25.0)
    args = parser.parse_args()
    try:
        masters = layout.read_lef_masters(netlist.platform(["$cell_lefs"])[0])
        design = layout.read_def(args.def_file)
    except (layout.ReadError, netlist.ReadError, OSError) as error:
        netlist.fail(f"vt share: {error}")

    # Taps, fill and decap are left out, and so are blocks and macros.
    counts = {"L": 0, "R": 0, "SL": 0}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        match = VT.search(component["master"])
        if match is None:
            netlist.fail(f"vt share: {component['master']} ({name}) has no Vt in its name")
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        netlist.fail(f"vt share: no standard cell in {args.def_file}")
    share = 100.0 * counts["SL"] / total
    print(f"{design['design']}: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} "
          f"({share:.1f}%, limit {args.limit:g}%)")
    if share > args.limit:
        netlist.fail(f"vt share: SLVT is {share:.1f}% of the cells, over {args.limit:g}%")
    print(f"PASS vt share: SLVT {share:.1f}%")


if __name__ == "__main__":
    main()
