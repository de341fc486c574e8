#!/usr/bin/env python3
"""Write the [frozen] table of the ECO's sign-off configuration from the ECO's lists of removed and changed cells.

except holds the cells that the insert stage removed and the release 1.1 cells that the ECO resized and that
legalisation then shifted, each with its reason as a comment. A release 1.1 cell that moved without being resized
is a fault of the ECO, not an exception: the script then writes nothing and fails.
"""

import argparse
import math
import pathlib
import sys

START = "build/flow/results/ihp-sg13g2/hoverla_shp/base/6_final.odb"
REASON = (
    "The ECO keeps every release 1.1 cell in its place. It removes the gates of the cones that the patched RTL "
    "replaced, the buffers and diodes left on dead nets once their outputs reached no load, and the tie cells that "
    "held the SRAM test inputs, which the engine now drives (design review E2). Its repair resizes a few release 1.1 "
    "drivers whose nets gained the engine's loads, and legalisation shifts such a cell where it grew; no other "
    "release 1.1 cell moves. Fill is taken out before the new cells are placed and put back after routing. The "
    "comment on each entry gives its reason, from the ECO's reports eco_removed_cells.txt and eco_changes.rpt."
)
SECTIONS = ("resized", "moved", "rerouted", "disturbed")


def read_removed(path):
    removed = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3:
            sys.exit(f"{path}:{number}: expected a name, a master and a reason")
        # the database escapes the brackets of bus names, sign-off prints them plain
        removed[fields[0].replace("\\", "")] = (fields[1], " ".join(fields[2:]))
    if not removed:
        sys.exit(f"{path} lists no removed cell")
    return removed


def read_changes(path):
    resized = {}
    moved = {}
    section = None
    found = set()
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if line in SECTIONS:
            section = line
            found.add(line)
        elif line.startswith("  ") and section == "resized":
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected a name, release 1.1's master and the ECO's")
            resized[fields[0].replace("\\", "")] = (fields[1], fields[2])
        elif line.startswith("  ") and section == "moved":
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: expected a name, two origins in um and an orientation")
            try:
                x, y, eco_x, eco_y = (float(field) for field in fields[1:5])
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed origin")
            moved[fields[0].replace("\\", "")] = (math.hypot(eco_x - x, eco_y - y), fields[5])
        elif line.startswith("  ") and section in ("rerouted", "disturbed"):
            continue
        elif line.strip() and section is not None:
            sys.exit(f"{path}:{number}: unexpected line")
    missing = [name for name in SECTIONS if name not in found]
    if missing:
        sys.exit(f"{path} has no section {', '.join(missing)}")
    return resized, moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removed", help="eco_removed_cells.txt of the ECO's insert stage")
    parser.add_argument("changes", help="eco_changes.rpt of the ECO's final stage")
    parser.add_argument("output", help="the TOML file to write")
    arguments = parser.parse_args()

    removed = read_removed(arguments.removed)
    resized, moved = read_changes(arguments.changes)

    unexplained = sorted(name for name in moved if name not in resized)
    if unexplained:
        listed = ", ".join(f"{name} ({moved[name][0]:.3f} um)" for name in unexplained[:20])
        sys.exit(f"FAIL eco_frozen: {len(unexplained)} release 1.1 cells moved without being resized: {listed}"
                 + (", ..." if len(unexplained) > 20 else ""))
    shifted = {name: moved[name] for name in resized if name in moved}

    lines = [
        "# written by flow/eco_frozen.py from the ECO's lists of removed and changed cells (make eco-frozen)",
        "[frozen]",
        f'start = "{START}"',
        'keep = ["pins", "pin_order", "outline", "placement"]',
        "except = [",
        '  "FILLER_*",  # fill, taken out and put back',
    ]
    for name in sorted(removed):
        master, reason = removed[name]
        lines.append(f'  "{name}",  # removed: {reason} ({master})')
    for name in sorted(shifted):
        distance, orient = shifted[name]
        before, after = resized[name]
        lines.append(f'  "{name}",  # resized from {before} to {after} and shifted {distance:.3f} um ({orient})')
    lines += ["]", f'reason = "{REASON}"', ""]
    pathlib.Path(arguments.output).write_text("\n".join(lines))

    largest = max(shifted.items(), key=lambda item: item[1][0], default=None)
    print(f"eco_frozen: {len(removed)} removed cells, {len(resized)} resized release 1.1 cells, "
          f"{len(shifted)} of them shifted"
          + (f" (largest {largest[1][0]:.3f} um, {largest[0]})" if largest else "")
          + ", no other release 1.1 cell moved")


if __name__ == "__main__":
    main()
