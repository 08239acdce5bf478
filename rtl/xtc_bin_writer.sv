// Packs the lane results of one super step into transform input words
// (replica into R, gradients into C1, C2, C3) and hands them to the aux port.
// Super step i holds even bins 2i, 32-2i and odd bins 2i+1, 31-2i. Its words
// i and 16+i use only these bins, words 32-i and 16-i pair the even bins with
// the odd bins of step i-1, which we keep in a third register set.
module xtc_bin_writer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            cg_test_en,
  input  logic            start,
  input  xtc_pkg::bp_op_e op,
  input  logic            par,
  output logic            busy,
  input  logic            even_valid,
  input  logic [111:0]    even_result,
  output logic            even_take,
  input  logic            odd_valid,
  input  logic [111:0]    odd_result,
  output logic            odd_take,
  output logic            write_valid,
  output logic [2:0]      write_bank,
  output logic [5:0]      write_addr,
  output logic [63:0]     write_data,
  input  logic            write_take
);

  import xtc_pkg::*;

  logic         active;
  logic         gradient;
  logic         block_par;
  logic [1:0]   pass;
  logic [3:0]   step;
  logic         loaded;
  logic [1:0]   word;
  logic [1:0]   first_word;
  logic [1:0]   last_word;
  logic         load;
  logic         final_step;
  logic         finishing;
  logic [3:0]   next_step;
  logic [1:0]   next_pass;
  logic         load_clk;
  logic         shift_clk;
  logic [111:0] even_q;
  logic [111:0] odd_q;
  logic [111:0] previous_q;

  logic [4:0]   word_index;
  logic [1:0]   dest_pair;
  logic [1:0]   dest_region;
  logic [55:0]  low_bin;
  logic [55:0]  high_bin;
  logic         low_mirror;
  logic         high_mirror;
  logic [31:0]  low_point;
  logic [31:0]  high_point;

  // command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient  <= 1'b0;
      block_par <= 1'b0;
    end else if (start) begin
      gradient  <= (op == BP_GRADIENT);
      block_par <= par;
    end
  end

  // step sequence, the next step loads while the last word of a step leaves
  assign final_step = (step == 4'd8) && (!gradient || pass == 2'd2);
  assign finishing  = loaded & write_take & (word == last_word);
  assign next_step  = (!loaded) ? step : ((step == 4'd8) ? 4'd0 : step + 4'd1);
  assign next_pass  = (loaded && step == 4'd8) ? pass + 2'd1 : pass;
  assign first_word = (next_step == 4'd8) ? 2'd2 : 2'd0;
  assign last_word  = (step == 4'd0) ? 2'd1 : 2'd3;
  assign load       = active & (~loaded | (finishing & ~final_step)) & even_valid & (odd_valid | (next_step == 4'd8));
  assign even_take  = load;
  assign odd_take   = load & (next_step != 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pass   <= '0;
      step   <= '0;
      loaded <= 1'b0;
      word   <= '0;
    end else if (start) begin
      active <= (op == BP_REPLICA) || (op == BP_GRADIENT);
      pass   <= '0;
      step   <= '0;
      loaded <= 1'b0;
      word   <= '0;
    end else if (load) begin
      loaded <= 1'b1;
      step   <= next_step;
      pass   <= next_pass;
      word   <= first_word;
    end else if (finishing) begin
      loaded <= 1'b0;
      step   <= next_step;
      pass   <= next_pass;
      active <= ~final_step;
    end else if (write_take) begin
      word <= word + 2'd1;
    end
  end

  assign busy = active;

  // result registers
  xtc_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (cg_test_en),
    .gated_clk   (load_clk)
  );

  xtc_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (load & (next_step != 4'd8)),
    .test_enable (cg_test_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge load_clk) begin
    even_q     <= even_result;
    previous_q <= odd_q;
  end

  always_ff @(posedge shift_clk) begin
    odd_q <= odd_result;
  end

  // word selection
  always_comb begin
    case (word)
      2'd0: begin
        word_index  = 5'(step);
        low_bin     = even_q[55:0];
        high_bin    = odd_q[55:0];
        low_mirror  = 1'b0;
        high_mirror = 1'b0;
      end
      2'd1: begin
        word_index  = 5'd16 + 5'(step);
        low_bin     = even_q[111:56];
        high_bin    = odd_q[111:56];
        low_mirror  = (step != 4'd0);
        high_mirror = 1'b1;
      end
      2'd2: begin
        word_index  = 5'd0 - 5'(step);
        low_bin     = even_q[55:0];
        high_bin    = previous_q[55:0];
        low_mirror  = 1'b1;
        high_mirror = 1'b1;
      end
      default: begin
        word_index  = 5'd16 - 5'(step);
        low_bin     = even_q[111:56];
        high_bin    = previous_q[111:56];
        low_mirror  = 1'b0;
        high_mirror = 1'b0;
      end
    endcase
  end

  xtc_bin_pack u_low_pack (
    .result (low_bin),
    .mirror (low_mirror),
    .point  (low_point)
  );

  xtc_bin_pack u_high_pack (
    .result (high_bin),
    .mirror (high_mirror),
    .point  (high_point)
  );

  always_comb begin
    if (!gradient) begin
      dest_pair   = 2'd2;
      dest_region = 2'd2;
    end else begin
      case (pass)
        2'd0: begin
          dest_pair   = 2'd0;
          dest_region = 2'd1;
        end
        2'd1: begin
          dest_pair   = 2'd2;
          dest_region = 2'd1;
        end
        default: begin
          dest_pair   = 2'd0;
          dest_region = {1'b1, block_par};
        end
      endcase
    end
  end

  assign write_valid = active & loaded;
  assign write_bank  = bank_of(dest_pair, word_index);
  assign write_addr  = addr_of(dest_region, word_index);
  assign write_data  = {high_point, low_point};

endmodule
