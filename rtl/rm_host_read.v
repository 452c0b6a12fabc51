module rm_host_read (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        rd_req_valid,
  output wire        rd_req_ready,
  input  wire [63:0] rd_req_data,

  output wire [63:0] rd_rsp_tdata,
  output wire [7:0]  rd_rsp_tkeep,
  output wire        rd_rsp_tlast,
  output wire        rd_rsp_tvalid,
  input  wire        rd_rsp_tready,

  output wire        table_read,
  output wire [8:0]  table_address,
  input  wire [63:0] table_data,
  output wire        message_read,
  output wire [10:0] message_address,
  input  wire [63:0] message_data,
  output wire        head_write,
  output wire [8:0]  head_port,
  output wire [10:0] head_value,

  output wire        hold_valid,
  output wire [8:0]  hold_port,
  output wire        hold_slot_valid,
  output wire [1:0]  hold_slot,

  output wire        event_host_read
);

  localparam IDLE   = 3'd0;
  localparam TABLE  = 3'd1;
  localparam WAIT   = 3'd2;
  localparam ENTRY  = 3'd3;
  localparam STREAM = 3'd4;
  localparam HEAD   = 3'd5;

  reg  [2:0]  state;
  reg  [2:0]  next_state;
  reg         request_ready;
  reg         request_taken;
  reg  [8:0]  port;
  reg         hold;
  reg         slot_known;
  reg  [1:0]  held_slot;

  reg         enabled;
  reg         queuing;
  reg         present;
  reg  [7:0]  base;
  reg  [7:0]  size;
  reg  [7:0]  ring_end;
  reg  [10:0] head;
  reg  [10:0] read_address;

  reg         issued_1;
  reg         issued_2;
  reg         header_1;
  reg         header_2;
  reg         entry_cycle;
  reg         streaming;
  reg         length_known;
  reg         more_reads;
  reg  [12:0] data_words;
  reg  [2:0]  last_bytes;
  reg  [12:0] reads_issued;
  reg  [12:0] arrivals_left;
  reg  [13:0] head_sum;
  reg         sum_update;

  reg         out_valid;
  reg  [63:0] out_data;
  reg  [7:0]  out_keep;
  reg         out_last;

  reg  [63:0] fifo_data_0;
  reg  [63:0] fifo_data_1;
  reg  [63:0] fifo_data_2;
  reg  [7:0]  fifo_keep_0;
  reg  [7:0]  fifo_keep_1;
  reg  [7:0]  fifo_keep_2;
  reg         fifo_last_0;
  reg         fifo_last_1;
  reg         fifo_last_2;
  reg  [1:0]  fifo_write;
  reg  [1:0]  fifo_read;
  reg  [1:0]  fifo_count;

  wire accept    = rd_req_valid & request_ready;
  wire pop       = out_valid & rd_rsp_tready;
  wire last_done = pop & out_last;

  // entry fields in cycle 3
  wire        entry_enable  = table_data[63];
  wire        entry_queuing = table_data[62];
  wire [7:0]  entry_base    = table_data[53:46];
  wire [7:0]  entry_size    = table_data[45:38];
  wire [10:0] entry_tail    = table_data[21:11];
  wire [10:0] entry_head    = table_data[10:0];
  wire [1:0]  entry_slot    = table_data[1:0];

  wire       entry_present = entry_enable & (entry_queuing ? (entry_head != entry_tail) : (entry_slot != 2'd3));
  wire [7:0] slot_start    = entry_slot[1] ? {entry_size[6:0], 1'b0} : (entry_slot[0] ? entry_size : 8'd0);
  wire [7:0] header_block  = entry_base + (entry_queuing ? entry_head[10:3] : slot_start);

  wire [10:0] header_address = {header_block, entry_queuing ? entry_head[2:0] : 3'b000};

  // data reads
  wire        wrap              = queuing & (read_address == {ring_end, 3'b111});
  wire [10:0] next_read_address = wrap ? {base, 3'b000} : read_address + 11'd1;

  wire [2:0] occupancy  = {2'b00, out_valid} + {1'b0, fifo_count} + {2'b00, issued_1} + {2'b00, issued_2};
  wire       data_issue = streaming & more_reads & (occupancy < 3'd4);

  // the bank bit alternates, even across the ring's wrap, since a ring starts on an even word
  wire read_bank = entry_cycle ? header_address[0] : ~read_address[0];

  assign message_read    = entry_cycle | data_issue;
  assign message_address = {entry_cycle ? header_address[10:1] : next_read_address[10:1], read_bank};

  // arriving words
  wire [15:0] stored_length  = message_data[15:0];
  wire [12:0] message_words  = stored_length[15:3] + {12'd0, |stored_length[2:0]};
  wire        data_arrival   = issued_2 & ~header_2;
  wire        data_wanted    = data_arrival & (arrivals_left != 13'd0);
  wire        word_valid     = header_2 | data_wanted;
  wire        data_last      = (arrivals_left == 13'd1);
  wire [7:0]  last_keep      = (last_bytes == 3'd0) ? 8'hff : ~(8'hff << last_bytes);

  wire [31:0] reply_stamp    = present ? message_data[63:32] : 32'd0;
  wire [15:0] reply_length   = present ? stored_length : 16'd0;
  wire [63:0] reply_header   = {reply_stamp, 13'd0, ~enabled, queuing, present, reply_length};
  wire        header_last    = ~present | (stored_length == 16'd0);

  // reads go on until the header is back, then up to its word count
  wire [12:0] reads_next = reads_issued + {12'd0, data_issue};
  wire [12:0] words_next = header_2 ? message_words : data_words;
  wire        more_next  = ~(length_known | header_2) | (reads_next < words_next);

  wire [63:0] word_data = header_2 ? reply_header : message_data;
  wire [7:0]  word_keep = (header_2 | ~data_last) ? 8'hff : last_keep;
  wire        word_last = header_2 ? header_last : data_last;

  // read sequence
  always @(*) begin
    next_state = state;
    case (state)
      IDLE: begin
        if (accept) begin
          next_state = TABLE;
        end
      end
      TABLE: begin
        next_state = WAIT;
      end
      WAIT: begin
        next_state = ENTRY;
      end
      ENTRY: begin
        next_state = STREAM;
      end
      STREAM: begin
        if (last_done) begin
          next_state = (queuing & present) ? HEAD : IDLE;
        end
      end
      HEAD: begin
        next_state = IDLE;
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      entry_cycle   <= 1'b0;
      streaming     <= 1'b0;
      request_ready <= 1'b0;
      request_taken <= 1'b0;
      hold          <= 1'b0;
      slot_known    <= 1'b0;
      issued_1      <= 1'b0;
      issued_2      <= 1'b0;
      header_1      <= 1'b0;
      header_2      <= 1'b0;
      length_known  <= 1'b0;
      more_reads    <= 1'b0;
    end else begin
      state         <= next_state;
      entry_cycle   <= (next_state == ENTRY);
      request_ready <= (next_state == IDLE);
      request_taken <= accept;
      issued_1      <= message_read;
      issued_2      <= issued_1;
      header_1      <= entry_cycle;
      if (entry_cycle) begin
        streaming <= entry_present;
      end else if (last_done) begin
        streaming <= 1'b0;
      end
      header_2      <= header_1;
      if (accept) begin
        hold <= 1'b1;
      end else if (last_done) begin
        hold <= 1'b0;
      end
      if (entry_cycle) begin
        slot_known <= 1'b1;
      end else if (last_done) begin
        slot_known <= 1'b0;
      end
      if (entry_cycle) begin
        length_known <= 1'b0;
        more_reads   <= 1'b1;
      end else begin
        if (header_2) begin
          length_known <= 1'b1;
        end
        more_reads   <= more_next;
      end
    end
  end

  // request, entry and count gates
  // the count gates are open in reset, so the counts clear even where the reset never has a falling edge
  wire address_load = entry_cycle | data_issue | ~rst_n;
  wire arrival_load = header_2 | data_wanted | ~rst_n;
  wire port_clk;
  wire entry_clk;
  wire address_clk;
  wire arrivals_clk;
  wire length_clk;
  wire sum_clk;

  rm_clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  rm_clock_gate u_entry_gate (
    .clk         (core_clk),
    .enable      (entry_cycle),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  rm_clock_gate u_address_gate (
    .clk         (core_clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  rm_clock_gate u_arrivals_gate (
    .clk         (core_clk),
    .enable      (arrival_load),
    .test_enable (scan_en),
    .gated_clk   (arrivals_clk)
  );

  rm_clock_gate u_length_gate (
    .clk         (core_clk),
    .enable      (header_2),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  // The sum loads in the cycle after head or data_words has loaded. Its flag has no reset, so a
  // core reset in that cycle still lets the sum follow exactly as it did on the free clock.
  always @(posedge core_clk) begin
    sum_update <= entry_cycle | header_2;
  end

  rm_clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (sum_update),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always @(posedge port_clk) begin
    if (accept) begin
      port <= rd_req_data[8:0];
    end
  end

  always @(posedge entry_clk) begin
    if (entry_cycle) begin
      held_slot <= entry_slot;
      enabled   <= entry_enable;
      queuing   <= entry_queuing;
      present   <= entry_present;
      base      <= entry_base;
      size      <= entry_size;
      ring_end  <= entry_base + entry_size - 8'd1;
      head      <= entry_head;
    end
  end

  always @(posedge address_clk) begin
    if (entry_cycle) begin
      read_address <= header_address;
    end else if (data_issue) begin
      read_address <= next_read_address;
    end
  end

  always @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_issued <= 13'd0;
    end else if (entry_cycle) begin
      reads_issued <= 13'd0;
    end else begin
      reads_issued <= reads_next;
    end
  end

  always @(posedge arrivals_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrivals_left <= 13'd0;
    end else if (header_2) begin
      arrivals_left <= present ? message_words : 13'd0;
    end else if (data_wanted) begin
      arrivals_left <= arrivals_left - 13'd1;
    end
  end

  always @(posedge length_clk) begin
    if (header_2) begin
      data_words <= message_words;
      last_bytes <= stored_length[2:0];
    end
  end

  always @(posedge sum_clk) begin
    head_sum <= {3'b000, head} + {1'b0, data_words} + 14'd1;
  end

  // reply register and prefetch queue
  wire fifo_empty = (fifo_count == 2'd0);
  wire load_out   = ~out_valid | pop;
  wire from_fifo  = load_out & ~fifo_empty;
  wire into_fifo  = word_valid & ~(load_out & fifo_empty);

  wire [63:0] fifo_head_data = (fifo_read == 2'd0) ? fifo_data_0 : (fifo_read == 2'd1) ? fifo_data_1 : fifo_data_2;
  wire [7:0]  fifo_head_keep = (fifo_read == 2'd0) ? fifo_keep_0 : (fifo_read == 2'd1) ? fifo_keep_1 : fifo_keep_2;
  wire        fifo_head_last = (fifo_read == 2'd0) ? fifo_last_0 : (fifo_read == 2'd1) ? fifo_last_1 : fifo_last_2;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      fifo_write <= 2'd0;
      fifo_read  <= 2'd0;
      fifo_count <= 2'd0;
    end else begin
      if (load_out) begin
        out_valid <= ~fifo_empty | word_valid;
      end
      if (into_fifo) begin
        fifo_write <= (fifo_write == 2'd2) ? 2'd0 : fifo_write + 2'd1;
      end
      if (from_fifo) begin
        fifo_read <= (fifo_read == 2'd2) ? 2'd0 : fifo_read + 2'd1;
      end
      if (into_fifo & ~from_fifo) begin
        fifo_count <= fifo_count + 2'd1;
      end else if (from_fifo & ~into_fifo) begin
        fifo_count <= fifo_count - 2'd1;
      end
    end
  end

  // out_data loads in every cycle while the host holds tready high, so it keeps the free clock
  always @(posedge core_clk) begin
    if (from_fifo) begin
      out_data <= fifo_head_data;
      out_keep <= fifo_head_keep;
      out_last <= fifo_head_last;
    end else if (load_out) begin
      out_data <= word_data;
      out_keep <= word_keep;
      out_last <= word_last;
    end
  end

  // an arriving word is also written at the queue's free entry, so the entry enables wait for no tready
  wire fifo_load_0 = word_valid & (fifo_write == 2'd0);
  wire fifo_load_1 = word_valid & (fifo_write == 2'd1);
  wire fifo_load_2 = word_valid & (fifo_write == 2'd2);
  wire fifo_0_clk;
  wire fifo_1_clk;
  wire fifo_2_clk;

  rm_clock_gate u_fifo_0_gate (
    .clk         (core_clk),
    .enable      (fifo_load_0),
    .test_enable (scan_en),
    .gated_clk   (fifo_0_clk)
  );

  rm_clock_gate u_fifo_1_gate (
    .clk         (core_clk),
    .enable      (fifo_load_1),
    .test_enable (scan_en),
    .gated_clk   (fifo_1_clk)
  );

  rm_clock_gate u_fifo_2_gate (
    .clk         (core_clk),
    .enable      (fifo_load_2),
    .test_enable (scan_en),
    .gated_clk   (fifo_2_clk)
  );

  always @(posedge fifo_0_clk) begin
    if (fifo_load_0) begin
      fifo_data_0 <= word_data;
      fifo_keep_0 <= word_keep;
      fifo_last_0 <= word_last;
    end
  end

  always @(posedge fifo_1_clk) begin
    if (fifo_load_1) begin
      fifo_data_1 <= word_data;
      fifo_keep_1 <= word_keep;
      fifo_last_1 <= word_last;
    end
  end

  always @(posedge fifo_2_clk) begin
    if (fifo_load_2) begin
      fifo_data_2 <= word_data;
      fifo_keep_2 <= word_keep;
      fifo_last_2 <= word_last;
    end
  end

  // queuing head after the last word
  wire [10:0] ring_size = {size, 3'b000};

  assign head_value = (head_sum >= {3'b000, ring_size}) ? head_sum[10:0] - ring_size : head_sum[10:0];
  assign head_write = (state == HEAD);
  assign head_port  = port;

  assign rd_req_ready    = request_ready;
  assign rd_rsp_tdata    = out_data;
  assign rd_rsp_tkeep    = out_keep;
  assign rd_rsp_tlast    = out_last;
  assign rd_rsp_tvalid   = out_valid;
  assign table_read      = (state == TABLE);
  assign table_address   = port;
  assign hold_valid      = hold;
  assign hold_port       = port;
  assign hold_slot_valid = slot_known;
  assign hold_slot       = held_slot;
  assign event_host_read = request_taken;

endmodule
