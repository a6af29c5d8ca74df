// ---------------------------------------------------------------------------
// rma_clock_gen.sv : clock dividers, bypass and phase signals
// ---------------------------------------------------------------------------

module rma_clock_gen (
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_mode,
  output logic clk_core_partition,
  output logic clk_port,
  output logic clk_evt,
  output logic port_phase,
  output logic evt_phase,
  output logic rst_sync_n
);

  logic running;
  logic port_divider;
  logic evt_divider;
  logic port_divider_next;
  logic evt_divider_next;
  logic port_phase_reg;
  logic evt_phase_reg;
  logic clk_core_matched;

  // Dividers
  // The dividers wait one cycle after release, so that the first cycle with a
  // divided edge at its end already carries a registered phase. clk_evt rises
  // on the same clk_core edge as clk_port.
  assign port_divider_next = running ? ~port_divider : port_divider;
  assign evt_divider_next = (running & ~port_divider) ? ~evt_divider : evt_divider;

  // Local reset
  // The dividers are clocked at the clk_core pin, hundreds of ps ahead of the
  // core registers, so the core reset is synchronized again beside them
  // rather than taken from the core's synchronizer across the die.
  logic local_rst_n;

  rma_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .rst_sync_n (local_rst_n)
  );

  assign rst_sync_n = local_rst_n;

  // These flops are not scanned. Their asynchronous reset stops both divided
  // clocks low as soon as the core reset asserts.
  always_ff @(posedge clk_core or negedge local_rst_n) begin
    if (!local_rst_n) begin
      running <= 1'b0;
      port_divider <= 1'b0;
      evt_divider <= 1'b0;
      port_phase_reg <= 1'b0;
      evt_phase_reg <= 1'b0;
    end else begin
      running <= 1'b1;
      port_divider <= port_divider_next;
      evt_divider <= evt_divider_next;
      port_phase_reg <= ~port_divider_next;
      evt_phase_reg <= ~port_divider_next & ~evt_divider_next;
    end
  end

  // Phases
  assign port_phase = port_phase_reg | scan_mode;
  assign evt_phase = evt_phase_reg | scan_mode;

  // Bypass muxes
  rma_clock_mux u_port_mux (
    .clk0   (port_divider),
    .clk1   (clk_core),
    .select (scan_mode),
    .clk    (clk_port)
  );

  rma_clock_mux u_evt_mux (
    .clk0   (evt_divider),
    .clk1   (clk_core),
    .select (scan_mode),
    .clk    (clk_evt)
  );

  // Balancing branch to the partitions
  // The delay cell stands in for the divider flop's clock-to-output delay, and
  // the mux is the same cell as the bypass muxes. In shift mode the divided
  // clocks skip their flops, so this branch skips the delay cell as well.
  HB4xp67_ASAP7_75t_R u_match_buffer (
    .A (clk_core),
    .Y (clk_core_matched)
  );

  rma_clock_mux u_core_mux (
    .clk0   (clk_core_matched),
    .clk1   (clk_core),
    .select (scan_mode),
    .clk    (clk_core_partition)
  );

endmodule
