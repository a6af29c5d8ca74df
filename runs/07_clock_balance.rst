==========================================
Run 07: scripted clock balance at the top
==========================================

Run 05 lost 340 ps of setup and all of hold between placement and routing,
because the top's own registers, the SRAMs and the partitions' pins were clocked
on unbalanced branches. The flow of commit ``370cc08`` changes the clock
structure as follows.

* The ``clk_core`` pin feeds only the clock generator's mux cells, the matching
  buffer and the divider flops. The top's own registers hang on a separate
  branch, and delay buffers bring that branch to the partitions' arrival.
* Two scripted three-stage trunks of identical cells on M6 and M7, with a
  double-width rule, carry ``clk_core`` and ``clk_port`` to the partitions.
* Clock cells are SLVT at both levels, for shorter trees.
* The top's routed ECO repairs hold only, since setup and slew repair on the
  routed top broke its route.

The flow's own reports on the routed top, before (run 05) and after, are listed
below in ps at SS.

===================  =======  ======
Figure               Run 05   Run 07
===================  =======  ======
Setup WNS            -286     -135
Setup failing ends   1,558    839
Hold WNS             -153     -118
Overflow, tracks     16       0
Routing markers      open     0
===================  =======  ======

The remaining hold misses are on the network input pins, which reach no
register at the top, so their budgets count from the ideal clk_port edge; the
remaining setup misses are the crossbar's long wires. The partition stayed met
(+27.7 ps setup at SS, +1.6 ps hold at FF), and its utilization after all
repairs is 62.8%.

The flat clock report (``make clock-report``) ran for the first time on both
routed netlists. The crossing window passes with room, and the insertion delay
and the shift-mode skew of clk_core fail (``runs/excerpts/``):

.. code-block:: text

   clock      registers       min      mean       max      skew  limit    insertion  limit verdict
   clk_core       19507     581.1     610.8     658.8      77.6    100        658.8  600.0 FAIL
   clk_port       37716     630.5     639.2     647.1      16.5    100        647.1  710.0 PASS
   instance  ... mean_gap worst_pair  limit verdict
   u_port0   ...      6.5       15.6     50 PASS
   u_port3   ...      4.0       13.1     50 PASS
   shift SS: clk_core skew 180.4 ps against 100

In shift mode the partitions' clk_core skips the matching buffer while the
top's own branch keeps its delay buffers, which spreads clk_core by 180 ps.
No sign-off run was made on this layout.
