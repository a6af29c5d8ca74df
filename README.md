# Meaux-RMA

Meaux-RMA is the remote memory-operation unit of an HPC NIC. It executes the
puts, gets and atomics (add, and, or, xor, signed and unsigned min and max,
swap and compare-swap, each with or without fetch) that arrive on the NIC's
four 100 Gb/s network ports against host memory, and keeps the words that
atomics touch in four cache banks of 8 KB each. It is implemented in ASAP7 at
900 MHz as a top level, `meaux_rma`, with 12 SRAMs, and four copies of a
hardened port partition, `rma_port`.

![Top level after routing (run 12 layout): SRAM columns upper left, crossbar band and strip, the four partitions along the bottom on the port band](doc/images/meaux_rma_route.png)

**Top and partition pass their whole sign-off; not yet signed off.** Run 12 (commit `289dfda`, a clean clone): the
partition passes its whole sign-off (SIGNOFF PASS, 27 checks) and the top
passes its whole sign-off too (SIGNOFF PASS, 29 checks, port buffers and IR included). Both outlines meet their goals and their utilization
targets. Every own check passes but flat timing, which finds 25 crossing
registers of partitions 2 and 3 short of hold at FF by up to 1.28 ps, so
the design is not yet signed off as the specification asks (open items
below). The RTL is frozen at commit `222f98b`. Release 1.0 has not been
made.

The figures below come from run 12: both levels built by `make
signoff-layouts` in a clean clone of `289dfda` (the partition's layout is
the same as run 11's), their whole sign-off runs with `--record`, and every
own check of `make signoff` run step by step on that build
(`runs/12_port_band.rst` says how and why). The commits after `289dfda`
are documents and a refactor of the ECO's last repair, tried on run 12's
ECO database alone; the layouts were not rebuilt at them.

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
| clk_core setup at SS, 5% OCV, 3% uncertainty | slack >= 0 | +40.3 ps (every mode and corner met) | +7.4 ps (every mode and corner met) | 12 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +4.4 ps | +1.4 ps (sign-off, partitions through their views); flat timing at FF **-1.28 ps** at 25 crossing registers | 12 |
| Port budgets (host 0.5, network 0.9, event 2.0, ring 5 ns) | in the SDC, from mean arrival | sdc check passes | sdc check passes | 12 |
| Outline | die area goals in the locked limits | 10,104.4 um2 of 10,300 | 117,048.2 um2 of 118,000 | 12 |
| Utilization, placed | partitions 58%, top 52% | 57.8% | 50.0% of its core outside the partitions | 12 |
| Channels between partitions | at most 10 um | -- | 8.10 um | 12 |
| SLVT share | at most 25% of cells | 0.1% placed, 2.3% routed | 0.6% placed; 2.8% routed, whole design | 12 |
| Skew within each domain | 100 ps | flat, see the top | flat, clk_core 72.7 ps, clk_evt 92.1 ps, clk_port 27.3 ps (SS, both modes) | 12 |
| Insertion delay from clk_core pin | 600 ps core, 710 ps divided | counted in the top's | flat, func SS: clk_core 478.7 ps, clk_port 470.4 ps, clk_evt 376.9 ps | 12 |
| clk_core against clk_port at crossing registers | within 50 ps | worst pair 34.3 ps (`u_port3`, shift SS) over the four copies, both modes, SS and FF, flat | | 12 |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | 0.125% VDD, 0.149% VSS | 1.46% VDD, 1.18% VSS; with the partition 1.59% and 1.33% (`make ir-split`) | 12 |
| Atomics per 1000 clk_core cycles | at least 1000 | 2000 | | 12 (bench) |
| Requests per 1000 clk_port cycles | at least 1000 | 1000 | | 12 (bench) |
| Fetch-hit latency | at most 10 clk_port cycles | 8 | | 12 (bench) |
| Cells | estimates 23,000 per partition and 19,000 top, plan 25,297 and 44,461 own (`doc/plan.rst`, section 1) | 25,297 at depth 32 | 44,461 own | 12 (`runs/signoff.csv`) |
| Bench, gate-level runs, coverage | pass, 90% lines and branches | pass; 99.6% lines, 99.5% branches | pass; 99.7% lines, 99.6% branches | 12 |
| Mutants | 26 of 30, 14 of 20 in control, with the design's own bench | 27 of 30, 17 of 20 | 28 of 30, 19 of 20 | 12 |
| DRC, LVS, routing | clean | clean | clean | 12 |
| Electrical (slew, load, fanout, port buffers) | Liberty's and the SDC's limits, a buffer at each port | pass | pass, a buffer at each of the 2,072 network ports in the port band | 12 |

## Open items

What is not yet met is listed below. The sign-off command's open items would
stand in `signoff/pending`, which run 12 left without a row.

- **Flat hold at FF.** Flat timing (`make layout-checks`) finds 25
  crossing registers of `u_port2` and `u_port3`, fed by the crossbar, short
  of hold at FF by up to 1.28 ps (run 12); the top's own sign-off, which
  reads the partitions through their timing views, passes hold. The ECO's
  SLVT cells sped up those paths, against the 12 ps hold margin that covers
  the gap between the views and flat timing. Not yet repaired; a hold margin
  on those pins in the ECO is the next step.
- **Release 1.0.** Sign-off refuses `--release` together with `--record`:
  a release run compares its figures with the record that a run of its own
  has written. Run 12 wrote the record; `signoff run --release` has not been
  run at either level since, so no release is recorded.
- **Hand-off on run 12's layouts.** `make handoff` and `make handoff-check`
  passed on run 11's layouts and have not been run on run 12's, whose outline
  grew by the port band. `doc/integration.rst` gives run 12's outline,
  placement, port buffers, grid and IR; its pin positions, clock arrivals,
  scan chains, timing-view comparison and crossing report are still run
  11's.
- **Fences in the final database.** The finish stage writes the final
  database without fences. On run 12's first layout, sign-off's legality
  check counted all 49 cells of the clock generator's fence outside it,
  although each lies inside the fence's box and the flow's own
  check_placement passed; sign-off's placement tool passed copies of the DEF
  without that fence or without the port band's rows. The cells stay where
  the fence put them.
- **Electrical rounds.** On run 12's layout the ECO's rounds took 454 slew
  and load faults to one or two, then moved between one and five for the
  last ten rounds, as buffers placed halfway on nets that go round the SRAMs
  were legalized away again. A last repair gives the remaining nets the
  strongest buffer and routes them anew (run 12: one net, from 45 to 8 fF).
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
