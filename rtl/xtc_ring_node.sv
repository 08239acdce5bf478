// Register ring node on ring_clk. It sends its full set of settings to the core
// after reset, after every settings write and on core request. Every byte leaves
// two cycles after it enters, so nothing is buffered or dropped. A command for
// this node (hop 0) becomes its response packet in place, and other commands are
// forwarded with one hop less.
module xtc_ring_node (
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                cg_test_en,

  input  logic                ring_in_valid,
  input  logic [7:0]          ring_in_data,
  output logic                ring_out_valid,
  output logic [7:0]          ring_out_data,

  output logic                transfer_request,
  output xtc_pkg::settings_t  transfer_data,
  input  logic                transfer_acknowledge,
  input  logic                set_request,
  input  xtc_pkg::status_t    status
);

  localparam logic [1:0] TYPE_WRITE    = 2'b01;
  localparam logic [1:0] TYPE_READ     = 2'b10;
  localparam logic [1:0] TYPE_RESPONSE = 2'b11;

  localparam logic [7:0] ADDR_STEP        = 8'h00;
  localparam logic [7:0] ADDR_CONTROL     = 8'h01;
  localparam logic [7:0] ADDR_PAIRMAP0    = 8'h02;
  localparam logic [7:0] ADDR_PAIRMAP1    = 8'h03;
  localparam logic [7:0] ADDR_PAIRMAP2    = 8'h04;
  localparam logic [7:0] ADDR_TEST        = 8'h05;
  localparam logic [7:0] ADDR_STATUS      = 8'h06;
  localparam logic [7:0] ADDR_MBIST_FAIL0 = 8'h07;
  localparam logic [7:0] ADDR_MBIST_FAIL1 = 8'h08;

  localparam logic [4:0] STEP_MIN   = 5'(xtc_pkg::STEP_MIN);
  localparam logic [4:0] STEP_RESET = 5'(xtc_pkg::STEP_RESET);

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_SETTLE,
    SEND_REQUEST,
    SEND_RELEASE
  } send_e;

  logic        in_valid;
  logic [7:0]  in_data;
  logic [1:0]  byte_index;
  logic        local_command;
  logic        local_write;
  logic [7:0]  address;

  logic [1:0]  header_type;
  logic [5:0]  header_hop;
  logic        header_command;
  logic        header_local;
  logic        header_byte;
  logic        address_byte;
  logic        data_byte;
  logic        execute_write;
  logic [7:0]  out_byte;

  logic [4:0]  step;
  logic        freeze;
  logic [5:0]  pair_map0;
  logic [5:0]  pair_map1;
  logic [5:0]  pair_map2;
  logic [4:0]  step_written;
  logic [7:0]  write_value;
  logic [7:0]  read_value;
  logic [7:0]  response_data;
  logic        settings_write;
  logic        mbist_write;

  send_e       send_state;
  logic        send_pending;
  logic        mbist_pending;
  logic        acknowledge_seen;
  logic        request_seen;
  logic        load_transfer;
  logic        transfer_clk;

  logic [2:0]  status_seen;
  logic [2:0]  status_last;
  logic        status_update;
  logic        mbist_running;
  logic        mbist_done;
  logic        core_active;
  logic [12:0] fail_map;
  logic        fail_clk;

  // port registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_data  <= 8'd0;
    end else begin
      in_valid <= ring_in_valid;
      in_data  <= ring_in_data;
    end
  end

  // packet framing
  assign header_byte  = in_valid && (byte_index == 2'd0);
  assign address_byte = in_valid && (byte_index == 2'd1);
  assign data_byte    = in_valid && (byte_index == 2'd2);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= 2'd0;
    end else if (!in_valid || data_byte) begin
      byte_index <= 2'd0;
    end else begin
      byte_index <= byte_index + 2'd1;
    end
  end

  // header decode
  assign header_type    = in_data[7:6];
  assign header_hop     = in_data[5:0];
  assign header_command = (header_type == TYPE_WRITE) || (header_type == TYPE_READ);
  assign header_local   = header_command && (header_hop == 6'd0);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      local_command <= 1'b0;
      local_write   <= 1'b0;
    end else if (header_byte) begin
      local_command <= header_local;
      local_write   <= (header_type == TYPE_WRITE);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (address_byte) begin
      address <= in_data;
    end
  end

  // register writes
  assign execute_write  = data_byte && local_command && local_write;
  assign step_written   = (in_data[4:0] < STEP_MIN) ? STEP_MIN : in_data[4:0];
  assign settings_write = execute_write && (address <= ADDR_TEST);
  assign mbist_write    = execute_write && (address == ADDR_TEST) && in_data[0];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      step      <= STEP_RESET;
      freeze    <= 1'b0;
      pair_map0 <= xtc_pkg::PAIR_MAP_RESET[5:0];
      pair_map1 <= xtc_pkg::PAIR_MAP_RESET[11:6];
      pair_map2 <= xtc_pkg::PAIR_MAP_RESET[17:12];
    end else if (execute_write) begin
      case (address)
        ADDR_STEP:     step      <= step_written;
        ADDR_CONTROL:  freeze    <= in_data[0];
        ADDR_PAIRMAP0: pair_map0 <= in_data[5:0];
        ADDR_PAIRMAP1: pair_map1 <= in_data[5:0];
        ADDR_PAIRMAP2: pair_map2 <= in_data[5:0];
        default: ;
      endcase
    end
  end

  // register reads
  always_comb begin
    case (address)
      ADDR_STEP:        read_value = {3'd0, step};
      ADDR_CONTROL:     read_value = {7'd0, freeze};
      ADDR_PAIRMAP0:    read_value = {2'd0, pair_map0};
      ADDR_PAIRMAP1:    read_value = {2'd0, pair_map1};
      ADDR_PAIRMAP2:    read_value = {2'd0, pair_map2};
      ADDR_STATUS:      read_value = {4'd0, core_active, mbist_running, |fail_map, mbist_done};
      ADDR_MBIST_FAIL0: read_value = fail_map[7:0];
      ADDR_MBIST_FAIL1: read_value = {3'd0, fail_map[12:8]};
      default:          read_value = 8'd0;
    endcase
  end

  // A write response carries what a read would return right after the write.
  always_comb begin
    case (address)
      ADDR_STEP:     write_value = {3'd0, step_written};
      ADDR_CONTROL:  write_value = {7'd0, in_data[0]};
      ADDR_PAIRMAP0: write_value = {2'd0, in_data[5:0]};
      ADDR_PAIRMAP1: write_value = {2'd0, in_data[5:0]};
      ADDR_PAIRMAP2: write_value = {2'd0, in_data[5:0]};
      default:       write_value = read_value;
    endcase
  end

  assign response_data = local_write ? write_value : read_value;

  // outgoing byte
  always_comb begin
    out_byte = in_data;
    if (header_byte && header_local) begin
      out_byte = {TYPE_RESPONSE, 6'd0};
    end else if (header_byte && header_command) begin
      out_byte = {header_type, header_hop - 6'd1};
    end else if (data_byte && local_command) begin
      out_byte = response_data;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data  <= out_byte;
    end
  end

  // core handshake inputs
  xtc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (transfer_acknowledge),
    .q     (acknowledge_seen)
  );

  xtc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (set_request),
    .q     (request_seen)
  );

  // Pending resets to one, so the ring sends its set after every reset
  // release. A write in the cycle of a load stays pending for the next one.
  assign load_transfer = (send_state == SEND_IDLE) && !acknowledge_seen && (send_pending || request_seen);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      send_pending  <= 1'b1;
      mbist_pending <= 1'b0;
    end else begin
      send_pending  <= settings_write || (send_pending && !load_transfer);
      mbist_pending <= mbist_write || (mbist_pending && !load_transfer);
    end
  end

  // Request rises one ring cycle after the load, and the data stay put until
  // the acknowledge has fallen again, so the core always samples settled data.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      send_state       <= SEND_IDLE;
      transfer_request <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (load_transfer) begin
            send_state <= SEND_SETTLE;
          end
        end
        SEND_SETTLE: begin
          send_state       <= SEND_REQUEST;
          transfer_request <= 1'b1;
        end
        SEND_REQUEST: begin
          if (acknowledge_seen) begin
            send_state       <= SEND_RELEASE;
            transfer_request <= 1'b0;
          end
        end
        SEND_RELEASE: begin
          if (!acknowledge_seen) begin
            send_state <= SEND_IDLE;
          end
        end
        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  // transfer register
  xtc_clock_gate u_transfer_gate (
    .clk         (ring_clk),
    .enable      (load_transfer),
    .test_enable (cg_test_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_data.mbist_start <= mbist_pending;
    transfer_data.step        <= step;
    transfer_data.freeze      <= freeze;
    transfer_data.pair_map    <= {pair_map2, pair_map1, pair_map0};
  end

  // core status
  xtc_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b000)
  ) u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({status.mbist_running, status.mbist_done, status.active}),
    .q     (status_seen)
  );

  // Bits that change on one core edge can leave their synchronizers on
  // different ring cycles, so a new value is shown only once it has been seen
  // on two cycles in a row. The fail map is taken straight from the core at
  // that edge. It changes only on the core edge that changes mbist_done, at
  // least three ring cycles earlier.
  assign status_update = (status_seen == status_last) && (status_seen != {mbist_running, mbist_done, core_active});

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_last   <= 3'b000;
      mbist_running <= 1'b0;
      mbist_done    <= 1'b0;
      core_active   <= 1'b0;
    end else begin
      status_last <= status_seen;
      if (status_update) begin
        {mbist_running, mbist_done, core_active} <= status_seen;
      end
    end
  end

  xtc_clock_gate u_fail_gate (
    .clk         (ring_clk),
    .enable      (status_update),
    .test_enable (cg_test_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      fail_map <= 13'd0;
    end else begin
      fail_map <= status.mbist_fail;
    end
  end

endmodule
