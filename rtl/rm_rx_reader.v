module rm_rx_reader #(
  parameter STAGE_WORDS = 11
) (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,

  output wire        ram_read_en,
  output wire [8:0]  ram_read_addr,
  input  wire [31:0] ram_read_data,
  output reg  [9:0]  read_gray,

  input  wire [83:0] descriptors,
  input  wire [2:0]  descriptor_write_gray,
  output reg  [2:0]  descriptor_read_gray,
  output reg         alive,

  input  wire [4:0]  staging_used,
  input  wire [2:0]  records_used,
  input  wire        packing_open,

  output wire        record_check,
  output wire        record_push,
  output reg  [15:0] record_vl,
  output wire [7:0]  record_sequence,
  output reg  [15:0] record_ip_id,
  output reg  [31:0] record_source_ip,
  output reg  [12:0] record_fragment_offset,
  output reg         record_more_fragments,
  output wire [15:0] record_payload_length,

  output wire        stage_write,
  output wire [63:0] stage_data,
  output wire        stage_last,

  output reg         event_frame_good,
  output reg         event_fcs_error,
  output reg         event_oversize,
  output reg         event_header_error
);

  // descriptor head
  // A network reset clears the count at once but reaches this reader through two stages, so the count
  // takes three. The reader is then in reset before a cleared or half-cleared count can show here.
  wire [2:0] write_gray_sync;

  rm_sync #(.WIDTH(3), .STAGES(3)) u_descriptor_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .async_in (descriptor_write_gray),
    .sync_out (write_gray_sync)
  );

  wire [2:0] descriptor_write = {write_gray_sync[2], ^write_gray_sync[2:1], ^write_gray_sync};

  reg  [2:0]  descriptor_read;
  wire [2:0]  descriptor_read_next = descriptor_read + 3'd1;
  wire        descriptor_ready     = descriptor_write != descriptor_read;
  wire [20:0] head                 = descriptors[descriptor_read[1:0]*21 +: 21];
  wire        head_oversize        = head[20];
  wire        head_fcs_error       = head[19];
  wire        head_good            = ~head_oversize & ~head_fcs_error;
  wire [8:0]  head_words           = head[10:2] + {8'd0, head[1:0] != 2'b00};

  // read issue
  reg  [8:0]  words_left;
  reg  [3:0]  issue_index;
  reg  [10:0] frame_length;
  reg  [7:0]  frame_sequence;
  reg  [9:0]  read_pointer;
  reg         check_pending;

  // issue stops at STAGE_WORDS - 3 staged words, which leaves room for three words in flight and an abort
  // marker, and word 8 waits for a free record because the record is written one cycle after it
  wire [9:0] read_next    = read_pointer + 10'd1;
  wire [2:0] records_held = records_used + {2'd0, check_pending};
  wire       staging_room = staging_used < STAGE_WORDS - 3;
  wire       record_room  = records_held < 3'd4;
  wire       issue        = (words_left != 9'd0) & staging_room & ((issue_index != 4'd8) | record_room);
  wire       start        = descriptor_ready & head_good & ((words_left == 9'd0) | ((words_left == 9'd1) & issue));
  wire       pop          = descriptor_ready & (~head_good | start);

  // word index code: 0 to 8 are header words, 9 an odd and 10 an even payload word
  wire [3:0] index_next = (issue_index == 4'd10) ? 4'd9 :
                          (issue_index == 4'd9)  ? 4'd10 : issue_index + 4'd1;

  wire check_done;

  // issue registers, opened for any waiting descriptor so the enable skips the head select
  wire frame_due = descriptor_ready & (words_left[8:1] == 8'd0);
  wire issue_clk;
  wire frame_clk;

  rm_clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (issue | frame_due | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  rm_clock_gate u_frame_gate (
    .clk         (core_clk),
    .enable      (frame_due),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left   <= 9'd0;
      issue_index  <= 4'd0;
      read_pointer <= 10'd0;
    end else begin
      if (start) begin
        words_left  <= head_words;
        issue_index <= 4'd0;
      end else if (issue) begin
        words_left  <= words_left - 9'd1;
        issue_index <= index_next;
      end
      if (issue) begin
        read_pointer <= read_next;
      end
    end
  end

  // the gray pointers cross to the network clock and stay on the free clock
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gray            <= 10'd0;
      descriptor_read      <= 3'd0;
      descriptor_read_gray <= 3'd0;
      check_pending        <= 1'b0;
      alive                <= 1'b0;
    end else begin
      alive <= 1'b1;
      if (issue) begin
        read_gray <= read_next ^ {1'b0, read_next[9:1]};
      end
      if (pop) begin
        descriptor_read      <= descriptor_read_next;
        descriptor_read_gray <= descriptor_read_next ^ {1'b0, descriptor_read_next[2:1]};
      end
      if (issue & (issue_index == 4'd8)) begin
        check_pending <= 1'b1;
      end else if (check_done) begin
        check_pending <= 1'b0;
      end
    end
  end

  always @(posedge frame_clk) begin
    if (start) begin
      frame_length   <= head[10:0];
      frame_sequence <= head[18:11];
    end
  end

  assign ram_read_en   = issue;
  assign ram_read_addr = read_pointer[8:0];

  // read and word registers
  reg        fetch_valid;
  reg        fetch_last;
  reg [3:0]  fetch_index;
  reg        word_valid;
  reg        word_last;
  reg [3:0]  word_index;
  reg [31:0] word;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      fetch_valid <= issue;
      word_valid  <= fetch_valid;
    end
  end

  always @(posedge core_clk) begin
    fetch_last  <= words_left == 9'd1;
    fetch_index <= issue_index;
    word_last   <= fetch_last;
    word_index  <= fetch_index;
    word        <= ram_read_data;
  end

  // header fields
  wire [15:0] low_half  = {word[7:0], word[15:8]};
  wire [15:0] high_half = {word[23:16], word[31:24]};

  wire at_word_0 = word_valid & (word_index == 4'd0);
  wire at_word_1 = word_valid & (word_index == 4'd1);
  wire at_word_3 = word_valid & (word_index == 4'd3);
  wire at_word_4 = word_valid & (word_index == 4'd4);
  wire at_word_5 = word_valid & (word_index == 4'd5);
  wire at_word_6 = word_valid & (word_index == 4'd6);
  wire at_word_7 = word_valid & (word_index == 4'd7);
  wire at_word_8 = word_valid & (word_index == 4'd8);

  reg         destination_ok;
  reg         type_ok;
  reg         protocol_ok;
  reg  [15:0] total_length;
  reg  [19:0] checksum;
  reg  [10:0] header_length;
  reg  [7:0]  header_sequence;

  wire        sum_low  = at_word_4 | at_word_5 | at_word_6 | at_word_7 | at_word_8;
  wire        sum_high = at_word_3 | at_word_4 | at_word_5 | at_word_6 | at_word_7;
  wire [19:0] sum_base = at_word_3 ? 20'd0 : checksum;
  wire [19:0] sum_next = sum_base + {4'd0, sum_low ? low_half : 16'd0} + {4'd0, sum_high ? high_half : 16'd0};

  // header words 0 to 8 share one gate
  wire header_word = word_valid & (word_index <= 4'd8);
  wire length_load = issue & (issue_index == 4'd8);
  wire header_clk;
  wire length_clk;

  rm_clock_gate u_header_gate (
    .clk         (core_clk),
    .enable      (header_word),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  rm_clock_gate u_length_gate (
    .clk         (core_clk),
    .enable      (issue_index == 4'd8),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always @(posedge header_clk) begin
    if (at_word_0) begin
      destination_ok <= word == 32'h0000_0003;
    end
    if (at_word_1) begin
      record_vl <= low_half;
    end
    if (at_word_3) begin
      type_ok <= word[23:0] == 24'h45_00_08;
    end
    if (at_word_4) begin
      total_length <= low_half;
      record_ip_id <= high_half;
    end
    if (at_word_5) begin
      record_more_fragments  <= word[5];
      record_fragment_offset <= {word[4:0], word[15:8]};
      protocol_ok            <= word[31:24] == 8'd17;
    end
    if (at_word_6) begin
      record_source_ip[31:16] <= high_half;
    end
    if (at_word_7) begin
      record_source_ip[15:0] <= low_half;
    end
    if (sum_low | sum_high) begin
      checksum <= sum_next;
    end
  end

  always @(posedge length_clk) begin
    if (length_load) begin
      header_length   <= frame_length;
      header_sequence <= frame_sequence;
    end
  end

  // header checks, one cycle after word 8 or after the last word of a short frame
  reg check_valid;
  reg check_short;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= at_word_8 | (word_valid & word_last & (word_index < 4'd8));
    end
  end

  always @(posedge core_clk) begin
    check_short <= word_index != 4'd8;
  end

  wire [16:0] sum_folded      = {1'b0, checksum[15:0]} + {13'd0, checksum[19:16]};
  wire [16:0] expected_length = {1'b0, total_length} + 17'd15;
  wire        fragment        = record_more_fragments | (record_fragment_offset != 13'd0);
  wire        length_ok       = expected_length == {6'd0, header_length};
  wire        minimum_ok      = fragment ? (total_length >= 16'd21) : (total_length >= 16'd28);

  assign check_done   = check_valid & ~check_short;
  assign record_check = check_done;
  assign record_push  = check_done & destination_ok & type_ok & protocol_ok &
                        (sum_folded == 17'h0FFFF) & length_ok & minimum_ok;

  assign record_sequence       = header_sequence;
  assign record_payload_length = total_length - 16'd20;

  // payload packing, ip payload byte 0 is frame byte 34
  reg [47:0] partial;
  reg        flush_pending;

  wire        flush_needed    = header_length[2] | (header_length[1:0] == 2'b00);
  wire [2:0]  last_lanes      = header_length[2:0] + 3'd5;
  wire        emit_word       = word_valid & (word_index == 4'd10) & packing_open;
  wire        emit_last       = emit_word & word_last & ~flush_needed;
  wire        flush_fire      = flush_pending & ~check_done;
  wire        flush_write     = flush_fire & packing_open;
  wire [63:0] packed_word          = emit_word ? {word[15:0], partial} : {16'd0, partial};

  wire [63:0] lane_mask;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane_mask
      assign lane_mask[8*lane +: 8] = {8{(last_lanes == 3'd0) | (lane < last_lanes)}};
    end
  endgenerate

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else if (word_valid & word_last & (word_index >= 4'd8)) begin
      flush_pending <= flush_needed;
    end else if (flush_fire) begin
      flush_pending <= 1'b0;
    end
  end

  wire partial_low_load  = at_word_8 | (word_valid & (word_index == 4'd10));
  wire partial_high_load = word_valid & (word_index == 4'd9);
  wire partial_low_clk;
  wire partial_high_clk;

  rm_clock_gate u_partial_low_gate (
    .clk         (core_clk),
    .enable      (partial_low_load),
    .test_enable (scan_en),
    .gated_clk   (partial_low_clk)
  );

  rm_clock_gate u_partial_high_gate (
    .clk         (core_clk),
    .enable      (partial_high_load),
    .test_enable (scan_en),
    .gated_clk   (partial_high_clk)
  );

  always @(posedge partial_low_clk) begin
    if (partial_low_load) begin
      partial[15:0] <= word[31:16];
    end
  end

  always @(posedge partial_high_clk) begin
    if (partial_high_load) begin
      partial[47:16] <= word;
    end
  end

  assign stage_write = emit_word | flush_write;
  assign stage_last  = emit_last | flush_write;
  assign stage_data  = stage_last ? (packed_word & lane_mask) : packed_word;

  // events
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_frame_good   <= 1'b0;
      event_fcs_error    <= 1'b0;
      event_oversize     <= 1'b0;
      event_header_error <= 1'b0;
    end else begin
      event_frame_good   <= pop & head_good;
      event_fcs_error    <= pop & head_fcs_error;
      event_oversize     <= pop & head_oversize;
      event_header_error <= check_valid & ~record_push;
    end
  end

endmodule
