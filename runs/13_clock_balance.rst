============================================
Run 13: partition clock balance and sign-off
============================================

Run 12 signed off both levels, but flat timing at FF found 25 crossing
registers of ``u_port2`` and ``u_port3`` short of hold by up to 1.28 ps.
This run found the cause in the top's clock trunks, added a stage that
balances each partition's two clocks on the routed database, and took the
whole sign-off again from a clean clone.

Cause
=====

The failing paths lie inside the partitions, not at their pins: each
starts at an issue register that clk_port clocks (``u_issue.beat_data``)
and ends at a crossing queue register that clk_core clocks
(``u_crossing.g_queue[*].data``). Run 12's record named the crossbar as
their source, which was wrong. The partition times these paths with both
clock pins reached at once, and the top's own timing sees the partition
only through its view, so flat timing is the one check that sees how the
top's trunks deliver the two clocks.

The tree stage balances the clk_core and clk_port trunks on their mean
arrival over the four partitions, from placement estimates. After routing,
the trunks' wires to the row's two halves differ (clk_core's wire into the
right half's second stage took 29.3 ps, clk_port's 20.8 ps), so the right
half's partitions see clk_core later. The gap below is the mean arrival at
a partition's clk_core pin less that at its clk_port pin, from flat timing
of run 12's final layout:

=========  =========  =========  =========  =========
Instance   func FF    func SS    shift FF   shift SS
=========  =========  =========  =========  =========
u_port0    -3.77      -8.95      -3.69      +2.56
u_port1    -3.68      -8.75      -3.59      +2.76
u_port2    +11.55     +6.41      +11.63     +17.93
u_port3    +12.22     +7.17      +12.30     +18.69
=========  =========  =========  =========  =========

The worst path at ``u_port3`` shows the same figure in its clock lines:
clk_port reached ``u_port3``'s pin at 151.8 ps and clk_core at 186.3 ps,
against 160.0 ps and 178.4 ps at ``u_port0``, where the same path kept
+14.8 ps of hold.

Fix
===

A stage between the ECO and the finish stage (``flow/stages/balance.tcl``,
with the top's settings in ``flow/meaux_rma/balance.tcl``) extracts the
routed top, measures each partition's gap at FF, and gives each partition
whose gap exceeds the least by more than 7 ps a delay buffer
(``BUFx4_ASAP7_75t_SL``) on its clk_port pin behind the trunk's last
stage, routed with the trunk's rule. It then routes and extracts again and
measures once more; a gap still over the tolerance after three rounds
stops the flow. A buffer between a trunk's last stage and one partition's
pin moves that partition's arrival alone, where resizing or rerouting a
trunk stage would also move its neighbours, and clk_port later at
``u_port2`` and ``u_port3`` gives them the gaps that ``u_port0`` and
``u_port1`` already sign off with.

Before the stage was written, the effect was estimated in flat timing of
run 12's layout, with the delay of the two last clk_port trunk stages of
the right half raised by a fixed amount:

===================  =============  =============
clk_port later by    func FF hold   func SS setup
===================  =============  =============
0 ps (run 12)        -1.28 ps       +2.82 ps
8 ps                 +6.44 ps       +2.82 ps
15 ps                +6.89 ps       +2.82 ps
===================  =============  =============

At 15 ps the worst hold end point at FF is no longer a crossing register
but a scan input in ``u_ingress`` (+6.89 ps, the same in run 12). SS setup
is set by the banks' SRAM reads at the top and does not move.

Trial on run 12's ECO database
------------------------------

The stage ran on run 12's ECO database, then the finish stage:

=========  ==========  =========  ========
Instance   Gap before  Gap after  Buffers
=========  ==========  =========  ========
u_port0    -4.06       -4.06      0
u_port1    -3.94       -3.94      0
u_port2    +11.28      -3.03      1
u_port3    +11.94      -2.61      1
=========  ==========  =========  ========

The gaps here come from a session with both corners loaded, and lie within
0.3 ps of flat timing's. The routing checks of the finish stage found no
fault. On that layout flat timing passed in all four sessions (hold at FF
+9.51 ps on clk_core, +6.89 ps on clk_port; setup at SS +2.82 ps), and
sign-off's ``--only slack,electrical`` gave the same figures as run 12
(setup +7.4 ps, hold +1.4 ps, every electrical item passed).

Sign-off
========

A clean clone of ``f01262b`` ran ``make signoff SIGNOFF_FLAGS="--record -j
14" THREADS=8`` from an empty build folder: both levels from RTL to GDS,
the partition's whole sign-off, then the top's, then every own check. It
ended with ``13 passed, 0 failed`` after 147 minutes. Up to the ECO both
levels' databases are run 12's: the partition's final DEF and the top's
routed DEF are the same as run 12's apart from their header lines, and the
top's ECO gave the same slacks round by round. The balance stage gave the same gaps and buffers as the trial
above.

Partition: ``SIGNOFF PASS rma_port: 27 passed``, setup +40.3 ps at SS, hold
+4.4 ps at FF, IR drop 0.125% on VDD and 0.149% on VSS, 4.34 mW.

Top: ``SIGNOFF PASS meaux_rma: 29 passed``, setup +7.4 ps at SS, hold
+1.4 ps at FF, IR drop 1.46% on VDD and 1.18% on VSS, 119.8 mW, clock-pin
slew at most 56.8 ps at TT, 99.7% of lines and 99.6% of branches covered,
28 of 30 mutants and 19 of 20 in control caught.

The verdict lines stand in ``runs/excerpts/signoff_rma_port_run13.txt``
and ``runs/excerpts/signoff_meaux_rma_run13.txt``, and ``runs/signoff.csv``
holds the recorded figures (the top's cell area and power moved in their
last digits against run 12's record, by the two delay buffers).

Own checks
----------

=========================  ========  ==========================================================
Check                      Verdict   Figures
=========================  ========  ==========================================================
Four-state reset run       pass      19 control outputs known from reset release, RTL and netlist
Scan shift                 pass      8 chains at each level
Floorplan and scan         pass      at both levels; fault cases caught
Utilization                pass      partition 57.8%, top 50.0% placed; fault cases caught
SLVT share                 pass      partition 2.3%, top 2.8% of the whole design (routed)
Clock report               pass      clk_core skew 72.7 ps, insertion 478.7 ps (func SS);
                                     crossing worst pair 18.4 ps (``u_port1``, shift SS)
Flat timing                pass      every group in both modes at SS and FF; worst setup
                                     +2.82 ps (func SS), worst hold +6.89 ps (FF)
IR split                   pass      VDD 1.46 + 0.12 = 1.59%, VSS 1.18 + 0.15 = 1.33% of 3%
Bank unit bench            pass      with its fault cases
=========================  ========  ==========================================================

Flat timing at FF before and after the stage, from run 12's and this run's
reports (``runs/excerpts/flat_timing_func_FF_run12.txt`` and
``runs/excerpts/flat_timing_func_FF_run13.txt``):

=========  ========================  ========================
Group      Run 12 hold, func FF      Run 13 hold, func FF
=========  ========================  ========================
clk_core   -1.28 ps (25 end points)  +9.51 ps
clk_port   +6.89 ps                  +6.89 ps
=========  ========================  ========================

Hand-off
--------

In the same clone, ``make handoff handoff-check handoff-check-fault
route-pictures THREADS=4`` ran beside the partition's sign-off and passed:
every view of both levels, the timing of the top on the partition's views
within the limits against flat timing (0 of 444 judged rows failing), the
pins of both LEFs matching their GDS, and every fault case caught. The
crossing report gives all 16 rows within 50 ps
(``runs/excerpts/crossing_run13.txt``). With port budgets counted from the
clock's source, which the comparison shows but does not judge for
``scan_en``, flat timing finds ``scan_en`` 4.47 ps short of hold into
``u_port0`` in shift at FF; run 11's hand-off had 94.2 ps there. Its cause
was not looked into; with the constraints' budgets flat timing meets it.

Not checked
-----------

* At ``f01262b`` the stage's script took the load's side of the split net
  for the new net, so the net that ``insert_buffer`` creates on the
  driver's side got the trunk's rule only by copy and no dont_touch. A later
  commit marks both sides around the buffer; rerun on this run's ECO
  database, the stage and the finish stage gave the same final DEF, apart
  from its header lines, and the same slacks.
* The stage measures the gaps at FF alone; the SS gaps of this run come
  from the clock report.

Release 1.0
===========

After the recorded run, ``signoff run --release -j 14`` ran at each level
in the same clone on the same layouts, one after the other: the partition's
with the recorded ``runs/signoff.csv`` in the working tree of ``f01262b``,
the top's with the tree at ``f8bad5a``, which commits that file unchanged
and otherwise only documents. Both passed with nothing open, and each
record check found the run's figures within 2% of the recorded ones:

* ``SIGNOFF PASS rma_port: 28 passed`` (31 minutes)
* ``SIGNOFF PASS meaux_rma: 30 passed`` (44 minutes)

The verdict lines stand in ``runs/excerpts/release_rma_port_run13.txt``
and ``runs/excerpts/release_meaux_rma_run13.txt``. Release 1.0 is commit
``f8bad5a``.
