==============================================
Run 14: synchronizer race at the core release
==============================================

The phase output registers leave the core reset through the top's
synchronizer (``u_reset_sync``) and the dividers through the clock
generator's own (``u_clock_gen.u_reset_sync``). Both sample ``rst_core_n``,
so a release near a ``clk_core`` edge can let them resolve one cycle apart.
Section 3.3 of ``integration.rst`` gives the phases after a core reset (low
in the first cycle after the reset ends, both high in the cycle that ends on
the first divided rising edge, the second edge after the reset ends, then
every second and every fourth cycle), and notes that no run had exercised a
release in which the two synchronizers disagree. This run adds that case to
the top testbench and ran it on release 1.0. It fails there in both orders,
on the RTL and on both netlists. This record is a draft.

Case and model
==============

``+test=phase_race`` brings the unit up in the ordinary way, where both
synchronizers release together, and then takes two more core resets. In the
first the top's synchronizer resolves one cycle after the generator's, in the
second the generator's resolves one cycle after the top's. A late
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

The bench checks that the model did what it set: the top's and the
generator's synchronizer outputs must rise at the edges the model gives
(2 and 2, 3 and 2, or 2 and 3 after the pin rises). With the netlist hold
cut to one edge, on the synthesized netlist, both orders released at edge 2
and the bench failed on that check alone, so a model that misses the race cannot pass unnoticed.

For 20 cycles after each judged core reset the bench then checks every cycle
in two ways. The phases must follow section 3.3, counted from the later
synchronizer's release. Each phase must also be high exactly in the cycles
that end on a rising edge of its divided clock, clk_port as seen at
``u_port0``'s ``clk_port`` pin and clk_evt at the output of
``u_clock_gen.u_evt_mux.u_cell``. The check runs for the ordinary release as
well, where it passes.

Result on release 1.0
=====================

Both late orders fail, with the same messages and traces on the RTL
(Verilator, and the simulator), the synthesized netlist and the routed
netlist. The bench
printed the following for the RTL in Verilator:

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
phases that section 3.3 gives. A divided clock rises at the end of a cycle
where its column goes from 0 to 1 in the next.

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

With the top's synchronizer late, the dividers start from the generator's
earlier release, so the first divided rising edge falls at edge 4, the first
edge after the reset ends, and cycle 3, which ends on it, has both phases
low: the first pulse is missing. From cycle 4 on the phases match the
divided clocks, but the whole train, divided clocks included, runs one
cycle ahead of section 3.3's count. With the generator's synchronizer late,
both phases are high in cycles 3 and 4, and cycle 3 ends on no divided
edge. From cycle 4 on the phases match both the divided clocks and section
3.3. Both outcomes are those that section 3.3 reads from the RTL. What the
section states as the sequence after a core reset does not hold in either
order.

Orders of release
=================

Section 3.2 says the RTL needs no order of release. ``+test=reset_order``
asserts all four resets while the unit is idle and releases them in four
orders that no other run uses. After each it waits for the links, runs
eight requests on each port with their completion records, waits until the
unit is idle and reads node 0's ID over the ring. The run ends with the
bench's flush and host memory check. The phase check above runs after each
core release. In the first three orders the core is released first, so that
the divided clocks already run when the port and event resets end; released
before the core, those resets act only at divided edges after it. The ring
reset ends at the next ``clk_ring`` falling edge after the count, so in the
first three orders it ends within one ring cycle after the core.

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

Every order passed on the RTL in Verilator and in the simulator, and on the
synthesized and routed netlists in the simulator, each with ``BENCH PASS``.

What was run
============

The RTL is that of release 1.0 (unchanged since ``222f98b``), with the
testbench of ``daeec0d``. The netlists are those of run 13 that release 1.0
signed off: the synthesized top netlist of 2026-12-21 19:26 and the routed
one (``6_final.v``) of 2026-12-21 20:14. On a netlist the partitions run
from their RTL, as in sign-off's gate-level runs.

``tests/reset_race.sh`` builds the file list and runs the bench with
``RMA_SYNC_MODEL`` defined (and ``RMA_NETLIST`` on a netlist), with
``SIMULATE`` and ``NETLIST_OPTIONS`` set as in ``tools/tools.mk``:

.. code-block:: text

   tests/reset_race.sh rtl +test=phase_race
   tests/reset_race.sh synth +test=phase_race
   tests/reset_race.sh final +test=phase_race
   tests/reset_race.sh rtl +test=reset_order       (and synth, final)

In Verilator the bench was built with sign-off's bench command line
(``build.log.cmd`` of the bench check) and ``-DRMA_SYNC_MODEL`` added, and
run as ``bench +test=phase_race +period_ns=1.111``. There ``phase_race``
took 0.04 s and ``reset_order`` 0.24 s of wall time.

Sign-off's bench check (``signoff run signoff/meaux_rma.toml --only
design,bench``) was run before and after the two runs were added. The
bench's simulation time went from 10.3 s to 11.3 s of the 40 s allowed.
``reset_order`` passed there, and ``phase_race`` failed as the next
section gives. Sign-off's gate-level check (``--only gatesim``) ran every
run on both netlists from its three random starts and from all ones:
``reset_order`` passed all eight, and ``phase_race`` failed all eight with
the same message, while the other twelve runs passed.

What was not run, and limits
============================

- Sign-off's gate-level runs flatten the netlist and rename its nets, and
  keep the cells' names only in comments, so no name in the bench reaches
  a synchronizer there. Sign-off defines neither ``RMA_SYNC_MODEL`` nor any
  macro that tells a netlist from the RTL, and its design check admits no
  bench that reaches inside the design. Under sign-off, ``phase_race``
  therefore fails on any RTL with the message that the model is not
  compiled in, and ``reset_order`` checks the phases against section 3.3
  alone, with the reset's end taken from the pin (the second edge), not
  against the divided clocks.
- ``design.json`` lists 14 runs with the two new ones. Sign-off's design
  check allows 12 and failed on that (``bench/runs: 14 runs (at most 12)``).
- The model places the late release a whole cycle late and acts on the
  first stage alone. Simulation has no clock skew or metastable settling, so
  whether the run-13 layout can resolve the two synchronizers a cycle apart
  rests on section 3.3's reading of the layout, not on this run.
- Only ``u_port0``'s ``clk_port`` pin was compared with the phases; the
  other three partitions take the same net in the RTL.
- The release orders ran from one seed each, in an idle unit; releases in
  mid-traffic remain the ``resets`` and ``sweep`` runs' cases.
