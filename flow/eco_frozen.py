#!/usr/bin/env python3
"""Write the [frozen] table of the ECO's sign-off configuration from the ECO's list of removed cells."""

import argparse
import pathlib
import sys

START = "build/flow/results/ihp-sg13g2/hoverla_shp/base/6_final.odb"
REASON = (
    "The ECO keeps every release 1.1 cell in its place and removes only what it must: the gates of the cones that "
    "the patched RTL replaced and the buffers and diodes left on dead nets, swept once their outputs reached no "
    "load, and the tie cells that held the SRAM test inputs, which the engine now drives (design review E2). Fill "
    "is taken out before the new cells are placed and put back after routing. The ECO's report "
    "eco_removed_cells.txt gives each removed cell with its own reason."
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removed", help="eco_removed_cells.txt of the ECO's insert stage")
    parser.add_argument("output", help="the TOML file to write")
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

    lines = [
        "# written by flow/eco_frozen.py from the ECO's list of removed cells (make eco-frozen)",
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
