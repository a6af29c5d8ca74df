=====================================================
Run 10: outlines at the utilization targets
=====================================================

The limits now hold the outline as a goal on the die's bounding box: at most
118,000 um2 for the top and 10,300 um2 for the partition. Run 09's top was
530.28 x 265.14 um (140,598 um2), set by a 30 um crossbar strip rather than
by 52% utilization, and its partition was at 59.4% placed against 58%. The
trials below were built from the RTL of ``222f98b`` and judged at global route
or at the first rounds of the detailed route, before any of them went to a
sign-off run. Slack is in ps at SS, from the flow's own reports.

Partition
=========

The partition's outline now counts the growth from the scan netlist to the
placed design (4.4% in run 09, 4.85% on the first outline that counted it),
estimates its taps at one for every second tap distance along a row, and
keeps its core two rows from the die's edge instead of four. Its die is
100.332 x 100.710 um (10,104 um2), 57.8% placed (61.4% routed). Sign-off's
check of the grid, LVS, IR and DRC passed on this layout, and its timing
check passed once the shift-mode hold from ``scan_en``, which it found 4.2 ps
short at FF, was repaired in the flow.

The top times the network inputs from clk_port at its source, because its
only clk_port registers are inside the partitions, so data at a top pin
changes up to 230 ps before a partition's registers take their clock. Run 09
put a port buffer and hold cells on each of these nets at the top, about
105 um from the pins, which broke the slew limit. The top now puts no cell on
them, and the partition's inputs start their hold budget 250 ps before its
mean arrival, so that the delay stands beside its own pins.

Top outline trials
==================

Each trial changed the floorplan script, and its figures come from the
flow's reports of the trial's own build folder.

=====  ==================================================  ==========  ===============  ===========================
Trial  Floorplan                                           Overflow    Setup            Router
=====  ==================================================  ==========  ===============  ===========================
A      row from the left, free space right of partition 3  20,000      -682 (GR)        not run
B      A with that space kept out, network nets unbuffered 0           -472 (GR)        74,737 after a first round
C      B with the far partitions' queues and response      12,323      -733 (GR)        not run
       registers fenced beside the hub
D      B with the event port fenced in the strip right of  3,247       -345 (GR,        not run
       the columns, core two rows from the edge                        repaired)
E      D with the event port's fence at the columns' feet  61          -59 (tree)       137,883 after round 0,
                                                                                        59,929 after round 5
F      row from the right, host port fenced beside         --          -24 (tree)       474,509 before round 1
       partition 0, M5 and M6 straps every 10.8 um
G1     B with the core two rows in (event port unfenced)   1           -603 (GR)        410 after 8 rounds, stopped
G2     G1 with M5 and M6 straps every 10.8 um              2           -401 (GR),       0
                                                                       -283 (routed)
=====  ==================================================  ==========  ===============  ===========================

A fence around the event port, in either place, cost the router most: with
the same outline and no fence (G1, G2) the first rounds left a tenth of the
violations. Its completion records from the four banks then crossed the bank
columns, where only M6 runs across, or converged on the notch's inner corner
with the crossbar's wires. Fencing the far partitions' crossbar stages beside
the hub (C) moved the long wires to the request and response pins of
partitions 2 and 3 and overflowed the band under the columns. Using the strip
beside partition 0 for the host port (F) crowded that strip with the host's
1,129 pins and their logic. Halving the M5 and M6 straps (G2 against G1)
routed clean where G1 did not.

G2 is the outline kept: 481.68 x 240.84 um (116,008 um2 of bounding box),
50.8% placed, with a crossbar strip of 17.55 um. Its floorplan check passes.

Setup on the kept outline
=========================

On G2 the routed repair could not move the worst setup path (-283 ps before
the ECO stage, -284 after). The worst paths run from a crossbar queue's read
pointer through the queue's read multiplexer to a bank's input register, 258
um away, on wires 2.1 times that distance around the crowded band, through
BUFx2 repeaters that drive 21 to 35 fF each at 140 to 240 ps of slew. The
repeaters were sized on placement's estimates and not again once the
routes' detours were known.

The route stage now repairs setup on the global routes, before the detailed
route (trial H2): the worst slack on the global routes went from -489 to
-58 ps.

With the repair on global routes, an incremental route of the changed nets
left the detailed route with 9,072 violations after six rounds (H2). Routing
every net again behind the repair (H3) gave -70 ps on the global routes and
a detailed route with no violation after eight rounds; on the extracted
routes setup was +4.3 ps and hold -34 ps at FF before the ECO stage, and
+4.3 ps and +12.1 ps after it.

Slew and load
=============

The first sign-off check of slack and electrical rules on the H3 layout
(``--only slack,electrical``) passed every slack item, with setup +3.4 ps
and hold +6.1 ps, and counted 329 slew faults at SS and one load fault.
207 of the slew faults were at ``scan_en`` pins of clock gates and scan
flops. The slew repair that the flow runs after the tree with the case
analysis of ``scan_en`` lifted saw none of them: the parasitic estimates
made under the case analysis hold no wires for those nets. Estimating again
behind the lifted case let the repair buffer them, but the changed trees
moved the top's cells, and the repair on global routes then left -243 ps
with 1,026 router violations after seven rounds, so that change was taken
back.

The ECO stage now follows the router's repair rounds with rounds of its
own. Each sizes up the driver of every net that breaks a slew or load
limit, and buffers a net halfway to its failing loads where the driver has
no stronger cell or was sized up before. On the H3 layout the flow's own
count went as follows, with no router violation after any round.

=====  ======  =================  ========
Round  Faults  Drivers sized up   Buffers
=====  ======  =================  ========
0      155     --                 --
1      63      90                 9
2      8       0                  36
3      4       3                  5
4      3       0                  4
5      3       3                  0
6      1       0                  3
=====  ======  =================  ========

Setup stayed at +3.8 ps and hold at +10.6 ps at FF. The top runs ten
rounds.

On the sign-off build of ``95c252e`` (run 11), the ECO left one fault in
the flow's count, while sign-off counted 168 slew faults at SS, most at the
test enables of clock gates. Under the case analysis of ``scan_en`` and
``scan_mode`` the flow's extraction prices those nets roughly. With the case
analysis lifted for the electrical rounds, eight rounds left the flow's
count at none, and sign-off's slew and load items then all passed on that
layout (``--only slack,electrical``: setup +1.3 ps, hold +5.0 ps).

Ports without a top cell
========================

Sign-off's electrical check also asks for a buffer or pad at every digital
port. It reads each partition as a macro, so the 2,072 network ports, which
meet partition pins alone since the top leaves these nets to the partitions,
count as unbuffered, although the partition's own buffer takes or drives
each of those pins. The item stays open in ``signoff/pending`` with a reason
that starts with ``tool:``, and ``tests/port_buffers.py`` (``make
port-buffers``) checks those buffers in both levels' routed netlists instead;
it passed on run 11's netlists and failed on each of its four fault cases.
A band of rows under the partitions for top-level port buffers, the other way
to meet the rule, left 255 to 488 router markers in run 08 and was not tried
again on this outline.
