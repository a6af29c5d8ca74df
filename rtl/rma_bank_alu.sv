// ---------------------------------------------------------------------------
// rma_bank_alu.sv : atomic operation on one 64-bit word
// ---------------------------------------------------------------------------

module rma_bank_alu (
  input  logic [3:0]  opcode,
  input  logic [63:0] old_value,
  input  logic [63:0] operand,
  input  logic [63:0] compare,
  output logic [63:0] new_value
);

  import rma_pkg::*;

  logic [63:0] differ;
  logic [63:0] both;
  logic [63:0] sum;
  logic [63:0] less  [7];
  logic [63:0] apart [7];
  logic        unsigned_less;
  logic        signed_less;
  logic        equal;
  logic        take_operand;
  logic        bitwise;
  logic        pick_sum;
  logic        pick_both;
  logic        pick_differ;
  logic        pick_operand;
  logic        pick_old;

  assign differ = old_value ^ operand;
  assign both   = old_value & operand;
  assign sum    = old_value + operand;
  assign equal  = old_value == compare;

  // Unsigned compare: the operand is the larger where the highest differing
  // bit is set in it. Pairs of bit ranges merge in a tree, high over low.
  always_comb begin
    less[0]  = differ & operand;
    apart[0] = differ;
    for (int level = 0; level < 6; level++) begin
      less[level + 1]  = '0;
      apart[level + 1] = '0;
      for (int index = 0; index < (32 >> level); index++) begin
        less[level + 1][index]  = less[level][2 * index + 1]
                                  | (!apart[level][2 * index + 1] && less[level][2 * index]);
        apart[level + 1][index] = apart[level][2 * index + 1] | apart[level][2 * index];
      end
    end
    unsigned_less = less[6][0];
  end

  // With the signs apart, the negative value is the smaller
  assign signed_less = (old_value[63] != operand[63]) ? old_value[63] : unsigned_less;

  // Minimum, maximum, swap and compare-swap each keep one of the two words
  always_comb begin
    case (opcode)
      OP_SMIN:  take_operand = !signed_less;
      OP_SMAX:  take_operand = signed_less;
      OP_UMIN:  take_operand = !unsigned_less;
      OP_UMAX:  take_operand = unsigned_less;
      OP_SWAP:  take_operand = 1'b1;
      OP_CSWAP: take_operand = equal;
      default:  take_operand = 1'b0;
    endcase
  end

  // Result: OR is the carry-free sum of AND and XOR
  assign bitwise      = opcode == OP_AND || opcode == OP_OR || opcode == OP_XOR;
  assign pick_sum     = opcode == OP_ADD;
  assign pick_both    = opcode == OP_AND || opcode == OP_OR;
  assign pick_differ  = opcode == OP_XOR || opcode == OP_OR;
  assign pick_operand = !pick_sum && !bitwise && take_operand;
  assign pick_old     = !pick_sum && !bitwise && !take_operand;

  assign new_value = ({64{pick_sum}} & sum)
                   | ({64{pick_both}} & both)
                   | ({64{pick_differ}} & differ)
                   | ({64{pick_operand}} & operand)
                   | ({64{pick_old}} & old_value);

endmodule
