module rm_rx_staging #(
  parameter STAGE_WORDS = 11
) (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        reader_alive,

  input  wire        record_check,
  input  wire        record_push,
  input  wire [15:0] record_vl,
  input  wire [7:0]  record_sequence,
  input  wire [15:0] record_ip_id,
  input  wire [31:0] record_source_ip,
  input  wire [12:0] record_fragment_offset,
  input  wire        record_more_fragments,
  input  wire [15:0] record_payload_length,

  input  wire        stage_write,
  input  wire [63:0] stage_data,
  input  wire        stage_last,

  output reg         packing_open,
  output wire [4:0]  staging_used,
  output wire [2:0]  records_used,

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
  output wire [15:0] payload_length
);

  // records: {vl, ip id, source, offset, more fragments, payload length}
  reg [93:0]  records [0:3];
  reg [7:0]   sequences [0:3];
  reg [3:0]   accept_flags;
  reg [2:0]   record_write;
  reg [2:0]   record_offer;
  reg [2:0]   record_decide;
  reg [2:0]   record_drain;

  wire [93:0] offered  = records[record_offer[1:0]];
  wire [93:0] draining = records[record_drain[1:0]];

  assign header_valid           = record_offer != record_write;
  assign header_vl              = offered[93:78];
  assign header_sequence        = sequences[record_offer[1:0]];
  assign header_ip_id           = offered[77:62];
  assign header_source_ip       = offered[61:30];
  assign header_fragment_offset = offered[29:17];
  assign header_more_fragments  = offered[16];
  assign header_payload_length  = offered[15:0];

  assign payload_vl              = draining[93:78];
  assign payload_ip_id           = draining[77:62];
  assign payload_source_ip       = draining[61:30];
  assign payload_fragment_offset = draining[29:17];
  assign payload_more_fragments  = draining[16];
  assign payload_length          = draining[15:0];
  assign payload_fragment        = draining[16] | (draining[29:17] != 13'd0);

  assign records_used = record_write - record_drain;

  // one gate per record, opened by the header check ahead of its result so the enable stays short
  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_record_entry
      wire entry_selected = record_write[1:0] == entry;
      wire entry_clk;

      rm_clock_gate u_record_gate (
        .clk         (core_clk),
        .enable      (record_check & entry_selected),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (record_push & entry_selected) begin
          records[entry]   <= {record_vl, record_ip_id, record_source_ip, record_fragment_offset,
                               record_more_fragments, record_payload_length};
          sequences[entry] <= record_sequence;
        end
      end
    end
  endgenerate

  wire accept_clk;

  rm_clock_gate u_accept_gate (
    .clk         (core_clk),
    .enable      (decision_valid),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always @(posedge accept_clk) begin
    if (decision_valid) begin
      accept_flags[record_decide[1:0]] <= decision_accept;
    end
  end

  // staging buffer
  localparam SLOT_BITS = $clog2(STAGE_WORDS);

  reg [63:0]            stage_words [0:STAGE_WORDS-1];
  reg [STAGE_WORDS-1:0] stage_last_flags;
  reg [STAGE_WORDS-1:0] stage_abort_flags;
  reg [SLOT_BITS-1:0]   write_slot;
  reg [SLOT_BITS-1:0]   read_slot;
  reg [4:0]             stage_count;
  reg                   in_message;

  wire reader_alive_sync;

  rm_sync #(.WIDTH(1)) u_alive_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .async_in (reader_alive),
    .sync_out (reader_alive_sync)
  );

  // a message cut by a fifo reset is closed with an abort marker in the buffer
  wire abort_write = packing_open & ~reader_alive_sync;
  wire any_write   = stage_write | abort_write;

  // the depth need not be a power of two, so the slots wrap by compare and a counter keeps the fill
  wire [SLOT_BITS-1:0] write_slot_next = (write_slot == STAGE_WORDS - 1) ? {SLOT_BITS{1'b0}} : write_slot + 1'b1;
  wire [SLOT_BITS-1:0] read_slot_next  = (read_slot == STAGE_WORDS - 1) ? {SLOT_BITS{1'b0}} : read_slot + 1'b1;

  assign staging_used = stage_count;

  // one gate per slot, held open in reset so the flags clear even without a falling reset edge
  genvar slot_index;
  generate
    for (slot_index = 0; slot_index < STAGE_WORDS; slot_index = slot_index + 1) begin : g_stage_slot
      wire slot_selected = write_slot == slot_index;
      wire slot_clk;

      rm_clock_gate u_stage_slot_gate (
        .clk         (core_clk),
        .enable      ((any_write & slot_selected) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        if (stage_write & slot_selected) begin
          stage_words[slot_index] <= stage_data;
        end
      end

      always @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_last_flags[slot_index]  <= 1'b0;
          stage_abort_flags[slot_index] <= 1'b0;
        end else if (any_write & slot_selected) begin
          stage_last_flags[slot_index]  <= stage_last | abort_write;
          stage_abort_flags[slot_index] <= abort_write;
        end
      end
    end
  endgenerate

  wire write_slot_clk;

  rm_clock_gate u_write_slot_gate (
    .clk         (core_clk),
    .enable      (any_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_slot_clk)
  );

  always @(posedge write_slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= {SLOT_BITS{1'b0}};
    end else if (any_write) begin
      write_slot <= write_slot_next;
    end
  end

  // head of the buffer, selected over the real slots only, since read_slot is wider than the depth
  reg [63:0] head_word;
  reg        head_last;
  reg        head_abort;
  integer    slot;

  always @* begin
    head_word  = 64'd0;
    head_last  = 1'b0;
    head_abort = 1'b0;
    for (slot = 0; slot < STAGE_WORDS; slot = slot + 1) begin
      if (read_slot == slot) begin
        head_word  = stage_words[slot];
        head_last  = stage_last_flags[slot];
        head_abort = stage_abort_flags[slot];
      end
    end
  end

  // drain in decision order
  wire decided     = record_decide != record_drain;
  wire stage_empty = stage_count == 5'd0;
  wire accepted    = accept_flags[record_drain[1:0]];
  wire drain_ready = decided & ~stage_empty;
  wire silent      = ~accepted | (head_abort & ~in_message);
  wire stage_pop   = drain_ready & (silent | payload_ready);
  wire message_end = stage_pop & head_last;

  assign payload_valid = drain_ready & ~silent;
  assign payload_data  = head_word;
  assign payload_first = ~in_message;
  assign payload_last  = head_last;
  assign payload_abort = head_abort;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write        <= 3'd0;
      record_offer        <= 3'd0;
      record_decide       <= 3'd0;
      record_drain        <= 3'd0;
      packing_open        <= 1'b0;
      read_slot           <= {SLOT_BITS{1'b0}};
      stage_count         <= 5'd0;
      in_message          <= 1'b0;
    end else begin
      if (record_push) begin
        record_write <= record_write + 3'd1;
      end
      if (header_valid & header_ready) begin
        record_offer <= record_offer + 3'd1;
      end
      if (decision_valid) begin
        record_decide <= record_decide + 3'd1;
      end
      if (message_end) begin
        record_drain <= record_drain + 3'd1;
      end
      if (record_push) begin
        packing_open <= 1'b1;
      end else if (abort_write | (stage_write & stage_last)) begin
        packing_open <= 1'b0;
      end
      if (stage_pop) begin
        read_slot <= read_slot_next;
      end
      if (any_write & ~stage_pop) begin
        stage_count <= stage_count + 5'd1;
      end else if (stage_pop & ~any_write) begin
        stage_count <= stage_count - 5'd1;
      end
      if (message_end) begin
        in_message <= 1'b0;
      end else if (payload_valid & payload_ready) begin
        in_message <= 1'b1;
      end
    end
  end

endmodule
