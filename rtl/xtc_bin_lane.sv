// One lane of the bin processor, for the even bins (LANE 0, WB0) or the odd
// bins (LANE 1, WB1). A token reads one store word, which holds a slot's two
// bins (k and 32-k) for one aggressor or victim, and is multiplied in two
// consecutive cycles. Replica and gradient products collect in four
// accumulators (two bins, two channels) and leave as 14-bit results per super
// step. For the update a token brings G' of two pairs for one bin and runs two
// weight read-modify-writes on the lane's own weight bank.
module xtc_bin_lane #(
  parameter logic LANE = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cg_test_en,
  input  logic                 start,
  input  xtc_pkg::bp_op_e      op,
  input  logic                 par,
  input  logic [5:0]           pairs,
  input  xtc_pkg::settings_t   settings,
  output logic                 busy,
  input  logic [6:0]           progress,
  output logic                 token_request,
  output logic [7:0]           token_sa_addr,
  output logic [7:0]           token_se_addr,
  input  logic                 token_grant,
  input  logic [63:0]          sa_rdata,
  input  logic [63:0]          se_rdata,
  output logic                 wb_req,
  output logic                 wb_we,
  output logic [7:0]           wb_addr,
  output logic [63:0]          wb_wdata,
  input  logic [63:0]          wb_rdata,
  output logic                 result_valid,
  output logic [111:0]         result,
  input  logic                 result_take
);

  import xtc_pkg::*;

  localparam int STAGES = 8;
  localparam int SLOTS  = 3;

  typedef enum logic [2:0] {
    LANE_IDLE     = 3'd0,
    LANE_REPLICA  = 3'd1,
    LANE_GRADIENT = 3'd2,
    LANE_UPDATE12 = 3'd3,
    LANE_UPDATE3  = 3'd4,
    LANE_CLEAR    = 3'd5
  } lane_mode_e;

  lane_mode_e  mode;
  logic        block_par;
  logic [5:0]  clear_pairs;
  logic        replica;
  logic        gradient;
  logic        update;
  logic        issuing;
  logic [1:0]  pass;
  logic [4:0]  step;
  logic [2:0]  token;
  logic [2:0]  since_grant;
  logic        spacing_ok;
  logic [1:0]  last_pass;
  logic [4:0]  last_step;
  logic [2:0]  last_token;
  logic        step_end;
  logic [2:0]  pair;
  logic [2:0]  pair_entry;
  logic [5:0]  bin;
  logic [6:0]  staged_index;
  logic        staged;
  logic        channel;
  logic        pipe_busy;

  logic [STAGES-1:0] stage_valid;
  logic [2:0]        stage_pair    [STAGES];
  logic [4:0]        stage_step    [STAGES];
  logic              stage_channel [STAGES];
  logic              stage_last    [STAGES];

  logic [2:0]  clear_pair;
  logic [4:0]  clear_index;
  logic        clearing;

  logic        hold_clk;
  logic [31:0] x_high;
  logic [31:0] e_high;
  logic        mult_in_valid;
  logic [31:0] mult_a;
  logic [31:0] mult_b;
  logic        mult_out_valid;
  logic [32:0] mult_re;
  logic [32:0] mult_im;

  logic [4:0]  step_shift;
  logic        update_load;
  logic [31:0] update_gradient;
  logic [63:0] update_result;

  logic        product_valid;
  logic        finalize;
  logic [3:0]  touched;
  logic [3:0]  touched_next;
  logic [1:0]  next_entry;
  logic        next_finalize;
  logic [1:0]  base_entry;
  logic        base_from_acc;
  logic [35:0] bias;
  logic signed [35:0] acc_re [4];
  logic signed [35:0] acc_im [4];
  logic signed [35:0] base_re;
  logic signed [35:0] base_im;
  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;
  logic [3:0]  acc_clk;
  logic [1:0]  reserved;
  logic [1:0]  finalize_slot;
  logic [1:0]  take_slot;
  logic [SLOTS-1:0] slot_valid;
  logic [111:0] slot_results [SLOTS];
  logic [111:0] result_next;

  // command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode        <= LANE_IDLE;
      block_par   <= 1'b0;
      clear_pairs <= '0;
    end else if (start) begin
      block_par   <= par;
      clear_pairs <= pairs;
      case (op)
        BP_REPLICA:  mode <= LANE_REPLICA;
        BP_GRADIENT: mode <= LANE_GRADIENT;
        BP_UPDATE12: mode <= LANE_UPDATE12;
        BP_UPDATE3:  mode <= LANE_UPDATE3;
        default:     mode <= LANE_CLEAR;
      endcase
    end
  end

  assign replica  = (mode == LANE_REPLICA);
  assign gradient = (mode == LANE_GRADIENT);
  assign update   = (mode == LANE_UPDATE12) || (mode == LANE_UPDATE3);

  // token sequence
  always_comb begin
    last_pass  = 2'd0;
    last_token = 3'd0;
    last_step  = LANE ? 5'd15 : 5'd16;
    case (mode)
      LANE_REPLICA: begin
        last_token = 3'd5;
        last_step  = LANE ? 5'd7 : 5'd8;
      end
      LANE_GRADIENT: begin
        last_pass  = 2'd2;
        last_token = 3'd1;
        last_step  = LANE ? 5'd7 : 5'd8;
      end
      LANE_UPDATE12: begin
        last_pass = 2'd1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    if (replica) begin
      pair = token;
    end else if (gradient) begin
      pair = {pass[1:0], token[0]};
    end else if (mode == LANE_UPDATE3) begin
      pair = 3'd4;
    end else begin
      pair = {pass[1:0], 1'b0};
    end
  end

  assign pair_entry   = settings.pair_map[3*pair +: 3];
  assign bin          = {step, LANE};
  assign staged_index = (pass[0] ? 7'd33 : 7'd0) + {1'b0, bin};
  assign staged       = update ? (staged_index < progress) : ({1'b0, bin} < progress);
  assign step_end     = (token == last_token);
  assign channel      = replica ? pair_entry[2] : token[0];

  // An update token holds the weight port at +1 and +3 (reads) and +4 and +6
  // (writes), so the next one may follow at +4 or from +6 on, never at +5.
  assign spacing_ok    = update ? (since_grant == 3'd4 || since_grant >= 3'd6) : (since_grant >= 3'd2);
  assign token_request = issuing && spacing_ok && staged && (update || !step_end || reserved != 2'(SLOTS));
  assign token_sa_addr = {block_par, pair_entry[1:0], bin[4:0]};
  assign token_se_addr = update ? {pass[0], 1'b1, bin} : {block_par, 1'b0, pair_entry[2], bin[4:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing     <= 1'b0;
      pass        <= '0;
      step        <= '0;
      token       <= '0;
      since_grant <= 3'd7;
    end else begin
      if (token_grant) begin
        since_grant <= 3'd1;
      end else if (since_grant != 3'd7) begin
        since_grant <= since_grant + 3'd1;
      end

      if (start) begin
        issuing <= (op != BP_CLEAR);
        pass    <= '0;
        step    <= '0;
        token   <= '0;
      end else if (token_grant) begin
        if (!step_end) begin
          token <= token + 3'd1;
        end else begin
          token <= '0;
          if (step != last_step) begin
            step <= step + 5'd1;
          end else begin
            step <= '0;
            if (pass != last_pass) begin
              pass <= pass + 2'd1;
            end else begin
              issuing <= 1'b0;
            end
          end
        end
      end
    end
  end

  // token pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], token_grant};
    end
  end

  always_ff @(posedge clk) begin
    stage_pair[0]    <= pair;
    stage_step[0]    <= step;
    stage_channel[0] <= channel;
    stage_last[0]    <= step_end;
    for (int i = 1; i < STAGES; i++) begin
      stage_pair[i]    <= stage_pair[i-1];
      stage_step[i]    <= stage_step[i-1];
      stage_channel[i] <= stage_channel[i-1];
      stage_last[i]    <= stage_last[i-1];
    end
  end

  assign pipe_busy = |stage_valid;

  // clear sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing    <= 1'b0;
      clear_pair  <= '0;
      clear_index <= '0;
    end else if (start) begin
      clearing    <= (op == BP_CLEAR);
      clear_pair  <= '0;
      clear_index <= '0;
    end else if (clearing) begin
      if (clear_index != 5'd16) begin
        clear_index <= clear_index + 5'd1;
      end else begin
        clear_index <= '0;
        if (clear_pair != 3'd5) begin
          clear_pair <= clear_pair + 3'd1;
        end else begin
          clearing <= 1'b0;
        end
      end
    end
  end

  assign busy = issuing | pipe_busy | clearing;

  // weight bank port
  always_comb begin
    wb_req   = 1'b0;
    wb_we    = 1'b0;
    wb_addr  = '0;
    wb_wdata = update_result;
    if (clearing) begin
      wb_req   = clear_pairs[clear_pair];
      wb_we    = 1'b1;
      wb_addr  = {clear_pair, clear_index};
      wb_wdata = '0;
    end else if (replica) begin
      if (token_grant) begin
        wb_req  = 1'b1;
        wb_addr = {pair, step};
      end else if (stage_valid[0]) begin
        wb_req  = 1'b1;
        wb_addr = {stage_pair[0], (LANE ? 5'd15 : 5'd16) - stage_step[0]};
      end
    end else if (update) begin
      if (stage_valid[0]) begin
        wb_req  = 1'b1;
        wb_addr = {stage_pair[0], stage_step[0]};
      end else if (stage_valid[2]) begin
        wb_req  = 1'b1;
        wb_addr = {stage_pair[2] + 3'd1, stage_step[2]};
      end else if (stage_valid[3]) begin
        wb_req  = ~settings.freeze;
        wb_we   = 1'b1;
        wb_addr = {stage_pair[3], stage_step[3]};
      end else if (stage_valid[5]) begin
        wb_req  = ~settings.freeze;
        wb_we   = 1'b1;
        wb_addr = {stage_pair[5] + 3'd1, stage_step[5]};
      end
    end
  end

  // high halves, used one cycle after the low halves
  xtc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (cg_test_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    x_high <= update ? se_rdata[63:32] : sa_rdata[63:32];
    e_high <= se_rdata[63:32];
  end

  // multiplier
  assign mult_in_valid = (replica | gradient) & (stage_valid[2] | stage_valid[3]);

  always_comb begin
    if (stage_valid[2]) begin
      mult_a = replica ? {wb_rdata[63:48], wb_rdata[31:16]} : se_rdata[31:0];
      mult_b = sa_rdata[31:0];
    end else begin
      mult_a = replica ? {wb_rdata[63:48], wb_rdata[31:16]} : e_high;
      mult_b = x_high;
    end
  end

  xtc_complex_multiplier u_multiplier (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_test_en (cg_test_en),
    .in_valid   (mult_in_valid),
    .conj_b     (gradient),
    .a          (mult_a),
    .b          (mult_b),
    .out_valid  (mult_out_valid),
    .out_re     (mult_re),
    .out_im     (mult_im)
  );

  // weight update
  assign step_shift      = 5'd31 - ((settings.step < 5'(STEP_MIN)) ? 5'(STEP_MIN) : settings.step);
  assign update_load     = update & (stage_valid[2] | stage_valid[4]);
  assign update_gradient = stage_valid[2] ? se_rdata[31:0] : x_high;

  xtc_weight_update u_update (
    .clk        (clk),
    .cg_test_en (cg_test_en),
    .load       (update_load),
    .gradient   (update_gradient),
    .shift      (step_shift),
    .weight     (wb_rdata),
    .result     (update_result)
  );

  // accumulate
  assign product_valid = (replica | gradient) & (stage_valid[5] | stage_valid[6]);
  assign finalize      = (replica | gradient) & stage_valid[7] & stage_last[7];
  assign bias          = replica ? 36'd1024 : 36'd2;

  // The accumulator entry and whether it starts from the bias are registered
  // one cycle ahead, so the accumulate cycle holds only a mux and the add.
  assign next_entry    = stage_valid[5] ? {1'b1, stage_channel[5]} : {1'b0, stage_channel[4]};
  assign next_finalize = (replica | gradient) & stage_valid[6] & stage_last[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_entry    <= '0;
      base_from_acc <= 1'b0;
    end else begin
      base_entry    <= next_entry;
      base_from_acc <= touched_next[next_entry] & ~next_finalize;
    end
  end

  always_comb begin
    if (base_from_acc) begin
      base_re = acc_re[base_entry];
      base_im = acc_im[base_entry];
    end else begin
      base_re = bias;
      base_im = bias;
    end
  end

  xtc_prefix_adder #(
    .WIDTH (36)
  ) u_add_re (
    .a   (base_re),
    .b   (36'(signed'(mult_re))),
    .sum (sum_re)
  );

  xtc_prefix_adder #(
    .WIDTH (36)
  ) u_add_im (
    .a   (base_im),
    .b   (36'(signed'(mult_im))),
    .sum (sum_im)
  );

  for (genvar e = 0; e < 4; e++) begin : g_acc
    xtc_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (product_valid && base_entry == 2'(e)),
      .test_enable (cg_test_en),
      .gated_clk   (acc_clk[e])
    );

    logic signed [35:0] entry_re;
    logic signed [35:0] entry_im;

    always_ff @(posedge acc_clk[e]) begin
      entry_re <= sum_re;
      entry_im <= sum_im;
    end

    assign acc_re[e] = entry_re;
    assign acc_im[e] = entry_im;
  end

  always_comb begin
    touched_next = touched;
    if (finalize) begin
      touched_next = product_valid ? (4'd1 << base_entry) : 4'd0;
    end else if (product_valid) begin
      touched_next = touched | (4'd1 << base_entry);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      touched <= '0;
    end else begin
      touched <= touched_next;
    end
  end

  // round, clip and hold the results of one super step
  for (genvar e = 0; e < 4; e++) begin : g_result
    logic signed [35:0] truncated_re;
    logic signed [35:0] truncated_im;
    logic               tie_re;
    logic               tie_im;
    logic signed [35:0] shifted_re;
    logic signed [35:0] shifted_im;
    logic [13:0]        clipped_re;
    logic [13:0]        clipped_im;

    assign truncated_re = replica ? (acc_re[e] >>> 11) : (acc_re[e] >>> 2);
    assign truncated_im = replica ? (acc_im[e] >>> 11) : (acc_im[e] >>> 2);

    // The half is already in the sum, so a tie shows as all dropped bits zero.
    // Ties go to the even result to keep the gradients free of bias.
    assign tie_re = replica ? (acc_re[e][10:0] == 11'd0) : (acc_re[e][1:0] == 2'd0);
    assign tie_im = replica ? (acc_im[e][10:0] == 11'd0) : (acc_im[e][1:0] == 2'd0);

    assign shifted_re = {truncated_re[35:1], truncated_re[0] & ~tie_re};
    assign shifted_im = {truncated_im[35:1], truncated_im[0] & ~tie_im};

    always_comb begin
      if (!touched[e]) begin
        clipped_re = '0;
      end else if (shifted_re[35:13] == {23{shifted_re[35]}}) begin
        clipped_re = shifted_re[13:0];
      end else begin
        clipped_re = {shifted_re[35], {13{~shifted_re[35]}}};
      end

      if (!touched[e]) begin
        clipped_im = '0;
      end else if (shifted_im[35:13] == {23{shifted_im[35]}}) begin
        clipped_im = shifted_im[13:0];
      end else begin
        clipped_im = {shifted_im[35], {13{~shifted_im[35]}}};
      end
    end

    assign result_next[28*e +: 28] = {clipped_im, clipped_re};
  end

  // Three result slots let the lane run two super steps ahead of the writer,
  // which covers the pipeline latency while the writer waits for bank grants.
  // The last token of a step is held back until a slot is free, counting steps
  // still in the pipeline, because finalize comes eight cycles after issue.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic          slot_clk;
    logic [111:0]  slot_result;

    xtc_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (finalize && (finalize_slot == 2'(slot))),
      .test_enable (cg_test_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_result <= result_next;
    end

    assign slot_results[slot] = slot_result;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved      <= '0;
      finalize_slot <= '0;
      take_slot     <= '0;
      slot_valid    <= '0;
    end else begin
      if (start) begin
        finalize_slot <= '0;
        take_slot     <= '0;
      end else begin
        if (finalize) begin
          finalize_slot <= (finalize_slot == 2'(SLOTS - 1)) ? 2'd0 : finalize_slot + 2'd1;
        end
        if (result_take) begin
          take_slot <= (take_slot == 2'(SLOTS - 1)) ? 2'd0 : take_slot + 2'd1;
        end
      end

      if (token_grant && step_end && !update && !result_take) begin
        reserved <= reserved + 2'd1;
      end else if (result_take && !(token_grant && step_end && !update)) begin
        reserved <= reserved - 2'd1;
      end

      for (int i = 0; i < SLOTS; i++) begin
        if (finalize && finalize_slot == 2'(i)) begin
          slot_valid[i] <= 1'b1;
        end else if (result_take && take_slot == 2'(i)) begin
          slot_valid[i] <= 1'b0;
        end
      end
    end
  end

  assign result_valid = slot_valid[take_slot];
  assign result       = slot_results[take_slot];

endmodule
