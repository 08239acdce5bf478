// March C- test of all 13 macros at once through the BIST ports of their wrappers.
// A start pulse clears the sticky fail flags, moves the macros to the BIST port
// and runs the six march elements over 256 addresses. The 64-word banks get a
// copy of the broadcast that idles above address 63, so each bank sees a clean
// march over its own range. Done pulses once the last compare has landed, and
// the wrapper flags then hold the fail map until the next start.
module xtc_mbist (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           start,
  output logic           done,
  output logic           running,
  output xtc_pkg::bist_t bist_256,
  output xtc_pkg::bist_t bist_64,
  input  logic [12:0]    fail,
  output logic [12:0]    fail_map
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    ENTER,
    MARCH,
    LEAVE,
    DRAIN
  } phase_e;

  // Compare lands four cycles after a read leaves here (one cycle in our
  // output register, three in the wrapper), so we wait a little longer.
  localparam logic [2:0] DRAIN_LAST = 3'd7;

  phase_e      phase;
  logic [2:0]  element;
  logic [7:0]  count;
  logic        second_op;
  logic [2:0]  drain_count;

  logic        single_op;
  logic        last_op;
  logic        descending;
  logic        write_op;
  logic        read_value;
  logic        write_value;
  logic [7:0]  address;
  logic        march_active;
  logic        men_64;
  xtc_pkg::bist_t bist_next;

  // march element decode
  assign single_op    = (element == 3'd0) || (element == 3'd5);
  assign last_op      = single_op || second_op;
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign write_op     = (element == 3'd0) || second_op;
  assign read_value   = (element == 3'd2) || (element == 3'd4);
  assign write_value  = (element == 3'd1) || (element == 3'd3);
  assign address      = descending ? ~count : count;
  assign march_active = (phase == MARCH);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= IDLE;
      element     <= 3'd0;
      count       <= 8'd0;
      second_op   <= 1'b0;
      drain_count <= 3'd0;
      done        <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= CLEAR;
          end
        end
        CLEAR: begin
          phase <= ENTER;
        end
        ENTER: begin
          phase     <= MARCH;
          element   <= 3'd0;
          count     <= 8'd0;
          second_op <= 1'b0;
        end
        MARCH: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            count     <= count + 8'd1;
            if (count == 8'd255) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                phase <= LEAVE;
              end
            end
          end
        end
        LEAVE: begin
          phase       <= DRAIN;
          drain_count <= 3'd0;
        end
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_LAST) begin
            phase <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign running = (phase != IDLE);

  // The BIST enable is high from ENTER to LEAVE with no access in either of them,
  // so every macro idles for one cycle on each side of both switch-overs.
  always_comb begin
    bist_next            = '0;
    bist_next.en         = (phase == ENTER) || (phase == MARCH) || (phase == LEAVE);
    bist_next.men        = march_active;
    bist_next.wen        = march_active && write_op;
    bist_next.ren        = march_active && !write_op;
    bist_next.addr       = address;
    bist_next.data       = write_value;
    bist_next.check      = march_active && !write_op;
    bist_next.expect_bit = read_value;
    bist_next.clear      = (phase == CLEAR);
  end

  // broadcast registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_256 <= '0;
      men_64   <= 1'b0;
    end else begin
      bist_256 <= bist_next;
      men_64   <= bist_next.men && (address[7:6] == 2'b00);
    end
  end

  always_comb begin
    bist_64     = bist_256;
    bist_64.men = men_64;
  end

  // The wrapper flags are cleared by our start and set only by our compares,
  // so they already are the held fail map.
  assign fail_map = fail;

endmodule
