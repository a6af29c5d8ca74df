// ---------------------------------------------------------------------------
// reset_race_probe.sv : late core synchronizer and phase check
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// A release of rst_core_n near a clk_core edge can let the top's synchronizer
// and the clock generator's resolve one cycle apart. This second top makes
// one of them late, as meaux_rma_tb's sync_late asks, by holding its first
// stage low at the edge where it would rise.
//
// On the RTL the stage is a variable, which keeps the forced value until its
// next assignment, so the hold covers one edge. On a netlist the hold acts on
// the cell's output, which the cell itself does not see, so it covers the next
// edge too, where the second stage samples it. RMA_NETLIST selects the names
// of a netlist with its cells kept.
`ifdef RMA_NETLIST
`define RACE_CORE_STAGE meaux_rma_tb.dut.\u_reset_sync.stage$_DFF_PN0_ .QN
`define RACE_GEN_STAGE  meaux_rma_tb.dut.\u_clock_gen.u_reset_sync.stage$_DFF_PN0_ .QN
`else
`define RACE_CORE_STAGE meaux_rma_tb.dut.u_reset_sync.stage
`define RACE_GEN_STAGE  meaux_rma_tb.dut.u_clock_gen.u_reset_sync.stage
`endif

module reset_race_probe;

  // =========================================================================
  // Probes
  // =========================================================================

`ifdef RMA_NETLIST
  wire  core_sync = ~meaux_rma_tb.dut.\u_reset_sync.rst_sync_n$_DFF_PN0_ .QN ;
  wire  gen_sync  = ~meaux_rma_tb.dut.\u_clock_gen.u_reset_sync.rst_sync_n$_DFF_PN0_ .QN ;
  wire  clk_evt   = meaux_rma_tb.dut.\u_clock_gen.u_evt_mux.u_cell .Y;
  localparam logic STAGE_LOW        = 1'b1;
  localparam int   STAGE_HOLD_EDGES = 2;
`else
  wire  core_sync = meaux_rma_tb.dut.u_reset_sync.rst_sync_n;
  wire  gen_sync  = meaux_rma_tb.dut.u_clock_gen.u_reset_sync.rst_sync_n;
  wire  clk_evt   = meaux_rma_tb.dut.u_clock_gen.u_evt_mux.u_cell.Y;
  localparam logic STAGE_LOW        = 1'b0;
  localparam int   STAGE_HOLD_EDGES = 1;
`endif
  wire  clk_port  = meaux_rma_tb.dut.u_port0.clk_port;

  localparam int PHASE_CYCLES = 20;

  // =========================================================================
  // Late synchronizer
  // =========================================================================

  always @(posedge meaux_rma_tb.rst_core_n) begin
    case (meaux_rma_tb.sync_late)
      meaux_rma_tb.SYNC_CORE_LATE: force `RACE_CORE_STAGE = STAGE_LOW;
      meaux_rma_tb.SYNC_GEN_LATE:  force `RACE_GEN_STAGE = STAGE_LOW;
      default: ;
    endcase
    if (meaux_rma_tb.sync_late != meaux_rma_tb.SYNC_TOGETHER) begin
      repeat (STAGE_HOLD_EDGES) @(posedge meaux_rma_tb.clk_core);
      @(negedge meaux_rma_tb.clk_core);
      release `RACE_CORE_STAGE;
      release `RACE_GEN_STAGE;
    end
  end

  // =========================================================================
  // Phase outputs after a core reset
  // =========================================================================

  function automatic string level(input logic value);
    return $sformatf("%b", value);
  endfunction

  // Cycle c runs from the c-th clk_core edge after the pin rose to the next,
  // and is sampled in its middle. The phase outputs and the dividers leave
  // reset at the edge where the clock generator's synchronizer releases.
  task automatic watch_phases();
    logic [5:0] sample [PHASE_CYCLES + 2];
    int         late;
    int         core_release;
    int         gen_release;
    int         core_expected;
    int         gen_expected;
    int         reset_end;
    int         offset;
    bit         want_port;
    bit         want_evt;
    bit         port_rise;
    bit         evt_rise;
    int         sequence_wrong;
    int         divided_wrong;
    int         edges_wrong;
    int         first_sequence;
    int         first_divided;
    int         first_edges;
    string      label;

    label = meaux_rma_tb.phase_label;
    late  = meaux_rma_tb.sync_late;
    for (int c = 1; c <= PHASE_CYCLES + 1; c++) begin
      @(negedge meaux_rma_tb.clk_core);
      if (meaux_rma_tb.rst_core_n !== 1'b1 || meaux_rma_tb.core_high_edges != c) begin
        meaux_rma_tb.fail($sformatf("%s: core reset again after %0d cycles, before the phase check ended",
                                    label, c));
        meaux_rma_tb.phase_checks++;
        return;
      end
      sample[c] = {core_sync, gen_sync, clk_port, clk_evt, meaux_rma_tb.clk_port_phase,
                   meaux_rma_tb.clk_evt_phase};
    end

    // Release edge of each synchronizer
    core_release = 0;
    gen_release  = 0;
    for (int c = PHASE_CYCLES; c >= 1; c--) begin
      if (sample[c][5] === 1'b1) core_release = c;
      if (sample[c][4] === 1'b1) gen_release = c;
    end
    core_expected = late == meaux_rma_tb.SYNC_CORE_LATE ? 3 : 2;
    gen_expected  = late == meaux_rma_tb.SYNC_GEN_LATE ? 3 : 2;
    if (core_release != core_expected || gen_release != gen_expected)
      meaux_rma_tb.fail($sformatf("%s: synchronizers released at edges %0d (top) and %0d (generator), the model sets %0d and %0d",
                                  label, core_release, gen_release, core_expected, gen_expected));
    reset_end = gen_release;

    if (meaux_rma_tb.phase_trace) begin
      $display("phase %s: the generator's synchronizer releases at edge %0d", label, reset_end);
      $display("phase %s: cycle  top sync  gen sync  clk_port  clk_evt  port_phase  evt_phase  expected",
               label);
    end
    sequence_wrong = 0;
    divided_wrong  = 0;
    edges_wrong    = 0;
    for (int c = 1; c <= PHASE_CYCLES; c++) begin
      offset    = c - reset_end - 1;
      want_port = offset >= 0 && offset % 2 == 0;
      want_evt  = offset >= 0 && offset % 4 == 0;
      port_rise = sample[c][3] === 1'b0 && sample[c + 1][3] === 1'b1;
      evt_rise  = sample[c][2] === 1'b0 && sample[c + 1][2] === 1'b1;
      if (meaux_rma_tb.phase_trace)
        $display("phase %s: %5d  %8s  %8s  %8s  %7s  %10s  %9s  %0d %0d", label, c,
                 level(sample[c][5]), level(sample[c][4]), level(sample[c][3]),
                 level(sample[c][2]), level(sample[c][1]), level(sample[c][0]), want_port,
                 want_evt);

      // Section 3.3: low up to and in the first cycle after the reset ends,
      // then both high, then every second and every fourth cycle
      if (sample[c][1] !== want_port || sample[c][0] !== want_evt) begin
        if (sequence_wrong == 0)
          first_sequence = c;
        sequence_wrong++;
      end

      // Each phase high exactly in the cycles that end on its divided rising
      // edge, and those edges where section 3.3 puts them
      if (sample[c][1] !== port_rise || sample[c][0] !== evt_rise) begin
        if (divided_wrong == 0)
          first_divided = c;
        divided_wrong++;
      end
      if (port_rise != want_port || evt_rise != want_evt) begin
        if (edges_wrong == 0)
          first_edges = c;
        edges_wrong++;
      end
    end

    if (sequence_wrong > 0)
      meaux_rma_tb.fail($sformatf("%s: phases differ from section 3.3 in %0d of %0d cycles, first in cycle %0d (%b %b, expected %0d %0d; the generator's synchronizer releases at edge %0d)",
                                  label, sequence_wrong, PHASE_CYCLES, first_sequence,
                                  sample[first_sequence][1], sample[first_sequence][0],
                                  first_sequence - reset_end - 1 >= 0
                                  && (first_sequence - reset_end - 1) % 2 == 0,
                                  first_sequence - reset_end - 1 >= 0
                                  && (first_sequence - reset_end - 1) % 4 == 0,
                                  reset_end));
    if (divided_wrong > 0)
      meaux_rma_tb.fail($sformatf("%s: phases differ from the divided clocks' rising edges in %0d of %0d cycles, first in cycle %0d",
                                  label, divided_wrong, PHASE_CYCLES, first_divided));
    if (edges_wrong > 0)
      meaux_rma_tb.fail($sformatf("%s: divided rising edges differ from section 3.3 in %0d of %0d cycles, first at the end of cycle %0d",
                                  label, edges_wrong, PHASE_CYCLES, first_edges));
    meaux_rma_tb.phase_checks++;
  endtask

  always @(posedge meaux_rma_tb.rst_core_n)
    if (meaux_rma_tb.phase_exact_on && meaux_rma_tb.monitors_on)
      fork
        watch_phases();
      join_none

endmodule

`undef RACE_CORE_STAGE
`undef RACE_GEN_STAGE
