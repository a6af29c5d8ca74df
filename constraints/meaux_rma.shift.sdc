# ---------------------------------------------------------------------------
# meaux_rma.shift.sdc : top level, scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]

# The tester drives clk_ring in phase with clk_core during shift, so chains
# that pass from one to the other are timed as ordinary paths.
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# The bypass muxes pass clk_core, which keeps the divided clocks' names on
# the mux outputs as combinational copies of clk_core.
create_generated_clock -name clk_port -combinational -source [get_ports clk_core] -divide_by 1 [get_pins u_clock_gen.u_port_mux.u_cell/Y]
create_generated_clock -name clk_evt -combinational -source [get_ports clk_core] -divide_by 1 [get_pins u_clock_gen.u_evt_mux.u_cell/Y]

# Uncertainty
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# scan_mode high bypasses the dividers and holds both phases high
set_case_analysis 1 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Ports shared with the functional mode
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] meaux_rma.common.sdc]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Ring synchronizers
# ---------------------------------------------------------------------------

# The ring's snapshot handshake crosses between clk_core and clk_ring. Capture
# into these first stages is not supported, and a test program masks them
# (integration datasheet, section 5.4), so hold into their D pins from the
# other clock is not checked. In shift they load their scan input, whose hold
# keeps its check.
set_false_path -hold -to [get_pins {u_ring_node.u_request_sync.stage*/D u_ring_node.u_ack_sync.stage*/D}]
