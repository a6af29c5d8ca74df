# ---------------------------------------------------------------------------
# meaux_rma.common.sdc : top level, ports shared by both modes
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Host memory, clk_core
set host_inputs [get_ports {host_req_ready host_rsp_valid host_rsp_data* host_restart_ack}]
set host_outputs [get_ports {host_req_valid host_req_write host_req_addr* host_req_be* host_req_data* host_rsp_ready host_restart}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 500 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# Divided clock phases, clk_core
set phase_outputs [get_ports {clk_port_phase clk_evt_phase}]
set_output_delay {*}$outside -max 500 $phase_outputs
set_output_delay {*}$outside -min 0 $phase_outputs

# Network ports, clk_port
set network_inputs [get_ports {net*_in_valid net*_in_data* net*_out_credit net*_peer_up}]
set network_outputs [get_ports {net*_in_credit net*_out_valid net*_out_data* net*_link_up}]
set outside [at_mean_arrival clk_port]
set_input_delay {*}$outside -max 900 $network_inputs
set_input_delay {*}$outside -min 0 $network_inputs
set_output_delay {*}$outside -max 900 $network_outputs
set_output_delay {*}$outside -min 0 $network_outputs

# Event queue, clk_evt
set outside [at_mean_arrival clk_evt]
set_input_delay {*}$outside -max 2000 [get_ports evt_ready]
set_input_delay {*}$outside -min 0 [get_ports evt_ready]
set_output_delay {*}$outside -max 2000 [get_ports {evt_valid evt_data*}]
set_output_delay {*}$outside -min 0 [get_ports {evt_valid evt_data*}]

# Register ring, clk_ring
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 5000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# The reset pins are asynchronous. Each reaches its reset synchronizer and the
# transfer-qualifying flops within one clk_core period, and has no hold check.
set reset_inputs [get_ports {rst_core_n rst_port_n rst_evt_n rst_ring_n}]
set_max_delay 1111 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
