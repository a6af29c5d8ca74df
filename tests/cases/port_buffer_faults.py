#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# port_buffer_faults.py : netlists that the port buffer check must fail
# ---------------------------------------------------------------------------

import argparse
import os
import re

parser = argparse.ArgumentParser(description="write faulty copies of the routed netlists")
parser.add_argument("--top", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()
os.makedirs(options.out, exist_ok=True)
top = open(options.top).read()
partition = open(options.partition).read()


def write(case, top_text, partition_text):
    folder = os.path.join(options.out, case)
    os.makedirs(folder, exist_ok=True)
    open(os.path.join(folder, "top.v"), "w").write(top_text)
    open(os.path.join(folder, "partition.v"), "w").write(partition_text)


# A cell of the top on a network net, between the port and the partition
module_end = top.rfind("endmodule")
faulty = top.replace("net0_in_data[3],", "net0_in_data_buffered_3,", 1)
faulty = (faulty[:module_end - len(top) + len(faulty)]
          + " BUFx2_ASAP7_75t_R fault_buffer (.A(net0_in_data[3]),\n    .Y(net0_in_data_buffered_3));\n"
          + faulty[module_end - len(top) + len(faulty):])
write("top_cell", faulty, partition)

# A partition port that meets logic, not a buffer
match = re.search(r"\n(\s*)\w+( \w+ \(\.A\(net_in_data\[5\]\),)", partition)
write("logic_behind_port", top,
      partition.replace(match.group(0), f"\n{match.group(1)}AND2x2_ASAP7_75t_R{match.group(2)}", 1))

# A statement that the check cannot read
write("unparsed", top.replace("endmodule", "assign net0_in_valid = 1'b0;\nendmodule", 1), partition)

# No network port at all
write("no_ports", re.sub(r"net(\d)_", r"link\1_", top), partition)

open(os.path.join(options.out, "cases"), "w").write("top_cell\nlogic_behind_port\nunparsed\nno_ports\n")
