# Slice utilization by the plan's definition, from a placed or routed DEF

import argparse

import layout
import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--target", type=float, default=62.0)
    parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points either side")
    parser.add_argument("--pending", help="the pending list: a miss listed there under --key is reported open, "
                        "and a listed key whose figure meets the target fails, so that the row is taken off")
    parser.add_argument("--key", default="utilization_slice")
    args = parser.parse_args()
    listed = False
    if args.pending:
        try:
            with open(args.pending) as handle:
                listed = any(line.split()[:1] == [args.key] for line in handle)
        except OSError as error:
            netlist.fail(f"utilization: {error}")
    try:
        masters = layout.read_lef_masters(netlist.platform(["[concat $cell_lefs $macro_lefs]"])[0])
        design = layout.read_def(args.def_file)
        percent, figures = layout.utilization(design, masters)
    except (layout.ReadError, netlist.ReadError, OSError) as error:
        netlist.fail(f"utilization: {error}")
    print(f"{design['design']}: core {figures['core_um2']:.1f} um2, cells {figures['cells_um2']:.1f} um2 "
          f"({figures['cell_count']}), macros {figures['macros_um2']:.1f} um2, fill and decap "
          f"{figures['fill_um2']:.1f} um2 left out")
    print(f"utilization {percent:.1f}% (target {args.target:g}% +- {args.tolerance:g})")
    miss = abs(percent - args.target) > args.tolerance
    if miss and listed:
        print(f"open  utilization: {percent:.1f}% is not within {args.tolerance:g} points of {args.target:g}% "
              f"(listed as {args.key})")
        return
    if miss:
        netlist.fail(f"utilization: {percent:.1f}% is not within {args.tolerance:g} points of {args.target:g}%")
    if listed:
        netlist.fail(f"utilization: {percent:.1f}% meets the target, but {args.key} is still listed: take the row off")
    print(f"PASS utilization {percent:.1f}%")


if __name__ == "__main__":
    main()
