// Behavioural model of the fakeram_256x64 macro in which a write replaces the word.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] mem [0:255];

  // STUCK-AT CELL
  // Every model whose instance path contains +sram_fault reads one cell as a fixed value, for the first
  // +sram_fault_cycles rising edges of clk or, without that plusarg, for the whole run. The stored word
  // keeps what was written, so the cell reads correctly once the fault has gone.
  string fault_pattern;
  string fault_path;
  integer fault_index;
  integer fault_address;
  integer fault_bit;
  integer fault_value;
  integer fault_cycles;
  reg fault_on;

  initial begin
    fault_on = 1'b0;
    fault_address = 0;
    fault_bit = 0;
    fault_value = 0;
    fault_cycles = 0;
    if ($value$plusargs("sram_fault=%s", fault_pattern)) begin
      fault_path = $sformatf("%m");
      if (fault_pattern.len() == 0)
        $fatal(1, "+sram_fault names no instance");
      for (fault_index = 0; fault_index + fault_pattern.len() <= fault_path.len(); fault_index = fault_index + 1)
        if (fault_path.substr(fault_index, fault_index + fault_pattern.len() - 1) == fault_pattern)
          fault_on = 1'b1;
    end
    if (fault_on) begin
      if (!$value$plusargs("sram_fault_address=%d", fault_address) || !$value$plusargs("sram_fault_bit=%d", fault_bit)
          || !$value$plusargs("sram_fault_value=%d", fault_value))
        $fatal(1, "+sram_fault needs +sram_fault_address, +sram_fault_bit and +sram_fault_value");
      if (fault_address < 0 || fault_address >= 256 || fault_bit < 0 || fault_bit >= 64 || fault_value < 0 || fault_value > 1)
        $fatal(1, "no cell %0d.%0d stuck at %0d in a 256x64 macro", fault_address, fault_bit, fault_value);
      if ($value$plusargs("sram_fault_cycles=%d", fault_cycles) && fault_cycles <= 0)
        $fatal(1, "+sram_fault_cycles must be above 0");
      if (fault_cycles > 0)
        $display("- %m: word %0d bit %0d stuck at %0d for %0d cycles", fault_address, fault_bit, fault_value,
                 fault_cycles);
      else
        $display("- %m: word %0d bit %0d stuck at %0d for the whole run", fault_address, fault_bit, fault_value);
    end
  end

  always @(posedge clk)
    if (fault_on && fault_cycles > 0) begin
      fault_cycles <= fault_cycles - 1;
      if (fault_cycles == 1)
        fault_on <= 1'b0;
    end

  // A read during a write returns the old word, and rd_out holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (fault_on && addr_in == fault_address[7:0])
        rd_out[fault_bit] <= fault_value[0];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
