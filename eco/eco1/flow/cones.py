#!/usr/bin/env python3
# ============================================================================
# cones.py
# Changed register cones between two top netlists
# ============================================================================

import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

BUFFER = re.compile(r"^BUF(x\d+f?)?_ASAP7")
FLOP = re.compile(r"^DFFHQNx(\d+)_ASAP7_75t_([A-Z]+)$")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
ANONYMOUS = re.compile(r"^_(\d+)_$")
WIDTH = 2048


# ============================================================================
# Liberty
# ============================================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in text.split("\n"):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {})
                cell_depth = depth
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]$]+)"?\s*\)', line)
            if match and cell is not None and pin is None:
                pin = cell.setdefault(match.group(2), {"direction": None, "function": None})
                pin_depth = depth
            if pin is not None:
                match = re.search(r'direction\s*:\s*"?(\w+)"?', line)
                if match:
                    pin["direction"] = match.group(1)
                match = re.search(r'\bfunction\s*:\s*"([^"]*)"', line)
                if match:
                    pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval("lambda v: " + expression)


# ============================================================================
# Netlist
# ============================================================================

def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.replace(" ", "")


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


class Netlist:
    def __init__(self, path, library):
        self.cells = {}            # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.driver = {}           # net -> (cell, pin) or ("port", name)
        self.loads = defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = net_name(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, ports in pattern.findall(body):
            if master in ("wire", "input", "output", "module", "assign"):
                continue
            name = net_name(name)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", ports):
                bits = split_bits(expression)
                if len(bits) == 1 and not expression.strip().startswith("{"):
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.cells[name] = (master, pins)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            info = library.get(master)
            if info is None:
                sys.exit(f"cones.py: no Liberty view of {master} ({name})")
            for pin, net in pins.items():
                if re.match(r"^\d+'[bh]", net):
                    continue
                base = pin.split("[")[0]
                entry = info.get(pin) or info.get(base)
                if entry is None:
                    sys.exit(f"cones.py: {master} has no pin {pin}")
                if entry["direction"] == "output":
                    if net in self.driver:
                        sys.exit(f"cones.py: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


# ============================================================================
# Comparison
# ============================================================================

def kind(master):
    if FLOP.match(master) or master.startswith("DFF") or master.startswith("SDF"):
        return "flop"
    if GATE.match(master):
        return "gate"
    return "logic"


class Model:
    def __init__(self, netlist, library, is_macro, rename):
        self.netlist = netlist
        self.library = library
        self.is_macro = is_macro
        self.rename = rename
        self.key_memo = {}
        self.value_memo = {}

    def source(self, net):
        if re.match(r"^\d+'[bh]", net):
            return "C" + net[-1]
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "U"
        name, pin = driver
        if name == "port":
            return "P:" + pin
        master = self.netlist.cells[name][0]
        if self.is_macro(master) or kind(master) != "logic":
            return f"S:{self.rename.get(name, name)}:{pin}"
        return None

    def through_buffers(self, net):
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                return net
            master, pins = self.netlist.cells[driver[0]]
            if not BUFFER.match(master):
                return net
            net = pins["A"]

    def key(self, net):
        stack = [net]
        while stack:
            current = self.through_buffers(stack[-1])
            if current in self.key_memo:
                self.key_memo[stack.pop()] = self.key_memo[current]
                continue
            source = self.source(current)
            if source is not None:
                self.key_memo[current] = source
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = sorted((p, n) for p, n in pins.items() if p != pin and self.direction(master, p) == "input")
            missing = [n for _, n in inputs if self.through_buffers(n) not in self.key_memo]
            if missing:
                stack.extend(missing)
                continue
            text = master + ":" + pin + "(" + ",".join(p + "=" + self.key_memo[self.through_buffers(n)] for p, n in inputs) + ")"
            self.key_memo[current] = "K" + hashlib.sha1(text.encode()).hexdigest()
        return self.key_memo[self.through_buffers(net)]

    def direction(self, master, pin):
        info = self.library[master]
        entry = info.get(pin) or info.get(pin.split("[")[0])
        return entry["direction"]

    def value(self, net, sources):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value_memo:
                stack.pop()
                continue
            source = self.source(current)
            if source is not None:
                self.value_memo[current] = sources(source)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = {p: n for p, n in pins.items() if p != pin and self.direction(master, p) == "input"}
            missing = [n for n in inputs.values() if n not in self.value_memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.library[master][pin]["function"]
            if function is None:
                sys.exit(f"cones.py: {master}/{pin} has no function")
            values = {p: self.value_memo[n] for p, n in inputs.items()}
            self.value_memo[current] = compile_cached(function)(values) & ((1 << WIDTH) - 1)
            stack.pop()
        return self.value_memo[net]


_compiled = {}


def compile_cached(text):
    if text not in _compiled:
        _compiled[text] = compile_function(text)
    return _compiled[text]


def source_values(name):
    # Random words at several bit densities, so that wide equalities and
    # compares against rare values are exercised too
    generator = random.Random(hashlib.sha1(name.encode()).hexdigest())
    if name in ("C0", "U"):
        return 0
    if name == "C1":
        return (1 << WIDTH) - 1
    segment = WIDTH // 8
    value = 0
    for index, depth in enumerate((1, 1, 1, 2, 3, 5, -3, -5)):
        word = (1 << segment) - 1
        for _ in range(abs(depth)):
            word &= generator.getrandbits(segment)
        if depth < 0:
            word ^= (1 << segment) - 1
        value |= word << (index * segment)
    return value


def write_blif(path, model, points, names):
    # Combinational copy for ABC: sources become inputs, end points outputs
    library = model.library
    wires = {}
    lines = []
    inputs = set()

    def wire(net):
        net = model.through_buffers(net)
        if net not in wires:
            source = model.source(net)
            if source is not None:
                wires[net] = names.setdefault(source, f"s{len(names)}")
                inputs.add(wires[net])
            else:
                wires[net] = f"w{len(wires)}"
        return wires[net]

    done = set()
    for output, net in points.items():
        # ("not", net) asks for the complement of the net
        invert = isinstance(net, tuple)
        if invert:
            net = net[1]
        stack = [model.through_buffers(net)]
        while stack:
            current = stack.pop()
            if current in done or model.source(current) is not None:
                continue
            done.add(current)
            name, pin = model.netlist.driver[current]
            master, pins = model.netlist.cells[name]
            ports = sorted(p for p in pins if p != pin and model.direction(master, p) == "input")
            function = compile_cached(library[master][pin]["function"])
            rows = []
            for index in range(1 << len(ports)):
                values = {p: (index >> k) & 1 for k, p in enumerate(ports)}
                if function(values) & 1:
                    rows.append("".join(str(values[p]) for p in ports) + " 1")
            lines.append(".names " + " ".join([wire(pins[p]) for p in ports] + [wire(current)]))
            lines.extend(rows)
            stack.extend(model.through_buffers(pins[p]) for p in ports)
        lines.append(f".names {wire(net)} {output}")
        lines.append("0 1" if invert else "1 1")
    for source in ("C0", "C1", "U"):
        if names.get(source) in inputs:
            inputs.discard(names[source])
            lines.append(f".names {names[source]}" + ("\n1" if source == "C1" else ""))
    with open(path, "w") as handle:
        handle.write(".model cones\n")
        handle.write(".inputs " + " ".join(sorted(inputs)) + "\n")
        handle.write(".outputs " + " ".join(points) + "\n")
        handle.write("\n".join(lines) + "\n.end\n")
    return inputs


def prove(old_model, new_model, old_points, new_points, candidates, folder):
    # ABC's cec on the end points that simulation found equal. A failing
    # output is taken as changed and the check repeated without it.
    changed = []
    remaining = list(candidates)
    for _ in range(200):
        if not remaining:
            break
        names = {}
        outputs = {f"o{index}": point for index, point in enumerate(remaining)}
        old_inputs = write_blif(f"{folder}/old.blif", old_model,
                                {o: old_points[p] for o, p in outputs.items()}, names)
        new_inputs = write_blif(f"{folder}/new.blif", new_model,
                                {o: new_points[p] for o, p in outputs.items()}, names)
        if old_inputs != new_inputs:
            # Pad both with unread inputs so that they match by name
            for path, missing in ((f"{folder}/old.blif", new_inputs - old_inputs),
                                  (f"{folder}/new.blif", old_inputs - new_inputs)):
                text = open(path).read().replace(".inputs ", ".inputs " + " ".join(sorted(missing)) + " ", 1)
                open(path, "w").write(text)
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 600 -C 1000000 {folder}/old.blif {folder}/new.blif"],
                                capture_output=True, text=True)
        text = result.stdout + result.stderr
        if "Networks are equivalent" in text:
            return changed
        match = re.search(r"[Oo]utput\s+(o\d+)", text) or re.search(r"\b(o\d+)\b", text.split("NOT EQUIVALENT")[-1])
        if "NOT EQUIVALENT" not in text or not match:
            sys.exit("cones.py: cec ended without a verdict:\n" + text[-2000:])
        point = outputs[match.group(1)]
        changed.append(point)
        remaining.remove(point)
    if remaining:
        sys.exit(f"cones.py: {len(remaining)} outputs undecided after 200 rounds of cec")
    return changed


def endpoints(netlist, is_macro):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        role = "macro" if is_macro(master) else kind(master)
        if role == "logic":
            continue
        for pin, net in pins.items():
            if netlist.driver.get(net) == (name, pin):
                continue
            points[(name, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="+", default=[])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--present", help="netlist of the routed database, whose cells alone are reused")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    macros = set(args.macro)

    def is_macro(master):
        return master in macros

    old = Netlist(args.old, library)
    new = Netlist(args.new, library)

    # Registers without a name are matched in order of their number
    def anonymous(netlist):
        names = [n for n, (m, _) in netlist.cells.items() if kind(m) != "logic" and ANONYMOUS.match(n)]
        return sorted(names, key=lambda n: int(ANONYMOUS.match(n).group(1)))

    old_anonymous = anonymous(old)
    new_anonymous = anonymous(new)
    if len(old_anonymous) != len(new_anonymous):
        sys.exit(f"cones.py: {len(old_anonymous)} unnamed registers before, {len(new_anonymous)} after")
    rename = dict(zip(new_anonymous, old_anonymous))

    old_model = Model(old, library, is_macro, {})
    new_model = Model(new, library, is_macro, rename)

    old_points = endpoints(old, is_macro)
    new_points = {}
    for (name, pin), net in endpoints(new, is_macro).items():
        new_points[(rename.get(name, name), pin)] = net

    removed = sorted(set(old_points) - set(new_points))
    added = sorted(set(new_points) - set(old_points))
    changed = []
    structural = 0
    new_name = {released: patched for patched, released in rename.items()}
    for point in sorted(set(new_points) & set(old_points)):
        if point[0] != "port" and old.cells[point[0]][0] != new.cells[new_name.get(point[0], point[0])][0]:
            changed.append(point)
            continue
        if new_model.key(new_points[point]) == old_model.key(old_points[point]):
            continue
        structural += 1
        if new_model.value(new_points[point], source_values) != old_model.value(old_points[point], source_values):
            changed.append(point)

    equal = [point for point in sorted(set(new_points) & set(old_points))
             if point not in changed and new_model.key(new_points[point]) != old_model.key(old_points[point])]
    proved = prove(old_model, new_model, old_points, new_points, equal, args.work)
    changed.extend(proved)

    added_cells = sorted({name for name, _ in added if name != "port"})
    for cell in added_cells:
        if kind(new.cells[cell][0]) != "flop":
            sys.exit(f"cones.py: new cell {cell} ({new.cells[cell][0]}) is neither logic nor a flop")
    removed_cells = sorted({name for name, _ in removed if name != "port"})
    if removed_cells:
        sys.exit(f"cones.py: registers or macros removed, not handled: {removed_cells[:10]}")

    # ------------------------------------------------------------------------
    # Cones
    # ------------------------------------------------------------------------

    # Nets of the released netlist by structure, with buffers seen through,
    # and by their values under the random source words. Only cells that
    # the routed database still holds are offered.
    present = None
    if args.present:
        with open(args.present) as handle:
            present = {net_name(name) for name in
                       re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", handle.read(), re.M)}
    full = (1 << WIDTH) - 1
    reuse = {}
    by_value = {}
    for net, (name, pin) in old.driver.items():
        if name == "port":
            continue
        master = old.cells[name][0]
        if kind(master) != "logic" or is_macro(master) or BUFFER.match(master) or TIE.match(master):
            continue
        if present is not None and name not in present:
            continue
        reuse.setdefault(old_model.key(net), (name, pin))
        value = old_model.value(net, source_values)
        if value not in (0, full):
            by_value.setdefault(value, (name, pin, net))

    def build(refused):
        # A net of the patched cones is taken, in this order, from a
        # released net of the same structure, from a released net of the
        # same or the inverted value (a candidate, proved by cec below,
        # with an inverter for the second), or from a copy of its gate.
        plan_cells = []
        references = {}
        candidates = {}
        count = [0]

        def reference(net):
            net = new_model.through_buffers(net)
            if net in references:
                return references[net]
            if re.match(r"^\d+'[bh]", net):
                result = ["tie", net[-1]]
            else:
                driver = new.driver.get(net)
                if driver is None:
                    sys.exit(f"cones.py: undriven net {net} in a changed cone")
                name, pin = driver
                if name == "port":
                    result = ["port", pin]
                else:
                    master, pins = new.cells[name]
                    value = None if kind(master) != "logic" else new_model.value(net, source_values)
                    if name in added_cells:
                        result = ["new", name, pin]
                    elif is_macro(master) or kind(master) != "logic":
                        result = ["pin", rename.get(name, name), pin]
                    elif new_model.key(net) in reuse and not TIE.match(master):
                        result = ["pin", *reuse[new_model.key(net)]]
                    elif value in by_value and net not in refused:
                        old_name, old_pin, old_net = by_value[value]
                        candidates[net] = old_net
                        result = ["pin", old_name, old_pin]
                    elif (full ^ value) in by_value and net not in refused:
                        old_name, old_pin, old_net = by_value[full ^ value]
                        candidates[net] = ("not", old_net)
                        count[0] += 1
                        cell = f"eco1_g{count[0]}"
                        result = ["new", cell, "Y"]
                        plan_cells.append([cell, "INVx1_ASAP7_75t_R", "Y",
                                           [["A", ["pin", old_name, old_pin]]]])
                    else:
                        count[0] += 1
                        cell = f"eco1_g{count[0]}"
                        result = ["new", cell, pin]
                        references[net] = result
                        connections = []
                        for cell_pin, cell_net in sorted(pins.items()):
                            if cell_pin == pin:
                                continue
                            if new_model.direction(master, cell_pin) == "output":
                                connections.append([cell_pin, ["out"]])
                            else:
                                connections.append([cell_pin, reference(cell_net)])
                        plan_cells.append([cell, master, pin, connections])
            references[net] = result
            return result

        edits = []
        for point in changed + [p for p in added if p[0] not in added_cells]:
            edits.append([point[0], point[1], reference(new_points[point])])

        flops = []
        for cell in added_cells:
            master, pins = new.cells[cell]
            match = FLOP.match(master)
            if not match:
                sys.exit(f"cones.py: new register {cell} is a {master}")
            clock_net = new_model.through_buffers(pins["CLK"])
            neighbours = sorted({rename.get(n, n) for n, p in new.loads[clock_net]
                                 if p == "CLK" and n not in added_cells and kind(new.cells[n][0]) == "flop"})
            module = cell.split(".")[0] + "."
            near = [n for n in neighbours if n.startswith(module)]
            flops.append([cell, master, reference(pins["D"]), near or neighbours])
        return plan_cells, edits, flops, candidates

    sys.setrecursionlimit(100000)
    refused = set()
    for attempt in range(50):
        plan_cells, edits, flops, candidates = build(refused)
        if not candidates:
            break
        nets = sorted(candidates)
        failed = prove(old_model, new_model, {n: candidates[n] for n in nets}, {n: n for n in nets},
                       nets, args.work)
        if not failed:
            break
        refused.update(failed)
    else:
        sys.exit("cones.py: value candidates still failing cec after 50 rounds")
    inverted = sum(1 for n in candidates.values() if isinstance(n, tuple))

    # ------------------------------------------------------------------------
    # Plan and report
    # ------------------------------------------------------------------------

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        return "{" + str(value) + "}"

    with open(args.plan, "w") as handle:
        handle.write("# Generated by eco/eco1/flow/cones.py\n")
        handle.write("set eco_cells {\n" + "".join("  " + tcl(c) + "\n" for c in plan_cells) + "}\n")
        handle.write("set eco_flops {\n" + "".join("  " + tcl(f) + "\n" for f in flops) + "}\n")
        handle.write("set eco_edits {\n" + "".join("  " + tcl(e) + "\n" for e in edits) + "}\n")

    registers = sorted({name for name, pin in changed if name != "port"})
    with open(args.report, "w") as handle:
        handle.write(f"released netlist  {args.old}: {len(old.cells)} cells\n")
        handle.write(f"patched netlist   {args.new}: {len(new.cells)} cells\n")
        handle.write(f"unnamed registers matched in order: {len(rename)}\n")
        handle.write(f"end points compared: {len(set(new_points) & set(old_points))}, "
                     f"structurally different: {structural}, functionally different: {len(changed)} "
                     f"({len(proved)} of them found by cec after simulation)\n")
        handle.write(f"new registers: {len(added_cells)}\n")
        handle.write(f"released nets reused by value: {len(candidates)} ({inverted} through an inverter), "
                     f"proved by cec; refused by cec: {len(refused)}\n")
        handle.write(f"cells to add: {len(plan_cells)} logic, {len(flops)} flops\n")
        handle.write("\nchanged end points\n")
        for name, pin in changed:
            handle.write(f"  {name} {pin}\n")
        handle.write("\nnew end points\n")
        for name, pin in added:
            handle.write(f"  {name} {pin}\n")
    print(open(args.report).read())


if __name__ == "__main__":
    main()
