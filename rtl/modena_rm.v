module modena_rm #(
  parameter RM_CONTEXTS = 128
) (
  input  wire        net_clk,
  input  wire        net_rst_n,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        host_clk,
  input  wire        host_rst_n,

  input  wire [31:0] rxa_tdata,
  input  wire [3:0]  rxa_tkeep,
  input  wire        rxa_tlast,
  input  wire        rxa_tuser,
  input  wire        rxa_tvalid,
  output wire        rxa_tready,

  input  wire [31:0] rxb_tdata,
  input  wire [3:0]  rxb_tkeep,
  input  wire        rxb_tlast,
  input  wire        rxb_tuser,
  input  wire        rxb_tvalid,
  output wire        rxb_tready,

  input  wire        rd_req_valid,
  output wire        rd_req_ready,
  input  wire [63:0] rd_req_data,

  output wire [63:0] rd_rsp_tdata,
  output wire [7:0]  rd_rsp_tkeep,
  output wire        rd_rsp_tlast,
  output wire        rd_rsp_tvalid,
  input  wire        rd_rsp_tready,

  input  wire [31:0] time_us,

  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,

  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [9:0]  scan_in,
  output wire [9:0]  scan_out
);

  localparam EVENTS = 28;

  wire        core_reset_n;
  wire [EVENTS-1:0] events;

  // core reset and time base
  rm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  // one time register per unit, so that no single register drives the whole strip
  reg [15:0] time_redundancy;
  reg [9:0]  time_reassembly;
  reg [31:0] time_ports;

  // Each copy loads only when the time base differs from it, so that it takes the same value as
  // on the free clock from any state. The gates are also open in reset, so the copies clear even
  // where the reset never has a falling edge.
  wire ports_time_change      = |(time_us ^ time_ports) | ~core_reset_n;
  wire redundancy_time_change = |(time_us[15:0] ^ time_redundancy) | ~core_reset_n;
  wire reassembly_time_change = |(time_us[15:6] ^ time_reassembly) | ~core_reset_n;
  wire ports_time_clk;
  wire redundancy_time_clk;
  wire reassembly_time_clk;

  rm_clock_gate u_ports_time_gate (
    .clk         (core_clk),
    .enable      (ports_time_change),
    .test_enable (scan_en),
    .gated_clk   (ports_time_clk)
  );

  rm_clock_gate u_redundancy_time_gate (
    .clk         (core_clk),
    .enable      (redundancy_time_change),
    .test_enable (scan_en),
    .gated_clk   (redundancy_time_clk)
  );

  rm_clock_gate u_reassembly_time_gate (
    .clk         (core_clk),
    .enable      (reassembly_time_change),
    .test_enable (scan_en),
    .gated_clk   (reassembly_time_clk)
  );

  always @(posedge ports_time_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      time_ports <= 32'd0;
    end else begin
      time_ports <= time_us;
    end
  end

  always @(posedge redundancy_time_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      time_redundancy <= 16'd0;
    end else begin
      time_redundancy <= time_us[15:0];
    end
  end

  always @(posedge reassembly_time_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      time_reassembly <= 10'd0;
    end else begin
      time_reassembly <= time_us[15:6];
    end
  end

  // front ends
  wire        a_header_valid;
  wire        a_header_ready;
  wire [15:0] a_header_vl;
  wire [7:0]  a_header_sequence;
  wire [15:0] a_header_ip_id;
  wire [31:0] a_header_source_ip;
  wire [12:0] a_header_fragment_offset;
  wire        a_header_more_fragments;
  wire [15:0] a_header_payload_length;
  wire        a_decision_valid;
  wire        a_decision_accept;
  wire        a_payload_valid;
  wire        a_payload_ready;
  wire [63:0] a_payload_data;
  wire        a_payload_first;
  wire        a_payload_last;
  wire        a_payload_abort;
  wire        a_payload_fragment;
  wire [15:0] a_payload_vl;
  wire [15:0] a_payload_ip_id;
  wire [31:0] a_payload_source_ip;
  wire [12:0] a_payload_fragment_offset;
  wire        a_payload_more_fragments;
  wire [15:0] a_payload_length;

  wire        b_header_valid;
  wire        b_header_ready;
  wire [15:0] b_header_vl;
  wire [7:0]  b_header_sequence;
  wire [15:0] b_header_ip_id;
  wire [31:0] b_header_source_ip;
  wire [12:0] b_header_fragment_offset;
  wire        b_header_more_fragments;
  wire [15:0] b_header_payload_length;
  wire        b_decision_valid;
  wire        b_decision_accept;
  wire        b_payload_valid;
  wire        b_payload_ready;
  wire [63:0] b_payload_data;
  wire        b_payload_first;
  wire        b_payload_last;
  wire        b_payload_abort;
  wire        b_payload_fragment;
  wire [15:0] b_payload_vl;
  wire [15:0] b_payload_ip_id;
  wire [31:0] b_payload_source_ip;
  wire [12:0] b_payload_fragment_offset;
  wire        b_payload_more_fragments;
  wire [15:0] b_payload_length;

  rm_rx_front u_rx_a (
    .net_clk                 (net_clk),
    .net_rst_n               (net_rst_n),
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .scan_mode               (scan_mode),
    .scan_en                 (scan_en),
    .rx_tdata                (rxa_tdata),
    .rx_tkeep                (rxa_tkeep),
    .rx_tlast                (rxa_tlast),
    .rx_tuser                (rxa_tuser),
    .rx_tvalid               (rxa_tvalid),
    .rx_tready               (rxa_tready),
    .header_valid            (a_header_valid),
    .header_ready            (a_header_ready),
    .header_vl               (a_header_vl),
    .header_sequence         (a_header_sequence),
    .header_ip_id            (a_header_ip_id),
    .header_source_ip        (a_header_source_ip),
    .header_fragment_offset  (a_header_fragment_offset),
    .header_more_fragments   (a_header_more_fragments),
    .header_payload_length   (a_header_payload_length),
    .decision_valid          (a_decision_valid),
    .decision_accept         (a_decision_accept),
    .payload_valid           (a_payload_valid),
    .payload_ready           (a_payload_ready),
    .payload_data            (a_payload_data),
    .payload_first           (a_payload_first),
    .payload_last            (a_payload_last),
    .payload_abort           (a_payload_abort),
    .payload_fragment        (a_payload_fragment),
    .payload_vl              (a_payload_vl),
    .payload_ip_id           (a_payload_ip_id),
    .payload_source_ip       (a_payload_source_ip),
    .payload_fragment_offset (a_payload_fragment_offset),
    .payload_more_fragments  (a_payload_more_fragments),
    .payload_length          (a_payload_length),
    .event_frame_good        (events[0]),
    .event_fcs_error         (events[2]),
    .event_oversize          (events[4]),
    .event_header_error      (events[6])
  );

  rm_rx_front u_rx_b (
    .net_clk                 (net_clk),
    .net_rst_n               (net_rst_n),
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .scan_mode               (scan_mode),
    .scan_en                 (scan_en),
    .rx_tdata                (rxb_tdata),
    .rx_tkeep                (rxb_tkeep),
    .rx_tlast                (rxb_tlast),
    .rx_tuser                (rxb_tuser),
    .rx_tvalid               (rxb_tvalid),
    .rx_tready               (rxb_tready),
    .header_valid            (b_header_valid),
    .header_ready            (b_header_ready),
    .header_vl               (b_header_vl),
    .header_sequence         (b_header_sequence),
    .header_ip_id            (b_header_ip_id),
    .header_source_ip        (b_header_source_ip),
    .header_fragment_offset  (b_header_fragment_offset),
    .header_more_fragments   (b_header_more_fragments),
    .header_payload_length   (b_header_payload_length),
    .decision_valid          (b_decision_valid),
    .decision_accept         (b_decision_accept),
    .payload_valid           (b_payload_valid),
    .payload_ready           (b_payload_ready),
    .payload_data            (b_payload_data),
    .payload_first           (b_payload_first),
    .payload_last            (b_payload_last),
    .payload_abort           (b_payload_abort),
    .payload_fragment        (b_payload_fragment),
    .payload_vl              (b_payload_vl),
    .payload_ip_id           (b_payload_ip_id),
    .payload_source_ip       (b_payload_source_ip),
    .payload_fragment_offset (b_payload_fragment_offset),
    .payload_more_fragments  (b_payload_more_fragments),
    .payload_length          (b_payload_length),
    .event_frame_good        (events[1]),
    .event_fcs_error         (events[3]),
    .event_oversize          (events[5]),
    .event_header_error      (events[7])
  );

  // redundancy manager
  wire        context_request;
  wire        context_write;
  wire [10:0] context_address;
  wire [31:0] context_write_data;
  wire        context_done;
  wire [31:0] context_read_data;

  rm_redundancy u_redundancy (
    .core_clk           (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .time_us            ({16'd0, time_redundancy}),
    .a_header_valid     (a_header_valid),
    .a_header_ready     (a_header_ready),
    .a_header_vl        (a_header_vl),
    .a_header_sequence  (a_header_sequence),
    .a_decision_valid   (a_decision_valid),
    .a_decision_accept  (a_decision_accept),
    .b_header_valid     (b_header_valid),
    .b_header_ready     (b_header_ready),
    .b_header_vl        (b_header_vl),
    .b_header_sequence  (b_header_sequence),
    .b_decision_valid   (b_decision_valid),
    .b_decision_accept  (b_decision_accept),
    .context_request    (context_request),
    .context_write      (context_write),
    .context_address    (context_address),
    .context_write_data (context_write_data),
    .context_done       (context_done),
    .context_read_data  (context_read_data),
    .event_vl_miss           (events[8]),
    .event_integrity_error_a (events[9]),
    .event_integrity_error_b (events[10]),
    .event_twin              (events[11]),
    .event_accepted          (events[12]),
    .event_decided           (events[13]),
    .event_busy              (events[14]),
    .event_context_expired   (events[27])
  );

  // payload routing by destination
  wire a_to_fragments = a_payload_valid & a_payload_fragment;
  wire a_to_ports     = a_payload_valid & ~a_payload_fragment;
  wire b_to_fragments = b_payload_valid & b_payload_fragment;
  wire b_to_ports     = b_payload_valid & ~b_payload_fragment;

  wire a_fragment_ready;
  wire a_port_ready;
  wire b_fragment_ready;
  wire b_port_ready;

  assign a_payload_ready = a_payload_fragment ? a_fragment_ready : a_port_ready;
  assign b_payload_ready = b_payload_fragment ? b_fragment_ready : b_port_ready;

  // reassembly engine
  wire [2:0]  extent_log2;
  wire [15:0] age_limit;
  wire        message_valid;
  wire        message_ready;
  wire [63:0] message_data;
  wire        message_first;
  wire        message_last;
  wire [15:0] message_vl;
  wire [15:0] message_length;

  rm_reassembly #(
    .CONTEXTS (RM_CONTEXTS)
  ) u_reassembly (
    .core_clk                  (core_clk),
    .rst_n                     (core_reset_n),
    .scan_en                   (scan_en),
    .time_tick                 (time_reassembly),
    .extent_log2               (extent_log2),
    .age_limit                 (age_limit),
    .a_valid                   (a_to_fragments),
    .a_ready                   (a_fragment_ready),
    .a_data                    (a_payload_data),
    .a_first                   (a_payload_first),
    .a_last                    (a_payload_last),
    .a_abort                   (a_payload_abort),
    .a_vl                      (a_payload_vl),
    .a_ip_id                   (a_payload_ip_id),
    .a_source_ip               (a_payload_source_ip),
    .a_fragment_offset         (a_payload_fragment_offset),
    .a_more_fragments          (a_payload_more_fragments),
    .a_length                  (a_payload_length),
    .b_valid                   (b_to_fragments),
    .b_ready                   (b_fragment_ready),
    .b_data                    (b_payload_data),
    .b_first                   (b_payload_first),
    .b_last                    (b_payload_last),
    .b_abort                   (b_payload_abort),
    .b_vl                      (b_payload_vl),
    .b_ip_id                   (b_payload_ip_id),
    .b_source_ip               (b_payload_source_ip),
    .b_fragment_offset         (b_payload_fragment_offset),
    .b_more_fragments          (b_payload_more_fragments),
    .b_length                  (b_payload_length),
    .message_valid             (message_valid),
    .message_ready             (message_ready),
    .message_data              (message_data),
    .message_first             (message_first),
    .message_last              (message_last),
    .message_vl                (message_vl),
    .message_length            (message_length),
    .event_context_full        (events[15]),
    .event_blocks_full         (events[16]),
    .event_too_long            (events[17]),
    .event_age_out             (events[18]),
    .event_done                (events[19])
  );

  // port manager and host read
  wire        table_request;
  wire        table_write;
  wire [9:0]  table_address;
  wire [31:0] table_write_data;
  wire        table_done;
  wire [31:0] table_read_data;

  wire        host_table_read;
  wire [8:0]  host_table_address;
  wire [63:0] host_table_data;
  wire        host_message_read;
  wire [10:0] host_message_address;
  wire [63:0] host_message_data;
  wire        host_head_write;
  wire [8:0]  host_head_port;
  wire [10:0] host_head_value;
  wire        host_hold_valid;
  wire [8:0]  host_hold_port;
  wire        host_hold_slot_valid;
  wire [1:0]  host_hold_slot;

  rm_port_manager u_ports (
    .core_clk              (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .time_us               (time_ports),
    .a_valid               (a_to_ports),
    .a_ready               (a_port_ready),
    .a_data                (a_payload_data),
    .a_first               (a_payload_first),
    .a_last                (a_payload_last),
    .a_abort               (a_payload_abort),
    .a_vl                  (a_payload_vl),
    .a_length              (a_payload_length),
    .b_valid               (b_to_ports),
    .b_ready               (b_port_ready),
    .b_data                (b_payload_data),
    .b_first               (b_payload_first),
    .b_last                (b_payload_last),
    .b_abort               (b_payload_abort),
    .b_vl                  (b_payload_vl),
    .b_length              (b_payload_length),
    .r_valid               (message_valid),
    .r_ready               (message_ready),
    .r_data                (message_data),
    .r_first               (message_first),
    .r_last                (message_last),
    .r_abort               (1'b0),
    .r_vl                  (message_vl),
    .r_length              (message_length),
    .table_request         (table_request),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_write_data      (table_write_data),
    .table_done            (table_done),
    .table_read_data       (table_read_data),
    .host_table_read       (host_table_read),
    .host_table_address    (host_table_address),
    .host_table_data       (host_table_data),
    .host_message_read     (host_message_read),
    .host_message_address  (host_message_address),
    .host_message_data     (host_message_data),
    .host_head_write       (host_head_write),
    .host_head_port        (host_head_port),
    .host_head_value       (host_head_value),
    .host_hold_valid       (host_hold_valid),
    .host_hold_port        (host_hold_port),
    .host_hold_slot_valid  (host_hold_slot_valid),
    .host_hold_slot        (host_hold_slot),
    .event_port_miss       (events[20]),
    .event_port_busy       (events[21]),
    .event_too_long        (events[22]),
    .event_overflow        (events[23]),
    .event_published       (events[24]),
    .event_aborted         (events[25])
  );

  rm_host_read u_host_read (
    .core_clk              (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .rd_req_valid          (rd_req_valid),
    .rd_req_ready          (rd_req_ready),
    .rd_req_data           (rd_req_data),
    .rd_rsp_tdata          (rd_rsp_tdata),
    .rd_rsp_tkeep          (rd_rsp_tkeep),
    .rd_rsp_tlast          (rd_rsp_tlast),
    .rd_rsp_tvalid         (rd_rsp_tvalid),
    .rd_rsp_tready         (rd_rsp_tready),
    .table_read            (host_table_read),
    .table_address         (host_table_address),
    .table_data            (host_table_data),
    .message_read          (host_message_read),
    .message_address       (host_message_address),
    .message_data          (host_message_data),
    .head_write            (host_head_write),
    .head_port             (host_head_port),
    .head_value            (host_head_value),
    .hold_valid            (host_hold_valid),
    .hold_port             (host_hold_port),
    .hold_slot_valid       (host_hold_slot_valid),
    .hold_slot             (host_hold_slot),
    .event_host_read       (events[26])
  );

  // register port
  rm_reg_port #(
    .EVENTS (EVENTS)
  ) u_reg_port (
    .host_clk           (host_clk),
    .host_rst_n         (host_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .context_request    (context_request),
    .context_write      (context_write),
    .context_address    (context_address),
    .context_write_data (context_write_data),
    .context_done       (context_done),
    .context_read_data  (context_read_data),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_done         (table_done),
    .table_read_data    (table_read_data),
    .events             (events),
    .extent_log2        (extent_log2),
    .age_limit          (age_limit)
  );

  // chains are stitched in the layout
  assign scan_out = 10'd0;

endmodule
