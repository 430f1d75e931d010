# File list of a gate-level simulation of final netlists with the kit's cell models:
# gate_sim_files.py --out DIR --netlist V... [--model SV...] [--source SV...]
#
# The netlists are copied without their fill, decap and tap instances, which connect nothing. The kit has
# behavioural models of its RVT cells only; the LVT and SLVT cells have the same functions under other names,
# so their models are written into DIR from the RVT ones with the names changed (build output, never
# committed). A cell that no model covers fails the run here.

import argparse
import re
import sys
from pathlib import Path

import netlist

SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="model of a macro, in the list as it is")
    parser.add_argument("--source", action="append", default=[], help="bench file, in the list after the rest")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        kit = Path(netlist.platform(["$platform_dir"])[0][0]) / "verilog" / "stdcell"
    except (netlist.ReadError, IndexError) as error:
        sys.exit(f"FAIL gate_sim_files: the kit's folder can't be read from flow/common/platform.tcl "
                 f"(is FLOW_HOME set?): {error}")
    kit_files = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not kit_files:
        sys.exit(f"FAIL gate_sim_files: no RVT cell models in {kit}")
    kit_text = {path: path.read_text() for path in kit_files}
    modelled = {name for text in kit_text.values() for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)}

    empty = re.compile(r"^\s*[\w$]+\s+(\\\S+\s|[\w$]+)\s*\(\s*\)\s*;\s*$")
    masters = set()
    lists = []
    for index, source in enumerate(args.netlist):
        target = out / f"netlist_{index}.v"
        with open(source) as stream, open(target, "w") as copy:
            for line in stream:
                if empty.match(line):
                    continue
                copy.write(line)
                instance = re.match(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", line)
                if instance:
                    masters.add(instance.group(1))
        lists.append(str(target))

    missing = sorted(master for master in masters if SUFFIX.sub("_ASAP7_75t_R", master) not in modelled)
    if missing:
        sys.exit(f"FAIL gate_sim_files: no kit model for {', '.join(missing)}")
    models = [f"-v {path}" for path in kit_files]
    for vt in sorted({SUFFIX.search(master).group(1) for master in masters} - {"R"}):
        target = out / f"cells_{vt}.v"
        with open(target, "w") as copy:
            copy.write(f"// The kit's RVT cell models renamed to the {vt} cells, written by scripts/gate_sim_files.py\n")
            for text in kit_text.values():
                # user-defined primitives are shared with the RVT files, so only the modules are renamed
                copy.write(re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", SUFFIX.sub(f"_ASAP7_75t_{vt}", text),
                                  flags=re.S))
        models.append(f"-v {target}")
    (out / "files.f").write_text("\n".join([*models, *args.model, *lists, *args.source]) + "\n")
    print(f"gate_sim_files: {len(lists)} netlists, {len(masters)} kit cells -> {out / 'files.f'}")


if __name__ == "__main__":
    main()
