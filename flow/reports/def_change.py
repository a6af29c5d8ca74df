#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# def_change.py : cells and wires changed between two DEFs
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys


def statements(text, section):
    """Statements of a DEF section, each from '-' to ';'."""
    match = re.search(r'^%s\s+\d+\s*;(.*?)^END %s' % (section, section), text, re.S | re.M)
    if match is None:
        sys.exit('no %s section' % section)
    body = match.group(1)
    result = []
    for statement in re.split(r';\s*\n', body):
        statement = statement.strip()
        if statement.startswith('-'):
            result.append(' '.join(statement.split()))
    return result


def components(text):
    cells = {}
    for statement in statements(text, 'COMPONENTS'):
        words = statement.split()
        name, master = words[1], words[2]
        match = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', statement)
        place = match.groups() if match else None
        cells[name] = (master, place)
    return cells


def nets(text, section):
    result = {}
    for statement in statements(text, section):
        name = statement.split()[1]
        head, _, wiring = statement.partition(' + ROUTED ')
        pins = tuple(sorted(re.findall(r'\( (\S+) (\S+) \)', head.split(' + ')[0])))
        result[name] = (pins, wiring)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base', help='DEF of the released layout')
    parser.add_argument('changed', help='DEF after the change')
    parser.add_argument('--fill', default='FILLER*,DECAP*,TAPCELL*',
                        help='masters counted apart, as fill')
    parser.add_argument('--json', help='figures as JSON')
    args = parser.parse_args()

    with open(args.base) as handle:
        base_text = handle.read()
    with open(args.changed) as handle:
        changed_text = handle.read()
    fill_patterns = [re.compile(pattern.replace('*', '.*') + '$') for pattern in args.fill.split(',')]

    def is_fill(master):
        return any(pattern.match(master) for pattern in fill_patterns)

    base_cells = components(base_text)
    changed_cells = components(changed_text)
    figures = {}
    lines = []
    for kind in ('logic', 'fill'):
        base_names = {name for name, (master, _) in base_cells.items() if is_fill(master) == (kind == 'fill')}
        changed_names = {name for name, (master, _) in changed_cells.items()
                         if is_fill(master) == (kind == 'fill')}
        added = sorted(changed_names - base_names)
        removed = sorted(base_names - changed_names)
        common = base_names & changed_names
        resized = sorted(name for name in common if base_cells[name][0] != changed_cells[name][0])
        moved = sorted(name for name in common if base_cells[name][1] != changed_cells[name][1])
        unchanged = len(common) - len(set(resized) | set(moved))
        figures[kind] = {'base': len(base_names), 'added': added, 'removed': removed,
                         'resized': resized, 'moved': moved, 'unchanged': unchanged}
        lines.append('%-6s cells: %d in the base, %d added, %d removed, %d resized, %d moved, '
                     '%d unchanged (%.4f%%)' % (kind, len(base_names), len(added), len(removed), len(resized),
                                                len(moved), unchanged, 100.0 * unchanged / max(1, len(base_names))))
        if kind == 'logic':
            for title, names in (('added', added), ('removed', removed), ('resized', resized), ('moved', moved)):
                for name in names:
                    before = base_cells.get(name, ('', None))
                    after = changed_cells.get(name, ('', None))
                    lines.append('  %-8s %-36s %s %s -> %s %s' % (title, name, before[0], before[1],
                                                                    after[0], after[1]))

    for section in ('NETS', 'SPECIALNETS'):
        base_nets = nets(base_text, section)
        changed_nets = nets(changed_text, section)
        added = sorted(set(changed_nets) - set(base_nets))
        removed = sorted(set(base_nets) - set(changed_nets))
        common = set(base_nets) & set(changed_nets)
        reconnected = sorted(name for name in common if base_nets[name][0] != changed_nets[name][0])
        rerouted = sorted(name for name in common if base_nets[name][1] != changed_nets[name][1])
        unchanged = len(common) - len(set(reconnected) | set(rerouted))
        figures[section.lower()] = {'base': len(base_nets), 'added': added, 'removed': removed,
                                    'reconnected': reconnected, 'rerouted': rerouted, 'unchanged': unchanged}
        lines.append('%-11s %d in the base, %d added, %d removed, %d reconnected, %d rerouted, '
                     '%d unchanged (%.4f%%)' % (section.lower(), len(base_nets), len(added), len(removed),
                                                len(reconnected), len(rerouted), unchanged,
                                                100.0 * unchanged / max(1, len(base_nets))))
        if section == 'NETS':
            for title, names in (('added', added), ('removed', removed), ('reconnected', reconnected),
                                 ('rerouted', rerouted)):
                for name in names:
                    lines.append('  %-11s %s' % (title, name))

    print('\n'.join(lines))
    if args.json:
        with open(args.json, 'w') as handle:
            json.dump(figures, handle, indent=1)


if __name__ == '__main__':
    main()
