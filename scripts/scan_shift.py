# Scan shift simulation of a routed netlist in Verilator, with cell models from Liberty
#
# Every chain is flushed with a pseudo-random pattern and checked at its output. A top level passes the
# chains of its hardened blocks through (--block): the chain through a block is found by tracing the top's
# scan ports through buffers and inverters to the block's scan pins, and its length is the block's own. The
# bench can also hold output ports to idle levels through the whole shift (--idle), and pulse an input at the
# start (--pulse), such as a reset released before the shift.

import argparse
import re
import subprocess
from pathlib import Path

import netlist

EXTRA_CYCLES = 300


def async_event(expression, name):
    """The edge on which a Liberty clear or preset (a pin or its inversion) takes effect."""
    match = re.fullmatch(r"\(?\s*(!?)\s*(\w+)\s*\)?", expression.strip())
    if match is None:
        raise netlist.ReadError(f"{name}: clear or preset {expression!r} is not one pin")
    return f"{'negedge' if match.group(1) else 'posedge'} {match.group(2)}"


def cell_models(cells):
    """Verilog for the cells, from their Liberty functions; the clock gate is written by hand."""
    lines = ["// Cell models from Liberty functions, written by scripts/scan_shift.py", ""]
    for name in sorted(cells):
        cell = cells[name]
        pins = cell["pins"]
        if cell.get("latch"):
            raise netlist.ReadError(f"{name} is a latch, which the shift model does not cover")
        ports = ", ".join(f"{direction} logic {pin}" for pin, direction in pins.items())
        lines.append(f"module {name} ({ports});")
        if cell["clock_gate"]:
            enable = [pin for pin in pins if pin not in ("CLK", "GCLK")]
            if set(pins) != {"CLK", "ENA", "SE", "GCLK"}:
                raise netlist.ReadError(f"clock gate {name} has pins {sorted(pins)}")
            # latch open while the clock is low, gate after it
            lines += ["  logic enable_q;",
                      "  always_latch if (!CLK) enable_q = ENA | SE;",
                      "  assign GCLK = CLK & enable_q;"]
        elif cell["ff"]:
            state, inverse, clock, next_state = cell["ff"]
            edge = "negedge" if clock.strip().startswith("!") else "posedge"
            events = [f"{edge} {clock.strip().lstrip('!').strip()}"]
            lines += [f"  logic {state};", f"  wire {inverse} = ~{state};"]
            if cell.get("ff_async"):
                clear, preset, both = cell["ff_async"]
                if clear and preset and both not in ("L", "H"):
                    raise netlist.ReadError(f"{name}: clear and preset together give {both}")
                branches = []
                # where both act, clear_preset_var1 decides: L is clear's 0, H is preset's 1
                order = [("clear", clear, "1'b0"), ("preset", preset, "1'b1")]
                if both == "H":
                    order.reverse()
                for _, expression, value in order:
                    if expression:
                        events.append(async_event(expression, name))
                        branches.append(f"if ({netlist.verilog_expression(expression)}) {state} <= {value};")
                body = " else ".join(branches + [f"{state} <= {netlist.verilog_expression(next_state)};"])
                lines.append(f"  always @({' or '.join(events)}) {body}")
            else:
                lines.append(f"  always_ff @({events[0]}) {state} <= {netlist.verilog_expression(next_state)};")
            for pin, function in cell["functions"].items():
                lines.append(f"  assign {pin} = {netlist.verilog_expression(function)};")
        else:
            for pin, direction in pins.items():
                if direction == "output":
                    if pin not in cell["functions"]:
                        raise netlist.ReadError(f"{name}/{pin} has no function")
                    lines.append(f"  assign {pin} = {netlist.verilog_expression(cell['functions'][pin])};")
        lines += ["endmodule", ""]
    return "\n".join(lines)


def bench(top, ports, clock, holds, pulses, idles, chains, lengths, inverts, cycles):
    """A testbench that shifts a pseudo-random pattern into every chain and checks what comes out, and holds
    the idle ports to their levels through the whole shift."""
    scan_in = chains[0]["in"].split("[")[0]
    scan_out = chains[0]["out"].split("[")[0]
    lines = ["// Scan shift bench, written by scripts/scan_shift.py", "`timescale 1ns/1ps",
             "module scan_shift_tb;", f"  logic {clock} = 1'b0;"]
    connections = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name == clock:
            connections.append(f".{name}({name})")
        elif direction == "input":
            value = pulses[name][0] if name in pulses else holds.get(name, "0")
            lines.append(f"  logic {vector}{name} = {width}'d{value};")
            connections.append(f".{name}({name})")
        else:
            lines.append(f"  logic {vector}{name};")
            connections.append(f".{name}({name})")
    lines += [f"  {top} dut ({', '.join(connections)});", "",
              "  // 100 MHz test clock",
              f"  always #5 {clock} = ~{clock};", ""]
    lines += ["  int errors = 0;", "  int checked = 0;", "  int cycle_now = 0;", "  bit shifting = 1'b1;"]
    count = len(chains)
    lines.append(f"  int length [{count}] = '{{{', '.join(str(length) for length in lengths)}}};")
    lines.append(f"  bit invert [{count}] = '{{{', '.join(str(int(flag)) for flag in inverts)}}};")
    lines.append(f"  logic [{count - 1}:0] sent [{cycles}];")
    if idles:
        # idle levels, sampled 1 ns after each clock edge through the whole shift
        lines += [f"  int idle_bad [{len(idles)}];", "  int idle_samples = 0;", "",
                  f"  always @({clock}) begin", "    #1;", "    if (shifting) begin", "      idle_samples++;"]
        for index, (name, width, value) in enumerate(idles):
            level = f"{width}'b{format(value * ((1 << width) - 1), f'0{width}b')}"
            lines += [f"      if ({name} !== {level}) begin",
                      f"        idle_bad[{index}]++;",
                      f"        if (idle_bad[{index}] == 1)",
                      f"          $display(\"idle: {name} = %b at cycle %0d (%0t), idle level {level}\", {name}, "
                      "cycle_now, $time);",
                      "      end"]
        lines += ["    end", "  end", ""]
    lines += ["", "  initial begin", f"    logic [31:0] lfsr [{count}];"]
    for index in range(count):
        lines.append(f"    lfsr[{index}] = 32'h{0x1ACE5EED + 977 * index:08x};")
    lines += [f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              f"      @(negedge {clock});",
              "      cycle_now = cycle;"]
    for name, (_, release) in pulses.items():
        width = ports[name][1]
        lines.append(f"      if (cycle == {release}) {name} = {width}'d{holds.get(name, '0')};")
    lines += [f"      for (int chain = 0; chain < {count}; chain++) begin",
              "        logic expected;",
              "        // Every SDFH stage drives QN, so a chain inverts by its length's parity, and by the",
              "        // inverters (if any) between the top's scan ports and a block's.",
              "        if (cycle >= length[chain]) begin",
              "          expected = sent[cycle - length[chain]][chain] ^ invert[chain];",
              "          checked++;",
              f"          if ({scan_out}[chain] !== expected) begin",
              "            errors++;",
              "            if (errors <= 10)",
              "              $display(\"chain %0d cycle %0d: out %b, expected %b\", chain, cycle,",
              f"                       {scan_out}[chain], expected);",
              "          end",
              "        end",
              "        sent[cycle][chain] = lfsr[chain][0];",
              "        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h80200003 : 32'h0);",
              "      end",
              f"      {scan_in} = sent[cycle];",
              "    end",
              "    shifting = 1'b0;",
              "    $display(\"scan shift: %0d bits checked, %0d errors\", checked, errors);"]
    failed = ["errors != 0", "checked == 0"]
    if idles:
        lines += ["    begin", "      int left = 0;", f"      for (int port = 0; port < {len(idles)}; port++)",
                  "        if (idle_bad[port] != 0) left++;",
                  f"      $display(\"idle: %0d of {len(idles)} ports left their idle level, %0d samples each\","
                  " left, idle_samples);",
                  "      if (left != 0 || idle_samples == 0) errors++;",
                  "    end"]
    lines += [f"    if ({' || '.join(failed)}) $fatal(1, \"scan shift failed\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    return "\n".join(lines)


def pin_bits(value, ports_of_net=None):
    """The nets of a pin's connection, most significant bit first: a net, a bus bit, a part select of a port
    or a concatenation of these; a constant is None."""
    if value is None:
        return []
    value = value.strip()
    if value.startswith("{"):
        if not value.endswith("}"):
            raise netlist.ReadError(f"unread concatenation {value[:60]}")
        items = [item.strip() for item in value[1:-1].split(",")]
    else:
        items = [value]
    bits = []
    for item in items:
        item = netlist.plain(item)
        select = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", item)
        constant = re.fullmatch(r"(\d+)'[bhd]([0-9a-fA-FxzXZ_]+)", item)
        if constant:
            bits += [None] * int(constant.group(1))
        elif select:
            high, low = int(select.group(2)), int(select.group(3))
            step = -1 if high >= low else 1
            bits += [f"{select.group(1)}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(item)
    return bits


def block_chains(ports, instances, cells, blocks, chains, width):
    """Chains of the top that pass through a block: [{"index", "stages", "invert", "in", "out", "through"}].

    Each top scan input bit is traced from the block's scan input pin back through buffers and inverters to
    a top port, and each top scan output bit from the port back to a block's scan output pin; both ends must
    name the same chain of the same block instance."""
    scan_in = chains[0]["in"].split("[")[0]
    scan_out = chains[0]["out"].split("[")[0]
    driver = {}
    for master, name, pins in instances:
        if master in blocks:
            block_ports = blocks[master]["ports"]
            for pin, value in pins.items():
                if block_ports.get(pin, ("", 0))[0] != "output":
                    continue
                bits = pin_bits(value)
                if len(bits) != block_ports[pin][1]:
                    raise netlist.ReadError(f"{name}.{pin} has {len(bits)} bits, the block {block_ports[pin][1]}")
                for position, net in enumerate(bits):
                    if net is not None:
                        driver[net] = ("block", name, pin, block_ports[pin][1] - 1 - position)
            continue
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if net is not None and cell["pins"].get(pin) == "output":
                driver[net] = ("cell", name, master, cell)
    pins_of = {name: pins for _, name, pins in instances}

    def trace(net):
        """(source, inversions): source is ('port', net) or ('block', instance, pin, bit) or a reason."""
        inversions = 0
        for _ in range(64):
            if net is None:
                return ("stop", "a constant"), inversions
            base = net.split("[")[0]
            if base in ports and ports[base][0] == "input":
                return ("port", net), inversions
            if net not in driver:
                return ("stop", f"undriven net {net}"), inversions
            source = driver[net]
            if source[0] == "block":
                return source, inversions
            _, name, master, cell = source
            inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
            outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
            function = cell["functions"].get(outputs[0], "") if len(outputs) == 1 else ""
            form = re.sub(r"[\s()]", "", function)
            if cell["ff"] or cell["clock_gate"] or len(inputs) != 1 or form not in (inputs[0], "!" + inputs[0]):
                return ("stop", f"{name} ({master})"), inversions
            inversions += form.startswith("!")
            net = pins_of[name].get(inputs[0])
        return ("stop", f"a path over 64 cells deep at {net}"), inversions

    found = []
    listed = {chain["index"] for chain in chains}
    for master, name, pins in instances:
        if master not in blocks:
            continue
        block = blocks[master]
        for chain in block["chains"]:
            pin_in, bit_in = chain["in"].split("[")[0], int(chain["in"].split("[")[1].rstrip("]"))
            bits = pin_bits(pins.get(pin_in))
            if len(bits) != block["ports"][pin_in][1]:
                raise netlist.ReadError(f"{name}.{pin_in} has {len(bits)} bits, the block {block['ports'][pin_in][1]}")
            source, inverted_in = trace(bits[len(bits) - 1 - bit_in])
            if source[0] != "port" or source[1].split("[")[0] != scan_in:
                raise netlist.ReadError(f"{name}.{chain['in']} is not driven from {scan_in}: the trace stops at "
                                        f"{source[-1]}")
            index = int(source[1].split("[")[1].rstrip("]"))
            found.append({"index": index, "block": name, "chain": chain, "inverted_in": inverted_in})
    by_index = {}
    for entry in found:
        if entry["index"] in by_index or entry["index"] in listed:
            raise netlist.ReadError(f"{scan_in}[{entry['index']}] feeds more than one chain")
        by_index[entry["index"]] = entry
    result = []
    for index, entry in sorted(by_index.items()):
        chain = entry["chain"]
        source, inverted_out = trace(f"{scan_out}[{index}]")
        if source[0] != "block" or source[1] != entry["block"] or f"{source[2]}[{source[3]}]" != chain["out"]:
            raise netlist.ReadError(f"{scan_out}[{index}] does not come from {entry['block']}.{chain['out']}: the "
                                    f"trace stops at {' '.join(map(str, source[1:]))}")
        result.append({"index": index, "stages": chain["stages"], "in": f"{scan_in}[{index}]",
                       "out": f"{scan_out}[{index}]", "through": f"{entry['block']} chain {chain['index']}",
                       "invert": (chain["stages"] + entry["inverted_in"] + inverted_out) % 2 == 1})
    covered = listed | set(by_index)
    missing = sorted(set(range(width)) - covered)
    if missing:
        raise netlist.ReadError(f"{scan_in} bits {missing} feed no listed chain and no block's chain")
    return result


def without_physical(source, target):
    """A copy of a netlist without its instances that connect nothing (fill, decap and tap cells)."""
    empty = re.compile(r"^\s*[\w$]+\s+(\\\S+\s|[\w$]+)\s*\(\s*\)\s*;\s*$")
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            if not empty.match(line):
                out.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for an input held in shift")
    parser.add_argument("--pulse", action="append", default=[],
                        help="PORT=VALUE:CYCLES for an input at VALUE for the first cycles, then at its --hold")
    parser.add_argument("--idle", action="append", default=[],
                        help="REGEX=0|1: every output port whose whole name matches stays at that level (each bit) "
                             "through the whole shift; each REGEX must match a port")
    parser.add_argument("--block", action="append", default=[],
                        help="MODULE:NETLIST:CHAINS of a hardened block whose chains pass through the top's ports")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        ports, instances = netlist.read_netlist(args.netlist, args.top)
        chains = netlist.read_chains(args.chains)
        blocks = {}
        for text in args.block:
            module, block_netlist, block_chain_file = text.split(":")
            block_ports, block_instances = netlist.read_netlist(block_netlist, module)
            blocks[module] = {"ports": block_ports, "instances": block_instances, "netlist": block_netlist,
                              "chains": netlist.read_chains(block_chain_file)}
        masters = {master for master, _, _ in instances}
        for block in blocks.values():
            masters |= {master for master, _, _ in block["instances"]}
        macros = {Path(model).stem for model in args.model} | set(blocks)
        cells = netlist.read_liberty_cells(netlist.platform(["[cell_libs slow]"])[0], masters - macros)
    except (netlist.ReadError, OSError, ValueError) as error:
        netlist.fail(f"scan shift: {error}")
    # Fill, decap and tap cells have no Liberty view and no pins.
    everything = instances + [entry for block in blocks.values() for entry in block["instances"]]
    connected = {master for master, _, pins in everything if pins}
    physical = {master for master in masters - macros - set(cells) if master not in connected}
    missing = masters - macros - set(cells) - physical
    if missing:
        netlist.fail(f"scan shift: no Liberty cell or model for {', '.join(sorted(missing))}")

    # The chain ports must be vectors of one bit per chain, in chain order; chains that the chain file does
    # not list must pass through a block.
    try:
        width = ports[chains[0]["in"].split("[")[0]][1]
        through = block_chains(ports, instances, cells, blocks, chains, width) if blocks else []
    except (netlist.ReadError, KeyError, ValueError) as error:
        netlist.fail(f"scan shift: {error}")
    for chain in chains:
        chain["invert"] = chain["stages"] % 2 == 1
        chain["through"] = "the top's own registers" if blocks else ""
    everyone = chains + through
    indices = sorted(chain["index"] for chain in everyone)
    if indices != list(range(len(everyone))):
        netlist.fail(f"scan shift: chains are numbered {indices}")
    by_index = {chain["index"]: chain for chain in everyone}
    for index, chain in by_index.items():
        for key in ("in", "out"):
            base = chain[key].split("[")[0]
            if chain[key] != f"{base}[{index}]" or base not in ports or ports[base][1] != len(everyone):
                netlist.fail(f"scan shift: chain {index} uses {chain[key]}, not bit {index} of a port "
                             f"{len(everyone)} bits wide")
    ordered = [by_index[index] for index in range(len(everyone))]
    lengths = [chain["stages"] for chain in ordered]
    inverts = [chain["invert"] for chain in ordered]
    cycles = max(lengths) + EXTRA_CYCLES
    holds = dict(hold.split("=", 1) for hold in args.hold)
    pulses = {}
    for text in args.pulse:
        match = re.fullmatch(r"(\w+)=(\d+):(\d+)", text)
        if match is None or match.group(1) not in ports or ports[match.group(1)][0] != "input":
            netlist.fail(f"scan shift: --pulse {text} is not INPUT=VALUE:CYCLES")
        pulses[match.group(1)] = (match.group(2), int(match.group(3)))
    idles = []
    for text in args.idle:
        pattern, _, level = text.rpartition("=")
        if level not in ("0", "1") or not pattern:
            netlist.fail(f"scan shift: --idle {text} is not REGEX=0|1")
        matched = [name for name, (direction, _) in ports.items()
                   if direction == "output" and re.fullmatch(pattern, name)]
        if not matched:
            netlist.fail(f"scan shift: no output port matches {pattern}")
        idles += [(name, ports[name][1], int(level)) for name in sorted(matched)]
    if len({name for name, _, _ in idles}) != len(idles):
        netlist.fail("scan shift: a port matches two --idle patterns")

    try:
        (out / "cells.v").write_text(cell_models(cells) + "".join(f"module {name};\nendmodule\n" for name in sorted(physical)))
    except netlist.ReadError as error:
        netlist.fail(f"scan shift: {error}")
    (out / "scan_shift_tb.sv").write_text(bench(args.top, ports, args.clock, holds, pulses, idles, ordered, lengths,
                                                inverts, cycles))
    netlists = []
    for source in [args.netlist] + [block["netlist"] for block in blocks.values()]:
        target = out / f"netlist_{len(netlists)}.v"
        without_physical(source, target)
        netlists.append(str(target))
    sources = [str(out / "scan_shift_tb.sv"), str(out / "cells.v"), *args.model, *netlists]
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
             "scan_shift_tb", "-j", str(args.threads), "--Mdir", str(out / "obj"), "-o", "scan_shift", *sources]
    with open(out / "build.log", "w") as log:
        try:
            built = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode == 0
        except OSError as error:
            netlist.fail(f"scan shift: Verilator could not run: {error}")
        if not built:
            netlist.fail(f"scan shift: Verilator could not build the bench, see {out / 'build.log'}")
    with open(out / "run.log", "w") as log:
        result = subprocess.run([str(out / "obj" / "scan_shift")], stdout=log, stderr=subprocess.STDOUT)
    text = (out / "run.log").read_text()
    print(text.rstrip())
    for chain in ordered:
        note = f", through {chain['through']}" if chain.get("through") else ""
        print(f"chain {chain['index']}: {chain['stages']} stages, {cycles - chain['stages']} bits checked{note}")
    shifted = re.search(r"scan shift: (\d+) bits checked, 0 errors", text)
    idle_line = re.search(r"idle: (\d+) of (\d+) ports left their idle level, (\d+) samples each", text)
    faults = []
    if shifted is None or int(shifted.group(1)) == 0:
        faults.append(f"scan shift: see {out / 'run.log'}")
    else:
        print(f"PASS scan shift through {len(ordered)} chains")
    if idles:
        if idle_line is None or int(idle_line.group(3)) == 0:
            faults.append(f"idle levels in shift: no result, see {out / 'run.log'}")
        elif int(idle_line.group(1)) != 0:
            faults.append(f"idle levels in shift: {idle_line.group(1)} of {len(idles)} ports left their idle level")
        else:
            print(f"PASS idle levels in shift: {len(idles)} ports held through {idle_line.group(3)} samples")
    if result.returncode != 0 and not faults:
        faults.append(f"scan shift: the bench exited {result.returncode}, see {out / 'run.log'}")
    if faults:
        for fault in faults[:-1]:
            print(f"FAIL {fault}")
        netlist.fail(faults[-1])


if __name__ == "__main__":
    main()
