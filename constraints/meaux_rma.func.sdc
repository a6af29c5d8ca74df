# ---------------------------------------------------------------------------
# meaux_rma.func.sdc : top level, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# The divided clocks are defined on the bypass mux outputs. A generated clock
# on the divider flop's own output stops the clock tree builder.
create_generated_clock -name clk_port -source [get_ports clk_core] -divide_by 2 [get_pins u_clock_gen.u_port_mux.u_cell/Y]
create_generated_clock -name clk_evt -source [get_ports clk_core] -divide_by 4 [get_pins u_clock_gen.u_evt_mux.u_cell/Y]

# Uncertainty
set_clock_uncertainty -setup 33.4 [get_clocks clk_core]
set_clock_uncertainty -setup 66.7 [get_clocks clk_port]
set_clock_uncertainty -setup 133.4 [get_clocks clk_evt]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# scan_mode low selects the dividers in the bypass muxes
set_case_analysis 0 [get_ports scan_mode]

# scan_en low keeps the clock gates' test enable off
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Ports shared with the shift mode
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] meaux_rma.common.sdc]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
# scan_out is read only in shift. In this mode it carries partition 3's chain
# end across the die to the left edge, so it keeps 0.9 ns of the period.
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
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
