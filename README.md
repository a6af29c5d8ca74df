# Meaux-RMA

Meaux-RMA is the remote memory-operation unit of an HPC NIC. It executes the
puts, gets and atomics (add, and, or, xor, signed and unsigned min and max,
swap and compare-swap, each with or without fetch) that arrive on the NIC's
four 100 Gb/s network ports against host memory, and keeps the words that
atomics touch in four cache banks of 8 KB each. It is implemented in ASAP7 at
900 MHz as a top level, `meaux_rma`, with 12 SRAMs, and four copies of a
hardened port partition, `rma_port`.

![Top level after routing (run 11 layout): SRAM columns upper left, crossbar band and strip, the crossbar's wires over the four partitions along the bottom](doc/images/meaux_rma_route.png)

**Not signed off.** The partition passes its whole sign-off (SIGNOFF PASS,
26 checks, run 11, commit `95c252e`). The top's whole sign-off (run 11,
commit `03e2ca5`) passes 26 checks and fails two: static IR drop (3.67%
against the top's 2.0%, at the tag SRAMs), and the port-buffer rule of the
electrical check, which stays open as a limit of the command. Both outlines
meet their goals and their utilization targets. The RTL is frozen at commit
`222f98b` (section below). Release 1.0 has not been made.

The figures below come from run 11: `make signoff` from a clean clone, whose
partition sign-off ran at commit `95c252e`; the top was then built again
and signed off at commit `03e2ca5` (the partition's layout is the same at
both commits), followed by every own check. Bench, coverage and mutant
figures come from sign-off's checks in run 11.

## RTL freeze

The RTL is frozen at commit `222f98b`. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
outlines are derived in `doc/plan.rst` (section 6.2) and their trials are
recorded in run 10:

| Level | Die (um) | Core (um) |
|---|---|---|
| `rma_port` | 100.332 x 100.710 (10,104.4 um2, goal at most 10,300) | 99.252 x 99.630 |
| `meaux_rma` | 481.680 x 240.840 with the top-right 240.840 x 120.420 notched out (bounding box 116,007.8 um2, goal at most 118,000) | 480.600 x 239.760, notch's inner corner at (240.300, 119.880) |

## Targets and results

The targets are the block implementation specification's. "Run" names the
record in `runs/` or the check that made the figure.

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, 3% uncertainty | slack >= 0 | +40.3 ps (every mode and corner met) | +1.3 ps (every mode and corner met) | 11 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +4.4 ps | +5.0 ps | 11 |
| Port budgets (host 0.5, network 0.9, event 2.0, ring 5 ns) | in the SDC, from mean arrival | sdc check passes | sdc check passes | 11 |
| Outline | die area goals in the locked limits | 10,104.4 um2 of 10,300 | 116,007.8 um2 of 118,000 | 11 |
| Utilization, placed | partitions 58%, top 52% | 57.8% (63.3% routed) | 50.8% of its core outside the partitions (54.5% routed) | 11 |
| Channels between partitions | at most 10 um | -- | 8.10 um | 11 |
| SLVT share | at most 25% of cells | 2.3% | 2.7% own cells, 2.5% whole design | 11 |
| Skew within each domain | 100 ps | flat, see the top | flat, clk_core 90.6 ps, clk_port 21.7 ps (SS, both modes) | 11 |
| Insertion delay from clk_core pin | 600 ps core, 710 ps divided | counted in the top's | flat, func SS: clk_core 500.3 ps, clk_port 472.5 ps | 11 |
| clk_core against clk_port at crossing registers | within 50 ps | worst pair 32.0 ps (`u_port3`, shift SS) over the four copies, both modes, SS and FF, flat | | 11 |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | 0.149% | **3.67% VDD, 3.55% VSS (fails 2.0%)**; with the partition 3.79% (fails 3%) | 11 |
| Atomics per 1000 clk_core cycles | at least 1000 | 2000 | | 11 (bench) |
| Requests per 1000 clk_port cycles | at least 1000 | 1000 | | 11 (bench) |
| Fetch-hit latency | at most 10 clk_port cycles | 8 | | 11 (bench) |
| Cells | estimates 23,000 per partition and 19,000 top, plan 25,297 and 44,461 own (`doc/plan.rst`, section 1) | 25,297 at depth 32 | 44,461 own | 11 (`runs/signoff.csv`) |
| Bench, gate-level runs, coverage | pass, 90% lines and branches | pass; 99.6% lines, 99.5% branches | pass; 99.7% lines, 99.6% branches | 11 |
| Mutants | 26 of 30, 14 of 20 in control, with the design's own bench | 27 of 30, 17 of 20 | 28 of 30, 19 of 20 | 11 |
| DRC, LVS, routing | clean | clean | clean | 11 |
| Electrical (slew, load, fanout, port buffers) | Liberty's and the SDC's limits, a buffer at each port | pass | slew, load and fanout pass; the port-buffer rule is open (`tool:` row), `make port-buffers` passes | 11 |

## Open items

What is not yet met is listed below. The sign-off command's open items stand
in `signoff/pending`.

- **Top IR drop.** Sign-off measures 3.67% on VDD and 3.55% on VSS at the
  top against its 2.0% share, worst at the tag SRAMs; with the partition's
  share the IR split is 3.79% against 3% (run 11). The M5 and M6 straps were
  halved to every 10.8 um in run 10 so that the crossbar's wires over the
  partitions routed; run 09, with straps every 5.4 um, dropped 0.91%. Denser
  M5 straps over the SRAMs alone are the next step and have not been run.
- **Top port buffers (`tool:`).** The top leaves its 2,072 network nets to
  the partitions, whose own buffer takes or drives each of those pins, so
  that no top cell stands 105 um from its pin as in run 09. Sign-off's rule
  that every digital port has a buffer reads each partition as a macro and
  counts these ports as unbuffered. The item stands open in
  `signoff/pending` with a reason that starts with `tool:`, and `make
  port-buffers` checks the partition's buffers instead (it passes on run 11
  and fails on its four fault cases). A band of rows under the partitions
  for top buffers, the other way to meet the rule, left 255 to 488 router
  markers in run 08 and has not been tried on this outline.
- **Outline trials.** The trials that led to the top's floorplan, and the
  ones that failed, are in run 10.
- **Release 1.0.** `make handoff` builds the hand-off views, and it and
  `make handoff-check` passed on run 11's layouts (every judged timing row
  and every pin; crossing report 16 of 16 within 50 ps). `doc/integration.rst`
  holds the integration notes. `signoff run --release` has not been run at
  either level, so no release is recorded.
- **Sizes.** The partition is 25,297 cells at the smallest accepted source
  table depth, 10% over the specification's estimate of 23,000, and the top's
  own logic is 44,461 cells against an estimate of 19,000 (run 11). The plan
  takes these counts and gives their causes by unit (`doc/plan.rst`,
  section 1). Both are within sign-off's size check, whose ceiling is 1.5
  times the locked `cells`.
- **Models.** The message model keeps one open fault of the plan as written
  (`make -C model open`), closed in the RTL by a bank that takes no request
  while a get or put is in progress. The exact sequences of review findings
  R18 and R19 pass on faulty RTL copies; longer variants in the bank unit
  bench catch them (`doc/design_review.rst`).
- **Phase outputs after a core reset.** Reading the RTL shows that the
  phase pin registers and the dividers leave reset through two separate
  synchronizers on the same `rst_core_n`; if they resolve a cycle apart,
  both phase outputs can be high for two cycles before the first divided
  edge. No simulation covers it, since the bench releases both together
  (`doc/integration.rst`, section 3.3).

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
| `doc/` | plan, interface specification, integration datasheet, protocol models, design review |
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
| `make layout-checks` | flat timing in every mode at SS and FF, SLVT share, IR split and the partition buffers behind the network ports, each with its fault case |
| `make floorplan-check`, `make utilization-check` | floorplan, scan and utilization targets, each with its fault case |
| `make unit-bank`, `make unit-bank-fault` | the bank unit bench, with the review cases R18 to R20, and those cases on faulty copies |
| `make handoff` | the hand-off views of both levels in `build/handoff` with a manifest (GDS, LEF, Liberty per corner, netlists, SPEF, SDC for both modes, the crossing report), read from the layouts in `build/`; `make handoff-check` compares the views' timing with flat timing and the LEF pins with the GDS, `make handoff-check-fault` shows those checks failing on their fault cases |
| `make model` | the protocol models, outside CI |

The sign-off command `signoff` is a tool the project needs; the project
writes no copy or wrapper of its checks. The own checks stand in for the
targets it does not measure: flat timing, clock skew and insertion delay at
the top, the crossing report, utilization, SLVT share, the IR split, scan
shift and the four-state reset run. `make port-buffers` stands in for the
command's port-buffer rule, which cannot see a partition's own pin buffers
(`signoff/pending`).
