#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|s?dfb|dll|dlh|sdf)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
MACRO = re.compile(r"^RM_")
SYMMETRIC = re.compile(r"^sg13g2_(nand|nor|and|or|xor|xnor)[2-4]_")
CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9_]*$")


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_netlist(path, liberty, work):
    target = os.path.join(work, os.path.basename(os.path.dirname(path)) + ".json")
    script = "".join(f"read_liberty -lib {lib}; " for lib in liberty)
    script += f"read_verilog {path}; write_json {target}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(target) as handle:
        design = json.load(handle)
    modules = [module for module in design["modules"].values() if not module["attributes"].get("blackbox")]
    tops = [module for module in modules if module["attributes"].get("top")] or modules
    return Netlist(tops[0])


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.port_bits = {}
        self.drivers = {}
        for name, port in module["ports"].items():
            bits = port["bits"]
            offset = port.get("offset", 0)
            for index, bit in enumerate(bits):
                single = len(bits) == 1 and offset == 0 and not port.get("upto")
                bit_name = name if single else f"{name}[{index + offset}]"
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", bit_name, None)
                else:
                    self.port_bits[bit_name] = bit
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if direction == "output":
                        self.drivers[bit] = ("cell", name, pin_name)
        self.names = {}
        for name, entry in module["netnames"].items():
            if entry.get("hide_name") or "$" in name or re.fullmatch(r"_\d+_", name):
                continue
            bits = entry["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.names.setdefault(bit, name if len(bits) == 1 else f"{name}[{index}]")

    def kind(self, name):
        kind = self.cells[name]["type"]
        if SEQUENTIAL.match(kind):
            return "register"
        if CLOCK_GATE.match(kind):
            return "gate"
        if MACRO.match(kind):
            return "macro"
        if TIE.match(kind):
            return "tie"
        if BUFFER.match(kind):
            return "buffer"
        return "logic"

    def pin_bit(self, cell, pin_name):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_name)
        bits = self.cells[cell]["connections"][match.group(1) if match else pin_name]
        return bits[int(match.group(2))] if match else bits[0]

    def inputs(self, cell):
        result = []
        entry = self.cells[cell]
        for pin, bits in entry["connections"].items():
            if entry["port_directions"][pin] != "input":
                continue
            for index, bit in enumerate(bits):
                result.append((pin if len(bits) == 1 else f"{pin}[{index}]", bit))
        return result

    # past buffers, to the bit's real driver
    def source(self, bit):
        while isinstance(bit, int):
            driver = self.drivers.get(bit)
            if driver is None or driver[0] != "cell" or self.kind(driver[1]) != "buffer":
                break
            bit = self.cells[driver[1]]["connections"]["A"][0]
        return bit

    def endpoints(self):
        result = {}
        for name in self.cells:
            kind = self.kind(name)
            if kind not in ("register", "gate", "macro"):
                continue
            for pin, bit in self.inputs(name):
                if pin.split("[")[0] in CLOCK_PINS:
                    continue
                result[(kind, name, pin)] = bit
        for name, bit in self.port_bits.items():
            result[("port", name, name)] = bit
        return result


class Signatures:
    def __init__(self, netlist, leaf_name):
        self.netlist = netlist
        self.leaf_name = leaf_name
        self.memo = {}

    def leaf(self, bit):
        bit = self.netlist.source(bit)
        if not isinstance(bit, int):
            return f"const:{bit}"
        driver = self.netlist.drivers.get(bit)
        if driver is None:
            return "undriven"
        if driver[0] == "port":
            return f"port:{driver[1]}"
        kind = self.netlist.kind(driver[1])
        if kind == "tie":
            return "const:1" if self.netlist.cells[driver[1]]["type"].endswith("hi") else "const:0"
        if kind in ("register", "gate", "macro"):
            return f"{kind}:{self.leaf_name(driver[1])}:{driver[2]}"
        return None

    def of(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            source = self.netlist.source(current)
            cell = self.netlist.drivers[source][1]
            inputs = self.netlist.inputs(cell)
            missing = [input_bit for _, input_bit in inputs if input_bit not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            parts = [(pin, self.memo[input_bit]) for pin, input_bit in inputs]
            kind = self.netlist.cells[cell]["type"]
            if SYMMETRIC.match(kind):
                parts = sorted(value for _, value in parts)
            text = json.dumps([kind, self.netlist.drivers[source][2], parts])
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[bit]


# A register keeps its name. One that got another suffix is known by its base name, and one that synthesis left
# unnamed (_123_) or merged with an equal one by its output net.
def match_registers(base, patched):
    def keys(netlist):
        result = {}
        for name, cell in netlist.cells.items():
            if netlist.kind(name) not in ("register", "gate", "macro"):
                continue
            if not re.fullmatch(r"_\d+_", name):
                result[("name", name)] = name
                result.setdefault(("stem", REGISTER_SUFFIX.sub("", name)), name)
            output = cell["connections"].get("Q", [None])[0]
            if output in netlist.names:
                result.setdefault(("net", netlist.names[output]), name)
        return result

    base_keys = keys(base)
    patched_keys = keys(patched)
    matched = {}
    taken = set()
    for kind in ("name", "stem", "net"):
        for key, name in patched_keys.items():
            if key[0] != kind:
                continue
            if name not in matched and key in base_keys and base_keys[key] not in taken:
                matched[name] = base_keys[key]
                taken.add(base_keys[key])
    return matched


def cone_cells(netlist, bits):
    cells = set()
    leaves = set()
    stack = list(bits)
    seen = set()
    while stack:
        bit = netlist.source(stack.pop())
        if bit in seen:
            continue
        seen.add(bit)
        if not isinstance(bit, int):
            continue
        driver = netlist.drivers.get(bit)
        if driver is None or driver[0] == "port":
            leaves.add(bit)
            continue
        if netlist.kind(driver[1]) != "logic":
            leaves.add(bit)
            continue
        cells.add(driver[1])
        stack.extend(input_bit for _, input_bit in netlist.inputs(driver[1]))
    return cells, leaves


def write_cone_module(handle, module, netlist, signatures, bits, leaf_ports):
    cells, leaves = cone_cells(netlist, bits)
    prefix = module[0]

    def wire(bit):
        bit = netlist.source(bit)
        if not isinstance(bit, int):
            return "1'b1" if bit == "1" else "1'b0"
        if bit in leaves:
            leaf = signatures.leaf(bit)
            if leaf.startswith("const:"):
                return "1'b1" if leaf.endswith("1") else "1'b0"
            return leaf_ports[leaf]
        return f"{prefix}w{bit}"

    outputs = [f"e{index}" for index in range(len(bits))]
    handle.write(f"module {module}({', '.join(list(leaf_ports.values()) + outputs)});\n")
    for port in leaf_ports.values():
        handle.write(f"  input {port};\n")
    for name in outputs:
        handle.write(f"  output {name};\n")
    for cell in sorted(cells):
        entry = netlist.cells[cell]
        connections = []
        for pin, pin_bits in entry["connections"].items():
            if entry["port_directions"][pin] == "output":
                handle.write(f"  wire {prefix}w{pin_bits[0]};\n")
                connections.append(f".{pin}({prefix}w{pin_bits[0]})")
            else:
                connections.append(f".{pin}({wire(pin_bits[0])})")
        handle.write(f"  {entry['type']} {prefix}c{cell.strip('_')} ({', '.join(connections)});\n")
    for bit, name in zip(bits, outputs):
        handle.write(f"  assign {name} = {wire(bit)};\n")
    handle.write("endmodule\n")


# ABC sweeps a miter of the differing cones (one output per cone, gold XOR gate), so that every cone which synthesis
# merely rebuilt becomes a constant 0. An output that it cannot prove counts as changed, which only copies a cone
# more.
def prove(base, patched, base_signatures, patched_signatures, candidates, liberty, work):
    os.makedirs(work)
    leaf_ports = {}
    for netlist, signatures, bits in ((base, base_signatures, [bit for _, bit, _ in candidates]),
                                      (patched, patched_signatures, [bit for _, _, bit in candidates])):
        for bit in cone_cells(netlist, bits)[1]:
            leaf = signatures.leaf(bit)
            if not leaf.startswith("const:"):
                leaf_ports.setdefault(leaf, f"l{len(leaf_ports)}")
    source = os.path.join(work, "cones.v")
    count = len(candidates)
    with open(source, "w") as handle:
        write_cone_module(handle, "gold", base, base_signatures, [bit for _, bit, _ in candidates], leaf_ports)
        write_cone_module(handle, "gate", patched, patched_signatures, [bit for _, _, bit in candidates], leaf_ports)
        inputs = list(leaf_ports.values())
        handle.write(f"module miter({', '.join(inputs + [f'd{index}' for index in range(count)])});\n")
        for port in inputs:
            handle.write(f"  input {port};\n")
        for index in range(count):
            handle.write(f"  output d{index};\n  wire g{index};\n  wire p{index};\n")
        for module, prefix in (("gold", "g"), ("gate", "p")):
            connections = [f".{port}({port})" for port in inputs]
            connections += [f".e{index}({prefix}{index})" for index in range(count)]
            handle.write(f"  {module} u_{module} ({', '.join(connections)});\n")
        for index in range(count):
            handle.write(f"  assign d{index} = g{index} ^ p{index};\n")
        handle.write("endmodule\n")

    aiger = os.path.join(work, "miter.aig")
    swept = os.path.join(work, "swept.blif")
    log = os.path.join(work, "miter.log")
    with open(log, "w") as handle:
        cells = next(file for file in liberty if "stdcell" in file)
        script = f"read_liberty -ignore_miss_func {cells}; read_verilog {source}; hierarchy -top miter; "
        script += f"flatten; opt_clean; aigmap; opt_clean; write_aiger -symbols {aiger}"
        subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT, check=True)
        subprocess.run(["yosys-abc", "-c", f"read_aiger {aiger}; strash; fraig; write_blif {swept}"],
                       stdout=handle, stderr=subprocess.STDOUT, check=True)

    with open(swept) as handle:
        lines = handle.read().replace("\\\n", " ").split("\n")
    functions = {}
    current = None
    for line in lines:
        if line.startswith(".names"):
            fields = line.split()
            current = fields[-1]
            functions[current] = (fields[1:-1], [])
        elif current and line.strip() and not line.startswith("."):
            functions[current][1].append(line.strip())
        elif line.startswith("."):
            current = None
    order = next(line for line in lines if line.startswith(".outputs")).split()[1:]

    # a cone left open by the sweep is proved alone
    different = set()
    for index in range(count):
        inputs, cubes = functions.get(f"d{index}", ([], []))
        if not inputs and cubes in ([], ["0"]):
            continue
        script = f"read_aiger {aiger}; strash; cone -O {order.index(f'd{index}')} -R 1; strash; iprove"
        try:
            result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=120)
            if "UNSATISFIABLE" in result.stdout:
                continue
        except subprocess.TimeoutExpired:
            pass
        different.add(index)
    return [candidate for index, candidate in enumerate(candidates) if index in different]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("plan")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    work = os.path.join(os.path.dirname(os.path.abspath(args.plan)), "eco_netlist")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "base"))
    os.makedirs(os.path.join(work, "patched"))
    base = read_netlist(os.path.abspath(args.base), args.liberty, os.path.join(work, "base"))
    patched = read_netlist(os.path.abspath(args.patched), args.liberty, os.path.join(work, "patched"))

    matched = match_registers(base, patched)
    base_signatures = Signatures(base, lambda name: name)
    patched_signatures = Signatures(patched, lambda name: matched.get(name, "new:" + name))

    # Synthesis keeps one of several equal registers, and not always the same one. A register that only one netlist
    # has is paired with one of the other netlist that has the same clock, reset and next state.
    taken = set(matched.values())
    lone_base = [name for name in base.cells if base.kind(name) == "register" and name not in taken]
    lone_patched = [name for name in patched.cells if patched.kind(name) == "register" and name not in matched]
    pairs = []
    for name in lone_patched:
        for other in lone_base:
            if base.cells[other]["type"].replace("_sdf", "_df") != patched.cells[name]["type"]:
                continue
            clock = base_signatures.leaf(base.pin_bit(other, "CLK"))
            reset = base_signatures.of(base.pin_bit(other, "RESET_B"))
            if clock == patched_signatures.leaf(patched.pin_bit(name, "CLK")) \
                    and reset == patched_signatures.of(patched.pin_bit(name, "RESET_B")):
                pairs.append(((name, other), base.pin_bit(other, "D"), patched.pin_bit(name, "D")))
    if pairs:
        different = {pair for pair, _, _ in prove(base, patched, base_signatures, patched_signatures, pairs,
                                                   args.liberty, os.path.join(work, "registers"))}
        for (name, other), _, _ in pairs:
            if (name, other) not in different and name not in matched and other not in taken:
                matched[name] = other
                taken.add(other)
                print(f"eco_netlist: {name} takes the place of {other}")
        patched_signatures = Signatures(patched, lambda name: matched.get(name, "new:" + name))

    # structural comparison, then a proof of the differing cones
    base_endpoints = base.endpoints()
    changed = []
    candidates = []
    reasons = {}
    for (kind, owner, pin), bit in sorted(patched.endpoints().items()):
        if kind != "port" and owner not in matched:
            continue
        key = (kind, matched.get(owner, owner), pin)
        if key not in base_endpoints:
            changed.append((kind, owner, pin, bit))
            reasons[(kind, owner, pin)] = "new pin"
            continue
        if base_signatures.of(base_endpoints[key]) != patched_signatures.of(bit):
            candidates.append(((kind, owner, pin), base_endpoints[key], bit))
    proven_changed = []
    if candidates:
        proven_changed = prove(base, patched, base_signatures, patched_signatures, candidates, args.liberty,
                               os.path.join(work, "endpoints"))
    for (kind, owner, pin), _, bit in proven_changed:
        changed.append((kind, owner, pin, bit))
        leaf = base_signatures.leaf(base_endpoints[(kind, matched.get(owner, owner), pin)])
        reasons[(kind, owner, pin)] = "was constant" if leaf and leaf.startswith("const:") else "function changed"
    rebuilt = len(candidates) - len(proven_changed)

    # clock pins of every register, gate and macro that both netlists have
    clock_changes = []
    for name, base_name in matched.items():
        for pin, bit in patched.inputs(name):
            if pin not in CLOCK_PINS or pin not in base.cells[base_name]["connections"]:
                continue
            before = base_signatures.leaf(base.pin_bit(base_name, pin))
            after = patched_signatures.leaf(bit)
            if before != after:
                clock_changes.append((name, pin, bit))

    plan = Plan(patched, matched)
    for kind, owner, pin, bit in changed:
        net = plan.net_of(bit)
        target = matched.get(owner, owner) if kind != "port" else owner
        plan.line("endpoint", kind, database_name(target) if kind != "port" else target, pin, net,
                  reasons[(kind, owner, pin)])
    for name, pin, bit in clock_changes:
        plan.clock(name, database_name(matched[name]), pin, bit)
    plan.finish()

    taken = set(matched.values())
    only_in_base = [name for name in base.cells
                    if base.kind(name) in ("register", "gate", "macro") and name not in taken]
    with open(args.plan, "w") as handle:
        handle.write("\n".join(plan.lines) + "\n")
        for name in sorted(only_in_base):
            handle.write(tcl_list(["gone", base.kind(name), database_name(name)]) + "\n")
        handle.write(tcl_list(["summary", "compared", len(base_endpoints), "structural", len(candidates),
                               "rebuilt", rebuilt, "changed", len(changed)]) + "\n")
    print(f"eco_netlist: {len(candidates)} cones differ in structure, {rebuilt} of them proven equal, "
          f"{len(changed)} endpoints changed, {len(plan.cells)} cells to add")


def tcl_list(items):
    words = []
    for item in items:
        text = str(item)
        words.append(text if re.fullmatch(r"[\w.:/-]+", text) else "{" + text + "}")
    return " ".join(words)


# the cells, nets and pins that the database stage creates and connects
class Plan:
    def __init__(self, netlist, matched):
        self.netlist = netlist
        self.matched = matched
        self.lines = []
        self.cells = {}
        self.nets = {}
        self.pending = []
        self.net_names = set()
        self.ties = 0

    def line(self, *items):
        self.lines.append(tcl_list(items))

    def new_net(self, bit):
        name = self.netlist.names.get(bit)
        name = f"eco_{database_name(name)}" if name else f"eco_net_{bit}"
        while name in self.net_names:
            name += "_1"
        self.net_names.add(name)
        self.line("net", name)
        return name

    # the database net that carries a bit of the patched netlist
    def net_of(self, bit):
        bit = self.netlist.source(bit)
        if not isinstance(bit, int) or self.tie_driver(bit):
            value = bit if not isinstance(bit, int) else ("1" if self.tie_driver(bit).endswith("hi") else "0")
            self.ties += 1
            name = f"eco_tie_{self.ties}"
            self.line("net", f"{name}_net")
            self.line("cell", name, "sg13g2_tiehi" if value == "1" else "sg13g2_tielo", "tie")
            self.line("pin", name, "L_HI" if value == "1" else "L_LO", f"{name}_net")
            return f"{name}_net"
        if bit in self.nets:
            return self.nets[bit]
        driver = self.netlist.drivers.get(bit)
        if driver is None:
            raise SystemExit(f"eco_netlist: bit {bit} of the patched netlist has no driver")
        if driver[0] == "port":
            self.nets[bit] = f"@port:{driver[1]}"
            self.line("leaf", self.nets[bit], "port", driver[1])
            return self.nets[bit]
        cell, pin = driver[1], driver[2]
        kind = self.netlist.kind(cell)
        if cell in self.matched:
            name = f"@{kind}:{database_name(self.matched[cell])}:{pin}"
            self.nets[bit] = name
            self.line("leaf", name, kind, database_name(self.matched[cell]), pin)
            return name
        self.nets[bit] = self.new_net(bit)
        self.add_cell(cell)
        return self.nets[bit]

    def tie_driver(self, bit):
        driver = self.netlist.drivers.get(bit)
        if driver and driver[0] == "cell" and self.netlist.kind(driver[1]) == "tie":
            return self.netlist.cells[driver[1]]["type"]
        return None

    def add_cell(self, cell):
        if cell in self.cells:
            return
        kind = self.netlist.kind(cell)
        entry = self.netlist.cells[cell]
        if kind in ("register", "gate"):
            name = database_name(cell)
        elif kind == "logic":
            name = f"eco_{cell.strip('_')}"
        else:
            raise SystemExit(f"eco_netlist: {cell} ({entry['type']}) exists only in the patched netlist")
        self.cells[cell] = name
        self.line("cell", name, entry["type"], kind)
        self.pending.append(cell)

    def clock(self, cell, name, pin, bit):
        source = self.netlist.source(bit)
        driver = self.netlist.drivers.get(source)
        if self.netlist.kind(cell) == "macro" and pin != "A_CLK" \
                and self.netlist.source(self.netlist.pin_bit(cell, "A_CLK")) == source:
            self.line("clock", name, pin, "pin", "A_CLK")
        elif driver and driver[0] == "port":
            self.line("clock", name, pin, "port", driver[1])
        elif driver and driver[1] in self.matched:
            self.line("clock", name, pin, self.netlist.kind(driver[1]), database_name(self.matched[driver[1]]))
        elif driver:
            self.add_cell(driver[1])
            if source not in self.nets:
                self.nets[source] = self.new_net(source)
            self.line("pin", name, pin, self.nets[source])
        else:
            raise SystemExit(f"eco_netlist: clock of {name} has no driver")

    def finish(self):
        while self.pending:
            cell = self.pending.pop()
            name = self.cells[cell]
            entry = self.netlist.cells[cell]
            for pin, bits in entry["connections"].items():
                direction = entry["port_directions"][pin]
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if direction == "output":
                        if bit not in self.nets:
                            self.nets[bit] = self.new_net(bit)
                        self.line("pin", name, pin_name, self.nets[bit])
                    elif pin_name in CLOCK_PINS:
                        self.clock(cell, name, pin_name, bit)
                    else:
                        self.line("pin", name, pin_name, self.net_of(bit))


if __name__ == "__main__":
    sys.exit(main())
