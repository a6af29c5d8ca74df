# Meaux-RMA

Meaux-RMA is the remote memory-operation unit of an HPC NIC. It executes the
puts, gets and atomics (add, and, or, xor, signed and unsigned min and max,
swap and compare-swap, each with or without fetch) that arrive on the NIC's
four 100 Gb/s network ports against host memory, and keeps the words that
atomics touch in four cache banks of 8 KB each. It is implemented in ASAP7 at
900 MHz as a top level, `meaux_rma`, with 12 SRAMs, and four copies of a
hardened port partition, `rma_port`.

![Top level after routing (run 13 layout): SRAM columns upper left, crossbar band and strip, the four partitions along the bottom on the port band](doc/images/meaux_rma_route.png)

**Signed off, release 1.0.** Run 13 (commit `f01262b`, a clean clone,
`make signoff SIGNOFF_FLAGS="--record -j 14" THREADS=8`): the partition
passes its whole sign-off (SIGNOFF PASS, 27 checks), the top passes its
whole sign-off (SIGNOFF PASS, 29 checks), and every own check of
`make signoff` passes, flat timing in both modes at SS and FF included.
Release 1.0 is commit `f8bad5a`, whose design files are those of
`f01262b`: `signoff run --release` on run 13's layouts gave SIGNOFF PASS at
both levels (partition 28 checks, top 30, the record check included), with
nothing open (`runs/13_clock_balance.rst`). The RTL is frozen at commit
`222f98b`.

The figures below come from run 13 unless the run column says otherwise.
Its floorplan, placement, tree, routing and ECO are run 12's, database for
database, and it adds a stage that balances each partition's two clocks
after the ECO. The commits after `f01262b` hold documents and records, and
one edit of that stage (`7ec7712`, the marking of the nets around its
buffer) that gave the same final DEF and slacks when rerun on run 13's ECO
database; the layouts were not rebuilt at it.
The hand-off views (`make handoff`) were built and checked on the same
layouts in the same clone.

## RTL freeze

The RTL is frozen at commit `222f98b`. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
outlines are derived in `doc/plan.rst` (section 6.2) and their trials are
recorded in run 10; the port band under the partition row, which lifts the
row and the top's lower half by 2.16 um, in run 12:

| Level | Die (um) | Core (um) |
|---|---|---|
| `rma_port` | 100.332 x 100.710 (10,104.4 um2, goal at most 10,300) | 99.252 x 99.630 |
| `meaux_rma` | 481.680 x 243.000 with the top-right 240.840 x 120.420 notched out (bounding box 117,048.2 um2, goal at most 118,000) | 480.600 x 242.460, notch's inner corner at (240.300, 122.040) |

## Targets and results

The targets are the block implementation specification's. "Run" names the
record in `runs/` or the check that made the figure.

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, 3% uncertainty | slack >= 0 | +40.3 ps (every mode and corner met) | +7.4 ps (every mode and corner met); flat +2.82 ps | 13 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +4.4 ps | +1.4 ps (sign-off, partitions through their views); flat +6.89 ps at FF | 13 |
| Port budgets (host 0.5, network 0.9, event 2.0, ring 5 ns) | in the SDC, from mean arrival | sdc check passes | sdc check passes | 13 |
| Outline | die area goals in the locked limits | 10,104.4 um2 of 10,300 | 117,048.2 um2 of 118,000 | 13 |
| Utilization, placed | partitions 58%, top 52% | 57.8% | 50.0% of its core outside the partitions | 13 |
| Channels between partitions | at most 10 um | -- | 8.10 um | 12 (same floorplan in 13) |
| SLVT share | at most 25% of cells | 0.1% placed, 2.3% routed | 0.6% placed; 2.8% routed, whole design | 13 |
| Skew within each domain | 100 ps | flat, see the top | flat, clk_core 72.7 ps, clk_evt 92.1 ps, clk_port 32.6 ps (SS, both modes) | 13 |
| Insertion delay from clk_core pin | 600 ps core, 710 ps divided | counted in the top's | flat, func SS: clk_core 478.7 ps, clk_port 485.2 ps, clk_evt 376.9 ps | 13 |
| clk_core against clk_port at crossing registers | within 50 ps | worst pair 18.4 ps (`u_port1`, shift SS) over the four copies, both modes, SS and FF, flat | | 13 |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | 0.125% VDD, 0.149% VSS | 1.46% VDD, 1.18% VSS; with the partition 1.59% and 1.33% (`make ir-split`) | 13 |
| Atomics per 1000 clk_core cycles | at least 1000 | 2000 | | 13 (bench) |
| Requests per 1000 clk_port cycles | at least 1000 | 1000 | | 13 (bench) |
| Fetch-hit latency | at most 10 clk_port cycles | 8 | | 13 (bench) |
| Cells | estimates 23,000 per partition and 19,000 top, plan 25,297 and 44,461 own (`doc/plan.rst`, section 1) | 25,297 at depth 32 | 44,461 own | 13 (`runs/signoff.csv`) |
| Bench, gate-level runs, coverage | pass, 90% lines and branches | pass; 99.6% lines, 99.5% branches | pass; 99.7% lines, 99.6% branches | 13 |
| Mutants | 26 of 30, 14 of 20 in control, with the design's own bench | 27 of 30, 17 of 20 | 28 of 30, 19 of 20 | 13 |
| DRC, LVS, routing | clean | clean | clean | 13 |
| Electrical (slew, load, fanout, port buffers) | Liberty's and the SDC's limits, a buffer at each port | pass | pass, a buffer at each of the 2,072 network ports in the port band | 13 |

## Open items

Nothing stands in `signoff/pending`: both levels sign off without an open
item. What remains is listed below.

- **Hold of `scan_en` at the source.** The hand-off check times every port
  budget from the clock's source as well. Counted so, `scan_en` in the
  shift mode misses hold into `u_port0` by 4.47 ps at FF in flat timing
  (run 13), where run 11 kept 94.2 ps. Run 14 traced the change to the top's
  `scan_en` buffer tree, which since run 12 feeds `u_port0` through a branch
  of its own, and found that the case cannot arise: counted from the source,
  every `clk_core` input misses hold at the top's own registers by far more
  (`scan_en` by 184.8 ps), and with the constraints' budgets flat timing
  meets `scan_en` everywhere (+220.8 ps into `u_port0`). No ECO is needed
  (`runs/14_scan_enable_hold.rst`, `doc/integration.rst` section 8.2).
- **Surviving mutants.** Sign-off's mutants check passes at both levels,
  and the bench has no test yet that catches these survivors of run 13. In
  the partition: `rma_ingress.sv:178` (bit 2 of the credit sum stuck at 1
  in the grant compare), `rma_source_table.sv:140` (bit 14 of a constant
  inverted in the source lookup), `rma_ring_node.sv:202` (the snapshot
  condition inverted), and in control `rma_issue.sv:454` (`pick_put` stuck
  at 1), `rma_port_crossing.sv:111` (`capture & beat_last` stuck at 0 in the
  bypass) and `rma_ring_node.sv:182` (`snapshot_ack_ring` stuck at 1). At
  the top: `rma_issue.sv:454` (bit 1 of the data-phase bank stuck at 0),
  `rma_source_table.sv:148` (bit 1 of the valid count inverted) and in
  control `rma_issue.sv:162` (`idle` stuck at 1). The lists stand in
  `build/signoff/<level>/mutants/mutants.csv`.
- **Fences in the final database.** The finish stage writes the final
  database without fences, and the cells stay where the fences put them.
  With the fences kept, sign-off's legality check counts all 49 cells of
  the clock generator's region outside it, although each lies inside its
  box. Run 14 (`runs/14_fence_case.rst`, `make fence-case`) found the DEF's
  regions and groups right and the check wrong: it misplaces a region by
  one row for every row height below it that has no row, and the top has
  389 such heights under the partitions. A 26-cell case shows it with two
  rows taken out under the region.
- **Electrical rounds.** On run 12's layout the ECO's rounds took 454 slew
  and load faults to one or two, then moved between one and five for the
  last ten rounds, as buffers placed halfway on nets that go round the SRAMs
  were legalized away again. A last repair gives the remaining nets the
  strongest buffer and routes them anew (run 12, and the same in run 13:
  one net, from 45 to 8 fF).
- **Outline trials.** The trials that led to the top's floorplan, and the
  ones that failed, are in run 10; the port band and the SRAM grid in run 12.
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
| `make layout-checks` | flat timing in every mode at SS and FF, SLVT share and IR split, each with its fault case |
| `make floorplan-check`, `make utilization-check` | floorplan, scan and utilization targets, each with its fault case |
| `make unit-bank`, `make unit-bank-fault` | the bank unit bench, with the review cases R18 to R20, and those cases on faulty copies |
| `make handoff` | the hand-off views of both levels in `build/handoff` with a manifest (GDS, LEF, Liberty per corner, netlists, SPEF, SDC for both modes, the crossing report), read from the layouts in `build/`; `make handoff-check` compares the views' timing with flat timing and the LEF pins with the GDS, `make handoff-check-fault` shows those checks failing on their fault cases |
| `make model` | the protocol models, outside CI |

The sign-off command `signoff` is a tool the project needs; the project
writes no copy or wrapper of its checks. The own checks stand in for the
targets it does not measure: flat timing, clock skew and insertion delay at
the top, the crossing report, utilization, SLVT share, the IR split, scan
shift and the four-state reset run. `flow/reports/ir_estimate.tcl` gives a
quick drop estimate for comparing power grids; it is no sign-off figure.
