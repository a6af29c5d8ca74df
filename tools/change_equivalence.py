#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# change_equivalence.py : judge of the base-to-change equivalence run
# ---------------------------------------------------------------------------
"""Passes when eqcheck compared every point of the two netlists, found no
undecided point, and found differences at exactly the patch's end points."""

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: change_equivalence.py REPORT.json PATCH.json EXIT_CODE')
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    with open(sys.argv[2]) as handle:
        patch = json.load(handle)
    exit_code = int(sys.argv[3])

    faults = []
    if exit_code != 1 or report.get('verdict') != 'NOT-EQUIVALENT':
        faults.append('eqcheck ended with exit %d, %s; a change must differ' % (exit_code, report.get('verdict')))
    comparison = report.get('comparison', {})
    compared = comparison.get('compare_points_compared')
    comparable = comparison.get('compare_points_comparable')
    if compared is None or compared != comparable:
        faults.append('compared %s of %s points' % (compared, comparable))
    if comparison.get('differences_truncated', True):
        faults.append('the list of differences is cut short')
    diagnosis = report.get('diagnosis', {})
    if diagnosis.get('undecided', 1) != 0:
        faults.append('%s points undecided' % diagnosis.get('undecided'))

    differing = set()
    for difference in comparison.get('differences', []):
        for side in ('golden', 'candidate'):
            differing.add(difference[side].rsplit(':', 1)[0])
    expected = {entry['instance'] for entry in patch['changed']}
    for name in sorted(differing - expected):
        faults.append('differs outside the change: %s' % name)
    for name in sorted(expected - differing):
        faults.append('patched but equal: %s' % name)

    print('points compared: %s; differing: %s' % (compared, ', '.join(sorted(differing)) or 'none'))
    for fault in faults:
        print('FAIL ' + fault)
    if faults:
        sys.exit(1)
    print('PASS the netlists differ at the %d changed end points alone' % len(expected))


if __name__ == '__main__':
    main()
