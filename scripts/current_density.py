#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import os
import re
import subprocess
import sys
from pathlib import Path

BUCKET_UM = 50.0

GEOMETRY_TCL = r"""
if {$::env(DEF) ne ""} {
  read_lef $::env(LEF)
  read_def $::env(DEF)
} else {
  read_db $::env(DATABASE)
}
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set out [open $::env(GEOMETRY) w]

proc shape {kind layer box} {
  upvar out out scale scale
  puts $out [join [list $kind [$layer getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$value * $scale}
  }]] "\t"]
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        shape wire [$sbox getTechLayer] $sbox
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      set cuts 0
      set cut ""
      set metals {}
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut [$layer getName]
        } else {
          lappend metals [$layer getName]
        }
      }
      puts $out [join [list via $cut {*}[lmap value [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] {
        expr {$value * $scale}
      }] $cuts {*}[lsort -unique $metals]] "\t"]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        shape wire [$box getTechLayer] $box
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      shape pin {*}$geometry
    }
  }
}
close $out
"""

ANALYSIS_TCL = r"""
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
if {$::env(SAIF) ne ""} {
  read_saif -scope hoverla_shp_tb/dut $::env(SAIF)
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $::env(VOLTS)
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
report_power
puts "POWER [lindex [sta::design_power [sta::cmd_scene]] 3]"
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net isSpecial]} {
    analyze_power_grid -net [$net getName] -enable_em -em_outfile $::env(OUT)/[$net getName].current.csv \
      -voltage_file $::env(OUT)/[$net getName].voltage.csv
  }
}
"""


class CannotRun(Exception):
    pass


def limits_from_lef(path):
    """Each layer's type and DC current limit: mA per um of width, or mA per cut."""
    text = Path(path).read_text()
    layers = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        if not kind:
            continue
        entry = {"type": kind.group(1), "limit": None}
        lines = [line.split("#")[0] for line in body.splitlines() if "DCCURRENTDENSITY" in line]
        if lines:
            match = re.fullmatch(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;\s*", lines[0])
            if len(lines) > 1 or not match:
                raise CannotRun(f"cannot read the DC current limit of {name} in {path}: {lines[0].strip()}")
            entry["limit"] = float(match.group(1))
        layers[name] = entry
    if not layers:
        raise CannotRun(f"no layers in {path}")
    return layers


def openroad(script, folder, environment):
    tcl = folder / script[0]
    tcl.write_text(script[1])
    log = folder / (tcl.stem + ".log")
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", os.environ.get("THREADS", "2"), str(tcl)]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=os.environ | environment,
                                timeout=3600)
    if result.returncode != 0:
        raise CannotRun(f"openroad stopped with exit code {result.returncode}, see {log}")
    return log


def read_geometry(path):
    """Grid wires and the supply pins of cells and macros, by layer and bucket, and the grid's vias by bucket."""
    shapes = {kind: collections.defaultdict(lambda: collections.defaultdict(list)) for kind in ("wire", "pin")}
    vias = collections.defaultdict(list)
    with open(path) as stream:
        for fields in csv.reader(stream, delimiter="\t"):
            if fields[0] in shapes and len(fields) == 6:
                box = tuple(map(float, fields[2:6]))
                for key in buckets(box):
                    shapes[fields[0]][fields[1]][key].append(box)
            elif fields[0] == "via" and len(fields) >= 7:
                box = tuple(map(float, fields[2:6]))
                entry = (box, fields[1], int(fields[6]), frozenset(fields[7:]))
                for key in buckets(box):
                    vias[key].append(entry)
            else:
                raise CannotRun(f"unreadable line in {path}: {fields}")
    return shapes["wire"], shapes["pin"], vias


def buckets(box):
    x0, y0, x1, y1 = (int(math.floor(value / BUCKET_UM)) for value in box)
    return [(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)]


def inside(point, box, slack=0.0015):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def bucket(point):
    return int(math.floor(point[0] / BUCKET_UM)), int(math.floor(point[1] / BUCKET_UM))


def wire_width(shapes, start, end):
    """The width across the current of the widest shape that holds the whole segment."""
    best = None
    for box in shapes.get(bucket(start), []):
        if not (inside(start, box) and inside(end, box)):
            continue
        if abs(start[1] - end[1]) < 1e-6 and abs(start[0] - end[0]) > 1e-6:
            width = box[3] - box[1]
        elif abs(start[0] - end[0]) < 1e-6 and abs(start[1] - end[1]) > 1e-6:
            width = box[2] - box[0]
        else:
            width = min(box[2] - box[0], box[3] - box[1])
        best = width if best is None else max(best, width)
    return best


def on_pin(shapes, start, end):
    return all(any(inside(point, box) for box in shapes.get(bucket(point), [])) for point in (start, end))


def via_cuts(vias, nodes, metals):
    """The via between two nodes, which the solver may have moved to the nearest node of a wire. Where several hold a
    node, the one with the fewest cuts is taken."""
    for point in nodes:
        found = [(cuts, cut) for box, cut, cuts, joined in vias.get(bucket(point), [])
                 if joined == metals and inside(point, box)]
        if found:
            cuts, cut = min(found)
            return cut, cuts
    return None, 0


def judge(files, geometry, layers):
    wires, pins, vias = read_geometry(geometry)
    worst = {}
    over = collections.Counter()
    rows = 0
    aside = 0
    for path in files:
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or [field.strip() for field in header[:7]] != [
                    "Node0 Layer", "Node0 X location", "Node0 Y location",
                    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
                raise CannotRun(f"{path} does not start with the header of analyze_power_grid's current file")
            for number, fields in enumerate(reader, start=2):
                where = f"{path}:{number}"
                try:
                    layer0, layer1 = fields[0], fields[3]
                    start = (float(fields[1]), float(fields[2]))
                    end = (float(fields[4]), float(fields[5]))
                    milliamps = abs(float(fields[6])) * 1e3
                except (IndexError, ValueError):
                    raise CannotRun(f"unreadable line {where}: {','.join(fields)}")
                if not all(math.isfinite(value) for value in (*start, *end, milliamps)):
                    raise CannotRun(f"unreadable line {where}: {','.join(fields)}")
                rows += 1
                if layer0 == layer1:
                    layer = layer0
                    if layers.get(layer, {}).get("type") != "ROUTING":
                        raise CannotRun(f"{layer} is no routing layer of the technology LEF ({where})")
                    if layers[layer]["limit"] is None:
                        raise CannotRun(f"{layer} has no DC current limit in the technology LEF ({where})")
                    width = wire_width(wires.get(layer, {}), start, end)
                    if not width and on_pin(pins.get(layer, {}), start, end):
                        aside += 1
                        continue
                    if not width:
                        raise CannotRun(f"no {layer} shape of the grid or of a supply pin holds the segment at {where}")
                    allowed = width * layers[layer]["limit"]
                    text = f"{milliamps:.4g} mA in {width:g} um of {layer} from {start} to {end}"
                else:
                    layer, cuts = via_cuts(vias, (start, end), frozenset((layer0, layer1)))
                    if not layer:
                        raise CannotRun(f"no via from {layer0} to {layer1} at {start} or {end} ({where})")
                    if layers.get(layer, {}).get("limit") is None:
                        raise CannotRun(f"{layer} has no DC current limit in the technology LEF ({where})")
                    allowed = cuts * layers[layer]["limit"]
                    text = f"{milliamps:.4g} mA in {cuts} cuts of {layer} at {start}"
                ratio = 100.0 * milliamps / allowed
                if ratio > 100.0:
                    over[layer] += 1
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, text, path)
    if rows == aside:
        raise CannotRun("the current files hold no segment of the grid")
    return worst, over, rows, aside


def main():
    parser = argparse.ArgumentParser(description="grid current against the technology's DC limits")
    parser.add_argument("currents", nargs="*", help="NET.current.csv files of analyze_power_grid")
    parser.add_argument("--database", help="the layout (.odb) that the currents belong to")
    parser.add_argument("--def", dest="def_file", help="or a DEF, read with the technology LEF")
    parser.add_argument("--lef", default=f"{os.environ.get('FLOW_HOME', '')}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--analyze", action="store_true",
                        help="estimate power on the database and run analyze_power_grid for every supply net")
    parser.add_argument("--saif", default="", help="with --analyze, activity from the bench in place of the default")
    parser.add_argument("--out", default="build/checks/current_density")
    arguments = parser.parse_args()

    try:
        folder = Path(arguments.out)
        folder.mkdir(parents=True, exist_ok=True)
        if bool(arguments.database) == bool(arguments.def_file):
            raise CannotRun("give the layout as --database or --def")
        for path in [arguments.lef, arguments.database or arguments.def_file, *filter(None, [arguments.saif])]:
            if not Path(path).is_file():
                raise CannotRun(f"cannot read {path}")
        layers = limits_from_lef(arguments.lef)

        files = [Path(path) for path in arguments.currents]
        if arguments.analyze:
            if files or not arguments.database:
                raise CannotRun("--analyze takes a --database and no current files")
            for old in folder.glob("*.current.csv"):
                old.unlink()
            platform = f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/lib"
            sram = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
            log = openroad(("analysis.tcl", ANALYSIS_TCL), folder, {
                "DATABASE": arguments.database, "OUT": str(folder), "VOLTS": "1.2", "SAIF": arguments.saif,
                "SDC": os.environ.get("SDC", "constraints/hoverla_shp_func.sdc"),
                "LIBERTY": f"{platform}/sg13g2_stdcell_typ_1p20V_25C.lib "
                           f"{sram}/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"})
            files = sorted(folder.glob("*.current.csv"))
            power = re.findall(r"^POWER (\S+)$", log.read_text(), re.M)
            if not power or not files:
                raise CannotRun(f"analyze_power_grid gave no currents, see {log}")
            activity = f"activity from {arguments.saif}" if arguments.saif else "the default activity"
            print(f"currents from analyze_power_grid at {float(power[0]) * 1e3:.1f} mW, the typical corner with {activity}")
        if not files:
            raise CannotRun("no current files given")
        for path in files:
            if not path.is_file():
                raise CannotRun(f"cannot read {path}")

        geometry = folder / "geometry.tsv"
        geometry.unlink(missing_ok=True)
        openroad(("geometry.tcl", GEOMETRY_TCL), folder, {
            "DATABASE": arguments.database or "", "DEF": arguments.def_file or "", "LEF": arguments.lef,
            "GEOMETRY": str(geometry)})
        if not geometry.is_file():
            raise CannotRun("openroad wrote no geometry")
        worst, over, rows, aside = judge(files, geometry, layers)
    except (CannotRun, OSError, subprocess.TimeoutExpired) as problem:
        print(f"FAIL current_density: {problem}")
        return 1

    print(f"{rows} segments and vias in {len(files)} files, {aside} of them inside the supply pins of cells and macros, "
          "which are not judged")
    for layer in sorted(worst, key=lambda name: list(layers).index(name)):
        ratio, text, path = worst[layer]
        print(f"{layer}: worst {ratio:.1f}% of the limit, {text} ({path.name})")
        print(f"FIGURE current_density_{layer}_pct {ratio:.2f}")
    highest = max(worst.values(), key=lambda entry: entry[0])
    print(f"FIGURE current_density_pct {highest[0]:.2f}")
    if over:
        listed = ", ".join(f"{count} on {layer}" for layer, count in sorted(over.items()))
        print(f"FAIL current_density: over the DC limit ({listed}), worst {highest[0]:.1f}%: {highest[1]}")
        return 1
    print("PASS current_density")
    return 0


if __name__ == "__main__":
    sys.exit(main())
