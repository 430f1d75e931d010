# Spare-cell check of a routed level: every planned spare in the final layout with its planned master, its
# inputs on its group's tie net, its output open, and a spare register's clock on the clock of its group's logic
#
# The plan is flow/<level>/spares_plan.txt. A spare that an ECO has taken (--used) keeps its master and place,
# and its pins are not held to the base's ties. A spare register's clock is traced back through buffers and
# inverters to its root (a port or the cell that makes the clock, such as a clock mux); no clock gate may stand on
# the way. The root it should reach is that of most of the registers whose names match its group's patterns,
# traced the same way through their clock gates.

import argparse
import collections
import fnmatch
import re

import layout
import netlist
import spares


def plan_name(name):
    """An instance name as the plan's patterns read it: a bus index written <n>."""
    return name.replace("[", "<").replace("]", ">")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="flow/<level>/spares_plan.txt")
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
    parser.add_argument("--netlist", required=True, help="the final netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", help="the flow's spare table (spares.tsv), which must list every planned spare")
    parser.add_argument("--used", help="a file naming the spares that an ECO has taken, one a line")
    parser.add_argument("--clock-root", help="the root every spare register must reach (default: its group's)")
    args = parser.parse_args()
    try:
        plan = spares.read_plan(args.plan)
        design = layout.read_def(args.def_file)
        ports, instances = netlist.read_netlist(args.netlist, args.top)
        masters = {master for master, _, _ in instances}
        cells = netlist.read_liberty_cells(netlist.platform(["[cell_libs slow]"])[0], masters)
        used = set()
        if args.used:
            with open(args.used) as handle:
                used = {line.split("#", 1)[0].strip() for line in handle} - {""}
        table = None
        if args.table:
            with open(args.table) as handle:
                lines = handle.read().splitlines()
            header = lines[0].split("\t") if lines else []
            if header[:4] != ["group", "instance", "kind", "master"]:
                raise netlist.ReadError(f"{args.table}: header {header[:4]} is not group, instance, kind, master")
            table = {}
            for number, line in enumerate(lines[1:], 2):
                fields = line.split("\t")
                if len(fields) != len(header):
                    raise netlist.ReadError(f"{args.table}:{number}: {len(fields)} columns, {len(header)} in the header")
                table[fields[1]] = fields[3]
    except (spares.PlanError, layout.ReadError, netlist.ReadError, OSError) as error:
        netlist.fail(f"spares: {error}")

    planned = spares.cells(plan)
    by_name = {name: (master, pins) for master, name, pins in instances}
    components = design["components"]
    faults = []

    # connectivity: the pins on each net, and each net's driver
    on_net = collections.defaultdict(list)
    driver = {}
    for master, name, pins in instances:
        cell = cells.get(master)
        for pin, net in pins.items():
            if net is None:
                continue
            on_net[net].append((name, pin))
            if cell is not None and cell["pins"].get(pin) == "output":
                driver[net] = name
    input_ports = {name for name, (direction, _) in ports.items() if direction == "input"}
    port_nets = set(ports)

    def clock_root(net, gates_allowed):
        """(root, gated): the port or cell output behind a clock net, and whether a clock gate stood on the way."""
        gated = False
        for _ in range(256):
            if net is None:
                return "no clock net", gated
            if net in input_ports:
                return net, gated
            if net not in driver:
                return f"undriven net {net}", gated
            source = driver[net]
            source_master, source_pins = by_name[source]
            cell = cells[source_master]
            inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
            if cell["clock_gate"]:
                gated = True
                if not gates_allowed:
                    return f"clock gate {source}", gated
                net = source_pins.get("CLK")
            elif len(inputs) == 1 and not cell["ff"]:
                net = source_pins.get(inputs[0])
            else:
                return f"{source}/{[pin for pin, d in cell['pins'].items() if d == 'output'][0]}", gated
        return "a clock path over 256 cells deep", gated

    # the clock of each group's logic: the root of most of its registers
    group_roots = {}
    for group in plan["order"]:
        patterns = plan["groups"][group][1]
        roots = collections.Counter()
        for master, name, pins in instances:
            cell = cells.get(master)
            if cell is None or not cell["ff"] or name in planned:
                continue
            if not any(fnmatch.fnmatchcase(plan_name(name), pattern) for pattern in patterns):
                continue
            roots[clock_root(pins.get("CLK"), True)[0]] += 1
        if roots:
            group_roots[group] = roots.most_common(1)[0][0]

    extra = sorted(name for name in components if spares.NAME.match(name) and name not in planned)
    if extra:
        faults.append(f"{len(extra)} spare cells that the plan does not give, first {extra[0]}")
    unknown = sorted(used - set(planned))
    if unknown:
        faults.append(f"{len(unknown)} spares named in use that the plan does not give, first {unknown[0]}")

    counts = collections.Counter()
    for name, (group, kind, master) in planned.items():
        component = components.get(name)
        if component is None:
            faults.append(f"{name}: not in {args.def_file}")
            continue
        if component["master"] != master:
            faults.append(f"{name}: master {component['master']}, planned {master}")
            continue
        if name not in by_name:
            faults.append(f"{name}: not in {args.netlist}")
            continue
        if table is not None and table.get(name) != master:
            faults.append(f"{name}: the table gives {table.get(name, 'no row')}")
        counts[kind] += 1
        cell = cells.get(master)
        if cell is None:
            faults.append(f"{name}: no Liberty cell {master}")
            continue
        _, pins = by_name[name]
        clock_pin = cell["ff"][2] if cell["ff"] else None
        # a register's clock
        if clock_pin:
            root, gated = clock_root(pins.get(clock_pin), False)
            wanted = args.clock_root or group_roots.get(group)
            if wanted is None:
                faults.append(f"{name}: group {group} has no register of its own logic to give its clock")
            elif gated or root != wanted:
                faults.append(f"{name}: {clock_pin} traced to {root}, not to {wanted} ungated")
        if name in used:
            continue
        # inputs on the group's tie net
        for pin, direction in cell["pins"].items():
            if direction != "input" or pin == clock_pin:
                continue
            net = pins.get(pin)
            wanted = spares.tie_net(group, plan["ties"].get(kind, "lo"))
            if net != wanted:
                faults.append(f"{name}/{pin}: on {net or 'no net'}, not on {wanted}")
        # outputs: a driving tie feeds its group's tie net and the group's spares alone; every other output open
        for pin, direction in cell["pins"].items():
            if direction != "output":
                continue
            net = pins.get(pin)
            if kind in spares.TIES and name.endswith("_0"):
                wanted = spares.tie_net(group, "lo" if kind == "tielo" else "hi")
                if net != wanted:
                    faults.append(f"{name}/{pin}: drives {net or 'no net'}, not {wanted}")
                    continue
                strangers = [load for load, _ in on_net[net] if load != name and
                             (load not in planned or planned[load][0] != group)]
                if strangers or net in port_nets:
                    faults.append(f"{name}: its tie net {net} reaches {(strangers or [net])[0]}, "
                                  f"outside its group's spares")
                continue
            if net is None:
                continue
            loads = [load for load in on_net[net] if load[0] != name]
            if loads or net in port_nets:
                faults.append(f"{name}/{pin}: drives {net}, which reaches "
                              f"{'/'.join(loads[0]) if loads else 'a port'}")

    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  ... {len(faults) - 40} more")
    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
    print(f"{args.top}: {len(planned)} spares planned in {len(plan['order'])} groups; found {sum(counts.values())} "
          f"({summary}); {len(used)} named in use")
    for group in plan["order"]:
        print(f"  group {group}: clock of its logic {group_roots.get(group, 'none')}")
    if faults:
        netlist.fail(f"spares: {len(faults)} faults")
    print(f"PASS spares: every planned spare in {args.def_file} with its master, inputs tied, outputs open, "
          f"registers on their group's clock")


if __name__ == "__main__":
    main()
