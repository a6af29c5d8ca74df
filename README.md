# Meaux-RMA

Meaux-RMA is the remote memory-operation unit of an HPC NIC. It executes the
puts, gets and atomics (add, and, or, xor, signed and unsigned min and max,
swap and compare-swap, each with or without fetch) that arrive on the NIC's
four 100 Gb/s network ports against host memory, and keeps the words that
atomics touch in four cache banks of 8 KB each. It is implemented in ASAP7 at
900 MHz as a top level, `meaux_rma`, with 12 SRAMs, and four copies of a
hardened port partition, `rma_port`.

![Top level after routing (run 16): SRAM columns upper left, crossbar band and strip with the keep-out at the notch's inner corner, the four partitions along the bottom on the port band](doc/images/meaux_rma_route.png)

**Both levels are laid out from the RTL of `81741fe` with the floorplan of
`5de76e8` and pass sign-off: SIGNOFF PASS at both levels in runs 16 and 17,
the release bars passed in run 17, and every own check of `make signoff`
passed.** The network link's rules, for credits
and flits around a drop of `netN_peer_up`, a port reset and the egress credit
count, are stated in `doc/interface.rst`, sections 2.1 and 2.3, and each has
its own test (`make link-cases`). Capture into the ring synchronizers' first
stages is unsupported and masked by the test program (`doc/integration.rst`,
section 5.4); see the open items.

Run 16 (`runs/16_link_logic.rst`) is `make signoff
SIGNOFF_FLAGS="--record -j 14" THREADS=8` in a clean clone of `5de76e8`,
with the figures recorded in `runs/signoff.csv` (committed with this README):

- `rma_port`: SIGNOFF PASS, 27 checks; setup +38.8 ps at SS, hold +2.1 ps
  at FF, IR drop 0.167%, mutants 29 of 30 and 18 of 20 in control
  (`runs/excerpts/signoff_rma_port_run16.txt`).
- `meaux_rma`: SIGNOFF PASS, 29 checks; setup +5.7 ps at SS, hold +3.6 ps
  at FF, IR drop 1.21%, 119.8 mW, mutants 28 of 30 and 20 of 20 in control
  (`runs/excerpts/signoff_meaux_rma_run16.txt`).
- Own checks: 20 of 20 steps of `make signoff` passed, the link cases and
  their fault case, the port's unit bench, flat timing in both modes at SS
  and FF (worst setup +3.60 ps at SS, worst hold +7.07 ps at FF,
  `runs/excerpts/flat_timing_run16.txt`), the clock report and the reset
  race included.

Run 17 (`runs/17_bench_ci.rst`) is the same command in a clean clone of
`a2b8e03`, whose bench runs each test in a process of its own. It rebuilt
the same layouts and gave run 16's figures to the last digit, SIGNOFF PASS
at both levels and 20 of 20 own steps, in 89 minutes
(`runs/excerpts/signoff_rma_port_run17.txt`,
`runs/excerpts/signoff_meaux_rma_run17.txt`). `signoff run --release` on
those layouts gave SIGNOFF PASS at both levels, 28 checks for `rma_port`
and 30 for `meaux_rma` (`runs/excerpts/release_rma_port_run17.txt`,
`runs/excerpts/release_meaux_rma_run17.txt`).

Run 18 (`runs/18_view_arcs.rst`) found why the partition's timing view of
`net_peer_up` was optimistic: the view writer follows no timing arc from
one output of a cell to another, and the pin's worst paths run through
FAx1 from CON to SN. The hand-off views now take that pin's check tables,
and those of `net0_peer_up` to `net3_peer_up` in the top's flat models,
from static timing (`flow/handoff/retime.tcl`). On run 16's layouts,
rebuilt from `5919be6`, `make handoff-check` at `b1ab4cc` passed: 0 of 444
judged rows failing, the largest setup optimism 0.85 ps, and no cell with
such an arc on any other path that a view holds (`make handoff-arcs`).
The layouts and every sign-off figure are unchanged.

Release 1.1 is commit `4677330`: release 1.0's layouts (`f8bad5a`, run 13)
with a functional ECO at the top. Its base and ECO scripts
(`flow/release.mk`, `flow/stages/change.tcl`, `flow/lib/netlist_patch.py`,
`flow/reports/def_change.py`, `tools/release_eco.mk`) stay in the tree,
outside the build and CI, and run at that commit: `git worktree add
../release-1.1 4677330` and `make signoff` there.

## RTL freeze

The RTL is frozen at commit `222f98b`. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. Two
changes followed: `2a073dc` (release 1.1), whose reason is the failing
`make reset-race` on the frozen RTL, and `81741fe`, the partition's link
logic, whose reason is the four link cases of `make link-cases`. The outlines are derived
in `doc/plan.rst` (section 6.2) and their trials are recorded in run 10; the
port band under the partition row, which lifts the row and the top's lower
half by 2.16 um, in run 12:

| Level | Die (um) | Core (um) |
|---|---|---|
| `rma_port` | 100.602 x 100.710 (10,131.6 um2, goal at most 10,300) | 99.522 x 99.630 |
| `meaux_rma` | 481.680 x 243.000 with the top-right 240.840 x 120.420 notched out (bounding box 117,048.2 um2, goal at most 118,000) | 480.600 x 242.460, notch's inner corner at (240.300, 122.040) |

## Targets and results

The targets are the block implementation specification's. "Run" names the
record in `runs/` or the check that made the figure. Every figure below is
run 16's, the record run of commit `5de76e8` (the layouts of both levels
built from the RTL of `81741fe`), unless the row names another run. Run 17, of `a2b8e03`, repeated every sign-off
figure of run 16 to the last digit.

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| clk_core setup at SS, 5% OCV, 3% uncertainty | slack >= 0 | +38.8 ps (every mode and corner met) | +5.7 ps (every mode and corner met); flat +3.60 ps | 16 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +2.1 ps (FF) | +3.6 ps (FF; sign-off, partitions through their views); flat +7.07 ps at FF | 16 |
| Port budgets (host 0.5, network 0.9, event 2.0, ring 5 ns) | in the SDC, from mean arrival | sdc check passes | sdc check passes | 16 |
| Outline | die area goals in the locked limits | 10,131.6 um2 of 10,300 | 117,048.2 um2 of 118,000 | 16 |
| Utilization, placed | partitions 58%, top 52% | 57.7% | 49.6% of its core outside the partitions | 16 (`make utilization-check`) |
| Channels between partitions | at most 10 um | -- | 7.83 um | 16 (`make floorplan-check`) |
| SLVT share | at most 25% of cells | 0.2% placed, 2.5% routed | 0.8% placed; 2.9% routed, 2.6% whole design | 16 (`make layout-checks`) |
| Skew within each domain | 100 ps | flat, see the top | flat, clk_core 68.7 ps, clk_evt 61.0 ps, clk_port 45.2 ps (SS, both modes) | 16 (`make clock-report`) |
| Insertion delay from clk_core pin | 600 ps core, 710 ps divided | counted in the top's | flat, func SS: clk_core 491.9 ps, clk_port 501.9 ps, clk_evt 372.5 ps | 16 (`make clock-report`) |
| clk_core against clk_port at crossing registers | within 50 ps | worst pair 32.3 ps (`u_port1`, shift SS) over the four copies, both modes, SS and FF, flat | | 16 (`make clock-report`) |
| Static IR drop | 3% per rail (1.0% partition, 2.0% top) | 0.167% | 1.21% VDD, 1.07% VSS; with the partition 1.38% and 1.23% (`make ir-split`) | 16 |
| Atomics per 1000 clk_core cycles | at least 1000 | 2000 | | 16 (bench) |
| Requests per 1000 clk_port cycles | at least 1000 | 1000 | | 16 (bench) |
| Fetch-hit latency | at most 10 clk_port cycles | 8 | | 16 (bench) |
| Cells | estimates 23,000 per partition and 19,000 top, plan 25,396 and 44,411 own (`doc/plan.rst`, section 1) | 25,396 at depth 32 | 44,411 own | 16 (`runs/signoff.csv`) |
| Bench, gate-level runs, coverage | pass, 90% lines and branches | pass; 99.6% lines, 99.5% branches | pass; 99.7% lines, 99.6% branches | 16 |
| Mutants | 26 of 30, 14 of 20 in control, with the design's own bench | 29 of 30, 18 of 20 | 28 of 30, 20 of 20 | 16 |
| DRC, LVS, routing | clean | clean | clean | 16 |
| Electrical (slew, load, fanout, port buffers) | Liberty's and the SDC's limits, a buffer at each port | pass | pass, a buffer at each of the 2,072 network ports in the port band | 16 |

## Open items

Both levels passed sign-off in runs 16 and 17, and the release bars in
run 17, so `signoff/pending` holds no sign-off row. It holds the project's
own miss, with its figure: capture into the ring synchronizers. What
remains is listed below.

- **Partition views inside the flow.** The top's layout stages read the
  partition's views as the writer wrote them, so the top was built and
  signed off with `net_peer_up` 5.6 ps optimistic in setup at SS (8.6 ps
  for a falling input), against 411 ps or more of flat setup slack from
  the pin. Only the hand-off views are re-timed. Barring FAx1 from the
  partition makes the writer's view exact (0.02 ps in `make view-probe`),
  but it grew the partition's cells by 0.85% and both dies with them, and
  the top's repair rounds on the new floorplan lost setup round by round
  (run 18, trial 2, stopped at -139 ps). `make view-probe` measures the
  writer's own view and still gives 5.59 ps on run 16's partition.
- **Capture into the ring synchronizers.** The shift constraints check no
  hold into the D pins of the first stages of the ring synchronizers
  (`u_ring_node.u_request_sync.stage` and `u_ring_node.u_ack_sync.stage`,
  ten flops in the five nodes), which take data from the other clock. In
  flat timing the top's `clk_ring` reaches its registers 80 to 250 ps
  before `clk_core`, by mode and corner (run 16), so a capture cycle would
  miss hold there.
  Capture into those flops is stated as unsupported and a test program must
  mask them, with the second stages behind them in multi-cycle capture
  (`doc/integration.rst`, sections 5.4 and 6.4). Hold into them was not
  repaired.
- **Link cases not covered.** The random link drops of the bench's other
  runs never hit a flit in flight, so the resend rule is exercised only by
  the link cases and the unit bench's `link_drop` test. The bench checks
  that no credit or flit follows an edge with `netN_peer_up` low by one
  cycle, not the two cycles that interface section 2.1 states. One-cycle
  drops in the middle of a put are not tested, because the bench's model
  cannot take back a put once later requests to its words are queued.
  `link_port_pulse` uses pulses of 0.5 to 3.5 `clk_core` cycles, shorter
  than the least low time of integration section 3.1, and passes on every
  pulse that a port takes.
- **`rst_evt_n` least low time.** Integration section 3.1 gives five
  `clk_core` cycles, from reading the event port's RTL; no run sampled a
  shorter pulse.
- **Surviving mutants.** Run 16 left three survivors in the partition
  (`rma_source_table.sv:140`, `rma_port_crossing.sv:111`, `rma_issue.sv:454`)
  and two at the top (`rma_issue.sv:454`, `rma_source_table.sv:148`).
  `rma_source_table.sv:140`: the default source shows only for a crossbar
  entry of 32 or more, which the top never returns.
  `rma_port_crossing.sv:111`: the bypass never taken delays a single-beat
  request by one `clk_core` cycle, which no figure or bound of the
  interface specification detects. `rma_source_table.sv:148`: a bit of the
  valid count, which can matter only with more than 14 operations outside
  the ingress buffer, and a stalled host reached exactly 14. Both
  `rma_issue.sv:454` survivors are proved to change no output (`make
  mutant-proofs`: the data-phase load, and the data beat's bank in three
  parts, with data bits that no control reads held at zero, which rests on
  reading the RTL); sign-off does not read the proofs and counts them as
  survivors (`runs/14_mutants.rst`). The credit rule's source-table term
  (`doc/interface.rst`, section 2.2) never held back a credit in any
  bench run, nor in a run with host memory stalled (run 14).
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
  2026-12-23 (`--only placement`), still fails `gap_2_top_row` and `gap` and passes `full_rows`.
  It stands in no pending row, because the final DEF carries no fence and
  nothing fails, and sign-off wants no row under which nothing fails;
  `make fence-case` (the router's, the open reader's and KLayout's checks
  on the case) stands in for it.
- **Electrical rounds.** On run 12's layout the ECO's rounds took 454 slew
  and load faults to one or two, then moved between one and five for the
  last ten rounds, as buffers placed halfway on nets that go round the SRAMs
  were legalized away again. A last repair gives the remaining nets the
  strongest buffer and routes them anew (run 12, and the same in run 13:
  one net, from 45 to 8 fF).
- **Outline trials.** The trials that led to the top's floorplan, and the
  ones that failed, are in run 10; the port band and the SRAM grid in run 12;
  the keep-out at the notch's inner corner in run 16.
- **Sizes.** The partition is 25,396 cells at the smallest accepted source
  table depth, 10% over the specification's estimate of 23,000, and the top's
  own logic is 44,411 cells against an estimate of 19,000 (run 16). The plan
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

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, reference model and partner models |
| `tests/` | unit benches, link cases, own checks (four-state, scan shift, reset race, floorplan, utilization, clock report, flat timing, SLVT share, IR split, mutant proofs, fence case) and their test inputs in `tests/cases/` |
| `model/` | Murphi models of the protocol and of the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and GDS scripts, by level; release 1.1's base and functional ECO (`flow/release.mk`), outside the build |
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
| `make ci` | the test command, run by `.ci/run`, in four lanes side by side (`.ci/run` in a clean clone with an empty HOME, every step passing: 9 min 33 s at `a434831`, 15 min 13 s at `13b118c` in run 18, its steps each 1.3 to 1.6 times as long): sign-off's lock, design, bench, coverage and mutants checks at both levels, synthesis, floorplan and placement of the partition, equivalence of its placed netlist to the RTL, early sign-off at both levels, the floorplan checks, the mutant proofs, the port's unit bench and the link cases with their fault case |
| `make synth` | synthesis of both levels |
| `make place`, `make route`, `make gds`, `make views` | the layout stages of both levels, and the partition's abstract and timing views |
| `make signoff` | both levels built to GDS, the whole sign-off of the partition and then of the top (`SIGNOFF_FLAGS=--record` records their figures), and every own check below; it fails if any step failed |
| `make link-cases`, `make link-cases-fault` | the four network link cases in the top testbench, and the same cases on a copy of the RTL with release 1.1's link logic, where each must fail |
| `make unit-port` | the port partition's unit bench |
| `make reset-race`, `make reset-race-fault` | the phase outputs after core resets with one synchronizer a cycle late, and the reset orders, on the RTL and both netlists; the fault case runs a copy of the RTL whose phase registers leave reset as in release 1.0 |
| `make mutant-proofs` | equivalence proofs of mutants that change no output, and the cases that must fail |
| `make fence-case` | a fenced 26-cell layout in 16 variants, read by the router, the open reader and KLayout |
| `make own-checks` | four-state reset run and scan shift through every chain |
| `make clock-report` | flat clock skew, insertion delay and the crossing report, per mode and corner |
| `make layout-checks` | flat timing in every mode at SS and FF, SLVT share and IR split, each with its fault case |
| `make floorplan-check`, `make utilization-check` | floorplan, scan and utilization targets, each with its fault case |
| `make unit-bank`, `make unit-bank-fault` | the bank unit bench, with the review cases R18 to R20, and those cases on faulty copies |
| `make handoff` | the hand-off views of both levels in `build/handoff` with a manifest (GDS, LEF, Liberty per corner with the check tables of the `peer_up` inputs from static timing, netlists, SPEF, SDC for both modes, the crossing report), read from the layouts in `build/`; `make handoff-check` compares the views' timing with flat timing and the LEF pins with the GDS, and fails any cell with a timing arc from one output to another, which the view writer does not follow, on a path that a view holds and whose input's check tables are not re-timed (`tests/handoff_arcs.py`); `make handoff-check-fault` shows those checks failing on their fault cases |
| `make view-probe` | a measurement that judges nothing: one partition input's setup constraint in static timing beside the timing view written in the same session, with the constraints' derates and with every derate at 1 (`PROBE_PIN`, `net_peer_up` by default; `PROBE_ENDPOINT`, by default the register that `clk_port` captures from the rising pin with the least slack; `PROBE_TRANSITION`) |
| `make model` | the protocol models, outside CI |

The sign-off command `signoff` is a tool the project needs; the project
writes no copy or wrapper of its checks. The own checks stand in for the
targets it does not measure: flat timing, clock skew and insertion delay at
the top, the crossing report, utilization, SLVT share, the IR split, scan
shift and the four-state reset run. `flow/reports/ir_estimate.tcl` gives a
quick drop estimate for comparing power grids; it is no sign-off figure.
