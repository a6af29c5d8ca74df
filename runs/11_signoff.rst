=================================================
Run 11: sign-off on the outlines of run 10
=================================================

``make signoff SIGNOFF_FLAGS="--record -j 14"`` ran in a clean clone of
commit ``95c252e``. It synthesized and built both levels, and the partition's
whole sign-off passed. The top's first whole run showed 168 slew faults at SS
that the flow had not counted, so it was stopped; the ECO change of
``03e2ca5`` (run 10) was pulled into the same clone, the top was built again
(the partition's layout came out the same), and the top's whole sign-off and
every own check ran on that build. The figures below come from those runs;
``runs/signoff.csv`` holds the recorded figures of both levels.

Partition
=========

``SIGNOFF PASS rma_port: 26 passed``, with setup +40.3 ps at SS and hold
+4.4 ps at FF, IR drop 0.149%, 4.34 mW, 99.6% of lines and 99.5% of
branches covered, 90% of mutants and 85% of control mutants caught, no DRC
violation and LVS clean. The die is 10,104.4 um2 against the goal of 10,300.
The verdict lines stand in ``runs/excerpts/signoff_rma_port_run11.txt``.

Top
===

``SIGNOFF FAIL meaux_rma (not signed off): 26 passed; failed: ir; open:
electrical``. Setup is +1.3 ps at SS and hold +5.0 ps at FF in every mode,
the die's bounding box is 116,007.8 um2 against the goal of 118,000, and
DRC, LVS, routing, equivalence, crossings, structure, clocks, bench
(99.7% of lines, 99.6% of branches), gate-level runs and mutants (93.3%,
95% in control) pass. The power is 119.5 mW.

* ``ir`` fails: 3.67% on VDD and 3.55% on VSS against the top's 2.0%, worst
  at the tag SRAMs of banks 1 and 0. Run 09 dropped 0.91% with the M5 and M6
  straps every 5.4 um; run 10 halved them so that the crossbar's wires over
  the partitions routed, and the SRAMs' M4 rails now meet too few M5 straps.
  Denser M5 straps over the SRAMs alone are the next step; they were not run.
* ``electrical`` is open: every slew, load and fanout item passes, and the
  rule that every digital port has a buffer counts the 2,072 network ports
  as unbuffered, since it reads each partition as a macro and does not see
  the partition's own buffer behind each pin. ``signoff/pending`` holds it
  with a reason that starts with ``tool:``.

The first top run of this clone, on the layout of ``95c252e``, was stopped
after its electrical check, which counted 168 slew faults at SS and one load
fault. The verdict lines of the second run stand in
``runs/excerpts/signoff_meaux_rma_run11.txt``.

Own checks
==========

Each own check ran on the final layouts of both levels, the top of
``03e2ca5``.

=========================  ========  ==========================================================
Check                      Verdict   Figures
=========================  ========  ==========================================================
Four-state reset run       pass      no control output unknown after reset
Scan shift                 pass      every chain at both levels
Floorplan and scan         pass      23 items at the top, each with its fault case
Utilization                pass      partition 57.8% placed (63.3% routed), top 50.8%
                                     placed (54.5% routed)
SLVT share                 pass      2.46% of the design's cells, 2.72% at the top, 2.32%
                                     in a partition
Clock report               pass      clk_core skew 90.6 ps and insertion 500.3 ps (func SS),
                                     clk_port 21.7 and 472.5 ps, crossing worst pair 32.0 ps
                                     (``u_port3``, shift SS)
Flat timing                pass      every group in both modes at SS and FF
IR split                   fail      VDD 3.67% at the top and 0.12% in a partition (3.79%
                                     against 3%), VSS 3.55% and 0.15% (3.70%)
Port buffers               pass      2,072 network ports, each behind a partition buffer;
                                     its four fault cases fail
Bank unit bench            pass      with the review cases R18 to R20, and their fault copies
=========================  ========  ==========================================================

The own checks first ran beside the top's sign-off; the IR split, which
reads the top's sign-off report, failed there for want of it and was run
again once the report stood. ``make signoff`` then ran every step in order
and ended with ``10 passed, 2 failed: signoff-meaux_rma layout-checks``,
the layout checks failing on the IR split alone.
