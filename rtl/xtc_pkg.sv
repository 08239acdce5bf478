// Shared types and constants of the crosstalk canceller
package xtc_pkg;

  // step clamp, from the stability bound in the specification
  localparam int STEP_MIN = 22;
  localparam int STEP_RESET = 24;

  // default pair map: {victim, aggressor} per pair
  localparam logic [17:0] PAIR_MAP_RESET = {3'b111, 3'b110, 3'b101, 3'b010, 3'b001, 3'b000};

  // one transform of a group
  typedef struct packed {
    logic       valid;
    logic       inverse;
    logic       bitrev_in;
    logic       zero_tail;
    logic [1:0] region;
  } tx_t;

  // request of an auxiliary bank client
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [2:0]  bank;
    logic [5:0]  addr;
    logic [63:0] wdata;
  } aux_req_t;

  // memory BIST broadcast to every wrapper
  typedef struct packed {
    logic       en;
    logic       men;
    logic       wen;
    logic       ren;
    logic [7:0] addr;
    logic       data;
    logic       check;
    logic       expect_bit;
    logic       clear;
  } bist_t;

  // settings held by the ring and applied by the sequencer
  typedef struct packed {
    logic        mbist_start;
    logic [4:0]  step;
    logic        freeze;
    logic [17:0] pair_map;
  } settings_t;

  // core status read back over the ring
  typedef struct packed {
    logic        mbist_running;
    logic        mbist_done;
    logic [12:0] mbist_fail;
    logic        active;
  } status_t;

  typedef enum logic [2:0] {
    BP_REPLICA  = 3'd0,
    BP_GRADIENT = 3'd1,
    BP_UPDATE12 = 3'd2,
    BP_UPDATE3  = 3'd3,
    BP_CLEAR    = 3'd4
  } bp_op_e;

  // word w of a transform in pair p lives in this bank
  function automatic logic [2:0] bank_of(input logic [1:0] pair, input logic [4:0] word);
    return {pair, ^word};
  endfunction

  // and at this address inside it
  function automatic logic [5:0] addr_of(input logic [1:0] region, input logic [4:0] word);
    return {region, word[4:1]};
  endfunction

endpackage
