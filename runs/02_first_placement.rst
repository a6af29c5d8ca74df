=======================
Run 02: first placement
=======================

Both levels were placed on their designed floorplans from the synthesized
netlists of 16:42 UTC, with the functional constraints (5% derates, 3% setup
uncertainty, ideal clocks). A clean rebuild of both levels took 35 to 40 s on
8 threads.

The outlines and utilization were as follows.

=============  ======================  ===========  ===============
Level          Die (um)                Utilization  Cells / flops
=============  ======================  ===========  ===============
``rma_port``   105.678 x 105.840       58.5%        29,799 / 11,432
``meaux_rma``  502.2 x 251.1, notched  54.8%        60,567 / 18,538
=============  ======================  ===========  ===============

The partition is larger than the planned 94 um because synthesis gave 11,400
flops at depth 64, not 10,000. Placed setup slack at SS is listed below in ps
(WNS / TNS).

=========  ============  ======================
Clock      ``rma_port``  ``meaux_rma``
=========  ============  ======================
clk_core   +66 / 0       -282 / -292,446
clk_port   +274 / 0      +1,043 / 0
clk_ring   +4,358 / 0    +3,446 / 0
clk_evt    --            +191 / 0
=========  ============  ======================

The top missed on three paths. The worst was a bank's SRAM read through the
ALU into its write register, about 1.1 ns of logic after 240 ps of SRAM delay.
The crossbar's read-index fan-out missed by up to 136 ps, and the path from
partition 3's chain end to the ``scan_out`` pins missed by 249 ps in functional
mode. The first two called for RTL changes (run 03). The third is a scan path,
which the functional mode holds still by case analysis on ``scan_en``.

The bank's logic drifted toward the host port, because the flat netlist gives
the placer no module boundary to fence.
