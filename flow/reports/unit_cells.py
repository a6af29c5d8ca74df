#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_cells.py : synthesized cells by unit, as plan tables
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "SN", "CON", "H", "L", "rd_out"}
MACRO = re.compile(r"^fakeram")
ANONYMOUS = re.compile(r"^_\d+_$")
NET = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)(\[\d+\])?$|^\d+'[bh][0-9a-fA-FxXzZ]+$")
INSTANCE_START = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);")
TIES = "ties to outputs"

# Rows by level: label and the instance names it takes
PARTITION_ROWS = [
    ("``rma_ingress``", r"u_ingress\."),
    ("``rma_source_table``", r"u_source_table\."),
    ("``rma_issue``", r"u_issue\."),
    ("``rma_port_crossing``", r"u_crossing\."),
    ("``rma_egress``", r"u_egress\."),
    ("``rma_ring_node``", r"u_ring_node\."),
    ("``rma_reset_sync``", r"u_core_reset_sync\."),
]

TOP_ROWS = [
    ("``rma_host_port``", r"u_host_port\."),
    ("``rma_event_port``", r"u_event_port\."),
    ("``rma_crossbar``", r"u_crossbar\."),
] + [
    (f"``rma_bank`` {bank}", rf"u_bank{bank}\.") for bank in range(4)
] + [
    ("``rma_clock_gen``", r"u_clock_gen\."),
    ("phase registers of ``meaux_rma``", r"[a-z_]+\$"),
    ("``rma_ring_node``", r"u_ring_node\."),
    ("``rma_reset_sync``", r"u_reset_sync\."),
]

BANK_PARTS = [
    ("input queue (``rma_bank_queue``)", r"u_queue\."),
    ("data path, ALU and write registers (``rma_bank_data``)", r"u_data\."),
    ("result register and completion record (``rma_bank_response``)", r"u_response\."),
    ("LRU bits (``rma_bank_lru``)", r"u_lru\."),
    ("tag path and control (``rma_bank``, ``rma_sram_tag``)", r""),
]

# Cells between two register groups, counted with the driving unit because
# the RTL holds them there
PARTITION_MOVES = [
    (r"u_ingress\.g_slot", r"u_issue\.beat_data", "``rma_ingress``"),
]


class ReportError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as source:
        text = source.read()
    header_end = text.index(");")
    inputs = set()
    for line in text[header_end:].splitlines():
        match = PORT.match(line)
        if match and match.group(1) == "input":
            if match.group(2) is None:
                inputs.add(match.group(4))
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{match.group(4)}[{bit}]")

    instances = []
    lines = text[header_end:].splitlines()
    index = 0
    while index < len(lines):
        start = INSTANCE_START.match(lines[index])
        index += 1
        if not start:
            continue
        body = []
        while index < len(lines) and not lines[index].strip().startswith(");"):
            body.append(lines[index])
            index += 1
        if index == len(lines):
            raise ReportError(f"{path}: instance {start.group(2)} has no end")
        pins = []
        for connection in re.finditer(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", " ".join(body)):
            pin, expression = connection.group(1), connection.group(2).strip()
            if expression.startswith("{"):
                nets = [net.strip() for net in expression.strip("{} ").split(",")]
            else:
                nets = [expression] if expression else []
            for net in nets:
                net = net.replace(" ", "")
                if not NET.match(net):
                    raise ReportError(f"{start.group(2)}.{pin}: connection {net} not read")
                pins.append((pin, net))
        instances.append((start.group(1), start.group(2).lstrip("\\"), pins))

    declared = sum(1 for line in lines if INSTANCE_START.match(line))
    if declared != len(instances) or not instances:
        raise ReportError(f"{path}: read {len(instances)} instances of {declared}")
    return inputs, instances


# ---------------------------------------------------------------------------
# Shares of anonymous logic
# ---------------------------------------------------------------------------

# Each anonymous cell is shared in equal parts among its fan-out branches, and
# a branch ends at a named cell or a macro. A cell that reaches only outputs
# or partition pins takes the shares of the cells that drive it.
def owners(inputs, instances, row_of):
    kinds = []
    for master, name, _ in instances:
        if MACRO.match(master):
            kinds.append("macro")
        elif "_ASAP7_" in master:
            kinds.append("anonymous" if ANONYMOUS.match(name) else "named")
        else:
            kinds.append("partition")

    driver = {}
    loads = defaultdict(list)
    for number, (master, name, pins) in enumerate(instances):
        if kinds[number] == "partition":
            continue
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                if net in driver:
                    raise ReportError(f"net {net} has two drivers")
                driver[net] = number
            else:
                loads[net].append(number)
    for number, (master, name, pins) in enumerate(instances):
        if kinds[number] == "partition":
            for pin, net in pins:
                if net not in driver and net not in inputs and "'" not in net:
                    driver[net] = number

    fanout = defaultdict(list)
    fanin = defaultdict(list)
    for net, source in driver.items():
        for load in loads[net]:
            fanout[source].append(load)
            fanin[load].append(source)

    forward = {}
    order = topological(instances, kinds, fanout)
    for number in reversed(order):
        share = defaultdict(float)
        branches = 0
        for load in fanout[number]:
            if kinds[load] == "anonymous":
                if not forward[load]:
                    continue
                for row, part in forward[load].items():
                    share[row] += part
            else:
                share[row_of(instances[load][1])] += 1
            branches += 1
        forward[number] = {row: part / branches for row, part in share.items()} if branches else {}

    result = {}
    for number in order:
        if forward[number]:
            result[number] = forward[number]
            continue
        share = defaultdict(float)
        branches = 0
        for source in fanin[number]:
            if kinds[source] == "anonymous":
                for row, part in result[source].items():
                    share[row] += part
            elif kinds[source] == "named":
                share[row_of(instances[source][1])] += 1
            else:
                continue
            branches += 1
        result[number] = {row: part / branches for row, part in share.items()} if branches else {TIES: 1.0}
    return kinds, result, fanout, fanin


def topological(instances, kinds, fanout):
    waiting = defaultdict(int)
    for number, kind in enumerate(kinds):
        if kind == "anonymous":
            for load in fanout[number]:
                if kinds[load] == "anonymous":
                    waiting[load] += 1
    ready = [number for number, kind in enumerate(kinds) if kind == "anonymous" and not waiting[number]]
    order = []
    while ready:
        number = ready.pop()
        order.append(number)
        for load in fanout[number]:
            if kinds[load] == "anonymous":
                waiting[load] -= 1
                if not waiting[load]:
                    ready.append(load)
    anonymous = sum(1 for kind in kinds if kind == "anonymous")
    if len(order) != anonymous:
        raise ReportError(f"combinational loop: {anonymous - len(order)} cells not ordered")
    return order


def between(instances, kinds, fanout, fanin, source_pattern, sink_pattern):
    def cone(starts, neighbours):
        seen = set()
        stack = list(starts)
        while stack:
            for neighbour in neighbours[stack.pop()]:
                if kinds[neighbour] == "anonymous" and neighbour not in seen:
                    seen.add(neighbour)
                    stack.append(neighbour)
        return seen

    sources = [number for number, item in enumerate(instances) if re.match(source_pattern, item[1])]
    sinks = [number for number, item in enumerate(instances) if re.match(sink_pattern, item[1])]
    if not sources or not sinks:
        raise ReportError(f"no instance matches {source_pattern} or {sink_pattern}")
    return cone(sources, fanout) & cone(sinks, fanin)


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def row_function(rows):
    def row_of(name):
        for label, pattern in rows:
            if re.match(pattern, name):
                return label
        raise ReportError(f"instance {name} belongs to no row")
    return row_of


def count(instances, kinds, shares, row_of):
    cells = defaultdict(float)
    flops = defaultdict(int)
    gates = defaultdict(int)
    for number, (master, name, _) in enumerate(instances):
        if kinds[number] == "named":
            row = row_of(name)
            cells[row] += 1
            if master.startswith("DFF"):
                flops[row] += 1
            elif master.startswith("ICG"):
                gates[row] += 1
        elif kinds[number] == "anonymous":
            for row, part in shares[number].items():
                cells[row] += part
    return cells, flops, gates


# Largest remainders, so that the rows add up to the total
def whole(values):
    floors = {key: int(value) for key, value in values.items()}
    left = round(sum(values.values())) - sum(floors.values())
    for key in sorted(values, key=lambda key: floors[key] - values[key])[:left]:
        floors[key] += 1
    return floors


def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(values):
        return "  ".join(
            str(value).ljust(width) if column == 0 else str(value).rjust(width)
            for column, (value, width) in enumerate(zip(values, widths))).rstrip()
    return "\n".join([rule, line(header), rule] + [line(values) for values in rows] + [rule])


def figure(value):
    return f"{value:,}"


def unit_table(labels, cells, flops, gates):
    rounded = whole(cells)
    rows = []
    for label in labels:
        if label not in cells:
            continue
        logic = rounded[label] - flops[label] - gates[label]
        rows.append([label, figure(rounded[label]), figure(flops[label]), figure(gates[label]), figure(logic)])
    total = sum(rounded.values())
    rows.append(["total", figure(total), figure(sum(flops.values())), figure(sum(gates.values())),
                 figure(total - sum(flops.values()) - sum(gates.values()))])
    return table(["Unit", "Cells", "Flops", "Clock gates", "Logic"], rows), total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rma_port", "meaux_rma"])
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    inputs, instances = read_netlist(arguments.netlist)
    standard = sum(1 for master, _, _ in instances if "_ASAP7_" in master)

    if arguments.level == "rma_port":
        row_of = row_function(PARTITION_ROWS)
        kinds, shares, fanout, fanin = owners(inputs, instances, row_of)
        for source_pattern, sink_pattern, row in PARTITION_MOVES:
            moved = between(instances, kinds, fanout, fanin, source_pattern, sink_pattern)
            for number in moved:
                shares[number] = {row: 1.0}
            print(f"{len(moved)} cells between {source_pattern} and {sink_pattern} counted with {row}")
        cells, flops, gates = count(instances, kinds, shares, row_of)
        text, total = unit_table([label for label, _ in PARTITION_ROWS] + [TIES], cells, flops, gates)
        print(text)
    else:
        unit_of = row_function(TOP_ROWS)
        part_of = row_function(BANK_PARTS)

        def row_of(name):
            unit = unit_of(name)
            if unit.startswith("``rma_bank``"):
                return unit + " / " + part_of(name.split(".", 1)[1])
            return unit

        kinds, shares, _, _ = owners(inputs, instances, row_of)
        cells, flops, gates = count(instances, kinds, shares, row_of)

        # Units, banks added up from their rounded parts
        rounded = whole(cells)
        unit_cells, unit_flops, unit_gates = defaultdict(int), defaultdict(int), defaultdict(int)
        for row in cells:
            unit = row.split(" / ")[0]
            unit_cells[unit] += rounded[row]
            unit_flops[unit] += flops[row]
            unit_gates[unit] += gates[row]
        text, total = unit_table([label for label, _ in TOP_ROWS] + [TIES], unit_cells, unit_flops, unit_gates)
        print(text)

        # Bank parts, one column per bank
        rows = []
        for part, _ in BANK_PARTS:
            keys = [f"``rma_bank`` {bank} / {part}" for bank in range(4)]
            part_flops = {flops[key] for key in keys}
            part_gates = {gates[key] for key in keys}
            if len(part_flops) != 1 or len(part_gates) != 1:
                raise ReportError(f"{part}: flops or clock gates differ between banks")
            rows.append([part] + [figure(rounded[key]) for key in keys]
                        + [figure(part_flops.pop()), figure(part_gates.pop())])
        sums = [sum(rounded[f"``rma_bank`` {bank} / {part}"] for part, _ in BANK_PARTS) for bank in range(4)]
        bank_flops = sum(flops[f"``rma_bank`` 0 / {part}"] for part, _ in BANK_PARTS)
        bank_gates = sum(gates[f"``rma_bank`` 0 / {part}"] for part, _ in BANK_PARTS)
        rows.append(["bank"] + [figure(value) for value in sums] + [figure(bank_flops), figure(bank_gates)])
        print()
        print(table(["Part", "Bank 0", "Bank 1", "Bank 2", "Bank 3", "Flops each", "Clock gates each"], rows))

    if total != standard:
        raise ReportError(f"rows add up to {total} cells, the netlist holds {standard}")
    print(f"{standard} standard cells in {arguments.netlist}")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError, ValueError) as error:
        print(f"unit_cells: {error}", file=sys.stderr)
        sys.exit(1)
