// Reset synchronizer with asynchronous assertion and release on the local clock.
module rpe_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_copy_n
);

  logic              meta_n;
  logic              stable_n;
  logic [COPIES-1:0] copy_n;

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

  // DISTRIBUTION COPIES
  // One flop a unit keeps the synchronized reset off a single die-wide tree. The copies are cleared
  // by the pin like the synchronizer, so they assert at once, but they release one clk cycle after
  // stable_n. Every unit that takes a copy therefore leaves reset on the third rising edge of clk
  // after the pin rises, and all of them on the same edge. Keep stops synthesis from merging the
  // copies back into one flop.
  for (genvar unit = 0; unit < COPIES; unit++) begin : g_copy
    (* keep *)
    logic held_n;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_n <= 1'b0;
      end else begin
        held_n <= stable_n;
      end
    end

    assign copy_n[unit] = held_n;
  end

  // Scan capture drives the domain reset straight from its pin.
  assign rst_copy_n = test_mode ? {COPIES{rst_n}} : copy_n;

endmodule
