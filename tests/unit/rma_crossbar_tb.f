-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/rma_pkg.sv
rtl/rma_clock_gate.sv
rtl/rma_crossbar.sv
tests/unit/rma_crossbar_tb.sv
