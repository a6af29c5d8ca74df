#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_arcs.py : cells on view paths that views time wrongly
# ---------------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from collections import Counter


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

COMMENT = re.compile(r"/\*.*?\*/", re.S)
# A group's opening, a closing brace, or one of the attributes read here
TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|\b(direction|related_pin|timing_type)\s*:\s*"?([^";]*?)"?\s*;')
# Timing types of arcs that carry a signal through a cell; the others are
# clock-to-output arcs, which start a path, or checks, which end one.
PROPAGATING = ("combinational", "combinational_rise", "combinational_fall", "three_state_enable",
               "three_state_disable", "three_state_enable_rise", "three_state_enable_fall",
               "three_state_disable_rise", "three_state_disable_fall", "preset", "clear")
PIN_GROUPS = ("pin", "bus", "bundle")


def read_liberty(path):
    """{cell: {"outputs": set of pins, "arcs": [(pin, related pin, timing type)]}}"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = COMMENT.sub("", stream.read().replace("\\\n", " "))
    cells = {}
    stack = []  # (group, name) of each open group
    arc = None  # [pin, related pins, timing type] of the open timing group
    for match in TOKEN.finditer(text):
        group, name, close, attribute, value = match.groups()
        if group:
            name = name.strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                cells[name] = {"outputs": set(), "arcs": []}
            elif group == "timing":
                arc = [next((n for g, n in reversed(stack) if g in PIN_GROUPS), None), [], "combinational"]
            continue
        if close:
            if not stack:
                raise CheckError(f"{path}: a closing brace with no group open")
            if stack[-1][0] == "timing" and arc and arc[0]:
                cell = next((n for g, n in reversed(stack) if g == "cell"), None)
                if cell is not None:
                    for related in arc[1]:
                        cells[cell]["arcs"].append((arc[0], related, arc[2]))
                arc = None
            stack.pop()
            continue
        cell = next((n for g, n in reversed(stack) if g == "cell"), None)
        pin = next((n for g, n in reversed(stack) if g in PIN_GROUPS), None)
        if cell is None or pin is None:
            continue
        if attribute == "direction" and stack[-1][0] in PIN_GROUPS and value.strip() == "output":
            cells[cell]["outputs"].add(pin)
        elif attribute == "related_pin" and stack[-1][0] == "timing" and arc:
            arc[1].extend(value.split())
        elif attribute == "timing_type" and stack[-1][0] == "timing" and arc:
            arc[2] = value.strip()
    if stack:
        raise CheckError(f"{path}: {len(stack)} groups left open at the end")
    if not cells:
        raise CheckError(f"{path}: no cell read")
    return cells


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;",
                      re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;", re.M)


def read_netlist(path):
    """Each module: {"name", "inputs", "outputs": sets of port bits, "ports":
    {port: bits}, "instances": [(cell, name, {pin: net or None where
    untraceable})], "raw": the connections as written, "unconnected": count
    of instances that connect no pin (fill and tap cells, which carry no
    timing arc), "assigns": [(left, right)]}"""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", COMMENT.sub("", stream.read()))
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S)
    if not modules:
        raise CheckError(f"{path}: no module read")
    return {name: read_module(name, body) for name, body in modules}


def read_module(name, body):
    design = {"name": name, "inputs": set(), "outputs": set(), "ports": {}, "instances": [],
              "raw": [], "unconnected": 0, "assigns": []}
    for direction, high, low, names in DECLARATION.findall(body):
        for name in (n.strip() for n in names.split(",")):
            if high:
                step = -1 if int(high) >= int(low) else 1
                bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            else:
                bits = [name]
            design["ports"][name] = bits
            if direction in ("input", "inout"):
                design["inputs"].update(bits)
            if direction in ("output", "inout"):
                design["outputs"].update(bits)
    for left, right in ASSIGN.findall(body):
        design["assigns"].append((left.strip(), right.strip()))
    for statement in INSTANCE.finditer(body):
        cell, name, connections = statement.groups()
        if cell in KEYWORDS:
            continue
        if "." not in connections:
            design["unconnected"] += 1
            continue
        pins = {}
        raw = {}
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            raw[pin] = net
            pins[pin] = None if (net.startswith("{") or "'" in net) else net
        design["instances"].append((cell, name, pins))
        design["raw"].append(raw)
    return design


def bit_nets(expression, width, where):
    """The nets of a connection, most significant bit first; None for a
    constant bit"""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError(f"{where}: concatenation not read: {expression[:60]}")
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    nets = []
    for part in parts:
        slice_ = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", part)
        constant = re.fullmatch(r"(\d+)'[bB]([01]+)", part)
        if slice_:
            name, high, low = slice_.group(1), int(slice_.group(2)), int(slice_.group(3))
            step = -1 if high >= low else 1
            nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        elif constant:
            nets.extend([None] * len(constant.group(2)))
        elif part:
            nets.append(part)
    if len(nets) != width:
        raise CheckError(f"{where}: {len(nets)} bits for a port of {width}")
    return nets


def flatten(design, block):
    """The design with each instance of the block replaced by the block's
    own instances, its inner nets named under the instance"""
    instances = []
    raws = []
    unconnected = design["unconnected"]
    copies = 0
    for (cell, name, pins), raw in zip(design["instances"], design["raw"]):
        if cell != block["name"]:
            instances.append((cell, name, pins))
            raws.append(raw)
            continue
        copies += 1
        outer = {}
        for port, bits in block["ports"].items():
            if port in raw:
                outer.update(zip(bits, bit_nets(raw[port], len(bits), f"{name}.{port}")))
        for inner_cell, inner_name, inner_pins in block["instances"]:
            mapped = {}
            for pin, net in inner_pins.items():
                if net is None:
                    mapped[pin] = None
                elif net in outer:
                    mapped[pin] = outer[net]
                elif net in block["inputs"] or net in block["outputs"]:
                    mapped[pin] = None if net in block["inputs"] else f"{name}/{net}"
                else:
                    mapped[pin] = f"{name}/{net}"
            instances.append((inner_cell, f"{name}/{inner_name}", mapped))
            raws.append({})
        unconnected += block["unconnected"]
    if not copies:
        raise CheckError(f"no instance of {block['name']} to flatten")
    if block["assigns"]:
        raise CheckError(f"{block['name']}: {len(block['assigns'])} assignments not traced")
    return dict(design, instances=instances, raw=raws, unconnected=unconnected), copies


# The timing-view writer follows no arc from one output of a cell to another
# (FAx1's CON to SN), so a view is optimistic where such a path is the worst.
# A view holds only paths from the inputs or to the outputs, so cells on
# register-to-register paths alone are listed and not judged.
def cones(design, cells):
    """Instances in the combinational cone forward of the inputs or backward
    of the outputs, and the untraceable connections met on the way"""
    loads = {}    # net: [(instance index, input pin)]
    drivers = {}  # net: [(instance index, output pin)]
    for index, (cell, _, pins) in enumerate(design["instances"]):
        for pin, net in pins.items():
            if net is None:
                continue
            side = drivers if pin in cells[cell]["outputs"] else loads
            side.setdefault(net, []).append((index, pin))
    through = {}  # (cell, input pin): output pins, and the reverse
    back = {}
    for cell, entry in cells.items():
        for pin, related, kind in entry["arcs"]:
            if kind in PROPAGATING:
                through.setdefault((cell, related), set()).add(pin)
                back.setdefault((cell, pin), set()).add(related)
    untraced = set()
    for cell, name, pins in design["instances"]:
        if any(net is None for net in pins.values()) and any(
                kind in PROPAGATING for _, _, kind in cells[cell]["arcs"]):
            untraced.add(name)
    if design["assigns"]:
        untraced.add(f"{len(design['assigns'])} assignments")

    def walk(starts, forward):
        seen_nets = set(starts)
        reached = set()
        stack = list(starts)
        while stack:
            net = stack.pop()
            for index, pin in (loads if forward else drivers).get(net, []):
                cell, _, pins = design["instances"][index]
                reached.add(index)
                for other in (through if forward else back).get((cell, pin), ()):
                    nxt = pins.get(other)
                    if nxt is not None and nxt not in seen_nets:
                        seen_nets.add(nxt)
                        stack.append(nxt)
        return reached

    return walk(design["inputs"], True), walk(design["outputs"], False), untraced


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--exempt", action="append", default=[], metavar="PORT=REASON",
                        help="an input that starts no cone, and why")
    parser.add_argument("--retimed", action="append", default=[], metavar="PORT",
                        help="an input whose check tables the views take from static timing")
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        cells = {}
        for path in args.lib:
            cells.update(read_liberty(path))
        modules = read_netlist(args.netlist)
        instantiated = {cell for module in modules.values() for cell, _, _ in module["instances"]}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise CheckError(f"{args.netlist}: {len(tops)} modules that no other instantiates")
        design = modules[tops[0]]
        for name in modules:
            if name != tops[0]:
                design, copies = flatten(design, modules[name])
                lines.append(f"traced through {copies} copies of {name}")
        if not design["instances"]:
            raise CheckError(f"{args.netlist}: no cell instance read")
        unknown = Counter(cell for cell, _, _ in design["instances"] if cell not in cells)
        for cell in sorted(unknown):
            lines.append(f"FAIL {cell}: {unknown[cell]} instances, in no Liberty file read")
        if unknown:
            raise CheckError(f"{len(unknown)} cell types in no Liberty file")
        exempt = {}
        retimed_reason = "check tables taken from static timing in the views"
        for entry in args.exempt + [f"{port}={retimed_reason}" for port in args.retimed]:
            port, _, reason = entry.partition("=")
            if not reason.strip():
                raise CheckError(f"--exempt {entry}: no reason given")
            bits = {bit for bit in design["inputs"] if bit == port or bit.startswith(port + "[")}
            if not bits:
                raise CheckError(f"--exempt {port}: no such input in the netlist")
            exempt[port] = (bits, reason.strip())
            design["inputs"] -= bits
        forward, backward, untraced = cones(design, cells)
        exempt_only = set()
        if exempt:
            exempt_design = dict(design, inputs=set().union(*(bits for bits, _ in exempt.values())), outputs=set())
            exempt_only = cones(exempt_design, cells)[0] - forward - backward
        if untraced:
            raise CheckError(f"connections not traced on cells with combinational arcs: "
                             f"{', '.join(sorted(untraced)[:5])}{' and more' if len(untraced) > 5 else ''}")
        on_paths = Counter()
        inside = Counter()
        from_exempt = Counter()
        named = {}
        for index, (cell, _, _) in enumerate(design["instances"]):
            outputs = cells[cell]["outputs"]
            arcs = sorted({(pin, related) for pin, related, _ in cells[cell]["arcs"] if related in outputs})
            if not arcs:
                continue
            named[cell] = ", ".join(f"{related} to {pin}" for pin, related in arcs)
            if index in forward or index in backward:
                on_paths[cell] += 1
            elif index in exempt_only:
                from_exempt[cell] += 1
            else:
                inside[cell] += 1
        for cell in sorted(on_paths):
            lines.append(f"FAIL {cell}: {on_paths[cell]} instances on paths from an input or to an output, "
                         f"arcs from an output to an output ({named[cell]})")
            failed = True
        for cell in sorted(from_exempt):
            lines.append(f"from exempt or re-timed inputs only: {cell}, {from_exempt[cell]} instances ({named[cell]})")
        for cell in sorted(inside):
            lines.append(f"register to register only: {cell}, {inside[cell]} instances ({named[cell]})")
        for port, (bits, reason) in sorted(exempt.items()):
            lines.append(f"exempt input {port} ({len(bits)} bits): {reason}")
        verdict = "FAIL" if failed else "PASS"
        lines.append(f"handoff arcs {args.netlist}: {verdict}, {len(design['instances'])} instances, "
                     f"{len(forward)} in the inputs' cones, {len(backward)} in the outputs' cones, "
                     f"{len(cells)} cells in {len(args.lib)} Liberty files; "
                     f"{design['unconnected']} instances connect no pin and are not judged")
    except (CheckError, OSError, UnicodeDecodeError, EOFError) as error:
        lines.append(f"handoff arcs {args.netlist}: FAIL, not judged: {error}")
        failed = True
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
