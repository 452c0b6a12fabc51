module rm_rx_net_side (
  input  wire        net_clk,
  input  wire        net_reset_n,
  input  wire        fifo_reset_n,
  input  wire        scan_en,

  input  wire [31:0] rx_tdata,
  input  wire [3:1]  rx_tkeep,
  input  wire        rx_tlast,
  input  wire        rx_tuser,
  input  wire        rx_tvalid,
  output wire        rx_tready,

  output wire        ram_write_en,
  output wire [8:0]  ram_write_addr,
  output wire [31:0] ram_write_data,

  output reg  [83:0] descriptors,
  output reg  [2:0]  descriptor_write_gray,
  input  wire [2:0]  descriptor_read_gray,
  input  wire [9:0]  read_gray,
  input  wire        core_alive
);

  localparam LAST_WORD = 9'd378;

  // receive register
  reg        ready;
  reg        in_frame;
  reg        beat_valid;
  reg        beat_first;
  reg [31:0] beat_data;
  reg [3:1]  beat_keep;
  reg        beat_last;
  reg        beat_user;

  wire take = rx_tvalid & ready;

  // only the network reset ends a frame on the wire, so a core reset in mid-frame discards its tail
  always @(posedge net_clk or negedge net_reset_n) begin
    if (!net_reset_n) begin
      in_frame <= 1'b0;
    end else if (take) begin
      in_frame <= ~rx_tlast;
    end
  end

  always @(posedge net_clk or negedge fifo_reset_n) begin
    if (!fifo_reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  wire beat_clk;

  rm_clock_gate u_beat_gate (
    .clk         (net_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    if (take) begin
      beat_data  <= rx_tdata;
      beat_keep  <= rx_tkeep;
      beat_last  <= rx_tlast;
      beat_user  <= rx_tuser;
      beat_first <= ~in_frame;
    end
  end

  // frame write
  reg [9:0] write_pointer;
  reg [9:0] frame_start;
  reg [8:0] word_count;
  reg       writing;

  wire       active       = beat_valid & (beat_first | writing);
  wire [8:0] words_before = beat_first ? 9'd0 : word_count;
  wire       too_long     = (words_before == LAST_WORD) & (~beat_last | beat_keep[2]);
  wire       frame_end    = beat_last | too_long;
  wire       rewind       = too_long | beat_user;
  wire [9:0] write_next   = write_pointer + 10'd1;
  wire       push         = active & frame_end;

  // the gates stay open in reset, so the registers clear even without a falling reset edge
  wire write_clk;
  wire frame_end_clk;

  rm_clock_gate u_write_gate (
    .clk         (net_clk),
    .enable      (active | ~fifo_reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  rm_clock_gate u_frame_end_gate (
    .clk         (net_clk),
    .enable      (push | ~fifo_reset_n),
    .test_enable (scan_en),
    .gated_clk   (frame_end_clk)
  );

  always @(posedge write_clk or negedge fifo_reset_n) begin
    if (!fifo_reset_n) begin
      write_pointer <= 10'd0;
      word_count    <= 9'd0;
      writing       <= 1'b0;
    end else if (active) begin
      if (frame_end & rewind) begin
        write_pointer <= frame_start;
      end else begin
        write_pointer <= write_next;
      end
      word_count <= words_before + 9'd1;
      writing    <= ~frame_end;
    end
  end

  always @(posedge frame_end_clk or negedge fifo_reset_n) begin
    if (!fifo_reset_n) begin
      frame_start <= 10'd0;
    end else if (active) begin
      if (frame_end & ~rewind) begin
        frame_start <= write_next;
      end
    end
  end

  assign ram_write_en   = active;
  assign ram_write_addr = write_pointer[8:0];
  assign ram_write_data = beat_data;

  // descriptor: {oversize, fcs error, sequence number, byte length}
  wire [2:0] keep_bytes = beat_keep[3] ? 3'd4 :
                          beat_keep[2] ? 3'd3 :
                          beat_keep[1] ? 3'd2 : 3'd1;

  wire [7:0] last_byte = beat_keep[3] ? beat_data[31:24] :
                         beat_keep[2] ? beat_data[23:16] :
                         beat_keep[1] ? beat_data[15:8]  : beat_data[7:0];

  wire [10:0] frame_length = {words_before, 2'b00} + {8'd0, keep_bytes};
  wire [20:0] descriptor   = {too_long, ~too_long & beat_user, last_byte, frame_length};

  reg  [2:0] descriptor_write;
  wire [2:0] descriptor_next = descriptor_write + 3'd1;

  always @(posedge frame_end_clk or negedge fifo_reset_n) begin
    if (!fifo_reset_n) begin
      descriptor_write <= 3'd0;
    end else if (push) begin
      descriptor_write <= descriptor_next;
    end
  end

  // the gray count crosses to the core clock, so it stays on the free clock
  always @(posedge net_clk or negedge fifo_reset_n) begin
    if (!fifo_reset_n) begin
      descriptor_write_gray <= 3'd0;
    end else if (push) begin
      descriptor_write_gray <= descriptor_next ^ {1'b0, descriptor_next[2:1]};
    end
  end

  // one gate per slot, each slot written by constant range, because the flattened netlist
  // turns a variable part-select here into a negative shift that Verilator gets wrong
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_descriptor_slot
      wire slot_write = push & (descriptor_write[1:0] == slot);
      wire slot_clk;

      rm_clock_gate u_descriptor_gate (
        .clk         (net_clk),
        .enable      (slot_write),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        if (slot_write) begin
          descriptors[21*slot +: 21] <= descriptor;
        end
      end
    end
  endgenerate

  // pointers from the core side
  wire [9:0] read_gray_sync;
  wire [2:0] descriptor_read_sync;
  wire       core_alive_sync;

  rm_sync #(.WIDTH(10)) u_read_sync (
    .clk      (net_clk),
    .rst_n    (fifo_reset_n),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  // a core reset reaches this side through two stages, so the descriptor count, which it clears at
  // once, takes three and cannot show here cleared before the reset has arrived
  rm_sync #(.WIDTH(3), .STAGES(3)) u_descriptor_sync (
    .clk      (net_clk),
    .rst_n    (fifo_reset_n),
    .async_in (descriptor_read_gray),
    .sync_out (descriptor_read_sync)
  );

  rm_sync #(.WIDTH(1)) u_alive_sync (
    .clk      (net_clk),
    .rst_n    (fifo_reset_n),
    .async_in (core_alive),
    .sync_out (core_alive_sync)
  );

  wire [9:0] read_binary;
  wire [2:0] descriptor_read;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_read_binary
      assign read_binary[bit_index] = ^read_gray_sync[9:bit_index];
    end
    for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : g_descriptor_binary
      assign descriptor_read[bit_index] = ^descriptor_read_sync[2:bit_index];
    end
  endgenerate

  // a cleared read pointer reaches ready only through this register, so a core reset arrives first
  reg [9:0] read_pointer;

  always @(posedge net_clk or negedge fifo_reset_n) begin
    if (!fifo_reset_n) begin
      read_pointer <= 10'd0;
    end else begin
      read_pointer <= read_binary;
    end
  end

  // ready for the next cycle, counting the beat held and the beat taken now
  wire [9:0] words_used       = write_pointer - read_pointer + {9'd0, beat_valid};
  wire [2:0] descriptors_used = descriptor_write - descriptor_read + {2'd0, beat_valid};

  wire room_for_one = (words_used < 10'd512) & (descriptors_used < 3'd4);
  wire room_for_two = (words_used < 10'd511) & (descriptors_used < 3'd3);

  always @(posedge net_clk or negedge fifo_reset_n) begin
    if (!fifo_reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= core_alive_sync & (take ? room_for_two : room_for_one);
    end
  end

  assign rx_tready = ready;

endmodule
