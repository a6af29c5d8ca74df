=====================================================
Run 12: port band, SRAM grid and the top's last misses
=====================================================

Run 11 left the top with two misses: static IR drop (3.67% on VDD against
the top's 2.0%, at the tag SRAMs) and sign-off's rule that every digital
port has a buffer, which counted the 2,072 network ports as unbuffered
because the partitions took those nets alone. This run took both at their
causes, then burned down what the new layout left, on its routed database.
Trial figures come from the flow's own reports of each trial's build folder
unless they are named as sign-off's.

Causes and changes
==================

IR drop at the SRAMs
--------------------

In run 11 the worst drop lay at the tag SRAMs, 25.7 mV of 3.67%, while the
cells beside them dropped about 9 mV. The SRAMs' supply pins are M4 rails
across each macro, and the core's M5 straps every 10.8 um crossed a
16.7 um wide tag SRAM once or twice, so each rail carried its current far
along M4. The SRAM macro grid now has M5 stripes of its own over each SRAM,
0.216 um wide every 1.8 um, and leaves the straps over the partitions as
they were, so the crossbar's wires there keep their tracks.

The stripes were judged on the floorplan with ``flow/reports/ir_estimate.tcl``,
which feeds each rail at its pins with the SRAMs' and partitions' power
alone (no standard cells are placed yet), so its figures compare grids and
are no sign-off figure:

=========================================  ===========
SRAM grid, M5 stripes over each SRAM       Estimate
=========================================  ===========
none (run 11)                              5.65%
0.120 um every 2.7 um                      2.32%
0.216 um every 2.7 um                      1.53%
0.120 um every 1.35 um                     1.39%
0.216 um every 1.8 um (taken)              1.19%
0.216 um every 1.35 um                     0.98%
=========================================  ===========

With every cell's power from run 11's sign-off, the same script read 5.65%
on run 11's final layout, where sign-off read 3.67%, and 1.66% on this run's
first layout, where sign-off read 1.46%.

Network port buffers
--------------------

The partition row now stands one step of the pin grid higher (2.16 um), and
the die's lower half grows by that much: 481.680 x 243.000 um, a bounding
box of 117,048.2 um2 against the goal of 118,000. Under each partition lie
twelve rows from the core's edge to a halo of two rows at the partition's
bottom edge. Placement inserts a BUFx2 at every network port and holds the
2,072 buffers in an exclusive fence over those rows; a placement blockage
keeps other logic out of the band while the placer spreads the cells (the
first trial without it put 1,574 logic cells there, 437 of them scan
flops). The floorplan check now holds the band to port buffers alone, with a
fault case. The band routed with no marker, where run 08's band, squeezed
under the partitions without a lift, had left 255 to 488.

Trials on the first layout
==========================

The first layout, built by this flow before its ECO changes, routed with one
overflowing gcell edge, setup at -561 ps on the first global route and -69
ps after the repair on it, and no marker after the detailed route. Its whole
sign-off read ``SIGNOFF FAIL meaux_rma (not signed off): 22 passed; failed:
placement, ir, slack, clocks, levels, record; open: electrical``:

* ``ir``: 1.46% on VDD (at the clock root by the notch) and 1.18% on VSS;
  the item failed only because the pending row for IR had nothing under it.
* ``electrical``: the port-buffer item passed; four pins at SS broke the
  slew limit, the inputs of ECO buffers whose wires went round the crowded
  gap between the tag and data SRAMs (up to 497 ps against 320).
* ``slack``: setup -9.5 ps at SS on 13 endpoints, the data SRAMs' reads into
  the banks' value registers; the SRAMs were clocked about 40 ps after those
  registers and kept 80 ps or more at their own inputs.
* ``clocks``: one clock pin at 61.4 ps at TT (``u_bank1.write_n``, 69.7 ps
  at SS), against 60.
* ``placement``: sign-off's legality check counted the clock generator's 49
  cells outside their fence, although each lies inside its box and the
  flow's own check_placement passed. Sign-off's placement tool passed
  copies of the DEF without the clock generator's fence, or without the
  band's rows, and failed a copy without the band's fence alone.
* ``levels`` and ``record``: the trial ran outside a clone with the
  partition's sign-off, and its figures were not recorded.

Each trial below restarted from that routed database, except C:

=====  ==========================================================  ======================================
Trial  Change                                                      Result
=====  ==========================================================  ======================================
B      setup repair by sizes and thresholds alone, in the ECO      no cell changed, with or without SLVT
C      data SRAMs' leaf clock buffers one level up the tree, in    global route -130 ps after repair, the
       the clock stage                                             detailed route stuck at 265 to 283
                                                                   markers; stopped
D      the same move in the ECO, ahead of the router's rounds      -36 to -48 ps, the router's rounds
                                                                   -27 ps; stopped
E      SLVT allowed in the ECO's repairs                           router's rounds +2.5 ps; the flow's
                                                                   rounds took 454 electrical faults to
                                                                   none in 11 rounds, setup to -2.35 ps
                                                                   on one gate driving a long wire
F      a clock buffer of their own for late registers that keep    -13.4 to -12.3 ps; stopped
       30 ps at their outputs and their hold (useful skew)
=====  ==========================================================  ======================================

In C and D the five leaf buffers of banks 0 to 2 all moved onto one net,
whose wires then slowed the registers below it. The flow kept E, with setup
repaired in the flow's rounds while it misses, the clock-pin target (60 ps
at SS) and 16 rounds; B, C, D and F were taken out again. The finish stage
writes the final database without fences, since their work is done once
the cells are placed; this is what sign-off's legality check then reads.

Sign-off
========

A clean clone of ``289dfda`` built both levels with ``make signoff-layouts
THREADS=8``; its partition layout is the same as run 11's, byte for byte, and
its top's routed database the same as the first layout's above. The
sign-off runs then followed by hand rather than through ``make signoff``,
to fit the session: the partition's whole run (``--record -j 6``) while the
top's ECO ran, then the top's whole run (``--record -j 12``) beside the own
checks that need no sign-off report, and the layout checks last. A first
attempt of these steps stopped when the disk filled with trial databases;
both were started again from the layouts already built.

Partition
---------

``SIGNOFF PASS rma_port: 27 passed``, on the same layout as run 11: setup
+40.3 ps at SS, hold +4.4 ps at FF, IR drop 0.125% on VDD and 0.149% on VSS,
4.34 mW, 99.6% of lines and 99.5% of branches covered, 27 of 30 mutants and
17 of 20 in control caught, no DRC marker and LVS clean. The verdict lines
stand in ``runs/excerpts/signoff_rma_port_run12.txt``.

Top
---

``SIGNOFF PASS meaux_rma: 29 passed``: setup +7.4 ps at SS and hold +1.4 ps at
FF in every mode, IR drop 1.46% on VDD (at the clock root by the notch) and
1.18% on VSS against the top's 2.0%, the port-buffer item and every slew and
load item pass, the die's bounding box is 117,048.2 um2 against the goal of
118,000, and DRC, LVS, routing, placement, equivalence, crossings,
structure, clocks (clock-pin slew at most 56.8 ps at TT), bench (99.7% of
lines, 99.6% of branches), gate-level runs and mutants (28 of 30, 19 of 20
in control) pass. The power is 119.8 mW. The ECO's last repair gave one net
a ``BUFx24_ASAP7_75t_R`` and routed it anew, and left no fault. The verdict
lines stand in ``runs/excerpts/signoff_meaux_rma_run12.txt``, and
``runs/signoff.csv`` holds the figures that both runs recorded.

Own checks
----------

=========================  ========  ==========================================================
Check                      Verdict   Figures
=========================  ========  ==========================================================
Four-state reset run       pass      19 control outputs known from reset release, RTL and netlist
Scan shift                 pass      8 chains at each level
Floorplan and scan         pass      at both levels, with the port band; fault cases caught
Utilization                pass      partition 57.8%, top 50.0% placed; fault cases caught
SLVT share                 pass      partition 2.3%, top 2.8% of the whole design (routed)
Clock report               pass      clk_core skew 72.7 ps, insertion 478.7 ps (func SS);
                                     crossing worst pair 34.3 ps (``u_port3``, shift SS)
Flat timing                **fail**  func FF: hold -1.28 ps at 25 crossing registers of
                                     ``u_port2`` and ``u_port3`` fed by the crossbar; the
                                     other three sessions pass, and setup passes everywhere
IR split                   pass      VDD 1.46 + 0.12 = 1.59%, VSS 1.18 + 0.15 = 1.33% of 3%
Bank unit bench            pass      with its fault cases
=========================  ========  ==========================================================

The flat-timing miss is the one own check that fails. Hold into a partition
is timed at the top through the partition's view, which read 5.5 ps better
than flat timing in run 08, so the top repairs hold with a 12 ps margin.
This run's ECO let the router's rounds take SLVT cells, which sped up the
crossbar's paths into partitions 2 and 3; flat timing at FF now finds them
up to 1.28 ps short (``runs/excerpts/flat_timing_func_FF_run12.txt``). It
was found after the layouts were signed off and is not yet repaired: a hold
margin on those pins in the ECO, or flat hold repair on the crossbar's
nets, is the next step.
