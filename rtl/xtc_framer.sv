// The framer takes one sample time whenever both the writer port and the read
// port hold an item. We write its read sample to the delay line and shift its
// writer bits into one of three 32-sample history segments, so one complete
// block can wait to be framed while the next one fills. A frame sends the
// older and the newer segment as the 64 points of A1 and A2, and rotates each
// segment back to its starting order on the way.
module xtc_framer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cg_test_en,

  input  logic                 wr_valid,
  input  logic [3:0]           wr_bits,
  output logic                 wr_ready,
  input  logic                 rd_valid,
  input  logic [7:0]           rd_sample0,
  input  logic [7:0]           rd_sample1,
  output logic                 rd_ready,

  input  logic                 accept,
  input  logic                 align,
  output logic                 settled,
  input  logic                 discard,
  input  logic                 restart,
  output logic                 blk_ready,
  input  logic                 frame_start,
  output logic                 frame_done,

  output xtc_pkg::aux_req_t    aux_req,
  input  logic                 aux_gnt,

  output logic                 dl_req,
  output logic [7:0]           dl_addr,
  output logic [31:0]          dl_wdata,
  input  logic                 dl_gnt
);

  logic        wr_allow;
  logic        rd_allow;
  logic        wr_out_valid;
  logic        rd_out_valid;
  logic [3:0]  wr_out;
  logic [15:0] rd_out;
  logic [1:0]  wr_held;
  logic [1:0]  rd_held;
  logic        take;

  logic [7:0]  sample_count;
  logic [1:0]  fill_segment;
  logic [1:0]  frame_segment;
  logic [1:0]  old_segment;
  logic [1:0]  pending;
  logic [2:0]  zero_segment;
  logic        block_complete;

  logic        frame_active;
  logic        frame_kick;
  logic [2:0]  framing;
  logic [4:0]  word;
  logic        second;
  logic        request_granted;
  logic        load_first;
  logic        load_second;
  logic        finish;
  logic [4:0]  next_word;
  logic [1:0]  read_segment;
  logic [3:0]  oldest;
  logic [3:0]  next_oldest;
  logic [3:0]  first_bits;
  logic [3:0]  second_bits;
  logic [3:0]  held_bits;
  logic        request_valid;
  logic [2:0]  request_bank;
  logic [5:0]  request_addr;
  logic [3:0]  request_bits;
  logic        request_clk;

  logic [3:0]  history [3][32];

  // input ports
  // During alignment only the port that is behind may take more, and only as
  // many items as keep it at or below the other port, counting the item that
  // its current ready may still bring in.
  assign wr_allow = accept | (align & (({1'b0, wr_held} + {2'b00, wr_ready}) < {1'b0, rd_held}));
  assign rd_allow = accept | (align & (({1'b0, rd_held} + {2'b00, rd_ready}) < {1'b0, wr_held}));

  xtc_skid_buffer #(
    .WIDTH (4)
  ) u_wr_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .in_valid   (wr_valid),
    .in_data    (wr_bits),
    .in_ready   (wr_ready),
    .allow      (wr_allow),
    .flush      (discard),
    .out_valid  (wr_out_valid),
    .out_data   (wr_out),
    .out_take   (take),
    .held       (wr_held)
  );

  xtc_skid_buffer #(
    .WIDTH (16)
  ) u_rd_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .in_valid   (rd_valid),
    .in_data    ({rd_sample1, rd_sample0}),
    .in_ready   (rd_ready),
    .allow      (rd_allow),
    .flush      (discard),
    .out_valid  (rd_out_valid),
    .out_data   (rd_out),
    .out_take   (take),
    .held       (rd_held)
  );

  // Settled once the counts are equal and every held item has become a
  // sample time, so a block that the alignment completes is framed too.
  assign settled = align
                 & ~wr_ready
                 & ~rd_ready
                 & (wr_held == 2'd0)
                 & (rd_held == 2'd0)
                 & (pending == 2'd0);

  // sample times
  // A third complete block would need the segment that the oldest waiting
  // frame still reads, so we stop taking samples at two.
  assign dl_req   = wr_out_valid & rd_out_valid & (pending != 2'd2) & ~discard;
  assign dl_addr  = sample_count;
  assign dl_wdata = {16'h0000, rd_out};
  assign take     = dl_req & dl_gnt;

  assign block_complete = take & (sample_count[4:0] == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      fill_segment <= 2'd0;
      zero_segment <= 3'b100;
    end else if (restart) begin
      sample_count <= '0;
      fill_segment <= 2'd0;
      zero_segment <= 3'b100;
    end else if (discard) begin
      sample_count[4:0] <= '0;
    end else if (take) begin
      sample_count <= sample_count + 8'd1;
      if (block_complete) begin
        fill_segment               <= (fill_segment == 2'd2) ? 2'd0 : fill_segment + 2'd1;
        zero_segment[fill_segment] <= 1'b0;
      end
    end
  end

  // complete blocks not yet framed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (restart) begin
      pending <= '0;
    end else if (block_complete && !finish) begin
      pending <= pending + 2'd1;
    end else if (finish && !block_complete) begin
      pending <= pending - 2'd1;
    end
  end

  assign blk_ready = (pending != 2'd0) & ~frame_active;

  // frame sequence
  // Each word goes out as A1 then A2. Loading an A1 request takes the two
  // oldest entries of the segment and rotates it by two, so after 16 words
  // the segment is back in its original order.
  assign old_segment     = (frame_segment == 2'd0) ? 2'd2 : frame_segment - 2'd1;
  assign request_granted = request_valid & aux_gnt;
  assign load_first      = frame_kick | (request_granted & second & (word != 5'd31));
  assign load_second     = request_granted & ~second;
  assign finish          = request_granted & second & (word == 5'd31);
  assign next_word       = frame_kick ? 5'd0 : word + 5'd1;
  assign read_segment    = next_word[4] ? frame_segment : old_segment;

  always_comb begin
    oldest      = history[0][0];
    next_oldest = history[0][1];
    if (read_segment == 2'd1) begin
      oldest      = history[1][0];
      next_oldest = history[1][1];
    end else if (read_segment == 2'd2) begin
      oldest      = history[2][0];
      next_oldest = history[2][1];
    end
    if (zero_segment[read_segment]) begin
      oldest      = 4'b0000;
      next_oldest = 4'b0000;
    end
  end

  assign first_bits  = {next_oldest[1], next_oldest[0], oldest[1], oldest[0]};
  assign second_bits = {next_oldest[3], next_oldest[2], oldest[3], oldest[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active  <= 1'b0;
      frame_segment <= 2'd0;
      word          <= '0;
      second        <= 1'b0;
      request_valid <= 1'b0;
      frame_done    <= 1'b0;
      frame_kick    <= 1'b0;
      framing       <= '0;
    end else begin
      frame_done <= finish;
      frame_kick <= frame_start & ~restart;
      if (restart) begin
        frame_active  <= 1'b0;
        frame_segment <= 2'd0;
        request_valid <= 1'b0;
        framing       <= '0;
      end else if (frame_start) begin
        frame_active           <= 1'b1;
        framing[old_segment]   <= 1'b1;
        framing[frame_segment] <= 1'b1;
      end else if (load_first) begin
        word          <= next_word;
        second        <= 1'b0;
        request_valid <= 1'b1;
      end else if (load_second) begin
        second <= 1'b1;
      end else if (finish) begin
        frame_active  <= 1'b0;
        framing       <= '0;
        frame_segment <= (frame_segment == 2'd2) ? 2'd0 : frame_segment + 2'd1;
        request_valid <= 1'b0;
      end
    end
  end

  // request register
  xtc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load_first | load_second),
    .test_enable (cg_test_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (load_first) begin
      request_bank <= xtc_pkg::bank_of(2'd0, next_word);
      request_addr <= xtc_pkg::addr_of(2'd0, next_word);
      request_bits <= first_bits;
      held_bits    <= second_bits;
    end else begin
      request_bank <= xtc_pkg::bank_of(2'd2, word);
      request_bits <= held_bits;
    end
  end

  // A bit of 1 is +16384 (16'h4000) and a bit of 0 is -16384 (16'hC000).
  assign aux_req.valid = request_valid;
  assign aux_req.write = 1'b1;
  assign aux_req.bank  = request_bank;
  assign aux_req.addr  = request_addr;
  assign aux_req.wdata = {~request_bits[3], 15'h4000,
                          ~request_bits[2], 15'h4000,
                          ~request_bits[1], 15'h4000,
                          ~request_bits[0], 15'h4000};

  // writer history
  for (genvar s = 0; s < 3; s++) begin : g_segment
    logic       shift;
    logic       rotate;
    logic       segment_clk;
    logic [3:0] cells [32];

    assign shift  = take & (fill_segment == s);
    assign rotate = load_first & (read_segment == s);

    xtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift | rotate),
      .test_enable (cg_test_en),
      .gated_clk   (segment_clk)
    );

    // The 128 data selects come from a register, because a decoded select
    // would drive them late through the fanout tree.
    always_ff @(posedge segment_clk) begin
      for (int i = 0; i < 32; i++) begin
        if (framing[s]) begin
          cells[i] <= cells[(i + 2) % 32];
        end else if (i == 31) begin
          cells[i] <= wr_out;
        end else begin
          cells[i] <= cells[i + 1];
        end
      end
    end

    assign history[s] = cells;
  end

endmodule
