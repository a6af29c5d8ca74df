#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# swap_flop_inputs.py : netlist fault, two flops swap their data inputs
# ---------------------------------------------------------------------------

import re
import sys

FIRST = '\\u_host_port.capture_data[0]$_DFF_P_ '
SECOND = '\\u_host_port.capture_data[1]$_DFF_P_ '

text = open(sys.argv[1]).read()
nets = []
for name in (FIRST, SECOND):
    start = text.find(name)
    if start < 0:
        sys.exit('no instance ' + name)
    match = re.compile(r'\.D\(([^)]*)\)').search(text, start)
    nets.append((match.start(1), match.end(1), match.group(1)))
(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(nets)
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
sys.stdout.write(text)
