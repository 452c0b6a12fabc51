module rm_reassembly #(
  parameter CONTEXTS = 96
) (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [9:0]  time_tick,
  input  wire [2:0]  extent_log2,
  input  wire [15:0] age_limit,

  input  wire        a_valid,
  output wire        a_ready,
  input  wire [63:0] a_data,
  input  wire        a_first,
  input  wire        a_last,
  input  wire        a_abort,
  input  wire [15:0] a_vl,
  input  wire [15:0] a_ip_id,
  input  wire [31:0] a_source_ip,
  input  wire [12:0] a_fragment_offset,
  input  wire        a_more_fragments,
  input  wire [15:0] a_length,

  input  wire        b_valid,
  output wire        b_ready,
  input  wire [63:0] b_data,
  input  wire        b_first,
  input  wire        b_last,
  input  wire        b_abort,
  input  wire [15:0] b_vl,
  input  wire [15:0] b_ip_id,
  input  wire [31:0] b_source_ip,
  input  wire [12:0] b_fragment_offset,
  input  wire        b_more_fragments,
  input  wire [15:0] b_length,

  output wire        message_valid,
  input  wire        message_ready,
  output wire [63:0] message_data,
  output wire        message_first,
  output wire        message_last,
  output wire [15:0] message_vl,
  output wire [15:0] message_length,

  output wire        event_context_full,
  output wire        event_blocks_full,
  output wire        event_too_long,
  output wire        event_age_out,
  output wire        event_done
);

  localparam GROUPS = (CONTEXTS + 15) / 16;
  localparam GROUPS_PER_KEY = 4;
  localparam KEY_COPIES = (GROUPS + GROUPS_PER_KEY - 1) / GROUPS_PER_KEY;

  wire [2:0]  extent_size;

  wire        a_header_request;
  wire        a_header_grant;
  wire        a_end_request;
  wire        a_end_grant;
  wire        a_cancel;
  wire        a_active;
  wire [63:0] a_key;
  wire [16:0] a_end_bytes;
  wire [13:0] a_fragment_length;
  wire        a_fragment_last;
  wire [6:0]  a_index;
  wire        a_result_valid;
  wire        a_write_valid;
  wire [1:0]  a_write_bank;
  wire [9:0]  a_write_address;
  wire [63:0] a_write_data;
  wire        a_write_grant;

  wire        b_header_request;
  wire        b_header_grant;
  wire        b_end_request;
  wire        b_end_grant;
  wire        b_cancel;
  wire        b_active;
  wire [63:0] b_key;
  wire [16:0] b_end_bytes;
  wire [13:0] b_fragment_length;
  wire        b_fragment_last;
  wire [6:0]  b_index;
  wire        b_result_valid;
  wire        b_write_valid;
  wire [1:0]  b_write_bank;
  wire [9:0]  b_write_address;
  wire [63:0] b_write_data;
  wire        b_write_grant;

  wire        result_ok;
  wire        result_open;
  wire [6:0]  result_index;
  wire [8:0]  result_extent;
  wire        free_valid;
  wire [6:0]  free_index;

  // fragment streams
  rm_reassembly_stream u_stream_a (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .valid           (a_valid),
    .ready           (a_ready),
    .data            (a_data),
    .first           (a_first),
    .last            (a_last),
    .abort           (a_abort),
    .vl              (a_vl),
    .ip_id           (a_ip_id),
    .source_ip       (a_source_ip),
    .fragment_offset (a_fragment_offset),
    .more_fragments  (a_more_fragments),
    .length          (a_length),
    .extent_size     (extent_size),
    .header_request  (a_header_request),
    .header_grant    (a_header_grant),
    .end_request     (a_end_request),
    .cancel          (a_cancel),
    .end_grant       (a_end_grant),
    .active          (a_active),
    .key             (a_key),
    .end_bytes       (a_end_bytes),
    .fragment_length (a_fragment_length),
    .fragment_last   (a_fragment_last),
    .index           (a_index),
    .result_valid    (a_result_valid),
    .result_ok       (result_ok),
    .result_open     (result_open),
    .result_index    (result_index),
    .result_extent   (result_extent),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .write_valid     (a_write_valid),
    .write_bank      (a_write_bank),
    .write_address   (a_write_address),
    .write_data      (a_write_data),
    .write_grant     (a_write_grant)
  );

  rm_reassembly_stream u_stream_b (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .valid           (b_valid),
    .ready           (b_ready),
    .data            (b_data),
    .first           (b_first),
    .last            (b_last),
    .abort           (b_abort),
    .vl              (b_vl),
    .ip_id           (b_ip_id),
    .source_ip       (b_source_ip),
    .fragment_offset (b_fragment_offset),
    .more_fragments  (b_more_fragments),
    .length          (b_length),
    .extent_size     (extent_size),
    .header_request  (b_header_request),
    .header_grant    (b_header_grant),
    .end_request     (b_end_request),
    .cancel          (b_cancel),
    .end_grant       (b_end_grant),
    .active          (b_active),
    .key             (b_key),
    .end_bytes       (b_end_bytes),
    .fragment_length (b_fragment_length),
    .fragment_last   (b_fragment_last),
    .index           (b_index),
    .result_valid    (b_result_valid),
    .result_ok       (result_ok),
    .result_open     (result_open),
    .result_index    (result_index),
    .result_extent   (result_extent),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .write_valid     (b_write_valid),
    .write_bank      (b_write_bank),
    .write_address   (b_write_address),
    .write_data      (b_write_data),
    .write_grant     (b_write_grant)
  );

  // match and allocate
  wire                 release_request;
  wire [8:0]           release_extent;
  wire                 release_grant;
  wire [1:0]           completion_room;
  wire                 completion_push;
  wire                 finish_live;
  wire [8:0]           completion_extent;
  wire [13:0]          completion_length;
  wire [15:0]          completion_vl;

  wire                 key_load;
  wire [63:0]          key;
  wire [GROUPS-1:0]    open_select;
  wire [3:0]           open_local;
  wire [GROUPS-1:0]    count_select;
  wire [3:0]           count_local;
  wire [GROUPS-1:0]    free_select;
  wire [3:0]           free_local;
  wire [GROUPS-1:0]    free_candidate;
  wire [13:0]          received_out;
  wire [13:0]          total_out;
  wire [3:0]           read_local;
  wire [GROUPS-1:0]    group_read_valid;
  wire [GROUPS*9-1:0]  group_read_extent;
  wire [GROUPS*14-1:0] group_read_received;
  wire [GROUPS*14-1:0] group_read_total;
  wire [GROUPS*10-1:0] group_read_opened;
  wire [GROUPS-1:0]    group_hit_any;
  wire [GROUPS*4-1:0]  group_hit_local;
  wire [GROUPS*9-1:0]  group_hit_extent;
  wire [GROUPS-1:0]    group_vacant_any;
  wire [GROUPS*4-1:0]  group_vacant_local;

  wire                 pick_valid;
  wire [8:0]           pick_index;
  wire                 extents_empty;
  wire                 extent_write;
  wire [8:0]           extent_write_index;
  wire                 extent_write_busy;

  rm_reassembly_match #(
    .CONTEXTS (CONTEXTS),
    .GROUPS   (GROUPS)
  ) u_match (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .time_tick           (time_tick),
    .extent_log2         (extent_log2),
    .age_limit           (age_limit),
    .extent_size         (extent_size),
    .a_header_request    (a_header_request),
    .a_end_request       (a_end_request),
    .a_cancel            (a_cancel),
    .a_active            (a_active),
    .a_key               (a_key),
    .a_end_bytes         (a_end_bytes),
    .a_length            (a_fragment_length),
    .a_last              (a_fragment_last),
    .a_index             (a_index),
    .a_header_grant      (a_header_grant),
    .a_end_grant         (a_end_grant),
    .b_header_request    (b_header_request),
    .b_end_request       (b_end_request),
    .b_cancel            (b_cancel),
    .b_active            (b_active),
    .b_key               (b_key),
    .b_end_bytes         (b_end_bytes),
    .b_length            (b_fragment_length),
    .b_last              (b_fragment_last),
    .b_index             (b_index),
    .b_header_grant      (b_header_grant),
    .b_end_grant         (b_end_grant),
    .a_result_valid      (a_result_valid),
    .b_result_valid      (b_result_valid),
    .result_ok           (result_ok),
    .result_open         (result_open),
    .result_index        (result_index),
    .result_extent       (result_extent),
    .free_valid          (free_valid),
    .free_index          (free_index),
    .release_request     (release_request),
    .release_extent      (release_extent),
    .release_grant       (release_grant),
    .completion_room     (completion_room),
    .completion_push     (completion_push),
    .finish_live         (finish_live),
    .completion_extent   (completion_extent),
    .completion_length   (completion_length),
    .completion_vl       (completion_vl),
    .key_load            (key_load),
    .key                 (key),
    .open_select         (open_select),
    .open_local          (open_local),
    .count_select        (count_select),
    .count_local         (count_local),
    .free_select         (free_select),
    .free_local          (free_local),
    .free_candidate      (free_candidate),
    .received_out        (received_out),
    .total_out           (total_out),
    .read_local          (read_local),
    .group_read_valid    (group_read_valid),
    .group_read_extent   (group_read_extent),
    .group_read_received (group_read_received),
    .group_read_total    (group_read_total),
    .group_read_opened   (group_read_opened),
    .group_hit_any       (group_hit_any),
    .group_hit_local     (group_hit_local),
    .group_hit_extent    (group_hit_extent),
    .group_vacant_any      (group_vacant_any),
    .group_vacant_local    (group_vacant_local),
    .pick_valid          (pick_valid),
    .pick_index          (pick_index),
    .extents_empty       (extents_empty),
    .extent_write        (extent_write),
    .extent_write_index  (extent_write_index),
    .extent_write_busy   (extent_write_busy),
    .event_context_full  (event_context_full),
    .event_blocks_full   (event_blocks_full),
    .event_too_long      (event_too_long),
    .event_age_out       (event_age_out)
  );

  // copies of the key broadcast, each serving GROUPS_PER_KEY groups
  // Contexts keep VL bits 9:0 only. A frame whose VL misses its link-context tag never reaches the
  // engine, and receive VLs differ in their low 10 bits, so the upper six bits add nothing.
  // The key gate opens on any pending header request, which keeps the arbiter off its enable.
  reg  [57:0] key_copy [0:KEY_COPIES-1];
  wire        key_clk;

  rm_clock_gate u_key_gate (
    .clk         (core_clk),
    .enable      (a_header_request | b_header_request),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  genvar c;
  generate
    for (c = 0; c < KEY_COPIES; c = c + 1) begin : key_stage
      always @(posedge key_clk) begin
        if (key_load) begin
          key_copy[c] <= key[57:0];
        end
      end
    end
  endgenerate

  // context groups of 16, the last one takes the remainder
  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : group
      localparam SIZE = (g == GROUPS - 1) ? CONTEXTS - 16 * g : 16;

      rm_reassembly_group #(
        .SIZE (SIZE)
      ) u_group (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .key            (key_copy[g / GROUPS_PER_KEY]),
        .open_select    (open_select[g]),
        .open_local     (open_local),
        .count_select   (count_select[g]),
        .count_local    (count_local),
        .free_select    (free_select[g]),
        .free_local     (free_local),
        .free_candidate (free_candidate[g]),
        .key_load       (key_load),
        .open_extent    (pick_index),
        .open_time      (time_tick),
        .received_in    (received_out),
        .total_in       (total_out),
        .read_local     (read_local),
        .read_valid     (group_read_valid[g]),
        .read_extent    (group_read_extent[g*9 +: 9]),
        .read_received  (group_read_received[g*14 +: 14]),
        .read_total     (group_read_total[g*14 +: 14]),
        .read_opened    (group_read_opened[g*10 +: 10]),
        .hit_any        (group_hit_any[g]),
        .hit_local      (group_hit_local[g*4 +: 4]),
        .hit_extent     (group_hit_extent[g*9 +: 9]),
        .vacant_any     (group_vacant_any[g]),
        .vacant_local   (group_vacant_local[g*4 +: 4])
      );
    end
  endgenerate

  rm_reassembly_extents u_extents (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (extent_write),
    .write_index (extent_write_index),
    .write_busy  (extent_write_busy),
    .pick_valid  (pick_valid),
    .pick_index  (pick_index),
    .empty       (extents_empty)
  );

  // copy-out
  wire         copy_read_valid;
  wire [1:0]   copy_read_bank;
  wire [9:0]   copy_read_address;
  wire         copy_read_grant;
  wire [3:0]   bank_enable;
  wire [255:0] bank_data;

  rm_reassembly_copy u_copy (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .extent_size       (extent_size),
    .completion_push   (completion_push),
    .finish_live       (finish_live),
    .completion_extent (completion_extent),
    .completion_length (completion_length),
    .completion_vl     (completion_vl),
    .completion_room   (completion_room),
    .release_request   (release_request),
    .release_extent    (release_extent),
    .release_grant     (release_grant),
    .read_valid        (copy_read_valid),
    .read_bank         (copy_read_bank),
    .read_address      (copy_read_address),
    .read_grant        (copy_read_grant),
    .bank_enable       (bank_enable),
    .bank_data         (bank_data),
    .message_valid     (message_valid),
    .message_ready     (message_ready),
    .message_data      (message_data),
    .message_first     (message_first),
    .message_last      (message_last),
    .message_vl        (message_vl),
    .message_length    (message_length),
    .event_done        (event_done)
  );

  // bank arbitration, writes before the copy-out
  // two streams on one bank take turns, so each keeps one word every second cycle
  reg  [3:0]   prefer_b;
  wire [3:0]   grant_a;
  wire [3:0]   grant_b;
  wire [3:0]   grant_copy;
  wire [3:0]   conflict;
  wire [3:0]   bank_write;
  wire [39:0]  bank_address;
  wire [255:0] bank_write_data;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : bank
      localparam [1:0] BANK = k;
      wire want_a    = a_write_valid & (a_write_bank == BANK);
      wire want_b    = b_write_valid & (b_write_bank == BANK);
      wire want_copy = copy_read_valid & (copy_read_bank == BANK);

      assign grant_a[k]                  = want_a & (~want_b | ~prefer_b[k]);
      assign grant_b[k]                  = want_b & (~want_a | prefer_b[k]);
      assign grant_copy[k]               = want_copy & ~want_a & ~want_b;
      assign conflict[k]                 = want_a & want_b;
      assign bank_enable[k]              = want_a | want_b | want_copy;
      assign bank_write[k]               = want_a | want_b;
      assign bank_address[k*10 +: 10]    = grant_a[k] ? a_write_address : (grant_b[k] ? b_write_address : copy_read_address);
      assign bank_write_data[k*64 +: 64] = grant_a[k] ? a_write_data : b_write_data;
    end
  endgenerate

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_b <= 4'd0;
    end else begin
      prefer_b <= prefer_b ^ conflict;
    end
  end

  assign a_write_grant   = |grant_a;
  assign b_write_grant   = |grant_b;
  assign copy_read_grant = |grant_copy;

  // fragment buffer, block b in bank b mod 4
  rm_sram_1p_1024x64 u_frag_ram_0 (
    .clk   (core_clk),
    .en    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[9:0]),
    .wdata (bank_write_data[63:0]),
    .wmask ({64{1'b1}}),
    .rdata (bank_data[63:0])
  );

  rm_sram_1p_1024x64 u_frag_ram_1 (
    .clk   (core_clk),
    .en    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[19:10]),
    .wdata (bank_write_data[127:64]),
    .wmask ({64{1'b1}}),
    .rdata (bank_data[127:64])
  );

  rm_sram_1p_1024x64 u_frag_ram_2 (
    .clk   (core_clk),
    .en    (bank_enable[2]),
    .we    (bank_write[2]),
    .addr  (bank_address[29:20]),
    .wdata (bank_write_data[191:128]),
    .wmask ({64{1'b1}}),
    .rdata (bank_data[191:128])
  );

  rm_sram_1p_1024x64 u_frag_ram_3 (
    .clk   (core_clk),
    .en    (bank_enable[3]),
    .we    (bank_write[3]),
    .addr  (bank_address[39:30]),
    .wdata (bank_write_data[255:192]),
    .wmask ({64{1'b1}}),
    .rdata (bank_data[255:192])
  );

endmodule
