# Floorplan and scan targets of the slice, from its placed and routed DEF and its chain file

import argparse
import fnmatch

import layout
import netlist
import spares

ALLOWED_ORIENTATIONS = {"R0", "MX", "MY", "R180"}
LAYER_ORDER = [f"M{number}" for number in range(1, 10)]


def rectangle(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def gap(first, second):
    """Distance between two rectangles; 0 where they touch or overlap."""
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chains-expected", type=int, default=4)
    parser.add_argument("--utilization", type=float, default=62.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--keepout", type=float, default=2.0, help="um around each macro free of cells")
    parser.add_argument("--top-edge", default="phy_*", help="pins on the top edge; all others on the bottom")
    parser.add_argument("--centre", default="pclk", help="pin at the centre of the bottom edge")
    parser.add_argument("--centre-tolerance", type=float, default=0.5)
    parser.add_argument("--top-layer", default="M6", help="highest signal layer")
    parser.add_argument("--supply-layer", default="M6", help="layer of the supply pins")
    parser.add_argument("--spares", help="the level's spare plan: its spare registers stay off the chains")
    args = parser.parse_args()
    try:
        masters = layout.read_lef_masters(netlist.platform(["[concat $cell_lefs $macro_lefs]"])[0])
        placed = layout.read_def(args.placed)
        routed = layout.read_def(args.routed)
        chains = netlist.read_chains(args.chains)
        percent, _ = layout.utilization(placed, masters)
        spare_registers = spares.registers(spares.read_plan(args.spares)) if args.spares else set()
    except (layout.ReadError, netlist.ReadError, spares.PlanError, OSError) as error:
        netlist.fail(f"floorplan: {error}")
    faults = []
    x1, y1, x2, y2 = placed["die"]

    # utilization
    print(f"utilization {percent:.1f}% (target {args.utilization:g}% +- {args.tolerance:g})")
    if abs(percent - args.utilization) > args.tolerance:
        faults.append(f"utilization {percent:.1f}% is not within {args.tolerance:g} points of {args.utilization:g}%")

    # macros: orientation and keep-out
    macros, cells = [], []
    for name, component in placed["components"].items():
        master = masters.get(component["master"])
        if master is None:
            faults.append(f"{name}: no LEF for {component['master']}")
            continue
        if component["status"] is None:
            faults.append(f"{name} is not placed")
            continue
        (macros if master["class"].startswith("BLOCK") else cells).append((name, rectangle(component, masters)))
        if master["class"].startswith("BLOCK"):
            orientation = layout.ORIENTATIONS.get(component["orient"], component["orient"])
            print(f"macro {name} {component['master']} {orientation}")
            if orientation not in ALLOWED_ORIENTATIONS:
                faults.append(f"macro {name} is turned {orientation}; only {', '.join(sorted(ALLOWED_ORIENTATIONS))}")
            if component["status"] != "FIXED":
                faults.append(f"macro {name} is {component['status']}, not FIXED")
    if not macros:
        faults.append("no macro in the placed design")
    intruders = []
    for name, box in cells:
        for macro, macro_box in macros:
            if gap(box, macro_box) < args.keepout - 1e-6:
                intruders.append(f"{name} within {args.keepout:g} um of {macro}")
    print(f"keep-out {args.keepout:g} um around {len(macros)} macros: {len(intruders)} cells inside")
    faults += intruders[:10]
    if len(intruders) > 10:
        faults.append(f"and {len(intruders) - 10} more cells inside keep-outs")

    # pin sides
    sides = {"top": 0, "bottom": 0}
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["ports"]:
            faults.append(f"pin {name} is not placed")
            continue
        edge = "top" if fnmatch.fnmatchcase(name, args.top_edge) else "bottom"
        for layer, (px1, py1, px2, py2) in pin["ports"]:
            on_edge = abs(py2 - y2) < 1e-6 if edge == "top" else abs(py1 - y1) < 1e-6
            if not on_edge:
                faults.append(f"pin {name} is not on the {edge} edge ({px1:.3f}, {py1:.3f})")
            if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > LAYER_ORDER.index(args.top_layer):
                faults.append(f"pin {name} is on {layer}, above {args.top_layer}")
        sides[edge] += 1
    print(f"signal pins: {sides['top']} on the top edge, {sides['bottom']} on the bottom edge")
    centre = placed["pins"].get(args.centre)
    if centre is None or not centre["ports"]:
        faults.append(f"no placed pin {args.centre}")
    else:
        px1, _, px2, _ = centre["ports"][0][1]
        offset = (px1 + px2) / 2 - (x1 + x2) / 2
        print(f"{args.centre} {offset:+.3f} um from the centre of the bottom edge")
        if abs(offset) > args.centre_tolerance:
            faults.append(f"{args.centre} is {offset:+.3f} um from the centre of the bottom edge")
    for supply in ("VDD", "VSS"):
        pin = placed["pins"].get(supply)
        layers = {layer for layer, _ in pin["ports"]} if pin else set()
        if layers != {args.supply_layer}:
            faults.append(f"supply pin {supply} is on {sorted(layers) or 'no layer'}, not {args.supply_layer} alone")

    # scan chains
    lengths = [len(chain["registers"]) for chain in chains]
    print(f"scan chains: {len(chains)}, lengths {lengths}")
    if len(chains) != args.chains_expected:
        faults.append(f"{len(chains)} scan chains, {args.chains_expected} expected")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"scan chains unbalanced: lengths {min(lengths)} to {max(lengths)}")
    flops = {name for name, component in placed["components"].items() if component["master"].startswith("SDFH")}
    missing = sorted(spare_registers - flops)
    if missing:
        faults.append(f"{len(missing)} planned spare registers are not placed, first {missing[0]}")
    chained = [register for chain in chains for register in chain["registers"]]
    on_chain = sorted(set(chained) & spare_registers)
    if on_chain:
        faults.append(f"{len(on_chain)} spare registers are on a chain, first {on_chain[0]}")
    flops -= spare_registers
    if spare_registers:
        print(f"spare registers: {len(spare_registers)}, off the chains")
    if set(chained) != flops or len(chained) != len(flops):
        faults.append(f"the chains hold {len(chained)} registers ({len(set(chained))} distinct), "
                      f"the placed design {len(flops)} scan flops besides its spares")

    # routing layers
    allowed = set(LAYER_ORDER[:LAYER_ORDER.index(args.top_layer) + 1])
    if not routed["wire_layers"]:
        faults.append(f"{args.routed} has no routed signal net")
    high = {net: layers - allowed for net, layers in routed["wire_layers"].items() if layers - allowed}
    used = sorted({layer for layers in routed["wire_layers"].values() for layer in layers}, key=LAYER_ORDER.index)
    print(f"signal routing on {', '.join(used)}")
    for net, layers in list(high.items())[:10]:
        faults.append(f"net {net} is routed on {', '.join(sorted(layers))}, above {args.top_layer}")
    special = {layer for layers in routed["special_layers"].values() for layer in layers}
    if special - allowed:
        faults.append(f"the supply grid uses {', '.join(sorted(special - allowed))}, above {args.top_layer}")

    if faults:
        for fault in faults:
            print(f"  {fault}")
        netlist.fail(f"floorplan: {len(faults)} faults")
    print("PASS floorplan and scan targets")


if __name__ == "__main__":
    main()
