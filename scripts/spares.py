# The spare-cell plan of a level (flow/<level>/spares_plan.txt), as flow/common/spares.tcl reads it

import re
from pathlib import Path

NAME = re.compile(r"^spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$")
TIES = ("tielo", "tiehi")


class PlanError(Exception):
    pass


def read_plan(path):
    """{"masters": {kind: cell}, "ties": {kind: lo|hi}, "mixes": {name: [(kind, count)]},
    "groups": {group: (mix, [patterns])}, "order": [group]}"""
    plan = {"masters": {}, "ties": {}, "mixes": {}, "groups": {}, "order": []}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise PlanError(f"spare plan: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "master" and len(words) == 3:
            plan["masters"][words[1]] = words[2]
        elif words[0] == "tie" and len(words) == 3 and words[2] in ("lo", "hi"):
            plan["ties"][words[1]] = words[2]
        elif words[0] == "mix" and len(words) >= 3:
            counts = []
            for word in words[2:]:
                match = re.fullmatch(r"([a-z0-9]+)=(\d+)", word)
                if not match:
                    raise PlanError(f"{where}: '{word}' is no kind=count")
                counts.append((match.group(1), int(match.group(2))))
            plan["mixes"][words[1]] = counts
        elif words[0] == "group" and len(words) >= 4:
            plan["groups"][words[1]] = (words[2], words[3:])
            plan["order"].append(words[1])
        else:
            raise PlanError(f"{where}: unparsed line '{line.strip()}'")
    if not plan["order"]:
        raise PlanError(f"{path}: no group")
    for group, (mix, _) in plan["groups"].items():
        if mix not in plan["mixes"]:
            raise PlanError(f"{path}: group {group} takes mix {mix}, which the plan does not give")
        for kind, _ in plan["mixes"][mix]:
            if kind not in plan["masters"]:
                raise PlanError(f"{path}: kind {kind} has no master")
            if kind not in TIES and kind not in plan["ties"]:
                raise PlanError(f"{path}: kind {kind} has no tie level")
        kinds = dict(plan["mixes"][mix])
        if kinds.get("tielo", 0) < 2 or kinds.get("tiehi", 0) < 2:
            raise PlanError(f"{path}: group {group} needs two tie cells of each kind (one drives, one stays free)")
    return plan


def cells(plan):
    """Every planned spare: {instance: (group, kind, master)}"""
    result = {}
    for group in plan["order"]:
        mix, _ = plan["groups"][group]
        for kind, count in plan["mixes"][mix]:
            for n in range(count):
                result[f"spare_{group}_{kind}_{n}"] = (group, kind, plan["masters"][kind])
    return result


def registers(plan):
    """The names of the planned spare registers (kind dff)"""
    return {name for name, (_, kind, _) in cells(plan).items() if kind == "dff"}


def tie_net(group, level):
    return f"spare_{group}_{level}"
