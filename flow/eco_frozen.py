#!/usr/bin/env python3
"""Write the [frozen] table of the ECO's sign-off configuration from the ECO's lists of removed and changed cells."""

import argparse
import pathlib
import sys

START = "build/flow/results/ihp-sg13g2/hoverla_shp/base/6_final.odb"
REASON = (
    "The ECO keeps every release 1.1 cell in its place and removes only what it must: the gates of the cones that "
    "the patched RTL replaced and the buffers and diodes left on dead nets, swept once their outputs reached no "
    "load, and the tie cells that held the SRAM test inputs, which the engine now drives (design review E2). Fill "
    "is taken out before the new cells are placed and put back after routing. The repair resizes the few release "
    "1.1 drivers whose nets gained the engine's loads, and legalisation shifts a resized cell by a few sites where "
    "it grew. The ECO's reports eco_removed_cells.txt and eco_changes.rpt give each of these cells."
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removed", help="eco_removed_cells.txt of the ECO's insert stage")
    parser.add_argument("output", help="the TOML file to write")
    parser.add_argument("--changes", help="eco_changes.rpt of the ECO's final stage, for resized and moved cells")
    arguments = parser.parse_args()

    names = []
    for number, line in enumerate(pathlib.Path(arguments.removed).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3:
            sys.exit(f"{arguments.removed}:{number}: expected a name, a master and a reason")
        # the database escapes the brackets of bus names, sign-off prints them plain
        names.append(fields[0].replace("\\", ""))
    if not names:
        sys.exit(f"{arguments.removed} lists no removed cell")

    if arguments.changes:
        section = None
        found = set()
        for number, line in enumerate(pathlib.Path(arguments.changes).read_text().splitlines(), 1):
            if line in ("resized", "moved", "rerouted", "disturbed"):
                section = line
                found.add(line)
            elif line.startswith("  ") and section in ("resized", "moved"):
                names.append(line.split()[0].replace("\\", ""))
            elif line.strip() and not line.startswith("  ") and section is not None:
                sys.exit(f"{arguments.changes}:{number}: unexpected line")
        if not {"resized", "moved"} <= found:
            sys.exit(f"{arguments.changes} has no resized or no moved section")

    lines = [
        "# written by flow/eco_frozen.py from the ECO's lists of removed and changed cells (make eco-frozen)",
        "[frozen]",
        f'start = "{START}"',
        'keep = ["pins", "pin_order", "outline", "placement"]',
        "except = [",
        '  "FILLER_*",',
    ]
    lines += [f'  "{name}",' for name in sorted(set(names))]
    lines += ["]", f'reason = "{REASON}"', ""]
    pathlib.Path(arguments.output).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
