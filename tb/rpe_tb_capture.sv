`timescale 1ns/1ps

// With two compare passes the lookup registers state, descriptors and their difference terms in the capture step,
// and again in no later step, on the argument that these inputs change only when the next command loads. The
// check compares them in every later step of a command with the step before, so that the argument is tested in
// every run instead of resting on the schedule alone.
module rpe_tb_capture_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             core_rst_n,
  input logic             after_capture,
  input logic [WIDTH-1:0] inputs
);
  import rpe_tb_pkg::*;

  logic [WIDTH-1:0] previous;

  always @(posedge clk) begin
    if (core_rst_n && after_capture) begin
      capture_steps++;
      if (inputs != previous) begin
        capture_faults++;
        if (capture_faults <= 20)
          $display("BENCH FAIL lookup capture inputs changed after the capture step (%m, %0.1f ns)", $realtime);
      end
    end
    previous <= inputs;
  end
endmodule

// Sign-off's bench may not reach inside the design, so only make bench compiles this file. A flat netlist has no
// rpe_lookup, and the bind then finds nothing.
bind rpe_lookup rpe_tb_capture_check #(
  .WIDTH ($bits({state_now, desc_now, x_kind, x_seq, x_end, last_byte, ahead, behind, edge_delta, edge_to,
                 start_window_now, start_aligned_now, last_now, last_now_desc}))
) u_capture_check (
  .clk           (clk),
  .core_rst_n    (core_rst_n),
  .after_capture (x_valid && (x_step > STEP_CAPTURE)),
  .inputs        ({state_now, desc_now, x_kind, x_seq, x_end, last_byte, ahead, behind, edge_delta, edge_to,
                   start_window_now, start_aligned_now, last_now, last_now_desc})
);
