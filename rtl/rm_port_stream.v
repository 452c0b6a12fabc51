module rm_port_stream (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [31:0] time_us,

  input  wire        in_valid,
  output wire        in_ready,
  input  wire [63:0] in_data,
  input  wire        in_first,
  input  wire        in_last,
  input  wire        in_abort,
  input  wire [7:0]  in_vl_low,
  input  wire [15:0] in_length,

  output wire        lookup_request,
  output wire [8:0]  port,
  output wire [7:0]  vl_low,
  output wire [15:0] length,
  output wire        in_progress,

  input  wire        decide,
  input  wire        decide_accept,
  input  wire        decide_drop,
  input  wire        decided_queuing,
  input  wire [1:0]  decided_slot,
  input  wire [7:0]  decided_base,
  input  wire [7:0]  decided_ring_end,
  input  wire [10:0] decided_header_address,
  input  wire [10:0] decided_write_address,

  input  wire        config_written,
  input  wire [8:0]  config_port,

  output wire        close_request,
  input  wire        close_grant,
  output wire        close_aborted,
  output wire        close_dropped,
  output wire        close_queuing,
  output wire [1:0]  close_slot,
  output wire [10:0] close_tail,

  output wire        bank0_valid,
  output wire [9:0]  bank0_address,
  output wire [63:0] bank0_data,
  input  wire        bank0_grant,
  output wire        bank1_valid,
  output wire [9:0]  bank1_address,
  output wire [63:0] bank1_data,
  input  wire        bank1_grant
);

  localparam IDLE   = 3'd0;
  localparam LOOKUP = 3'd1;
  localparam WRITE  = 3'd2;
  localparam DROP   = 3'd3;
  localparam HEADER = 3'd4;
  localparam CLOSE  = 3'd5;

  reg  [2:0]  state;
  reg         single_word;
  reg         aborted;
  reg         dropped;
  reg  [8:0]  port_index;
  reg  [7:0]  message_vl_low;
  reg  [15:0] message_length;
  reg         queuing;
  reg  [1:0]  slot;
  reg  [7:0]  base;
  reg  [7:0]  ring_end;
  reg  [10:0] header_address;
  reg  [10:0] write_address;

  reg         pending_valid_0;
  reg  [9:0]  pending_address_0;
  reg  [63:0] pending_data_0;
  reg         pending_valid_1;
  reg  [9:0]  pending_address_1;
  reg  [63:0] pending_data_1;

  // configuration write to the entry under the message
  wire writing  = (state == WRITE) | (state == HEADER) | (state == CLOSE);
  wire drop_hit = config_written & writing & (config_port == port_index);

  // input handshake
  wire write_bank_busy = write_address[0] ? pending_valid_1 : pending_valid_0;

  assign in_ready = (state == IDLE) | (state == DROP) | ((state == WRITE) & ~write_bank_busy);

  wire take = in_valid & in_ready;

  // ring position after the current word
  wire        wrap               = queuing & (write_address == {ring_end, 3'b111});
  wire [10:0] next_write_address = wrap ? {base, 3'b000} : write_address + 11'd1;

  // words into the bank queues
  wire header_bank_busy = header_address[0] ? pending_valid_1 : pending_valid_0;
  wire data_push        = (state == WRITE) & take & ~in_abort;
  wire header_push      = (state == HEADER) & ~header_bank_busy;
  wire push             = data_push | header_push;

  wire [10:0] push_address = (state == HEADER) ? header_address : write_address;
  wire [15:0] stored_length = message_length - 16'd8;
  wire [63:0] push_data    = (state == HEADER) ? {time_us, 16'd0, stored_length} : in_data;

  // A dropped message keeps taking its words, but they are cancelled in the cycle after the
  // configuration write, so none reaches a bank later than that. The bank requests and the push
  // enables are kept free of the drop for timing.
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_0 <= 1'b0;
      pending_valid_1 <= 1'b0;
    end else if (drop_hit | dropped) begin
      pending_valid_0 <= 1'b0;
      pending_valid_1 <= 1'b0;
    end else begin
      if (push & ~push_address[0]) begin
        pending_valid_0 <= 1'b1;
      end else if (bank0_grant) begin
        pending_valid_0 <= 1'b0;
      end
      if (push & push_address[0]) begin
        pending_valid_1 <= 1'b1;
      end else if (bank1_grant) begin
        pending_valid_1 <= 1'b0;
      end
    end
  end

  wire push_0 = push & ~push_address[0];
  wire push_1 = push & push_address[0];
  wire pending_0_clk;
  wire pending_1_clk;

  rm_clock_gate u_pending_0_gate (
    .clk         (core_clk),
    .enable      (push_0),
    .test_enable (scan_en),
    .gated_clk   (pending_0_clk)
  );

  rm_clock_gate u_pending_1_gate (
    .clk         (core_clk),
    .enable      (push_1),
    .test_enable (scan_en),
    .gated_clk   (pending_1_clk)
  );

  always @(posedge pending_0_clk) begin
    if (push_0) begin
      pending_address_0 <= push_address[10:1];
      pending_data_0    <= push_data;
    end
  end

  always @(posedge pending_1_clk) begin
    if (push_1) begin
      pending_address_1 <= push_address[10:1];
      pending_data_1    <= push_data;
    end
  end

  // message state
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      single_word <= 1'b0;
      aborted     <= 1'b0;
      dropped     <= 1'b0;
    end else begin
      if (drop_hit) begin
        dropped <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (take & in_first & ~in_abort) begin
            single_word <= in_last;
            state       <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (decide & decide_accept) begin
            state <= single_word ? HEADER : WRITE;
          end else if (decide & decide_drop) begin
            state <= single_word ? IDLE : DROP;
          end
        end
        WRITE: begin
          if (take & in_abort) begin
            aborted <= 1'b1;
            state   <= CLOSE;
          end else if (take & in_last) begin
            state <= HEADER;
          end
        end
        DROP: begin
          if (take & in_last) begin
            state <= IDLE;
          end
        end
        HEADER: begin
          if (header_push) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          if (close_grant) begin
            aborted <= 1'b0;
            dropped <= 1'b0;
            state   <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // message fields, taken at every decision because a drop leaves them unused
  wire message_start = (state == IDLE) & take & in_first;
  wire message_clk;
  wire decision_clk;
  wire write_address_clk;

  rm_clock_gate u_message_gate (
    .clk         (core_clk),
    .enable      (message_start),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  rm_clock_gate u_decision_gate (
    .clk         (core_clk),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  rm_clock_gate u_write_address_gate (
    .clk         (core_clk),
    .enable      (decide | data_push),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always @(posedge message_clk) begin
    if (message_start) begin
      port_index     <= {in_data[16], in_data[31:24]};
      message_vl_low <= in_vl_low;
      message_length <= in_length;
    end
  end

  always @(posedge decision_clk) begin
    if (decide) begin
      queuing        <= decided_queuing;
      slot           <= decided_slot;
      base           <= decided_base;
      ring_end       <= decided_ring_end;
      header_address <= decided_header_address;
    end
  end

  always @(posedge write_address_clk) begin
    if (decide) begin
      write_address <= decided_write_address;
    end else if (data_push) begin
      write_address <= next_write_address;
    end
  end

  assign lookup_request = (state == LOOKUP);
  assign port           = port_index;
  assign vl_low         = message_vl_low;
  assign length         = message_length;
  assign in_progress    = writing & ~dropped;

  // publish once both bank queues are empty
  assign close_request = (state == CLOSE) & ~pending_valid_0 & ~pending_valid_1;
  assign close_aborted = aborted;
  assign close_dropped = dropped;
  assign close_queuing = queuing;
  assign close_slot    = slot;
  assign close_tail    = {write_address[10:3] - base, write_address[2:0]};

  assign bank0_valid   = pending_valid_0;
  assign bank0_address = pending_address_0;
  assign bank0_data    = pending_data_0;
  assign bank1_valid   = pending_valid_1;
  assign bank1_address = pending_address_1;
  assign bank1_data    = pending_data_1;

endmodule
