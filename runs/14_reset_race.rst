==============================================
Run 14: synchronizer race at the core release
==============================================

Two synchronizers take ``rst_core_n`` into the top. The top's own
(``u_reset_sync``) releases the core logic, and in release 1.0 also the
phase output registers. The clock generator's (``u_clock_gen.u_reset_sync``)
releases the dividers. The partitions have their own, like the top's. A
release of the pin near a ``clk_core`` edge can let the top's and the
generator's synchronizer resolve one cycle apart, which no run had
exercised. This run adds that case to the top testbench. It fails on
release 1.0 in both orders, on the RTL and on both netlists, and passes with
the release 1.1 change, which takes the phase output registers out of reset
by the clock generator's synchronizer.

1 Case and model
================

``+test=phase_race`` brings the unit up in the ordinary way, where both
synchronizers release together, and then takes two more core resets. In the
first the top's synchronizer resolves one cycle after the generator's, in
the second the generator's resolves one cycle after the top's. A late
synchronizer is modelled as a CDC jitter model would, by holding its first
stage low at the edge where it would rise. The table below gives what is
forced. On a netlist the hold acts on the cell's inverted output ``QN``,
which the cell itself does not see, so it lasts over one more edge, where
the second stage samples it.

=======  ==========================================================  =====  ==========
Level    Forced                                                      Value  Held over
=======  ==========================================================  =====  ==========
RTL      ``u_reset_sync.stage``                                      0      first edge
RTL      ``u_clock_gen.u_reset_sync.stage``                          0      first edge
netlist  ``QN`` of ``u_reset_sync.stage$_DFF_PN0_``                  1      two edges
netlist  ``QN`` of ``u_clock_gen.u_reset_sync.stage$_DFF_PN0_``      1      two edges
=======  ==========================================================  =====  ==========

The probe checks that the model did what it set: the top's and the
generator's synchronizer outputs must rise at the edges the model gives (2
and 2, 3 and 2, or 2 and 3 after the pin rises). With the netlist hold cut
to one edge, on release 1.1's synthesized netlist, both orders released at
edge 2 and the run failed on that check alone:

.. code-block:: text

   ERROR 189.726 ns bench: top late: synchronizers released at edges 2 (top) and 2 (generator), the model sets 3 and 2
   ERROR 227.500 ns bench: generator late: synchronizers released at edges 2 (top) and 2 (generator), the model sets 2 and 3

For 20 cycles after each judged core reset the probe then checks every
cycle in three ways. The phases must follow section 3.3 of
``integration.rst``, which puts both high in the cycle that ends on the
first divided rising edge, the second ``clk_core`` edge after the reset
ends, and then every second and every fourth cycle. Each phase must be high
exactly in the cycles that end on a rising edge of its divided clock,
clk_port as seen at ``u_port0``'s ``clk_port`` pin and clk_evt at the output
of ``u_clock_gen.u_evt_mux.u_cell``. The divided rising edges must lie where
section 3.3 puts them. The check runs for the ordinary release as well.

The first version counted both section 3.3 checks from the later
synchronizer's release. Section 3.3 for release 1.1 is to state that the
phase outputs and the dividers leave reset by the clock generator's
synchronizer, at its release, which can lie one ``clk_core`` cycle before or
after that of the rest of the core logic. Both checks now count from the
generator's release. The comparison with the divided clocks and the model's
check are unchanged. Section 3.3 in this branch still gives the release 1.0
text.

2 How it runs
=============

The model, its forces, the probes of the synchronizers and divided clocks
and the per-cycle check stand in ``tests/reset_race_probe.sv``, a module
that runs as a second top beside ``meaux_rma_tb`` and names the bench's
signals and settings from the root (``meaux_rma_tb.dut...``,
``meaux_rma_tb.sync_late``). It reports through the bench's error count, so
a mismatch ends the run with ``BENCH FAIL``. The bench keeps the port-level
stimulus of ``phase_race`` and ``reset_order``, the settings that the probe
reads, and a count of the core releases that the probe judged. It holds no
reference into ``dut`` and no macro for the probe.

``tests/reset_race.sh`` compiles the bench with the probe on the RTL, or
with ``RMA_NETLIST`` defined on a top netlist whose cells keep their
instance names. The partitions then run from their RTL. The netlist is
``build/meaux_rma/synth/meaux_rma.v`` or ``build/meaux_rma/6_final.v``,
unless ``RESET_RACE_NETLIST`` names another file.

The two cases are an own check and not runs of sign-off's bench, for three
reasons. Sign-off's bench allows at most twelve runs, and ``design.json``
lists twelve. Its design check admits no bench that reaches inside the
design (``bench/inside``), which the probe must do. Its gate-level runs
flatten the netlist and rename its nets, so no name reaches a synchronizer
there. Built without the probe, both cases fail on the bench's count:

.. code-block:: text

   ERROR 152.507 ns bench: no phase check after bring-up, so the probe is not in this build and neither late order ran
   ERROR 14504.405 ns bench: the probe checked the phases after 0 of 5 core resets

3 Result on release 1.0
=======================

The first version of the check, which counted from the later
synchronizer's release, printed the following for the RTL in Verilator. The
simulator gave the same lines on the RTL and on both netlists, and the
probe as moved out of the bench gave a log identical to the first
version's on the RTL and the synthesized netlist.

.. code-block:: text

   ERROR 189.726 ns bench: top late: phases differ from section 3.3 in 17 of 20 cycles, first in cycle 4 (0 0, expected 1 1; the reset ends at edge 3)
   ERROR 189.726 ns bench: top late: phases differ from the divided clocks' rising edges in 1 of 20 cycles, first in cycle 3
   ERROR 189.726 ns bench: top late: divided rising edges differ from section 3.3 in 18 of 20 cycles, first at the end of cycle 3
   ERROR 209.168 ns bench: clk_port_phase is not high in every second core cycle
   ERROR 209.168 ns bench: clk_evt_phase is not high in every fourth core cycle
   ERROR 227.500 ns bench: generator late: phases differ from section 3.3 in 1 of 20 cycles, first in cycle 3 (1 1, expected 0 0; the reset ends at edge 3)
   ERROR 227.500 ns bench: generator late: phases differ from the divided clocks' rising edges in 1 of 20 cycles, first in cycle 3
   BENCH FAIL phase_race: 7 errors

The trace below gives the first ten cycles of each order on the RTL. Cycle
c runs from the c-th ``clk_core`` edge after the pin rises to the next, and
each value is sampled in the middle of the cycle. The synchronizer columns
are the output stages (``rst_sync_n``), and the last two columns are the
phases that section 3.3 gives, counted from the later release. A divided
clock rises at the end of a cycle where its column goes from 0 to 1 in the
next.

.. code-block:: text

   Top's synchronizer late (reset ends at edge 3)

   cycle  top sync  gen sync  clk_port  clk_evt  port_phase  evt_phase  3.3 port  3.3 evt
       1         0         0         0        0           0          0         0        0
       2         0         1         0        0           0          0         0        0
       3         1         1         0        0           0          0         0        0
       4         1         1         1        1           0          0         1        1
       5         1         1         0        1           1          0         0        0
       6         1         1         1        0           0          0         1        0
       7         1         1         0        0           1          1         0        0
       8         1         1         1        1           0          0         1        1
       9         1         1         0        1           1          0         0        0
      10         1         1         1        0           0          0         1        0

   Generator's synchronizer late (reset ends at edge 3)

   cycle  top sync  gen sync  clk_port  clk_evt  port_phase  evt_phase  3.3 port  3.3 evt
       1         0         0         0        0           0          0         0        0
       2         1         0         0        0           0          0         0        0
       3         1         1         0        0           1          1         0        0
       4         1         1         0        0           1          1         1        1
       5         1         1         1        1           0          0         0        0
       6         1         1         0        1           1          0         1        0
       7         1         1         1        0           0          0         0        0
       8         1         1         0        0           1          1         1        1
       9         1         1         1        1           0          0         0        0
      10         1         1         0        1           1          0         1        0

The phase pins load from the generator's phases one cycle ahead, so they
can be right only while both leave reset together. With the top's
synchronizer late, the pins miss the first pulse in cycle 3, which ends on
the first divided edge. With the generator's late, both pins are high in
cycles 3 and 4, and cycle 3 ends on no divided edge, which the bench's own
every-second and every-fourth monitors also report. Counted from the later
release, the whole train of the first order, divided clocks included, also
ran one cycle ahead of section 3.3.

Counted from the generator's release, the same traces give one failing
cycle in each order. The dividers then follow section 3.3 in both orders,
and what remains is the pins' error itself:

.. code-block:: text

   ERROR 189.726 ns bench: top late: phases differ from section 3.3 in 1 of 20 cycles, first in cycle 3 (0 0, expected 1 1; the generator's synchronizer releases at edge 2)
   ERROR 189.726 ns bench: top late: phases differ from the divided clocks' rising edges in 1 of 20 cycles, first in cycle 3
   ERROR 209.168 ns bench: clk_port_phase is not high in every second core cycle
   ERROR 209.168 ns bench: clk_evt_phase is not high in every fourth core cycle
   ERROR 227.500 ns bench: generator late: phases differ from section 3.3 in 1 of 20 cycles, first in cycle 3 (1 1, expected 0 0; the generator's synchronizer releases at edge 3)
   ERROR 227.500 ns bench: generator late: phases differ from the divided clocks' rising edges in 1 of 20 cycles, first in cycle 3
   BENCH FAIL phase_race: 6 errors

The simulator printed these six lines, and the same full trace, on the
RTL, the synthesized netlist and the routed netlist.

4 Result with the release 1.1 change
====================================

The release 1.1 change of ``meaux_rma.sv`` and ``rma_clock_gen.sv`` brings
the clock generator's synchronizer output out of the generator and resets
the phase pin registers (``port_phase_pin``, ``evt_phase_pin`` and the
synchronous ``evt_phase_last``) from it. It was run from a copy of this
branch with those two files in place of release 1.0's. Its synthesized
netlist resets both phase pin cells from the inverted output of
``u_clock_gen.u_reset_sync.rst_sync_n$_DFF_PN0_``, where release 1.0's
takes the top's synchronizer. Its routed netlist differs from run 13's in
those two reset pins, in the data input of ``evt_phase_last`` (now through
a new ``AND2x2``) and in filler cells.

The table below gives the result of each case. ``phase_race`` is one run
that holds both late orders, and each order reports on its own.

=======  ========  ====================  ====================  ======================
Release  Level     phase_race, top late  phase_race, gen late  reset_order (4 orders)
=======  ========  ====================  ====================  ======================
1.0      RTL       fail                  fail                  pass
1.0      synth     fail                  fail                  pass
1.0      final     fail                  fail                  pass
1.1      RTL       pass                  pass                  pass
1.1      synth     pass                  pass                  pass
1.1      final     pass                  pass                  pass
=======  ========  ====================  ====================  ======================

Every 1.1 run ended with ``BENCH PASS``, and the ordinary release passed
the phase check at every level of both releases. The first cycles after the
core reset with the change are given below, in the columns of the traces
above. The expected columns count from the generator's release. The
simulator printed the same 20 cycles of every order on the RTL, the
synthesized netlist and the routed netlist.

.. code-block:: text

   Top's synchronizer late, release 1.1 (generator releases at edge 2)

   cycle  top sync  gen sync  clk_port  clk_evt  port_phase  evt_phase  3.3 port  3.3 evt
       1         0         0         0        0           0          0         0        0
       2         0         1         0        0           0          0         0        0
       3         1         1         0        0           1          1         1        1
       4         1         1         1        1           0          0         0        0
       5         1         1         0        1           1          0         1        0
       6         1         1         1        0           0          0         0        0
       7         1         1         0        0           1          1         1        1
       8         1         1         1        1           0          0         0        0

   Generator's synchronizer late, release 1.1 (generator releases at edge 3)

   cycle  top sync  gen sync  clk_port  clk_evt  port_phase  evt_phase  3.3 port  3.3 evt
       1         0         0         0        0           0          0         0        0
       2         1         0         0        0           0          0         0        0
       3         1         1         0        0           0          0         0        0
       4         1         1         0        0           1          1         1        1
       5         1         1         1        1           0          0         0        0
       6         1         1         0        1           1          0         1        0
       7         1         1         1        0           0          0         0        0
       8         1         1         0        0           1          1         1        1

In both orders the first pulse of both phases falls in the cycle after the
generator's synchronizer releases, on the first divided rising edge, and
the core logic leaves reset one cycle before or after it. The first
version's probe, which counts from the later release, fails the 1.1 RTL in
the order with the top's synchronizer late, on the phases and the divided
edges alike:

.. code-block:: text

   ERROR 189.726 ns bench: top late: phases differ from section 3.3 in 18 of 20 cycles, first in cycle 3 (1 1, expected 0 0; the reset ends at edge 3)
   ERROR 189.726 ns bench: top late: divided rising edges differ from section 3.3 in 18 of 20 cycles, first at the end of cycle 3

The check of the divided edges against section 3.3 passed on 1.0 and 1.1
alike once it counted from the generator's release. It was seen to fail on
a copy of the 1.1 RTL whose dividers start one cycle early (``running``
reset to 1), in 19, 19 and 18 of 20 cycles after the run's three core
releases, with the sequence and divided-clock checks failing as well.

5 Orders of release
===================

Section 3.2 says the RTL needs no order of release. ``+test=reset_order``
asserts all four resets while the unit is idle and releases them in four
orders that no other run uses. After each it waits for the links, runs
eight requests on each port with their completion records, waits until the
unit is idle and reads node 0's ID over the ring. The run ends with the
bench's flush and host memory check. The probe's phase check runs after
each core release. In the first three orders the core is released first,
so that the divided clocks already run when the port and event resets end.
Released before the core, those resets act only at divided edges after it.
The ring reset ends at the next ``clk_ring`` falling edge after the count,
so in the first three orders it ends within one ring cycle after the core.

The table below gives each order, with counts in ``clk_core`` cycles from
the first release.

====================================================  =====  =====  =====  =====  ======
Order                                                 Core   Port   Event  Ring   Result
====================================================  =====  =====  =====  =====  ======
core first, port and event 12 cycles later            0      12     12     0      pass
core first, event 6 cycles later, port 60             0      60     6      0      pass
core first, port 6 cycles later, event 60             0      6      60     0      pass
port and event, core 1 cycle later, ring last         1      0      0      240    pass
====================================================  =====  =====  =====  =====  ======

Every order passed, with ``BENCH PASS``, on the RTL, the synthesized and
the routed netlist of both releases, at the same core cycles.

6 Sign-off bench
================

Sign-off's design and bench checks ran on this branch's sources with the
probe in place (``signoff run signoff/meaux_rma.toml --only design,bench``,
from an export of the branch without a build folder). The design check
passed 14 of 14 items, among them ``bench/runs`` (12 runs, at most 12) and
``bench/inside`` (0 places where the bench reaches inside the design). The
bench passed 16 of 16 items, every one of the twelve runs with ``BENCH
PASS``, in 8.7 s of simulation (``rtl_simulation_s``) of the 40 s allowed.

7 What was run
==============

The 1.0 runs use the RTL of release 1.0 (unchanged since ``222f98b``) and
run 13's netlists that release 1.0 signed off. The 1.1 runs use the RTL
with the release 1.1 change, which is not yet committed, and the 1.1
netlists whose phase pin registers take their reset from the generator's
synchronizer, as section 4 gives. The table below names each netlist by date and by the first
digits of its MD5 sum, as ``reset_race.sh`` prints them.

=======  ======  ===================  ============
Release  Level   Date                 MD5
=======  ======  ===================  ============
1.0      synth   2026-12-21 19:26:15  83d28aa3f6a6
1.0      final   2026-12-21 20:14:33  26a079c385fc
1.1      synth   2026-12-22 03:31:04  357071f89fb5
1.1      final   2026-12-22 03:31:33  86ebde4e8b9f
=======  ======  ===================  ============

Each case ran as below, with ``SIMULATE`` and ``NETLIST_OPTIONS`` as in
``tools/tools.mk``, ``OWN_BUILD`` set to a folder of its own, and
``RESET_RACE_NETLIST`` naming the netlist of the table. Each run took
under ten seconds.

.. code-block:: text

   tests/reset_race.sh rtl +test=phase_race
   tests/reset_race.sh synth +test=phase_race
   tests/reset_race.sh final +test=phase_race
   tests/reset_race.sh rtl +test=reset_order       (and synth, final)

The first version's Verilator figures above come from sign-off's bench
command line with the model's macro added. The moved probe was built in
Verilator as a second top, with sign-off's bench command line less its
``--top-module``, on both releases' RTL. There ``phase_race`` printed the
same six errors on 1.0 and passed on 1.1, with the simulator's traces, and
``reset_order`` passed on both, at other core cycles than in the
simulator.

8 What was not run, and limits
==============================

- Section 3.3 of ``integration.rst`` still gives the release 1.0 text. The
  check follows the statement for release 1.1 given in section 1 of this
  record, so on 1.0 it fails against a text that 1.0's datasheet does not
  hold.
- Sign-off's gate-level, coverage and mutant checks never run the two
  cases, and no make target or CI step runs ``reset_race.sh``. It was run
  by hand.
- The model places the late release a whole cycle late and acts on the
  first stage alone. Simulation has no clock skew or metastable settling,
  so whether a layout can resolve the two synchronizers a cycle apart
  rests on section 3.3's reading of the layout, not on this run. The
  netlists ran without delays.
- The probe names the synchronizer cells of the synthesized and routed
  netlists. A netlist that renames them fails to build in the simulator
  rather than running unchecked, as a copy of the 1.1 synthesized netlist
  with the generator's first stage renamed did.
- Only ``u_port0``'s ``clk_port`` pin was compared with the phases. The
  other three partitions take the same net in the RTL.
- The release orders ran from one seed each, in an idle unit. Releases in
  mid-traffic remain the ``resets`` and ``sweep`` runs' cases.
- The 1.1 netlists were taken as they stand beside the uncommitted 1.1
  change. Their origin was read only from their connections (section 4),
  and sign-off was not run on them here.
