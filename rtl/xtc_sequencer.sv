// The sequencer runs start-up, the five-group block period, settings changes
// and MBIST entry. Three tracks wait for each other through done flags: the
// engine steps through G1 to G5, the bin processor through gradient, update3,
// replica and update12 of its period (at most one period behind), and the
// framer and subtractor start when their inputs are ready. A new setting holds
// back new blocks until both blocks in flight have finished, and only then is
// it applied. An MBIST request first stops the ports and lets the framer align
// them, runs every complete block to its outputs, then drains and starts MBIST.
module xtc_sequencer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cg_test_en,

  output logic                 grp_start,
  output xtc_pkg::tx_t         grp_x,
  output xtc_pkg::tx_t         grp_y,
  input  logic                 grp_idle,
  input  logic                 grp_done,

  output logic                 bp_start,
  output xtc_pkg::bp_op_e      bp_op,
  output logic                 bp_par,
  output logic [5:0]           bp_pairs,
  input  logic                 bp_idle,
  input  logic                 bp_done,
  output xtc_pkg::settings_t   settings,

  output logic                 accept,
  output logic                 align,
  input  logic                 settled,
  output logic                 discard,
  output logic                 restart,
  input  logic                 blk_ready,
  output logic                 frame_start,
  input  logic                 frame_done,

  output logic                 sub_start,
  output logic [2:0]           sub_block,
  input  logic                 sub_idle,
  input  logic                 sub_done,

  input  logic                 set_valid,
  input  xtc_pkg::settings_t   set_data,
  output logic                 set_request,
  output xtc_pkg::status_t     status,

  output logic                 mbist_start,
  input  logic                 mbist_done,
  input  logic [12:0]          mbist_fail
);

  import xtc_pkg::*;

  typedef enum logic [2:0] {
    MODE_CLEAR,
    MODE_WAIT_SET,
    MODE_RUN,
    MODE_APPLY,
    MODE_BIST
  } mode_e;

  // engine steps, G1 to G5 and the period end
  localparam logic [2:0] STEP_G1  = 3'd0;
  localparam logic [2:0] STEP_G2  = 3'd1;
  localparam logic [2:0] STEP_G3  = 3'd2;
  localparam logic [2:0] STEP_G4  = 3'd3;
  localparam logic [2:0] STEP_G5  = 3'd4;
  localparam logic [2:0] STEP_END = 3'd5;

  // bin processor steps
  localparam logic [2:0] STEP_GRADIENT = 3'd0;
  localparam logic [2:0] STEP_UPDATE3  = 3'd1;
  localparam logic [2:0] STEP_REPLICA  = 3'd2;
  localparam logic [2:0] STEP_UPDATE12 = 3'd3;
  localparam logic [2:0] STEP_DONE     = 3'd4;

  mode_e       mode;
  logic        running;
  logic        held;
  logic        set_pending;
  logic        mbist_pending;
  logic        take_mbist;
  logic        blocks_left;
  logic        hold;
  logic        drained;
  logic        take_set;
  logic        queue_set;
  logic        set_differs;
  logic [23:0] next_set;
  logic        next_set_clk;
  logic        settings_load;
  logic        settings_clk;
  logic [5:0]  changed_pairs;
  logic [5:0]  clear_pairs;
  logic        clear_busy;
  logic        issue_clear;
  logic        done_flag;

  // engine track
  logic [2:0]  group;
  logic        group_busy;
  logic        period_id;
  logic        front_valid;
  logic        back_valid;
  logic        tail_valid;
  logic [2:0]  front_block;
  logic        back_par;
  logic        tail_par;
  logic        need_x;
  logic        need_y;
  logic        group_ready;
  logic        issue_group;
  logic        skip_group;
  logic        start_front;
  logic        advance;
  tx_t         tx_x;
  tx_t         tx_y;

  // bin processor track
  logic [2:0]  bp_step;
  logic        bp_busy;
  logic        bp_period_id;
  logic        bp_front;
  logic        bp_back;
  logic        bp_tail;
  logic        bp_front_par;
  logic        bp_back_par;
  logic        bp_tail_par;
  logic        same_period;
  logic        bp_need;
  logic        bp_ready;
  logic        issue_bp;
  logic        skip_bp;
  logic        gradient_done;
  logic        replica_done;
  bp_op_e      step_op;
  logic        step_par;

  // framer and subtractor tracks
  logic        framed;
  logic        frame_busy;
  logic [2:0]  frame_count;
  logic [2:0]  framed_block;
  logic        issue_frame;
  logic        sub_started;
  logic        sub_finished;
  logic        issue_sub;

  assign running = (mode == MODE_RUN);

  // settings from the ring
  // The first set after start-up is applied at once. Later sets wait for the
  // drain, and a set equal to the applied one causes no drain. The core acts
  // on mbist_start only while it already holds a set.
  assign take_set    = set_valid & ~held & ((mode == MODE_CLEAR) | (mode == MODE_WAIT_SET));
  assign queue_set   = set_valid & held & (mode != MODE_BIST);
  assign take_mbist  = queue_set & set_data.mbist_start;
  assign set_differs = (set_data[23:0] != settings[23:0]);

  // While MBIST waits, a pending set holds nothing back, because it is never
  // applied. New blocks stop only once the framer has settled and the last
  // complete block has started.
  assign blocks_left = ~settled | framed | frame_busy;
  assign hold        = mbist_pending ? ~blocks_left : set_pending;

  assign drained = (group == STEP_END)
                 & ~front_valid
                 & ~back_valid
                 & same_period
                 & (bp_step == STEP_DONE)
                 & ~frame_busy;

  xtc_clock_gate u_next_set_gate (
    .clk         (clk),
    .enable      (queue_set),
    .test_enable (cg_test_en),
    .gated_clk   (next_set_clk)
  );

  always_ff @(posedge next_set_clk) begin
    next_set <= set_data[23:0];
  end

  assign settings_load = take_set | (running & hold & drained & ~mbist_pending);

  xtc_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_load),
    .test_enable (cg_test_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    settings.mbist_start <= 1'b0;
    if (take_set) begin
      settings[23:0] <= set_data[23:0];
    end else begin
      settings[23:0] <= next_set;
    end
  end

  for (genvar p = 0; p < 6; p++) begin : g_changed
    assign changed_pairs[p] = (settings.pair_map[3*p +: 3] != next_set[3*p +: 3]);
  end

  // mode
  assign issue_clear = ((mode == MODE_CLEAR) | ((mode == MODE_APPLY) & (clear_pairs != 6'b000000)))
                     & ~clear_busy
                     & bp_idle
                     & ~bp_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode          <= MODE_CLEAR;
      held          <= 1'b0;
      set_pending   <= 1'b0;
      mbist_pending <= 1'b0;
      clear_busy    <= 1'b0;
      clear_pairs   <= 6'b111111;
      done_flag     <= 1'b0;
      restart       <= 1'b0;
      discard       <= 1'b0;
      mbist_start   <= 1'b0;
    end else begin
      restart     <= 1'b0;
      discard     <= 1'b0;
      mbist_start <= 1'b0;

      if (take_set) begin
        held <= 1'b1;
      end

      if (take_mbist) begin
        mbist_pending <= 1'b1;
        done_flag     <= 1'b0;
      end else if (queue_set && set_differs) begin
        set_pending <= 1'b1;
      end

      unique case (mode)
        MODE_CLEAR: begin
          if (issue_clear) begin
            clear_busy <= 1'b1;
            restart    <= 1'b1;
          end
          if (clear_busy && bp_done) begin
            clear_busy <= 1'b0;
            mode       <= MODE_WAIT_SET;
          end
        end

        MODE_WAIT_SET: begin
          if (held) begin
            mode <= MODE_RUN;
          end
        end

        MODE_RUN: begin
          if (hold && drained) begin
            if (mbist_pending) begin
              mode          <= MODE_BIST;
              mbist_pending <= 1'b0;
              set_pending   <= 1'b0;
              discard       <= 1'b1;
              mbist_start   <= 1'b1;
            end else begin
              mode        <= MODE_APPLY;
              clear_pairs <= changed_pairs;
              if (!(queue_set && set_differs)) begin
                set_pending <= 1'b0;
              end
            end
          end
        end

        MODE_APPLY: begin
          if (clear_pairs == 6'b000000) begin
            mode <= MODE_RUN;
          end
          if (issue_clear) begin
            clear_busy <= 1'b1;
          end
          if (clear_busy && bp_done) begin
            clear_busy <= 1'b0;
            mode       <= MODE_RUN;
          end
        end

        MODE_BIST: begin
          if (mbist_done) begin
            done_flag   <= 1'b1;
            held        <= 1'b0;
            clear_pairs <= 6'b111111;
            mode        <= MODE_CLEAR;
          end
        end

        default: begin
          mode <= MODE_CLEAR;
        end
      endcase
    end
  end

  assign accept      = ((mode == MODE_RUN) | (mode == MODE_APPLY)) & ~mbist_pending;
  assign align       = mbist_pending;
  assign set_request = ~held;

  // status
  // The wrappers' fail flags are sticky until the next MBIST clears them, so
  // we pass them through rather than keep a copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status.mbist_running <= mbist_pending | (mode == MODE_BIST);
      status.mbist_done    <= done_flag;
      status.mbist_fail    <= done_flag ? mbist_fail : 13'd0;
      status.active        <= accept;
    end
  end

  // engine track
  always_comb begin
    need_x      = 1'b0;
    need_y      = 1'b0;
    group_ready = 1'b1;
    tx_x        = '0;
    tx_y        = '0;
    unique case (group)
      STEP_G1: begin
        need_x = front_valid;
        need_y = front_valid;
      end
      STEP_G2: begin
        need_x      = back_valid;
        need_y      = back_valid;
        group_ready = gradient_done;
        tx_x        = '{valid: 1'b1, inverse: 1'b1, bitrev_in: 1'b0, zero_tail: 1'b0, region: 2'd1};
        tx_y        = tx_x;
      end
      STEP_G3: begin
        need_x      = back_valid;
        need_y      = front_valid;
        group_ready = (~front_valid | replica_done) & (~back_valid | gradient_done);
        tx_x        = '{valid: 1'b1, inverse: 1'b1, bitrev_in: 1'b0, zero_tail: 1'b0, region: {1'b1, back_par}};
        tx_y        = '{valid: 1'b1, inverse: 1'b1, bitrev_in: 1'b0, zero_tail: 1'b0, region: 2'd2};
      end
      STEP_G4: begin
        need_x = back_valid;
        need_y = back_valid;
        tx_x   = '{valid: 1'b1, inverse: 1'b0, bitrev_in: 1'b1, zero_tail: 1'b1, region: 2'd1};
        tx_y   = tx_x;
      end
      STEP_G5: begin
        need_x      = back_valid;
        need_y      = front_valid;
        group_ready = ~front_valid | sub_finished;
        tx_x        = '{valid: 1'b1, inverse: 1'b0, bitrev_in: 1'b1, zero_tail: 1'b1, region: {1'b1, back_par}};
        tx_y        = '{valid: 1'b1, inverse: 1'b0, bitrev_in: 1'b0, zero_tail: 1'b0, region: 2'd3};
      end
      default: begin
      end
    endcase
    tx_x.valid = need_x;
    tx_y.valid = need_y;
  end

  assign issue_group = running & (group != STEP_END) & (need_x | need_y) & ~group_busy & group_ready & grp_idle;
  assign skip_group  = running & (group != STEP_END) & ~(need_x | need_y) & ~group_busy;

  // A period without a new block is run only to drain a pending change.
  // Otherwise the engine waits for the next frame, because an early back
  // half would give the next block fresher weights than the model's.
  assign start_front = framed & ~hold;
  assign advance     = running & (group == STEP_END) & (start_front | (hold & (front_valid | back_valid)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group       <= STEP_END;
      group_busy  <= 1'b0;
      period_id   <= 1'b0;
      front_valid <= 1'b0;
      back_valid  <= 1'b0;
      tail_valid  <= 1'b0;
      front_block <= '0;
      back_par    <= 1'b0;
      tail_par    <= 1'b0;
      grp_start   <= 1'b0;
    end else begin
      grp_start <= issue_group;
      if (mode == MODE_CLEAR) begin
        group       <= STEP_END;
        group_busy  <= 1'b0;
        front_valid <= 1'b0;
        back_valid  <= 1'b0;
        tail_valid  <= 1'b0;
      end else if (advance) begin
        group       <= STEP_G1;
        period_id   <= ~period_id;
        front_valid <= start_front;
        back_valid  <= front_valid;
        tail_valid  <= back_valid;
        back_par    <= front_block[0];
        tail_par    <= back_par;
        if (start_front) begin
          front_block <= framed_block;
        end
      end else if (issue_group) begin
        group_busy <= 1'b1;
      end else if (skip_group) begin
        group <= group + 3'd1;
      end else if (group_busy && grp_done) begin
        group_busy <= 1'b0;
        group      <= group + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_group) begin
      grp_x <= tx_x;
      grp_y <= tx_y;
    end
  end

  // bin processor track
  assign same_period   = (bp_period_id == period_id);
  assign gradient_done = same_period & (bp_step > STEP_GRADIENT);
  assign replica_done  = same_period & (bp_step > STEP_REPLICA);

  always_comb begin
    bp_need  = 1'b0;
    bp_ready = 1'b1;
    step_op  = BP_GRADIENT;
    step_par = bp_back_par;
    unique case (bp_step)
      STEP_GRADIENT: begin
        bp_need = bp_back;
      end
      STEP_UPDATE3: begin
        bp_need  = bp_tail;
        step_op  = BP_UPDATE3;
        step_par = bp_tail_par;
      end
      STEP_REPLICA: begin
        bp_need  = bp_front;
        bp_ready = ~same_period | (group > STEP_G1);
        step_op  = BP_REPLICA;
        step_par = bp_front_par;
      end
      STEP_UPDATE12: begin
        bp_need  = bp_back;
        bp_ready = ~same_period | (group > STEP_G4);
        step_op  = BP_UPDATE12;
      end
      default: begin
      end
    endcase
  end

  assign issue_bp = running & (bp_step != STEP_DONE) & bp_need & ~bp_busy & bp_ready & bp_idle & ~bp_start;
  assign skip_bp  = running & (bp_step != STEP_DONE) & ~bp_need & ~bp_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bp_step      <= STEP_DONE;
      bp_busy      <= 1'b0;
      bp_period_id <= 1'b0;
      bp_front     <= 1'b0;
      bp_back      <= 1'b0;
      bp_tail      <= 1'b0;
      bp_front_par <= 1'b0;
      bp_back_par  <= 1'b0;
      bp_tail_par  <= 1'b0;
    end else if (mode == MODE_CLEAR) begin
      bp_step      <= STEP_DONE;
      bp_busy      <= 1'b0;
      bp_period_id <= period_id;
    end else if ((bp_step == STEP_DONE) && !same_period) begin
      bp_step      <= STEP_GRADIENT;
      bp_period_id <= period_id;
      bp_front     <= front_valid;
      bp_back      <= back_valid;
      bp_tail      <= tail_valid;
      bp_front_par <= front_block[0];
      bp_back_par  <= back_par;
      bp_tail_par  <= tail_par;
    end else if (issue_bp) begin
      bp_busy <= 1'b1;
    end else if (skip_bp) begin
      bp_step <= bp_step + 3'd1;
    end else if (bp_busy && bp_done) begin
      bp_busy <= 1'b0;
      bp_step <= bp_step + 3'd1;
    end
  end

  // bin processor command, shared with the weight clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bp_start <= 1'b0;
      bp_op    <= BP_CLEAR;
      bp_par   <= 1'b0;
      bp_pairs <= '0;
    end else begin
      bp_start <= issue_bp | issue_clear;
      if (issue_clear) begin
        bp_op    <= BP_CLEAR;
        bp_pairs <= clear_pairs;
      end else if (issue_bp) begin
        bp_op  <= step_op;
        bp_par <= step_par;
      end
    end
  end

  // framer track
  // The next frame overwrites the A1 and A2 inputs, so it waits until the
  // replica of the current front block has read their outputs.
  assign issue_frame = running
                     & ~framed
                     & ~frame_busy
                     & ~frame_start
                     & blk_ready
                     & (~front_valid | replica_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed       <= 1'b0;
      frame_busy   <= 1'b0;
      frame_count  <= '0;
      framed_block <= '0;
      frame_start  <= 1'b0;
    end else begin
      frame_start <= issue_frame;
      if (mode == MODE_CLEAR) begin
        framed      <= 1'b0;
        frame_busy  <= 1'b0;
        frame_count <= '0;
      end else begin
        if (issue_frame) begin
          frame_busy   <= 1'b1;
          framed_block <= frame_count;
          frame_count  <= frame_count + 3'd1;
        end else if (frame_busy && frame_done) begin
          frame_busy <= 1'b0;
          framed     <= 1'b1;
        end
        if (advance && start_front) begin
          framed <= 1'b0;
        end
      end
    end
  end

  // subtractor track
  assign issue_sub = running & front_valid & (group > STEP_G3) & ~sub_started & sub_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_started  <= 1'b0;
      sub_finished <= 1'b0;
      sub_start    <= 1'b0;
    end else begin
      sub_start <= issue_sub;
      if ((mode == MODE_CLEAR) || advance) begin
        sub_started  <= 1'b0;
        sub_finished <= 1'b0;
      end else begin
        if (issue_sub) begin
          sub_started <= 1'b1;
        end
        if (sub_started && sub_done) begin
          sub_finished <= 1'b1;
        end
      end
    end
  end

  assign sub_block = front_block;

endmodule
