#!/usr/bin/env python3
import pathlib
import re
import sys

GROUPS = {
    "clock": "clock network",
    "sequential": "registers",
    "combinational": "combinational logic",
}
WINDOWS = {"sustained": "sustained (test=sensor)", "idle": "idle (test=idle)"}


def fail(reason):
    sys.exit(f"FAIL handoff_power: {reason}")


def read_groups(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    groups = {}
    for name in ("sequential", "combinational", "clock", "macro", "pad", "total"):
        match = re.search(rf"^POWER group_{name} (\S+) (\S+) (\S+) (\S+)$", text, re.M)
        if not match:
            fail(f"no {name} group in {path}")
        groups[name] = [float(value) * 1e3 for value in match.groups()]
    notes = re.findall(r"^NOTE (.*)$", text, re.M)
    return groups, notes


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_power.py IDLE_POWER_OUT REPORT")
    folder = pathlib.Path(sys.argv[1])
    report = pathlib.Path(sys.argv[2])
    windows = {name: read_groups(folder / f"{name}.power.log") for name in WINDOWS}
    breakdown = folder / "breakdown.txt"
    if not breakdown.is_file():
        fail(f"{breakdown} is missing")

    lines = [
        "hoverla_shp power, typical corner (1.20 V, 25 C), pix_clk 125 MHz, cfg_clk 62.5 MHz",
        "activity of each window from the testbench on the final netlist, parasitics from hoverla_shp_typ.spef",
        "",
    ]
    for window, title in WINDOWS.items():
        groups, notes = windows[window]
        lines.append(f"{title}, mW       internal   switching    leakage      total")
        cells = [0.0, 0.0, 0.0, 0.0]
        for name, label in GROUPS.items():
            values = groups[name]
            cells = [total + value for total, value in zip(cells, values)]
            lines.append(f"  {label:28}" + "".join(f"{value:11.4f}" for value in values))
        lines.append(f"  {'standard cells':28}" + "".join(f"{value:11.4f}" for value in cells))
        lines.append(f"  {'SRAM macros (4)':28}" + "".join(f"{value:11.4f}" for value in groups["macro"]))
        total = groups["total"][3]
        if abs(cells[3] + groups["macro"][3] + groups["pad"][3] - total) > 1e-4 * max(total, 1e-9):
            fail(f"the groups of the {window} window do not add up to its total")
        lines.extend(f"  note: {note}" for note in notes)
        lines.append("")

    idle = sum(windows["idle"][0][name][3] for name in GROUPS)
    full = sum(windows["sustained"][0][name][3] for name in GROUPS)
    lines.append(f"idle to full load, standard cells: {100 * idle / full:.2f}% (limit 15%)")
    lines.append("")
    lines.append("The SRAM line comes from the macros' own Liberty model at typical: internal energy on the clock, input")
    lines.append("and output pins by operation (read, write, deselected), and leakage of 396 nW each. The array's")
    lines.append("power beyond that model is not known here. The line is not part of the ratio.")
    lines.append("")
    lines.append(breakdown.read_text().rstrip())
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
