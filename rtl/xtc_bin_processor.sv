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
  logic         store_even;
  logic         replica;
  logic         split;
  logic [1:0]   lane_store_busy;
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

  logic         sa_read;
  logic [7:0]   sa_read_addr;
  logic         sa_write;
  logic         sa_req;
  logic         sa_we;
  logic [7:0]   sa_addr;
  logic [63:0]  sa_rdata;
  logic         se_read;
  logic [7:0]   se_read_addr;
  logic         se_write;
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
      .sa_rdata      (lane ? sa_rdata : se_rdata),
      .se_rdata      (lane ? se_rdata : sa_rdata),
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

  // token grant
  assign update   = (op == BP_UPDATE12) || (op == BP_UPDATE3);
  assign replica  = (op == BP_REPLICA);
  assign split    = update | replica;
  assign store_even = ~store_addr[0];

  // Words of even bins live in one store and those of odd bins in the other,
  // so that in a replica or an update each lane reads its own store and waits
  // only for the front end's writes of its own bins. Aggressor words of even
  // bins go to the error store and those of odd bins to the aggressor store.
  // The gradient stores the error words the other way round, and each of its
  // tokens reads both stores. Gains are staged at the address of their bin
  // with bit 6 set. Only the aggressor words stay live from a replica to the
  // next gradient, and their bin parity differs from that of the error words
  // and gains in the same store, so no command overwrites them.
  always_comb begin
    if (split) begin
      lane_store_busy[0] = store_write & store_even;
      lane_store_busy[1] = store_write & ~store_even;
    end else begin
      lane_store_busy[0] = store_write;
      lane_store_busy[1] = store_write;
    end
  end

  assign token_ready = token_request & ~lane_store_busy;

  always_comb begin
    token_grant = 2'b00;
    if (split) begin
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
    end else if (token_grant != 2'b00) begin
      token_last <= token_grant[0];
    end
  end

  // spectrum stores
  always_comb begin
    case (op)
      BP_REPLICA: begin
        sa_read      = token_grant[1];
        sa_read_addr = token_sa_addr[1];
        se_read      = token_grant[0];
        se_read_addr = token_sa_addr[0];
      end
      BP_GRADIENT: begin
        sa_read      = token_grant != 2'b00;
        sa_read_addr = token_grant[0] ? token_se_addr[0] : token_sa_addr[1];
        se_read      = token_grant != 2'b00;
        se_read_addr = token_grant[0] ? token_sa_addr[0] : token_se_addr[1];
      end
      default: begin
        sa_read      = token_grant[0];
        sa_read_addr = token_se_addr[0];
        se_read      = token_grant[1];
        se_read_addr = token_se_addr[1];
      end
    endcase
  end

  assign sa_write = store_write & (replica ? ~store_even : store_even);
  assign se_write = store_write & (replica ? store_even : ~store_even);
  assign sa_req   = sa_write | sa_read;
  assign sa_we    = sa_write;
  assign sa_addr  = sa_write ? store_addr : sa_read_addr;
  assign se_req   = se_write | se_read;
  assign se_we    = se_write;
  assign se_addr  = se_write ? store_addr : se_read_addr;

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
