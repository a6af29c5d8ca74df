==============
Meaux-RMA runs
==============

Each row is one run of the flow or of sign-off that decided something. Slack
is in ps at SS unless stated, and area is the cell area in um2 without SRAMs.

===  ============  =========  ===============  ======  =========  ======  ========  ======  ======
Run  Level         Commit     Stage reached    WNS     TNS        Hold    Overflow  DRC     Area
===  ============  =========  ===============  ======  =========  ======  ========  ======  ======
01   both          (17:34)    synthesis        -10     --         --      --        --      4,578
02   rma_port      (16:42)    placement        +66     0          --      --        --      5,206
02   meaux_rma     (16:42)    placement        -282    -292,446   --      --        --      7,562
03   meaux_rma     57c716b    synthesis        +5      --         --      --        --      --
04   rma_port      e391b72    sign-off         -61     -61        -66     0         0       6,122
04   rma_port      550105d    sign-off timing  met     0          met     0         0       6,122
05   meaux_rma     550105d    placement        -64     -245       --      --        --      --
05   meaux_rma     550105d    routing          -286    -84,803    -153    16        open    --
06   meaux_rma     f3f6636    placement        +56     0          --      --        --      --
07   meaux_rma     370cc08    routing          -135    -28,591    -118    0         0       --
08   meaux_rma     1462c46    routing          0       0          +5      0         0       --
08   meaux_rma     6a6bbc8    routing          0       0          +11     0         0       --
09   rma_port      4994116    sign-off (1st)   +38     0          +2.8    0         0       6,019
09   rma_port      4994116    sign-off         +38     0          +2.8    0         0       6,019
09   meaux_rma     6a6bbc8    sign-off         -0.2    -0.2       +3.3    0         0       12,353
10   meaux_rma     trial E    routing stopped  --      --         --      61        59,929  --
10   meaux_rma     trial G2   routing          -284    -110,616   +9.1    2         0       --
10   meaux_rma     trial H3   routing          +4.3    0          +12.1   2         0       --
11   rma_port      95c252e    sign-off         +40.3   0          +4.4    0         0       6,221
11   meaux_rma     03e2ca5    sign-off         +1.3    0          +5.0    0         0       12,094
12   meaux_rma     trial A    sign-off         -9.5    -42.7      +1.4    1         0       --
12   meaux_rma     trial E    ECO              -2.4    -2.4       +8.5    1         0       --
12   rma_port      289dfda    sign-off         +40.3   0          +4.4    0         0       6,221
12   meaux_rma     289dfda    sign-off         +7.4    0          +1.4    1         0       12,427
13   meaux_rma     trial      balance stage    +2.8    0          +11.4   --        0       --
13   rma_port      f01262b    sign-off         +40.3   0          +4.4    0         0       6,221
13   meaux_rma     f01262b    sign-off         +7.4    0          +1.4    1         0       12,427
13   rma_port      f01262b    release          +40.3   0          +4.4    0         0       6,221
13   meaux_rma     f8bad5a    release          +7.4    0          +1.4    1         0       12,427
14   meaux_rma     03e2ca5    routing          +2.4    0          +10.9   2         0       --
15   meaux_rma     af944f2    change stage     +2.8    0          +11.4   --        0       --
15   rma_port      af944f2    sign-off         +40.3   0          +4.4    0         0       6,221
15   meaux_rma     af944f2    sign-off         +7.4    0          +1.4    1         0       12,427
15   rma_port      af944f2    release          +40.3   0          +4.4    0         0       6,221
15   meaux_rma     b0fa30b    release          +7.4    0          +1.4    1         0       12,427
16   rma_port      81741fe    routing          +33.3   0          +1.9    0         0       --
16   meaux_rma     81741fe    routing stopped  --      --         --      1         30      --
16   meaux_rma     trial A    routing stopped  --      --         --      --        282     --
16   meaux_rma     5de76e8    routing          +3.6    0          +12.0   0         0       --
16   rma_port      5de76e8    sign-off         +38.8   0          +2.1    0         0       6,222
16   meaux_rma     5de76e8    sign-off         +5.7    0          +3.6    0         0       12,348
17   rma_port      a2b8e03    sign-off         +38.8   0          +2.1    0         0       6,222
17   meaux_rma     a2b8e03    sign-off         +5.7    0          +3.6    0         0       12,348
17   rma_port      a2b8e03    release          +38.8   0          +2.1    0         0       6,222
17   meaux_rma     a2b8e03    release          +5.7    0          +3.6    0         0       12,348
18   rma_port      trial 1    routing          +21.7   0          +4.0    0         0       --
18   meaux_rma     trial 1    global route     -257.7  -98,950.5  -113.2  --        --      --
18   meaux_rma     trial 2    ECO stopped      -139.4  --         -32.5   1         0       --
===  ============  =========  ===============  ======  =========  ======  ========  ======  ======

Runs 01 and 02 predate the first commit of the flow, so their column gives the
time of the netlists. Run 01's area is the partition's at depth 32, and its
WNS is the top's estimate. Run 05's figures are the flow's own reports, not
sign-off's; its placed misses are all at the ``scan_out`` pins. Run 06
is the top's placement after the ``scan_out`` budget changed (recorded in run
05).

Runs 08 are the flow's own reports; runs 09 are sign-off's. The first
partition run of 09 had the RTL of ``9cd7311`` and stopped in the mutants
check; the second had the RTL of ``222f98b`` and passed. The top's area in
run 09 is sign-off's cell area of its own cells, without the SRAMs and the
partitions.

Runs 10 are trials of the top's outline at its utilization target, built
from working copies between commits ``59d5930`` and ``d2ec1fd`` and recorded
in ``runs/10_outline.rst``; their figures are the flow's own reports, and
their DRC column counts the router's violations (trial E was stopped after
five rounds).

Runs 11 are sign-off's, from ``make signoff`` in a clean clone (recorded in
``runs/11_signoff.rst``): the partition passed, and the top failed its IR
check with its port-buffer item open.

Runs 12 (``runs/12_port_band.rst``): trial A is the port band's first layout,
built from a working copy with the port band and SRAM grid of ``cb516db``
and the ECO of ``a39b6a3``, in sign-off's whole run; trial E its ECO with SLVT
allowed, in the flow's own reports. The sign-off rows come from the clean clone of ``289dfda``: both levels
pass (the partition's layout is run 11's); flat timing at FF finds the top's
hold 1.28 ps short at 25 crossing registers of partitions 2 and 3.

Runs 13 (``runs/13_clock_balance.rst``): the trial is the partition clock
balance stage on run 12's ECO database, in the flow's own reports. The
sign-off rows come from ``make signoff`` in a clean clone of ``f01262b``,
whose every own check passed, flat timing at FF included; the release rows
are ``signoff run --release`` on the same layouts.

Run 14 (``runs/14_scan_enable_hold.rst``) rebuilt run 11's top from
``03e2ca5`` with four threads on run 12's partition layout, to trace the
hold of ``scan_en`` counted from the clock's source; its figures are the
flow's own reports, and no release layout changed.

Run 15 (``runs/15_release_1_1.rst``) is release 1.1: ``make signoff`` in a
clean clone of ``af944f2`` rebuilt release 1.0 from ``f8bad5a`` as its base,
applied the functional ECO to the top's routed database and signed off both
levels; the partition's layout is release 1.0's. The change stage row gives
the flow's own slacks after the ECO's balance and finish stages. The release rows are
``signoff run --release`` on the same layouts in the same clone.

Run 16 (``runs/16_link_logic.rst``) laid out both levels anew from the RTL of
``81741fe``, whose partition die is one step of sites wider. Its first three
rows are the flow's own reports: the partition, the top's first layout,
which the route stage left with 30 markers and whose ECO rounds did not
converge, and trial A, restarted from its database with 15% of the tracks
kept back over the notch's inner corner, stopped at 282 markers. The
routing row of ``5de76e8`` is trial B, the placement keep-out that the flow
keeps, in the flow's own reports; the sign-off rows come from ``make
signoff`` in a clean clone of the same commit, whose layouts equal trial B's.

Run 17 (``runs/17_bench_ci.rst``) is ``make signoff`` in a clean clone of
``a2b8e03``, whose bench runs each test in a process of its own; its layouts
and figures are run 16's to the last digit. The release rows are ``signoff
run --release`` on the same layouts in the same clone.

Runs 18 are trials recorded in ``runs/18_view_arcs.rst``, with the flow's
own figures. Trial 1's partition, without FAx1, is trial 2's as well. Trial
1's top figures are after the repair on global routes; trial 2's are from
the fourth round of repair on the routed database, where it was stopped.
