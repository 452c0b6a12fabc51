module rm_redundancy (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [31:0] time_us,

  input  wire        a_header_valid,
  output wire        a_header_ready,
  input  wire [15:0] a_header_vl,
  input  wire [7:0]  a_header_sequence,
  output reg         a_decision_valid,
  output wire        a_decision_accept,

  input  wire        b_header_valid,
  output wire        b_header_ready,
  input  wire [15:0] b_header_vl,
  input  wire [7:0]  b_header_sequence,
  output reg         b_decision_valid,
  output wire        b_decision_accept,

  input  wire        context_request,
  input  wire        context_write,
  input  wire [10:0] context_address,
  input  wire [31:0] context_write_data,
  output wire        context_done,
  output wire [31:0] context_read_data,

  output reg         event_vl_miss,
  output reg         event_integrity_error_a,
  output reg         event_integrity_error_b,
  output reg         event_twin,
  output reg         event_accepted,
  output reg         event_decided,
  output wire        event_busy,
  output reg         event_context_expired
);

  reg  [1:0]  phase;
  reg         last_b;
  reg  [9:0]  sweep_index;
  reg         slot_frame;
  reg         slot_b;
  reg  [9:0]  slot_index;
  reg  [5:0]  slot_tag;
  reg  [7:0]  slot_sequence;
  reg  [63:0] ram_q;
  reg         merge_valid;
  reg         merge_high;
  reg         write_enable;
  reg         write_high;
  reg         write_low;
  reg  [63:0] write_q;
  reg         decision_accept;
  reg         served;
  reg         op_valid;
  reg         op_write;
  reg         op_high;
  reg         read_done;
  reg         read_high;

  wire        cycle0 = (phase == 2'd0);
  wire        cycle1 = (phase == 2'd1);
  wire        cycle2 = (phase == 2'd2);
  wire        cycle3 = (phase == 2'd3);

  // round robin at slot start
  wire        take_b = b_header_valid & (~a_header_valid | ~last_b);
  wire        take_a = a_header_valid & ~take_b;
  wire        take = cycle0 & (a_header_valid | b_header_valid);
  wire [15:0] take_vl = take_b ? b_header_vl : a_header_vl;
  wire [7:0]  take_sequence = take_b ? b_header_sequence : a_header_sequence;

  assign a_header_ready = cycle0 & take_a;
  assign b_header_ready = cycle0 & take_b;

  // register port uses ram cycles 1 and 2
  wire        host_op = context_request & ~served & (cycle1 | cycle2);
  wire        host_high = context_address[0];
  wire        host_hits_slot = (context_address[10:1] == slot_index);

  // link-context ram
  wire        write_back = cycle3 & write_enable;
  wire        ram_enable = cycle0 | write_back | host_op;
  wire        ram_write = write_back | (host_op & context_write);
  wire [9:0]  ram_address = cycle0 ? (take ? take_vl[9:0] : sweep_index) : (host_op ? context_address[10:1] : slot_index);
  wire [63:0] ram_write_data = host_op ? {context_write_data, context_write_data} : write_q;
  wire        mask_high = host_op ? host_high : write_high;
  wire        mask_low = host_op ? ~host_high : write_low;
  wire [63:0] ram_read_data;

  rm_sram_1p_1024x64 u_ctx_ram (
    .clk   (core_clk),
    .en    (ram_enable),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (ram_write_data),
    .wmask ({{32{mask_high}}, {32{mask_low}}}),
    .rdata (ram_read_data)
  );

  // read data lands in the pin register one cycle after each read
  // The macro output moves only after a read, since a write holds its read enable low, so the
  // register clocks in the cycle after a read and otherwise keeps the word it would reload. The
  // read flag has no reset, so a read just before a core reset still reaches the register.
  reg  ram_read_delayed;
  wire ram_q_clk;

  always @(posedge core_clk) begin
    ram_read_delayed <= ram_enable & ~ram_write;
  end

  rm_clock_gate u_ram_q_gate (
    .clk         (core_clk),
    .enable      (ram_read_delayed),
    .test_enable (scan_en),
    .gated_clk   (ram_q_clk)
  );

  always @(posedge ram_q_clk) begin
    ram_q <= ram_read_data;
  end

  // a cycle 1 register write to the entry in flight is merged here
  wire [63:0] entry = merge_valid ? (merge_high ? {context_write_data, ram_q[31:0]} : {ram_q[63:32], context_write_data}) : ram_q;

  wire        enable = entry[63];
  wire [5:0]  tag = entry[62:57];
  wire [7:0]  skew_max = entry[56:49];
  wire        seen_a = entry[48];
  wire [7:0]  sn_a = entry[47:40];
  wire        seen_b = entry[39];
  wire [7:0]  sn_b = entry[38:31];
  wire        acc_valid = entry[30];
  wire [7:0]  sn_acc = entry[29:22];
  wire [15:0] t_acc = entry[15:0];

  wire [7:0]  number = slot_sequence;
  wire [15:0] now = time_us[15:0];

  // integrity window
  wire        seen = slot_b ? seen_b : seen_a;
  wire [7:0]  last_seen = slot_b ? sn_b : sn_a;
  wire [7:0]  next1 = ((last_seen == 8'd0) | (last_seen == 8'd255)) ? 8'd1 : last_seen + 8'd1;
  wire [7:0]  next2 = (next1 == 8'd255) ? 8'd1 : next1 + 8'd1;
  wire        integrity = ~seen | (number == 8'd0) | (number == next1) | (number == next2);

  // skew-max expiry
  wire [15:0] elapsed = now - t_acc;
  wire        expired = elapsed > {3'd0, skew_max, 5'd0};

  // ahead of the last accepted number; the wrap case subtracts one more because 0 is not on the ring
  wire [8:0]  distance = {1'b0, number} - {1'b0, sn_acc};
  wire        ahead_up = ~distance[8] & ~distance[7] & (distance[7:0] != 8'd0);
  wire        ahead_wrap = distance[8] & (distance[7:0] <= 8'd128);
  wire        ahead = (number != 8'd0) & (ahead_up | ahead_wrap);

  // decision
  wire        hit = enable & (tag == slot_tag);
  wire        frame_hit = slot_frame & hit;
  wire        valid_copy = frame_hit & integrity;
  wire        accept = valid_copy & (~acc_valid | expired | ahead);
  wire        clear = ~slot_frame & enable & acc_valid & expired;
  wire        update_a = slot_frame & ~slot_b;
  wire        update_b = slot_frame & slot_b;

  wire [63:0] entry_next = {
    entry[63:49],
    update_a | seen_a,
    update_a ? number : sn_a,
    update_b | seen_b,
    update_b ? number : sn_b,
    slot_frame & (accept | acc_valid),
    accept ? number : sn_acc,
    entry[21:16],
    accept ? now : t_acc
  };

  // slot sequencing
  // the slot gate is open in reset, so the slot state clears even where the reset never has a falling edge
  wire slot_clk;

  rm_clock_gate u_slot_gate (
    .clk         (core_clk),
    .enable      (cycle0 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd3;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_b <= 1'b0;
      sweep_index <= 10'd0;
      slot_frame <= 1'b0;
      slot_b <= 1'b0;
    end else if (cycle0) begin
      slot_frame <= take;
      slot_b <= take_b;
      if (take) begin
        last_b <= take_b;
      end else begin
        sweep_index <= sweep_index + 10'd1;
      end
    end
  end

  always @(posedge slot_clk) begin
    if (cycle0) begin
      slot_index <= ram_address;
      slot_tag <= take_vl[15:10];
      slot_sequence <= take_sequence;
    end
  end

  // write-back, cycle 3
  // a cycle 2 register write to the entry in flight keeps its half by masking it out of the write-back
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_high <= 1'b0;
      write_enable <= 1'b0;
      write_high <= 1'b0;
      write_low <= 1'b0;
    end else begin
      merge_valid <= cycle1 & host_op & context_write & host_hits_slot;
      merge_high <= host_high;
      write_enable <= cycle2 & (frame_hit | clear);
      write_high <= ~(host_op & context_write & host_hits_slot & host_high);
      write_low <= ~(host_op & context_write & host_hits_slot & ~host_high);
    end
  end

  wire write_q_clk;

  rm_clock_gate u_write_q_gate (
    .clk         (core_clk),
    .enable      (cycle2),
    .test_enable (scan_en),
    .gated_clk   (write_q_clk)
  );

  always @(posedge write_q_clk) begin
    if (cycle2) begin
      write_q <= entry_next;
    end
  end

  // decisions and events, cycle 3
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_decision_valid <= 1'b0;
      b_decision_valid <= 1'b0;
      decision_accept <= 1'b0;
      event_vl_miss <= 1'b0;
      event_integrity_error_a <= 1'b0;
      event_integrity_error_b <= 1'b0;
      event_twin <= 1'b0;
      event_accepted <= 1'b0;
      event_decided <= 1'b0;
      event_context_expired <= 1'b0;
    end else begin
      a_decision_valid <= cycle2 & update_a;
      b_decision_valid <= cycle2 & update_b;
      decision_accept <= accept;
      event_vl_miss <= cycle2 & slot_frame & ~hit;
      event_integrity_error_a <= cycle2 & update_a & hit & ~integrity;
      event_integrity_error_b <= cycle2 & update_b & hit & ~integrity;
      event_twin <= cycle2 & valid_copy & ~accept;
      event_accepted <= cycle2 & accept;
      event_decided <= cycle2 & slot_frame;
      event_context_expired <= cycle2 & clear;
    end
  end

  assign a_decision_accept = decision_accept;
  assign b_decision_accept = decision_accept;
  assign event_busy = cycle0 ? take : slot_frame;

  // register port: a write is done the cycle after its ram cycle, a read one cycle later
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= 1'b0;
      op_valid <= 1'b0;
      op_write <= 1'b0;
      op_high <= 1'b0;
      read_done <= 1'b0;
      read_high <= 1'b0;
    end else begin
      served <= host_op | (served & context_request);
      op_valid <= host_op;
      op_write <= context_write;
      op_high <= host_high;
      read_done <= op_valid & ~op_write;
      read_high <= op_high;
    end
  end

  assign context_done = (op_valid & op_write) | read_done;
  assign context_read_data = read_high ? ram_q[63:32] : ram_q[31:0];

endmodule
