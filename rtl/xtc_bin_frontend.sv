// Bin processor front end: reads packed spectra from the transform banks,
// separates them and writes the separated bins to the aggressor or error store.
// NB outputs (A1, A2, E) are read as word pairs L(k), L(32-k), which hold bins
// k, 32-k and their mirrors, and give one store word per input of the pair. F
// outputs (natural order) are read w0, w31, w1, w30 .. w16, w16 so that every
// word completes one bin with the word before it.
module xtc_bin_frontend (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cg_test_en,
  input  logic               start,
  input  xtc_pkg::bp_op_e    op,
  input  logic               par,
  output logic               busy,
  output logic               read_valid,
  output logic [2:0]         read_bank,
  output logic [5:0]         read_addr,
  input  logic               read_take,
  input  logic               aux_rvalid,
  input  logic [63:0]        aux_rdata,
  output logic               store_write,
  output logic [7:0]         store_addr,
  output logic [63:0]        store_wdata,
  output logic [6:0]         progress
);

  import xtc_pkg::*;

  typedef enum logic [1:0] {
    FETCH_REPLICA  = 2'd0,
    FETCH_GRADIENT = 2'd1,
    FETCH_UPDATE12 = 2'd2,
    FETCH_UPDATE3  = 2'd3
  } fetch_e;

  fetch_e      mode;
  logic        active;
  logic        block_par;
  logic        issue_pass;
  logic [6:0]  issue_index;
  logic        issue_end;
  logic        return_pass;
  logic [6:0]  return_index;
  logic        return_end;
  logic [6:0]  pass_length;
  logic        last_pass;
  logic        issue_last_pass;
  logic        return_last_pass;

  logic [1:0]  issue_pair;
  logic [1:0]  issue_region;
  logic [4:0]  issue_word;

  logic        group_end;
  logic        separate;
  logic        tag_pass;
  logic [6:0]  tag_index;
  logic [4:0]  tag_slot;
  logic        tag_spectrum;
  logic        capture_clk;
  logic [63:0] current_word;
  logic [63:0] previous_word;

  logic [31:0] low_p;
  logic [31:0] low_q;
  logic [31:0] high_p;
  logic [31:0] high_q;
  logic [31:0] low_u;
  logic [31:0] low_v;
  logic [31:0] high_u;
  logic [31:0] high_v;

  logic        pending_first;
  logic        pending_second;
  logic        first_ends_unit;
  logic        second_ends_unit;
  logic [7:0]  first_addr;
  logic [7:0]  second_addr;
  logic [63:0] first_word;
  logic [63:0] second_word;
  logic        result_clk;
  logic        write_first;
  logic        write_second;
  logic        unit_written;

  // command
  always_comb begin
    case (mode)
      FETCH_REPLICA:  pass_length = 7'd68;
      FETCH_GRADIENT: pass_length = 7'd34;
      default:        pass_length = 7'd33;
    endcase
  end

  assign last_pass        = (mode == FETCH_UPDATE12);
  assign issue_last_pass  = (issue_pass == last_pass);
  assign return_last_pass = (return_pass == last_pass);
  assign issue_end        = issue_last_pass & (issue_index == pass_length);
  assign return_end       = return_last_pass & (return_index == pass_length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode      <= FETCH_REPLICA;
      block_par <= 1'b0;
    end else if (start) begin
      block_par <= par;
      case (op)
        BP_GRADIENT: mode <= FETCH_GRADIENT;
        BP_UPDATE12: mode <= FETCH_UPDATE12;
        BP_UPDATE3:  mode <= FETCH_UPDATE3;
        default:     mode <= FETCH_REPLICA;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= (op != BP_CLEAR);
    end else if (return_end && !separate && !pending_first && !pending_second) begin
      active <= 1'b0;
    end
  end

  assign busy = active;

  // read issue
  always_comb begin
    issue_region = 2'd0;
    issue_pair   = 2'd0;
    issue_word   = 5'd0;
    case (mode)
      FETCH_REPLICA: begin
        issue_pair = {issue_index[1], 1'b0};
        issue_word = issue_index[0] ? (5'd0 - issue_index[6:2]) : issue_index[6:2];
        issue_word = {issue_word[0], issue_word[1], issue_word[2], issue_word[3], issue_word[4]};
      end
      FETCH_GRADIENT: begin
        issue_pair   = 2'd2;
        issue_region = 2'd3;
        issue_word   = issue_index[0] ? (5'd0 - issue_index[5:1]) : issue_index[5:1];
        issue_word   = {issue_word[0], issue_word[1], issue_word[2], issue_word[3], issue_word[4]};
      end
      default: begin
        issue_pair   = {issue_pass, 1'b0};
        issue_region = (mode == FETCH_UPDATE3) ? {1'b1, block_par} : 2'd1;
        issue_word   = issue_index[0] ? (5'd31 - issue_index[5:1]) : issue_index[5:1];
      end
    endcase
  end

  assign read_valid = active & ~issue_end;
  assign read_bank  = bank_of(issue_pair, issue_word);
  assign read_addr  = addr_of(issue_region, issue_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pass  <= 1'b0;
      issue_index <= '0;
    end else if (start) begin
      issue_pass  <= 1'b0;
      issue_index <= '0;
    end else if (read_take) begin
      if (issue_index == pass_length - 7'd1 && !issue_last_pass) begin
        issue_pass  <= 1'b1;
        issue_index <= '0;
      end else begin
        issue_index <= issue_index + 7'd1;
      end
    end
  end

  // return capture
  always_comb begin
    case (mode)
      FETCH_REPLICA:  group_end = return_index[0];
      FETCH_GRADIENT: group_end = return_index[0];
      default:        group_end = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_pass  <= 1'b0;
      return_index <= '0;
      separate     <= 1'b0;
    end else if (start) begin
      return_pass  <= 1'b0;
      return_index <= '0;
      separate     <= 1'b0;
    end else begin
      separate <= aux_rvalid & active & group_end;
      if (aux_rvalid && active) begin
        if (return_index == pass_length - 7'd1 && !return_last_pass) begin
          return_pass  <= 1'b1;
          return_index <= '0;
        end else begin
          return_index <= return_index + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aux_rvalid) begin
      tag_pass  <= return_pass;
      tag_index <= return_index;
    end
  end

  xtc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (aux_rvalid),
    .test_enable (cg_test_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    current_word  <= aux_rdata;
    previous_word <= current_word;
  end

  // separation
  assign tag_slot     = (mode == FETCH_REPLICA) ? tag_index[6:2] : tag_index[5:1];
  assign tag_spectrum = tag_index[1];

  always_comb begin
    if (mode == FETCH_REPLICA || mode == FETCH_GRADIENT) begin
      // previous word is L(k), current word is L(32-k)
      if (tag_slot == 5'd0) begin
        low_p  = current_word[31:0];
        low_q  = current_word[31:0];
        high_p = current_word[63:32];
        high_q = current_word[63:32];
      end else begin
        low_p  = previous_word[31:0];
        low_q  = current_word[63:32];
        high_p = current_word[31:0];
        high_q = previous_word[63:32];
      end
    end else begin
      // bin j from the current word and the one before it
      high_p = current_word[31:0];
      high_q = current_word[31:0];
      if (tag_index == 7'd0 || tag_index == 7'd32) begin
        low_p = current_word[31:0];
        low_q = current_word[31:0];
      end else if (tag_index[0]) begin
        low_p = previous_word[63:32];
        low_q = current_word[63:32];
      end else begin
        low_p = current_word[31:0];
        low_q = previous_word[31:0];
      end
    end
  end

  xtc_separator u_low_separator (
    .p (low_p),
    .q (low_q),
    .u (low_u),
    .v (low_v)
  );

  xtc_separator u_high_separator (
    .p (high_p),
    .q (high_q),
    .u (high_u),
    .v (high_v)
  );

  // store words
  xtc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (separate),
    .test_enable (cg_test_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    case (mode)
      FETCH_REPLICA: begin
        first_word       <= {high_u, low_u};
        second_word      <= {high_v, low_v};
        first_addr       <= {block_par, tag_spectrum, 1'b0, tag_slot};
        second_addr      <= {block_par, tag_spectrum, 1'b1, tag_slot};
        first_ends_unit  <= 1'b0;
        second_ends_unit <= tag_spectrum;
      end
      FETCH_GRADIENT: begin
        first_word       <= {high_u, low_u};
        second_word      <= {high_v, low_v};
        first_addr       <= {block_par, 1'b0, 1'b0, tag_slot};
        second_addr      <= {block_par, 1'b0, 1'b1, tag_slot};
        first_ends_unit  <= 1'b0;
        second_ends_unit <= 1'b1;
      end
      default: begin
        first_word       <= {low_v, low_u};
        second_word      <= {low_v, low_u};
        first_addr       <= {tag_pass, 1'b1, tag_index[5:0]};
        second_addr      <= {tag_pass, 1'b1, tag_index[5:0]};
        first_ends_unit  <= 1'b1;
        second_ends_unit <= 1'b0;
      end
    endcase
  end

  // The second word goes out one cycle after the first. Groups of two reads
  // complete at most every other cycle, so it is free again in time.
  assign write_first  = pending_first;
  assign write_second = pending_second & ~pending_first;
  assign unit_written = (write_first & first_ends_unit) | (write_second & second_ends_unit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_first  <= 1'b0;
      pending_second <= 1'b0;
      progress       <= '0;
    end else if (start) begin
      pending_first  <= 1'b0;
      pending_second <= 1'b0;
      progress       <= '0;
    end else begin
      pending_first  <= separate;
      pending_second <= (separate & (mode == FETCH_REPLICA || mode == FETCH_GRADIENT)) | (pending_second & ~write_second);
      if (unit_written) begin
        progress <= progress + 7'd1;
      end
    end
  end

  assign store_write = write_first | write_second;
  assign store_addr  = write_first ? first_addr : second_addr;
  assign store_wdata = write_first ? first_word : second_word;

endmodule
