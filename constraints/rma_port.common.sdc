# ---------------------------------------------------------------------------
# rma_port.common.sdc : port partition, ports shared by both modes
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# A run that writes the partition's timing views sets timing_views, because
# the views would count the clock pins' driver into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_port clk_ring}]
}

# ---------------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Network link, clk_port
# The partition's pins lie beside the top's network pins, and the top puts no
# cell on these nets. Each budget is the top's 900 ps plus 50 ps for the
# wire and the top's tree.
# The top's only clk_port registers are in the partitions, so it counts these
# budgets from clk_port at the clock generator, which reaches this
# partition's registers up to 230 ps later than its own mean arrival (SS,
# top level at 241.9 um height). The inputs' hold budget therefore starts
# 250 ps before the mean arrival, and their hold delay is placed here,
# beside the pins, rather than at the top.
set network_inputs [get_ports {net_in_valid net_in_data* net_out_credit net_peer_up}]
set network_outputs [get_ports {net_in_credit net_out_valid net_out_data* net_link_up}]
set outside [at_mean_arrival clk_port]
set_input_delay {*}$outside -max 950 $network_inputs
set_input_delay {*}$outside -min -250 $network_inputs
set_output_delay {*}$outside -max 950 $network_outputs
set_output_delay {*}$outside -min 0 $network_outputs

# Crossbar, clk_core
# xreq leaves a flop, so the partition keeps about 200 ps for clock-to-output and a pin buffer.
# xrsp_valid also enables the response register's clock gate, so inputs keep about 330 ps.
set crossbar_inputs [get_ports {xreq_credit xrsp_*}]
set crossbar_outputs [get_ports {xreq_valid xreq_bank* xreq_last xreq_data*}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 780 $crossbar_inputs
set_input_delay {*}$outside -min 0 $crossbar_inputs
set_output_delay {*}$outside -max 880 $crossbar_outputs
set_output_delay {*}$outside -min 0 $crossbar_outputs

# Phase, clk_core
# The phase comes from the clock generator at the middle of the partition row, so the top needs
# only 500 ps and the partition keeps the rest for the phase's wide fan-out.
set_input_delay {*}$outside -max 500 [get_ports port_phase]
set_input_delay {*}$outside -min 0 [get_ports port_phase]

# Register ring, clk_ring
set ring_inputs [get_ports {ring_id* ring_in_*}]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 5000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# The reset pins are asynchronous. Each reaches its reset synchronizer and the
# transfer-qualifying flops within one clk_core period, and has no hold check.
set reset_inputs [get_ports {rst_core_n rst_port_n rst_ring_n}]
set_max_delay 1111 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
