===============================================================
Run 18: the partition's timing view of net_peer_up, and FAx1
===============================================================

Runs 16 and 17 left ``make handoff-check`` failing on 8 of 444 judged rows:
the partition's timing view of ``net_peer_up`` was 5.6 ps optimistic in
setup at SS against flat timing, against the check's 5 ps, in all four
copies and both modes. ``make view-probe`` had placed the difference in the
view writer (static timing 938.41 ps, view 932.82 ps) but not found its
cause. This run found it, barred the cell behind it from the partition, and
rebuilt both levels.

1 Cause
=======

On layouts that ``make`` rebuilt from ``5919be6`` (the same as run 17's),
one-off sessions of the partition alone at SS, outside the tree, set
``net_peer_up`` and ``clk_port`` to the views' table points and compared
static timing's setup constraint from the rising pin with the view written
in the same session, every derate at 1:

==========================  ================  ==========  ==========
Transitions (ps)            Static timing     View        Difference
==========================  ================  ==========  ==========
clock 0, data 20            881.40            876.07      5.33
clock 5, data 20            880.25            874.92      5.33
clock 10, data 20           879.08            873.75      5.33
clock 20, data 20           876.66            871.33      5.33
clock 40, data 20           873.04            867.71      5.33
clock 20, data 0            870.72            865.43      5.29
clock 20, data 10           873.91            868.58      5.33
clock 20, data 40           881.12            875.80      5.32
==========================  ================  ==========  ==========

The difference does not follow either transition, so the view misses a
fixed part of the path. Derates set one kind at a time showed which: a late
cell derate on data of 1.1 raised it from 5.33 to 5.85 ps (5.33 x 1.1),
while early and late clock derates, early data derates and net derates left
it at 5.33 to 5.35 ps. The missing part is cell delay on the data path.

A late cell derate of 2 on one instance at a time, over the 20 cells of the
path from the pin to ``u_egress.credits[8]``, left the difference at 5.32
to 5.41 ps for every cell but the eight FAx1 of a carry chain. There it
moved to 10.48 ps (``_37611_``, the chain's first), 0.03 or 10.6 to
10.8 ps (the next seven, by turns) and 13.49 ps (``_37631_``, the last).
The path that static timing reports enters ``_37611_`` at CI and leaves
by CON and then SN: CI to CON 25.96 ps, CON to SN 22.16 ps. FAx1's
Liberty times SN from CON as well as from A, B and CI. The view follows
the same cell from CI to SN directly (42.97 ps), 5.15 ps less, and from
there the chain's transitions run the other way, which accounts for the
alternating figures. The view writer follows no arc from one output of a
cell to another. Of the kit's cells only FAx1 and HAxp5 have such arcs
(read from the SS Liberty files of every threshold voltage), and HAxp5 was
already barred.

2 Checks
========

``make handoff-arcs`` (``tests/handoff_arcs.py``, part of ``make
handoff-check``) traces each level's netlist forward from its inputs and
backward from its outputs through the cells' combinational arcs, and fails
where a cell with an arc from an output to an output lies on such a path.
On run 17's partition it failed: 44 of its 151 FAx1 lie on such paths, 19
of them reached from ``net_peer_up`` and the rest from ``rst_core_n``. At
the top the reset inputs start no cone (they are bounded with
``set_max_delay -ignore_clock_latency`` and timed flat, section 8.2 of the
integration datasheet), nor does ``scan_mode`` (held by case analysis in
both modes); the top's synthesized netlist then passed, with its 106 FAx1
between registers or reached from ``rst_core_n`` alone. ``make
handoff-arcs-fault`` runs eight small netlists in ``tests/cases/handoff_arcs``:
FAx1 on a path from an input, a cell in no Liberty file, a netlist with no
instance, a concatenation on a logic cell and FAx1 reached from a reset
input that is not exempt each fail by name; FAx1 between registers alone,
the reset case with its input exempt and a plain netlist pass.

``make view-probe`` now takes by default the register that ``clk_port``
captures from the rising pin with the least slack, since after the change
``u_egress.credits[8]`` is no longer that register.

3 Trials
========

Both trials ran ``make`` in a clone of the tree at 8 threads, trial 2 on
trial 1's build folder, whose stages rerun on a change of their inputs.

=====  ==========================================  ==============================================
Trial  Change                                      Result
=====  ==========================================  ==============================================
1      synthesis bars FAx1 at both levels          partition: setup +21.72 ps at SS and hold
                                                   +4.00 ps at FF in the flow's own timing, no
                                                   fault; top: setup -257.7 ps at SS after the
                                                   repair on global routes; stopped
2      synthesis bars FAx1 in the partition alone  the same partition; top: setup -52.8 ps at SS
                                                   after the repair on global routes, on the same
                                                   floorplan as trial 1 (run 16: -28.1 ps); repair
                                                   rounds on the routed database lost setup, see
                                                   below; stopped
=====  ==========================================  ==============================================

In trial 2 the partition's synthesis gave 25,914 cells and 4,685.7 um2,
against 25,396 cells and 4,646.3 um2 with FAx1 (0.85% more area). The
floorplan sizes the partition from its netlist, so its die grew from
100.602 x 100.710 um to 100.818 x 101.250 um, and the top's, which counts
the partitions in its area need, from 481.680 x 243.000 um to
482.760 x 243.540 um. The bank columns moved 0.54 um to the right with the
notch. ``make view-probe`` on trial 2's partition gave:

=====================  ==============  =========  ============
Derates                Static timing   View       Difference
=====================  ==============  =========  ============
constraints' 5%        916.43 ps       916.41 ps  0.02 ps
all at 1               856.54 ps       856.53 ps  0.01 ps
=====================  ==============  =========  ============

The register there is ``u_egress.credits[15]``. Without FAx1 the view
agrees with static timing.

The top's detailed routing in the route stage went from 35,010 violations
to 22 in its iterations, against 23,912 to none in run 16. Most of those
left in the middle iterations were M6 shorts over the tag SRAMs of banks 0
to 2, and the stage's retries ended with none. The repair rounds on the
routed database then lost setup round by round. The same stage on run 16's
floorplan, rebuilt from ``5919be6`` at 6 threads in this run (final setup
+3.60 ps, as in run 16), held:

=====  ==========================  ==========================
Round  Trial 2, setup and hold     Run 16's floorplan
=====  ==========================  ==========================
1      -65.04 ps, -32.48 ps        -59.47 ps, -34.93 ps
2      -72.01 ps, -32.49 ps        -39.61 ps, -34.90 ps
3      -82.39 ps, -32.49 ps        -39.58 ps, -34.90 ps
4      -139.36 ps, -32.47 ps       -39.58 ps, -34.90 ps
=====  ==========================  ==========================

Each round's detailed routing took up to 8 minutes, against seconds in
run 16, and the worst end was a scan input of the event port's record
registers. The trial was stopped after round 4 and the partition takes
FAx1 again (``8b600e8``), so the layouts stay those of runs 16 and 17.

4 Check tables from static timing
=================================

The layouts stay run 16's, and the hand-off views now take the check
tables of the inputs whose paths cross FAx1 from static timing.
``flow/handoff/retime.tcl`` opens the same design and corner as the view
(the routed partition, or both levels flat for the top's model), sets the
clock pin and the input to each point of a table's index, reports the
worst path from the input to the registers of ``clk_port`` and writes the
constraint into the table: the data's delay from the input, plus the
register's setup time or less its hold time, less the clock's delay to the
register. ``make handoff`` runs it on ``net_peer_up`` in each of the
partition's views and on ``net0_peer_up`` to ``net3_peer_up`` in each of
the top's flat models, in a session of its own after the writer's. The
script stops where a re-timed entry falls below the written one, since the
writer can only leave paths out. ``make handoff-retime-fault`` re-times the
FF view in an SS session and sees it stop; a first version of the script
took the partition's SS libraries in every session, and ``make
handoff-check`` failed its FF hold rows by 215 ps before the corner was
set. On run 16's layouts (rebuilt from ``5919be6``) the tables moved as
listed below, re-timed less written, over the 64 points of each table and,
at the top, over the four inputs:

======  =========  ==================  ==================
Corner  Level      Setup, rising       Setup, falling
======  =========  ==================  ==================
SS      partition  +5.55 to +5.60 ps   +8.61 to +8.71 ps
SS      top        +5.55 to +5.58 ps   +8.61 to +8.63 ps
TT      partition  +6.18 to +6.23 ps   +9.03 to +9.08 ps
TT      top        +6.18 to +6.21 ps   +9.03 to +9.06 ps
FF      partition  +4.54 to +4.59 ps   +6.67 to +6.72 ps
FF      top        +4.54 to +4.57 ps   +6.67 to +6.70 ps
======  =========  ==================  ==================

Every hold table moved by 0.01 ps at most.

The hold tables, whose worst paths cross no FAx1, came out as the writer
wrote them, which checks the script's reading of the reports. The top's
models are not compared with flat timing by ``make handoff-check``, nor is
the partition's TT view.

The partition's views that the top's own flow reads (``build/rma_port/views``)
are the writer's, so the top's layout was built and signed off with
``net_peer_up`` 5.6 ps optimistic in setup, against flat setup slack of
411 ps or more from the pin (run 16). Barring FAx1 in the partition
(section 3) would mend both, at the price of a new closure of the top.

``make handoff-arcs`` takes these inputs as re-timed. It traces the top's
hand-off netlist through the partition's module, as the top's flat model
is written, and finds 76 FAx1 on view paths there, the 19 of each copy that
``netN_peer_up`` reaches. ``make view-probe`` still measures the writer's
own view, so it gives 5.59 ps on run 16's partition.

5 Hand-off checks
=================

On run 16's layouts, rebuilt from ``5919be6`` in this run, ``make handoff``
and ``make handoff-check`` at ``b1ab4cc`` gave:

==============  ======================================  ===================================
Check           Before (run 17)                         After
==============  ======================================  ===================================
handoff-timing  FAIL, 8 of 444 judged rows failing,     PASS, 0 of 444 judged rows failing,
                ``net_peer_up`` 5.64 ps optimistic in   56 not judged under model limits
                setup at SS
handoff-pins    PASS, 1,030 and 3,425 pins              PASS, the same
handoff-arcs    not in the tree                         PASS at both levels
==============  ======================================  ===================================

The largest setup optimism of a judged row, views less flat, fell from
5.64 ps to 0.85 ps at SS and from 4.59 ps to 1.37 ps at FF, in both modes.
Hold stayed within -0.42 to 1.38 ps.
At ``7e67fb4``, where the report and table readers moved into
``flow/handoff/view_tables.tcl``, the same runs wrote the same six Liberty
files and gave the same verdicts. ``make handoff-check-fault`` then caught every case, the crossbar case
included, which runs 16 and 17 counted as missed because the
``net_peer_up`` rows failed beside its own. The lines are in
``runs/excerpts/handoff_check_run18.txt``.

6 CI
====

``.ci/run`` in a clean clone of ``13b118c`` with an empty HOME passed all
11 steps in 15 min 13 s, against 9 min 33 s at ``a434831`` in run 17. Each
step took 1.3 to 1.6 times as long (the mutant proofs 885 s against 556 s),
although the RTL, bench, constraints and layout scripts are those of
``a434831`` and nothing else ran on the machine.

7 Not run
=========

``make signoff`` was not run again, since no layout, constraint or
sign-off input changed. No picture of trial 2's top was taken before its
build was stopped. The views that the top's flow reads were not
re-timed (section 4). The arc check reads the SS Liberty files alone; a
one-off reading of every corner's files found the same cells with arcs
from an output to an output, FAx1 and HAxp5.
