============================================
Run 14: scan_en hold counted from the source
============================================

The hand-off check times every port budget from the clock's source as well
as from the mean clock arrival, so that the partition's views and flat
timing are compared on one reference. Counted from the source, ``scan_en``
in shift missed hold into ``u_port0`` by 4.47 ps at FF in flat timing of
run 13's layouts, where run 11's hand-off kept 94.2 ps. This run traced the
path in both runs and judged whether the NIC can present that case. No
layout of release 1.0 was changed.

Layouts and reports
===================

Run 12's layouts, timed in the same flat session, give the same path and
the same -4.47 ps, because run 13
took over run 12's placement and tree, so the change lies between runs 11
and 12. Run 11's layouts were not kept. Its top was built again from a
clone of ``03e2ca5`` with ``THREADS=4``, on run 12's partition layout,
which is run 11's byte for byte. The rebuild gives the figures that run 11's
hand-off recorded for ``scan_en`` (hold 94.19 ps at FF into ``u_port0``,
setup 4,461.06 ps at SS into ``u_port2``), and the flow reports setup
+2.38 ps at SS and hold +10.85 ps at FF on it.

``make scan-enable-paths`` (``tests/scan_enable_paths.tcl``) loads both
levels flat, as flat timing does, and reports the hold of ``scan_en``
through each partition pin and from every group of inputs in shift, with
the budgets counted from the source and from the mean arrival. It stops
where a partition pin has no timed path, which it did on the functional
mode. Excerpts at FF stand in ``runs/excerpts/scan_enable_paths_run11.txt``
and ``runs/excerpts/scan_enable_paths_run13.txt``.

Cause
=====

Both runs end at the same register of the same partition layout
(``u_port0/u_ingress.g_slot[6].data[52]``, its scan-enable pin, clocked by
clk_port). What changed is the top's buffer tree of ``scan_en``, which
placement builds behind the pin's delay cell with a slew and load repair
and no delay target, since the top does not repair ``scan_en`` hold. In
run 11 the ``u_port0`` pin hung at the end of a branch that also fed many
of the top's scan flops above the partition row, through heavily loaded
stages:

.. code-block:: text

   7    6.86   71.07   61.13   62.18 ^ scan_en_pin_buffer21478/Y (HB4xp67_ASAP7_75t_R)
  26   26.60   61.64   36.73  153.23 ^ rebuffer1329/Y (BUFx3_ASAP7_75t_R)
  41   46.68   47.84   47.37  200.60 ^ rebuffer1330/Y (BUFx8_ASAP7_75t_R)
   4   11.03   15.89   27.78  269.08 ^ rebuffer1345/Y (BUFx8_ASAP7_75t_R)

Run 12's floorplan lifted the partition row onto the port band and moved
the top's flops, and the repair built a different tree. ``u_port0`` now has
a branch of its own from the delay cell, through lightly loaded stages to a
last buffer that drives only the partition pin, over 85 um of wire down to
the pin on the partition's left edge:

.. code-block:: text

   2    2.30   29.92   42.77   43.85 ^ scan_en_pin_buffer24971/Y (HB4xp67_ASAP7_75t_R)
   3    3.19    9.96   15.71  122.33 ^ rebuffer1459/Y (BUFx3_ASAP7_75t_R)
   1    1.25    6.46   16.27  138.60 ^ rebuffer1470/Y (BUFx8_ASAP7_75t_R)
   1   18.70   45.71   21.57  160.17 ^ rebuffer1456/Y (BUFx3_ASAP7_75t_R)

The branch reaches ``u_port0`` 102.4 ps earlier. The partition's first hold
cell takes 9.5 ps longer behind the slower edge at its input (56 ps against
21 ps), and the clk_port trunk brings the capture clock 6.0 ps later. The
path's parts at FF in shift, in ps, are listed below. The hold requirement
is the 8 ps uncertainty plus the register's library hold of -6.21 ps.

==========================================  ========  ========  ========
Part                                        Run 11    Run 13    Change
==========================================  ========  ========  ========
``scan_en`` change, from the source         0.00      0.00      0.00
Top tree to ``u_port0``'s first cell        273.52    171.11    -102.41
Partition, pin to scan-enable pin           89.13     98.88     +9.75
Arrival at the register                     362.65    269.99    -92.66
Clock arrival at the register               266.67    272.66    +5.99
Hold requirement                            1.79      1.79      0.00
Slack, from the source                      94.19     -4.47     -98.66
``scan_en`` change, from the mean arrival   225.72    225.26    -0.46
Slack, from the mean arrival                319.90    220.80    -99.10
==========================================  ========  ========  ========

Neither the top's sign-off nor its flow can see this path. The top times
the partitions through views written from the functional constraints,
which hold ``scan_en`` low, and only flat timing times it, with the
constraints' budget.

Can the case arise
==================

Counted from the source, ``scan_en`` changes at the block's pin at the
moment the ``clk_core`` edge enters the block's ``clk_core`` pin. The
block's registers take that edge only behind its own tree, the root
buffer, the clock generator's muxes, the trunks and each partition's tree,
about 210 to 270 ps later at FF in shift. The shift constraints count
``scan_en`` from the register at the mean ``clk_core`` arrival, 225.3 ps
after the pin's edge in the early timing at FF, and the integration
datasheet (section 2.4) asks the NIC to clock its registers that face the
block's ports at that mean arrival. A tester or NIC driver that changed
``scan_en`` at the source edge would therefore be 225 ps early against the
budget, and the same timing fails every ``clk_core`` input of the block at
the top's own registers by far more than at ``u_port0``:

=================  =================  ==================  =================  ==================
Inputs             Run 11, source     Run 11, mean        Run 13, source     Run 13, mean
=================  =================  ==================  =================  ==================
``scan_en``        -171.05            +54.66              -184.81            +40.45
``scan_in``        -201.25            +24.46              -192.11            +33.15
``host_rsp_data``  -210.95            +14.77              -198.56            +26.70
=================  =================  ==================  =================  ==================

The figures are the worst hold slack in ps at FF in shift. Counted from
the source, the worst ``scan_en`` end points are the top's own scan flops
(``u_ring_node`` in run 11, ``u_event_port`` in run 13), and the
``u_port0`` row is the least of the partition rows only. In the functional
mode the host inputs miss by 239.94 ps counted so, in run 13's hand-off
figures.

The case cannot arise from the block's clock delivery. It needs a driver
whose ``scan_en`` changes as the edge enters the block's ``clk_core`` pin,
that is a NIC tree that ignores the block's insertion delay, which section
2.4 rules out for every ``clk_core`` port. A tester drives ``scan_en``
through the NIC and must meet the same budget. Counted from the edge at the
``clk_core`` pin, ``scan_en`` may change no earlier than 184.8 ps after it
at FF and 240.2 ps after it at SS. The top's own flops set that limit, and
``u_port0`` alone would ask 4.5 ps at FF, so no repair at ``u_port0`` would
move it. A NIC tree matched to the functional mean arrival also brings its
registers 39.5 ps after the block's shift mean at FF, since the block's tree
skips the matching buffer in shift, which adds to these margins.

Fix
===

None is needed, and no ECO is proposed. With the constraints' budget,
flat timing meets ``scan_en`` into every partition (``u_port0`` +220.8 ps
at FF) and at the top's own flops (+40.5 ps at FF, +112.3 ps at SS). The
datasheet's ``scan_en`` row and paragraph of section 8.2 now say so.

Should the source-counted row be wanted positive all the same, a delay cell
in place of ``rebuffer1470`` (``BUFx8_ASAP7_75t_R`` at 9.6, 107.5 um,
whose only load is ``rebuffer1456``) is the smallest change: in one flat
session with that cell swapped in the netlist and the wires unchanged,
``HB2xp67_ASAP7_75t_R`` gave +4.6 ps and ``HB4xp67_ASAP7_75t_R`` +21.8 ps at
FF. It would leave the top's own flops as they are.

Not run
=======

* The rebuild of run 11 ran with four threads where the release used
  eight. Only the ``scan_en`` figures above were compared with run 11's
  records, and they agree to the last digit given.
* The cell swap was timed in one session at each of FF and SS, in shift,
  and was not placed, routed or extracted. The session is not kept in the
  project.
* No NIC, tester program or chip tree was available, so the NIC's side
  rests on the budgets and section 2.4.
* Neither sign-off nor the hand-off check ran again. No layout changed.
