# Plain channels between slice columns and the slices' orientations, from the top DEF

import argparse
import sys

import layout

# DEF names of the plan's orientations: north R0, south MX
NORTH = {"N"}
SOUTH = {"FS"}
TURNED = {"E", "W", "FE", "FW"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def slice_boxes(design, master, size):
    """[(name, orient, x1, y1, x2, y2)] of every instance of the slice master, in microns."""
    boxes = []
    for name, component in design["components"].items():
        if component["master"] != master:
            continue
        if component["status"] is None:
            raise layout.ReadError(f"{name} is not placed")
        width, height = size
        if component["orient"] in TURNED:
            width, height = height, width
        boxes.append((name, component["orient"], component["x"], component["y"],
                      component["x"] + width, component["y"] + height))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the slice abstract")
    parser.add_argument("--master", default="apg_slice")
    parser.add_argument("--limit", type=float, default=12.0, help="widest plain channel, um")
    args = parser.parse_args()
    try:
        masters = layout.read_lef_masters([args.lef])
        if args.master not in masters or masters[args.master]["size"] is None:
            raise layout.ReadError(f"{args.lef} has no SIZE for {args.master}")
        design = layout.read_def(args.def_file)
        boxes = slice_boxes(design, args.master, masters[args.master]["size"])
    except (layout.ReadError, OSError, ValueError, IndexError) as error:
        fail(f"channels: {error}")
    if len(boxes) < 2:
        fail(f"channels: {len(boxes)} instance(s) of {args.master} in {args.def_file}, so no channel to measure")

    # rows by the die's centre line
    die_middle = (design["die"][1] + design["die"][3]) / 2
    rows = {"north": [], "south": []}
    for box in boxes:
        middle = (box[3] + box[5]) / 2
        rows["north" if middle > die_middle else "south"].append(box)

    faults = 0
    for row, members in rows.items():
        expected = NORTH if row == "north" else SOUTH
        for name, orient, *_ in sorted(members, key=lambda box: box[2]):
            if orient not in expected:
                print(f"FAIL {row} slice {name} is {orient} ({layout.ORIENTATIONS.get(orient, '?')}), "
                      f"not {'/'.join(expected)}")
                faults += 1

    # channels between neighbouring columns
    widest = None
    for row, members in rows.items():
        members.sort(key=lambda box: box[2])
        if len(members) < 2:
            print(f"FAIL {row} row has {len(members)} slice(s), so no channel to measure")
            faults += 1
            continue
        for west, east in zip(members, members[1:]):
            gap = east[2] - west[4]
            widest = gap if widest is None else max(widest, gap)
            verdict = "PASS" if 0 <= gap <= args.limit else "FAIL"
            note = " (overlap)" if gap < 0 else ""
            print(f"{verdict} {row} channel {west[0]} | {east[0]}: {gap:.3f} um{note} "
                  f"(x {west[4]:.3f} to {east[2]:.3f}, limit {args.limit:g})")
            faults += verdict == "FAIL"

    print(f"{design['design']}: {len(boxes)} slices, widest channel {widest:.3f} um, limit {args.limit:g} um")
    if faults:
        fail(f"channels: {faults} fault(s)")
    print(f"PASS channels widest {widest:.3f} um")


if __name__ == "__main__":
    main()
