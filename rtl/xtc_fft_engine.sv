// Shared 64-point FFT/IFFT over the eight working banks TB0..TB7.
// Each stage reads a word and its partner from one bank pair per cycle and writes both
// result words to the other pair; the control interleaves the two transforms of a group
// stage by stage so that the butterfly pipeline drains behind the other transform.
// Banks that the butterflies leave free in a cycle serve the auxiliary clients.
module xtc_fft_engine #(
  parameter int BUTTERFLIES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cg_test_en,

  input  logic              grp_start,
  input  xtc_pkg::tx_t      grp_x,
  input  xtc_pkg::tx_t      grp_y,
  output logic              grp_idle,
  output logic              grp_done,

  input  xtc_pkg::aux_req_t aux_req   [3],
  output logic              aux_gnt   [3],
  output logic              aux_rvalid[3],
  output logic [63:0]       aux_rdata,

  input  xtc_pkg::bist_t    bist,
  output logic [7:0]        bist_fail
);

  logic        issue_valid;
  logic [1:0]  issue_pair;
  logic [1:0]  issue_region;
  logic [4:0]  issue_low_word;
  logic [4:0]  issue_high_word;
  logic        select_valid;
  logic [1:0]  select_pair;
  logic        select_low_odd;
  logic        select_distance1;
  logic        select_zero_tail;
  logic        select_inverse;
  logic [4:0]  select_twiddle0;
  logic [4:0]  select_twiddle1;
  logic        product_en;
  logic        sum_en;
  logic        operand_second;
  logic        result_first_en;
  logic        result_second_en;
  logic        write_valid;
  logic [1:0]  write_pair;
  logic [1:0]  write_region;
  logic [4:0]  write_low_word;
  logic [4:0]  write_high_word;
  logic        write_distance1;

  logic [31:0] set0_a;
  logic [31:0] set0_b;
  logic [16:0] set0_b_sum;
  logic [49:0] set0_twiddle;
  logic [31:0] set1_a;
  logic [31:0] set1_b;
  logic [16:0] set1_b_sum;
  logic [49:0] set1_twiddle;
  logic [31:0] first_sum;
  logic [31:0] first_difference;
  logic [31:0] second_sum;
  logic [31:0] second_difference;

  logic [63:0] result_low;
  logic [63:0] result_high;

  logic        aux_read_valid;
  logic [2:0]  aux_read_bank;
  logic [5:0]  aux_read_addr;
  logic        aux_write0_valid;
  logic [2:0]  aux_write0_bank;
  logic [5:0]  aux_write0_addr;
  logic [63:0] aux_write0_wdata;
  logic        aux_write1_valid;
  logic [2:0]  aux_write1_bank;
  logic [5:0]  aux_write1_addr;
  logic [63:0] aux_write1_wdata;

  logic [7:0]  busy_next;
  logic        aux_hold;
  logic        bank_req   [8];
  logic        bank_we    [8];
  logic [5:0]  bank_addr  [8];
  logic [63:0] bank_wdata [8];
  logic [63:0] bank_rdata [8];

  xtc_engine_control #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .grp_start        (grp_start),
    .grp_x            (grp_x),
    .grp_y            (grp_y),
    .grp_idle         (grp_idle),
    .grp_done         (grp_done),
    .busy_next        (busy_next),
    .aux_hold         (aux_hold),
    .issue_valid      (issue_valid),
    .issue_pair       (issue_pair),
    .issue_region     (issue_region),
    .issue_low_word   (issue_low_word),
    .issue_high_word  (issue_high_word),
    .select_valid     (select_valid),
    .select_pair      (select_pair),
    .select_low_odd   (select_low_odd),
    .select_distance1 (select_distance1),
    .select_zero_tail (select_zero_tail),
    .select_inverse   (select_inverse),
    .select_twiddle0  (select_twiddle0),
    .select_twiddle1  (select_twiddle1),
    .product_en       (product_en),
    .sum_en           (sum_en),
    .operand_second   (operand_second),
    .result_first_en  (result_first_en),
    .result_second_en (result_second_en),
    .write_valid      (write_valid),
    .write_pair       (write_pair),
    .write_region     (write_region),
    .write_low_word   (write_low_word),
    .write_high_word  (write_high_word),
    .write_distance1  (write_distance1)
  );

  xtc_read_crossbar u_crossbar (
    .clk              (clk),
    .cg_test_en       (cg_test_en),
    .bank_rdata       (bank_rdata),
    .select_valid     (select_valid),
    .select_pair      (select_pair),
    .select_low_odd   (select_low_odd),
    .select_distance1 (select_distance1),
    .select_zero_tail (select_zero_tail),
    .select_inverse   (select_inverse),
    .select_twiddle0  (select_twiddle0),
    .select_twiddle1  (select_twiddle1),
    .set0_a           (set0_a),
    .set0_b           (set0_b),
    .set0_b_sum       (set0_b_sum),
    .set0_twiddle     (set0_twiddle),
    .set1_a           (set1_a),
    .set1_b           (set1_b),
    .set1_b_sum       (set1_b_sum),
    .set1_twiddle     (set1_twiddle)
  );

  // butterflies
  if (BUTTERFLIES == 2) begin : g_two_units
    xtc_butterfly u_butterfly0 (
      .clk        (clk),
      .cg_test_en (cg_test_en),
      .product_en (product_en),
      .sum_en     (sum_en),
      .a          (set0_a),
      .b          (set0_b),
      .b_sum      (set0_b_sum),
      .twiddle    (set0_twiddle),
      .sum        (first_sum),
      .difference (first_difference)
    );

    xtc_butterfly u_butterfly1 (
      .clk        (clk),
      .cg_test_en (cg_test_en),
      .product_en (product_en),
      .sum_en     (sum_en),
      .a          (set1_a),
      .b          (set1_b),
      .b_sum      (set1_b_sum),
      .twiddle    (set1_twiddle),
      .sum        (second_sum),
      .difference (second_difference)
    );
  end else begin : g_one_unit
    xtc_butterfly u_butterfly0 (
      .clk        (clk),
      .cg_test_en (cg_test_en),
      .product_en (product_en),
      .sum_en     (sum_en),
      .a          (operand_second ? set1_a : set0_a),
      .b          (operand_second ? set1_b : set0_b),
      .b_sum      (operand_second ? set1_b_sum : set0_b_sum),
      .twiddle    (operand_second ? set1_twiddle : set0_twiddle),
      .sum        (first_sum),
      .difference (first_difference)
    );

    assign second_sum        = first_sum;
    assign second_difference = first_difference;
  end

  // butterfly results
  logic [1:0]  result_clk;
  logic [31:0] first_sum_q;
  logic [31:0] first_difference_q;
  logic [31:0] second_sum_q;
  logic [31:0] second_difference_q;

  if (BUTTERFLIES == 2) begin : g_result_gate_shared
    logic shared_clk;

    xtc_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_first_en),
      .test_enable (cg_test_en),
      .gated_clk   (shared_clk)
    );

    assign result_clk = {2{shared_clk}};
  end else begin : g_result_gate_split
    xtc_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (result_first_en),
      .test_enable (cg_test_en),
      .gated_clk   (result_clk[0])
    );

    xtc_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (result_second_en),
      .test_enable (cg_test_en),
      .gated_clk   (result_clk[1])
    );
  end

  always_ff @(posedge result_clk[0]) begin
    first_sum_q        <= first_sum;
    first_difference_q <= first_difference;
  end

  always_ff @(posedge result_clk[1]) begin
    second_sum_q        <= second_sum;
    second_difference_q <= second_difference;
  end

  // result words: set 0 holds the low points, or both points of word w at distance 1
  assign result_low[31:0]   = first_sum_q;
  assign result_low[63:32]  = write_distance1 ? first_difference_q : second_sum_q;
  assign result_high[31:0]  = write_distance1 ? second_sum_q : first_difference_q;
  assign result_high[63:32] = second_difference_q;

  // auxiliary clients
  xtc_aux_arbiter u_aux (
    .clk          (clk),
    .rst_n        (rst_n),
    .cg_test_en   (cg_test_en),
    .aux_req      (aux_req),
    .aux_gnt      (aux_gnt),
    .aux_rvalid   (aux_rvalid),
    .aux_rdata    (aux_rdata),
    .grp_start    (grp_start),
    .aux_hold     (aux_hold),
    .busy_next    (busy_next),
    .bank_rdata   (bank_rdata),
    .read_valid   (aux_read_valid),
    .read_bank    (aux_read_bank),
    .read_addr    (aux_read_addr),
    .write0_valid (aux_write0_valid),
    .write0_bank  (aux_write0_bank),
    .write0_addr  (aux_write0_addr),
    .write0_wdata (aux_write0_wdata),
    .write1_valid (aux_write1_valid),
    .write1_bank  (aux_write1_bank),
    .write1_addr  (aux_write1_addr),
    .write1_wdata (aux_write1_wdata)
  );

  // bank ports, butterflies first
  for (genvar b = 0; b < 8; b++) begin : g_port
    localparam logic [1:0] PAIR = 2'(b / 2);
    localparam logic       ODD  = 1'(b % 2);

    logic butterfly_read;
    logic butterfly_write;
    logic read_low;
    logic write_low;
    logic aux_read;
    logic aux_write0;
    logic aux_write1;

    assign butterfly_read  = issue_valid & (issue_pair == PAIR);
    assign butterfly_write = write_valid & (write_pair == PAIR);
    assign read_low        = (^issue_low_word) == ODD;
    assign write_low       = (^write_low_word) == ODD;
    assign aux_read        = aux_read_valid & (aux_read_bank == 3'(b));
    assign aux_write0      = aux_write0_valid & (aux_write0_bank == 3'(b));
    assign aux_write1      = aux_write1_valid & (aux_write1_bank == 3'(b));

    assign bank_req[b] = butterfly_read | butterfly_write | aux_read | aux_write0 | aux_write1;
    assign bank_we[b]  = butterfly_write | aux_write0 | aux_write1;

    always_comb begin
      if (butterfly_read) begin
        bank_addr[b] = {issue_region, read_low ? issue_low_word[4:1] : issue_high_word[4:1]};
      end else if (butterfly_write) begin
        bank_addr[b] = {write_region, write_low ? write_low_word[4:1] : write_high_word[4:1]};
      end else if (aux_read) begin
        bank_addr[b] = aux_read_addr;
      end else if (aux_write0) begin
        bank_addr[b] = aux_write0_addr;
      end else begin
        bank_addr[b] = aux_write1_addr;
      end
    end

    always_comb begin
      if (butterfly_write) begin
        bank_wdata[b] = write_low ? result_low : result_high;
      end else if (aux_write0) begin
        bank_wdata[b] = aux_write0_wdata;
      end else begin
        bank_wdata[b] = aux_write1_wdata;
      end
    end

    // one pair is never read and written in the same cycle, and aux access only free banks
    assert property (@(posedge clk) disable iff (!rst_n) !(butterfly_read && butterfly_write));
    assert property (@(posedge clk) disable iff (!rst_n) !((butterfly_read || butterfly_write) && (aux_read || aux_write0 || aux_write1)));
  end

  // working banks
  xtc_sram_64x64 u_tb0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .req        (bank_req[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[0]),
    .rdata      (bank_rdata[0]),
    .bist       (bist),
    .bist_fail  (bist_fail[0])
  );

  xtc_sram_64x64 u_tb1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .req        (bank_req[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[1]),
    .rdata      (bank_rdata[1]),
    .bist       (bist),
    .bist_fail  (bist_fail[1])
  );

  xtc_sram_64x64 u_tb2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .req        (bank_req[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (bank_wdata[2]),
    .rdata      (bank_rdata[2]),
    .bist       (bist),
    .bist_fail  (bist_fail[2])
  );

  xtc_sram_64x64 u_tb3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .req        (bank_req[3]),
    .we         (bank_we[3]),
    .addr       (bank_addr[3]),
    .wdata      (bank_wdata[3]),
    .rdata      (bank_rdata[3]),
    .bist       (bist),
    .bist_fail  (bist_fail[3])
  );

  xtc_sram_64x64 u_tb4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .req        (bank_req[4]),
    .we         (bank_we[4]),
    .addr       (bank_addr[4]),
    .wdata      (bank_wdata[4]),
    .rdata      (bank_rdata[4]),
    .bist       (bist),
    .bist_fail  (bist_fail[4])
  );

  xtc_sram_64x64 u_tb5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .req        (bank_req[5]),
    .we         (bank_we[5]),
    .addr       (bank_addr[5]),
    .wdata      (bank_wdata[5]),
    .rdata      (bank_rdata[5]),
    .bist       (bist),
    .bist_fail  (bist_fail[5])
  );

  xtc_sram_64x64 u_tb6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .req        (bank_req[6]),
    .we         (bank_we[6]),
    .addr       (bank_addr[6]),
    .wdata      (bank_wdata[6]),
    .rdata      (bank_rdata[6]),
    .bist       (bist),
    .bist_fail  (bist_fail[6])
  );

  xtc_sram_64x64 u_tb7 (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .req        (bank_req[7]),
    .we         (bank_we[7]),
    .addr       (bank_addr[7]),
    .wdata      (bank_wdata[7]),
    .rdata      (bank_rdata[7]),
    .bist       (bist),
    .bist_fail  (bist_fail[7])
  );

endmodule
