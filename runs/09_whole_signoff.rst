==============================================
Run 09: whole sign-off runs of both levels
==============================================

Each level had one whole sign-off run with ``--record``, the partition
first (``signoff run signoff/rma_port.toml --record``, 23 minutes on 8 cores)
and then the top (``signoff run signoff/meaux_rma.toml --record``, 52 minutes
on 10 cores). The partition was the layout of ``4994116`` (rebuilt
identically by every later flow commit) with the RTL of ``222f98b``; the top
was the layout of ``6a6bbc8``. The verdict lines are kept in
``runs/excerpts/signoff_*_run09.txt``, and the figures in
``runs/signoff.csv``.

Partition
=========

The partition passed: SIGNOFF PASS, 26 checks, among them bench, gate-level
runs, coverage (99.6% of lines, 99.5% of branches), mutants, equivalence to
the synthesized netlist and to the RTL, crossings, routing, DRC, LVS, power
and IR drop.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS rma_port: 26 passed

A first whole run of the same layout, with the RTL of ``9cd7311``, had
stopped the mutants check: with no mutant on, ``test=random,seed=2`` hung on
the partition RTL as that check reads it. Commit ``222f98b`` replaced the
RTL change behind it (run 08). The cause was the reference model's count of
open requests, fixed with the bench changes below.

Both runs' mutants checks passed only with the directed bench, which does
not count at a release (24 and 23 of 30 with the main bench alone). After
the runs, commit ``397601b`` moved the directed cases into the main bench
and removed the directed bench; the mutant counts with the main bench alone
stand in the README, from CI.

Top
===

The top's run passed 23 checks, among them bench, gate-level runs, coverage
(99.7% and 99.6%), mutants, DRC, LVS, routing, power (120.9 mW with each
partition at its own run's 4.08 mW; the SRAMs are estimates), IR drop, the
clock and port checks and ``levels``. It failed these:

.. code-block:: text

   FAIL  structure    fail latch: 12 latches not listed under [[allow]] what = "latch"
   FAIL  crossings    fail unlisted/func: 85 crossings with no [[crossing]] entry
   FAIL  rtl          fail macros: 8 of 3280 macro inputs differ from the RTL: u_port0/scan_in[0], ...
   FAIL  equiv        fail macros: 8 of 3280 macro inputs differ from the synthesised netlist
   FAIL  electrical   fail slew/func/SS: 166 pins over; worst u_bank0.u_response.u_label_gate.u_cell/SE
                      0.7737 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.000197 ns, u_crossbar.read_index[6]$_DFFE_PP_/QN to
                      u_crossbar.g_bank[0].data[82]$_DFF_P_/D; 1 of 34279 endpoints miss

The first four were missing entries of the top's configuration, which the
partition's had: its lockup latches, its reset synchronizers, the ring
node's handshake, the reset pins into the partitions, and the scan input of
``u_port0``, which the top's chains reach through their own flops and which
the partition reads only with ``scan_en`` high. Commit ``a0cbf73`` adds them,
and ``--only structure,crossings,rtl,equiv`` on the same layout then passed
all four.

Electrical and setup remain open. Of the 166 slew faults at SS, a few lie on
``scan_en`` nets to clock gates that the tree builder moved after the
repair (up to 774 ps), and the rest on long data and network input nets,
most within 40 ps of the 320 ps limit. The setup miss is 0.2 ps.

Own checks on the same layouts
==============================

The own checks were run on the layouts above (commit ``1e4b202``).

======================  =======================================================  ========
Check                   Figure                                                   Verdict
======================  =======================================================  ========
Clock report, func SS   clk_core insertion 514.7 ps, skew 62.0 ps; crossing       pass
                        worst pair 20.7 ps
Clock report, shift SS  clk_core skew 62.0 ps; crossing worst pair 37.0 ps        pass
Flat timing, func SS    2 setup ends, -10.9 ps: ``scan_in`` into scan flops       fail
Flat timing, func FF    all met                                                   pass
Flat timing, shift      all met at SS and FF                                      pass
SLVT share              2.7% partition, 2.5% top, 2.6% whole design              pass
Utilization             partition 63.1%, top 39.7% after routing                  fail
Scan shift              8 chains at each level                                    pass
Four-state reset run    RTL and netlists                                          pass
======================  =======================================================  ========

The flat setup misses are the functional budget of ``scan_in`` (500 ps)
counted from the mean clk_core arrival of the flat design, which takes the
partitions' registers in; the top's own timing counts it from its own
registers, where the path meets. Each fault case was seen to fail: a late
trunk buffer in the clock report, a late data pin in flat timing, a swap to
25.5% SLVT, and the floorplan and utilization faults.

Not run here: the IR split, which needs both runs' IR figures and was run
afterwards (``make ir-split``).
