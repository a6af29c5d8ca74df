# ---------------------------------------------------------------------------
# clock.tcl : port partition trees and crossing balance
# ---------------------------------------------------------------------------

# Trees of all three clocks
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_tree_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes $corner

# Crossing balance
# clk_core reaches about a tenth of the registers that clk_port does, so its
# tree is shorter. Delay buffers behind the earlier clock's pin bring the
# mean arrivals at the crossing registers together.
set core_pins [register_clock_pins clk_core $crossing_cells]
set port_pins [register_clock_pins clk_port $crossing_cells]
set gap [mean_gap clk_port $port_pins clk_core $core_pins $corner]
if {$gap > 0} {
  set result [delay_net clk_core $delay_buffer crossing_delay \
                [list mean_gap clk_port $port_pins clk_core $core_pins $corner]]
} else {
  set result [delay_net clk_port $delay_buffer crossing_delay \
                [list mean_gap clk_core $core_pins clk_port $port_pins $corner]]
}
lassign $result gap_before gap_after delay_buffers
puts [format "crossing balance: %.1f ps apart, then %.1f ps with %d delay buffers" $gap_before $gap_after $delay_buffers]
