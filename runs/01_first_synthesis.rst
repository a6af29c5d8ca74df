==================================
Run 01: first synthesis of the RTL
==================================

The first full synthesis of both levels at SS, with the RTL as of 17:34 UTC on
2026-12-20, decided the source-table depth and showed that the top was too
large.

The partition was synthesized at the three source-table depths that the
specification accepts. Each entry adds about 130 cells, and the two 16-flit
buffers alone take about 6,700 flops, so the flop count is above the plan's
10,000 at any depth. The results are listed below (``tools/log/source_table_depth.txt``).

=====  ======  ======  ========  ========================
Depth  Cells   Flops   Area um2  Estimate at 1111 ps
=====  ======  ======  ========  ========================
32     24,968  10,664  4,578     met with 6 ps
64     29,638  11,432  5,206     met with 7 ps
80     32,191  11,816  5,532     met with 7 ps
=====  ======  ======  ========  ========================

Depth 32 is the accepted depth nearest the planned 23,000 cells, so
``SOURCE_TABLE_DEPTH`` is 32. It limits the distinct sources that a port holds
at once to 32, which the ingress credit rule accounts for.

The top, synthesized with the partition as a black box, gave 60,139 cells and
18,540 flops against a sign-off bar of 57,000 (1.5 times the configured
38,000) and a planned 19,000. One bank was 10,220 cells, because every wide
register held its value through a multiplexer, and the crossbar was 16,639
after its registers were given clock gates (26,284 without). The worst path,
from a bank's tag SRAM into its tag write register, missed by 558 ps at the
synthesis estimate. Run 03 records the fix.
