// Pin registers, read capture and BIST compare in front of one SRAM macro.
// Every macro input comes from a register here, and the read data are captured
// straight off A_DOUT with no logic in between. A read issued in cycle t is
// visible on rdata from cycle t+3. BIST reads with check set are compared
// against expect_bit on all bits, and a mismatch sets bist_fail until clear.
module xtc_sram_port #(
  parameter int ADDR_BITS = 6,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cg_test_en,

  input  logic                 req,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] wdata,
  output logic [DATA_BITS-1:0] rdata,

  input  xtc_pkg::bist_t       bist,
  output logic                 bist_fail,

  output logic                 mem_men,
  output logic                 mem_wen,
  output logic                 mem_ren,
  output logic [ADDR_BITS-1:0] mem_addr,
  output logic [DATA_BITS-1:0] mem_din,
  output logic                 mem_bist_en,
  output logic                 mem_bist_men,
  output logic                 mem_bist_wen,
  output logic                 mem_bist_ren,
  output logic [ADDR_BITS-1:0] mem_bist_addr,
  output logic [DATA_BITS-1:0] mem_bist_din,
  input  logic [DATA_BITS-1:0] mem_dout
);

  logic                 req_q;
  logic                 we_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [DATA_BITS-1:0] wdata_q;
  logic                 bist_en_q;
  logic                 bist_men_q;
  logic                 bist_wen_q;
  logic                 bist_ren_q;
  logic [ADDR_BITS-1:0] bist_addr_q;
  logic                 bist_data_q;
  logic [1:0]           check_pipe;
  logic [1:0]           expect_pipe;
  logic                 check_now;
  logic                 expect_now;
  logic                 read_q;
  logic                 read_q2;
  logic                 write_clk;
  logic                 capture_clk;

  // functional pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      we_q  <= 1'b0;
    end else begin
      req_q <= req;
      we_q  <= we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
  end

  xtc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (req & we),
    .test_enable (cg_test_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wdata_q <= wdata;
  end

  // BIST pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q  <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      bist_en_q  <= bist.en;
      bist_men_q <= bist.men;
      bist_wen_q <= bist.wen;
      bist_ren_q <= bist.ren;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist.addr[ADDR_BITS-1:0];
    bist_data_q <= bist.data;
  end

  assign mem_men       = req_q & ~bist_en_q;
  assign mem_wen       = we_q;
  assign mem_ren       = ~we_q;
  assign mem_addr      = addr_q;
  assign mem_din       = wdata_q;
  assign mem_bist_en   = bist_en_q;
  assign mem_bist_men  = bist_men_q;
  assign mem_bist_wen  = bist_wen_q;
  assign mem_bist_ren  = bist_ren_q;
  assign mem_bist_addr = bist_addr_q;
  assign mem_bist_din  = {DATA_BITS{bist_data_q}};

  // read capture at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q  <= 1'b0;
      read_q2 <= 1'b0;
    end else begin
      read_q  <= (req & ~we) | (bist.men & bist.ren & ~bist.wen);
      read_q2 <= read_q;
    end
  end

  xtc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q2),
    .test_enable (cg_test_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= mem_dout;
  end

  // BIST compare, three cycles behind the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe  <= '0;
      expect_pipe <= '0;
      check_now   <= 1'b0;
      expect_now  <= 1'b0;
    end else begin
      check_pipe  <= {check_pipe[0], bist.check & bist.men & bist.ren};
      expect_pipe <= {expect_pipe[0], bist.expect_bit};
      check_now   <= check_pipe[1];
      expect_now  <= expect_pipe[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (check_now && (rdata != {DATA_BITS{expect_now}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
