#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# port_buffers.py : partition buffers behind the top's network ports
# ---------------------------------------------------------------------------

import argparse
import re
import sys


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
BIT = re.compile(rf"^({NAME})(?:\s*\[(\d+)\])?$")
CONSTANT = re.compile(r"^\d+'[bh][0-9a-fA-FxXzZ]+$")
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)$", re.S)
PIN = re.compile(rf"\.({NAME})\s*\(\s*(\{{[^}}]*\}}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)


def bits(expression, where):
    """Net bits of a connection, most significant first."""
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        return [bit for part in expression[1:-1].split(",") for bit in bits(part, where)]
    if CONSTANT.match(expression):
        return [expression]
    match = BIT.match(expression)
    if not match:
        raise CheckError(f"{where}: unparsed connection {expression}")
    name, index = match.groups()
    return [name if index is None else f"{name}[{index}]"]


def read_module(path, module):
    """Ports with their widths, and {net: [(instance, cell, pin)]}."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise CheckError(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise CheckError(f"{path}: module {module} has no end")
    body = text[text.find(";", start.end()) + 1:end]

    ports = {}
    loads = {}
    for number, statement in enumerate(body.split(";"), start=1):
        statement = " ".join(statement.split())
        if statement == "":
            continue
        where = f"{path}: statement {number} of {module}"
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind != "wire":
                for name in names.split(","):
                    ports[name.strip()] = (kind, int(high) + 1 if high else None)
            continue
        if statement.startswith("assign "):
            raise CheckError(f"{where}: an assign joins nets, which this check does not follow: {statement[:80]}")
        instance = INSTANCE.match(statement)
        if not instance:
            raise CheckError(f"{where}: unparsed statement {statement[:80]}")
        cell, name, connections = instance.groups()
        found = PIN.findall(connections)
        if connections.strip() and not found:
            raise CheckError(f"{where}: unparsed connections of {name}")
        for pin, expression in found:
            for position, net in enumerate(bits(expression, where)):
                loads.setdefault(net, []).append((name, cell, pin, position, len(bits(expression, where))))
    return ports, loads


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def port_bits(ports, pattern):
    names = []
    for name, (kind, width) in sorted(ports.items()):
        if re.fullmatch(pattern, name):
            names += [name] if width is None else [f"{name}[{index}]" for index in range(width)]
    return names


def main():
    parser = argparse.ArgumentParser(description="check that each network port of the top meets a partition pin "
                                                 "that a buffer of the partition takes or drives")
    parser.add_argument("--top", required=True, help="the top's routed netlist")
    parser.add_argument("--partition", required=True, help="the partition's routed netlist")
    parser.add_argument("--top-module", default="meaux_rma")
    parser.add_argument("--partition-module", default="rma_port")
    parser.add_argument("--ports", default=r"net\d_.*", help="pattern of the top's ports to check")
    parser.add_argument("--buffers", default=r"(BUFx\d+f?|HB\dxp67)_ASAP7_75t_[A-Z]+",
                        help="pattern of buffer cells, delay cells included")
    options = parser.parse_args()

    try:
        top_ports, top_loads = read_module(options.top, options.top_module)
        partition_ports, partition_loads = read_module(options.partition, options.partition_module)
    except CheckError as error:
        print(f"ERROR {error}")
        print("port_buffers: FAIL, netlists not read")
        return 1

    faults = []
    checked = 0
    for port in port_bits(top_ports, options.ports):
        checked += 1
        pins = top_loads.get(port, [])
        if len(pins) != 1 or pins[0][1] != options.partition_module:
            faults.append(f"{port}: meets {', '.join(f'{i}/{p} ({c})' for i, c, p, _, _ in pins) or 'nothing'}, "
                          f"not a partition pin alone")
            continue
        instance, _, pin, position, width = pins[0]
        kind, pin_width = partition_ports.get(pin, (None, None))
        if kind is None:
            faults.append(f"{port}: {instance}/{pin} is no port of {options.partition_module}")
            continue
        inner = pin if pin_width is None else f"{pin}[{pin_width - 1 - position}]"
        cells = partition_loads.get(inner, [])
        if len(cells) != 1 or not re.fullmatch(options.buffers, cells[0][1]):
            faults.append(f"{port}: {instance}/{inner} meets {', '.join(f'{i}/{p} ({c})' for i, c, p, _, _ in cells) or 'nothing'}"
                          f" inside, not one buffer")

    if checked == 0:
        print(f"ERROR no port of {options.top_module} matches {options.ports}")
        print("port_buffers: FAIL, nothing checked")
        return 1
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    verdict = "PASS" if not faults else "FAIL"
    print(f"port_buffers: {verdict}, {checked} network ports, {len(faults)} without a partition pin "
          f"that one buffer of the partition takes or drives")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
