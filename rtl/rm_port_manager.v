module rm_port_manager (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [31:0] time_us,

  input  wire        a_valid,
  output wire        a_ready,
  input  wire [63:0] a_data,
  input  wire        a_first,
  input  wire        a_last,
  input  wire        a_abort,
  input  wire [15:0] a_vl,
  input  wire [15:0] a_length,

  input  wire        b_valid,
  output wire        b_ready,
  input  wire [63:0] b_data,
  input  wire        b_first,
  input  wire        b_last,
  input  wire        b_abort,
  input  wire [15:0] b_vl,
  input  wire [15:0] b_length,

  input  wire        r_valid,
  output wire        r_ready,
  input  wire [63:0] r_data,
  input  wire        r_first,
  input  wire        r_last,
  input  wire        r_abort,
  input  wire [15:0] r_vl,
  input  wire [15:0] r_length,

  input  wire        table_request,
  input  wire        table_write,
  input  wire [9:0]  table_address,
  input  wire [31:0] table_write_data,
  output wire        table_done,
  output wire [31:0] table_read_data,

  input  wire        host_table_read,
  input  wire [8:0]  host_table_address,
  output wire [63:0] host_table_data,
  input  wire        host_message_read,
  input  wire [10:0] host_message_address,
  output wire [63:0] host_message_data,
  input  wire        host_head_write,
  input  wire [8:0]  host_head_port,
  input  wire [10:0] host_head_value,
  input  wire        host_hold_valid,
  input  wire [8:0]  host_hold_port,
  input  wire        host_hold_slot_valid,
  input  wire [1:0]  host_hold_slot,

  output wire        event_port_miss,
  output wire        event_port_busy,
  output wire        event_too_long,
  output wire        event_overflow,
  output wire        event_published,
  output wire        event_aborted
);

  localparam IDLE   = 2'd0;
  localparam WAIT   = 2'd1;
  localparam DATA   = 2'd2;
  localparam DECIDE = 2'd3;

  localparam STREAM_A = 2'd0;
  localparam STREAM_B = 2'd1;
  localparam STREAM_R = 2'd2;

  // round robin over the three streams, starting after the last grant
  function [2:0] round_robin;
    input [2:0] request;
    input [1:0] last;
    begin
      case (last)
        STREAM_A: round_robin = request[1] ? 3'b010 : request[2] ? 3'b100 : {2'b00, request[0]};
        STREAM_B: round_robin = request[2] ? 3'b100 : request[0] ? 3'b001 : {1'b0, request[1], 1'b0};
        default:  round_robin = request[0] ? 3'b001 : request[1] ? 3'b010 : {request[2], 2'b00};
      endcase
    end
  endfunction

  reg  [1:0]  engine_state;
  reg         engine_lookup;
  reg  [1:0]  engine_stream;
  reg         done;

  wire [63:0] port_rdata;
  reg  [63:0] table_capture;
  wire        table_clk;

  wire [63:0] bank0_rdata;
  wire [63:0] bank1_rdata;
  reg  [63:0] bank0_capture;
  reg  [63:0] bank1_capture;
  wire        bank0_clk;
  wire        bank1_clk;

  wire        decide_a;
  wire        decide_b;
  wire        decide_r;
  wire        decide_accept;
  wire        decide_drop;
  wire [10:0] decided_write_address;

  reg         decision_miss;
  reg         decision_busy;
  reg         decision_wait;
  reg         decision_too_long;
  reg         decision_queuing;
  reg  [1:0]  decision_slot;
  reg  [7:0]  decision_base;
  reg  [7:0]  decision_size;
  reg  [7:0]  decision_ring_end;
  reg  [10:0] decision_header_address;
  reg  [10:0] decision_gap;
  reg         decision_gap_positive;
  reg  [13:0] decision_need;

  wire [2:0]  bank0_grant;
  wire [2:0]  bank1_grant;

  // streams
  wire        a_lookup;
  wire [8:0]  a_port;
  wire [7:0]  a_vl_low;
  wire [15:0] a_message_length;
  wire        a_in_progress;
  wire        a_close;
  wire        a_close_aborted;
  wire        a_close_dropped;
  wire        a_close_queuing;
  wire [1:0]  a_close_slot;
  wire [10:0] a_close_tail;
  wire        a_bank0_valid;
  wire [9:0]  a_bank0_address;
  wire [63:0] a_bank0_data;
  wire        a_bank1_valid;
  wire [9:0]  a_bank1_address;
  wire [63:0] a_bank1_data;

  wire        b_lookup;
  wire [8:0]  b_port;
  wire [7:0]  b_vl_low;
  wire [15:0] b_message_length;
  wire        b_in_progress;
  wire        b_close;
  wire        b_close_aborted;
  wire        b_close_dropped;
  wire        b_close_queuing;
  wire [1:0]  b_close_slot;
  wire [10:0] b_close_tail;
  wire        b_bank0_valid;
  wire [9:0]  b_bank0_address;
  wire [63:0] b_bank0_data;
  wire        b_bank1_valid;
  wire [9:0]  b_bank1_address;
  wire [63:0] b_bank1_data;

  wire        r_lookup;
  wire [8:0]  r_port;
  wire [7:0]  r_vl_low;
  wire [15:0] r_message_length;
  wire        r_in_progress;
  wire        r_close;
  wire        r_close_aborted;
  wire        r_close_dropped;
  wire        r_close_queuing;
  wire [1:0]  r_close_slot;
  wire [10:0] r_close_tail;
  wire        r_bank0_valid;
  wire [9:0]  r_bank0_address;
  wire [63:0] r_bank0_data;
  wire        r_bank1_valid;
  wire [9:0]  r_bank1_address;
  wire [63:0] r_bank1_data;

  wire        close_grant;
  wire [1:0]  pick_stream;
  wire        config_written;
  wire [8:0]  config_port;

  rm_port_stream u_stream_a (
    .core_clk               (core_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .time_us                (time_us),
    .in_valid               (a_valid),
    .in_ready               (a_ready),
    .in_data                (a_data),
    .in_first               (a_first),
    .in_last                (a_last),
    .in_abort               (a_abort),
    .in_vl_low              (a_vl[7:0]),
    .in_length              (a_length),
    .lookup_request         (a_lookup),
    .port                   (a_port),
    .vl_low                 (a_vl_low),
    .length                 (a_message_length),
    .in_progress            (a_in_progress),
    .decide                 (decide_a),
    .decide_accept          (decide_accept),
    .decide_drop            (decide_drop),
    .decided_queuing        (decision_queuing),
    .decided_slot           (decision_slot),
    .decided_base           (decision_base),
    .decided_ring_end       (decision_ring_end),
    .decided_header_address (decision_header_address),
    .decided_write_address  (decided_write_address),
    .config_written         (config_written),
    .config_port            (config_port),
    .close_request          (a_close),
    .close_grant            (close_grant & (pick_stream == STREAM_A)),
    .close_aborted          (a_close_aborted),
    .close_dropped          (a_close_dropped),
    .close_queuing          (a_close_queuing),
    .close_slot             (a_close_slot),
    .close_tail             (a_close_tail),
    .bank0_valid            (a_bank0_valid),
    .bank0_address          (a_bank0_address),
    .bank0_data             (a_bank0_data),
    .bank0_grant            (bank0_grant[0]),
    .bank1_valid            (a_bank1_valid),
    .bank1_address          (a_bank1_address),
    .bank1_data             (a_bank1_data),
    .bank1_grant            (bank1_grant[0])
  );

  rm_port_stream u_stream_b (
    .core_clk               (core_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .time_us                (time_us),
    .in_valid               (b_valid),
    .in_ready               (b_ready),
    .in_data                (b_data),
    .in_first               (b_first),
    .in_last                (b_last),
    .in_abort               (b_abort),
    .in_vl_low              (b_vl[7:0]),
    .in_length              (b_length),
    .lookup_request         (b_lookup),
    .port                   (b_port),
    .vl_low                 (b_vl_low),
    .length                 (b_message_length),
    .in_progress            (b_in_progress),
    .decide                 (decide_b),
    .decide_accept          (decide_accept),
    .decide_drop            (decide_drop),
    .decided_queuing        (decision_queuing),
    .decided_slot           (decision_slot),
    .decided_base           (decision_base),
    .decided_ring_end       (decision_ring_end),
    .decided_header_address (decision_header_address),
    .decided_write_address  (decided_write_address),
    .config_written         (config_written),
    .config_port            (config_port),
    .close_request          (b_close),
    .close_grant            (close_grant & (pick_stream == STREAM_B)),
    .close_aborted          (b_close_aborted),
    .close_dropped          (b_close_dropped),
    .close_queuing          (b_close_queuing),
    .close_slot             (b_close_slot),
    .close_tail             (b_close_tail),
    .bank0_valid            (b_bank0_valid),
    .bank0_address          (b_bank0_address),
    .bank0_data             (b_bank0_data),
    .bank0_grant            (bank0_grant[1]),
    .bank1_valid            (b_bank1_valid),
    .bank1_address          (b_bank1_address),
    .bank1_data             (b_bank1_data),
    .bank1_grant            (bank1_grant[1])
  );

  rm_port_stream u_stream_r (
    .core_clk               (core_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .time_us                (time_us),
    .in_valid               (r_valid),
    .in_ready               (r_ready),
    .in_data                (r_data),
    .in_first               (r_first),
    .in_last                (r_last),
    .in_abort               (r_abort),
    .in_vl_low              (r_vl[7:0]),
    .in_length              (r_length),
    .lookup_request         (r_lookup),
    .port                   (r_port),
    .vl_low                 (r_vl_low),
    .length                 (r_message_length),
    .in_progress            (r_in_progress),
    .decide                 (decide_r),
    .decide_accept          (decide_accept),
    .decide_drop            (decide_drop),
    .decided_queuing        (decision_queuing),
    .decided_slot           (decision_slot),
    .decided_base           (decision_base),
    .decided_ring_end       (decision_ring_end),
    .decided_header_address (decision_header_address),
    .decided_write_address  (decided_write_address),
    .config_written         (config_written),
    .config_port            (config_port),
    .close_request          (r_close),
    .close_grant            (close_grant & (pick_stream == STREAM_R)),
    .close_aborted          (r_close_aborted),
    .close_dropped          (r_close_dropped),
    .close_queuing          (r_close_queuing),
    .close_slot             (r_close_slot),
    .close_tail             (r_close_tail),
    .bank0_valid            (r_bank0_valid),
    .bank0_address          (r_bank0_address),
    .bank0_data             (r_bank0_data),
    .bank0_grant            (bank0_grant[2]),
    .bank1_valid            (r_bank1_valid),
    .bank1_address          (r_bank1_address),
    .bank1_data             (r_bank1_data),
    .bank1_grant            (bank1_grant[2])
  );

  // table access selection
  wire host_active      = host_table_read | host_head_write;
  wire issue            = (engine_state == IDLE) & ~host_active;
  wire any_close        = a_close | b_close | r_close;
  wire any_lookup       = a_lookup | b_lookup | r_lookup;
  wire register_pending = table_request & ~done;

  wire pick_close    = any_close;
  wire pick_register = ~any_close & register_pending;
  wire pick_lookup   = ~any_close & ~register_pending & any_lookup;

  wire [1:0] close_stream  = a_close ? STREAM_A : b_close ? STREAM_B : STREAM_R;
  wire [1:0] lookup_stream = a_lookup ? STREAM_A : b_lookup ? STREAM_B : STREAM_R;

  assign pick_stream = pick_close ? close_stream : lookup_stream;

  wire [8:0] pick_port = (pick_stream == STREAM_A) ? a_port : (pick_stream == STREAM_B) ? b_port : r_port;

  wire        pick_aborted = (close_stream == STREAM_A) ? a_close_aborted : (close_stream == STREAM_B) ? b_close_aborted : r_close_aborted;
  wire        pick_dropped = (close_stream == STREAM_A) ? a_close_dropped : (close_stream == STREAM_B) ? b_close_dropped : r_close_dropped;
  wire        pick_queuing = (close_stream == STREAM_A) ? a_close_queuing : (close_stream == STREAM_B) ? b_close_queuing : r_close_queuing;
  wire [1:0]  pick_slot    = (close_stream == STREAM_A) ? a_close_slot : (close_stream == STREAM_B) ? b_close_slot : r_close_slot;
  wire [10:0] pick_tail    = (close_stream == STREAM_A) ? a_close_tail : (close_stream == STREAM_B) ? b_close_tail : r_close_tail;

  assign close_grant = issue & pick_close & ~config_written;

  wire publish        = close_grant & ~pick_aborted & ~pick_dropped;
  wire register_issue = issue & pick_register;
  wire lookup_issue   = issue & pick_lookup;

  // A write to the configuration half of an entry drops the message of every stream, and the head
  // update of the host read, that read the entry before the write. The drop is taken from done in
  // the cycle after the write, so that no arbitration path reaches the flags, and no publish is
  // granted in that cycle.
  assign config_written = done & table_write & table_address[0];
  assign config_port    = table_address[9:1];

  reg  host_hold_delayed;
  reg  host_dropped;
  wire host_hit = config_written & host_hold_delayed & (host_hold_port == config_port);

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_hold_delayed <= 1'b0;
      host_dropped      <= 1'b0;
    end else begin
      host_hold_delayed <= host_hold_valid;
      if (host_hit) begin
        host_dropped <= 1'b1;
      end else if (~host_hold_valid & ~host_head_write) begin
        host_dropped <= 1'b0;
      end
    end
  end

  // a dropped head update still takes its cycle, so the arbitration does not wait on the flag
  wire head_write = host_head_write & ~host_dropped & ~host_hit;

  // port table
  wire        port_en = host_table_read | head_write | publish | register_issue | lookup_issue;
  wire        port_we = head_write | publish | (register_issue & table_write);
  wire [8:0]  port_address;
  wire [63:0] port_wdata;
  wire [63:0] port_wmask;

  assign port_address = host_table_read ? host_table_address :
                        host_head_write ? host_head_port :
                        register_issue  ? table_address[9:1] :
                        pick_port;

  assign port_wdata = host_head_write ? {53'd0, host_head_value} :
                      register_issue  ? {table_write_data, table_write_data} :
                      {42'd0, pick_tail, 9'd0, pick_slot};

  assign port_wmask = host_head_write  ? 64'h0000_0000_0000_07ff :
                      register_issue   ? (table_address[0] ? 64'hffff_ffff_0000_0000 : 64'h0000_0000_ffff_ffff) :
                      pick_queuing     ? 64'h0000_0000_003f_f800 :
                      64'h0000_0000_0000_0003;

  rm_sram_1p_512x64 u_port_ram (
    .clk   (core_clk),
    .en    (port_en),
    .we    (port_we),
    .addr  (port_address),
    .wdata (port_wdata),
    .wmask (port_wmask),
    .rdata (port_rdata)
  );

  always @(posedge table_clk) begin
    table_capture <= port_rdata;
  end

  assign host_table_data = table_capture;

  // table access sequence
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state  <= IDLE;
      engine_lookup <= 1'b0;
      engine_stream <= STREAM_A;
      done          <= 1'b0;
    end else begin
      done <= (register_issue & table_write) | ((engine_state == WAIT) & ~engine_lookup);
      case (engine_state)
        IDLE: begin
          if (lookup_issue) begin
            engine_lookup <= 1'b1;
            engine_stream <= lookup_stream;
            engine_state  <= WAIT;
          end else if (register_issue & ~table_write) begin
            engine_lookup <= 1'b0;
            engine_state  <= WAIT;
          end
        end
        WAIT: begin
          engine_state <= DATA;
        end
        DATA: begin
          engine_state <= engine_lookup ? DECIDE : IDLE;
        end
        default: begin
          engine_state <= IDLE;
        end
      endcase
    end
  end

  assign table_done      = done;
  assign table_read_data = table_address[0] ? table_capture[63:32] : table_capture[31:0];

  // entry checks, in the cycle the entry is captured
  wire [8:0]  lookup_port   = (engine_stream == STREAM_A) ? a_port : (engine_stream == STREAM_B) ? b_port : r_port;
  wire [7:0]  lookup_vl_low = (engine_stream == STREAM_A) ? a_vl_low : (engine_stream == STREAM_B) ? b_vl_low : r_vl_low;
  wire [15:0] lookup_length = (engine_stream == STREAM_A) ? a_message_length : (engine_stream == STREAM_B) ? b_message_length : r_message_length;

  wire        entry_enable  = table_capture[63];
  wire        entry_queuing = table_capture[62];
  wire [7:0]  entry_vl_low  = table_capture[61:54];
  wire [7:0]  entry_base    = table_capture[53:46];
  wire [7:0]  entry_size    = table_capture[45:38];
  wire [10:0] entry_tail    = table_capture[21:11];
  wire [10:0] entry_head    = table_capture[10:0];
  wire [1:0]  entry_slot    = table_capture[1:0];

  // header word plus data words
  wire [13:0] need = {1'b0, lookup_length[15:3]} + {13'd0, |lookup_length[2:0]};

  wire busy = (a_in_progress & (a_port == lookup_port)) |
              (b_in_progress & (b_port == lookup_port)) |
              (r_in_progress & (r_port == lookup_port));

  wire       hold_match = host_hold_valid & (host_hold_port == lookup_port);
  wire [1:0] held_slot  = (hold_match & host_hold_slot_valid) ? host_hold_slot : 2'd3;
  wire       slot0_free = (entry_slot != 2'd0) & (held_slot != 2'd0);
  wire       slot1_free = (entry_slot != 2'd1) & (held_slot != 2'd1);
  wire [1:0] new_slot   = slot0_free ? 2'd0 : slot1_free ? 2'd1 : 2'd2;
  wire [7:0] slot_start = (new_slot == 2'd2) ? {entry_size[6:0], 1'b0} : (new_slot == 2'd1) ? entry_size : 8'd0;

  wire [7:0]  header_block   = entry_base + (entry_queuing ? entry_tail[10:3] : slot_start);
  wire [10:0] header_address = {header_block, entry_queuing ? entry_tail[2:0] : 3'b000};

  always @(posedge table_clk) begin
    decision_miss           <= ~entry_enable | (entry_vl_low != lookup_vl_low);
    decision_busy           <= busy;
    decision_wait           <= hold_match & ~host_hold_slot_valid;
    decision_too_long       <= need > {3'b000, entry_size, 3'b000};
    decision_queuing        <= entry_queuing;
    decision_slot           <= new_slot;
    decision_base           <= entry_base;
    decision_size           <= entry_size;
    decision_ring_end       <= entry_base + entry_size - 8'd1;
    decision_header_address <= header_address;
    decision_gap            <= entry_head - entry_tail;
    decision_gap_positive   <= entry_head > entry_tail;
    decision_need           <= need;
  end

  // decision
  wire [10:0] room     = decision_gap_positive ? decision_gap : decision_gap + {decision_size, 3'b000};
  wire        overflow = decision_need >= {3'b000, room};
  wire        deciding = (engine_state == DECIDE);
  wire        checked  = ~decision_miss & ~decision_busy;

  assign decide_drop   = decision_miss | decision_busy | (decision_queuing ? overflow : decision_too_long);
  assign decide_accept = ~decide_drop & (decision_queuing | ~decision_wait);

  assign decide_a = deciding & (engine_stream == STREAM_A);
  assign decide_b = deciding & (engine_stream == STREAM_B);
  assign decide_r = deciding & (engine_stream == STREAM_R);

  wire header_wrap = decision_queuing & (decision_header_address == {decision_ring_end, 3'b111});

  assign decided_write_address = header_wrap ? {decision_base, 3'b000} : decision_header_address + 11'd1;

  // message banks, host reads first
  wire host_read_0 = host_message_read & ~host_message_address[0];
  wire host_read_1 = host_message_read & host_message_address[0];

  // idle clock gates
  // The capture and decision registers load only in the cycle after a read of their macro and in
  // the data cycle of a lookup, so their clocks stop while the port manager is idle. A macro's
  // output changes only after a read, so a gated capture register still holds its latest word.
  // Each macro's registers have a gate of their own, because one gate across the three macros
  // spread its branch over 1.5 mm and the tree builder deepened every other branch to match.
  reg table_read_delayed;
  reg bank0_read_delayed;
  reg bank1_read_delayed;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_delayed <= 1'b0;
      bank0_read_delayed <= 1'b0;
      bank1_read_delayed <= 1'b0;
    end else begin
      table_read_delayed <= port_en & ~port_we;
      bank0_read_delayed <= host_read_0;
      bank1_read_delayed <= host_read_1;
    end
  end

  rm_clock_gate u_table_gate (
    .clk         (core_clk),
    .enable      (table_read_delayed | (engine_state == DATA)),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  rm_clock_gate u_bank0_gate (
    .clk         (core_clk),
    .enable      (bank0_read_delayed),
    .test_enable (scan_en),
    .gated_clk   (bank0_clk)
  );

  rm_clock_gate u_bank1_gate (
    .clk         (core_clk),
    .enable      (bank1_read_delayed),
    .test_enable (scan_en),
    .gated_clk   (bank1_clk)
  );

  reg [1:0] bank0_last;
  reg [1:0] bank1_last;

  wire [2:0] bank0_request = {r_bank0_valid, b_bank0_valid, a_bank0_valid};
  wire [2:0] bank1_request = {r_bank1_valid, b_bank1_valid, a_bank1_valid};

  assign bank0_grant = host_read_0 ? 3'b000 : round_robin(bank0_request, bank0_last);
  assign bank1_grant = host_read_1 ? 3'b000 : round_robin(bank1_request, bank1_last);

  wire bank0_write = |bank0_grant;
  wire bank1_write = |bank1_grant;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_last <= STREAM_R;
      bank1_last <= STREAM_R;
    end else begin
      if (bank0_write) begin
        bank0_last <= bank0_grant[0] ? STREAM_A : bank0_grant[1] ? STREAM_B : STREAM_R;
      end
      if (bank1_write) begin
        bank1_last <= bank1_grant[0] ? STREAM_A : bank1_grant[1] ? STREAM_B : STREAM_R;
      end
    end
  end

  wire [9:0]  bank0_write_address = ({10{bank0_grant[0]}} & a_bank0_address) |
                                    ({10{bank0_grant[1]}} & b_bank0_address) |
                                    ({10{bank0_grant[2]}} & r_bank0_address);
  wire [63:0] bank0_wdata         = ({64{bank0_grant[0]}} & a_bank0_data) |
                                    ({64{bank0_grant[1]}} & b_bank0_data) |
                                    ({64{bank0_grant[2]}} & r_bank0_data);
  wire [9:0]  bank1_write_address = ({10{bank1_grant[0]}} & a_bank1_address) |
                                    ({10{bank1_grant[1]}} & b_bank1_address) |
                                    ({10{bank1_grant[2]}} & r_bank1_address);
  wire [63:0] bank1_wdata         = ({64{bank1_grant[0]}} & a_bank1_data) |
                                    ({64{bank1_grant[1]}} & b_bank1_data) |
                                    ({64{bank1_grant[2]}} & r_bank1_data);

  rm_sram_1p_1024x64 u_msg_ram_0 (
    .clk   (core_clk),
    .en    (host_read_0 | bank0_write),
    .we    (bank0_write),
    .addr  (host_read_0 ? host_message_address[10:1] : bank0_write_address),
    .wdata (bank0_wdata),
    .wmask ({64{1'b1}}),
    .rdata (bank0_rdata)
  );

  rm_sram_1p_1024x64 u_msg_ram_1 (
    .clk   (core_clk),
    .en    (host_read_1 | bank1_write),
    .we    (bank1_write),
    .addr  (host_read_1 ? host_message_address[10:1] : bank1_write_address),
    .wdata (bank1_wdata),
    .wmask ({64{1'b1}}),
    .rdata (bank1_rdata)
  );

  always @(posedge bank0_clk) begin
    bank0_capture <= bank0_rdata;
  end

  always @(posedge bank1_clk) begin
    bank1_capture <= bank1_rdata;
  end

  // reply data follows the bank of the latest read
  reg read_delayed;
  reg bank_delayed;
  reg bank_select;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed <= 1'b0;
      bank_delayed <= 1'b0;
      bank_select  <= 1'b0;
    end else begin
      read_delayed <= host_message_read;
      bank_delayed <= host_message_address[0];
      if (read_delayed) begin
        bank_select <= bank_delayed;
      end
    end
  end

  assign host_message_data = bank_select ? bank1_capture : bank0_capture;

  // events
  reg port_miss;
  reg port_busy;
  reg too_long;
  reg queue_overflow;
  reg published;
  reg aborted;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_miss      <= 1'b0;
      port_busy      <= 1'b0;
      too_long       <= 1'b0;
      queue_overflow <= 1'b0;
      published      <= 1'b0;
      aborted        <= 1'b0;
    end else begin
      port_miss      <= (deciding & decision_miss) | (close_grant & ~pick_aborted & pick_dropped);
      port_busy      <= deciding & ~decision_miss & decision_busy;
      too_long       <= deciding & checked & ~decision_queuing & decision_too_long;
      queue_overflow <= deciding & checked & decision_queuing & overflow;
      published      <= publish;
      aborted        <= close_grant & pick_aborted;
    end
  end

  assign event_port_miss = port_miss;
  assign event_port_busy = port_busy;
  assign event_too_long  = too_long;
  assign event_overflow  = queue_overflow;
  assign event_published = published;
  assign event_aborted   = aborted;

endmodule
