// Write-to-read crosstalk canceller for one pair of read channels.
// Writer bits and read samples enter west and north, the framer builds the
// overlap-save frames, the transform engine and the bin processor run the
// block-LMS loop under the sequencer, and the subtractor sends corrected
// samples south. The register ring sits on its own clock in the east.
module xtc #(
  parameter int BUTTERFLIES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         wr_valid,
  input  logic [3:0]   wr_bits,
  output logic         wr_ready,

  input  logic         rd_valid,
  input  logic [7:0]   rd_sample0,
  input  logic [7:0]   rd_sample1,
  output logic         rd_ready,

  input  logic [127:0] pt_in,
  output logic [127:0] pt_out,

  output logic         cs_valid,
  output logic [9:0]   cs_sample0,
  output logic [9:0]   cs_sample1,
  input  logic         cs_ready,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                 core_rst_n;
  logic                 ring_clock;
  logic                 ring_reset_n;
  logic                 cg_test_en;

  xtc_pkg::tx_t         grp_x;
  xtc_pkg::tx_t         grp_y;
  logic                 grp_start;
  logic                 grp_idle;
  logic                 grp_done;

  xtc_pkg::aux_req_t    aux_req [3];
  logic                 aux_gnt [3];
  logic                 aux_rvalid [3];
  logic [63:0]          aux_rdata;

  logic                 bp_start;
  xtc_pkg::bp_op_e      bp_op;
  logic                 bp_par;
  logic [5:0]           bp_pairs;
  logic                 bp_idle;
  logic                 bp_done;
  xtc_pkg::settings_t   settings;

  logic                 accept;
  logic                 align;
  logic                 settled;
  logic                 discard;
  logic                 restart;
  logic                 blk_ready;
  logic                 frame_start;
  logic                 frame_done;

  logic                 dl_req;
  logic [7:0]           dl_addr;
  logic [31:0]          dl_wdata;
  logic                 dl_gnt;

  logic                 sub_start;
  logic [2:0]           sub_block;
  logic                 sub_idle;
  logic                 sub_done;

  logic                 set_valid;
  xtc_pkg::settings_t   set_data;
  logic                 set_request;
  xtc_pkg::status_t     status;

  logic                 mbist_start;
  logic                 mbist_done;
  logic                 mbist_running;
  logic [12:0]          mbist_fail;
  logic [12:0]          mbist_fail_map;
  xtc_pkg::bist_t       bist_64;
  xtc_pkg::bist_t       bist_256;
  logic [7:0]           bist_fail_tb;
  logic [3:0]           bist_fail_bp;
  logic                 bist_fail_dl;

  // clocks, resets, test
  assign cg_test_en = test_mode | scan_en;

  xtc_reset_sync u_core_reset (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_rst_n)
  );

  xtc_clock_mux u_ring_clock_mux (
    .clk_a   (ring_clk),
    .clk_b   (clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  xtc_reset_sync u_ring_reset (
    .clk         (ring_clock),
    .raw_reset_n (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n     (ring_reset_n)
  );

  // chains are stitched after placement
  assign scan_out = 8'h00;

  // pass-through bus
  xtc_passthrough u_pt (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // data path
  xtc_framer u_framer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cg_test_en  (cg_test_en),
    .wr_valid    (wr_valid),
    .wr_bits     (wr_bits),
    .wr_ready    (wr_ready),
    .rd_valid    (rd_valid),
    .rd_sample0  (rd_sample0),
    .rd_sample1  (rd_sample1),
    .rd_ready    (rd_ready),
    .accept      (accept),
    .align       (align),
    .settled     (settled),
    .discard     (discard),
    .restart     (restart),
    .blk_ready   (blk_ready),
    .frame_start (frame_start),
    .frame_done  (frame_done),
    .aux_req     (aux_req[0]),
    .aux_gnt     (aux_gnt[0]),
    .dl_req      (dl_req),
    .dl_addr     (dl_addr),
    .dl_wdata    (dl_wdata),
    .dl_gnt      (dl_gnt)
  );

  xtc_fft_engine #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_engine (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cg_test_en (cg_test_en),
    .grp_start  (grp_start),
    .grp_x      (grp_x),
    .grp_y      (grp_y),
    .grp_idle   (grp_idle),
    .grp_done   (grp_done),
    .aux_req    (aux_req),
    .aux_gnt    (aux_gnt),
    .aux_rvalid (aux_rvalid),
    .aux_rdata  (aux_rdata),
    .bist       (bist_64),
    .bist_fail  (bist_fail_tb)
  );

  xtc_bin_processor u_binproc (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cg_test_en (cg_test_en),
    .cmd_start  (bp_start),
    .cmd_op     (bp_op),
    .cmd_par    (bp_par),
    .cmd_pairs  (bp_pairs),
    .cmd_idle   (bp_idle),
    .cmd_done   (bp_done),
    .settings   (settings),
    .aux_req    (aux_req[1]),
    .aux_gnt    (aux_gnt[1]),
    .aux_rvalid (aux_rvalid[1]),
    .aux_rdata  (aux_rdata),
    .bist       (bist_256),
    .bist_fail  (bist_fail_bp)
  );

  xtc_subtractor u_subtractor (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cg_test_en (cg_test_en),
    .cmd_start  (sub_start),
    .cmd_block  (sub_block),
    .cmd_idle   (sub_idle),
    .cmd_done   (sub_done),
    .cs_valid   (cs_valid),
    .cs_sample0 (cs_sample0),
    .cs_sample1 (cs_sample1),
    .cs_ready   (cs_ready),
    .aux_req    (aux_req[2]),
    .aux_gnt    (aux_gnt[2]),
    .aux_rvalid (aux_rvalid[2]),
    .aux_rdata  (aux_rdata),
    .dl_req     (dl_req),
    .dl_addr    (dl_addr),
    .dl_wdata   (dl_wdata),
    .dl_gnt     (dl_gnt),
    .out_flush  (1'b0),
    .bist       (bist_256),
    .bist_fail  (bist_fail_dl)
  );

  // control
  xtc_sequencer u_sequencer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cg_test_en  (cg_test_en),
    .grp_start   (grp_start),
    .grp_x       (grp_x),
    .grp_y       (grp_y),
    .grp_idle    (grp_idle),
    .grp_done    (grp_done),
    .bp_start    (bp_start),
    .bp_op       (bp_op),
    .bp_par      (bp_par),
    .bp_pairs    (bp_pairs),
    .bp_idle     (bp_idle),
    .bp_done     (bp_done),
    .settings    (settings),
    .accept      (accept),
    .align       (align),
    .settled     (settled),
    .discard     (discard),
    .restart     (restart),
    .blk_ready   (blk_ready),
    .frame_start (frame_start),
    .frame_done  (frame_done),
    .sub_start   (sub_start),
    .sub_block   (sub_block),
    .sub_idle    (sub_idle),
    .sub_done    (sub_done),
    .set_valid   (set_valid),
    .set_data    (set_data),
    .set_request (set_request),
    .status      (status),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail_map)
  );

  // register ring
  xtc_ring u_ring (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cg_test_en     (cg_test_en),
    .set_valid      (set_valid),
    .set_data       (set_data),
    .set_request    (set_request),
    .status         (status)
  );

  // memory BIST
  assign mbist_fail = {bist_fail_dl, bist_fail_bp, bist_fail_tb};

  xtc_mbist u_mbist (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .start    (mbist_start),
    .done     (mbist_done),
    .running  (mbist_running),
    .bist_256 (bist_256),
    .bist_64  (bist_64),
    .fail     (mbist_fail),
    .fail_map (mbist_fail_map)
  );

endmodule
