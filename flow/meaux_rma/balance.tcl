# ---------------------------------------------------------------------------
# balance.tcl : the top's partition clock balance on routed wires
# ---------------------------------------------------------------------------

# Each partition times its crossings between clk_core and clk_port with
# both pins reached at once. The tree stage balances the two trunks on the
# mean arrival over the four partitions, from placement estimates. Once
# routed, each trunk's wires to the row's two halves differ: in run 12's
# flat timing at FF, clk_core reached u_port2's and u_port3's pins 11.6 and
# 12.2 ps after clk_port, and u_port0's and u_port1's 3.7 ps before it, the
# same 15 ps split in both modes and at SS. The crossing queue registers of
# u_port2 and u_port3, which clk_core clocks from data that clk_port
# launches, then missed hold at FF by up to 1.28 ps (25 end points), which
# neither level's own timing can see, since each times the partition from
# its pins. The stage gives the later partitions' clk_port pins delay
# buffers behind their trunk's last stage, until each one's gap is within
# the tolerance of the least.
set balance_later     clk_core
set balance_earlier   clk_port
set balance_cell      $delay_buffer
set balance_scene     FF
set balance_tolerance 7.0
set balance_rounds    3
set balance_ndr       trunk_rule
