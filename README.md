# Meaux-RMA

Meaux-RMA is the remote memory-operation unit of an HPC NIC. It executes the
puts, gets and atomics (add, and, or, xor, signed and unsigned min and max,
swap and compare-swap, each with or without fetch) that arrive on the NIC's
four 100 Gb/s network ports against host memory, and keeps the words that
atomics touch in four cache banks of 8 KB each. It is implemented in ASAP7 at
900 MHz as a top level, `meaux_rma`, with 12 SRAMs, and four copies of a
hardened port partition, `rma_port`.

![Top level after routing (run 15, release 1.1 layout): SRAM columns upper left, crossbar band and strip, the four partitions along the bottom on the port band](doc/images/meaux_rma_route.png)

**Release 1.1: both levels SIGNOFF PASS in run 15, and with `signoff run --release` on the same layouts.** Release 1.1 is release 1.0's layout with
one functional ECO at the top. Release 1.0 let the phase output registers
leave the core reset by the top's synchronizer and the dividers by the
clock generator's, so that a release of `rst_core_n` near a clock edge could
drop the first phase pulse or give both phases a cycle early
(`make reset-race`, which fails on release 1.0 in both orders,
`runs/14_reset_race.rst`). The RTL change (`2a073dc`) takes the phase pin
registers out of reset by the generator's synchronizer. `make signoff`
builds release 1.0 from its commit in `build/base`, checks it and the
partition against release 1.0's hashes, patches the top's routed database
(one cell added, three pins moved, no base cell moved or removed, 99.95% of
the nets as routed in 1.0), balances the partition clocks again and
finishes (`runs/15_release_1_1.rst`). The partition is release 1.0's, file
for file.

Run 15 (`runs/15_release_1_1.rst`) is `make signoff
SIGNOFF_FLAGS="--record -j 14" THREADS=8` in a clean clone of `af944f2`,
with the figures recorded in `runs/signoff.csv` by commit `9003de1`:

- Base: release 1.0 rebuilt from `f8bad5a` in 48 minutes; its 16 hashed
  layout files equal release 1.0's, and the partition is those files.
- ECO (`make change-report`, from the two final DEFs): logic cells 77,802
  in the base, 1 added (an `AND2x2`), 0 removed, 0 resized, 0 moved, 100%
  unchanged; nets 83,002, 1 added, 5 reconnected, 39 rerouted (6 routed
  again by the stage, 33 neighbours that the router moved), 99.953%
  unchanged; fill 20 added and 22 removed of 279,318. Sign-off's frozen
  check holds ports, pins, pin order, outline, placement and clock tree at
  0 changes.
- Equivalence: sign-off's `equiv` and `rtl` pass on the ECO's netlist; the
  base and ECO netlists differ at 3 of 68,294 compare points, the patch's
  end points, with none undecided (`make equivalence-change`).
- Reset race: `make reset-race` fails on release 1.0's netlist in both
  orders (the fault case) and passes on the 1.1 RTL, synthesis and ECO
  netlist; the reset orders pass.
- Verdicts: `SIGNOFF PASS rma_port: 27 passed` and `SIGNOFF PASS
  meaux_rma: 30 passed`. The own checks all passed, three of them
  (`scan-shift`, `floorplan-check`, `floorplan-check-fault`) only after
  commits `5c9ad1e` and `b0fa30b`, which name the base's files that they
  read in a release build; they failed in the recorded run on missing
  files, not on the design.
- Release: `signoff run --release` on the same layouts gave `SIGNOFF PASS
  rma_port: 28 passed` and `SIGNOFF PASS meaux_rma: 31 passed`, with nothing open and
  each record check passing.
- Hand-off rebuilt on the 1.1 layouts: 0 of 444 judged timing rows failing,
  16 of 16 crossing rows within 50 ps, LEF pins matching the GDS.

Release 1.1 is commit `4677330`, whose design, flow and check files are
those of `b0fa30b`, on which the release runs above were made. Release 1.0
is commit `f8bad5a`, signed off in run 13.
It stays buildable from its commit: `git worktree add ../release-1.0 f8bad5a`
and `make signoff` there, or `make signoff BASE_COMMIT=` in this checkout to
build both levels from this checkout's sources with no ECO (that flow is
release 1.0's plus the balance stage's later edit, `7ec7712`, and the 1.1
RTL).

## RTL freeze

The RTL is frozen at commit `222f98b`. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
one change since is `2a073dc` (release 1.1), whose reason is the failing
`make reset-race` on the frozen RTL; the partition's RTL is unchanged. The
outlines are derived in `doc/plan.rst` (section 6.2) and their trials are
recorded in run 10; the port band under the partition row, which lifts the
row and the top's lower half by 2.16 um, in run 12:

| Level | Die (um) | Core (um) |
|---|---|---|
| `rma_port` | 100.332 x 100.710 (10,104.4 um2, goal at most 10,300) | 99.252 x 99.630 |
| `meaux_rma` | 481.680 x 243.000 with the top-right 240.840 x 120.420 notched out (bounding box 117,048.2 um2, goal at most 118,000) | 480.600 x 242.460, notch's inner corner at (240.300, 122.040) |

## Targets and results

The targets are the block implementation specification's. "Run" names the
record in `runs/` or the check that made the figure. Run 15 is release 1.1
on release 1.0's layouts with the ECO (commit `af944f2`, fixes to three
checks' file lists after it, as above); its figures equal run 13's but
for the top's hold in its last digit, the mutants (new tests since run 13)
and the top's synthesized cells (the 1.1 RTL).

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, 3% uncertainty | slack >= 0 | +40.3 ps (every mode and corner met) | +7.4 ps (every mode and corner met); flat +2.82 ps | 15 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +4.4 ps | +1.4 ps (sign-off, partitions through their views; 1.426 ps against 1.436 in run 13); flat +6.89 ps at FF | 15 |
| Port budgets (host 0.5, network 0.9, event 2.0, ring 5 ns) | in the SDC, from mean arrival | sdc check passes | sdc check passes | 15 |
| Outline | die area goals in the locked limits | 10,104.4 um2 of 10,300 | 117,048.2 um2 of 118,000 | 15 |
| Utilization, placed | partitions 58%, top 52% | 57.8% | 50.0% of its core outside the partitions | 15 |
| Channels between partitions | at most 10 um | -- | 8.10 um | 12 (same floorplan in 13 and 15) |
| SLVT share | at most 25% of cells | 0.1% placed, 2.3% routed | 0.6% placed; 2.8% routed, whole design | 15 |
| Skew within each domain | 100 ps | flat, see the top | flat, clk_core 72.7 ps, clk_evt 92.1 ps, clk_port 32.6 ps (SS, both modes) | 15 |
| Insertion delay from clk_core pin | 600 ps core, 710 ps divided | counted in the top's | flat, func SS: clk_core 478.7 ps, clk_port 485.2 ps, clk_evt 376.9 ps | 15 |
| clk_core against clk_port at crossing registers | within 50 ps | worst pair 18.4 ps (`u_port1`, shift SS) over the four copies, both modes, SS and FF, flat | | 15 |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | 0.125% VDD, 0.149% VSS | 1.46% VDD, 1.18% VSS; with the partition 1.59% and 1.33% (`make ir-split`) | 15 |
| Atomics per 1000 clk_core cycles | at least 1000 | 2000 | | 15 (bench) |
| Requests per 1000 clk_port cycles | at least 1000 | 1000 | | 15 (bench) |
| Fetch-hit latency | at most 10 clk_port cycles | 8 | | 15 (bench) |
| Cells | estimates 23,000 per partition and 19,000 top, plan 25,297 and 44,461 own (`doc/plan.rst`, section 1) | 25,297 at depth 32 | 44,411 own in the 1.1 synthesis; the layout keeps release 1.0's 44,461 with the patch's one gate | 15 (`runs/signoff.csv`) |
| Bench, gate-level runs, coverage | pass, 90% lines and branches | pass; 99.6% lines, 99.5% branches | pass; 99.7% lines, 99.6% branches | 15 |
| Mutants | 26 of 30, 14 of 20 in control, with the design's own bench | 28 of 30, 18 of 20 | 28 of 30, 20 of 20 | 15 |
| DRC, LVS, routing | clean | clean | clean | 15 |
| Electrical (slew, load, fanout, port buffers) | Liberty's and the SDC's limits, a buffer at each port | pass | pass, a buffer at each of the 2,072 network ports in the port band | 15 |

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
- **Surviving mutants.** Of release 1.0's nine survivors, three are now
  caught by two cases of `+test=directed` (a partition's STATUS0 age bound
  catches both ring-node mutants, and the same fence timed on all four ports
  catches `idle` stuck at 1 on `u_port0`), and three are proved to change no
  output (`make mutant-proofs`: the ingress credit sum at `rma_ingress`, the
  data-phase load at `rma_issue`, and the data beat's bank at the top in
  three parts, with data bits that no control reads held at zero, which
  rests on reading the RTL). Three still survive: `rma_source_table.sv:140`
  (the default source shows only for a crossbar entry of 32 or more, which
  the top never returns), `rma_port_crossing.sv:111` (the bypass never
  taken delays a single-beat request by one `clk_core` cycle, which no
  figure or bound of the interface specification detects, and at the
  partition level all four ports carry it), and `rma_source_table.sv:148`
  (a bit of the valid count, which can matter only with more than 14
  operations outside the ingress buffer, and a stalled host reached exactly
  14). Sign-off does not read the proofs and still counts the proved
  mutants as survivors (`runs/14_mutants.rst`). The same work found that
  the credit rule's source-table term (`doc/interface.rst`, section 2.2)
  never holds back a credit in any bench run, nor in a run with host memory
  stalled.
- **Fences in the final database.** The finish stage writes the final
  database without fences, and the cells stay where the fences put them.
  With the fences kept, sign-off's legality check counts all 49 cells of
  the clock generator's region outside it, although each lies inside its
  box. Run 14 (`runs/14_fence_case.rst`, `make fence-case`) found the DEF's
  regions and groups right and the check wrong: it misplaces a region by
  one row for every row height below it that has no row, and the top has
  389 such heights under the partitions. A 26-cell case shows it with two
  rows taken out under the region. This is a fault of the sign-off tool
  (tool: its placement check misplaces a region over row heights that have
  no row). OpenROAD's own `check_placement` gives the same verdicts when it
  reads the case's DEFs afresh. Sign-off 1.6d, run again on the case on
  2026-12-22, still fails `gap_2_top_row` and `gap` and passes `full_rows`.
  It stands in no pending row, because the final DEF carries no fence and
  nothing fails, and sign-off wants no row under which nothing fails;
  `make fence-case` (the router's, the open reader's and KLayout's checks
  on the case) stands in for it. The ECO of
  release 1.1 works on the routed database before the finish stage, which
  keeps its fences, so its new cell was legalized against them.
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
- **Reset race.** `make reset-race` makes one synchronizer a whole
  `clk_core` cycle late in a zero-delay simulation of the RTL and both
  netlists. No run shows whether the layout can split the two
  synchronizers, and no partial-cycle or metastable release is modelled. The
  check compares `clk_port_phase` with `u_port0`'s clk_port pin over 20
  cycles after each core reset (`runs/14_reset_race.rst`).
- **Partial RTL proof in the partition.** Sign-off's `rtl` check of the
  partition passes with the note that 29 of its 33,017 compare points
  (`u_ingress.credits_out` and 26 more) rest on 20,000 random cycles, not
  on a proof (run 15). No own proof of those points was run.
- **Wires that the ECO's router moved.** The ECO routed again only the six
  nets whose pins changed, but the detailed router, clearing the spacing of
  their new wires, also rerouted 33 neighbouring nets. No cell of the base
  moved and the clock tree is unchanged (sign-off's frozen check), and the
  33 nets are listed by `make change-report` (`runs/15_release_1_1.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, reference model and partner models |
| `tests/` | unit benches, own checks (four-state, scan shift, reset race, floorplan, utilization, clock report, flat timing, SLVT share, IR split, mutant proofs, fence case) and their test inputs in `tests/cases/` |
| `model/` | Murphi models of the protocol and of the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and GDS scripts, by level; the release base and the functional ECO (`flow/release.mk`) |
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
| `make signoff` | release 1.0 built from its commit in `build/base`, the partition taken from it and the top's ECO (`BASE_COMMIT=` builds both levels from this checkout instead), the whole sign-off of the partition and then of the top (`SIGNOFF_FLAGS=--record` records their figures), and every own check below; it fails if any step failed |
| `make release-base-check`, `make change-report`, `make equivalence-change` | the base and the partition against release 1.0's hashes, the cells and nets that the ECO changed, and the equivalence of the base's and the ECO's top netlists outside the changed end points, each check with its fault case (`-fault`) |
| `make reset-race`, `make reset-race-fault` | the phase outputs after core resets with one synchronizer a cycle late, and the reset orders, on the RTL and both netlists; the fault case runs release 1.0's netlist |
| `make mutant-proofs` | equivalence proofs of mutants that change no output, and the cases that must fail |
| `make fence-case` | a fenced 26-cell layout in 16 variants, read by the router, the open reader and KLayout |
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
