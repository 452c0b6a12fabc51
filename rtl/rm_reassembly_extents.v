module rm_reassembly_extents (
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       write,
  input  wire [8:0] write_index,
  input  wire       write_busy,
  output reg        pick_valid,
  output reg  [8:0] pick_index,
  output wire       empty
);

  reg [511:0] busy;
  reg [15:0]  chunk_free;
  reg [79:0]  chunk_low;

  // bitmap
  // One gate serves the whole bitmap. Writes come a few times per datagram, so gates per chunk would
  // cost more than the clock pulses they save.
  wire busy_clk;

  rm_clock_gate u_busy_gate (
    .clk         (core_clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  always @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 512'd0;
    end else if (write) begin
      busy[write_index] <= write_busy;
    end
  end

  assign empty = ~|busy;

  // lowest free extent in each chunk of 32
  reg [15:0] chunk_free_next;
  reg [79:0] chunk_low_next;
  integer    chunk;
  integer    bit_index;

  always @* begin
    chunk_free_next = 16'd0;
    chunk_low_next  = 80'd0;
    for (chunk = 0; chunk < 16; chunk = chunk + 1) begin
      for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
        if (!busy[chunk*32 + bit_index]) begin
          chunk_free_next[chunk]        = 1'b1;
          chunk_low_next[chunk*5 +: 5] = bit_index[4:0];
        end
      end
    end
  end

  // lowest chunk with a free extent
  reg       pick_valid_next;
  reg [8:0] pick_index_next;

  always @* begin
    pick_valid_next = 1'b0;
    pick_index_next = 9'd0;
    for (chunk = 15; chunk >= 0; chunk = chunk - 1) begin
      if (chunk_free[chunk]) begin
        pick_valid_next = 1'b1;
        pick_index_next = {chunk[3:0], chunk_low[chunk*5 +: 5]};
      end
    end
  end

  // The summaries follow the bitmap one and two cycles late, so they load only after a bitmap or
  // summary change. Both flags come out of reset set because the summaries reset to all busy.
  reg  bitmap_changed;
  reg  summary_changed;
  wire summary_clk;
  wire pick_clk;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bitmap_changed  <= 1'b1;
      summary_changed <= 1'b1;
    end else begin
      bitmap_changed  <= write;
      summary_changed <= bitmap_changed;
    end
  end

  rm_clock_gate u_summary_gate (
    .clk         (core_clk),
    .enable      (bitmap_changed),
    .test_enable (scan_en),
    .gated_clk   (summary_clk)
  );

  rm_clock_gate u_pick_gate (
    .clk         (core_clk),
    .enable      (summary_changed),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always @(posedge summary_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_free <= 16'd0;
      chunk_low  <= 80'd0;
    end else begin
      chunk_free <= chunk_free_next;
      chunk_low  <= chunk_low_next;
    end
  end

  always @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_index <= 9'd0;
    end else begin
      pick_valid <= pick_valid_next;
      pick_index <= pick_index_next;
    end
  end

endmodule
