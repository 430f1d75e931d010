# Scan shift simulation of a routed netlist in Verilator, with cell models from Liberty

import argparse
import subprocess
from pathlib import Path

import netlist

EXTRA_CYCLES = 300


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
            lines += [f"  logic {state};",
                      f"  wire {inverse} = ~{state};",
                      f"  always_ff @({edge} {clock.strip().lstrip('!').strip()}) {state} <= "
                      f"{netlist.verilog_expression(next_state)};"]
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


def bench(top, ports, clock, holds, steady, chains, lengths, cycles):
    """A testbench that shifts a pseudo-random pattern into every chain and checks what comes out."""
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
            value = holds.get(name, "0")
            lines.append(f"  logic {vector}{name} = {width}'d{value};")
            connections.append(f".{name}({name})")
        else:
            lines.append(f"  logic {vector}{name};")
            connections.append(f".{name}({name})")
    lines += [f"  {top} dut ({', '.join(connections)});", "",
              "  // 100 MHz test clock",
              f"  always #5 {clock} = ~{clock};", ""]
    lines += ["  int errors = 0;", "  int checked = 0;", "  int steady_errors = 0;", "  int steady_checked = 0;"]
    count = len(chains)
    lines.append(f"  int length [{count}] = '{{{', '.join(str(length) for length in lengths)}}};")
    lines.append(f"  logic [{count - 1}:0] sent [{cycles}];")
    lines += ["", "  initial begin", f"    logic [31:0] lfsr [{count}];"]
    for index in range(count):
        lines.append(f"    lfsr[{index}] = 32'h{0x1ACE5EED + 977 * index:08x};")
    lines += [f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              f"      @(negedge {clock});",
              f"      for (int chain = 0; chain < {count}; chain++) begin",
              "        logic expected;",
              "        // Every SDFH stage drives QN, so a chain of odd length inverts.",
              "        if (cycle >= length[chain]) begin",
              "          expected = sent[cycle - length[chain]][chain] ^ length[chain][0];",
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
              *[line for name, value in steady.items() for line in (
                  "      steady_checked++;",
                  f"      if ({name} !== {ports[name][1]}'d{value}) begin",
                  "        steady_errors++;",
                  "        if (steady_errors <= 10)",
                  f"          $display(\"output {name} is %0d at cycle %0d, not {value}\", {name}, cycle);",
                  "      end")],
              "    end",
              "    $display(\"steady outputs: %0d checks, %0d errors\", steady_checked, steady_errors);",
              "    $display(\"scan shift: %0d bits checked, %0d errors\", checked, errors);",
              "    if (errors != 0 || checked == 0 || steady_errors != 0) $fatal(1, \"scan shift failed\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for an input held in shift")
    parser.add_argument("--steady", action="append", default=[],
                        help="PORT=VALUE for an output that must hold VALUE through the whole shift")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        ports, instances = netlist.read_netlist(args.netlist, args.top)
        chains = netlist.read_chains(args.chains)
        masters = {master for master, _, _ in instances}
        macros = {Path(model).stem for model in args.model}
        cells = netlist.read_liberty_cells(netlist.platform(["[cell_libs slow]"])[0], masters - macros)
    except (netlist.ReadError, OSError) as error:
        netlist.fail(f"scan shift: {error}")
    # Fill, decap and tap cells have no Liberty view and no pins.
    physical = {master for master in masters - macros - set(cells)
                if all(not pins for other, _, pins in instances if other == master)}
    missing = masters - macros - set(cells) - physical
    if missing:
        netlist.fail(f"scan shift: no Liberty cell or model for {', '.join(sorted(missing))}")

    # The chain ports must be vectors of one bit per chain, in chain order.
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(len(chains))):
        netlist.fail(f"scan shift: chains are numbered {indices}")
    by_index = {chain["index"]: chain for chain in chains}
    for index, chain in by_index.items():
        for key in ("in", "out"):
            base = chain[key].split("[")[0]
            if chain[key] != f"{base}[{index}]" or base not in ports or ports[base][1] != len(chains):
                netlist.fail(f"scan shift: chain {index} uses {chain[key]}, not bit {index} of a port "
                             f"{len(chains)} bits wide")
    ordered = [by_index[index] for index in range(len(chains))]
    lengths = [chain["stages"] for chain in ordered]
    cycles = max(lengths) + EXTRA_CYCLES
    holds = dict(hold.split("=", 1) for hold in args.hold)
    steady = dict(item.split("=", 1) for item in args.steady)
    for name in steady:
        if name not in ports or ports[name][0] != "output":
            netlist.fail(f"scan shift: {name} is not an output of {args.top}")

    try:
        (out / "cells.v").write_text(cell_models(cells) + "".join(f"module {name};\nendmodule\n" for name in sorted(physical)))
    except netlist.ReadError as error:
        netlist.fail(f"scan shift: {error}")
    (out / "scan_shift_tb.sv").write_text(bench(args.top, ports, args.clock, holds, steady, ordered, lengths, cycles))
    sources = [str(out / "scan_shift_tb.sv"), str(out / "cells.v"), *args.model, args.netlist]
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
             "scan_shift_tb", "-j", str(args.threads), "--Mdir", str(out / "obj"), "-o", "scan_shift", *sources]
    with open(out / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            netlist.fail(f"scan shift: Verilator could not build the bench, see {out / 'build.log'}")
    with open(out / "run.log", "w") as log:
        result = subprocess.run([str(out / "obj" / "scan_shift")], stdout=log, stderr=subprocess.STDOUT)
    text = (out / "run.log").read_text()
    print(text.rstrip())
    for chain in ordered:
        print(f"chain {chain['index']}: {chain['stages']} stages, {cycles - chain['stages']} bits checked")
    if result.returncode != 0 or "bits checked, 0 errors" not in text or (steady and "checks, 0 errors" not in text):
        netlist.fail(f"scan shift: see {out / 'run.log'}")
    if steady:
        print(f"{', '.join(f'{name}={value}' for name, value in steady.items())} held through the whole shift")
    print(f"PASS scan shift through {len(ordered)} chains")


if __name__ == "__main__":
    main()
