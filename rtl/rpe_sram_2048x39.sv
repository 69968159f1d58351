// 2048-word by 39-bit SRAM macro behind its BIST collar.
module rpe_sram_2048x39 (
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                ce,
  input  logic                we,
  input  logic [10:0]         addr,
  input  logic [38:0]         wdata,
  output logic [38:0]         rdata,
  input  rpe_pkg::bist_bus_t  bist,
  output logic                fail
);

  logic         ram_ce;
  logic         ram_we;
  logic [10:0]  ram_addr;
  logic [38:0]  ram_wdata;
  logic [38:0]  ram_rdata;

  rpe_mbist_collar #(
    .ADDR_BITS     (11),
    .DATA_BITS     (39),
    .ALWAYS_WALKED (1'b1)
  ) u_collar (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (rdata),
    .bist        (bist),
    .fail        (fail),
    .ram_ce      (ram_ce),
    .ram_we      (ram_we),
    .ram_addr    (ram_addr),
    .ram_wdata   (ram_wdata),
    .ram_rdata   (ram_rdata)
  );

  fakeram7_2048x39 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

endmodule
