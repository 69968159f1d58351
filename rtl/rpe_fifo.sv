// Flop FIFO with valid/ready on both sides and registered ready.
module rpe_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit HEAD_REGISTER = 1'b0                  // head word from a register of its own
) (
  input  logic                       clk,
  input  logic                       rst_n,           // synchronous

  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [WIDTH-1:0]           in_data,

  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    push;
  logic                    pop;

  // The input side never looks at out_ready, so a full FIFO is a clean register boundary.
  assign in_ready = count != DEPTH[$clog2(DEPTH+1)-1:0];
  assign out_valid = count != '0;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= in_data;
    end
  end

  // HEAD
  // A wide FIFO's head can be kept in its own register, so that the read pointer selects the next
  // word into that register and no pointer-driven mux stands in front of the reader.
  if (HEAD_REGISTER) begin : g_head_register
    logic [WIDTH-1:0]        head;
    logic [POINTER_BITS-1:0] next_pointer;
    logic [WIDTH-1:0]        head_taken;      // next head if the reader takes this one
    logic [WIDTH-1:0]        head_kept;       // next head if it does not

    assign next_pointer = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;

    // Both outcomes are formed without out_ready, which arrives late from the reader, so that it drives only the
    // last select in front of each head bit. An empty FIFO gives the same word either way.
    assign head_taken = (count > 1) ? entries[next_pointer] : (push ? in_data : head);
    assign head_kept = (push && !out_valid) ? in_data : head;

    always_ff @(posedge clk) begin
      head <= out_ready ? head_taken : head_kept;
    end

    assign out_data = head;

    always_ff @(posedge clk) begin
      if (rst_n && out_valid) begin
        assert (head == entries[read_pointer]);
      end
    end
  end else begin : g_head_select
    assign out_data = entries[read_pointer];
  end

endmodule
