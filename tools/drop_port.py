# ---------------------------------------------------------------------------
# drop_port.py : turns output ports of a netlist into wires
# ---------------------------------------------------------------------------

import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()

# Header of the first module
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
if header is None:
    sys.exit("drop_port: no module header")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port not in names]
if len(kept) != len(ports) - len(names):
    sys.exit("drop_port: port not in the header: " + " ".join(names))
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

# Declarations
for name in names:
    pattern = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;")
    text, count = pattern.subn(lambda match: "wire" + match.group(1) + name + ";", text, count=1)
    if count != 1:
        sys.exit("drop_port: no output declaration of " + name)

sys.stdout.write(text)
