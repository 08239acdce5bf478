// Stage sequencer and control pipeline of the transform engine.
// A group runs its stages as slots: X0 Y0 X1 Y1 .. X5 Y5 with two transforms, or
// T0 .. T5 with one. Every slot issues 16 reads of a word and its partner (every
// other cycle with one butterfly). The issue register drives the bank reads, and the
// control pipeline carries each read to the crossbar, the butterflies and the write of
// both result words. A slot starts only when no write of its own transform is pending.
module xtc_engine_control #(
  parameter int BUTTERFLIES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             grp_start,
  input  xtc_pkg::tx_t     grp_x,
  input  xtc_pkg::tx_t     grp_y,
  output logic             grp_idle,
  output logic             grp_done,

  output logic [7:0]       busy_next,
  input  logic             aux_hold,

  output logic             issue_valid,
  output logic [1:0]       issue_pair,
  output logic [1:0]       issue_region,
  output logic [4:0]       issue_low_word,
  output logic [4:0]       issue_high_word,

  output logic             select_valid,
  output logic [1:0]       select_pair,
  output logic             select_low_odd,
  output logic             select_distance1,
  output logic             select_zero_tail,
  output logic             select_inverse,
  output logic [4:0]       select_twiddle0,
  output logic [4:0]       select_twiddle1,

  output logic             product_en,
  output logic             sum_en,
  output logic             operand_second,

  output logic             result_first_en,
  output logic             result_second_en,

  output logic             write_valid,
  output logic [1:0]       write_pair,
  output logic [1:0]       write_region,
  output logic [4:0]       write_low_word,
  output logic [4:0]       write_high_word,
  output logic             write_distance1
);

  // stage 1 is the bank read request, stage LATENCY the write request of its results
  localparam bit SINGLE = (BUTTERFLIES == 1);
  localparam int LATENCY = SINGLE ? 9 : 8;
  localparam logic [4:0] LAST_COUNT = SINGLE ? 5'd31 : 5'd15;

  typedef struct packed {
    logic [1:0] pair;
    logic [1:0] region;
    logic [4:0] low_word;
    logic [4:0] high_word;
    logic       distance1;
    logic       zero_tail;
    logic       inverse;
    logic [4:0] twiddle0;
    logic [4:0] twiddle1;
  } op_t;

  xtc_pkg::tx_t x_q;
  xtc_pkg::tx_t y_q;
  logic         active;
  logic         running;
  logic         waiting;
  logic         done_q;
  logic [3:0]   slot;
  logic [4:0]   count;

  logic         both;
  logic         current_tx;
  logic         next_tx;
  logic [2:0]   stage;
  xtc_pkg::tx_t tx;
  logic         natural_in;
  logic [3:0]   column;
  logic         distance1;
  logic [2:0]   jump;
  logic [2:0]   twiddle_shift;
  logic [4:0]   low_word;
  logic [4:0]   high_word;
  logic [4:0]   twiddle_base0;
  logic [4:0]   twiddle_base1;
  op_t          issue_op;
  logic         issue_next;

  logic [LATENCY:1] pipe_valid;
  op_t              pipe_op [LATENCY:1];

  logic         busy_x;
  logic         busy_y;
  logic         busy_current;
  logic         busy_following;
  logic         pipe_empty;

  // current slot
  assign both       = x_q.valid & y_q.valid;
  assign current_tx = both ? slot[0] : ~x_q.valid;
  assign next_tx    = both ? ~slot[0] : current_tx;
  assign stage      = both ? slot[3:1] : slot[2:0];
  assign tx         = current_tx ? y_q : x_q;
  assign natural_in = ~tx.bitrev_in;
  assign column     = SINGLE ? count[4:1] : count[3:0];

  assign issue_next  = running & ~aux_hold & (~SINGLE | ~count[0]);
  assign distance1   = natural_in ? (stage == 3'd5) : (stage == 3'd0);

  // word distance 2^jump inside the stage
  always_comb begin
    if (natural_in) begin
      jump = (stage >= 3'd4) ? 3'd0 : 3'd4 - stage;
    end else begin
      jump = (stage <= 3'd1) ? 3'd0 : stage - 3'd1;
    end
  end

  always_comb begin
    case (jump)
      3'd0: low_word = {column, 1'b0};
      3'd1: low_word = {column[3:1], 1'b0, column[0]};
      3'd2: low_word = {column[3:2], 1'b0, column[1:0]};
      3'd3: low_word = {column[3], 1'b0, column[2:0]};
      default: low_word = {1'b0, column};
    endcase
  end

  assign high_word = low_word | (5'd1 << jump);

  // twiddle exponents, NB: bitrev5(word) << (5 - s), BN: point << (5 - s)
  always_comb begin
    if (natural_in) begin
      twiddle_base0 = bit_reverse(low_word);
      twiddle_base1 = bit_reverse(distance1 ? high_word : low_word);
    end else begin
      twiddle_base0 = {low_word[3:0], 1'b0};
      twiddle_base1 = distance1 ? {high_word[3:0], 1'b0} : {low_word[3:0], 1'b1};
    end
  end

  assign twiddle_shift = 3'd5 - stage;

  always_comb begin
    issue_op.pair      = {current_tx, stage[0]};
    issue_op.region    = tx.region;
    issue_op.low_word  = low_word;
    issue_op.high_word = high_word;
    issue_op.distance1 = distance1;
    issue_op.zero_tail = tx.zero_tail & (stage == 3'd0);
    issue_op.inverse   = tx.inverse;
    issue_op.twiddle0  = twiddle_base0 << twiddle_shift;
    issue_op.twiddle1  = twiddle_base1 << twiddle_shift;
  end

  // writes of each transform still in flight, this cycle's read included
  always_comb begin
    busy_x = issue_next & ~current_tx;
    busy_y = issue_next & current_tx;
    for (int j = 1; j < LATENCY; j++) begin
      busy_x = busy_x | (pipe_valid[j] & ~pipe_op[j].pair[1]);
      busy_y = busy_y | (pipe_valid[j] & pipe_op[j].pair[1]);
    end
  end

  assign busy_current   = current_tx ? busy_y : busy_x;
  assign busy_following = next_tx ? busy_y : busy_x;
  assign pipe_empty     = ~(|pipe_valid[LATENCY-1:1]);

  // group state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q <= '0;
      y_q <= '0;
    end else if (grp_start) begin
      x_q <= grp_x;
      y_q <= grp_y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      running <= 1'b0;
      waiting <= 1'b0;
      done_q  <= 1'b0;
      slot    <= '0;
      count   <= '0;
    end else begin
      done_q <= 1'b0;
      if (grp_start) begin
        active  <= 1'b1;
        running <= grp_x.valid | grp_y.valid;
        waiting <= 1'b0;
        slot    <= '0;
        count   <= '0;
      end else if (running && !aux_hold) begin
        if (count == LAST_COUNT) begin
          count <= '0;
          if (slot == (both ? 4'd11 : 4'd5)) begin
            running <= 1'b0;
          end else begin
            slot    <= slot + 4'd1;
            running <= ~busy_following;
            waiting <= busy_following;
          end
        end else begin
          count <= count + 5'd1;
        end
      end else if (waiting) begin
        if (!busy_current) begin
          running <= 1'b1;
          waiting <= 1'b0;
        end
      end else if (active && !running && pipe_empty) begin
        active <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  assign grp_idle = ~active;
  assign grp_done = done_q;

  // a new group may only start once the previous one has retired
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(grp_start && active));
    end
  end

  // control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[LATENCY-1:1], issue_next};
    end
  end

  always_ff @(posedge clk) begin
    pipe_op[1] <= issue_op;
    for (int j = 2; j <= LATENCY; j++) begin
      pipe_op[j] <= pipe_op[j-1];
    end
  end

  // bank reads from the issue register
  assign issue_valid     = pipe_valid[1];
  assign issue_pair      = pipe_op[1].pair;
  assign issue_region    = pipe_op[1].region;
  assign issue_low_word  = pipe_op[1].low_word;
  assign issue_high_word = pipe_op[1].high_word;

  // crossbar stage, three cycles after the read
  assign select_valid     = pipe_valid[4];
  assign select_pair      = pipe_op[4].pair;
  assign select_low_odd   = ^pipe_op[4].low_word;
  assign select_distance1 = pipe_op[4].distance1;
  assign select_zero_tail = pipe_op[4].zero_tail;
  assign select_inverse   = pipe_op[4].inverse;
  assign select_twiddle0  = pipe_op[4].twiddle0;
  assign select_twiddle1  = pipe_op[4].twiddle1;

  // butterfly stages; one butterfly takes set 0, then set 1 a cycle later
  assign product_en     = pipe_valid[5] | (SINGLE & pipe_valid[6]);
  assign sum_en         = pipe_valid[6] | (SINGLE & pipe_valid[7]);
  assign operand_second = SINGLE & pipe_valid[6];

  assign result_first_en  = pipe_valid[7];
  assign result_second_en = SINGLE ? pipe_valid[8] : pipe_valid[7];

  // write stage
  assign write_valid     = pipe_valid[LATENCY];
  assign write_pair      = {pipe_op[LATENCY].pair[1], ~pipe_op[LATENCY].pair[0]};
  assign write_region    = pipe_op[LATENCY].region;
  assign write_low_word  = pipe_op[LATENCY].low_word;
  assign write_high_word = pipe_op[LATENCY].high_word;
  assign write_distance1 = pipe_op[LATENCY].distance1;

  // banks the butterflies use in the next cycle, for the auxiliary grant
  always_comb begin
    busy_next = '0;
    if (issue_next) begin
      busy_next[{issue_op.pair, 1'b0}] = 1'b1;
      busy_next[{issue_op.pair, 1'b1}] = 1'b1;
    end
    if (pipe_valid[LATENCY-1]) begin
      busy_next[{pipe_op[LATENCY-1].pair[1], ~pipe_op[LATENCY-1].pair[0], 1'b0}] = 1'b1;
      busy_next[{pipe_op[LATENCY-1].pair[1], ~pipe_op[LATENCY-1].pair[0], 1'b1}] = 1'b1;
    end
  end

  function automatic logic [4:0] bit_reverse(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

endmodule
