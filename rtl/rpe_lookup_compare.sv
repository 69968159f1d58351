// Serial-number comparison of one ring descriptor against a pair of sequence bounds.
module rpe_lookup_compare
  import rpe_pkg::*;
(
  input  descriptor_t desc,
  input  logic [31:0] desc_end,         // start + len, formed ahead of the pass
  input  logic [13:0] next_start,       // start of the following ring slot, low bits
  input  logic [31:0] low,
  input  logic [31:0] high,

  output logic        start_le_low,
  output logic        start_ge_high,
  output logic        end_le_low,
  output logic        end_lt_high,
  output logic        end_le_high,
  output logic        adjacent,         // ends where the following slot starts, low bits only
  output logic [13:0] start_offset,     // start - low, low bits
  output logic [1:0]  end_window        // end bits 13:12
);

  logic [13:0] end_bits;

  // ORDER
  // Each order is the sign of one difference; a - b - 1 is a + ~b, so no zero detect follows the carry.
  assign start_le_low = split_sign(desc.start, ~low, 1'b0);
  assign start_ge_high = !split_sign(desc.start, ~high, 1'b1);
  assign end_le_low = split_sign(desc_end, ~low, 1'b0);
  assign end_lt_high = split_sign(desc_end, ~high, 1'b1);
  assign end_le_high = split_sign(desc_end, ~high, 1'b0);

  // WINDOW POSITION
  assign end_bits = desc_end[13:0];
  assign adjacent = end_bits == next_start;
  assign start_offset = desc.start[13:0] - low[13:0];
  assign end_window = end_bits[13:12];

endmodule
