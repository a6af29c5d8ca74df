======================================================
Run 08: clock generator, routed repair and flat checks
======================================================

Run 07 left the top with setup and hold misses in the flow's reports, a
clk_core insertion delay of 659 ps against 600, a shift-mode clk_core skew of
180 ps against 100, and 205 slew faults. The causes were read from the paths
of run 07's routed top and its flat clock report, and the fixes below went
into commits ``9cd7311`` to ``6a6bbc8``. The figures come from the top built
at ``6a6bbc8`` with the partition of ``4994116``, which run 09 signed off.

Causes and fixes
================

* The ``clk_core`` pin, driven by the constraints' BUFx2, fed the divider
  flops, the muxes and the top's branch directly, with a 198 ps slew, and the
  divider flop (RVT) took 132 ps to its output. The pin now drives one SLVT
  root buffer, the generator's cells that derive the partition clocks are
  SLVT, and the matching buffer is a plain buffer that the balance delays.
* The top's own clk_core branch started at the pin, so in shift mode, where
  the partitions' clk_core skips the matching buffer, the top kept its delay
  buffers. The branch now starts behind the partitions' mux, and follows them
  in both modes.
* The dividers' recovery check missed by 44 ps, because their reset came
  from the core's synchronizer on the top's late branch. The generator now
  synchronizes the reset pin itself. A first version retimed the core's
  synchronized reset with one more flop, which shifted the dividers' start
  by a cycle; with that shift, one bench run hung on the partition RTL as
  the mutants check reads it, so it was replaced. The hang was later traced
  to the reference model, which lost count of a completion record when it
  marked a response lost (fixed in ``397601b``).
* The repair left the loads of ``scan_en`` and ``scan_mode`` alone, as nets
  under case analysis: slews up to 1,132 ps at clock gates' test enables.
  Placement and the clock stage now lift the case analysis while the repair
  runs.
* The last lockup latch of each top chain stood at the chain's last flop,
  and its half-cycle path to the partition's ``scan_in`` missed by 100 ps in
  the functional mode, where the partition's view knows no scan enable. It
  now stands at that partition pin.
* Flat timing found 737 crossing registers of the partitions failing hold
  at FF by up to 13 ps, from the OCV of the two trunks. The partition now
  keeps 30 ps of hold uncertainty between clk_core and clk_port.
* The routed top's setup misses came from weak repeaters on the crossbar's
  long wires that no repair touched after routing. The top's ECO stage now
  hands its rounds to the router's own routed repair (``tools/``).

Figures
=======

The flow's own reports on the routed top are listed below, before (run 07)
and after, with the flat clock report, in ps at SS unless stated.

==============================  =======  =======
Figure                          Run 07   Run 08
==============================  =======  =======
Setup WNS                       -135     0.0
Setup failing ends              839      1
Hold WNS, FF                    -118     +11.2
Router markers                  0        0
Slew faults                     205      81
clk_core insertion, func SS     659      515
clk_core skew, shift SS         180      62
Crossing worst pair, func SS    15.8     20.7
==============================  =======  =======

Some of the remaining slew faults lie on the network input nets. Their pins
stand under the partition pins that they feed, with no row between, so their
buffers and hold cells stand above the partitions, about 105 um from the
pins (up to 501 ps of slew at SS in sign-off's electrical check, against
320). A band of rows under the partitions took the flow's count of slew
faults to none, but the detailed route then left 255 to 488 markers, also
with the die kept at its height, and the band was taken out again. The
others lie on ``scan_en`` nets to clock gates and on long data nets (run 09).

A ``--only slack,electrical`` run of the sign-off on an intermediate layout
(the flow between ``4994116`` and ``1462c46``) read setup -6.3 ps at SS (an SRAM read into a bank's data
register) and hold -1.6 ps at FF (a network input pin):

.. code-block:: text

   fail setup/func/SS: -0.006253 ns, u_bank1.u_data.g_sram[0].u_sram.u_macro/rd_out[68]
        to u_bank1.u_data.g_byte[15].value_n[7]$_DFF_P_/D; 5 of 34281 endpoints miss
   fail hold/func/FF: -0.001554 ns, net0_in_data[29] to u_port0/net_in_data[29]
   fail slew/func/SS: 205 pins over; worst input17658/A 0.5014 ns (at most 0.32)

On the layout of ``1462c46``, flat timing found one crossing register of
``u_port3`` 0.5 ps short of hold at FF, on a path from the crossbar. Hold
into a partition is timed at the top by the partition's view, and came out
5.5 ps worse flat, so the top's hold margin went from 5 to 12 ps in
``6a6bbc8``, whose flat timing meets hold at both corners. The floorplan
check also failed chain 7 for ending on a flop that it took for a
synchronizer's first stage, because a partition counted as a register of
each of its clocks; partition pins now start no crossing there.

The whole sign-off runs of both levels on these layouts are run 09.
