#!/usr/bin/env python3
import argparse
import bisect
import concurrent.futures
import json
import math
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
import time
import traceback
import xml.etree.ElementTree

DESIGN = "hoverla_shp"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
DIODE = "sg13g2_antennanp"
TIMING_TOLERANCE = 5.0
CAPACITANCE_TOLERANCE = 0.001
CAPACITANCE_ROUNDING = 0.0001
CHECKS = ("gds", "plan", "timing", "parasitics")
HERE = pathlib.Path(__file__).resolve().parent


class ViewError(Exception):
    pass


failures = []
kept = []


def fail(message):
    failures.append(message)


def require(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ViewError(f"{path} is missing or empty")
    return path


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def where(log):
    return f" (log {log})" if kept else ""


def run_tool(command, log, timeout, env=None):
    if shutil.which(command[0]) is None:
        raise ViewError(f"{command[0]} is not installed")
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        raise ViewError(f"{pathlib.Path(command[0]).name} did not finish within {timeout:g} s")
    pathlib.Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        last = (result.stdout + result.stderr).strip().splitlines()[-1:] or [""]
        raise ViewError(f"{pathlib.Path(command[0]).name} exited with {result.returncode}: {last[0]}{where(log)}")
    return result.stdout, time.monotonic() - started


# lef

def read_lef(path):
    number = r"(-?[0-9.]+(?:[eE][-+]?\d+)?)"
    rectangle = rf"RECT +{number} +{number} +{number} +{number} ;"
    lef = {"pins": {}, "pin_order": [], "units": None, "macro": None, "size": None, "origin": (0.0, 0.0)}
    context = []
    pin = None
    layer = None
    for line_number, raw in enumerate(require(path).read_text().splitlines(), 1):
        line = raw.strip()
        place = f"{path}:{line_number}"
        scope = context[-1] if context else ""
        if not line:
            continue
        if re.fullmatch(r"(VERSION \S+|BUSBITCHARS \"\S+\"|DIVIDERCHAR \"\S+\") ;", line):
            continue
        if line == "UNITS":
            context.append("UNITS")
        elif line == "END UNITS" and scope == "UNITS":
            context.pop()
        elif match := re.fullmatch(r"DATABASE MICRONS (\d+) ;", line):
            lef["units"] = int(match[1])
        elif match := re.fullmatch(r"MACRO (\S+)", line):
            if lef["macro"]:
                raise ViewError(f"{place}: a second macro {match[1]}")
            lef["macro"] = match[1]
            context.append("MACRO")
        elif re.fullmatch(r"FOREIGN \S+ 0 0 ;|CLASS BLOCK ;|SYMMETRY [XY R90 ]+;", line):
            continue
        elif match := re.fullmatch(rf"ORIGIN {number} {number} ;", line):
            lef["origin"] = (float(match[1]), float(match[2]))
        elif match := re.fullmatch(rf"SIZE {number} BY {number} ;", line):
            lef["size"] = (float(match[1]), float(match[2]))
        elif (match := re.fullmatch(r"PIN (\S+)", line)) and context == ["MACRO"]:
            name = match[1]
            pin = {"direction": None, "use": "SIGNAL", "gate_area": 0.0, "diff_area": 0.0, "rects": []}
            lef["pin_order"].append(name)
            lef["pins"].setdefault(name, pin)
            context.append("PIN")
        elif (match := re.fullmatch(r"DIRECTION (INPUT|OUTPUT|INOUT) ;", line)) and scope == "PIN":
            pin["direction"] = match[1]
        elif (match := re.fullmatch(r"USE (SIGNAL|CLOCK|POWER|GROUND) ;", line)) and scope == "PIN":
            pin["use"] = match[1]
        elif re.fullmatch(r"SHAPE \S+ ;|ANTENNAMODEL OXIDE1 ;", line) and scope == "PIN":
            continue
        elif (match := re.fullmatch(rf"ANTENNA(GATE|DIFF)AREA {number}(?: LAYER \S+)? ;", line)) and scope == "PIN":
            pin["gate_area" if match[1] == "GATE" else "diff_area"] += float(match[2])
        elif line == "PORT" and scope == "PIN":
            context.append("PORT")
        elif line == "OBS" and context == ["MACRO"]:
            context.append("OBS")
        elif (match := re.fullmatch(r"LAYER (\S+) ;", line)) and scope in ("PORT", "OBS"):
            layer = match[1]
        elif (match := re.fullmatch(rectangle, line)) and scope in ("PORT", "OBS"):
            if scope == "PORT":
                if layer is None:
                    raise ViewError(f"{place}: a rectangle before its layer")
                corners = [round(float(value) * lef["units"]) for value in match.groups()]
                pin["rects"].append((layer, tuple(corners)))
        elif line == "END" and scope in ("PORT", "OBS"):
            context.pop()
            layer = None
        elif line == f"END {lef['pin_order'][-1] if lef['pin_order'] else ''}" and scope == "PIN":
            context.pop()
        elif line == f"END {lef['macro']}" and context == ["MACRO"]:
            context.pop()
        elif line == "END LIBRARY" and not context:
            context.append("DONE")
        else:
            raise ViewError(f"{place}: unparsed line: {line}")
    if context != ["DONE"] or lef["units"] is None or lef["size"] is None:
        raise ViewError(f"{path}: incomplete (no END LIBRARY, UNITS or SIZE)")
    return lef


def read_diode_area(path):
    text = require(path).read_text()
    match = re.search(rf"MACRO {DIODE}\b.*?PIN A\b.*?ANTENNADIFFAREA ([0-9.]+)", text, re.S)
    if not match:
        raise ViewError(f"{path} gives no ANTENNADIFFAREA for {DIODE}")
    return float(match[1])


# gds

def gds_layers(lyp):
    layers = {}
    for entry in xml.etree.ElementTree.parse(require(lyp)).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if match and "." in name:
            layers[name] = (int(match[1]), int(match[2]))
    for name in ("prBoundary.boundary", "Metal2.pin", "Metal2.drawing", "Metal2.text"):
        if name not in layers:
            raise ViewError(f"{lyp} has no layer {name}")
    return layers


def dump_gds(gds, spec):
    # runs under the KLayout Python
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    top = tops[0]
    found = {"dbu": layout.dbu, "tops": [cell.name for cell in tops], "layers": {}, "uncovered": {}}
    for name, (number, datatype) in spec["layers"].items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = {"boxes": [], "texts": [], "others": 0}
        for shape in top.shapes(index).each():
            if shape.is_text():
                shapes["texts"].append([shape.text_string, shape.text_pos.x, shape.text_pos.y])
            elif shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                box = shape.box if shape.is_box() else shape.polygon.bbox()
                properties = shape.properties()
                label = str(next(iter(properties.values()))) if properties else ""
                shapes["boxes"].append([box.left, box.bottom, box.right, box.top, label])
            else:
                shapes["others"] += 1
        if shapes["boxes"] or shapes["texts"] or shapes["others"]:
            found["layers"][name] = shapes
    for pin, drawing in spec["cover"]:
        pin_index = layout.find_layer(*spec["layers"][pin])
        drawing_index = layout.find_layer(*spec["layers"][drawing])
        if pin_index is None:
            continue
        pins = klayout.db.Region(top.shapes(pin_index))
        drawn = klayout.db.Region(top.shapes(drawing_index)) if drawing_index is not None else klayout.db.Region()
        found["uncovered"][pin] = (pins - drawn).count()
    json.dump(found, sys.stdout)


def check_gds(lef, gds, lyp, python_exe, work, timeout, report):
    layers = gds_layers(lyp)
    pin_layers = sorted({layer for pin in lef["pins"].values() for layer, _ in pin["rects"]})
    spec_layers = {name: layers[name] for name in layers
                   if name.endswith((".pin", ".text", ".label")) or name == "prBoundary.boundary"}
    cover = []
    for metal in pin_layers:
        for purpose in ("pin", "drawing", "text"):
            if f"{metal}.{purpose}" not in layers:
                raise ViewError(f"{lyp} has no layer {metal}.{purpose}")
        spec_layers[f"{metal}.drawing"] = layers[f"{metal}.drawing"]
        cover.append((f"{metal}.pin", f"{metal}.drawing"))
    spec = work / "gds_spec.json"
    spec.write_text(json.dumps({"layers": spec_layers, "cover": cover}))
    output, seconds = run_tool([python_exe, str(pathlib.Path(__file__).resolve()), "--dump-gds", str(require(gds)),
                                str(spec)], work / "gds.log", timeout)
    try:
        found = json.loads(output)
    except json.JSONDecodeError:
        raise ViewError(f"the GDS dump could not be read{where(work / 'gds.log')}")

    if found["tops"] != [lef["macro"]]:
        fail(f"GDS top cells {found['tops']}, the LEF macro is {lef['macro']}")
    scale = lef["units"] * found["dbu"]
    if abs(scale - round(scale)) > 1e-9 or round(scale) < 1:
        raise ViewError(f"GDS unit {found['dbu']} um does not convert to the LEF's {lef['units']} per um")
    scale = round(scale)
    shapes = found["layers"]

    # outline
    boundary = shapes.get("prBoundary.boundary", {"boxes": [], "texts": [], "others": 0})
    width, height = (round(value * lef["units"]) for value in lef["size"])
    left, bottom = (round(-value * lef["units"]) for value in lef["origin"])
    outline = [tuple(value * scale for value in box[:4]) for box in boundary["boxes"]]
    if outline != [(left, bottom, left + width, bottom + height)] or boundary["others"]:
        fail(f"GDS outline {', '.join(um(box, lef) for box in outline) or 'missing'} on "
             f"{named(layers, 'prBoundary.boundary')}, "
             f"LEF SIZE {lef['size'][0]:g} BY {lef['size'][1]:g}")

    # pin shapes
    owners = {}
    for name, pin in lef["pins"].items():
        for rect in pin["rects"]:
            owners.setdefault(rect, set()).add(name)
    gds_rects = {}
    for layer_name, content in shapes.items():
        if not layer_name.endswith(".pin"):
            continue
        metal = layer_name[:-4]
        if content["others"]:
            fail(f"{content['others']} pin shapes on {named(layers, layer_name)} are not rectangles")
        for *corners, label in content["boxes"]:
            rect = (metal, tuple(value * scale for value in corners))
            gds_rects.setdefault(rect, set()).add(label)
            if rect not in owners:
                fail(f"GDS pin shape {um(rect[1], lef)} on {named(layers, layer_name)}"
                     f"{' of ' + label if label else ''} is not in the LEF")
            elif label and label not in owners[rect]:
                fail(f"GDS pin shape {um(rect[1], lef)} on {layer_name} belongs to {label}, "
                     f"the LEF gives it to {', '.join(sorted(owners[rect]))}")
    for name, pin in lef["pins"].items():
        for rect in pin["rects"]:
            if rect not in gds_rects:
                fail(f"{name}: LEF rectangle {um(rect[1], lef)} on {rect[0]} has no pin shape in the GDS")
    uncovered = {layer: count for layer, count in found["uncovered"].items() if count}
    for layer, count in uncovered.items():
        fail(f"{count} pin shapes on {layer} are not drawn on {layer[:-4]}.drawing")

    # labels
    labelled = set()
    for layer_name, content in shapes.items():
        if not layer_name.endswith((".text", ".label", ".pin")):
            continue
        metal = layer_name.rsplit(".", 1)[0]
        for text, x, y in content["texts"]:
            x, y = x * scale, y * scale
            pin = lef["pins"].get(text)
            inside = pin and any(layer == metal and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                                 for layer, rect in pin["rects"])
            if not pin:
                fail(f"GDS label {text} on {named(layers, layer_name)} names no LEF pin")
            elif not inside:
                fail(f"GDS label {text} on {layer_name} at ({x / lef['units']:g}, {y / lef['units']:g}) "
                     f"lies on no {metal} shape of its LEF pin")
            else:
                labelled.add(text)
    for name in lef["pins"]:
        if name not in labelled:
            fail(f"{name}: no label of its name on a LEF pin shape in the GDS")

    # what the GDS holds
    rows = []
    for layer_name in sorted(shapes):
        if layer_name.endswith(".drawing") or layer_name == "prBoundary.boundary":
            continue
        content = shapes[layer_name]
        number, datatype = layers[layer_name]
        count = len(content["boxes"]) + content["others"]
        rows.append([layer_name, f"{number}/{datatype}", count, len(content["texts"])])
    report.append(f"GDS top cell {lef['macro']}, pin and label layers (read in {seconds:.0f} s)\n\n"
                  + table(["layer", "GDS", "shapes", "labels"], rows))
    if not uncovered:
        drawn = ", ".join(f"{layer[:-4]}.drawing" for layer in found["uncovered"])
        report.append(f"Every pin shape is also drawn on {drawn}.")


def named(layers, name):
    return f"{name} {layers[name][0]}/{layers[name][1]}"


def um(rect, lef):
    return "(" + " ".join(f"{value / lef['units']:g}" for value in rect) + ")"


def check_antenna(lef, ports, diode_area, report):
    missing = []
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in ports:
            raise ViewError(f"LEF pin {name} is no port of the database")
        gates = ports[name]["gates"]
        if (gates > 0) != (pin["gate_area"] > 0):
            fail(f"{name}: ANTENNAGATEAREA {pin['gate_area']:g} um2, and the database has {gates} gate pins on its net")
        if pin["direction"] == "INPUT" and gates > 0 and pin["diff_area"] < diode_area:
            missing.append(name)
    if missing:
        fail(f"{len(missing)} input pins reach a gate with an ANTENNADIFFAREA below one {DIODE} "
             f"({diode_area} um2): {', '.join(sorted(missing)[:6])}{' ...' if len(missing) > 6 else ''}")
    inputs = [name for name, pin in lef["pins"].items()
              if pin["direction"] == "INPUT" and ports.get(name, {}).get("gates")]
    report.append(f"Antenna figures: {len(inputs)} input pins reach a gate, {len(inputs) - len(missing)} of them "
                  f"with a diode's diffusion area.")


# netlist and pin plan

def read_netlist_ports(path):
    text = require(path).read_text()
    module = re.search(rf"\bmodule\s+{DESIGN}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ViewError(f"{path} has no module {DESIGN}")
    listed = [name.strip() for name in module[1].split(",")]
    ports = {}
    for statement in module[2].split(";"):
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*", statement)
        if not match:
            if re.match(r"\s*(input|output|inout)\b", statement):
                raise ViewError(f"{path}: unparsed port declaration: {statement.strip()}")
            continue
        direction, high, low, name = match.groups()
        if name not in listed:
            raise ViewError(f"{path}: {name} is declared but not in the port list")
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    declared = {name.split("[")[0] for name in ports}
    if set(listed) != declared:
        raise ViewError(f"{path}: ports without declaration: {sorted(set(listed) - declared)}")
    return ports


def check_plan(lef, netlist_ports, facts, report):
    earlier = len(failures)
    die = facts["die"]
    if not die:
        raise ViewError("the plan session gave no die area")
    left, bottom, right, top = (round(value * lef["units"]) for value in die)
    if (right - left, top - bottom) != tuple(round(value * lef["units"]) for value in lef["size"]):
        fail(f"database die {die}, LEF SIZE {lef['size']}")
    plan = {}
    for name, layer, x, y in facts["plan"]:
        if name in plan:
            fail(f"{name} is placed twice by the pin plan")
        plan[name] = (layer, round(x * lef["units"]), round(y * lef["units"]))

    def edge_of(x_low, y_low, x_high, y_high):
        edges = [edge for edge, touches in (("west", x_low == left), ("east", x_high == right),
                                            ("south", y_low == bottom), ("north", y_high == top)) if touches]
        return edges[0] if len(edges) == 1 else "+".join(edges) or "inside"

    counts = {name: lef["pin_order"].count(name) for name in set(lef["pin_order"])}
    for name in netlist_ports:
        if counts.get(name, 0) != 1:
            fail(f"netlist port {name} has {counts.get(name, 0)} LEF pins")
    for name, pin in lef["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and name not in netlist_ports:
            fail(f"LEF pin {name} is no port of the netlist")

    groups = {}
    for name in netlist_ports:
        pin = lef["pins"].get(name)
        if not pin:
            continue
        if len(pin["rects"]) != 1:
            fail(f"{name} has {len(pin['rects'])} LEF rectangles")
            continue
        layer, rect = pin["rects"][0]
        edge = edge_of(*rect)
        along = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
        groups.setdefault((edge, layer), []).append(along / lef["units"])
        if name not in plan:
            fail(f"{name} is not placed by the pin plan")
            continue
        planned_layer, x, y = plan[name]
        planned_edge = edge_of(x, y, x, y)
        planned_along = y if planned_edge in ("west", "east") else x
        if (edge, layer) != (planned_edge, planned_layer):
            fail(f"{name}: LEF pin on the {edge} edge in {layer}, "
                 f"the plan has the {planned_edge} edge in {planned_layer}")
        elif abs(along - planned_along) > 0:
            fail(f"{name}: LEF pin at {along / lef['units']:g} um along the {edge} edge, the plan has "
                 f"{planned_along / lef['units']:g} um")
    for name in plan:
        if name not in netlist_ports:
            fail(f"the pin plan places {name}, which is no port of the netlist")

    rows = [[edge, layer, len(values), f"{min(values):.2f}", f"{max(values):.2f}"]
            for (edge, layer), values in sorted(groups.items())]
    report.append("Pins against the pin plan (positions in um along the edge, from the south or west corner)\n\n"
                  + table(["edge", "layer", "ports", "first", "last"], rows))
    if len(failures) == earlier:
        report.append(f"Every one of the {len(netlist_ports)} netlist ports has one LEF pin, on the edge and layer "
                      f"and at the position that the pin plan gives it.")


# liberty

def liberty_tokens(text, path):
    pattern = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([A-Za-z0-9_.+\-\[\]!]+)|([(){}:;,])', re.S)
    position = 0
    tokens = []
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}:{line}: unparsed text: {text[position:position + 30]!r}")
        if match[1] is not None:
            tokens.append(("string", match[1]))
        elif match[2] is not None:
            tokens.append(("word", match[2]))
        elif match[3] is not None:
            tokens.append((match[3], match[3]))
        position = match.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(require(path).read_text(), path)
    position = 0

    def take(kind=None):
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: ends inside a group")
        token = tokens[position]
        if kind and token[0] != kind:
            raise ViewError(f"{path}: expected {kind!r} at {token[1]!r} (token {position})")
        position += 1
        return token

    def group_body():
        body = []
        while tokens[position][0] != "}":
            name = take("word")[1]
            if tokens[position][0] == ":":
                take(":")
                value = take()[1]
                if position < len(tokens) and tokens[position][0] == ";":
                    take(";")
                body.append((name, value, None))
                continue
            take("(")
            arguments = []
            while tokens[position][0] != ")":
                kind, value = take()
                if kind != ",":
                    arguments.append(value)
            take(")")
            if tokens[position][0] == "{":
                take("{")
                inner = group_body()
                take("}")
                body.append((name, arguments, inner))
            else:
                if tokens[position][0] == ";":
                    take(";")
                body.append((name, arguments, None))
        return body

    name = take("word")[1]
    take("(")
    take()
    take(")")
    take("{")
    body = group_body()
    take("}")
    if name != "library" or position != len(tokens):
        raise ViewError(f"{path}: not one library group")
    return body


def liberty_model(path):
    library = read_liberty(path)
    cells = [item for item in library if item[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != [DESIGN]:
        raise ViewError(f"{path}: expected one cell {DESIGN}")
    model = {"constraints": {}, "outputs": {}, "latency": {}, "capacitance": {}}
    kinds = {"setup_rising": ("setup", "rise"), "hold_rising": ("hold", "rise"),
             "setup_falling": ("setup", "fall"), "hold_falling": ("hold", "fall"),
             "recovery_rising": ("setup", "rise"), "removal_rising": ("hold", "rise"),
             "recovery_falling": ("setup", "fall"), "removal_falling": ("hold", "fall")}

    def values(group):
        found = {}
        for name, _, inner in group:
            if inner is None:
                continue
            attributes = {key: value for key, value, sub in inner if sub is None}
            numbers = [[float(value) for value in attributes[key][0].split(",")] for key in ("index_1", "values")
                       if key in attributes]
            found[name] = numbers
        return found

    def pins(body):
        for name, arguments, inner in body:
            if name == "pin" and inner is not None:
                yield arguments[0], inner
            elif name == "bus" and inner is not None:
                yield from pins(inner)

    for pin, body in pins(cells[0][2]):
        attributes = {key: value for key, value, inner in body if inner is None}
        if "capacitance" in attributes:
            model["capacitance"][pin] = float(attributes["capacitance"])
        for name, arguments, inner in body:
            if name != "timing" or inner is None:
                continue
            timing = {key: value for key, value, sub in inner if sub is None}
            kind = timing.get("timing_type")
            tables = values(inner)
            if kind in kinds:
                check, edge = kinds[kind]
                for transition in ("rise", "fall"):
                    if f"{transition}_constraint" in tables:
                        key = (pin, transition, check, timing["related_pin"], edge)
                        model["constraints"][key] = tables[f"{transition}_constraint"][-1][0]
            elif kind == "rising_edge":
                for transition in ("rise", "fall"):
                    if f"cell_{transition}" not in tables or len(tables[f"cell_{transition}"]) != 2:
                        raise ViewError(f"{path}: {pin} has no cell_{transition} table against load")
                    model["outputs"][(pin, transition, timing["related_pin"])] = tables[f"cell_{transition}"]
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for transition in ("rise", "fall"):
                    model["latency"][(pin, transition, kind[:3])] = tables[f"cell_{transition}"][-1][0]
            else:
                raise ViewError(f"{path}: {pin} has a timing group of type {kind}, which this check does not know")
    return model


def interpolate(index, values, load):
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


# constraints

def sdc_groups(path, ports):
    text = require(path).read_text()
    groups = {}
    for name, patterns in re.findall(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M):
        matched = []
        for pattern in patterns.split():
            expression = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))
            found = [port for port in ports if expression.fullmatch(port)]
            if not found:
                raise ViewError(f"{path}: {pattern} in {name} matches no port")
            matched += found
        groups[name.replace("_", " ")] = matched
    clocks = re.findall(r"^create_clock .*\[get_ports \{?(\w+)\}?\]", text, re.M)
    if not groups or not clocks:
        raise ViewError(f"{path}: no port groups or clocks")
    grouped = {port for members in groups.values() for port in members} | set(clocks)
    for direction in ("input", "output"):
        rest = [port for port, kind in ports.items() if kind == direction and port not in grouped]
        if rest:
            label = "resets" if all("rst" in port for port in rest) else f"other {direction}s"
            groups[label] = rest
    return groups, clocks


def timing_sdc(handoff_sdc, work):
    # The model's arcs start and end at the ports, so the port budgets are replaced by zero delays on the same clocks.
    # The reference pins go with them, because OpenSTA can't replace an input delay that has one.
    lines = []
    delays = []
    uncertainty = {}
    loads = {}
    for line in require(handoff_sdc).read_text().splitlines():
        if match := re.match(r"set_(input|output)_delay .*?(-clock \[get_clocks \{\S+\}\](?: -clock_fall)?).*?"
                             r"(\[get_ports \{\S+\}\])$", line):
            delays.append(f"set_{match[1]}_delay 0 {match[2]} -add_delay {match[3]}")
        elif line.startswith(("set_input_delay", "set_output_delay")):
            raise ViewError(f"{handoff_sdc}: unparsed line: {line}")
        elif line.startswith("set_driving_cell"):
            # the model is written without the assumed drivers
            continue
        else:
            lines.append(line)
            if match := re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line):
                uncertainty[(match[3], match[1])] = float(match[2])
            if match := re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$", line):
                loads[match[2]] = float(match[1])
    path = work / "timing.sdc"
    path.write_text("\n".join(lines + sorted(set(delays))) + "\n")
    return path, {"uncertainty": uncertainty, "loads": loads}


# sessions

def parse_session(output, corner):
    facts = {"die": None, "plan": [], "ports": {}, "signoff_input": {}, "input": {}, "output": {},
             "nominal_output": {}, "latency": {}, "nets": {}, "done": False}
    for line in output.splitlines():
        if not line.startswith("view "):
            continue
        kind, *fields = line.split()[1:]
        try:
            if kind in ("signoff_input", "input"):
                port, transition, check, clock, edge, value = fields
                key = (port, transition, check, clock, edge)
                facts[kind][key] = max(facts[kind].get(key, -math.inf), float(value))
            elif kind in ("output", "nominal_output"):
                port, transition, side, clock, value = fields
                facts[kind][(port, transition, side, clock)] = float(value)
            elif kind == "net":
                name, capacitance = fields
                facts["nets"][name] = float(capacitance)
            elif kind == "latency":
                clock, transition, side, value = fields
                facts["latency"][(clock, transition, side)] = float(value)
            elif kind == "plan":
                name, layer, x, y = fields
                facts["plan"].append((name, layer, float(x), float(y)))
            elif kind == "port":
                name, direction, signal, gates, diodes = fields
                facts["ports"][name] = {"direction": direction, "signal": signal, "gates": int(gates),
                                        "diodes": int(diodes)}
            elif kind == "die":
                facts["die"] = [float(value) for value in fields]
            elif kind == "corner":
                if fields != [corner]:
                    raise ValueError
            elif kind == "done" and not fields:
                facts["done"] = True
            elif kind == "error":
                raise ViewError(f"{corner} session: {' '.join(fields)}")
            else:
                raise ValueError
        except ValueError:
            raise ViewError(f"{corner} session: unparsed line: {line}")
    if not facts["done"]:
        raise ViewError(f"{corner} session stopped before its end")
    return facts


def session(corner, arguments, work, plan, timing):
    env = dict(os.environ, CORNER=corner, DATABASE=str(require(arguments.database)), DIODE=DIODE,
               LIBERTY=" ".join(str(require(path)) for path in getattr(arguments, f"{corner}_liberty")))
    if plan:
        env["PLAN"] = str(require(arguments.pins))
    if timing:
        env["SPEF"] = str(require(arguments.handoff / f"{DESIGN}_{corner}.spef"))
        env["SDC"] = str(timing)
    log = work / f"{corner}_session.log"
    output, seconds = run_tool([arguments.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit",
                                str(HERE / "check_views.tcl")], log, arguments.timeout, env)
    for line in output.splitlines():
        if re.match(r"\[ERROR|Error:", line):
            raise ViewError(f"{corner} session: {line}{where(log)}")
        if line.startswith("[WARNING"):
            fail(f"{corner} session: {line}")
    return parse_session(output, corner), seconds


def check_timing(corner, facts, model, ports, groups, clocks, environment, rows, model_rows):
    differing = {}
    unmatched = {}
    compared = []

    def compare(figure, label, lib, sta):
        compared.append((abs(lib - sta), figure, label))
        if abs(lib - sta) * 1000 > TIMING_TOLERANCE:
            differing.setdefault(figure, []).append((abs(lib - sta), label, lib, sta))

    def missing(figure, label, reason):
        unmatched.setdefault((figure, reason), []).append(label)

    # setup and hold at the inputs
    constraints = model["constraints"]
    measured = facts["input"]
    for key in sorted(set(constraints) | set(measured)):
        port, transition, check, clock, edge = key
        label = f"{port} ({transition} to {clock} {edge})"
        if key not in constraints:
            missing(check, label, "the Liberty model has no arc")
        elif key not in measured:
            missing(check, label, "STA finds no such path")
        else:
            compare(check, label, constraints[key], measured[key])

    # pin capacitance
    # An output pin states the block's own share of its net, the wire and pins inside, and a parent adds its loads
    # to it. The SDC's load on the port is therefore taken off the net's total.
    pins = 0
    wrong = []
    for pin, capacitance in sorted(model["capacitance"].items()):
        if pin not in ports:
            continue
        if pin not in facts["nets"]:
            missing("pin capacitance", pin, "STA finds no net")
            continue
        inside = facts["nets"][pin] - environment["loads"].get(pin, 0.0)
        pins += 1
        if abs(capacitance - inside) > CAPACITANCE_ROUNDING:
            wrong.append((abs(capacitance - inside), pin, capacitance, inside))
    if wrong:
        _, pin, capacitance, inside = max(wrong)
        fail(f"{corner} pin capacitance differs by over {CAPACITANCE_ROUNDING * 1000:g} fF on {len(wrong)} of {pins} "
             f"pins, the worst is {pin} with Liberty {capacitance:.4f} pF, STA {inside:.4f} pF")

    # clock to output
    # The table's index is the whole capacitance of the port net, which a parent gets by adding its loads to the
    # pin capacitance checked above.
    outputs = model["outputs"]
    side = "max" if corner == "slow" else "min"
    delays = {}
    for (port, transition, clock), (index, values) in sorted(outputs.items()):
        key = (port, transition, side, clock)
        label = f"{port} ({transition} from {clock})"
        if key not in facts["nominal_output"] or port not in facts["nets"]:
            missing("clock to output", label, "STA finds no such path")
            continue
        sta = facts["nominal_output"][key]
        lib = interpolate(index, values, facts["nets"][port])
        compare("clock to output", label, lib, sta)
        delays[(port, transition, clock)] = (lib, sta, facts["output"][key])
    for port, transition, _, clock in sorted(facts["nominal_output"]):
        if (port, transition, clock) not in outputs:
            missing("clock to output", f"{port} ({transition} from {clock})", "the Liberty model has no arc")

    # clock latency
    for key, lib in sorted(model["latency"].items()):
        port, transition, kind = key
        label = f"{port} {kind} ({transition})"
        if key not in facts["latency"]:
            missing("clock latency", label, "STA finds no register clock pin")
        else:
            compare("clock latency", label, lib, facts["latency"][key])

    for figure, found in differing.items():
        found.sort(reverse=True)
        _, label, lib, sta = found[0]
        total = sum(1 for entry in compared if entry[1] == figure)
        fail(f"{corner} {figure} differs by over {TIMING_TOLERANCE:g} ps on {len(found)} of {total} arcs, the worst is "
             f"{label} with Liberty {lib:.5f} ns, STA {sta:.5f} ns, difference {(lib - sta) * 1000:.1f} ps")
    for (figure, reason), labels in unmatched.items():
        fail(f"{corner} {figure}: {reason} ({len(labels)} in all, e.g. {', '.join(labels[:3])})")
    if not compared:
        raise ViewError(f"{corner}: no timing arc could be compared")

    # tables by group
    for group, members in groups.items():
        for check in ("setup", "hold"):
            keys = [key for key in constraints if key[0] in members and key[2] == check and key in measured]
            if keys:
                lib = max(constraints[key] for key in keys)
                sta = max(measured[key] for key in keys)
                rows.append([group, corner, check, f"{lib:.3f}", f"{sta:.3f}", f"{(lib - sta) * 1000:.1f}"])
                signoff = max(facts["signoff_input"].get(key, -math.inf)
                              + environment["uncertainty"].get((key[3], check), 0.0) for key in keys)
                model_rows.append([group, corner, check, f"{lib:.3f}", f"{signoff:.3f}",
                                   f"{(signoff - lib) * 1000:.0f}"])
        chosen = [value for key, value in delays.items() if key[0] in members]
        if chosen:
            pick = max if corner == "slow" else min
            lib = pick(value[0] for value in chosen)
            sta = pick(value[1] for value in chosen)
            signoff = pick(value[2] for value in chosen)
            figure = f"clock to output, {side}"
            rows.append([group, corner, figure, f"{lib:.3f}", f"{sta:.3f}", f"{(lib - sta) * 1000:.1f}"])
            model_rows.append([group, corner, figure, f"{lib:.3f}", f"{signoff:.3f}", f"{(signoff - lib) * 1000:.0f}"])
    for clock in clocks:
        for kind in ("min", "max"):
            values = [(model["latency"][key], facts["latency"].get(key, math.nan))
                      for key in model["latency"] if key[0] == clock and key[2] == kind]
            if values:
                pick = max if kind == "max" else min
                lib = pick(value[0] for value in values)
                sta = pick(value[1] for value in values)
                rows.append([clock, corner, f"clock latency, {kind}", f"{lib:.3f}", f"{sta:.3f}",
                             f"{(lib - sta) * 1000:.1f}"])
    worst = max(compared)
    return (f"{corner}: {len(compared)} arcs compared, the largest difference {worst[0] * 1000:.1f} ps "
            f"({worst[1]}, {worst[2]}), {pins} pin capacitances")


# parasitics

def read_spef(path):
    header = {}
    nets = {}
    names = {}
    section = "header"
    net = None
    with open(require(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if section == "net":
                if line == "*END":
                    section = "body"
                elif not (line[0].isdigit() or line in ("*CONN", "*CAP", "*RES")
                          or line.startswith(("*I ", "*P "))):
                    raise ViewError(f"{path}:{line_number}: unparsed line in net {net}: {line[:60]}")
                continue
            if line.startswith("*D_NET "):
                fields = line.split()
                if len(fields) != 3:
                    raise ViewError(f"{path}:{line_number}: unparsed line: {line[:60]}")
                net = names.get(fields[1], fields[1])
                if net in nets:
                    raise ViewError(f"{path}:{line_number}: net {net} twice")
                nets[net] = float(fields[2])
                section = "net"
            elif line == "*NAME_MAP":
                section = "names"
            elif line == "*PORTS":
                section = "ports"
            elif section == "names" and (match := re.fullmatch(r"(\*\d+) (\S+)", line)):
                names[match[1]] = match[2]
            elif section == "ports" and re.fullmatch(r"\S+ [IOB]( \*\S+ .*)?", line):
                continue
            elif section == "header" and (match := re.fullmatch(r"\*(\w+) (.+)", line)):
                header[match[1]] = match[2]
            else:
                raise ViewError(f"{path}:{line_number}: unparsed line: {line[:60]}")
    unit = re.fullmatch(r"([0-9.]+) (PF|FF)", header.get("C_UNIT", ""))
    if section != "body" or not unit:
        raise ViewError(f"{path}: no nets or no C_UNIT in pF or fF")
    scale = float(unit[1]) * (1.0 if unit[2] == "PF" else 1e-3)
    return header, {net: value * scale for net, value in nets.items()}


def check_parasitics(corner, handoff_spef, signoff_spef, rows):
    handoff_header, handoff = read_spef(handoff_spef)
    signoff_header, signoff = read_spef(signoff_spef)
    for key in ("C_UNIT", "R_UNIT", "T_UNIT", "DESIGN"):
        if handoff_header.get(key) != signoff_header.get(key):
            fail(f"{corner} SPEF {key}: hand-off {handoff_header.get(key)}, sign-off {signoff_header.get(key)}")
    only_handoff = sorted(set(handoff) - set(signoff))
    only_signoff = sorted(set(signoff) - set(handoff))
    if only_handoff or only_signoff:
        fail(f"{corner} SPEF nets: {len(only_handoff)} only in the hand-off ({', '.join(only_handoff[:3])}), "
             f"{len(only_signoff)} only in sign-off ({', '.join(only_signoff[:3])})")
    worst = 0.0
    differing = []
    for net in set(handoff) & set(signoff):
        scale = max(abs(handoff[net]), abs(signoff[net]))
        difference = abs(handoff[net] - signoff[net]) / scale if scale else 0.0
        worst = max(worst, difference)
        if difference > CAPACITANCE_TOLERANCE:
            differing.append(net)
    if differing:
        fail(f"{corner} SPEF: total capacitance differs by over {CAPACITANCE_TOLERANCE:.1%} on {len(differing)} of "
             f"{len(handoff)} nets, e.g. {', '.join(sorted(differing)[:3])}")
    rows.append([corner, handoff_header.get("C_UNIT"), signoff_header.get("C_UNIT"), len(handoff), len(signoff),
                 f"{sum(handoff.values()):.3f}", f"{sum(signoff.values()):.3f}", f"{worst:.4%}"])


# spoiled copies for the bad inputs

def spoil(case, handoff, work, python_exe):
    copy = work / "handoff"
    copy.mkdir()
    for view in handoff.iterdir():
        (copy / view.name).symlink_to(view.resolve())
    # The views are linked, not copied, so a case must write a new file and rename it over the link.
    if case.suffix == ".py":
        command = [python_exe, str(case.resolve()), str(copy)]
    elif case.suffix == ".sh":
        command = ["sh", str(case.resolve()), str(copy)]
    else:
        raise ViewError(f"{case}: a case is a .py or .sh file")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise ViewError(f"{case} could not be applied: {result.stdout}{result.stderr}")
    return copy


def case_arguments(case):
    if case is None:
        return []
    lines = pathlib.Path(case).read_text().splitlines()
    if not lines or not lines[0].startswith("# expect: "):
        raise ViewError(f"{case} does not begin with '# expect: '")
    extra = [line[len("# args: "):] for line in lines[1:4] if line.startswith("# args: ")]
    return shlex.split(extra[0]) if extra else []


def arguments_from(argv):
    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk_root = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    platform = flow_home / "platforms/ihp-sg13g2"
    sram = pdk_root / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the signed-off design.")
    parser.add_argument("handoff", type=pathlib.Path, help="hand-off folder")
    parser.add_argument("database", type=pathlib.Path, help="final database (6_final.odb)")
    parser.add_argument("--pins", type=pathlib.Path, default=HERE.parent / "flow/pins.tcl")
    parser.add_argument("--constraints", type=pathlib.Path, default=HERE.parent / "constraints/hoverla_shp_func.sdc")
    parser.add_argument("--signoff-parasitics", type=pathlib.Path,
                        help="sign-off's parasitics folder, with slow_1p08V_125C.spef and fast_1p32V_m40C.spef")
    parser.add_argument("--slow-liberty", type=pathlib.Path, nargs="+",
                        default=[platform / f"lib/sg13g2_stdcell_{CORNERS['slow']}.lib",
                                 sram / f"{SRAM}_{SRAM_CORNERS['slow']}.lib"])
    parser.add_argument("--fast-liberty", type=pathlib.Path, nargs="+",
                        default=[platform / f"lib/sg13g2_stdcell_{CORNERS['fast']}.lib",
                                 sram / f"{SRAM}_{SRAM_CORNERS['fast']}.lib"])
    parser.add_argument("--cell-lef", type=pathlib.Path, default=platform / "lef/sg13g2_stdcell.lef")
    parser.add_argument("--layers", type=pathlib.Path,
                        default=pdk_root / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--python-exe", default=os.environ.get("PYTHON_EXE", "python3"),
                        help="a Python with the klayout module")
    parser.add_argument("--timeout", type=float, default=240.0, help="seconds for each tool session")
    parser.add_argument("--only", default=",".join(CHECKS), help=f"comma-separated subset of {','.join(CHECKS)}")
    parser.add_argument("--case", type=pathlib.Path, help="spoil a copy of the views with this bad input first")
    parser.add_argument("--keep", type=pathlib.Path, help="folder for the logs and working files")
    arguments = parser.parse_args(argv)
    if arguments.case:
        arguments = parser.parse_args(argv + case_arguments(arguments.case))
    return arguments


def main(argv):
    started = time.monotonic()
    arguments = arguments_from(argv)
    only = set(arguments.only.split(","))
    if not only <= set(CHECKS):
        raise ViewError(f"--only takes {', '.join(CHECKS)}")
    if "parasitics" in only and arguments.signoff_parasitics is None:
        only.discard("parasitics")
        if arguments.only != ",".join(CHECKS):
            raise ViewError("the parasitics check needs --signoff-parasitics")
    if arguments.keep:
        arguments.keep.mkdir(parents=True, exist_ok=True)
        kept.append(arguments.keep)
    work = pathlib.Path(tempfile.mkdtemp(prefix="check_views_", dir=arguments.keep))
    try:
        return check(arguments, only, work, started)
    finally:
        if not arguments.keep:
            shutil.rmtree(work, ignore_errors=True)


def check(arguments, only, work, started):
    if arguments.case:
        arguments.handoff = spoil(arguments.case, arguments.handoff, work, arguments.python_exe)
    handoff = arguments.handoff
    report = []

    lef = read_lef(handoff / f"{DESIGN}.lef")
    netlist_ports = read_netlist_ports(handoff / f"{DESIGN}.v")
    timing = environment = None
    if "timing" in only:
        groups, clocks = sdc_groups(arguments.constraints, netlist_ports)
        timing, environment = timing_sdc(handoff / f"{DESIGN}_func.sdc", work)
        models = {corner: liberty_model(handoff / f"{DESIGN}_{corner}.lib") for corner in CORNERS}

    # tools in the background, one corner in each session
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        sessions = {}
        if only & {"gds", "plan", "timing"}:
            sessions["slow"] = pool.submit(session, "slow", arguments, work, only & {"gds", "plan"}, timing)
        if "timing" in only:
            sessions["fast"] = pool.submit(session, "fast", arguments, work, False, timing)
        gds_report = []
        if "gds" in only:
            gds_job = pool.submit(check_gds, lef, handoff / f"{DESIGN}.gds", arguments.layers, arguments.python_exe,
                                  work, arguments.timeout, gds_report)

        parasitic_rows = []
        if "parasitics" in only:
            for corner, name in CORNERS.items():
                check_parasitics(corner, handoff / f"{DESIGN}_{corner}.spef",
                                 arguments.signoff_parasitics / f"{name}.spef", parasitic_rows)

        results = {corner: job.result() for corner, job in sessions.items()}
        if "gds" in only:
            gds_job.result()
            report += gds_report
            check_antenna(lef, results["slow"][0]["ports"], read_diode_area(arguments.cell_lef), report)

    if "plan" in only:
        check_plan(lef, netlist_ports, results["slow"][0], report)

    if "timing" in only:
        rows = []
        model_rows = []
        summaries = [check_timing(corner, results[corner][0], models[corner], netlist_ports, groups, clocks,
                                  environment, rows, model_rows) for corner in CORNERS]
        report.append("Liberty model against STA of the routed design, in ns (difference in ps)\n\n"
                      + table(["group", "corner", "figure", "Liberty", "STA", "difference"], rows)
                      + "\n\n" + "\n".join(summaries))
        report.append("Model against sign-off timing with on-chip variation and clock uncertainty, in ns "
                      "(sign-off minus model in ps)\n\n"
                      + table(["group", "corner", "figure", "model", "sign-off", "difference"], model_rows))

    if parasitic_rows:
        report.append("Hand-off parasitics against sign-off's own extraction (sums of the nets' total capacitance "
                      "in pF)\n\n"
                      + table(["corner", "C_UNIT", "sign-off C_UNIT", "nets", "sign-off nets", "sum", "sign-off sum",
                               "largest net difference"], parasitic_rows))

    print("\n\n".join(report))
    print()
    sessions = ", ".join(f"{corner} session {result[1]:.0f} s" for corner, result in results.items())
    print(f"checked {', '.join(check for check in CHECKS if check in only)} in {time.monotonic() - started:.0f} s"
          + (f" ({sessions})" if sessions else ""))
    for message in failures:
        print(f"FAIL check_views: {message}")
    if failures:
        return 1
    print("PASS check_views")
    return 0


if __name__ == "__main__":
    if sys.argv[1:2] == ["--dump-gds"]:
        dump_gds(sys.argv[2], json.loads(pathlib.Path(sys.argv[3]).read_text()))
        sys.exit(0)
    try:
        sys.exit(main(sys.argv[1:]))
    except Exception as error:
        if not isinstance(error, ViewError):
            traceback.print_exc()
            error = f"{type(error).__name__}: {error}"
        for message in failures:
            print(f"FAIL check_views: {message}")
        print(f"FAIL check_views: {error}")
        sys.exit(1)
