module rm_reassembly_copy (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [2:0]   extent_size,
  input  wire         completion_push,
  input  wire         finish_live,
  input  wire [8:0]   completion_extent,
  input  wire [13:0]  completion_length,
  input  wire [15:0]  completion_vl,
  output wire [1:0]   completion_room,
  output reg          release_request,
  output reg  [8:0]   release_extent,
  input  wire         release_grant,
  output wire         read_valid,
  output wire [1:0]   read_bank,
  output wire [9:0]   read_address,
  input  wire         read_grant,
  input  wire [3:0]   bank_enable,
  input  wire [255:0] bank_data,
  output wire         message_valid,
  input  wire         message_ready,
  output wire [63:0]  message_data,
  output wire         message_first,
  output wire         message_last,
  output reg  [15:0]  message_vl,
  output wire [15:0]  message_length,
  output reg          event_done
);

  // completion queue, two entries
  reg [38:0] queue_entry_0;
  reg [38:0] queue_entry_1;
  reg        queue_write;
  reg        queue_read;
  reg [1:0]  queue_count;

  wire [38:0] queue_head = queue_read ? queue_entry_1 : queue_entry_0;
  wire [8:0]  head_extent = queue_head[38:30];
  wire [13:0] head_length = queue_head[29:16];
  wire [15:0] head_vl     = queue_head[15:0];

  reg  active;
  wire start = ~active & (queue_count != 2'd0) & ~release_request;

  assign completion_room = 2'd2 - queue_count;

  // the queue gates open on every live finish, because the completion compare is too deep for an enable
  wire queue_clk;
  wire queue_entry_0_clk;
  wire queue_entry_1_clk;

  rm_clock_gate u_queue_gate (
    .clk         (core_clk),
    .enable      (finish_live | start),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  rm_clock_gate u_queue_entry_0_gate (
    .clk         (core_clk),
    .enable      (finish_live & ~queue_write),
    .test_enable (scan_en),
    .gated_clk   (queue_entry_0_clk)
  );

  rm_clock_gate u_queue_entry_1_gate (
    .clk         (core_clk),
    .enable      (finish_live & queue_write),
    .test_enable (scan_en),
    .gated_clk   (queue_entry_1_clk)
  );

  always @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (completion_push) begin
        queue_write <= ~queue_write;
      end
      if (start) begin
        queue_read <= ~queue_read;
      end
      if (completion_push & ~start) begin
        queue_count <= queue_count + 2'd1;
      end else if (start & ~completion_push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  always @(posedge queue_entry_0_clk) begin
    if (completion_push & ~queue_write) begin
      queue_entry_0 <= {completion_extent, completion_length, completion_vl};
    end
  end

  always @(posedge queue_entry_1_clk) begin
    if (completion_push & queue_write) begin
      queue_entry_1 <= {completion_extent, completion_length, completion_vl};
    end
  end

  // read issue
  reg  [10:0] words_left;
  reg  [11:0] position;
  reg  [13:0] length;
  reg         first_pending;
  reg         read1_valid;
  reg  [1:0]  read1_bank;
  reg         read1_first;
  reg         read1_last;
  reg         read2_valid;
  reg  [1:0]  read2_bank;
  reg         read2_first;
  reg         read2_last;
  reg  [2:0]  fifo_count;

  wire [2:0] committed = fifo_count + {2'b00, read1_valid} + {2'b00, read2_valid};
  wire [8:0] base_block = head_extent << extent_size;

  assign read_valid     = active & (words_left != 11'd0) & (committed < 3'd4);
  assign read_bank      = position[4:3];
  assign read_address   = {position[11:5], position[2:0]};
  assign message_length = {2'b00, length};

  wire pop      = message_valid & message_ready;
  wire finished = pop & message_last;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      release_request <= 1'b0;
      event_done      <= 1'b0;
      read1_valid     <= 1'b0;
      read2_valid     <= 1'b0;
    end else begin
      event_done  <= finished;
      read1_valid <= read_grant;
      read2_valid <= read1_valid;
      if (start) begin
        active <= 1'b1;
      end else if (finished) begin
        active <= 1'b0;
      end
      if (finished) begin
        release_request <= 1'b1;
      end else if (release_grant) begin
        release_request <= 1'b0;
      end
    end
  end

  // read pointer, gated on the request because the grant comes through the bank arbiter
  wire issue_clk;
  wire message_clk;

  rm_clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (start | read_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  rm_clock_gate u_message_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  always @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left    <= 11'd0;
      first_pending <= 1'b0;
    end else begin
      if (start) begin
        words_left    <= head_length[13:3] + {10'd0, |head_length[2:0]};
        first_pending <= 1'b1;
      end else if (read_grant & ~finished) begin
        words_left    <= words_left - 11'd1;
        first_pending <= 1'b0;
      end
    end
  end

  always @(posedge issue_clk) begin
    if (start) begin
      position <= {base_block, 3'b000};
    end else if (read_grant) begin
      position <= position + 12'd1;
    end
  end

  always @(posedge message_clk) begin
    if (start) begin
      length         <= head_length;
      message_vl     <= head_vl;
      release_extent <= head_extent;
    end
  end

  always @(posedge core_clk) begin
    read1_bank  <= read_bank;
    read1_first <= first_pending;
    read1_last  <= words_left == 11'd1;
    read2_bank  <= read1_bank;
    read2_first <= read1_first;
    read2_last  <= read1_last;
  end

  // capture registers at the bank pins
  // Each bank's capture loads in the cycle after any access to that bank, writes included, because
  // the read data can only change then. The flags come out of reset set so the first cycle loads.
  reg [255:0] capture;
  reg [3:0]   bank_accessed;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_accessed <= 4'b1111;
    end else begin
      bank_accessed <= bank_enable;
    end
  end

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : capture_bank
      wire capture_clk;

      rm_clock_gate u_capture_gate (
        .clk         (core_clk),
        .enable      (bank_accessed[b]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      always @(posedge capture_clk) begin
        capture[b*64 +: 64] <= bank_data[b*64 +: 64];
      end
    end
  endgenerate

  // skid buffer towards the port manager
  reg [63:0] fifo_data [0:3];
  reg [3:0]  fifo_first;
  reg [3:0]  fifo_last;
  reg [1:0]  fifo_write;
  reg [1:0]  fifo_read;

  assign message_valid = fifo_count != 3'd0;
  assign message_data  = fifo_data[fifo_read];
  assign message_first = fifo_first[fifo_read];
  assign message_last  = fifo_last[fifo_read];

  wire fifo_clk;

  rm_clock_gate u_fifo_gate (
    .clk         (core_clk),
    .enable      (read2_valid | message_valid),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 2'd0;
      fifo_read  <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (read2_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      if (read2_valid & ~pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (pop & ~read2_valid) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  // fifo entries, one gate each
  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : fifo_entry
      localparam [1:0] ENTRY = e;
      wire entry_write = read2_valid & (fifo_write == ENTRY);
      wire entry_clk;

      rm_clock_gate u_entry_gate (
        .clk         (core_clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          fifo_first[e] <= 1'b0;
          fifo_last[e]  <= 1'b0;
        end else if (entry_write) begin
          fifo_first[e] <= read2_first;
          fifo_last[e]  <= read2_last;
        end
      end

      always @(posedge entry_clk) begin
        if (entry_write) begin
          fifo_data[e] <= capture[read2_bank*64 +: 64];
        end
      end
    end
  endgenerate

endmodule
