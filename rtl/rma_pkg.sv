// ---------------------------------------------------------------------------
// rma_pkg.sv : flit fields, opcodes and response kinds
// ---------------------------------------------------------------------------

package rma_pkg;

  // Request opcodes
  localparam logic [3:0] OP_PUT   = 4'd1;
  localparam logic [3:0] OP_GET   = 4'd2;
  localparam logic [3:0] OP_ADD   = 4'd3;
  localparam logic [3:0] OP_AND   = 4'd4;
  localparam logic [3:0] OP_OR    = 4'd5;
  localparam logic [3:0] OP_XOR   = 4'd6;
  localparam logic [3:0] OP_SMIN  = 4'd7;
  localparam logic [3:0] OP_SMAX  = 4'd8;
  localparam logic [3:0] OP_UMIN  = 4'd9;
  localparam logic [3:0] OP_UMAX  = 4'd10;
  localparam logic [3:0] OP_SWAP  = 4'd11;
  localparam logic [3:0] OP_CSWAP = 4'd12;

  // Internal only: a fence's flush, sent to every bank
  localparam logic [3:0] OP_FLUSH = 4'd15;

  // Request header fields
  localparam int HDR_OPCODE_LSB     = 0;
  localparam int HDR_FETCH          = 4;
  localparam int HDR_FENCE          = 5;
  localparam int HDR_COMPLETION     = 6;
  localparam int HDR_SOURCE_LSB     = 8;
  localparam int HDR_TAG_LSB        = 24;
  localparam int HDR_ADDRESS_LSB    = 40;
  localparam int HDR_OPERAND_LSB    = 80;
  localparam int HDR_COMPARE_LSB    = 144;
  localparam int HDR_BYTE_ENABLE_LSB = 208;
  localparam int HDR_ENTRY_LSB      = 240;

  // Response kinds on xrsp
  localparam logic [2:0] RSP_ACK        = 3'd0;
  localparam logic [2:0] RSP_FETCH      = 3'd1;
  localparam logic [2:0] RSP_GET_LOW    = 3'd2;
  localparam logic [2:0] RSP_GET_HIGH   = 3'd3;
  localparam logic [2:0] RSP_FLUSH_DONE = 3'd4;

  // Completion record fields
  localparam int EVT_OPCODE_LSB  = 0;
  localparam int EVT_PORT_LSB    = 4;
  localparam int EVT_FETCH       = 6;
  localparam int EVT_SOURCE_LSB  = 8;
  localparam int EVT_TAG_LSB     = 24;
  localparam int EVT_ADDRESS_LSB = 40;

  // Ring word fields
  localparam int RING_WRITE       = 31;
  localparam int RING_DONE        = 30;
  localparam int RING_NODE_LSB    = 24;
  localparam int RING_ADDRESS_LSB = 16;

  function automatic logic is_atomic(input logic [3:0] opcode);
    return opcode >= OP_ADD && opcode <= OP_CSWAP;
  endfunction

  function automatic logic is_known(input logic [3:0] opcode);
    return opcode >= OP_PUT && opcode <= OP_CSWAP;
  endfunction

endpackage
