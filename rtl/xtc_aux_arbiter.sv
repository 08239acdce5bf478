// Bank access for the auxiliary clients (0 framer, 1 bin processor, 2 subtractor).
// Each client has a two-entry queue here whose ready is a register, so aux_gnt is just
// the request valid and that ready, and no far client waits on the arbiter in the same
// cycle. The queue heads are granted in fixed priority, lowest client first, on banks the
// butterflies leave free in the next cycle: one read and up to two writes, all to
// different banks. A client's requests reach the banks in its own order. Read data come
// from the bank capture registers through an 8:1 multiplexer into aux_rdata, at the
// earliest six cycles after aux_gnt (grant in cycle t, aux_rvalid in cycle t+6), later
// when the head has to wait for a free bank or a higher client.
module xtc_aux_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cg_test_en,

  input  xtc_pkg::aux_req_t aux_req   [3],
  output logic              aux_gnt   [3],
  output logic              aux_rvalid[3],
  output logic [63:0]       aux_rdata,

  input  logic              grp_start,
  output logic              aux_hold,

  input  logic [7:0]        busy_next,
  input  logic [63:0]       bank_rdata [8],

  output logic              read_valid,
  output logic [2:0]        read_bank,
  output logic [5:0]        read_addr,
  output logic              write0_valid,
  output logic [2:0]        write0_bank,
  output logic [5:0]        write0_addr,
  output logic [63:0]       write0_wdata,
  output logic              write1_valid,
  output logic [2:0]        write1_bank,
  output logic [5:0]        write1_addr,
  output logic [63:0]       write1_wdata
);

  xtc_pkg::aux_req_t [2:0] head;
  logic        head_valid [3];
  logic [2:0]  grant;
  logic [2:0]  read_grant;
  logic [2:0]  write_grant;
  logic [2:0]  head_write;
  logic [7:0]  taken;
  logic        read_taken;
  logic [1:0]  writes;
  logic [1:0]  reader;
  logic [1:0]  first_writer;
  logic [1:0]  second_writer;
  logic [2:0]  early;

  logic        second_valid;
  logic        write0_clk;
  logic        write1_clk;
  logic [3:1]  return_valid;
  logic [1:0]  return_client [3:0];
  logic [2:0]  return_bank   [3:1];
  logic        return_clk;

  // client queues
  for (genvar i = 0; i < 3; i++) begin : g_queue
    xtc_pkg::aux_req_t entry;
    xtc_pkg::aux_req_t tail;
    logic              tail_valid;
    logic              push;
    logic              take;
    logic              head_load;
    logic              tail_load;
    logic              head_clk;
    logic              tail_clk;
    logic              head_next;
    logic              tail_next;
    logic [1:0]        count_next;
    logic [1:0]        ahead;

    // The ready is the inverted tail valid, which is a register.
    assign push       = aux_req[i].valid & ~tail_valid;
    assign aux_gnt[i] = push;
    assign take       = grant[i];

    assign head_load = (push & (~head_valid[i] | take)) | (take & tail_valid);
    assign tail_load = push & head_valid[i] & ~take;
    assign head_next = (head_valid[i] & ~take) | tail_valid | push;
    assign tail_next = ~take & (tail_valid | (push & head_valid[i]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[i] <= 1'b0;
        tail_valid    <= 1'b0;
      end else begin
        head_valid[i] <= head_next;
        tail_valid    <= tail_next;
      end
    end

    xtc_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (cg_test_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      entry <= (take & tail_valid) ? tail : aux_req[i];
    end

    xtc_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_load),
      .test_enable (cg_test_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail <= aux_req[i];
    end

    // Entries queued up to a group start must reach their banks before the group's
    // first read, because the client may have reported its writes done at grant time.
    assign count_next = 2'(head_next) + 2'(tail_next);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ahead <= '0;
      end else if (grp_start) begin
        ahead <= count_next;
      end else if (take && ahead != 2'd0) begin
        ahead <= ahead - 2'd1;
      end
    end

    assign early[i]      = ahead != 2'd0;
    assign head[i]       = entry;
    assign head_write[i] = entry.write;
  end

  assign aux_hold = |early;

  // fixed priority over free banks
  always_comb begin
    taken      = busy_next;
    read_taken = 1'b0;
    writes     = 2'd0;
    grant      = 3'b000;
    for (int i = 0; i < 3; i++) begin
      if (head_valid[i] && !taken[head[i].bank]) begin
        if (head[i].write) begin
          if (writes != 2'd2) begin
            grant[i]            = 1'b1;
            writes              = writes + 2'd1;
            taken[head[i].bank] = 1'b1;
          end
        end else if (!read_taken) begin
          grant[i]            = 1'b1;
          read_taken          = 1'b1;
          taken[head[i].bank] = 1'b1;
        end
      end
    end
  end

  assign read_grant  = grant & ~head_write;
  assign write_grant = grant & head_write;

  // granted requests toward the banks
  assign reader        = read_grant[0] ? 2'd0 : (read_grant[1] ? 2'd1 : 2'd2);
  assign first_writer  = write_grant[0] ? 2'd0 : (write_grant[1] ? 2'd1 : 2'd2);
  assign second_writer = (write_grant[0] & write_grant[1]) ? 2'd1 : 2'd2;
  assign second_valid  = (write_grant[0] & write_grant[1]) | (write_grant[0] & write_grant[2]) | (write_grant[1] & write_grant[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      write0_valid <= 1'b0;
      write1_valid <= 1'b0;
    end else begin
      read_valid   <= |read_grant;
      write0_valid <= |write_grant;
      write1_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank   <= head[reader].bank;
    read_addr   <= head[reader].addr;
    write0_bank <= head[first_writer].bank;
    write0_addr <= head[first_writer].addr;
    write1_bank <= head[second_writer].bank;
    write1_addr <= head[second_writer].addr;
    return_client[0] <= reader;
  end

  xtc_clock_gate u_write0_gate (
    .clk         (clk),
    .enable      (|write_grant),
    .test_enable (cg_test_en),
    .gated_clk   (write0_clk)
  );

  always_ff @(posedge write0_clk) begin
    write0_wdata <= head[first_writer].wdata;
  end

  xtc_clock_gate u_write1_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (cg_test_en),
    .gated_clk   (write1_clk)
  );

  always_ff @(posedge write1_clk) begin
    write1_wdata <= head[second_writer].wdata;
  end

  // read return, three cycles from the bank request to the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[2:1], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    return_client[1] <= return_client[0];
    return_bank[1]   <= read_bank;
    return_client[2] <= return_client[1];
    return_bank[2]   <= return_bank[1];
    return_client[3] <= return_client[2];
    return_bank[3]   <= return_bank[2];
  end

  xtc_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_valid[3]),
    .test_enable (cg_test_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    aux_rdata <= bank_rdata[return_bank[3]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aux_rvalid[0] <= 1'b0;
      aux_rvalid[1] <= 1'b0;
      aux_rvalid[2] <= 1'b0;
    end else begin
      aux_rvalid[0] <= return_valid[3] & (return_client[3] == 2'd0);
      aux_rvalid[1] <= return_valid[3] & (return_client[3] == 2'd1);
      aux_rvalid[2] <= return_valid[3] & (return_client[3] == 2'd2);
    end
  end

endmodule
