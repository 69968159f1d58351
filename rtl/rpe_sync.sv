// Two-flop synchronizer for one level crossing into the clk domain of its flops.
module rpe_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;
  logic stable;

  // No reset here, because users qualify bits that need a known value after reset.
  always_ff @(posedge clk) begin
    meta <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule
