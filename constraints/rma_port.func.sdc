# ---------------------------------------------------------------------------
# rma_port.func.sdc : port partition, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The top divides clk_port from clk_core and delivers both with their rising
# edges aligned, so the two pins carry related clocks.
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_port -period 2222 [get_ports clk_port]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Uncertainty
set_clock_uncertainty -setup 33.4 [get_clocks clk_core]
set_clock_uncertainty -setup 66.7 [get_clocks clk_port]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [all_clocks]

# The top delivers clk_core and clk_port from one pin through different
# cells and trunks, whose OCV and balance leave them up to 20 ps apart at
# the partition pins at FF in flat timing. Paths between the two clocks keep
# that much more hold uncertainty.
set_clock_uncertainty -hold 30 -from [get_clocks clk_core] -to [get_clocks clk_port]
set_clock_uncertainty -hold 30 -from [get_clocks clk_port] -to [get_clocks clk_core]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# scan_en low keeps the clock gates' test enable off
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Ports shared with the shift mode
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] rma_port.common.sdc]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# scan_mode reaches no logic in the partition, so it is timed as a plain input
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 [get_ports {scan_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_mode scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Ring clock crossings
# ---------------------------------------------------------------------------

# clk_ring is asynchronous to clk_core. Status snapshots reach the ring node
# through rma_sync, so the path is bounded to one clk_core period, not held.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Ring requests and their acknowledge reach clk_core through rma_sync, so the
# path is bounded to one clk_core period, not held.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
