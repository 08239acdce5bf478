// Four-state reset check: no control output unknown after reset
`timescale 1ns / 1ps

module x_reset_tb;

  localparam real CLK_PERIOD = 7.52;
  localparam real RING_PERIOD = 100.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int MODE_SETTLE_CYCLES = 4;
  localparam int SYNC_STAGES = 2;
  localparam int RUN_CYCLES = 1500;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         wr_valid = 1'bx;
  logic [3:0]   wr_bits = 'x;
  logic         rd_valid = 1'bx;
  logic [7:0]   rd_sample0 = 'x;
  logic [7:0]   rd_sample1 = 'x;
  logic [127:0] pt_in = 'x;
  logic         cs_ready = 1'bx;
  logic         ring_in_valid = 1'bx;
  logic [7:0]   ring_in_data = 'x;
  logic         test_mode = 1'bx;
  logic         scan_en = 1'bx;
  logic [7:0]   scan_in = 'x;

  logic         wr_ready;
  logic         rd_ready;
  logic [127:0] pt_out;
  logic         cs_valid;
  logic [9:0]   cs_sample0;
  logic [9:0]   cs_sample1;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [7:0]   scan_out;

  xtc dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // counters and flags
  int  core_cycles = 0;
  int  ring_cycles = 0;
  int  unknown = 0;
  int  checked = 0;
  int  ready_cycle = -1;
  bit  core_checking = 0;
  bit  ring_checking = 0;

  // stimulus
  // The mode pins are static in a real mode, so they turn known first. The reset lengths are then
  // counted from that point, because the reset synchronizers pass test_mode straight through.
  // Checking starts once the asserted reset has crossed its synchronizer, and the valid inputs
  // stay unknown until the reset ends.
  initial begin
    $timeformat(-9, 2, " ns", 10);
    repeat (MODE_SETTLE_CYCLES) @(posedge clk);
    test_mode = 1'b0;
    scan_en = 1'b0;
    fork
      begin
        repeat (SYNC_STAGES + 1) @(posedge clk);
        core_checking = 1;
        repeat (CORE_RESET_CYCLES - SYNC_STAGES - 1) @(posedge clk);
        #1 rst_n = 1'b1;
        wr_valid = 1'b0;
        rd_valid = 1'b0;
        cs_ready = 1'b1;
      end
      begin
        repeat (SYNC_STAGES + 1) @(posedge ring_clk);
        ring_checking = 1;
        repeat (RING_RESET_CYCLES - SYNC_STAGES - 1) @(posedge ring_clk);
        #1 ring_rst_n = 1'b1;
        ring_in_valid = 1'b0;
      end
    join
    repeat (RUN_CYCLES) @(posedge clk);
    if (ready_cycle < 0) begin
      $display("note: wr_ready never rose in %0d cycles after reset", RUN_CYCLES);
    end else begin
      $display("wr_ready rose in core cycle %0d of the check", ready_cycle);
    end
    if (unknown == 0) begin
      $display("PASS x-reset: %0d output samples known after reset, 0 unknown", checked);
    end else begin
      $display("FAIL x-reset: %0d of %0d output samples unknown after reset", unknown, checked);
    end
    $finish;
  end

  // core domain outputs
  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles++;
      checked++;
      // Icarus gets $isunknown wrong on a concatenation, so we reduce with XOR instead.
      if ((^{wr_ready, rd_ready, cs_valid, scan_out}) === 1'bx) begin
        unknown++;
        if (unknown <= 20) begin
          $display("unknown at %t, core cycle %0d: wr_ready %b rd_ready %b cs_valid %b scan_out %b",
                   $realtime, core_cycles, wr_ready, rd_ready, cs_valid, scan_out);
        end
      end
      if (ready_cycle < 0 && wr_ready === 1'b1) begin
        ready_cycle = core_cycles;
      end
    end
  end

  // ring domain output
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_cycles++;
      checked++;
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        unknown++;
        if (unknown <= 20) begin
          $display("unknown at %t, ring cycle %0d: ring_out_valid %b", $realtime, ring_cycles, ring_out_valid);
        end
      end
    end
  end

endmodule
