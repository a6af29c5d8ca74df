=============================================================
Run 16: the port's link logic mended, both levels laid out anew
=============================================================

Release 1.1 broke the network link's rules (interface specification,
sections 2.1 and 2.3) in four ways, all in the partition's ingress and egress.
The port registered ``netN_peer_up`` and then judged credits and flits by
that register and the new value of its own ``netN_link_up``, one cycle out of
step with the edges at which the transport block samples them. A response
flit driven into a link drop was freed although the partner discarded it, a
credit granted just before a one-cycle drop reached the partner with the
link up again while the port had cleared its count, a credit sampled at an
edge where the port's own ``netN_link_up`` was low was counted, and the
egress credit count wrapped at 256. Commit ``81741fe`` mends the RTL, and the
partition and the top are laid out again from the RTL.

1 Link logic
============

The ingress registers its own ``netN_link_up`` as driven into each edge,
``netN_peer_up`` and the credit that crossed at that edge, and judges each
flit and credit by the link state at the edge that sampled it. Its count of
credits out follows the transport block's count one edge behind, with the two
credits on their way held as well. A credit or flit is driven only when
``netN_peer_up`` is high at the pin in the cycle before, so nothing follows a
drop of a single cycle. The egress stores every response, a passed one too,
frees its entries only once its flits crossed with the link up, and after a
drop sends again from the oldest entry it holds, a get whole. Its credit count
is 16 bits wide. The partition grew by 99 cells and 20 flops (25,396 cells),
and its die by one step of sites to 100.602 x 100.710 um (10,131.6 um2 of
10,300).

2 Tests before and after
========================

Each case runs alone in the top testbench (``make link-cases``), with a
transport block that acts as the case describes. ``make link-cases-fault``
runs the same cases on a copy of the RTL into which
``tests/cases/link_1_1_fault.patch`` puts release 1.1's link logic back, and
requires every case to fail there. The results, at seed 1 and also at seeds 2
to 4 on the mended RTL, are listed below.

=======================  ===========================================  ======================================
Case                     Release 1.1's link logic                     Mended
=======================  ===========================================  ======================================
``link_drop_response``   BENCH FAIL: responses sent again for 0 of 8  pass: 8 of 8 in each kind
                         fetching ADDs cut by a drop, 0 of 8 gets
                         cut after the header, 0 of 8 gets with both
                         flits dropped
``link_short_drop``      BENCH FAIL: a credit counted 0 edges after   pass: 60 of 60 requests answered on
                         the link came up, a flit sent holding no     each port
                         credit, a get's data flit taken as a
                         header, 5 requests never answered
``link_port_pulse``      BENCH FAIL: 48 of 88 taken port resets       pass: 0 of 88
                         followed by a response on a credit sampled
                         with the link down
``link_credit_depth``    BENCH FAIL: 0, 44 and 176 responses a port   pass: 256, 300 and 1,200
                         for 256, 300 and 1,200 credits held out
=======================  ===========================================  ======================================

The transport block model now also fails a run on a credit or flit driven in
the cycle after an edge at which ``netN_peer_up`` was low, and the reference
model owes a response whose flit was sampled with the link down until it is
sent again. The twelve bench runs of sign-off pass on both versions of the
RTL with these checks. The port's unit bench (``make unit-port``) fails its
``link_drop`` test on release 1.1's link logic (traffic did not drain, 4
requests open) and passes 13 of 13 on the mended RTL.

3 Capture into the ring synchronizers
=====================================

The shift constraints' hold exception into the first stages of the ring
synchronizers also removed the capture check on those D pins, where a capture
cycle loads a value launched by the other clock. Capture into those ten flops
is now stated as unsupported, a test program masks them (integration
datasheet, sections 5.4 and 6.4), and the exception's reason says so. Hold
into them was not repaired, and the README lists the item.

4 Layout
========

Both levels were built from the RTL with the flow of release 1.0, since the
partition's die changed and release 1.0's top could no longer take it. The
partition closed at the first run: setup +33.3 ps at SS and hold +1.9 ps at
FF in the flow's own timing, no marker.

The top's first layout left 30 router markers after the route stage's twelve
rounds and three retries, 28 of them between x = 240.4 and 255.5 um: at the
notch's inner corner, where the crossbar strip narrows to its own height and
every wire between partitions 2 and 3 and the bank columns passes among the
crossbar queues' flops and their repeaters, and on M7 over the crossbar pins
of ``u_port2`` below it. Its global route had one overflowing edge, at
x = 268.5 um over the same pins. The ECO stage's repair rounds did
not close either (setup -31 ps, hold -42 ps, 16,547 markers in a round), and
the run was stopped. Two trials restarted from its database:

=====  ===============================================  =========================================
Trial  Change                                           Result
=====  ===============================================  =========================================
A      the global router keeps back 15% of the tracks   243 to 282 markers in rounds 7 to 10;
       on M2 to M7 over the corner and the partitions'  stopped
       crossbar pins (226 to 262 um by 100 to 123 um)
B      a hard placement blockage of 14 by 12 um about   no marker after the route stage, no
       the corner (6 um left, 8 um right, 12 um down)   overflowing track, setup -28.1 ps after
                                                        the repair on global routes (-58.6 ps
                                                        without it); final: setup +3.6 ps,
                                                        hold +12.0 ps, no DRC, wiring, antenna or
                                                        electrical fault
=====  ===============================================  =========================================

The flow keeps B (commit ``5de76e8``).

5 Sign-off
==========

``make signoff SIGNOFF_FLAGS="--record -j 14" THREADS=8`` in a clean clone
of ``5de76e8``, with an empty build folder, built both levels to GDS; the
flow's final reports equal trial B's (top setup +3.60 ps at SS). Sign-off
1.6d then gave:

===========  ==============  ========================================================
Level        Verdict         Figures
===========  ==============  ========================================================
rma_port     SIGNOFF PASS,   setup +38.8 ps at SS, hold +2.1 ps at FF, IR drop
             27 checks       0.167%, 4.35 mW, mutants 29 of 30 and 18 of 20 in
                             control, lines 99.6%, branches 99.5%, 25,396 cells
meaux_rma    SIGNOFF PASS,   setup +5.7 ps at SS, hold +3.6 ps at FF, IR drop
             29 checks       1.21%, 119.8 mW, mutants 28 of 30 and 20 of 20 in
                             control, lines 99.7%, branches 99.6%, 44,411 own cells
===========  ==============  ========================================================

The check lines are in ``runs/excerpts/signoff_rma_port_run16.txt`` and
``runs/excerpts/signoff_meaux_rma_run16.txt``, and every figure in
``runs/signoff.csv``. The partition's run took 2 h 5 min and the top's
2 h, most of it in the gate-level runs and the mutants.

6 Own checks
============

The 20 steps of ``make signoff`` after the two sign-off runs all passed:
the reset race and its fault case, the four-state reset run, scan shift
through every chain, the floorplan, utilization and clock-report checks with
their fault cases, flat timing and the SLVT and IR splits with theirs, the
bank and port unit benches, the link cases and their fault case, the fence
case and the mutant proofs. Figures:

* Flat timing: worst setup +3.60 ps at SS (``clk_core``), worst hold
  +7.07 ps at FF (``clk_port``), no failing end point in either mode
  (``runs/excerpts/flat_timing_run16.txt``).
* Clock report: skew at SS clk_core 68.7 ps, clk_port 45.2 ps, clk_evt
  61.0 ps; insertion in func at SS clk_core 491.9 ps, clk_port 501.9 ps,
  clk_evt 372.5 ps; worst crossing pair 32.3 ps (``u_port1``, shift SS).
* Utilization placed: partition 57.7%, top 49.6%. SLVT share routed:
  partition 2.48%, top's own cells 2.88%, design 2.63%.
* IR split: VDD 1.21% + 0.17% = 1.38%, VSS 1.07% + 0.15% = 1.23%, of 3%.

7 Hand-off, and what was not run
================================

``signoff run --release`` was not run on these layouts.

After the record run, ``make handoff``, ``make handoff-check`` and ``make
handoff-check-fault`` ran in the same clone on its layouts (they are not
steps of ``make signoff``). ``make handoff`` passed (crossing 16 of 16 rows
within 50 ps, 21 files, 7 of them marked as estimates). ``handoff-check``
failed on 8 of 444 judged rows, the ``net_peer_up`` input's view (integration
datasheet, section 8.2), and make stopped there; ``make handoff-pins``, run on its own, found every
LEF pin matching its GDS (1,030 pins of the partition, 3,425 of the top).
In ``make handoff-check-fault`` the timing faults were all caught but the
crossbar case, whose expected count of four failing rows the same eight rows
upset, and make stopped there; ``make handoff-pins-fault`` and ``make
handoff-crossing-fault``, run on their own, caught every fault.
