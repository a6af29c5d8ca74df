// ---------------------------------------------------------------------------
// rma_port.f : file list of the port partition unit testbench
// ---------------------------------------------------------------------------
rtl/rma_pkg.sv
rtl/rma_sync.sv
rtl/rma_reset_sync.sv
rtl/rma_clock_gate.sv
rtl/rma_ring_node.sv
rtl/rma_source_table.sv
rtl/rma_ingress.sv
rtl/rma_issue.sv
rtl/rma_port_crossing.sv
rtl/rma_egress.sv
rtl/rma_port.sv
tests/unit/rma_port_tb.sv

// Clock gate cell of the kit
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
