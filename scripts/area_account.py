# Standard-cell area of one level by class, at each stage of its flow
#
# Reads the synthesized netlist and the netlist that each layout stage wrote,
# with the cells' LEF sizes, and sorts every instance into one class:
#
#   flip-flops          registers at their synthesized size
#   scan extra          what the scan twin adds over the synthesized flop
#   clock gates         ICG cells
#   enable muxes        the cell that drives a register's D and takes the
#                       register's own output back (directly or through one
#                       inverter), where no clock gate clocks the register:
#                       the hold path of an enable without a gate (an
#                       ungated counter or shift register counts here too)
#   counter feedback    the same cell where a clock gate clocks the register:
#                       the next-state logic of counters and shift registers
#   reset gates         the cell that drives a register's D and takes a net of
#                       the reset's tree (rst_n through buffers and inverters
#                       only), and that tree's own buffers and inverters
#   logic: UNIT         the rest of the synthesized logic, by the unit whose
#                       registers or ports it feeds (nearest first)
#   port buffers        buffers the layout puts at the level's ports
#   repair: KIND        buffers and gates that repair inserts, by the name it
#                       gives them (rebuffer, split, load_slew, remap, ...)
#   upsizing            area change of synthesized cells that repair resized,
#                       less those it removed (the classes above keep the
#                       synthesized area of a removed cell, and this row
#                       takes it off)
#   clock tree          the tree builder's buffers and the SRAM clock buffers
#   hold cells          hold repair's buffers
#   scan                cells that the stitch adds (scan output buffers)
#   spares              spare cells (spare_<group>_<kind>_<n>, their ties
#                       included), made by the spares stage
#   ties, taps          tie cells; tap and end cells
#
# Fill and decap are left out, as the utilization leaves them out. The table
# goes to standard output; the script fails on a netlist or a cell it cannot
# read or place in a class.

import argparse
import collections
import re
import sys

import layout
import netlist

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
REPAIR_PREFIXES = ("rebuffer", "split", "load_slew", "wire", "max_cap", "max_length", "remap", "gate_clone",
                   "fanout", "input", "output", "clone", "pin_swap")
SPARE = re.compile(r"^spare_[a-z0-9]+_[a-z0-9]+_\d+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def fail(message):
    print(f"area account: {message}", file=sys.stderr)
    sys.exit(1)


def stem(name):
    """The name without the number that a tool appends (rebuffer123 -> rebuffer)."""
    return re.sub(r"[\d_]+$", "", name)


def unit_of(name):
    word = name.split(".", 1)[0]
    return word if "." in name else None


def connectivity(instances):
    drivers, loads = {}, collections.defaultdict(list)
    for master, name, pins in instances:
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return drivers, loads


def synthesis_roles(ports, instances, reset_port):
    """{instance: class} for the synthesized netlist's logic: enable muxes, reset gates, logic by unit."""
    by_name = {name: (master, pins) for master, name, pins in instances}
    drivers, loads = connectivity(instances)
    roles = {}

    # the reset's tree: buffers and inverters reached from the reset port through buffers and inverters only
    reset_nets = {reset_port}
    queue = [reset_port]
    while queue:
        net = queue.pop()
        for name, pin in loads.get(net, []):
            master, pins = by_name[name]
            if BUFFER.match(master) and name not in roles:
                roles[name] = "reset gates"
                out = pins.get("Y")
                if out is not None and out not in reset_nets:
                    reset_nets.add(out)
                    queue.append(out)

    for master, name, pins in instances:
        if not SEQUENTIAL.match(master) or "D" not in pins:
            continue
        d_driver = drivers.get(pins["D"])
        if d_driver is None or d_driver in roles:
            continue
        d_master, d_pins = by_name[d_driver]
        if SEQUENTIAL.match(d_master) or d_master.startswith("ICG"):
            continue
        inputs = [net for pin, net in d_pins.items() if pin not in OUTPUT_PINS and net is not None]
        own = {pins.get("QN"), pins.get("Q")} - {None}
        # the register's own output, directly or through one inverter
        fed_back = any(net in own for net in inputs) or any(
            by_name.get(drivers.get(net), ("", {}))[0].startswith("INV")
            and set(by_name[drivers[net]][1].values()) & own for net in inputs if net in drivers)
        gated = by_name.get(drivers.get(pins.get("CLK")), ("", {}))[0].startswith("ICG")
        if fed_back:
            roles[d_driver] = "counter feedback" if gated else "enable muxes"
        elif any(net in reset_nets for net in inputs):
            roles[d_driver] = "reset gates"

    # the rest by unit: a search backwards from every register input and output port, nearest first
    unit_of_net = {}
    frontier = []
    for master, name, pins in instances:
        unit = unit_of(name)
        if SEQUENTIAL.match(master) or master.startswith("ICG") or unit is not None:
            if unit is None:
                # a clock gate takes the unit of the first register it clocks
                gclk = pins.get("GCLK")
                for load, _ in loads.get(gclk, []):
                    unit = unit_of(load)
                    if unit:
                        break
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and net is not None and pin != "CLK":
                    frontier.append((net, unit or "other"))
    for port, (direction, _) in ports.items():
        if direction == "output":
            frontier.append((port, "ports"))
    seen = set()
    while frontier:
        next_frontier = []
        for net, unit in frontier:
            name = drivers.get(net)
            if name is None or name in seen:
                continue
            master, pins = by_name[name]
            if SEQUENTIAL.match(master) or master.startswith("ICG") or "." in name:
                continue
            seen.add(name)
            roles.setdefault(name, f"logic: {unit}")
            for pin, input_net in pins.items():
                if pin not in OUTPUT_PINS and input_net is not None:
                    next_frontier.append((input_net, unit))
        frontier = next_frontier
    return roles


def classify(master, name, synth, roles, areas, scan_base):
    """[(class, area)] of one instance at one stage."""
    area = areas[master]
    if SPARE.match(name):
        return [("spares", area)]
    if master.startswith("TAPCELL"):
        return [("taps", area)]
    if master.startswith("TIE"):
        return [("ties", area)]
    if master.startswith("ICG"):
        return [("clock gates", area)]
    if name in synth:
        synth_master = synth[name]
        base = areas[synth_master]
        if SEQUENTIAL.match(master):
            scan = scan_base.get(name, base) - base if master.startswith("SDF") else 0.0
            return [("flip-flops", base), ("scan extra", scan), ("upsizing", area - base - scan)]
        role = roles.get(name)
        if role is None:
            if synth_master.startswith("TIE"):
                role = "ties"
            else:
                role = "logic: other"
        return [(role, base), ("upsizing", area - base)]
    word = stem(name)
    if word in ("clkbuf", "clkbuf_leaf", "clkload", "sram_clkbuf") or word.startswith("clkbuf"):
        return [("clock tree", area)]
    if word == "hold":
        return [("hold cells", area)]
    if word in ("input", "output"):
        return [("port buffers", area)]
    if word == "scan_out_buffer":
        return [("scan", area)]
    if word in REPAIR_PREFIXES:
        return [(f"repair: {word}", area)]
    if "." in name:
        return [("upsizing", area)]
    return [(f"other: {word or name}", area)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--synth", required=True, help="the synthesized netlist")
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL=NETLIST",
                        help="a layout stage's netlist; the first is taken as the scan insertion")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--csv", help="also write the table as CSV")
    args = parser.parse_args()
    try:
        masters = layout.read_lef_masters(netlist.platform(["[concat $cell_lefs $macro_lefs]"])[0])
    except (layout.ReadError, netlist.ReadError, OSError) as error:
        fail(str(error))
    areas = {name: entry["size"][0] * entry["size"][1] for name, entry in masters.items() if entry["size"]}
    skipped = {name for name, entry in masters.items() if entry["class"].startswith(("BLOCK", "CORE SPACER"))}

    stages = [("synthesis", args.synth)]
    for item in args.stage:
        if "=" not in item:
            fail(f"--stage {item!r} is not LABEL=NETLIST")
        stages.append(tuple(item.split("=", 1)))

    tables, counts = [], []
    synth, roles, scan_base = {}, {}, {}
    for index, (label, path) in enumerate(stages):
        try:
            ports, instances = netlist.read_netlist(path, args.top)
        except (netlist.ReadError, OSError) as error:
            fail(f"{path}: {error}")
        if index == 0:
            synth = {name: master for master, name, _ in instances}
            roles = synthesis_roles(ports, instances, args.reset)
        table = collections.Counter()
        count = 0
        for master, name, _ in instances:
            if master in skipped:
                continue
            if master not in areas:
                fail(f"{path}: no LEF size for {master} ({name})")
            if index == 1 and SEQUENTIAL.match(master) and name in synth:
                scan_base[name] = areas[master]
            count += 1
            for cls, area in classify(master, name, synth, roles, areas, scan_base):
                table[cls] += area
        # synthesized cells that the layout removed
        present = {name for _, name, _ in instances}
        for name, master in synth.items():
            if name not in present and master not in skipped:
                for cls, area in classify(master, name, synth, roles, areas, {}):
                    table[cls] += area
                table["upsizing"] -= areas[master]
        tables.append(table)
        counts.append(count)

    order = ["flip-flops", "scan extra", "clock gates", "enable muxes", "counter feedback", "reset gates"]
    logic = sorted({cls for table in tables for cls in table if cls.startswith("logic: ")})
    later = ["port buffers"] + sorted({cls for table in tables for cls in table if cls.startswith("repair: ")}) + \
        ["upsizing", "clock tree", "hold cells", "scan", "spares", "ties", "taps"]
    others = sorted({cls for table in tables for cls in table} - set(order) - set(logic) - set(later))
    if others:
        fail(f"instances in no class: {others}")
    rows = order + logic + later
    labels = [label for label, _ in stages]
    width = max(len(row) for row in rows + ["standard cells"]) + 2
    print(f"{'class (um2)':<{width}}" + "".join(f"{label:>16}" for label in labels))
    for row in rows:
        if all(abs(table.get(row, 0.0)) < 0.005 for table in tables):
            continue
        print(f"{row:<{width}}" + "".join(f"{table.get(row, 0.0):>16.1f}" for table in tables))
    totals = [sum(table.values()) for table in tables]
    taps = [table.get("taps", 0.0) for table in tables]
    print(f"{'total, taps apart':<{width}}" + "".join(f"{t - p:>16.1f}" for t, p in zip(totals, taps)))
    print(f"{'cells, taps apart':<{width}}" + "".join(
        f"{c - round(p / areas[min(m for m in areas if m.startswith('TAPCELL'))]):>16d}"
        for c, p in zip(counts, taps)))
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("class," + ",".join(labels) + "\n")
            for row in rows:
                handle.write(row + "," + ",".join(f"{table.get(row, 0.0):.2f}" for table in tables) + "\n")


if __name__ == "__main__":
    main()
