-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
rtl/rma_sync.sv
rtl/rma_reset_sync.sv
rtl/rma_clock_mux.sv
rtl/rma_clock_gen.sv
rtl/rma_clock_gate.sv
rtl/rma_event_port.sv
tests/unit/rma_event_port_tb.sv
