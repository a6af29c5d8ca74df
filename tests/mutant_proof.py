# ---------------------------------------------------------------------------
# mutant_proof.py : sequential equivalence of a module and its mutant
# ---------------------------------------------------------------------------

# Run inside Yosys: MODULE=rma_issue PATCH=tests/cases/X.patch OUT=DIR yosys -y
# tests/mutant_proof.py. The patch is applied to a copy of rtl/, both copies
# are read with read_slang, and their miter is proved by ABC's dprove from a
# start of zeros, with every input free in every cycle. EXTRA may name more
# files, such as a harness that is read as MODULE from both copies. Only
# "Networks are equivalent" passes; a counterexample, a time-out or any other
# end fails.

import os
import re
import shutil
import subprocess
import sys

from pyosys import libyosys as ys

RTL_FILES = ["rma_pkg.sv", "rma_sync.sv", "rma_reset_sync.sv", "rma_clock_gate.sv",
             "rma_clock_mux.sv", "rma_ring_node.sv", "rma_ingress.sv", "rma_source_table.sv",
             "rma_issue.sv", "rma_port_crossing.sv", "rma_egress.sv", "rma_port.sv",
             "rma_crossbar.sv"]

CLOCK_GATE = "ICGx1_ASAP7_75t_R"

PROVE_SECONDS = int(os.environ.get("PROVE_SECONDS", "600"))


def fail(text):
    print(f"FAIL mutant proof: {text}", flush=True)
    sys.stdout.flush()
    os._exit(1)


def run(design, command):
    ys.run_pass(command, design)


def sig_key(sig):
    return str([(str(bit.wire.name.str()) if bit.wire else "const", bit.offset, bit.data)
                for bit in sig.bits()])


# A flip-flop behind a clock gate loads at the gate's clock edge when the
# enable, latched while the clock was low, is high. It becomes a flip-flop on
# that clock with the enable, so that every register shares one clock.
def open_clock_gates(module):
    gates = {}
    for cell in list(module.cells_.values()):
        if cell.type.str() == "\\" + CLOCK_GATE:
            gated = cell.getPort(ys.IdString("\\GCLK"))
            gates[sig_key(gated)] = cell
    changed = 0
    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if kind not in ("$dff", "$dffe"):
            continue
        clock = cell.getPort(ys.IdString("\\CLK"))
        gate = gates.get(sig_key(clock))
        if gate is None:
            continue
        if cell.getParam(ys.IdString("\\CLK_POLARITY")).as_int() != 1:
            fail(f"{cell.name.str()} takes the falling edge of a gated clock")
        enable = module.Or(ys.IdString("$gate_enable_" + str(changed)),
                           gate.getPort(ys.IdString("\\ENA")), gate.getPort(ys.IdString("\\SE")))
        if kind == "$dffe":
            old = cell.getPort(ys.IdString("\\EN"))
            if cell.getParam(ys.IdString("\\EN_POLARITY")).as_int() != 1:
                old = module.Not(ys.IdString("$gate_inverse_" + str(changed)), old)
            enable = module.And(ys.IdString("$gate_both_" + str(changed)), old, enable)
        else:
            cell.type = ys.IdString("$dffe")
        cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
        cell.setPort(ys.IdString("\\EN"), enable)
        cell.setPort(ys.IdString("\\CLK"), gate.getPort(ys.IdString("\\CLK")))
        changed += 1
    for gate in gates.values():
        module.remove(gate)
    return changed


def read_copy(design, top, folder, name):
    files = " ".join([os.path.join(folder, f) for f in RTL_FILES] + EXTRA)
    run(design, f"read_verilog -lib {BOX}")
    run(design, f"read_slang --top {top} --ignore-timing --ignore-assertions {files}")
    run(design, "proc")
    run(design, "flatten")
    run(design, "delete t:$scopeinfo t:$print")
    run(design, "opt_clean")
    module = design.module(ys.IdString("\\" + top))
    gated = open_clock_gates(module)
    print(f"mutant proof: {name} has {gated} flip-flops behind clock gates", flush=True)
    run(design, "async2sync")
    run(design, f"rename {top} {name}")
    run(design, f"design -stash {name}")


# The modules of one copy, flattened, take the copy's name as a suffix and are
# written out for a harness to instantiate.
def write_renamed(folder, name):
    design = ys.Design()
    files = " ".join(os.path.join(folder, f) for f in RTL_FILES)
    tops = " ".join(f"--top {module}" for module in HARNESS_MODULES)
    run(design, f"read_verilog -lib {BOX}")
    run(design, f"read_slang {tops} --ignore-timing --ignore-assertions {files}")
    run(design, "proc")
    run(design, "delete t:$scopeinfo t:$print")
    run(design, "opt_clean")
    for module in list(design.modules_.values()):
        if module.name.str()[1:] not in HARNESS_MODULES:
            continue
        for cell in module.cells_.values():
            kind = cell.type.str()
            if not kind.startswith("$") and kind != "\\" + CLOCK_GATE:
                fail(f"{module.name.str()} keeps an instance of {kind}")
    for module in list(design.modules_.values()):
        if module.name.str()[1:] not in HARNESS_MODULES:
            design.remove(module)
    for module in HARNESS_MODULES:
        run(design, f"rename {module} {module}_{name}")
    renamed = os.path.join(out, f"{name}.il")
    run(design, f"write_rtlil {renamed}")
    return renamed


# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

top = os.environ.get("MODULE", "")
EXTRA = os.environ.get("EXTRA", "").split()
HARNESS = os.environ.get("HARNESS", "")
HARNESS_MODULES = ["rma_issue", "rma_port_crossing", "rma_crossbar"]
patch = os.environ.get("PATCH", "")
out = os.environ.get("OUT", "")
if not top or not patch or not out:
    fail("MODULE, PATCH and OUT must be set")
if not os.path.isfile(patch):
    fail(f"no patch {patch}")
for extra in EXTRA:
    if not os.path.isfile(extra):
        fail(f"no file {extra}")
if shutil.which("yosys-abc") is None:
    fail("yosys-abc not found")

shutil.rmtree(out, ignore_errors=True)
os.makedirs(out)
for side in ("gold", "gate"):
    shutil.copytree("rtl", os.path.join(out, side, "rtl"))
applied = subprocess.run(["patch", "-s", "-p1", "-d", os.path.join(out, "gate"), "-i",
                          os.path.abspath(patch)], capture_output=True, text=True)
if applied.returncode != 0:
    fail(f"{patch} does not apply: {applied.stdout}{applied.stderr}")

BOX = os.path.join(out, "clock_gate_box.v")
with open(BOX, "w") as box:
    box.write(f"(* blackbox *)\nmodule {CLOCK_GATE} (input CLK, input ENA, input SE, "
              "output GCLK);\nendmodule\n")

# ---------------------------------------------------------------------------
# Miter
# ---------------------------------------------------------------------------

design = ys.Design()
if HARNESS:
    if not os.path.isfile(HARNESS):
        fail(f"no harness {HARNESS}")
    gold = write_renamed(os.path.join(out, "gold", "rtl"), "gold")
    gate = write_renamed(os.path.join(out, "gate", "rtl"), "gate")
    run(design, f"read_verilog -lib {BOX}")
    run(design, f"read_rtlil {gold}")
    run(design, f"read_rtlil {gate}")
    run(design, f"read_verilog -sv {HARNESS}")
    run(design, f"hierarchy -top {top}")
    run(design, "proc")
    run(design, "flatten")
    run(design, "delete t:$scopeinfo")
    run(design, "opt_clean")
    module = design.module(ys.IdString("\\" + top))
    gated = open_clock_gates(module)
    print(f"mutant proof: {top} has {gated} flip-flops behind clock gates", flush=True)
    run(design, "async2sync")
    run(design, f"rename {top} miter")
    outputs = [w.name.str() for w in design.module(ys.IdString("\\miter")).wires_.values()
               if w.port_output]
    if outputs != ["\\trigger"]:
        fail(f"harness {top} must have the single output trigger, not {outputs}")
else:
    read_copy(design, top, os.path.join(out, "gold", "rtl"), "gold")
    read_copy(design, top, os.path.join(out, "gate", "rtl"), "gate")
    run(design, "design -copy-from gold -as gold gold")
    run(design, "design -copy-from gate -as gate gate")
    run(design, "miter -equiv -flatten gold gate miter")
    run(design, "hierarchy -top miter")
    run(design, "delete t:$scopeinfo")
run(design, "opt -fast")
run(design, "setundef -undriven -zero")
run(design, "setundef -init -zero")
run(design, "opt")
run(design, f"write_rtlil {os.path.join(out, 'miter.il')}")
run(design, "dffunmap")
run(design, "formalff -clk2ff")
run(design, "techmap")
run(design, "opt -fast")
run(design, "abc -g AND")
run(design, "opt_clean")
for cell in design.module(ys.IdString("\\miter")).cells_.values():
    if cell.type.str() not in ("$_AND_", "$_NOT_", "$_FF_"):
        fail(f"cell {cell.name.str()} of type {cell.type.str()} left in the miter")
aiger = os.path.abspath(os.path.join(out, "miter.aig"))
run(design, f"write_aiger -zinit -ywmap {aiger}.ywmap {aiger}")

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

script = f"read_aiger {aiger}; strash; print_stats; dprove -v -T {PROVE_SECONDS}"
try:
    # dprove may leave files of its own in its working folder
    proof = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True,
                           timeout=PROVE_SECONDS + 120, cwd=out)
except subprocess.TimeoutExpired:
    fail(f"{top} with {patch}: ABC did not end")
log = proof.stdout + proof.stderr
with open(os.path.join(out, "proof.log"), "w") as handle:
    handle.write(log)
lines = [line for line in log.splitlines() if re.search(r"equivalent|asserted|UNDECIDED|limit", line,
                                                        re.IGNORECASE)]
for line in lines:
    print(f"mutant proof: abc: {line.strip()}", flush=True)
if proof.returncode == 0 and re.search(r"^Networks are equivalent\.", log, re.MULTILINE):
    print(f"PASS mutant proof: {top} with {os.path.basename(patch)} is equivalent", flush=True)
    os._exit(0)
if re.search(r"NOT EQUIVALENT|not equivalent|asserted", log):
    fail(f"{top} with {os.path.basename(patch)} differs at an output")
fail(f"{top} with {os.path.basename(patch)}: undecided")
