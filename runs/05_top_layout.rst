=====================================
Run 05: top placement and first route
=====================================

The top was placed and routed from commit ``550105d`` with the partition's
placed abstract and timing views. At placement, every functional path met
1.111 ns; the eight clk_core endpoints that missed, by up to 64 ps, are the
``scan_out`` pins, which carry partition 3's chain end and have the project's
0.5 ns budget in the functional mode. The worst setup path through each
critical unit after placement is listed below (``flow/reports/unit_paths.tcl``
on ``3_place``, SS, ideal clocks). The partition's rows come from its own
placement in run 04.

============================  =========  =========================================================
Unit                          Slack ps   Worst path
============================  =========  =========================================================
Bank data SRAM to ALU         +7.3       ``u_bank1`` data SRAM ``rd_out`` to a write-register byte
Bank tag and issue            +80.0      ``u_bank2`` queue head to ``t_valid``
Crossbar reach                +55.8      ``u_crossbar`` input state to a bank request register
Host port                     +85.9      read count to ``host_req_data``
Source table and issue pick   +501.1     clk_port, network reset to the fence state
============================  =========  =========================================================

After the clock tree and routing, the flow's own reports read as follows.

.. code-block:: text

   check  corner     wns_ps     tns_ps  failing
   setup  SS        -286.39   -84802.6     1558
   setup  FF          52.26        0.0        0
   hold   SS        -153.15   -91577.1     1025
   hold   FF        -121.77   -94022.5     1035
   overflow_edges 12, overflow_tracks 16

The losses after placement come from the clock trees: the top's own
registers, the SRAMs and the partitions' pins are not yet balanced against the
partitions' inner latency (231 ps at SS, run 04), and detailed routing started
with 16 tracks of overflow. The top has not had a sign-off run, so no DRC,
LVS or IR figure is claimed for it.

The ``scan_out`` budget in the functional mode then fell from 0.5 to 0.2 ns of
output delay, since the pins are read only in shift and their path crosses the
die from partition 3 to the left edge. A new placement of the top from the same
commit met every clock group at SS, with ideal clocks:

.. code-block:: text

   group         period_ps     wns_ps     tns_ps  failing
   clk_core         1111.0      56.25        0.0        0
   clk_evt          4444.0     245.14        0.0        0
   clk_port         2222.0     801.76        0.0        0
   clk_ring        10000.0    3386.32        0.0        0

Early sign-off of that placement passed its sdc, constrained and exceptions
checks.
