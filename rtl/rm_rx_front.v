module rm_rx_front #(
  parameter STAGE_WORDS = 11
) (
  input  wire        net_clk,
  input  wire        net_rst_n,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_mode,
  input  wire        scan_en,

  input  wire [31:0] rx_tdata,
  input  wire [3:0]  rx_tkeep,
  input  wire        rx_tlast,
  input  wire        rx_tuser,
  input  wire        rx_tvalid,
  output wire        rx_tready,

  output wire        header_valid,
  input  wire        header_ready,
  output wire [15:0] header_vl,
  output wire [7:0]  header_sequence,
  output wire [15:0] header_ip_id,
  output wire [31:0] header_source_ip,
  output wire [12:0] header_fragment_offset,
  output wire        header_more_fragments,
  output wire [15:0] header_payload_length,
  input  wire        decision_valid,
  input  wire        decision_accept,

  output wire        payload_valid,
  input  wire        payload_ready,
  output wire [63:0] payload_data,
  output wire        payload_first,
  output wire        payload_last,
  output wire        payload_abort,
  output wire        payload_fragment,
  output wire [15:0] payload_vl,
  output wire [15:0] payload_ip_id,
  output wire [31:0] payload_source_ip,
  output wire [12:0] payload_fragment_offset,
  output wire        payload_more_fragments,
  output wire [15:0] payload_length,

  output wire        event_frame_good,
  output wire        event_fcs_error,
  output wire        event_oversize,
  output wire        event_header_error
);

  // resets: either port empties both sides of the fifos. The other domain's reset arrives through two
  // stages on this side's clock, so that it clears nothing here between clock edges.
  wire net_reset_n;
  wire net_fifo_reset_n;
  wire core_reset_n;
  wire core_fifo_reset_n;

  rm_reset_sync u_net_reset_sync (
    .clk       (net_clk),
    .rst_n_in  (net_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (net_reset_n)
  );

  rm_dual_reset_sync u_net_fifo_reset_sync (
    .clk         (net_clk),
    .rst_n_in    (net_rst_n),
    .other_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (net_fifo_reset_n)
  );

  rm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  rm_dual_reset_sync u_core_fifo_reset_sync (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .other_rst_n (net_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (core_fifo_reset_n)
  );

  // frame fifo
  wire        ram_write_en;
  wire [8:0]  ram_write_addr;
  wire [31:0] ram_write_data;
  wire        ram_read_en;
  wire [8:0]  ram_read_addr;
  wire [31:0] ram_read_data;

  rm_sram_2p_512x32 u_fifo_ram (
    .write_clk  (net_clk),
    .write_en   (ram_write_en),
    .write_addr (ram_write_addr),
    .write_data (ram_write_data),
    .read_clk   (core_clk),
    .read_en    (ram_read_en),
    .read_addr  (ram_read_addr),
    .read_data  (ram_read_data)
  );

  // network side
  wire [83:0] descriptors;
  wire [2:0]  descriptor_write_gray;
  wire [2:0]  descriptor_read_gray;
  wire [9:0]  read_gray;
  wire        reader_alive;

  rm_rx_net_side u_net_side (
    .net_clk               (net_clk),
    .net_reset_n           (net_reset_n),
    .fifo_reset_n          (net_fifo_reset_n),
    .scan_en               (scan_en),
    .rx_tdata              (rx_tdata),
    .rx_tkeep              (rx_tkeep[3:1]),
    .rx_tlast              (rx_tlast),
    .rx_tuser              (rx_tuser),
    .rx_tvalid             (rx_tvalid),
    .rx_tready             (rx_tready),
    .ram_write_en          (ram_write_en),
    .ram_write_addr        (ram_write_addr),
    .ram_write_data        (ram_write_data),
    .descriptors           (descriptors),
    .descriptor_write_gray (descriptor_write_gray),
    .descriptor_read_gray  (descriptor_read_gray),
    .read_gray             (read_gray),
    .core_alive            (reader_alive)
  );

  // core side: read and parse
  wire [4:0]  staging_used;
  wire [2:0]  records_used;
  wire        packing_open;
  wire        record_check;
  wire        record_push;
  wire [15:0] record_vl;
  wire [7:0]  record_sequence;
  wire [15:0] record_ip_id;
  wire [31:0] record_source_ip;
  wire [12:0] record_fragment_offset;
  wire        record_more_fragments;
  wire [15:0] record_payload_length;
  wire        stage_write;
  wire [63:0] stage_data;
  wire        stage_last;

  rm_rx_reader #(
    .STAGE_WORDS (STAGE_WORDS)
  ) u_reader (
    .core_clk               (core_clk),
    .rst_n                  (core_fifo_reset_n),
    .scan_en                (scan_en),
    .ram_read_en            (ram_read_en),
    .ram_read_addr          (ram_read_addr),
    .ram_read_data          (ram_read_data),
    .read_gray              (read_gray),
    .descriptors            (descriptors),
    .descriptor_write_gray  (descriptor_write_gray),
    .descriptor_read_gray   (descriptor_read_gray),
    .alive                  (reader_alive),
    .staging_used           (staging_used),
    .records_used           (records_used),
    .packing_open           (packing_open),
    .record_check           (record_check),
    .record_push            (record_push),
    .record_vl              (record_vl),
    .record_sequence        (record_sequence),
    .record_ip_id           (record_ip_id),
    .record_source_ip       (record_source_ip),
    .record_fragment_offset (record_fragment_offset),
    .record_more_fragments  (record_more_fragments),
    .record_payload_length  (record_payload_length),
    .stage_write            (stage_write),
    .stage_data             (stage_data),
    .stage_last             (stage_last),
    .event_frame_good       (event_frame_good),
    .event_fcs_error        (event_fcs_error),
    .event_oversize         (event_oversize),
    .event_header_error     (event_header_error)
  );

  // core side: records, staging and payload
  rm_rx_staging #(
    .STAGE_WORDS (STAGE_WORDS)
  ) u_staging (
    .core_clk                (core_clk),
    .rst_n                   (core_reset_n),
    .scan_en                 (scan_en),
    .reader_alive            (reader_alive),
    .record_check            (record_check),
    .record_push             (record_push),
    .record_vl               (record_vl),
    .record_sequence         (record_sequence),
    .record_ip_id            (record_ip_id),
    .record_source_ip        (record_source_ip),
    .record_fragment_offset  (record_fragment_offset),
    .record_more_fragments   (record_more_fragments),
    .record_payload_length   (record_payload_length),
    .stage_write             (stage_write),
    .stage_data              (stage_data),
    .stage_last              (stage_last),
    .packing_open            (packing_open),
    .staging_used            (staging_used),
    .records_used            (records_used),
    .header_valid            (header_valid),
    .header_ready            (header_ready),
    .header_vl               (header_vl),
    .header_sequence         (header_sequence),
    .header_ip_id            (header_ip_id),
    .header_source_ip        (header_source_ip),
    .header_fragment_offset  (header_fragment_offset),
    .header_more_fragments   (header_more_fragments),
    .header_payload_length   (header_payload_length),
    .decision_valid          (decision_valid),
    .decision_accept         (decision_accept),
    .payload_valid           (payload_valid),
    .payload_ready           (payload_ready),
    .payload_data            (payload_data),
    .payload_first           (payload_first),
    .payload_last            (payload_last),
    .payload_abort           (payload_abort),
    .payload_fragment        (payload_fragment),
    .payload_vl              (payload_vl),
    .payload_ip_id           (payload_ip_id),
    .payload_source_ip       (payload_source_ip),
    .payload_fragment_offset (payload_fragment_offset),
    .payload_more_fragments  (payload_more_fragments),
    .payload_length          (payload_length)
  );

endmodule
