# ---------------------------------------------------------------------------
# setup.tcl : port partition sizes, layers and settings
# ---------------------------------------------------------------------------

# Kit
set vt_flavors   {R L SL}
set corner       SS
set site_name    asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_R
set macro_lefs   {}
set macro_libs   {}

# Repairs take no SLVT cell, to stay clear of the 25% share.
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_SL}

# Outline
# Utilization counts the placed cells, before the tree and hold repair.
# Placement and its repairs grew the scan netlist's 5,420.8 um2 of cells
# by 4.4% in run 09 and by 4.85% on the first outline that counted it.
# The core keeps two rows from the die's edge.
set utilization        0.58
set placement_growth   1.05
set core_margin        0.54
set tap_distance       25

# Layers
set signal_layers      {M2 M5}
set pin_layer_across   M5
set pin_layer_along    M4
set supply_pin_layer   M5

# Power grid
set rail_width         0.018
set strap_width        0.12
set strap_spacing      0.072
set strap_pitch        5.4
set strap_offset       2.7

# Pins: side, span as fractions of the edge, port patterns
set pin_rows {
  bottom 0.01 0.49 {net_in_valid net_in_data* net_in_credit}
  bottom 0.51 0.99 {net_out_valid net_out_data* net_out_credit net_link_up net_peer_up}
  top    0.01 0.47 {xreq_*}
  top    0.48 0.52 {clk_core clk_port}
  top    0.53 0.99 {port_phase rst_* clk_ring xrsp_*}
  left   0.20 0.80 {scan_en scan_mode scan_in* ring_id* ring_in_*}
  right  0.20 0.80 {ring_out_* scan_out*}
}

# Scan
set scan_chains     8
set scan_enable     scan_en
set scan_exit       ""
set lockup_flavor   R

# The ring clock is asynchronous, and only its crossings with clk_core are
# bounded in the constraints, so its flops sit between two runs of clk_core.
set scan_clock_order {clk_core clk_ring clk_core clk_port}
set scan_bin        2.16
set scan_keep       {}

# Placement
set port_buffer           BUFx2_ASAP7_75t_R
set partition_owned_ports {}
set place_density         0.68
set place_repair_options  {}
set case_port_buffers     {scan_en HB4xp67_ASAP7_75t_R}

# Hold from scan_en in the shift mode is repaired with the functional
# clocks: sign-off found it 4.2 ps short at FF without that repair.
set scan_enable_hold      1

# Clock trees
# Clock cells are SLVT, for a shorter tree: clk_core must reach the
# crossing registers within 600 ps of the top's clk_core pin.
set clock_layers        {M4 M5}
set clock_buffers       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer   BUFx16f_ASAP7_75t_SL
set clock_cluster_size  20
set clock_tree_skew     25
set delay_buffer        BUFx4_ASAP7_75t_SL
set clock_cells         [concat $clock_buffers $clock_root_buffer $delay_buffer]
set crossing_cells      u_crossing.*

# Timing repair
# Hold is repaired with both corners loaded, with a few ps in hand for the
# difference between estimated and extracted wires. Setup keeps a few ps
# for the difference between the partition alone and flat timing across
# both levels.
set timing_corners      {SS FF}
set hold_margin         5
set hold_cells          {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_repair_skip    {}
set setup_margin        5
set eco_rounds          2
set routed_repair       0
set eco_repairs         {design setup hold}

# Routing
set route_iterations    100
set route_adjustment    0
set route_retries       3
set route_repairs       {design setup hold}
set route_again         incremental

# Finish
set fill_cells          {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
                         FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# Picture: width in pixels, units coloured in the order of the data flow
set picture_width   400
set picture_groups {*u_ingress* *u_source_table* *u_issue* *u_crossing* *u_egress*}
