// Top-level testbench of the crosstalk canceller
`timescale 1ns/1ps

module xtc_tb;

  // case files from model/gen_cases.py
  localparam int CASE_WORDS    = 32768;
  localparam int MAGIC         = 32'h5854_4331;
  localparam int HEADER_WORDS  = 8;
  localparam int SEGMENT_WORDS = 4;
  localparam int BLOCK         = 32;

  // ring protocol
  localparam logic [1:0] KIND_OTHER    = 2'b00;
  localparam logic [1:0] KIND_WRITE    = 2'b01;
  localparam logic [1:0] KIND_READ     = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;

  localparam logic [7:0] REG_STEP     = 8'h00;
  localparam logic [7:0] REG_CONTROL  = 8'h01;
  localparam logic [7:0] REG_PAIRMAP0 = 8'h02;
  localparam logic [7:0] REG_PAIRMAP1 = 8'h03;
  localparam logic [7:0] REG_PAIRMAP2 = 8'h04;
  localparam logic [7:0] REG_TEST     = 8'h05;
  localparam logic [7:0] REG_STATUS   = 8'h06;
  localparam logic [7:0] REG_FAIL0    = 8'h07;
  localparam logic [7:0] REG_FAIL1    = 8'h08;

  localparam int STATUS_DONE    = 0;
  localparam int STATUS_FAIL    = 1;
  localparam int STATUS_RUNNING = 2;
  localparam int STATUS_ACTIVE  = 3;

  // values written over the ring, as in model/gen_cases.py
  localparam logic [7:0] STEP_TRANSFER      = 8'd31;
  localparam logic [7:0] PAIRMAP1_SETTINGS  = 8'h1E;
  localparam logic [7:0] RING_PAIRMAP0      = 8'h18;
  localparam logic [7:0] RING_PAIRMAP1      = 8'h09;
  localparam logic [7:0] RING_PAIRMAP2      = 8'h02;
  localparam logic [7:0] MAX_STEP_PAIRMAP0  = 8'h2C;
  localparam logic [7:0] MAX_STEP_PAIRMAP1  = 8'h3E;
  localparam logic [7:0] MAX_STEP_PAIRMAP2  = 8'h2C;
  localparam int         SWEEP_POINTS       = 12;

  // where runs pause, reset or change settings, as in model/gen_cases.py
  localparam int CORE_RESET_FIRST    = 12 * BLOCK + 10;
  localparam int CORE_RESET_SECOND   = 10 * BLOCK + 5;
  localparam int RING_RESET_PAUSE0   = 4;
  localparam int RING_RESET_PAUSE1   = 24;
  localparam int RING_RESET_PAUSE2   = 32;
  localparam int FREEZE_AT           = 14;
  localparam int FREEZE_CHECKED      = 8;
  localparam int SETTINGS_PAUSE0     = 4;
  localparam int SETTINGS_PAUSE1     = 20;
  localparam int SETTINGS_PAUSE2     = 32;
  localparam int SETTINGS_PAUSE3     = 38;
  localparam int ALIGN_BLOCKS        = 14;
  localparam int DRAIN_BLOCKS        = 3;

  // output blocks delivered when TEST is written at full rate
  localparam int FULL_RATE_FIRST     = 3;
  localparam int FULL_RATE_SECOND    = 10;

  // STATUS polls at the end of MBIST: ring clock phases against clk, poll
  // starts in ring cycles (one per cycle of a read), reads after done
  localparam int STATUS_PHASES       = 4;
  localparam int STATUS_OFFSETS      = 3;
  localparam int STATUS_AFTER_DONE   = 3;
  localparam int STATUS_READS_MAX    = 400;

  // output blocks at which the stall run changes cs_ready
  localparam int STALL_PULSE_BLOCKS  = 12;
  localparam int STALL_RANDOM_BLOCKS = 24;
  localparam int STALL_AFTER_BLOCKS  = 30;

  // minimum reset lengths and bench timing
  localparam int  CORE_RESET_MIN   = 16;
  localparam int  STARTUP_MAX      = 125;
  localparam int  RING_RESET_MIN   = 4;
  localparam real RING_PERIOD      = 100.0;
  localparam real RING_PHASE       = 31.7;
  localparam real SETTLE_NS        = 2000.0;
  localparam int  WAIT_CYCLES      = 10000;
  localparam int  MAX_BLOCK_CYCLES = 1280;
  localparam int  WRITER_LEAD      = 2;
  localparam int  MAX_BLOCKS       = 256;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         wr_valid;
  logic [3:0]   wr_bits;
  logic         wr_ready;
  logic         rd_valid;
  logic [7:0]   rd_sample0;
  logic [7:0]   rd_sample1;
  logic         rd_ready;
  logic [127:0] pt_in;
  logic [127:0] pt_out;
  logic         cs_valid;
  logic [9:0]   cs_sample0;
  logic [9:0]   cs_sample1;
  logic         cs_ready;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  xtc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .wr_valid       (wr_valid),
    .wr_bits        (wr_bits),
    .wr_ready       (wr_ready),
    .rd_valid       (rd_valid),
    .rd_sample0     (rd_sample0),
    .rd_sample1     (rd_sample1),
    .rd_ready       (rd_ready),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .cs_valid       (cs_valid),
    .cs_sample0     (cs_sample0),
    .cs_sample1     (cs_sample1),
    .cs_ready       (cs_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string       test_name;
  real         period_ns;
  int          seed;
  longint      cycle;
  longint      ring_cycle;
  logic [31:0] cases [CASE_WORDS];
  int          step_min;
  int          step_reset;
  logic [17:0] pair_map_reset;
  int          segment_count;
  logic [12:0] mbist_expected;

  // failure

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (at %0.1f ns)", test_name, message, $realtime);
    $finish;
  endtask

  // clocks

  initial begin
    clk = 1'b0;
    period_ns = 7.52;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  bit  ring_stopped;
  bit  ring_align;
  real ring_offset;

  // With ring_align set, the next rising edge of ring_clk is held back until
  // ring_offset after a rising edge of clk, which sets the phase of the clocks.
  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0);
      if (ring_align && !ring_clk) begin
        @(posedge clk);
        #(ring_offset);
        ring_align = 1'b0;
      end
      ring_clk = ~ring_clk & ~ring_stopped;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // case file access

  function automatic int segment_field(input int segment, input int field);
    return int'(cases[HEADER_WORDS + SEGMENT_WORDS * segment + field]);
  endfunction

  function automatic int in_size(input int segment);
    return segment_field(segment, 1);
  endfunction

  function automatic int out_size(input int segment);
    return segment_field(segment, 3);
  endfunction

  // pass-through bus, random on every cycle and checked on every cycle

  logic [127:0] pt_last;
  int           pt_edges;

  always @(posedge clk) begin
    if (pt_edges >= 2 && pt_out !== pt_last)
      fail($sformatf("pt_out %h, expected %h", pt_out, pt_last));
    pt_last = pt_in;
    pt_edges++;
    pt_in <= {$urandom, $urandom, $urandom, $urandom};
  end

  // writer and read-sample drivers

  int in_base;
  int in_count;
  int wr_pos;
  int rd_pos;
  int wr_limit;
  int rd_limit;
  bit in_hold;

  function automatic logic [31:0] stimulus(input int position);
    if (position >= in_count)
      return 32'h0;
    return cases[in_base + position];
  endfunction

  always @(posedge clk) begin
    logic [31:0] wr_word;
    logic [31:0] rd_word;
    if (wr_valid && wr_ready)
      wr_pos++;
    if (rd_valid && rd_ready)
      rd_pos++;
    wr_word = stimulus(wr_pos);
    rd_word = stimulus(rd_pos);
    wr_valid   <= !in_hold && wr_pos < wr_limit;
    wr_bits    <= wr_word[19:16];
    rd_valid   <= !in_hold && rd_pos < rd_limit;
    rd_sample0 <= rd_word[7:0];
    rd_sample1 <= rd_word[15:8];
  end

  // detector side

  typedef enum int {READY_ON, READY_PULSE, READY_RANDOM, READY_OFF} ready_mode_e;
  ready_mode_e ready_mode;
  int          ready_gap;

  always @(posedge clk) begin
    case (ready_mode)
      READY_ON:
        cs_ready <= 1'b1;
      READY_PULSE: begin
        if (ready_gap == 0) begin
          cs_ready  <= 1'b0;
          ready_gap = 3 + int'($urandom % 7);
        end else begin
          cs_ready  <= 1'b1;
          ready_gap--;
        end
      end
      READY_RANDOM:
        cs_ready <= 1'($urandom);
      default:
        cs_ready <= 1'b0;
    endcase
  end

  // output checker

  int          out_segment;
  int          out_base;
  int          out_count;
  int          out_pos;
  bit          out_enable;
  longint      block_start [MAX_BLOCKS];
  bit          stalled;
  logic [19:0] stalled_data;

  always @(posedge clk) begin
    logic [19:0] expected;
    logic [19:0] got;
    got = {cs_sample1, cs_sample0};
    if (out_enable && rst_n && stalled && !(cs_valid === 1'b1 && got === stalled_data))
      fail($sformatf("cs output changed while cs_ready was low (valid %b, %h, held %h)",
                     cs_valid, got, stalled_data));
    stalled = out_enable && rst_n && cs_valid === 1'b1 && !cs_ready;
    stalled_data = got;
    if (out_enable && cs_valid !== 1'b0 && cs_ready) begin
      if (cs_valid !== 1'b1)
        fail("cs_valid unknown");
      if (out_pos >= out_count)
        fail($sformatf("unexpected output in segment %0d after its %0d samples", out_segment, out_count));
      expected = cases[out_base + out_pos][19:0];
      if (got !== expected)
        fail($sformatf("segment %0d sample %0d (block %0d): expected cs0 %0d cs1 %0d, got cs0 %0d cs1 %0d",
                       out_segment, out_pos, out_pos / BLOCK,
                       $signed(expected[9:0]), $signed(expected[19:10]),
                       $signed(got[9:0]), $signed(got[19:10])));
      if (out_pos % BLOCK == 0 && out_pos / BLOCK < MAX_BLOCKS)
        block_start[out_pos / BLOCK] = cycle;
      out_pos++;
    end
  end

  // ports stay quiet in core reset and just after it

  int  core_low;
  int  core_high;
  bit  core_released;
  bit  starting;
  bit  set_waiting;

  // With the ring out of reset, the core's request for a set is answered
  // while the weights are still being cleared (about 110 cycles), so wr_ready
  // must rise as soon as the clear ends.
  always @(posedge clk) begin
    if (!rst_n) begin
      core_low++;
      core_high   = 0;
      starting    = 1'b1;
      set_waiting = ring_rst_n && core_released;
    end else begin
      core_low = 0;
      core_high++;
    end
    if (starting && rst_n) begin
      if (wr_ready === 1'b1) begin
        $display("start-up took %0d cycles", core_high);
        starting = 1'b0;
      end else if (set_waiting && core_high > STARTUP_MAX) begin
        fail($sformatf("no wr_ready %0d cycles after a core reset with the ring running", core_high));
      end
    end
    if (!test_mode && core_low >= 4 && (wr_ready !== 1'b0 || rd_ready !== 1'b0 || cs_valid !== 1'b0))
      fail($sformatf("port active in core reset (wr_ready %b rd_ready %b cs_valid %b)",
                     wr_ready, rd_ready, cs_valid));
    if (core_released && core_high >= 1 && core_high <= 8 &&
        (wr_ready !== 1'b0 || rd_ready !== 1'b0 || cs_valid !== 1'b0))
      fail($sformatf("port active %0d cycles after core reset (wr_ready %b rd_ready %b cs_valid %b)",
                     core_high, wr_ready, rd_ready, cs_valid));
  end

  // ring host

  // Packets go out on ring_in at falling edges, and ring_out is sampled on
  // rising edges.

  logic [23:0] ring_rx [$];
  longint      ring_rx_time [$];
  int          ring_rx_bytes;
  logic [15:0] ring_rx_head;
  longint      ring_rx_first;
  bit          ring_enable;
  int          ring_low;
  longint      ring_sent;
  bit          fragments_allowed;
  int          fragments;

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_low++;
    else
      ring_low = 0;
    if (ring_low >= 4 && ring_out_valid !== 1'b0)
      fail("ring_out_valid high in ring reset");
    if (!ring_rst_n || !ring_enable) begin
      ring_rx_bytes = 0;
    end else if (ring_out_valid === 1'b1) begin
      case (ring_rx_bytes)
        0: begin
          ring_rx_head[15:8] = ring_out_data;
          ring_rx_first = ring_cycle;
        end
        1: ring_rx_head[7:0] = ring_out_data;
        default: begin
          ring_rx.push_back({ring_rx_head, ring_out_data});
          ring_rx_time.push_back(ring_rx_first);
        end
      endcase
      ring_rx_bytes = (ring_rx_bytes + 1) % 3;
    end else if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid unknown");
    end else if (ring_rx_bytes != 0) begin
      if (!fragments_allowed)
        fail($sformatf("packet cut short on ring_out after %0d bytes", ring_rx_bytes));
      fragments++;
      ring_rx_bytes = 0;
    end
  end

  task automatic ring_send(input logic [7:0] head, input logic [7:0] addr, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = head;
    ring_sent     = ring_cycle;
    @(negedge ring_clk);
    ring_in_data  = addr;
    @(negedge ring_clk);
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'($urandom);
  endtask

  task automatic ring_receive(output logic [23:0] packet, output longint latency, input string what);
    int waited;
    waited = 0;
    while (ring_rx.size() == 0) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 40)
        fail($sformatf("no packet on ring_out for %s", what));
    end
    packet  = ring_rx.pop_front();
    latency = ring_rx_time.pop_front() - ring_sent;
  endtask

  task automatic ring_flush();
    ring_rx.delete();
    ring_rx_time.delete();
  endtask

  task automatic ring_expect_none(input int cycles, input string what);
    repeat (cycles) @(negedge ring_clk);
    if (ring_rx.size() != 0)
      fail($sformatf("unexpected packet %h on ring_out after %s", ring_rx[0], what));
  endtask

  task automatic ring_access(input logic [1:0] kind, input logic [7:0] addr, input logic [7:0] data,
                             output logic [7:0] value);
    logic [23:0] packet;
    longint      latency;
    string       what;
    what = $sformatf("%s of register %h", kind == KIND_WRITE ? "write" : "read", addr);
    ring_send({kind, 6'd0}, addr, data);
    ring_receive(packet, latency, what);
    if (packet[23:16] !== {KIND_RESPONSE, 6'd0} || packet[15:8] !== addr)
      fail($sformatf("response %h to the %s", packet, what));
    value = packet[7:0];
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [7:0] data, input logic [7:0] expected);
    logic [7:0] value;
    ring_access(KIND_WRITE, addr, data, value);
    if (value !== expected)
      fail($sformatf("write of %h to register %h answered %h, expected %h", data, addr, value, expected));
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [7:0] value);
    ring_access(KIND_READ, addr, 8'($urandom), value);
  endtask

  task automatic ring_check(input logic [7:0] addr, input logic [7:0] expected);
    logic [7:0] value;
    ring_read(addr, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
  endtask

  // A forwarded packet must come out unchanged apart from the hop count, two
  // ring cycles after it went in.
  task automatic ring_forward(input logic [7:0] head, input logic [7:0] addr, input logic [7:0] data,
                              input logic [7:0] expected_head);
    logic [23:0] packet;
    longint      latency;
    ring_send(head, addr, data);
    ring_receive(packet, latency, $sformatf("forwarded packet %h%h%h", head, addr, data));
    if (packet !== {expected_head, addr, data})
      fail($sformatf("packet %h%h%h forwarded as %h", head, addr, data, packet));
    if (latency != 2)
      fail($sformatf("packet %h%h%h forwarded after %0d ring cycles", head, addr, data, latency));
  endtask

  function automatic logic [7:0] step_late();
    return 8'(step_min + 1 != step_reset ? step_min + 1 : step_min + 3);
  endfunction

  function automatic logic [7:0] clamped_step(input int value);
    return 8'((value & 31) < step_min ? step_min : (value & 31));
  endfunction

  task automatic check_reset_registers();
    ring_check(REG_STEP, 8'(step_reset));
    ring_check(REG_CONTROL, 8'h00);
    ring_check(REG_PAIRMAP0, {2'b00, pair_map_reset[5:0]});
    ring_check(REG_PAIRMAP1, {2'b00, pair_map_reset[11:6]});
    ring_check(REG_PAIRMAP2, {2'b00, pair_map_reset[17:12]});
    ring_check(REG_TEST, 8'h00);
  endtask

  // Test mode moves the ring node onto clk and holds both resets released.
  // With ring_clk stopped, a write and a read sent on clk must each come back
  // two clk cycles later.
  task automatic ring_in_test_mode();
    logic [7:0] sent [6];
    logic [7:0] expected [6];
    sent     = '{{KIND_WRITE, 6'd0}, REG_STEP, 8'h1A, {KIND_READ, 6'd0}, REG_PAIRMAP1, 8'h00};
    expected = '{{KIND_RESPONSE, 6'd0}, REG_STEP, 8'h1A,
                 {KIND_RESPONSE, 6'd0}, REG_PAIRMAP1, {2'b00, pair_map_reset[11:6]}};
    repeat (RING_RESET_MIN) @(negedge ring_clk);
    ring_stopped = 1'b1;
    #(RING_PERIOD);
    @(negedge clk);
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    for (int edge_index = 0; edge_index < 10; edge_index++) begin
      if (edge_index >= 2 && edge_index < 8) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== expected[edge_index - 2])
          fail($sformatf("test mode: ring_out byte %0d is %b %h, expected %h",
                         edge_index - 2, ring_out_valid, ring_out_data, expected[edge_index - 2]));
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("test mode: ring_out_valid %b %0d cycles after the packet", ring_out_valid, edge_index));
      end
      ring_in_valid = edge_index < 6;
      ring_in_data  = edge_index < 6 ? sent[edge_index] : 8'h00;
      @(negedge clk);
    end
    test_mode    = 1'b0;
    ring_stopped = 1'b0;
    $display("test mode: ring node answered on clk");
  endtask

  // waits

  task automatic settle();
    #(SETTLE_NS);
  endtask

  task automatic wait_outputs(input int count, input string what);
    int waited;
    int seen;
    waited = 0;
    seen = out_pos;
    while (out_pos < count) begin
      @(negedge clk);
      waited++;
      // the limit counts cycles without a new output
      if (out_pos != seen) begin
        seen = out_pos;
        waited = 0;
      end
      if (waited > WAIT_CYCLES)
        fail($sformatf("%s: %0d of %0d outputs of segment %0d after %0d cycles, %0d writer and %0d read samples taken",
                       what, out_pos, count, out_segment, waited, wr_pos, rd_pos));
    end
  endtask

  task automatic wait_accepted(input int writers, input int reads, input string what);
    int waited;
    int seen;
    waited = 0;
    seen = wr_pos + rd_pos;
    while (wr_pos < writers || rd_pos < reads) begin
      @(negedge clk);
      waited++;
      if (wr_pos + rd_pos != seen) begin
        seen = wr_pos + rd_pos;
        waited = 0;
      end
      if (waited > WAIT_CYCLES)
        fail($sformatf("%s: inputs not taken (writer %0d of %0d, read %0d of %0d)",
                       what, wr_pos, writers, rd_pos, reads));
    end
  endtask

  // segments

  task automatic input_segment(input int segment);
    if (segment >= segment_count)
      fail($sformatf("case file has no segment %0d", segment));
    in_base    = segment_field(segment, 0);
    in_count   = in_size(segment);
    wr_pos     = 0;
    rd_pos     = 0;
    wr_limit   = 0;
    rd_limit   = 0;
  endtask

  task automatic output_segment(input int segment);
    out_segment = segment;
    out_base    = segment_field(segment, 2);
    out_count   = out_size(segment);
    out_pos     = 0;
  endtask

  task automatic feed(input int writers, input int reads);
    if (writers > in_count || reads > in_count)
      fail("feed beyond the case data");
    wr_limit = writers;
    rd_limit = reads;
  endtask

  task automatic feed_blocks(input int blocks);
    feed(BLOCK * blocks, BLOCK * blocks);
  endtask

  // Stop both streams half way into block k and wait until block k-1 has been
  // delivered, so every earlier block has started. A set that arrives now
  // applies from block k exactly, which the model mirrors.
  task automatic pause_at(input int block);
    feed(BLOCK * block + BLOCK / 2, BLOCK * block + BLOCK / 2);
    wait_accepted(BLOCK * block + BLOCK / 2, BLOCK * block + BLOCK / 2, $sformatf("pause at block %0d", block));
    wait_outputs(BLOCK * block, $sformatf("pause at block %0d", block));
  endtask

  task automatic finish_segment(input string what);
    feed(in_count, in_count);
    wait_outputs(out_count, what);
  endtask

  // resets

  // The core reset is held for cycles clk periods. Inputs are withdrawn while
  // the reset synchronizer catches up, then the next segment is offered for
  // the rest of the reset and from the first cycle after it.
  task automatic core_reset(input int cycles, input int next_segment, input int first_limit);
    @(negedge clk);
    rst_n   = 1'b0;
    in_hold = 1'b1;
    repeat (3) @(negedge clk);
    input_segment(next_segment);
    feed(first_limit, first_limit);
    in_hold = 1'b0;
    repeat (cycles - 3) @(negedge clk);
    rst_n = 1'b1;
    output_segment(next_segment);
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_RESET_MIN) @(negedge ring_clk);
    ring_flush();
  endtask

  // Both resets asserted now, each held for its minimum length.
  task automatic both_resets(input int next_segment);
    realtime start;
    start      = $realtime;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    in_hold    = 1'b1;
    #(4.5 * period_ns);
    input_segment(next_segment);
    in_hold = 1'b0;
    #(CORE_RESET_MIN * period_ns - ($realtime - start));
    rst_n = 1'b1;
    output_segment(next_segment);
    #(RING_RESET_MIN * RING_PERIOD - ($realtime - start));
    ring_rst_n = 1'b1;
    ring_flush();
  endtask

  // memory BIST

  task automatic start_mbist();
    logic [23:0] packet;
    longint      latency;
    ring_send({KIND_WRITE, 6'd0}, REG_TEST, 8'h01);
    ring_receive(packet, latency, "write of TEST");
    if (packet[23:8] !== {KIND_RESPONSE, 6'd0, REG_TEST} || packet[7:1] !== 7'd0)
      fail($sformatf("response %h to the MBIST start", packet));
  endtask

  task automatic check_fail_map();
    logic [7:0] value;
    ring_check(REG_FAIL0, mbist_expected[7:0]);
    ring_read(REG_FAIL1, value);
    if (value[4:0] !== mbist_expected[12:8])
      fail($sformatf("MBIST_FAIL1 reads %h, expected fail map %h", value, mbist_expected));
  endtask

  // The input segment ends where MBIST stops the ports. Each port is offered
  // up to the count that the other has reached, so the lagging port can catch
  // up and the leading one gets nothing more, and only the complete blocks
  // taken so far may give output.
  task automatic close_segment();
    int taken;
    taken = wr_pos > rd_pos ? wr_pos : rd_pos;
    feed(taken, taken);
    out_count = taken / BLOCK * BLOCK;
    $display("MBIST running with %0d writer and %0d read samples taken, %0d outputs delivered",
             wr_pos, rd_pos, out_pos);
    if (out_pos > out_count)
      fail($sformatf("%0d outputs from %0d complete blocks", out_pos, taken / BLOCK));
  endtask

  task automatic check_drained();
    $display("MBIST done with %0d writer and %0d read samples taken, %0d outputs delivered",
             wr_pos, rd_pos, out_pos);
    if (wr_pos != rd_pos)
      fail($sformatf("streams left unequal by MBIST: %0d writer and %0d read samples", wr_pos, rd_pos));
    if (out_pos != out_count)
      fail($sformatf("%0d of the %0d outputs of the %0d complete blocks taken came out before MBIST ended",
                     out_pos, out_count, out_count / BLOCK));
  endtask

  task automatic run_mbist(input bit hold_inputs, input bit close_inputs = 1'b0);
    logic [7:0] status;
    int         polls;
    bit         closed;
    start_mbist();
    closed = 1'b0;
    polls = 0;
    do begin
      #(1000.0);
      ring_read(REG_STATUS, status);
      if (status[STATUS_RUNNING] || status[STATUS_DONE]) begin
        in_hold |= hold_inputs;
        if (close_inputs && !closed)
          close_segment();
        closed = 1'b1;
      end
      polls++;
      if (polls > 400)
        fail($sformatf("MBIST not done, STATUS %h", status));
    end while (!status[STATUS_DONE] || status[STATUS_RUNNING]);
    if (close_inputs)
      check_drained();
    if (status[STATUS_FAIL] !== (mbist_expected != 13'd0))
      fail($sformatf("MBIST STATUS %h, expected fail map %h", status, mbist_expected));
    check_fail_map();
    $display("MBIST done after %0d status polls, fail map %h", polls, mbist_expected);
  endtask

  // STATUS is read in back-to-back packets from the TEST write until
  // STATUS_AFTER_DONE reads after the first one with done. At the end of the
  // run, running must fall in the read in which done rises, and that read must
  // show the fail bit of the run. Errors are counted, not fatal, so every
  // phase is reported.
  task automatic poll_status(input string run, input longint test_cycle, output int first_done,
                             inout int errors);
    logic [7:0]  read_bytes [3];
    longint      sent [$];
    logic [23:0] packet;
    logic [7:0]  status;
    longint      read_cycle;
    int          byte_index;
    int          reads;
    int          after_done;
    bit          running_seen;
    bit          done_seen;
    bit          stopping;
    string       problem;
    read_bytes = '{{KIND_READ, 6'd0}, REG_STATUS, 8'h00};
    byte_index   = 0;
    reads        = 0;
    after_done   = 0;
    running_seen = 1'b0;
    done_seen    = 1'b0;
    stopping     = 1'b0;
    first_done   = -1;
    forever begin
      @(negedge ring_clk);

      // responses, in the order of the reads
      while (ring_rx.size() > 0) begin
        packet = ring_rx.pop_front();
        void'(ring_rx_time.pop_front());
        if (sent.size() == 0)
          fail($sformatf("%s: response %h to no read", run, packet));
        read_cycle = sent.pop_front() - test_cycle;
        if (packet[23:8] !== {KIND_RESPONSE, 6'd0, REG_STATUS} || $isunknown(packet[7:0]))
          fail($sformatf("%s: response %h to a read of STATUS", run, packet));
        status  = packet[7:0];
        problem = "";
        if (!done_seen) begin
          if (status[STATUS_DONE]) begin
            done_seen  = 1'b1;
            first_done = int'(read_cycle);
            if (!running_seen)
              problem = "done without an earlier read with running";
            else if (status[STATUS_RUNNING])
              problem = "done rose before running fell";
            else if (status[STATUS_FAIL] !== (mbist_expected != 13'd0))
              problem = "first read with done has the wrong fail bit";
          end else if (status[STATUS_RUNNING]) begin
            running_seen = 1'b1;
          end else if (running_seen) begin
            problem = "neither running nor done after running";
          end
        end else begin
          after_done++;
          if (!status[STATUS_DONE] || status[STATUS_RUNNING])
            problem = "running or not done after done";
          else if (status[STATUS_FAIL] !== (mbist_expected != 13'd0))
            problem = "wrong fail bit after done";
        end
        if (problem != "") begin
          $display("%s: STATUS %h %0d ring cycles after the TEST write, %s (fail map %h)",
                   run, status, read_cycle, problem, mbist_expected);
          errors++;
        end
      end

      if (byte_index == 0 && (stopping || after_done >= STATUS_AFTER_DONE)) begin
        stopping      = 1'b1;
        ring_in_valid = 1'b0;
        if (sent.size() == 0)
          break;
        continue;
      end
      if (byte_index == 0) begin
        sent.push_back(ring_cycle);
        reads++;
        if (reads > STATUS_READS_MAX)
          fail($sformatf("%s: MBIST not done after %0d STATUS reads", run, reads));
      end
      ring_in_valid = 1'b1;
      ring_in_data  = read_bytes[byte_index];
      byte_index    = (byte_index + 1) % 3;
    end
    $display("%s: %0d STATUS reads, first with done %0d ring cycles after the TEST write",
             run, reads, first_done);
  endtask

  // both resets from time zero

  task automatic start_up(input int core_cycles, input int ring_cycles);
    fork
      begin
        #(core_cycles * period_ns + 0.25 * period_ns);
        rst_n = 1'b1;
      end
      begin
        #(ring_cycles * RING_PERIOD + 10.0);
        ring_rst_n = 1'b1;
      end
    join
    core_released = 1'b1;
    ring_enable   = 1'b1;
    out_enable    = 1'b1;
    output_segment(0);
    input_segment(0);
    repeat (RING_RESET_MIN) @(negedge ring_clk);
  endtask

  task automatic fast_step();
    ring_write(REG_STEP, 8'h00, 8'(step_min));
    settle();
  endtask

  // runs

  task automatic run_workload();
    longint longest;
    fast_step();
    feed(in_count, in_count);
    wait_outputs(out_count, "workload");
    longest = 0;
    for (int block = 4; block < out_count / BLOCK; block++)
      if (block_start[block] - block_start[block - 1] > longest)
        longest = block_start[block] - block_start[block - 1];
    for (int block = 1; block < out_count / BLOCK; block++)
      $display("block %0d starts at cycle %0d, %0d after the previous one",
               block, block_start[block], block_start[block] - block_start[block - 1]);
    $display("FIGURE block_cycles %0d", longest);
    if (longest > MAX_BLOCK_CYCLES)
      fail($sformatf("block interval %0d cycles, limit %0d", longest, MAX_BLOCK_CYCLES));
  endtask

  task automatic run_full_scale();
    fast_step();
    finish_segment("full scale");
  endtask

  task automatic run_stalls();
    longint stop_cycle;
    int     taken;
    fast_step();
    ready_mode = READY_PULSE;
    feed(in_count, in_count);
    wait_outputs(STALL_PULSE_BLOCKS * BLOCK, "one-cycle stalls");
    ready_mode = READY_RANDOM;
    wait_outputs(STALL_RANDOM_BLOCKS * BLOCK, "random stalls");
    ready_mode = READY_OFF;
    repeat (2) @(negedge clk);
    stop_cycle = cycle;
    taken      = out_pos;
    repeat (4 * MAX_BLOCK_CYCLES) @(negedge clk);
    if (out_pos != taken)
      fail("outputs taken while cs_ready was low");
    ready_mode = READY_PULSE;
    wait_outputs(STALL_AFTER_BLOCKS * BLOCK, "after the long stall");
    ready_mode = READY_ON;
    wait_outputs(out_count, "stalls");
    $display("stall of %0d cycles, %0d samples offered and taken meanwhile", cycle - stop_cycle, wr_pos);
  endtask

  task automatic run_core_reset();
    fast_step();
    feed(in_count, in_count);
    wait_outputs(CORE_RESET_FIRST, "before the first core reset");
    core_reset(CORE_RESET_MIN + int'($urandom % 24), 1, in_size(1));
    wait_outputs(CORE_RESET_SECOND, "before the second core reset");
    core_reset(CORE_RESET_MIN + int'($urandom % 24), 2, in_size(2));
    wait_outputs(out_count, "after the second core reset");
    ring_check(REG_STEP, 8'(step_min));
  endtask

  task automatic run_ring_reset();
    logic [23:0] packet;
    longint      latency;
    int          waited;
    logic [7:0]  status;
    pause_at(RING_RESET_PAUSE0);
    ring_write(REG_STEP, 8'h00, 8'(step_min));
    ring_write(REG_PAIRMAP1, PAIRMAP1_SETTINGS, PAIRMAP1_SETTINGS);
    settle();
    pause_at(RING_RESET_PAUSE1);

    // A read sent in the first cycle after the reset may be answered or
    // ignored. Its tail can arrive as a packet cut short, which the node may
    // pass on as a fragment because it forwards with two cycles of latency.
    fragments_allowed = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n    = 1'b1;
    ring_flush();
    ring_in_valid = 1'b1;
    ring_in_data  = {KIND_READ, 6'd0};
    ring_sent     = ring_cycle;
    @(negedge ring_clk);
    ring_in_data  = REG_STEP;
    @(negedge ring_clk);
    ring_in_data  = 8'h00;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (12) @(negedge ring_clk);
    if (ring_rx.size() > 1)
      fail("more than one packet for one read after the ring reset");
    if (ring_rx.size() == 1) begin
      ring_receive(packet, latency, "first read after the ring reset");
      if (packet !== {KIND_RESPONSE, 6'd0, REG_STEP, 8'(step_reset)})
        fail($sformatf("response %h to the read in the first cycle after the ring reset", packet));
    end else begin
      $display("read in the first cycle after the ring reset was ignored, %0d fragments", fragments);
    end
    fragments_allowed = 1'b0;
    check_reset_registers();
    settle();

    // Freeze first, so the reset values are a change for the core whether
    // or not the STEP write in flight gets through.
    pause_at(RING_RESET_PAUSE2);
    ring_write(REG_CONTROL, 8'h01, 8'h01);
    settle();
    ring_send({KIND_WRITE, 6'd0}, REG_STEP, STEP_TRANSFER);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_MIN + 1) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_flush();
    check_reset_registers();
    settle();
    finish_segment("after the ring resets");

    // An MBIST start still waiting behind a transfer is lost in a ring reset.
    // The STEP write keeps the transfer busy for about eight ring cycles, and
    // the reset lands one cycle after the start was written.
    fragments_allowed = 1'b1;
    ring_send({KIND_WRITE, 6'd0}, REG_STEP, STEP_TRANSFER);
    ring_send({KIND_WRITE, 6'd0}, REG_TEST, 8'h01);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_MIN) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_flush();
    fragments_allowed = 1'b0;
    check_reset_registers();
    for (int poll = 0; poll < 8; poll++) begin
      ring_read(REG_STATUS, status);
      if (status[STATUS_RUNNING] || status[STATUS_DONE])
        fail($sformatf("MBIST started by a write lost in a ring reset, STATUS %h", status));
    end
  endtask

  task automatic run_both_resets();
    real offset;
    fast_step();
    finish_segment("after the first resets");
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      ring_send({KIND_WRITE, 6'd0}, REG_STEP, STEP_TRANSFER);
      offset = 61.0 * point + 7.0;
      #(offset);
      both_resets(point + 1);
      #(3.0 * RING_PERIOD);
      ring_flush();
      check_reset_registers();
      fast_step();
      finish_segment($sformatf("after both resets, %0.0f ns into the transfer", offset));
    end
  endtask

  task automatic run_mbist_test();
    logic [7:0] status;
    fast_step();
    finish_segment("before MBIST");
    run_mbist(1'b0);
    if (mbist_expected != 13'd0)
      return;
    input_segment(1);
    output_segment(1);
    finish_segment("after MBIST");
    core_reset(CORE_RESET_MIN + 4, 2, in_size(2));
    for (int poll = 0; poll < 12; poll++) begin
      ring_read(REG_STATUS, status);
      if (status[STATUS_RUNNING] || status[STATUS_DONE])
        fail($sformatf("MBIST runs again after a core reset, STATUS %h", status));
    end
    wait_outputs(out_count, "after the core reset");
  endtask

  task automatic run_freeze_resets();
    fast_step();
    pause_at(FREEZE_AT);
    ring_write(REG_CONTROL, 8'h01, 8'h01);
    settle();
    feed(in_count, in_count);
    wait_outputs((FREEZE_AT + FREEZE_CHECKED) * BLOCK, "frozen");
    core_reset(CORE_RESET_MIN + 8, 1, 4 * BLOCK + BLOCK / 2);
    ring_check(REG_CONTROL, 8'h01);
    pause_at(4);
    ring_reset(RING_RESET_MIN + 2);
    ring_check(REG_CONTROL, 8'h00);
    ring_check(REG_STEP, 8'(step_reset));
    ring_write(REG_STEP, 8'h00, 8'(step_min));
    settle();
    finish_segment("after the ring reset");
  endtask

  task automatic run_max_step();
    ring_write(REG_PAIRMAP0, MAX_STEP_PAIRMAP0, MAX_STEP_PAIRMAP0);
    ring_write(REG_PAIRMAP1, MAX_STEP_PAIRMAP1, MAX_STEP_PAIRMAP1);
    ring_write(REG_PAIRMAP2, MAX_STEP_PAIRMAP2, MAX_STEP_PAIRMAP2);
    fast_step();
    ring_check(REG_STEP, 8'(step_min));
    ring_check(REG_PAIRMAP1, MAX_STEP_PAIRMAP1);
    finish_segment("largest step");
  endtask

  task automatic run_settings();
    pause_at(SETTINGS_PAUSE0);
    ring_write(REG_STEP, 8'h00, 8'(step_min));
    settle();
    pause_at(SETTINGS_PAUSE1);
    ring_write(REG_PAIRMAP1, PAIRMAP1_SETTINGS, PAIRMAP1_SETTINGS);
    settle();
    pause_at(SETTINGS_PAUSE2);
    ring_write(REG_CONTROL, 8'h01, 8'h01);
    settle();
    pause_at(SETTINGS_PAUSE3);
    ring_write(REG_CONTROL, 8'h00, 8'h00);
    ring_write(REG_STEP, step_late(), step_late());
    ring_check(REG_STEP, step_late());
    ring_check(REG_CONTROL, 8'h00);
    ring_check(REG_PAIRMAP0, {2'b00, pair_map_reset[5:0]});
    ring_check(REG_PAIRMAP1, PAIRMAP1_SETTINGS);
    ring_check(REG_PAIRMAP2, {2'b00, pair_map_reset[17:12]});
    settle();
    finish_segment("after the settings changes");
  endtask

  // With read_lags set, the read port stops one sample short of a block
  // boundary and is offered again only once MBIST runs, so the writer is
  // ahead across the boundary and the alignment completes that block.
  task automatic full_rate_mbist(input int blocks_out, input bit read_lags);
    feed(in_count, in_count);
    wait_outputs(blocks_out * BLOCK, $sformatf("segment %0d before MBIST", out_segment));
    if (read_lags) begin
      feed(in_count, (rd_pos / BLOCK + 1) * BLOCK - 1);
      wait_accepted(rd_limit + 1, rd_limit, "read port held");
      $display("MBIST requested with %0d writer and %0d read samples taken", wr_pos, rd_pos);
    end
    run_mbist(1'b0, 1'b1);
    if (wr_pos >= in_count)
      fail($sformatf("case segment %0d ran out before MBIST stopped the ports", out_segment));
  endtask

  task automatic run_mbist_align();
    int lead_limit;
    fast_step();
    lead_limit = ALIGN_BLOCKS * BLOCK + BLOCK / 2 + WRITER_LEAD;
    feed(lead_limit, ALIGN_BLOCKS * BLOCK + BLOCK / 2);
    wait_accepted(ALIGN_BLOCKS * BLOCK + BLOCK / 2 + 1, ALIGN_BLOCKS * BLOCK + BLOCK / 2, "writer ahead");
    wait_outputs(ALIGN_BLOCKS * BLOCK, "before MBIST");
    repeat (50) @(negedge clk);
    $display("MBIST requested with %0d writer and %0d read samples taken", wr_pos, rd_pos);
    feed(lead_limit, lead_limit);
    run_mbist(1'b1);
    if (wr_pos != rd_pos)
      fail($sformatf("streams left unequal by MBIST: %0d writer and %0d read samples", wr_pos, rd_pos));
    if (out_pos != out_count)
      fail("outputs missing before MBIST");
    input_segment(1);
    output_segment(1);
    in_hold = 1'b0;
    finish_segment("after MBIST");

    // Three blocks offered from start-up on, and TEST written right after the
    // last sample time is taken, so the later blocks are still in the core.
    both_resets(2);
    feed_blocks(DRAIN_BLOCKS);
    wait_accepted(DRAIN_BLOCKS * BLOCK, DRAIN_BLOCKS * BLOCK, "before MBIST");
    $display("MBIST requested with %0d sample times taken and %0d outputs delivered", wr_pos, out_pos);
    run_mbist(1'b0, 1'b1);

    // inputs on every cycle, then blocks whose replica is no longer zero
    input_segment(3);
    output_segment(3);
    fast_step();
    full_rate_mbist(FULL_RATE_FIRST, 1'b0);
    input_segment(4);
    output_segment(4);
    full_rate_mbist(FULL_RATE_SECOND, 1'b1);
    input_segment(5);
    output_segment(5);
    finish_segment("after the last MBIST");
  endtask

  task automatic run_ring();
    logic [7:0] value;
    logic [7:0] status;
    check_reset_registers();
    ring_check(8'h09, 8'h00);
    ring_check(8'h40, 8'h00);
    ring_check(8'hFF, 8'h00);

    $display("ring: clamp");
    ring_write(REG_STEP, 8'd5, clamped_step(5));
    ring_check(REG_STEP, clamped_step(5));
    ring_write(REG_STEP, 8'd31, 8'd31);
    ring_write(REG_STEP, 8'(step_reset), 8'(step_reset));

    $display("ring: unused address");
    ring_write(8'h20, 8'h55, 8'h00);
    ring_check(8'h20, 8'h00);

    $display("ring: forwarding");
    ring_forward({KIND_WRITE, 6'd1}, REG_STEP, 8'd31, {KIND_WRITE, 6'd0});
    ring_forward({KIND_READ, 6'd3}, REG_CONTROL, 8'h77, {KIND_READ, 6'd2});
    ring_forward({KIND_OTHER, 6'd5}, 8'h12, 8'h34, {KIND_OTHER, 6'd5});
    ring_forward({KIND_RESPONSE, 6'd7}, REG_CONTROL, 8'h99, {KIND_RESPONSE, 6'd7});
    ring_forward({KIND_RESPONSE, 6'd0}, REG_STEP, 8'h10, {KIND_RESPONSE, 6'd0});
    ring_check(REG_STEP, 8'(step_reset));

    $display("ring: packet cut short");
    fragments_allowed = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {KIND_WRITE, 6'd0};
    @(negedge ring_clk);
    ring_in_data  = REG_STEP;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_expect_none(8, "a packet cut short");
    ring_check(REG_STEP, 8'(step_reset));
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {KIND_OTHER, 6'd4};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_expect_none(8, "a packet of one byte");
    fragments_allowed = 1'b0;
    $display("%0d fragments after packets cut short", fragments);

    $display("ring: packets back to back");
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {KIND_READ, 6'd0};
    @(negedge ring_clk);
    ring_in_data  = REG_PAIRMAP0;
    @(negedge ring_clk);
    ring_in_data  = 8'h00;
    @(negedge ring_clk);
    ring_in_data  = {KIND_READ, 6'd0};
    @(negedge ring_clk);
    ring_in_data  = REG_PAIRMAP2;
    @(negedge ring_clk);
    ring_in_data  = 8'h00;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (10) @(negedge ring_clk);
    if (ring_rx.size() != 2 ||
        ring_rx[0] !== {KIND_RESPONSE, 6'd0, REG_PAIRMAP0, 2'b00, pair_map_reset[5:0]} ||
        ring_rx[1] !== {KIND_RESPONSE, 6'd0, REG_PAIRMAP2, 2'b00, pair_map_reset[17:12]})
      fail($sformatf("%0d responses to two reads sent back to back", ring_rx.size()));
    ring_flush();

    $display("ring: traffic with every pair on victim 0");
    ring_write(REG_PAIRMAP0, RING_PAIRMAP0, RING_PAIRMAP0);
    ring_write(REG_PAIRMAP1, RING_PAIRMAP1, RING_PAIRMAP1);
    ring_write(REG_PAIRMAP2, RING_PAIRMAP2, RING_PAIRMAP2);
    fast_step();
    feed(in_count, in_count);
    wait_outputs(2 * BLOCK, "pair map with one victim");
    ring_read(REG_STATUS, status);
    if (!status[STATUS_ACTIVE] || status[STATUS_RUNNING])
      fail($sformatf("STATUS %h in traffic", status));
    wait_outputs(out_count, "pair map with one victim");
    ring_check(REG_PAIRMAP1, RING_PAIRMAP1);
  endtask

  // One MBIST run for every ring clock phase and poll start. Both resets come
  // before each run, so that it begins with done low and an empty fail map.
  // For each phase, the three poll starts must put the first read with done
  // in three consecutive ring cycles, so some read lands in each of the first
  // three ring cycles after done crosses.
  task automatic run_mbist_status();
    int         first_done [STATUS_OFFSETS];
    int         errors;
    int         polls;
    int         earliest;
    int         latest;
    logic [7:0] status;
    string      run;
    errors = 0;
    for (int phase = 0; phase < STATUS_PHASES; phase++) begin
      for (int offset = 0; offset < STATUS_OFFSETS; offset++) begin
        run = $sformatf("MBIST at phase %0d, polls from ring cycle %0d", phase, offset);
        if (phase + offset > 0) begin
          both_resets(0);
          repeat (RING_RESET_MIN) @(negedge ring_clk);
        end

        // core active after start-up, with no run and an empty fail map
        polls = 0;
        do begin
          ring_read(REG_STATUS, status);
          polls++;
          if (polls > 40)
            fail($sformatf("%s: core not active after start-up, STATUS %h", run, status));
        end while (!status[STATUS_ACTIVE]);
        if (status[STATUS_DONE] || status[STATUS_FAIL] || status[STATUS_RUNNING])
          fail($sformatf("%s: STATUS %h after both resets", run, status));

        ring_offset = (phase + 0.5) * period_ns / STATUS_PHASES;
        ring_align  = 1'b1;
        wait (!ring_align);
        start_mbist();
        repeat (offset) @(negedge ring_clk);
        poll_status(run, ring_sent, first_done[offset], errors);
        check_fail_map();
      end
      earliest = first_done[0];
      latest   = first_done[0];
      foreach (first_done[offset]) begin
        earliest = first_done[offset] < earliest ? first_done[offset] : earliest;
        latest   = first_done[offset] > latest ? first_done[offset] : latest;
      end
      if (latest - earliest != STATUS_OFFSETS - 1 || first_done[0] == first_done[1] ||
          first_done[1] == first_done[2] || first_done[0] == first_done[2])
        fail($sformatf("phase %0d: first reads with done %0d, %0d and %0d ring cycles after the TEST write",
                       phase, first_done[0], first_done[1], first_done[2]));
    end
    if (errors != 0)
      fail($sformatf("%0d STATUS reads broke the rules at the end of MBIST", errors));
    finish_segment("after the MBIST runs");
  endtask

  // watchdog

  initial begin
    #(5.0e6);
    fail("watchdog");
  end

  // main

  initial begin
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 8'h00;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    wr_valid      = 1'b0;
    wr_bits       = 4'h0;
    rd_valid      = 1'b0;
    rd_sample0    = 8'h00;
    rd_sample1    = 8'h00;
    cs_ready      = 1'b0;
    pt_in         = '0;
    pt_last       = '0;
    pt_edges      = 0;
    cycle         = 0;
    ring_cycle    = 0;
    in_hold       = 1'b0;
    in_base       = 0;
    in_count      = 0;
    wr_pos        = 0;
    rd_pos        = 0;
    wr_limit      = 0;
    rd_limit      = 0;
    ready_mode    = READY_ON;
    ready_gap     = 0;
    out_segment   = 0;
    out_base      = 0;
    out_count     = 0;
    out_pos       = 0;
    out_enable    = 1'b0;
    stalled       = 1'b0;
    stalled_data  = '0;
    core_low      = 0;
    core_high     = 0;
    core_released = 1'b0;
    starting      = 1'b0;
    set_waiting   = 1'b0;
    ring_stopped  = 1'b0;
    ring_rx_bytes = 0;
    ring_rx_head  = '0;
    ring_rx_first = 0;
    ring_enable   = 1'b0;
    ring_low      = 0;
    ring_sent     = 0;
    fragments_allowed = 1'b0;
    fragments     = 0;
    ring_flush();
    foreach (block_start[i])
      block_start[i] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    // a planted macro fault gives its fail map bit
    if (!$value$plusargs("mbist_fail=%h", mbist_expected))
      mbist_expected = 13'd0;

    foreach (cases[i])
      cases[i] = 32'h0;
    $readmemh({"tests/cases/", test_name, ".hex"}, cases);
    if (cases[0] != MAGIC)
      fail("no case file for this test");
    step_min       = int'(cases[1]);
    step_reset     = int'(cases[2]);
    pair_map_reset = cases[3][17:0];
    segment_count  = int'(cases[4]);

    if (test_name == "ring")
      ring_in_test_mode();
    if (test_name == "both_resets")
      start_up(CORE_RESET_MIN, RING_RESET_MIN);
    else
      start_up(CORE_RESET_MIN + 4, RING_RESET_MIN + 1);

    case (test_name)
      "workload":      run_workload();
      "full_scale":    run_full_scale();
      "stalls":        run_stalls();
      "core_reset":    run_core_reset();
      "ring_reset":    run_ring_reset();
      "both_resets":   run_both_resets();
      "mbist":         run_mbist_test();
      "freeze_resets": run_freeze_resets();
      "max_step":      run_max_step();
      "settings":      run_settings();
      "mbist_align":   run_mbist_align();
      "ring":          run_ring();
      "mbist_status":  run_mbist_status();
      default:         fail("unknown test");
    endcase

    repeat (20) @(negedge ring_clk);
    if (ring_rx.size() != 0)
      fail($sformatf("unexpected packet %h on ring_out", ring_rx[0]));
    $display("%s: %0d cycles, %0.1f us", test_name, cycle, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  end

endmodule
