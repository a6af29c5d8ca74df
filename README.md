# Meaux-RMA

Meaux-RMA is the remote memory-operation unit of an HPC NIC. It executes the
puts, gets and atomics (add, and, or, xor, signed and unsigned min and max,
swap and compare-swap, each with or without fetch) that arrive on the NIC's
four 100 Gb/s network ports against host memory, and keeps the words that
atomics touch in four cache banks of 8 KB each. It is implemented in ASAP7 at
900 MHz as a top level, `meaux_rma`, with 12 SRAMs, and four copies of a
hardened port partition, `rma_port`.

![Top level after placement (run 06): SRAM columns upper left, crossbar band, the four partitions along the bottom](doc/images/meaux_rma_place.png)

**Not signed off.** The partition has had one whole sign-off run (run 04),
whose timing, electrical and mutant misses are fixed since; its record row
and a second whole run are still to come. The
top level is placed, routed and streamed to GDS, but misses setup and hold in
the flow's own reports and has not had a whole sign-off run. The figures below
come from the runs in `runs/` named in each row: run 04 (partition, commit
`e391b72` with the flow of `550105d`), run 05 (top, commit `550105d`), run 06
(top placement, commit `f3f6636`), run 07 (top routing and flat clock
report, commit `370cc08`), the bench figures of sign-off's bench check,
and a CI run of commit `f929906` in a clean clone (function checks and mutants
at both levels).

## Targets and results

The targets are the block implementation specification's. "Run" names the
record in `runs/` or the check that made the figure.

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, 3% uncertainty | slack >= 0 | met at every mode and corner | +56 ps placed; -135 ps, 839 endpoints routed (flow report) | 04, 06, 07 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | met | -118 ps, on the network input pins (flow report) | 04, 07 |
| Port budgets (host 0.5, network 0.9, event 2.0, ring 5 ns) | in the SDC, from mean arrival | sdc check passes | early sdc check passes | 04, CI |
| Utilization | partitions 58%, top 52% | 58.5% placed, 64.2% routed (62.8% in run 07) | 39.2% routed | 04, 07 |
| Channels between partitions | at most 10 um | -- | 8.05 um | 05 |
| SLVT share | at most 25% of cells | 2.6% routed | 2.5% routed | 07 |
| Skew within each domain | 100 ps | 19.5 ps | flat, func SS: clk_core 77.6, clk_port 16.5 ps; shift SS: clk_core 180.4 ps (fails) | 04, 07 |
| Insertion delay from clk_core pin | 600 ps core, 710 ps divided | 231 ps inside the partition | flat, func SS: clk_core 658.8 ps (fails), clk_port 647.1 ps | 04, 07 |
| clk_core against clk_port at crossing registers | within 50 ps | worst pair 15.8 ps over the four copies, func SS (flat) | | 07 |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | 0.14% | not run | 04 |
| Atomics per 1000 clk_core cycles | at least 1000 | 2000 | | bench |
| Requests per 1000 clk_port cycles | at least 1000 | 1000 | | bench |
| Fetch-hit latency | at most 10 clk_port cycles | 8 | | bench |
| Cells | 23,000 per partition, 19,000 top | 25,312 (depth 32) | 44,220 own | 01, 03 |
| Bench, gate-level runs, coverage | pass, 90% lines and branches | pass; 99.6% lines, 99.5% branches | bench passes | 04 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 with the directed bench (24 and 15 with the main bench alone) | 28 of 30, 19 of 20 with the directed bench (23 and 18 alone) | CI |
| DRC, LVS, routing | clean | clean | router markers 0 (flow report); sign-off not run | 04, 07 |

## Open items

What is not yet met is listed below. The sign-off command's open items stand
in `signoff/pending`.

- **Partition sign-off.** Run 04's misses are fixed and checked with
  `--only`, but no second whole run, and no run with `--record`, has been
  made, so `runs/signoff.csv` does not exist yet.
- **Mutants at a release.** Both levels pass the mutants check only with the
  directed bench (`tb/meaux_rma_directed_tb.sv`), which does not count at a
  release; the main bench alone catches 24 and 23 of 30.
- **Top timing.** The top misses setup by 135 ps (the crossbar's long wires)
  and hold by 118 ps (the network input pins, whose budgets count from the
  ideal clk_port edge) in the flow's own reports (run 07).
- **Clock targets.** clk_core insertion is 659 ps against 600 at SS, and its
  skew in shift mode is 180 ps against 100, because the partitions' clk_core
  skips the matching buffer there while the top's branch keeps its delay
  buffers (run 07).
- **Top sign-off.** No whole sign-off run of the top has been made, so its
  DRC, LVS, IR drop, crossing report and clock figures are not measured.
- **Utilization.** The top is at 39.2% against 52%: its outline follows the
  partition row and a 30 um crossbar strip, which routing needed. The
  partition is at 62.8% after the tree, hold buffers and repairs, against 58%.
- **Sizes.** The partition is 25,312 cells at the smallest accepted source
  table depth, 10% over the planned 23,000, and the top's own logic is 44,220
  cells against a planned 19,000 (run 01 and run 03 give the causes).
- **Locked limits.** `cells` in both locked limits files is twice the
  specification's planned size (46,000 and 38,000 against 23,000 and 19,000),
  so sign-off's size check allows 1.5 times the doubled figure.
- **Models.** The message model keeps one open fault of the plan as written
  (`make -C model open`), closed in the RTL by a bank that takes no request
  while a get or put is in progress; three pipeline findings have no directed
  RTL case yet (`doc/design_review.rst`, R18 to R20).
- **Flat timing** across both levels has been read only through the clock
  report; no sign-off run of the top exists.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, directed testbench, reference model and partner models |
| `tests/` | unit benches, own checks (four-state, scan shift, floorplan, utilization, clock report) and their test inputs in `tests/cases/` |
| `model/` | Murphi models of the protocol and of the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and GDS scripts, by level |
| `tools/` | the tools' make include, synthesis script, versions and log excerpts ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | plan, interface specification, protocol models, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The build needs OpenROAD-flow-scripts' ASAP7 platform (`$FLOW_HOME`), OpenROAD,
KLayout with its Python module (`$PYTHON_EXE`), Verilator, the four tools
listed in [tools/README.rst](tools/README.rst), and the installed sign-off
command `signoff`. `make model` installs the Debian package `rumur` if it is
missing. Every result is written under `build/`.

| Command | Does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: sign-off's lock, design, bench and mutants checks at both levels, synthesis, floorplan and placement of the partition, equivalence of its placed netlist to the RTL, early sign-off at both levels, and the floorplan checks |
| `make synth` | synthesis of both levels |
| `make place`, `make route`, `make gds`, `make views` | the layout stages of both levels, and the partition's abstract and timing views |
| `make own-checks` | four-state reset run and scan shift through every chain |
| `make signoff` | every level from RTL to GDS, then the whole sign-off of the partition and of the top |
| `make model` | the protocol models, outside CI |
