-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/rma_reset_sync.sv
rtl/rma_clock_gate.sv
rtl/rma_host_port.sv
tests/unit/rma_host_port_tb.sv
