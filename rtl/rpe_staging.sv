// Staging ring of 512 beats in two banks, even beats in bank 0 and odd beats in bank 1.
module rpe_staging
  import rpe_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,

  // WRITE PORT
  input  logic         stage_we,
  input  logic [8:0]   stage_wbeat,
  input  logic [255:0] stage_wdata,

  // READ PORT
  input  logic         rd_req,
  input  logic [8:0]   rd_beat,
  output logic         rd_gnt,
  output logic [255:0] rd_data,

  input  bist_bus_t    bist,
  output logic [3:0]   fail
);

  // BANK SELECT
  // The write always wins. A read of the bank being written waits, and the other bank is read in the same cycle.
  logic       write_bank0;
  logic       write_bank1;
  logic       read_bank0;
  logic       read_bank1;
  logic       bank0_ce;
  logic       bank1_ce;
  logic [7:0] bank0_addr;
  logic [7:0] bank1_addr;

  assign write_bank0 = stage_we && !stage_wbeat[0];
  assign write_bank1 = stage_we && stage_wbeat[0];
  assign rd_gnt = rd_req && !(stage_we && (stage_wbeat[0] == rd_beat[0]));
  assign read_bank0 = rd_gnt && !rd_beat[0];
  assign read_bank1 = rd_gnt && rd_beat[0];

  assign bank0_ce = write_bank0 || read_bank0;
  assign bank1_ce = write_bank1 || read_bank1;
  assign bank0_addr = write_bank0 ? stage_wbeat[8:1] : rd_beat[8:1];
  assign bank1_addr = write_bank1 ? stage_wbeat[8:1] : rd_beat[8:1];

  // BANKS
  logic [127:0] bank0_low_data;
  logic [127:0] bank0_high_data;
  logic [127:0] bank1_low_data;
  logic [127:0] bank1_high_data;

  rpe_sram_256x128 u_bank0_low (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ce         (bank0_ce),
    .we         (write_bank0),
    .addr       (bank0_addr),
    .wdata      (stage_wdata[127:0]),
    .rdata      (bank0_low_data),
    .bist       (bist),
    .fail       (fail[0])
  );

  rpe_sram_256x128 u_bank0_high (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ce         (bank0_ce),
    .we         (write_bank0),
    .addr       (bank0_addr),
    .wdata      (stage_wdata[255:128]),
    .rdata      (bank0_high_data),
    .bist       (bist),
    .fail       (fail[1])
  );

  rpe_sram_256x128 u_bank1_low (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ce         (bank1_ce),
    .we         (write_bank1),
    .addr       (bank1_addr),
    .wdata      (stage_wdata[127:0]),
    .rdata      (bank1_low_data),
    .bist       (bist),
    .fail       (fail[2])
  );

  rpe_sram_256x128 u_bank1_high (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ce         (bank1_ce),
    .we         (write_bank1),
    .addr       (bank1_addr),
    .wdata      (stage_wdata[255:128]),
    .rdata      (bank1_high_data),
    .bist       (bist),
    .fail       (fail[3])
  );

  // READ DATA
  logic read_bank_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_bank_q <= 1'b0;
    end else if (rd_gnt) begin
      read_bank_q <= rd_beat[0];
    end
  end

  assign rd_data = read_bank_q ? {bank1_high_data, bank1_low_data} : {bank0_high_data, bank0_low_data};

endmodule
