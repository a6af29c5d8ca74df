=====================================================
Run 15: release 1.1, the reset race fixed by an ECO
=====================================================

Release 1.0 let the phase output registers leave the core reset by the top's
synchronizer and the dividers by the clock generator's. ``make reset-race``
(run 14, ``runs/14_reset_race.rst``) makes one of the two resolve a cycle
late, and fails on release 1.0 in both orders. Commit ``2a073dc`` gives the
generator's synchronized reset to the phase pin registers and to
``evt_phase_last``, so that they leave reset with the dividers. Release 1.1
puts that change into release 1.0's routed top as a functional ECO. The
partition and the rest of the top stay as released.

1 Base
======

``flow/release.mk`` extracts release 1.0's commit (``f8bad5a``) into
``build/base/source`` and builds it there as release 1.0 was built, at eight
threads. ``make release-base-check`` compares the base's layouts and the
partition files taken into ``build/rma_port`` with the hashes recorded at
release 1.0 (``flow/release_1.0.sha256``, written by ``make release-hashes``
from run 13's build): the partition's GDS, DEF, netlists, SPEF, LEF and three
timing views, and the top's placed, routed, balanced and final DEF, netlist
and GDS. ``make release-base-check-fault`` changes one byte of a copy of the
partition's GDS and must see the comparison fail.

2 The ECO
=========

``flow/lib/netlist_patch.py`` compares the base's balanced routed netlist
(``5_balance.v``, before fill) with the 1.1 synthesis. Registers, macros and
ports are matched by name, and every net of both netlists is valued over
1,024 random patterns of the register outputs, macro outputs and inputs that
it depends on. Of 21,278 register, macro and output end points, three read
another function in 1.1. The scan inputs of ``u_port0``, which the layout's
chains reach through the top's flops, are left as routed. For each changed
pin the script takes a routed net of the same value and the same support
where one exists, and copies the new synthesis's gate otherwise.

The patch and the change stage's actions are listed below
(``build/meaux_rma/change/change.rpt``).

==================================  ===================================  ==========================================
End point                           Release 1.0                          Release 1.1
==================================  ===================================  ==========================================
``port_phase_pin``, ``RESETN``      the top's synchronized reset         the generator's, net ``_045696_``
``evt_phase_pin``, ``RESETN``       the top's synchronized reset         the generator's, net ``_045696_``
``evt_phase_last``, ``D``           ``evt_phase`` and the top's reset    new ``AND2x2_ASAP7_75t_R``
                                                                         (``eco_1_1__074754_``) of ``evt_phase``
                                                                         and the generator's reset
==================================  ===================================  ==========================================

``flow/stages/change.tcl`` opens the base's ``5_balance.odb``, locks every
placed cell, adds the AND gate at the centre of the cells that it joins,
moves the three pins, and removes cells that lost their last load (none
did). Detailed placement moved only the new cell, by 0.05 um. The wires of
the six nets whose pins changed are removed and routed again
incrementally, with no routing marker left. The stage then times every
moved pin and every pin of the new cell at SS and FF; the worst slack there
is +39.7 ps of removal at FF, on ``port_phase_pin``'s reset pin, and no
electrical fault remains in the design. The balance stage ran again on the
changed database and added no buffer (pin gaps -4.07 to -2.61 ps at FF, all
within 1.46 ps of the least), and the finish stage filled and checked it:
0 DRC markers, 0 wiring and antenna faults, 0 electrical faults. The
flow's own slacks equal release 1.0's: setup +2.82 ps at SS, hold
+11.40 ps at FF.

3 What changed
==============

``make change-report`` compares the two final DEFs
(``flow/reports/def_change.py``). The cells are counted below.

===========  =======  =====  =======  =======  =====  =========  ===============
Cells        Base     Added  Removed  Resized  Moved  Unchanged  Unchanged share
===========  =======  =====  =======  =======  =====  =========  ===============
Logic        77,802   1      0        0        0      77,802     100.0000%
Fill         279,318  20     22       1        0      279,295    99.9918%
===========  =======  =====  =======  =======  =====  =========  ===============

The nets are counted in the same way below.

===========  ======  =====  =======  ===========  ========  =========  ===============
Nets         Base    Added  Removed  Reconnected  Rerouted  Unchanged  Unchanged share
===========  ======  =====  =======  ===========  ========  =========  ===============
Signal       83,002  1      0        5            39        82,963     99.9530%
Supply       2       0      0        0            0         2          100%
===========  ======  =====  =======  ===========  ========  =========  ===============

Five nets changed their pins: the three old and new nets of the moved pins
and ``net6855``, the copy of ``evt_phase`` that the AND gate reads. Of the
39 nets whose wiring differs, six are the nets that the stage routed again.
The other 33 are neighbours whose wires the detailed router moved while it
cleared the new wires' spacing, since it rips up and reroutes around its
markers. No cell of the base moved and none was removed or resized.

Sign-off's ``frozen`` check compares the final DEF with the base's and holds
ports, pins, pin order, outline, placement and the clock tree unchanged. It
counts 1 cell added, 0 removed, resized or moved, and 40 nets rerouted (the
new net with the 39 above).

4 Equivalence
=============

Sign-off's ``equiv`` check proves the ECO's netlist equal to the 1.1
synthesis, and its ``rtl`` check equal to the 1.1 RTL. ``make
equivalence-change`` compares the base's final netlist with the ECO's,
register by register, with the partitions and SRAMs at their pins. Of
68,294 compare points it found three different, no point undecided, and the
three are the patch's end points: ``evt_phase_last`` (data),
``evt_phase_pin`` and ``port_phase_pin`` (their asynchronous reset, which
the tool reads as a preset of the inverted output). ``make
equivalence-change-fault`` swaps the data inputs of two other flops in a copy
of the ECO's netlist, and the judge must then name both.

5 Sign-off
==========

A clean clone of ``af944f2`` ran ``make signoff SIGNOFF_FLAGS="--record -j
14" THREADS=8`` in an empty build folder. The base's own ``make`` (the
first step of ``make signoff``) ran first, alone, as ``make
build/base/meaux_rma.sha THREADS=8`` in the same clone; it built release
1.0's partition and top from ``f8bad5a`` in 48 minutes, and its 16 layout
files matched ``flow/release_1.0.sha256``. ``make signoff`` then found the
base up to date, took the partition's files from it, ran the change, balance
and finish stages on the top, both levels' whole sign-off and every own
check, and ended after 121 minutes with ``19 passed, 3 failed:
scan-shift floorplan-check floorplan-check-fault``. The three failed on
files, not on the design: in a release build the placed DEFs and scan
reports are the base's, and these checks read them without naming them, so
nothing had copied them yet (``3_place.def does not exist``, ``unreadable
scan report build/rma_port/place/scan_chains.rpt``). Commits ``5c9ad1e`` and
``b0fa30b`` name those files in a release build and have the scan shift read
the final netlists by name, since copies carry the dates of their copying.
After them, in the same clone and build, ``make scan-shift floorplan-check
floorplan-check-fault`` passed. So every step of ``make signoff`` has passed
on this layout, but not in one run.

The change stage gave the same report, line for line, as the working copy's
run that section 2 describes: one cell added, three pins moved, six nets
routed again, no miss. The change, balance and finish stages wrote their
logs within 21 seconds of each other, and the ECO's final netlist has the
same MD5 (``86ebde4e8b9f``) as the working copy's in run 14's reset race
record.

Partition: ``SIGNOFF PASS rma_port: 27 passed``, setup +40.3 ps at SS, hold
+4.4 ps at FF, IR drop 0.125% on VDD and 0.149% on VSS, 4.34 mW, 99.6% of
lines and 99.5% of branches covered, 28 of 30 mutants and 18 of 20 in
control caught. Its layout is release 1.0's, file for file.

Top: ``SIGNOFF PASS meaux_rma: 30 passed``, setup +7.4 ps at SS, hold
+1.4 ps at FF (1.426 ps, against 1.436 in run 13), IR drop 1.46% on VDD and
1.18% on VSS, 119.8 mW, clock-pin slew at most 56.8 ps at TT, 99.7% of
lines and 99.6% of branches covered, 28 of 30 mutants and 20 of 20 in
control caught. The ``frozen`` check, which run 13 did not have, passed its
six items with 0 changes each (ports, pins, pin order, outline, placement,
clock tree), with 1 cell added and 40 nets rerouted among its figures.
Sign-off's synthesis of the 1.1 RTL counts 44,411 cells, 50 fewer than
1.0's; the layout keeps 1.0's netlist with the patch.

The verdict lines stand in ``runs/excerpts/signoff_rma_port_run15.txt``
and ``runs/excerpts/signoff_meaux_rma_run15.txt``, and ``runs/signoff.csv``
holds the recorded figures.

6 Own checks
============

==============================  ========  ======================================================
Check                           Verdict   Figures
==============================  ========  ======================================================
Base against release 1.0        pass      16 of 16 hashed files equal; fault case caught
Change report                   pass      as section 3
Equivalence, base and ECO       pass      68,294 points, 3 differ, the patch's end points;
                                          fault case caught (two swapped flop inputs named)
Reset race                      pass      ``phase_race`` and ``reset_order`` on the RTL, the
                                          1.1 synthesis and the ECO's netlist; fault case
                                          (release 1.0's netlist) fails in both orders
Four-state reset run            pass      19 control outputs known, RTL and netlist
Scan shift                      pass      8 chains at each level (after ``b0fa30b``)
Floorplan and scan              pass      17 items in the partition, 24 at the top; fault
                                          cases caught (after ``5c9ad1e``)
Utilization                     pass      partition 57.8%, top 50.0% placed
SLVT share                      pass      partition 2.3%, top 2.8% of the whole design
Clock report                    pass      clk_core skew 72.7 ps, insertion 478.7 ps (func SS)
Flat timing                     pass      every group in both modes at SS and FF; worst
                                          setup +2.82 ps (func SS), worst hold +6.89 ps (FF)
IR split                        pass      VDD 1.46 + 0.12 = 1.59%, VSS 1.18 + 0.15 = 1.33%
Bank unit bench                 pass      18 cases, with its fault cases
Fence case                      pass      16 of 16 variants as recorded in run 14
Mutant proofs                   pass      five proofs and their failing cases
==============================  ========  ======================================================

The flat timing tables stand in ``runs/excerpts/flat_timing_run15.txt``.

7 Before and after
==================

Slack and crossing figures of release 1.0 (run 13, the same layouts but for
the change) against release 1.1 (this run):

=======================================  ==================  ==================
Figure                                   Release 1.0         Release 1.1
                                         (run 13)            (this run)
=======================================  ==================  ==================
Top, sign-off setup at SS                +7.4 ps             +7.4 ps
Top, sign-off hold at FF                 +1.436 ps           +1.426 ps
Flat setup, func SS, clk_core            +2.82 ps            +2.82 ps
Flat hold, func FF, clk_port             +6.89 ps            +6.89 ps
Flat hold, func FF, clk_core             +9.51 ps            +9.51 ps
Change stage, worst at changed pins      --                  +39.7 ps removal, FF
Crossing, worst pair of 16 rows          18.4 ps             18.4 ps
                                         (``u_port1``,       (``u_port1``,
                                         shift SS)           shift SS)
Crossing, largest mean gap               11.8 ps             11.8 ps
clk_core skew, func SS                   72.7 ps             72.7 ps
Partition, sign-off setup and hold       +40.3, +4.4 ps      +40.3, +4.4 ps
=======================================  ==================  ==================

The crossing report differs from run 13's in three means by 0.1 ps and in
no worst pair (``runs/excerpts/crossing_run13.txt`` and
``runs/excerpts/crossing_run15.txt``).

8 Hand-off
==========

In the same clone, ``make handoff handoff-check handoff-check-fault
route-pictures THREADS=4`` ran beside the top's sign-off and passed:
every view of both levels, the timing of the top on the partition's views
within the limits against flat timing (0 of 444 judged rows failing, 56 not
judged under the model limits), the pins of both LEFs matching their GDS
(1,030 pins of the partition with 1,064 rectangles), and every fault case
caught. The crossing report gives all 16 rows within 50 ps, the same as run
13's to 0.1 ps (``runs/excerpts/crossing_run15.txt``). ``scan_en`` counted
from the clock's source still misses hold into ``u_port0`` by 4.47 ps in
shift at FF, as in run 13, which the hand-off shows but does not judge
(``runs/14_scan_enable_hold.rst``).

Two attempts beside the partition's sign-off stopped: in the release build
the partition's ``6_final.odb``, SPEF and timing netlist, and then its
placed timing view, which the hand-off reads, are copies of the base's that
no step had made yet, and the hand-off named none of them. They were made
by name (``make build/rma_port/6_final.odb`` and the others of
``BASE_FILES_rma_port``), and the hand-off ran as above. ``flow/handoff.mk``
names them in a release build since ``b8101a7``; that rule was read in
make's database but not run from an empty build. The route picture of the
top (``doc/images/meaux_rma_route.png``) is this run's.

9 Release 1.1
=============

After the recorded run and the three steps' rerun, ``signoff run --release
-j 14`` ran at each level in the same clone on the same layouts, one after
the other. The partition's started with ``runs/signoff.csv`` as recorded,
uncommitted, in the working tree of ``af944f2``; while it ran, the tree
moved to ``b0fa30b`` (the recorded file committed unchanged as ``9003de1``,
and the three checks' file lists), which changes nothing that sign-off
reads. The top's ran with the tree at ``b0fa30b``. Each record check
compares the run's figures with the recorded ones:

* ``SIGNOFF PASS rma_port: 28 passed`` (49 minutes, beside the three
  steps' rerun), the record check 18 of 18
* ``SIGNOFF PASS meaux_rma: 31 passed`` (72 minutes), the record check 18 of 18

The verdict lines stand in ``runs/excerpts/release_rma_port_run15.txt``
and ``runs/excerpts/release_meaux_rma_run15.txt``.

10 What was not run, and limits
===============================

- The models (``make model``) were not run again: neither the protocol
  model nor the bank pipeline model holds a phase output or the order of
  the resets' release, the only behaviour that release 1.1 changes.
- The reset race is judged in zero-delay simulation with one synchronizer a
  whole cycle late (``runs/14_reset_race.rst``, section 8).
- The 33 neighbouring nets that the router moved were compared by their
  wiring in the DEF, not by their timing one by one; their slacks are in
  sign-off's whole-design figures above.
