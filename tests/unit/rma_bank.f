// ---------------------------------------------------------------------------
// rma_bank.f : file list of the cache bank unit testbench
// ---------------------------------------------------------------------------
// The kit's fakeram_256x128 model ORs write data into memory. The bench uses
// a copy with a plain write, made in the build folder by:
//   sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
//     $FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v > build/unit_bank_cases/fakeram_256x128.v
rtl/rma_pkg.sv
rtl/rma_clock_gate.sv
rtl/rma_bank_alu.sv
rtl/rma_bank_data.sv
rtl/rma_bank_lru.sv
rtl/rma_bank_queue.sv
rtl/rma_bank_response.sv
rtl/rma_bank.sv
rtl/rma_sram_data.sv
rtl/rma_sram_tag.sv
tb/fakeram7_128x64.sv
build/unit_bank_cases/fakeram_256x128.v
tests/unit/rma_bank_tb.sv

// Clock gate cell model of the kit
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
