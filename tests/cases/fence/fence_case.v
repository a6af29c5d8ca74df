// ---------------------------------------------------------------------------
// fence_case.v : two small counters, one of them fenced
// ---------------------------------------------------------------------------

module fence_case (
  input  wire       clk,
  output wire [3:0] fenced_count,
  output wire [3:0] open_count
);

  wire [3:0] fenced_state_n;
  wire [3:0] fenced_next;
  wire [3:0] open_state_n;
  wire [3:0] open_next;
  wire [1:0] open_carry;

  // Fenced twisted ring
  DFFHQNx1_ASAP7_75t_R fenced_flop_0 (.CLK(clk), .D(fenced_next[0]), .QN(fenced_state_n[0]));
  DFFHQNx1_ASAP7_75t_R fenced_flop_1 (.CLK(clk), .D(fenced_next[1]), .QN(fenced_state_n[1]));
  DFFHQNx1_ASAP7_75t_R fenced_flop_2 (.CLK(clk), .D(fenced_next[2]), .QN(fenced_state_n[2]));
  DFFHQNx1_ASAP7_75t_R fenced_flop_3 (.CLK(clk), .D(fenced_next[3]), .QN(fenced_state_n[3]));
  INVx1_ASAP7_75t_R    fenced_inv_0  (.A(fenced_state_n[0]), .Y(fenced_count[0]));
  INVx1_ASAP7_75t_R    fenced_inv_1  (.A(fenced_state_n[1]), .Y(fenced_count[1]));
  INVx1_ASAP7_75t_R    fenced_inv_2  (.A(fenced_state_n[2]), .Y(fenced_count[2]));
  INVx1_ASAP7_75t_R    fenced_inv_3  (.A(fenced_state_n[3]), .Y(fenced_count[3]));
  BUFx2_ASAP7_75t_R    fenced_buf_0  (.A(fenced_state_n[3]), .Y(fenced_next[0]));
  BUFx2_ASAP7_75t_R    fenced_buf_1  (.A(fenced_count[0]),   .Y(fenced_next[1]));
  BUFx2_ASAP7_75t_R    fenced_buf_2  (.A(fenced_count[1]),   .Y(fenced_next[2]));
  BUFx2_ASAP7_75t_R    fenced_buf_3  (.A(fenced_count[2]),   .Y(fenced_next[3]));

  // Open ripple counter
  DFFHQNx1_ASAP7_75t_R open_flop_0 (.CLK(clk), .D(open_next[0]), .QN(open_state_n[0]));
  DFFHQNx1_ASAP7_75t_R open_flop_1 (.CLK(clk), .D(open_next[1]), .QN(open_state_n[1]));
  DFFHQNx1_ASAP7_75t_R open_flop_2 (.CLK(clk), .D(open_next[2]), .QN(open_state_n[2]));
  DFFHQNx1_ASAP7_75t_R open_flop_3 (.CLK(clk), .D(open_next[3]), .QN(open_state_n[3]));
  INVx1_ASAP7_75t_R    open_inv_0  (.A(open_state_n[0]), .Y(open_count[0]));
  INVx1_ASAP7_75t_R    open_inv_1  (.A(open_state_n[1]), .Y(open_count[1]));
  INVx1_ASAP7_75t_R    open_inv_2  (.A(open_state_n[2]), .Y(open_count[2]));
  INVx1_ASAP7_75t_R    open_inv_3  (.A(open_state_n[3]), .Y(open_count[3]));
  BUFx2_ASAP7_75t_R    open_buf_0  (.A(open_state_n[0]), .Y(open_next[0]));
  XOR2xp5_ASAP7_75t_R  open_xor_1  (.A(open_count[1]), .B(open_count[0]), .Y(open_next[1]));
  AND2x2_ASAP7_75t_R   open_and_1  (.A(open_count[1]), .B(open_count[0]), .Y(open_carry[0]));
  XOR2xp5_ASAP7_75t_R  open_xor_2  (.A(open_count[2]), .B(open_carry[0]), .Y(open_next[2]));
  AND2x2_ASAP7_75t_R   open_and_2  (.A(open_count[2]), .B(open_carry[0]), .Y(open_carry[1]));
  XOR2xp5_ASAP7_75t_R  open_xor_3  (.A(open_count[3]), .B(open_carry[1]), .Y(open_next[3]));

endmodule
