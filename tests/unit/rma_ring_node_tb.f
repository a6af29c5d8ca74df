rtl/rma_pkg.sv
rtl/rma_sync.sv
rtl/rma_reset_sync.sv
rtl/rma_ring_node.sv
tests/unit/rma_ring_node_tb.sv
