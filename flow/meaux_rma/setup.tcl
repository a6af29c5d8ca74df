# ---------------------------------------------------------------------------
# setup.tcl : top level sizes, layers and settings
# ---------------------------------------------------------------------------

# Kit and macros
set vt_flavors   {R L SL}
set corner       SS
set site_name    asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_R
set data_sram    fakeram_256x128
set tag_sram     fakeram7_128x64
set partition    rma_port
set macro_lefs   [list $platform/lef/$data_sram.lef $platform/lef/$tag_sram.lef $::env(PARTITION_LEF)]
set macro_libs   [list $platform/lib/NLDM/$data_sram.lib $platform/lib/NLDM/$tag_sram.lib \
                    $::env(PARTITION_VIEWS)/${partition}_@corner.lib]

# Repairs take no SLVT cell, to stay clear of the 25% share.
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_SL}

# Outline
# Utilization counts the placed cells, SRAMs and taps, before the tree and
# hold repair. Placement and its repairs grew the scan netlist's cells,
# SRAMs aside, by 24.1% in run 09, with the network nets buffered. The core
# keeps two rows from the die's edge. The partition row starts one channel
# from the left edge, nearest the banks and the crossbar, and the crossbar
# strip above it takes what the outline leaves, at least 14 um.
set utilization          0.52
set placement_growth     1.241
set core_margin          0.54
set partition_channel    8.0
set crossbar_strip_least 14.0
set host_strip_least     10.0
set tap_distance         25

# Macros
# Bank columns stand against the top edge: two data SRAMs with their pins
# facing the bank's logic channel, and the tag SRAM at the column's foot.
# The event port takes a strip between the last column and the notch.
set bank_index         {u_bank([0-9]+)}
set bank_channel       12.0
set column_gap         4.0
set event_strip        24.0
set tag_gap            4.0
set macro_halo         2.0

# Layers
set signal_layers      {M2 M7}
set pin_layer_across   M5
set pin_layer_along    M4
set supply_pin_layer   M7

# Power grid
# The partitions' M5 pins take vias from the M6 straps. M5 and M6 straps
# every 10.8 um, half the density of run 09, leave their tracks to the
# crossbar's wires over the partitions. The SRAMs' M4 rails take vias from
# M5 stripes of their own grid, wider and every 1.8 um over the SRAMs alone:
# with the core's straps alone the tag SRAMs dropped 3.67% in run 11,
# against the top's 2.0%. In a drop estimate on the floorplan (the SRAMs'
# and partitions' power alone), stripes every 2.7 um gave 2.3% of that
# estimate's 5.7%, wider ones 1.5%, and these 1.2%.
set rail_width         0.018
set m5_strap           {0.12 0.072 10.8 2.7}
set sram_m5_strap      {0.216 0.072 1.8 0.9}
set m6_strap           {0.288 0.096 10.8 2.7}
set m7_strap           {0.544 0.128 10.8 5.4}
set m6_m7_cut_pitch    {0.08 0.08}

# Pins
# Left rows span fractions of the left edge, all above the partition row,
# whose side strip holds no cell. Network pins stand under the partition
# pins that they feed. The event port's pins keep within a span in um of
# the notch's inner corner, which draws its logic there.
set left_pin_rows {
  0.45 0.49 {scan_en scan_mode scan_in* scan_out* rst_* clk_ring ring_*}
  0.50 0.99 {host_req_* host_restart* host_rsp_*}
}
set network_ports      {net[0-9]_*}
set channel_ports      {clk_port_phase}
set notch_side_ports   {clk_core clk_evt_phase evt_valid evt_ready}
set notch_side_pitch   1.0
set notch_bottom_ports {evt_data*}
set notch_bottom_span  32.0

# The router takes the notch for an obstruction, so pins that touch its
# edges break end-of-line spacing and short to it (264 markers); they stand
# 0.1 um inside the die.
set notch_pin_inset    0.1

# Cells keep off a box about the notch's inner corner: um to its left, down
# from it and to its right. The detailed router left 23 to 30 markers there.
set corner_keepout     {6.0 12.0 8.0}

# Clock generator under the notch's inner corner
set clock_gen_cells    *u_clock_gen*
set clock_gen_box      {16.0 8.0}

# Scan
set scan_chains     8
set scan_enable     scan_en
set scan_exit       u_port0
set lockup_flavor   R

# The ring clock is asynchronous, and only its crossings with clk_core are
# bounded in the constraints, so its flops sit between two runs of clk_core.
set scan_clock_order {clk_core clk_ring clk_core clk_evt clk_port}
set scan_bin        2.16
set scan_keep {
  *u_clock_gen*  "clock generator: dividers, phases and their start"
}

# Port band
# Every port that switches has a buffer beside its pin. The network pins
# stand under the partition pins that they join, so their buffers take a
# band of rows between the die's bottom edge and the partition row, at
# least this high, under a halo of two rows at the partitions' bottom edges.
set port_band_height      2.7
set port_band_halo        0.54

# Placement
set port_buffer           BUFx2_ASAP7_75t_R
set partition_owned_ports {}

# At 0.62 the global route overflowed on 4,000 gcell edges around partition
# 0's top edge and in the first bank channel, where the partition leaves
# only M6 and M7 to the wires that pass over it; 0.45 left 9 edges, for the
# same setup slack.
set place_density         0.45

# scan_en and scan_mode get pin buffers and trees by name. Buffer trees on
# every port under case analysis left 15,132 markers after detailed routing
# in a trial, in the strip under the notch.
set place_repair_options  {}
set case_port_buffers     {scan_en HB4xp67_ASAP7_75t_R scan_mode BUFx4_ASAP7_75t_R}

# Hold from scan_en in the shift mode met at sign-off in run 09 without a
# repair. Repaired with the functional clocks, in which the event port's and
# ring's flops take their own clocks, it took 4,924 delay cells in a trial,
# whose weak outputs then broke the slew limit at moved clock gates.
set scan_enable_hold      0

# Clock trees
# The trunks to the partitions run three stages, from the clock
# generator to either half of the row and on to each partition. Clock
# cells are SLVT, for shorter trees.
set clock_layers        {M6 M7}
set clock_buffers       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer   BUFx16f_ASAP7_75t_SL
set clock_cluster_size  20
set clock_tree_skew     25
set clock_mux_cells     u_clock_gen.*.u_cell
set evt_mux_cell        u_clock_gen.u_evt_mux.u_cell
set trunk_stages        {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set trunk_clearance     2.5
set clock_pin_buffer    BUFx8_ASAP7_75t_SL
set match_buffer_cell   BUFx4_ASAP7_75t_SL
set branch_buffer       BUFx4_ASAP7_75t_SL
set delay_buffer        BUFx4_ASAP7_75t_SL
set clock_cells         [lsort -unique [concat $clock_buffers $clock_root_buffer $trunk_stages \
                           $clock_pin_buffer $match_buffer_cell $branch_buffer $delay_buffer]]

# Timing repair
# Hold into a partition is timed here by its view, and came out 5.5 ps
# worse in flat timing (a crossing register at FF), so the top keeps a
# wider hold margin than the partition.
set timing_corners      {SS FF}
set hold_margin         12
set hold_cells          {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_repair_skip    {}
set setup_margin        0
set routed_repair       1
set routed_repair_rounds 8

# The router's rounds leave slew and load faults on nets whose routes went
# round the crowded band (329 at SS in a trial, 207 of them on scan_en).
# The flow's rounds behind them size up each such net's driver, then buffer
# it; in a trial six rounds took 155 of the flow's count to one.
# With the port band, ten rounds left five faults on long data nets around
# the tag SRAMs, whose new wires went round (run 12's first layout).
# Setup is repaired in the same rounds while it misses: the buffers that
# the electrical rounds add took a trial of run 12 from +1.8 to -2.4 ps,
# on a gate left to drive a long wire.
set eco_rounds          16
set eco_repairs         {electrical setup}

# Clock pins of cells are held to a slew target at the slow corner, 60 ps:
# sign-off's limit is 60 ps at the typical corner, where one leaf net of
# run 12's first layout came to 61.4 ps (69.7 at SS, the next 53.7). Their
# drivers take the next stronger clock cell.
set clock_pin_slew      60

# The ECO's repairs may take SLVT cells. The data SRAMs' read paths into
# the banks' registers missed setup by 9.5 ps at sign-off on run 12's first
# layout. On its routed database the router's rounds reached -13.5 ps in
# the flow's timing with SLVT barred and +2.5 ps with it allowed. SLVT
# cells were 2.5% of the top's logic in run 11, against the share's limit
# of 25%. Two other trials did not help: sizes alone, with or without SLVT,
# changed no cell, and moving the SRAMs' leaf clock buffers one level up
# the tree took setup from -36 to -48 ps, since their wires loaded the net
# above.
set eco_dont_use        [lsearch -all -inline -not -exact $dont_use *_SL]
set electrical_buffer   BUFx6f_ASAP7_75t_R

# Routing
# The platform's capacity adjustment of 0.25 left 20,646 markers after
# detailed routing in a trial, against 7,192 without it.
# Setup is repaired on the global routes, whose detours around the crowded
# band left the crossbar's repeaters, sized on placement's estimates, 290 ps
# short (trial H2: -489 to -58 ps). Every net is routed again behind it: an
# incremental route of the changed nets left the detailed route with 9,072
# violations after six rounds, a new route 36, and none after eight (trials
# H2 and H3). The slew
# and load repair is left out there, as it buffered every net over the
# partitions against crosstalk, which no limit asks for (47,763 buffers,
# and setup fell from -674 to -1,814 ps), and so is hold repair on the
# estimated clock arrivals (25,000 buffers). The ECO round on extracted
# wires repairs hold alone. Setup repair there resized so many cells that
# the router could not route their nets again, and the repair of slew and
# load buffered 11,528 nets, most of them among the 13,495 that it gives
# sharper edges against crosstalk over the partitions.
set route_iterations    100
set route_adjustment    0
set route_retries       3
set route_repairs       {setup}
set route_again         full

# Finish
set fill_cells          {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
                         FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# Picture: width in pixels, units coloured in the order of the data flow
set picture_width   900
set picture_groups {*u_host_port* *u_crossbar* *u_bank* *u_event_port* *u_clock_gen*}
