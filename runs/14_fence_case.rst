==================================================
Run 14: fenced cells in sign-off's placement check
==================================================

The top's floorplan holds the clock generator's cells in a region of their
own, 16 x 8 um at the middle of the partition row's top edge, and placement
holds the 2,072 network port buffers in an exclusive region over the port
band. The finish stage removes both before it writes the final database,
because on run 12's first layout sign-off's legal item counted all 49 of the
clock generator's cells outside their region. This run asked whether the
DEF's region or the check is wrong. The DEF is right. The check misplaces a
region when row heights below it have no row, as the top's do under the
partitions.

1 The top's DEF with the fence kept
===================================

1.1 Regions and groups
----------------------

The router read run 13's ``5_balance.odb`` and wrote its DEF again in a
scratch folder. The file is the flow's own ``5_balance.def`` byte for byte
(sha256 ``84874b7a...``). Its units are 1000 per micron, and its regions
read as follows::

    REGIONS 2 ;
        - clock_gen ( 215614 107030 ) ( 231614 115030 ) ;
        - port_band ( 10800 0 ) ( 111132 3780 ) ( 119232 0 ) ( 219564 3780 ) ( 227664 0 ) ( 327996 3780 )
             ( 336096 0 ) ( 436428 3780 ) + TYPE FENCE ;
    END REGIONS

The clock generator's box is the floorplan's, 16 um wide about the
partition row's middle (223.614 um) and 8 um high from the channels' top
(107.030 um), in database units and with one rectangle. Its group
``clock_gen`` holds the 49 cells (the generator's own 17, 30 hold buffers
and two delay cells ``match_delay_*``) and ends in ``+ REGION clock_gen``.
The band's group holds the 2,072 buffers and names ``port_band``, whose
four rectangles lie under the four partitions.

The two regions differ in type. The band's is exclusive and is written as
``TYPE FENCE``. The clock generator's carries no type, because the
floorplan's ``fence_instances`` sets none and the database keeps it
inclusive, so other cells could be placed in its box. In run 13's database
only 16 taps stand there beside the 49 cells. The type does not move the
verdict (section 1.3).

The rows are the second thing that sets the top apart. Of 2,487 rows, the
band's six heights (0.54 to 1.89 um, in four pieces each) come first from
the core's edge, then 389 row heights have no row at any x, under the
partitions and the keep-outs beside them, and the rest of the core starts
at 107.19 um. The clock generator's box begins 0.16 um below that row.

1.2 Readers
-----------

The DEF was read by three tools besides sign-off. Each counted the group's
cells inside the box by their coordinates, and then ran check_placement:

================================  ===============  ==========================================
Reader                            Cells in box     Placement check
================================  ===============  ==========================================
Router, ``read_db`` of the odb    49 of 49         pass
Router, ``read_def``              49 of 49         pass
OpenROAD 26Q2, ``read_def``       49 of 49         fail, ``Region placement check failed (49)``
Sign-off 1.6d, placement only     not counted      fail, ``check_placement: region placement
                                                   (49): hold41629, hold41630 and 47 more``
================================  ===============  ==========================================

Sign-off ran from a scratch configuration with run 13's partition views
and the DEF as ``files.def``.

1.3 Edits of the DEF
--------------------

Copies of the DEF, each with one edit, were read by OpenROAD 26Q2 as above.
Only the edits to the rows changed its verdict:

=================================================================  ===============================
Edit                                                               Placement check
=================================================================  ===============================
none                                                               fail, region 49
clock generator's region ``TYPE FENCE``                            fail, region 49
clock generator's region ``TYPE GUIDE``                            fail, region 49
box on the row and site grid, (215.568, 107.190) to                fail, region 49
(231.660, 115.290) um
band's region and group removed                                    fail, region 49
band's rows listed ahead of the others                             fail, region 49
band's rows removed                                                region passes; 2,184 cells of
                                                                   the band on no row
a row of one site at x = 0.54 um at each of the 389 empty heights  pass; sign-off passes too
=================================================================  ===============================

2 The small case
================

2.1 Design and layout
---------------------

``tests/cases/fence/`` holds a netlist of 26 ASAP7 cells written by hand
(two 4-bit counters, 12 cells named ``fenced_*`` in the group ``fence``),
the layout script, the two readers' scripts and a sign-off configuration.
The die is 30.24 x 21.6 um, its core 0.54 um inside with 76 rows, and taps
stand 25 um apart. The cells are placed by hand on free sites, so every
variant keeps the same cells on the same sites. The default box is
(8.014, 10.64) to (16.014, 13.64) um, off the site and row grid and 0.16 um
under the row at 10.8 um, as the top's box is, and the fenced cells take
its row at 10.8 um.

``make fence-case FENCE_CASE_OUT=<folder>`` lays out each variant with the
router (whose own check_placement runs on the database), writes the DEF,
reads it afresh with OpenROAD 26Q2 (``fence_check.tcl``) and with KLayout
0.30.8, whose DEF reader gives the region's shapes and the cells' outlines
(``fence_klayout.py``), and runs sign-off with ``--only placement``. The
target fails when a verdict differs from the table below. It was seen to
fail on a copy of the outputs in which sign-off's legal item for ``gap``
was made to pass.

2.2 Variants and verdicts
-------------------------

Every variant below was run in this run, with ``make fence-case``:

==============  ============================================  ========  ===========  ==========  ==========
Variant         Layout                                        Router    OpenROAD     KLayout     Sign-off
==============  ============================================  ========  ===========  ==========  ==========
full_rows       rows at every height                          pass      pass         12 of 12    pass
gap             no row from 2.16 to 10.8 um (32 heights)      pass      region 12    12 of 12    region 12
gap_10_rows     no row in the 10 heights under 10.8 um        pass      pass         12 of 12    pass
gap_11_rows     no row in the 11 heights under 10.8 um        pass      region 12    12 of 12    region 12
gap_1_top_row   1 height empty, cells in the box's top row    pass      pass         12 of 12    pass
gap_2_top_row   2 heights empty, cells in the box's top row   pass      region 12    12 of 12    region 12
band_pieces     gap, rows under it in two pieces              pass      region 12    12 of 12    region 12
on_grid         gap, box (8.1, 10.8) to (16.2, 13.5) um       pass      region 12    12 of 12    region 12
two_boxes       gap, second box at (18.014, 16.04) um         pass      crash        12 of 12    no verdict
two_boxes_full  rows at every height, second box              pass      pass         12 of 12    pass
exclusive       gap, region ``TYPE FENCE``                    pass      region 12    12 of 12    region 12
fence_in_band   gap, box over the rows under it               pass      pass         12 of 12    pass
edge_full_rows  box on grid, cells on its left and right      pass      pass         12 of 12    pass
                edges
edge_gap        the same with the gap                         pass      region 12    12 of 12    region 12
gap_filled      gap, a row of one site at each empty height   pass      pass         12 of 12    pass
cell_outside    rows at every height, one fenced cell 0.54    region 1  region 1     11 of 12    region 1
                um right of the box
==============  ============================================  ========  ===========  ==========  ==========

"region N" is check_placement's ``Region placement check failed (N)``, and
sign-off's ``check_placement: region placement (N)``. In ``two_boxes``
OpenROAD's check ends in ``vector::_M_range_check: __n (which is 59) >=
this->size() (which is 46)``, and sign-off's legal item reads
``check_placement gave no verdict``. ``cell_outside`` is the fault case:
all four readers find the one cell that is outside, and no other.

2.3 The check's rule as seen
----------------------------

Sign-off's legal item gave OpenROAD 26Q2's verdict in every variant, and
the verdicts follow one rule. The check judges a region as if its box lay
lower by one row for every row height, between the lowest row and the box,
that has no row at any x. A cell then passes only while its row still
meets the lowered box. The default box touches rows 10.53 to 13.5 um, so
cells in its bottom row pass with 10 empty heights and fail with 11, and
cells in its top row pass with one and fail with two. DEF edits with the
box's top at 13.64, 14.72 and 16.64 um and 11 to 25 empty heights failed
and passed as the rule says. The top's box touches 31 rows above
389 empty heights, so all of its cells fail. Where the band's rows were
removed, the lowest row is the one at 107.19 um, no height under the box is
empty, and the box passes.

3 Conclusion
============

The DEF's regions and groups are what the flow meant: the router,
OpenROAD and KLayout read the same box in database units, the group names
its region, and every fenced cell lies inside its box. Sign-off's
placement check is wrong. It counts a region's cells outside when row
heights below the region have no row, and it gives no verdict when a
second box of the region lies higher still. The top's core has 389 such
heights under the partitions, so any fence above them fails.

The finish stage keeps removing fences, since they have no use after
placement and the database and DEF it would write with them are right. No
change to ``flow/stages/finish.tcl`` is proposed. Rows of one site at the
empty heights pass the check, but they would put rows under the partitions
and in the keep-outs beside them, which the floorplan cut on purpose, so
they are not taken. Should the fence be kept, the pending row would read:

``meaux_rma:placement:legal  tool: check_placement counts a region's cells
outside it when row heights between the lowest row and the region have no
row (tests/cases/fence, variant gap_2_top_row: 76 ASAP7 rows without those
at 10.26 and 10.53 um, one region box (8.014, 10.64) to (16.014, 13.64) um,
12 cells in its row at 13.23 um, region placement (12); with either row put
back it passes, and with a second box above the gap it gives no verdict);
make fence-case stands in``

4 What was not run
==================

* No layout was rebuilt. The finish stage was not run with the fences
  kept, and ``6_final.def`` with fences was never written. Sign-off read
  the balance stage's DEF, which has no fill.
* Sign-off ran with ``--only placement`` alone, on the small case and on
  two of the top's DEFs (as written and with the rows of one site). No
  whole sign-off was run.
* KLayout read the small case's DEFs only, not the top's.
* The rule in section 2.3 comes from verdicts on inputs. It fits the 16
  variants, 38 edited DEFs of the small case and the top's DEFs, but
  sign-off's code was not read and the rule is not proven.
* The DEF 5.8 reference was not at hand. The reading of ``REGIONS`` and
  ``GROUPS`` rests on the three readers, which agree.
* The edits of sections 1.3 and 2.3 were made on copies by text edits in a
  scratch folder and are not kept in ``tests/cases/``.
