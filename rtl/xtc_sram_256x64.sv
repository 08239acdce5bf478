// RM_IHPSG13_1P_256x64_c2_bm_bist behind its pin registers
module xtc_sram_256x64 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cg_test_en,
  input  logic             req,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [63:0]      wdata,
  output logic [63:0]      rdata,
  input  xtc_pkg::bist_t   bist,
  output logic             bist_fail
);

  logic             mem_men;
  logic             mem_wen;
  logic             mem_ren;
  logic [7:0]       mem_addr;
  logic [63:0]      mem_din;
  logic             mem_bist_en;
  logic             mem_bist_men;
  logic             mem_bist_wen;
  logic             mem_bist_ren;
  logic [7:0]       mem_bist_addr;
  logic [63:0]      mem_bist_din;
  logic [63:0]      mem_dout;

  xtc_sram_port #(
    .ADDR_BITS (8),
    .DATA_BITS (64)
  ) u_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .cg_test_en    (cg_test_en),
    .req           (req),
    .we            (we),
    .addr          (addr),
    .wdata         (wdata),
    .rdata         (rdata),
    .bist          (bist),
    .bist_fail     (bist_fail),
    .mem_men       (mem_men),
    .mem_wen       (mem_wen),
    .mem_ren       (mem_ren),
    .mem_addr      (mem_addr),
    .mem_din       (mem_din),
    .mem_bist_en   (mem_bist_en),
    .mem_bist_men  (mem_bist_men),
    .mem_bist_wen  (mem_bist_wen),
    .mem_bist_ren  (mem_bist_ren),
    .mem_bist_addr (mem_bist_addr),
    .mem_bist_din  (mem_bist_din),
    .mem_dout      (mem_dout)
  );

  // full-word writes only, so both bit masks are tied high
  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (mem_men),
    .A_WEN       (mem_wen),
    .A_REN       (mem_ren),
    .A_ADDR      (mem_addr),
    .A_DIN       (mem_din),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (mem_bist_en),
    .A_BIST_MEN  (mem_bist_men),
    .A_BIST_WEN  (mem_bist_wen),
    .A_BIST_REN  (mem_bist_ren),
    .A_BIST_ADDR (mem_bist_addr),
    .A_BIST_DIN  (mem_bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
