// The subtractor turns the valid half of R(n) and the delayed read samples
// into corrected samples for the detector. For sample m of block n we read
// the high point of R word bitrev5(m) and delay-line word 32n+m, subtract the
// rounded replica and saturate to ten bits. Each result leaves through a
// two-register output stage and, two at a time, goes into E input words 16 to
// 31, while words 0 to 15 are written as zero. Reads are issued only against
// free queue entries, so a detector stall of any length simply holds the work.
module xtc_subtractor (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cg_test_en,

  input  logic                 cmd_start,
  input  logic [2:0]           cmd_block,
  output logic                 cmd_idle,
  output logic                 cmd_done,

  output logic                 cs_valid,
  output logic [9:0]           cs_sample0,
  output logic [9:0]           cs_sample1,
  input  logic                 cs_ready,

  output xtc_pkg::aux_req_t    aux_req,
  input  logic                 aux_gnt,
  input  logic                 aux_rvalid,
  input  logic [63:0]          aux_rdata,

  input  logic                 dl_req,
  input  logic [7:0]           dl_addr,
  input  logic [31:0]          dl_wdata,
  output logic                 dl_gnt,

  input  logic                 out_flush,

  input  xtc_pkg::bist_t       bist,
  output logic                 bist_fail
);

  localparam logic [1:0] PAIR_R = 2'd2;

  logic        active;
  logic [2:0]  block;
  logic [5:0]  read_count;
  logic [5:0]  delay_count;
  logic [5:0]  result_count;
  logic [4:0]  zero_count;
  logic [2:0]  read_used;
  logic [2:0]  delay_used;
  logic [2:0]  delay_pipe;

  logic        slot_free;
  logic        load_error;
  logic        load_read;
  logic        load_zero;
  logic        load_request;
  logic [4:0]  read_word;
  logic [4:0]  error_word;
  logic [4:0]  zero_word;
  logic        request_valid;
  logic        request_write;
  logic        request_error;
  logic [2:0]  request_bank;
  logic [5:0]  request_addr;
  logic        request_clk;

  logic        delay_read;
  logic [31:0] delay_rdata;

  logic [16:0] rounded0;
  logic [16:0] rounded1;
  logic [14:0] replica0;
  logic [14:0] replica1;
  logic [2:0]  replica_count;
  logic [29:0] replica_head;
  logic [2:0]  sample_count;
  logic [15:0] sample_head;
  logic        combine;

  logic [15:0] difference0;
  logic [15:0] difference1;
  logic [9:0]  corrected0;
  logic [9:0]  corrected1;

  logic        error_ready;
  logic        error_sent;
  logic [3:0]  error_pair;
  logic [19:0] even_sample;
  logic        even_clk;

  logic        pre_valid;
  logic [19:0] pre_sample;
  logic        pre_clk;
  logic        out_load;
  logic        out_clk;

  logic        finished;

  // command
  assign finished = active
                  & (result_count == 6'd32)
                  & (zero_count == 5'd16)
                  & ~pre_valid
                  & ~cs_valid
                  & ~error_ready
                  & ~error_sent
                  & ~request_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      cmd_done <= 1'b0;
      block    <= '0;
    end else begin
      cmd_done <= finished;
      if (cmd_start) begin
        active <= 1'b1;
        block  <= cmd_block;
      end else if (finished) begin
        active <= 1'b0;
      end
    end
  end

  assign cmd_idle = ~active;

  // bank requests
  // Error words go first because the next pair of results waits for them,
  // then replica reads against free queue entries, then the zero words.
  assign slot_free    = ~request_valid | aux_gnt;
  assign load_error   = slot_free & error_ready;
  assign load_read    = slot_free & ~error_ready & active & (read_count != 6'd32) & (read_used != 3'd4);
  assign load_zero    = slot_free & ~error_ready & ~load_read & active & (zero_count != 5'd16);
  assign load_request = load_error | load_read | load_zero;

  assign read_word  = {read_count[0], read_count[1], read_count[2], read_count[3], read_count[4]};
  assign error_word = {1'b1, error_pair};
  assign zero_word  = {1'b0, zero_count[3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_error <= 1'b0;
    end else if (load_request) begin
      request_valid <= 1'b1;
      request_write <= ~load_read;
      request_error <= load_error;
    end else if (aux_gnt) begin
      request_valid <= 1'b0;
    end
  end

  xtc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load_request),
    .test_enable (cg_test_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (load_error) begin
      request_bank <= xtc_pkg::bank_of(PAIR_R, error_word);
      request_addr <= xtc_pkg::addr_of(2'd3, error_word);
    end else if (load_read) begin
      request_bank <= xtc_pkg::bank_of(PAIR_R, read_word);
      request_addr <= xtc_pkg::addr_of(2'd2, read_word);
    end else begin
      request_bank <= xtc_pkg::bank_of(PAIR_R, zero_word);
      request_addr <= xtc_pkg::addr_of(2'd3, zero_word);
    end
  end

  // An error word holds samples 2j (low point) and 2j+1 (high point), each
  // point {32*cs1, 32*cs0}. The odd sample is still in pre_sample, because no
  // new result is formed until the word has been granted.
  assign aux_req.valid = request_valid;
  assign aux_req.write = request_write;
  assign aux_req.bank  = request_bank;
  assign aux_req.addr  = request_addr;
  assign aux_req.wdata = request_error ? {pre_sample[19], pre_sample[19:10], 5'd0,
                                          pre_sample[9], pre_sample[9:0], 5'd0,
                                          even_sample[19], even_sample[19:10], 5'd0,
                                          even_sample[9], even_sample[9:0], 5'd0}
                                       : 64'd0;

  // progress counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count  <= '0;
      zero_count  <= '0;
      read_used   <= '0;
      error_ready <= 1'b0;
      error_sent  <= 1'b0;
    end else begin
      if (cmd_start) begin
        read_count <= '0;
        zero_count <= '0;
      end else if (load_read) begin
        read_count <= read_count + 6'd1;
      end else if (load_zero) begin
        zero_count <= zero_count + 5'd1;
      end

      if (load_read && !combine) begin
        read_used <= read_used + 3'd1;
      end else if (combine && !load_read) begin
        read_used <= read_used - 3'd1;
      end

      if (combine && result_count[0]) begin
        error_ready <= 1'b1;
      end else if (load_error) begin
        error_ready <= 1'b0;
      end

      if (load_error) begin
        error_sent <= 1'b1;
      end else if (request_valid && request_error && aux_gnt) begin
        error_sent <= 1'b0;
      end
    end
  end

  // delay line
  // The framer's write always wins, and we read only in cycles it leaves free.
  assign dl_gnt     = dl_req;
  assign delay_read = ~dl_req & active & (delay_count != 6'd32) & (delay_used != 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_count <= '0;
      delay_used  <= '0;
      delay_pipe  <= '0;
    end else begin
      delay_pipe <= {delay_pipe[1:0], delay_read};
      if (cmd_start) begin
        delay_count <= '0;
      end else if (delay_read) begin
        delay_count <= delay_count + 6'd1;
      end
      if (delay_read && !combine) begin
        delay_used <= delay_used + 3'd1;
      end else if (combine && !delay_read) begin
        delay_used <= delay_used - 3'd1;
      end
    end
  end

  xtc_sram_256x32 u_dl (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .req        (dl_req | delay_read),
    .we         (dl_req),
    .addr       (dl_req ? dl_addr : {block, delay_count[4:0]}),
    .wdata      (dl_wdata),
    .rdata      (delay_rdata),
    .bist       (bist),
    .bist_fail  (bist_fail)
  );

  xtc_fifo #(
    .WIDTH         (16),
    .PTR_BITS      (2),
    .REGISTER_HEAD (1'b1)
  ) u_sample_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .flush      (1'b0),
    .push       (delay_pipe[2]),
    .push_data  (delay_rdata[15:0]),
    .pop        (combine),
    .head       (sample_head),
    .count      (sample_count)
  );

  // Replica samples, rnd(q, 2) per channel. A tie leaves the two dropped
  // bits zero after the half is added, and then goes to the even value.
  assign rounded0 = {aux_rdata[47], aux_rdata[47:32]} + 17'd2;
  assign rounded1 = {aux_rdata[63], aux_rdata[63:48]} + 17'd2;
  assign replica0 = {rounded0[16:3], rounded0[2] & (rounded0[1:0] != 2'd0)};
  assign replica1 = {rounded1[16:3], rounded1[2] & (rounded1[1:0] != 2'd0)};

  xtc_fifo #(
    .WIDTH         (30),
    .PTR_BITS      (2),
    .REGISTER_HEAD (1'b1)
  ) u_replica_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .flush      (1'b0),
    .push       (aux_rvalid),
    .push_data  ({replica1, replica0}),
    .pop        (combine),
    .head       (replica_head),
    .count      (replica_count)
  );

  // subtraction
  assign combine = (replica_count != 3'd0)
                 & (sample_count != 3'd0)
                 & ~pre_valid
                 & ~error_ready
                 & ~error_sent;

  assign difference0 = {{8{sample_head[7]}}, sample_head[7:0]} - {replica_head[14], replica_head[14:0]};
  assign difference1 = {{8{sample_head[15]}}, sample_head[15:8]} - {replica_head[29], replica_head[29:15]};

  // saturate to ten bits
  always_comb begin
    corrected0 = difference0[9:0];
    if (!difference0[15] && (difference0[14:9] != 6'b000000)) begin
      corrected0 = 10'h1ff;
    end else if (difference0[15] && (difference0[14:9] != 6'b111111)) begin
      corrected0 = 10'h200;
    end
    corrected1 = difference1[9:0];
    if (!difference1[15] && (difference1[14:9] != 6'b000000)) begin
      corrected1 = 10'h1ff;
    end else if (difference1[15] && (difference1[14:9] != 6'b111111)) begin
      corrected1 = 10'h200;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count <= '0;
      error_pair   <= '0;
    end else if (cmd_start) begin
      result_count <= '0;
    end else if (combine) begin
      result_count <= result_count + 6'd1;
      error_pair   <= result_count[4:1];
    end
  end

  xtc_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (combine & ~result_count[0]),
    .test_enable (cg_test_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_sample <= {corrected1, corrected0};
  end

  // output stage
  // Only the output register sees cs_ready, as its load enable. The register
  // in front of it refills one cycle after it empties, which is fast enough
  // and keeps cs_ready off every other path.
  assign out_load = cs_ready | ~cs_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
      cs_valid  <= 1'b0;
    end else begin
      if (combine) begin
        pre_valid <= 1'b1;
      end else if (out_load) begin
        pre_valid <= 1'b0;
      end
      if (out_load) begin
        cs_valid <= pre_valid;
      end
    end
  end

  xtc_clock_gate u_pre_gate (
    .clk         (clk),
    .enable      (combine),
    .test_enable (cg_test_en),
    .gated_clk   (pre_clk)
  );

  always_ff @(posedge pre_clk) begin
    pre_sample <= {corrected1, corrected0};
  end

  xtc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load & pre_valid),
    .test_enable (cg_test_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    cs_sample0 <= pre_sample[9:0];
    cs_sample1 <= pre_sample[19:10];
  end

endmodule
