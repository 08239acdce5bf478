// Bin processor: separation of packed spectra, replica sum, gradients and the
// weight update, in two lanes (even bins on WB0, odd bins on WB1). The front
// end streams transform outputs in over the aux port and leaves separated bins
// in SA or SE. The lanes read them back a slot at a time, and the writer
// returns the packed R and C inputs over the same aux port.
module xtc_bin_processor (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cg_test_en,
  input  logic               cmd_start,
  input  xtc_pkg::bp_op_e    cmd_op,
  input  logic               cmd_par,
  input  logic [5:0]         cmd_pairs,
  output logic               cmd_idle,
  output logic               cmd_done,
  input  xtc_pkg::settings_t settings,
  output xtc_pkg::aux_req_t  aux_req,
  input  logic               aux_gnt,
  input  logic               aux_rvalid,
  input  logic [63:0]        aux_rdata,
  input  xtc_pkg::bist_t     bist,
  output logic [3:0]         bist_fail
);

  import xtc_pkg::*;

  logic         running;
  logic         started;
  logic         units_busy;
  bp_op_e       op;

  logic         frontend_busy;
  logic         read_valid;
  logic [2:0]   read_bank;
  logic [5:0]   read_addr;
  logic         read_take;
  logic         store_write;
  logic         store_error;
  logic [7:0]   store_addr;
  logic [63:0]  store_wdata;
  logic [6:0]   progress;

  logic [1:0]   lane_busy;
  logic [1:0]   token_request;
  logic [7:0]   token_sa_addr [2];
  logic [7:0]   token_se_addr [2];
  logic [1:0]   token_ready;
  logic [1:0]   token_grant;
  logic         token_last;
  logic         update;
  logic         block_par;
  logic         stage_half;
  logic         store_even;
  logic         store_busy_sa;
  logic         store_busy_se;
  logic [63:0]  even_se_rdata;
  logic         token_sa;
  logic         token_se;
  logic [7:0]   grant_sa_addr;
  logic [7:0]   grant_se_addr;
  logic [1:0]   wb_req;
  logic [1:0]   wb_we;
  logic [7:0]   wb_addr  [2];
  logic [63:0]  wb_wdata [2];
  logic [63:0]  wb_rdata [2];
  logic [1:0]   result_valid;
  logic [111:0] result [2];
  logic [1:0]   result_take;

  logic         writer_busy;
  logic         write_valid;
  logic [2:0]   write_bank;
  logic [5:0]   write_addr;
  logic [63:0]  write_data;
  logic         write_take;

  logic         sa_req;
  logic         sa_we;
  logic [7:0]   sa_addr;
  logic [63:0]  sa_rdata;
  logic         se_req;
  logic         se_we;
  logic [7:0]   se_addr;
  logic [63:0]  se_rdata;

  logic         aux_load;
  logic         aux_valid;
  logic         aux_write;
  logic [2:0]   aux_bank;
  logic [5:0]   aux_addr;
  logic [63:0]  aux_wdata;
  logic         aux_clk;

  // command
  assign units_busy = frontend_busy | (|lane_busy) | writer_busy | aux_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      started  <= 1'b0;
      cmd_done <= 1'b0;
      op       <= BP_REPLICA;
    end else begin
      started  <= cmd_start & ~running;
      cmd_done <= running & ~started & ~units_busy;
      if (cmd_start && !running) begin
        running <= 1'b1;
        op      <= cmd_op;
      end else if (!started && !units_busy) begin
        running <= 1'b0;
      end
    end
  end

  assign cmd_idle = ~running;

  // front end
  xtc_bin_frontend u_frontend (
    .clk         (clk),
    .rst_n       (rst_n),
    .cg_test_en  (cg_test_en),
    .start       (cmd_start & ~running),
    .op          (cmd_op),
    .par         (cmd_par),
    .busy        (frontend_busy),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .read_take   (read_take),
    .aux_rvalid  (aux_rvalid),
    .aux_rdata   (aux_rdata),
    .store_write (store_write),
    .store_error (store_error),
    .store_addr  (store_addr),
    .store_wdata (store_wdata),
    .progress    (progress)
  );

  // lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    xtc_bin_lane #(
      .LANE (1'(lane))
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .cg_test_en    (cg_test_en),
      .start         (cmd_start & ~running),
      .op            (cmd_op),
      .par           (cmd_par),
      .pairs         (cmd_pairs),
      .settings      (settings),
      .busy          (lane_busy[lane]),
      .progress      (progress),
      .token_request (token_request[lane]),
      .token_sa_addr (token_sa_addr[lane]),
      .token_se_addr (token_se_addr[lane]),
      .token_grant   (token_grant[lane]),
      .sa_rdata      (sa_rdata),
      .se_rdata      (lane ? se_rdata : even_se_rdata),
      .wb_req        (wb_req[lane]),
      .wb_we         (wb_we[lane]),
      .wb_addr       (wb_addr[lane]),
      .wb_wdata      (wb_wdata[lane]),
      .wb_rdata      (wb_rdata[lane]),
      .result_valid  (result_valid[lane]),
      .result        (result[lane]),
      .result_take   (result_take[lane])
    );
  end

  // token grant, one store read per cycle, front end writes first
  assign token_sa = (op == BP_REPLICA) || (op == BP_GRADIENT);
  assign token_se = (op != BP_REPLICA);
  assign update   = (op == BP_UPDATE12) || (op == BP_UPDATE3);

  // An update stages the gains of even bins in the aggressor store and those
  // of odd bins in the error store, so each lane reads its own store and
  // waits only for the front end's writes of its own bins. The aggressor
  // half used must hold no live spectra, which follows from the command
  // order: update12 comes after the next block's replica, so only half par is
  // free, and update3 comes between gradient and replica, so both are.
  assign stage_half    = (op == BP_UPDATE12) ? block_par : ~block_par;
  assign store_even    = ~store_addr[0];
  assign store_busy_sa = store_write & (update ? store_even : (~store_error & token_sa));
  assign store_busy_se = store_write & (update ? ~store_even : (store_error & token_se));

  assign token_ready[0] = token_request[0] & ~(update ? store_busy_sa : (store_busy_sa | store_busy_se));
  assign token_ready[1] = token_request[1] & ~(update ? store_busy_se : (store_busy_sa | store_busy_se));

  always_comb begin
    token_grant = 2'b00;
    if (update) begin
      token_grant = token_ready;
    end else if (token_ready[0] && (!token_ready[1] || !token_last)) begin
      token_grant = 2'b01;
    end else if (token_ready[1]) begin
      token_grant = 2'b10;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_last <= 1'b0;
      block_par  <= 1'b0;
    end else begin
      if (token_grant != 2'b00) begin
        token_last <= token_grant[0];
      end
      if (cmd_start && !running) begin
        block_par <= cmd_par;
      end
    end
  end

  assign grant_sa_addr = token_grant[1] ? token_sa_addr[1] : token_sa_addr[0];
  assign grant_se_addr = token_grant[1] ? token_se_addr[1] : token_se_addr[0];

  // spectrum stores
  always_comb begin
    sa_req  = 1'b0;
    sa_we   = 1'b0;
    sa_addr = grant_sa_addr;
    se_req  = 1'b0;
    se_we   = 1'b0;
    se_addr = grant_se_addr;
    if (update) begin
      sa_addr = {stage_half, token_se_addr[0][7], token_se_addr[0][5:0]};
      se_addr = token_se_addr[1];
      if (store_write && store_even) begin
        sa_req  = 1'b1;
        sa_we   = 1'b1;
        sa_addr = {stage_half, store_addr[7], store_addr[5:0]};
      end else begin
        sa_req = token_grant[0];
      end
      if (store_write && !store_even) begin
        se_req  = 1'b1;
        se_we   = 1'b1;
        se_addr = store_addr;
      end else begin
        se_req = token_grant[1];
      end
    end else begin
      if (store_write && !store_error) begin
        sa_req  = 1'b1;
        sa_we   = 1'b1;
        sa_addr = store_addr;
      end else if ((token_grant != 2'b00) && token_sa) begin
        sa_req = 1'b1;
      end
      if (store_write && store_error) begin
        se_req  = 1'b1;
        se_we   = 1'b1;
        se_addr = store_addr;
      end else if ((token_grant != 2'b00) && token_se) begin
        se_req = 1'b1;
      end
    end
  end

  assign even_se_rdata = update ? sa_rdata : se_rdata;

  xtc_sram_256x64 u_sa (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .req        (sa_req),
    .we         (sa_we),
    .addr       (sa_addr),
    .wdata      (store_wdata),
    .rdata      (sa_rdata),
    .bist       (bist),
    .bist_fail  (bist_fail[2])
  );

  xtc_sram_256x64 u_se (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .req        (se_req),
    .we         (se_we),
    .addr       (se_addr),
    .wdata      (store_wdata),
    .rdata      (se_rdata),
    .bist       (bist),
    .bist_fail  (bist_fail[3])
  );

  // weight banks
  xtc_sram_256x64 u_wb0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .req        (wb_req[0]),
    .we         (wb_we[0]),
    .addr       (wb_addr[0]),
    .wdata      (wb_wdata[0]),
    .rdata      (wb_rdata[0]),
    .bist       (bist),
    .bist_fail  (bist_fail[0])
  );

  xtc_sram_256x64 u_wb1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .req        (wb_req[1]),
    .we         (wb_we[1]),
    .addr       (wb_addr[1]),
    .wdata      (wb_wdata[1]),
    .rdata      (wb_rdata[1]),
    .bist       (bist),
    .bist_fail  (bist_fail[1])
  );

  // writer
  xtc_bin_writer u_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .cg_test_en  (cg_test_en),
    .start       (cmd_start & ~running),
    .op          (cmd_op),
    .par         (cmd_par),
    .busy        (writer_busy),
    .even_valid  (result_valid[0]),
    .even_result (result[0]),
    .even_take   (result_take[0]),
    .odd_valid   (result_valid[1]),
    .odd_result  (result[1]),
    .odd_take    (result_take[1]),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .write_take  (write_take)
  );

  // aux port, writes ahead of reads so that results drain
  assign aux_load   = ~aux_valid | aux_gnt;
  assign write_take = aux_load & write_valid;
  assign read_take  = aux_load & ~write_valid & read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aux_valid <= 1'b0;
    end else if (aux_load) begin
      aux_valid <= write_valid | read_valid;
    end
  end

  xtc_clock_gate u_aux_gate (
    .clk         (clk),
    .enable      (aux_load & (write_valid | read_valid)),
    .test_enable (cg_test_en),
    .gated_clk   (aux_clk)
  );

  always_ff @(posedge aux_clk) begin
    aux_write <= write_valid;
    aux_bank  <= write_valid ? write_bank : read_bank;
    aux_addr  <= write_valid ? write_addr : read_addr;
    aux_wdata <= write_data;
  end

  assign aux_req = '{valid: aux_valid, write: aux_write, bank: aux_bank, addr: aux_addr, wdata: aux_wdata};

endmodule
