// Reset synchronizer with asynchronous assertion and release on the local clock.
module rpe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta_n;
  logic stable_n;

  // RELEASE THROUGH TWO FLOPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      stable_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      stable_n <= meta_n;
    end
  end

  // Scan capture drives the domain reset straight from its pin.
  assign rst_sync_n = test_mode ? rst_n : stable_n;

endmodule
