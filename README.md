# Meaux-RMA

Meaux-RMA is the remote memory-operation unit of an HPC NIC. It executes the
puts, gets and atomics (add, and, or, xor, signed and unsigned min and max,
swap and compare-swap, each with or without fetch) that arrive on the NIC's
four 100 Gb/s network ports against host memory, and keeps the words that
atomics touch in four cache banks of 8 KB each. It is implemented in ASAP7 at
900 MHz as a top level, `meaux_rma`, with 12 SRAMs, and four copies of a
hardened port partition, `rma_port`.

![Top level after routing (run 09 layout): SRAM columns upper left, crossbar band, the four partitions along the bottom](doc/images/meaux_rma_route.png)

**Not signed off.** The partition passes its whole sign-off (SIGNOFF PASS,
26 checks, run 09). The top has been routed clean and streamed to GDS, and
its first whole sign-off run is recorded in run 09 with the misses listed in
`signoff/pending`. The RTL is frozen at commit `222f98b` (section below).
The figures below come from these runs: run 04 (first partition sign-off),
run 08 (top layout at commit `1462c46`, flow reports, flat clock report and
flat timing), run 09 (whole sign-off runs: partition on the layout of
`4994116` with the RTL of `222f98b`; top at commit `6a6bbc8`), sign-off's
bench check for the bench figures, and a CI run of commit `397601b` in a
clean clone for the mutant counts, which come from the design's own bench
alone since the directed cases joined it.

## RTL freeze

The RTL is frozen at commit `222f98b`. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
frozen outlines are derived in `doc/plan.rst` (section 6.2):

| Level | Die (um) | Core (um) |
|---|---|---|
| `rma_port` | 100.116 x 100.170 (10,028.6 um2) | 97.956 x 98.010 |
| `meaux_rma` | 530.280 x 265.140 with the top-right 265.140 x 132.570 notched out (105,448.8 um2) | 528.120 x 262.980, notch's inner corner at (264.060, 131.490) |

## Targets and results

The targets are the block implementation specification's. "Run" names the
record in `runs/` or the check that made the figure.

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, 3% uncertainty | slack >= 0 | +38.4 ps (every mode and corner met) | -0.2 ps at one crossbar register, func SS; met in shift | 09 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +2.8 ps at FF | met in every mode and corner | 09 |
| Port budgets (host 0.5, network 0.9, event 2.0, ring 5 ns) | in the SDC, from mean arrival | sdc check passes | sdc check passes | 09 |
| Utilization | partitions 58%, top 52% | 59.4% placed, 63.1% routed | 37.3% placed, 39.7% routed, of its core outside the partitions | 09 |
| Channels between partitions | at most 10 um | -- | 8.05 um | 05 |
| SLVT share | at most 25% of cells | 2.7% | 2.5% own cells, 2.6% whole design | 09 |
| Skew within each domain | 100 ps | 15.7 ps | flat, clk_core 62 ps in func and in shift, clk_port 18 ps (SS) | 09 |
| Insertion delay from clk_core pin | 600 ps core, 710 ps divided | 203 ps inside the partition | flat, func SS: clk_core 515 ps, clk_port 502 ps | 09 |
| clk_core against clk_port at crossing registers | within 50 ps | worst pair 20.7 ps over the four copies (func SS), 37.0 ps (shift SS), flat | | 09 |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | 0.17% | 0.91%; with the partition 1.07% at worst (VSS) | 09 |
| Atomics per 1000 clk_core cycles | at least 1000 | 2000 | | bench |
| Requests per 1000 clk_port cycles | at least 1000 | 1000 | | bench |
| Fetch-hit latency | at most 10 clk_port cycles | 8 | | bench |
| Cells | estimates 23,000 per partition and 19,000 top, plan 25,297 and 44,461 own (`doc/plan.rst`, section 1, from run 09) | 25,297 at depth 32 | 44,461 own | 09 (`runs/signoff.csv`) |
| Bench, gate-level runs, coverage | pass, 90% lines and branches | pass; 99.6% lines, 99.5% branches | pass; 99.7% lines, 99.6% branches | 09 |
| Mutants | 26 of 30, 14 of 20 in control, with the design's own bench | 27 of 30, 17 of 20 | 28 of 30, 19 of 20 | CI |
| DRC, LVS, routing | clean | clean | clean | 09 |

## Open items

What is not yet met is listed below. The sign-off command's open items stand
in `signoff/pending`.

- **Top electrical.** Sign-off counts 166 slew faults at SS (run 09): test
  enables of clock gates that the tree builder moved away from the `scan_en`
  tree (up to 774 ps), and long data and network input nets, most within
  40 ps of the 320 ps limit. The network input pins stand right under the
  partition pins that they feed, so their buffers stand above the
  partitions. A band of rows under the partitions cleared those slews but
  left the detailed route with 255 to 488 markers, and was taken out (run 08).
- **Top setup.** One crossbar register misses setup by 0.2 ps at SS (run 09).
- **Flat timing.** In the functional mode at SS two `scan_in` ports miss
  setup by up to 10.9 ps when their budget counts from the flat design's mean
  clk_core arrival; the top's own timing meets them (run 09).
- **Utilization.** The top is at 39.7% against 52%: its outline follows the
  partition row and a 30 um crossbar strip, which routing needed. The
  partition is at 63.1% after the tree, hold buffers and repairs (59.4%
  placed), against 58%.
- **Sizes.** The partition is 25,297 cells at the smallest accepted source
  table depth, 10% over the specification's estimate of 23,000, and the top's
  own logic is 44,461 cells against an estimate of 19,000 (run 09). The plan
  takes these counts and gives their causes by unit (`doc/plan.rst`,
  section 1). Both are within sign-off's size check, whose ceiling is 1.5
  times the locked `cells` (run 09).
- **Models.** The message model keeps one open fault of the plan as written
  (`make -C model open`), closed in the RTL by a bank that takes no request
  while a get or put is in progress. The exact sequences of review findings
  R18 and R19 pass on faulty RTL copies; longer variants in the bank unit
  bench catch them (`doc/design_review.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, reference model and partner models |
| `tests/` | unit benches, own checks (four-state, scan shift, floorplan, utilization, clock report, flat timing, SLVT share, IR split) and their test inputs in `tests/cases/` |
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
| `make ci` | the test command, run by `.ci/run`: sign-off's lock, design, bench, coverage and mutants checks at both levels, synthesis, floorplan and placement of the partition, equivalence of its placed netlist to the RTL, early sign-off at both levels, and the floorplan checks |
| `make synth` | synthesis of both levels |
| `make place`, `make route`, `make gds`, `make views` | the layout stages of both levels, and the partition's abstract and timing views |
| `make signoff` | both levels from RTL to GDS, the whole sign-off of the partition and then of the top (`SIGNOFF_FLAGS=--record` records their figures), and every own check below; it fails if any step failed |
| `make own-checks` | four-state reset run and scan shift through every chain |
| `make clock-report` | flat clock skew, insertion delay and the crossing report, per mode and corner |
| `make layout-checks` | flat timing in every mode at SS and FF, SLVT share and IR split, each with its fault case |
| `make floorplan-check`, `make utilization-check` | floorplan, scan and utilization targets, each with its fault case |
| `make unit-bank`, `make unit-bank-fault` | the bank unit bench, with the review cases R18 to R20, and those cases on faulty copies |
| `make model` | the protocol models, outside CI |

The sign-off command `signoff` is a tool the project needs; the project
writes no copy or wrapper of its checks. The own checks stand in for the
targets it does not measure: flat timing, clock skew and insertion delay at
the top, the crossing report, utilization, SLVT share, the IR split, scan
shift and the four-state reset run.
