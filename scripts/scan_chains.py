# Scan chain check: one clock domain a chain, and no chain ending on a synchronizer's first stage
#
# With the level's spare plan (--spares), its spare registers stay off every chain with SE and SI on their
# group's tie-low net, used or not; a spare register whose output reaches logic must be named in use
# (--spares-used, the ECO's list of the spares it took), and every name there must be a spare of the plan.

import argparse
import re

import netlist
import spares

# first stage of apg_sync
FIRST_STAGE = re.compile(r"(^|\.)meta_q(\[\d+\])?(\$|$)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains-expected", type=int)
    parser.add_argument("--spares", help="the level's spare plan")
    parser.add_argument("--spares-used", help="the spare registers that an ECO has taken, one a line")
    args = parser.parse_args()
    try:
        ports, instances = netlist.read_netlist(args.netlist, args.top)
        chains = netlist.read_chains(args.chains)
        masters = {master for master, _, _ in instances}
        cells = netlist.read_liberty_cells(netlist.platform(["[cell_libs slow]"])[0], masters)
        plan = spares.read_plan(args.spares) if args.spares else None
        used = set()
        if args.spares_used:
            with open(args.spares_used) as handle:
                used = {line.split("#", 1)[0].strip() for line in handle} - {""}
    except (netlist.ReadError, spares.PlanError, OSError) as error:
        netlist.fail(f"scan chains: {error}")

    # drivers: net -> (instance, its master, its input pins)
    by_name = {name: (master, pins) for master, name, pins in instances}
    driver = {}
    for master, name, pins in instances:
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if net is not None and cell["pins"].get(pin) == "output":
                driver[net] = (name, master, cell)
    input_ports = {name for name, (direction, _) in ports.items() if direction == "input"}

    def clock_root(name):
        """The input port behind a register's clock pin, or a description of where the trace stopped."""
        master, pins = by_name[name]
        net = pins.get("CLK")
        for _ in range(256):
            if net is None:
                return f"no clock net at {name}"
            if net in input_ports:
                return net
            if net not in driver:
                return f"undriven clock net {net}"
            source, source_master, cell = driver[net]
            inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
            if cell["clock_gate"]:
                net = by_name[source][1].get("CLK")
            elif len(inputs) == 1 and not cell["ff"]:
                net = by_name[source][1].get(inputs[0])
            else:
                return f"{source} ({source_master})"
        return f"a clock path over 256 cells deep at {name}"

    faults = []
    if args.chains_expected is not None and len(chains) != args.chains_expected:
        faults.append(f"{len(chains)} chains, {args.chains_expected} expected")
    for chain in chains:
        roots = {}
        for register in chain["registers"]:
            if register not in by_name:
                faults.append(f"chain {chain['index']}: {register} is not in the netlist")
                continue
            if "SI" not in by_name[register][1]:
                faults.append(f"chain {chain['index']}: {register} ({by_name[register][0]}) has no scan input")
                continue
            roots.setdefault(clock_root(register), []).append(register)
        if len(roots) > 1:
            summary = ", ".join(f"{root} ({len(names)}, first {names[0]})" for root, names in sorted(roots.items()))
            faults.append(f"chain {chain['index']} spans clock domains: {summary}")
        elif roots and next(iter(roots)) not in input_ports:
            faults.append(f"chain {chain['index']}: clock traced to {next(iter(roots))}, not to a port")
        if chain["registers"] and FIRST_STAGE.search(chain["registers"][-1]):
            faults.append(f"chain {chain['index']} ends on a synchronizer's first stage, {chain['registers'][-1]}")
        root = ", ".join(sorted(roots)) or "none"
        print(f"chain {chain['index']}: {len(chain['registers'])} registers, clock {root}")
    if plan is not None:
        planned = spares.cells(plan)
        registers = sorted(spares.registers(plan))
        chained = {register for chain in chains for register in chain["registers"]}
        loads = {}
        for master, name, pins in instances:
            for pin, net in pins.items():
                if net is not None and cells.get(master, {"pins": {}})["pins"].get(pin) != "output":
                    loads.setdefault(net, []).append(name)
        for name in sorted(used - set(planned)):
            faults.append(f"{name} is named in use but is no spare of the plan")
        for name in registers:
            group = planned[name][0]
            if name not in by_name:
                faults.append(f"spare register {name} is not in the netlist")
                continue
            pins = by_name[name][1]
            if name in chained:
                faults.append(f"spare register {name} is on a chain")
            for pin in ("SE", "SI"):
                if pins.get(pin) != spares.tie_net(group, "lo"):
                    faults.append(f"spare register {name}: {pin} on {pins.get(pin) or 'no net'}, "
                                  f"not on {spares.tie_net(group, 'lo')}")
            output = pins.get("QN")
            if output is not None and (loads.get(output) or output in ports) and name not in used:
                faults.append(f"spare register {name} drives {output} but is not named in use")
        print(f"spare registers: {len(registers)} planned, {len(used & set(registers))} named in use")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        netlist.fail(f"scan chains: {len(faults)} faults")
    spare_text = ", no spare register on a chain, their SE and SI tied low" if plan is not None else ""
    print(f"PASS scan chains: {len(chains)} chains, one clock domain each, none ends on a first stage{spare_text}")


if __name__ == "__main__":
    main()
