module rm_reassembly_match #(
  parameter CONTEXTS = 96,
  parameter GROUPS   = 6
) (
  input  wire                 core_clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire [9:0]           time_tick,
  input  wire [2:0]           extent_log2,
  input  wire [15:0]          age_limit,
  output reg  [2:0]           extent_size,

  input  wire                 a_header_request,
  input  wire                 a_end_request,
  input  wire                 a_cancel,
  input  wire                 a_active,
  input  wire [63:0]          a_key,
  input  wire [16:0]          a_end_bytes,
  input  wire [13:0]          a_length,
  input  wire                 a_last,
  input  wire [6:0]           a_index,
  output wire                 a_header_grant,
  output wire                 a_end_grant,

  input  wire                 b_header_request,
  input  wire                 b_end_request,
  input  wire                 b_cancel,
  input  wire                 b_active,
  input  wire [63:0]          b_key,
  input  wire [16:0]          b_end_bytes,
  input  wire [13:0]          b_length,
  input  wire                 b_last,
  input  wire [6:0]           b_index,
  output wire                 b_header_grant,
  output wire                 b_end_grant,

  output reg                  a_result_valid,
  output reg                  b_result_valid,
  output reg                  result_ok,
  output reg                  result_open,
  output reg  [6:0]           result_index,
  output reg  [8:0]           result_extent,
  output reg                  free_valid,
  output reg  [6:0]           free_index,

  input  wire                 release_request,
  input  wire [8:0]           release_extent,
  output wire                 release_grant,
  input  wire [1:0]           completion_room,
  output wire                 completion_push,
  output wire                 finish_live,
  output wire [8:0]           completion_extent,
  output wire [13:0]          completion_length,
  output wire [15:0]          completion_vl,

  output wire                 key_load,
  output wire [63:0]          key,
  output wire [GROUPS-1:0]    open_select,
  output wire [3:0]           open_local,
  output wire [GROUPS-1:0]    count_select,
  output wire [3:0]           count_local,
  output wire [GROUPS-1:0]    free_select,
  output wire [3:0]           free_local,
  output wire [GROUPS-1:0]    free_candidate,
  output wire [13:0]          received_out,
  output wire [13:0]          total_out,
  output wire [3:0]           read_local,
  input  wire [GROUPS-1:0]    group_read_valid,
  input  wire [GROUPS*9-1:0]  group_read_extent,
  input  wire [GROUPS*14-1:0] group_read_received,
  input  wire [GROUPS*14-1:0] group_read_total,
  input  wire [GROUPS*10-1:0] group_read_opened,
  input  wire [GROUPS-1:0]    group_hit_any,
  input  wire [GROUPS*4-1:0]  group_hit_local,
  input  wire [GROUPS*9-1:0]  group_hit_extent,
  input  wire [GROUPS-1:0]    group_vacant_any,
  input  wire [GROUPS*4-1:0]  group_vacant_local,

  input  wire                 pick_valid,
  input  wire [8:0]           pick_index,
  input  wire                 extents_empty,
  output wire                 extent_write,
  output wire [8:0]           extent_write_index,
  output wire                 extent_write_busy,

  output reg                  event_context_full,
  output reg                  event_blocks_full,
  output reg                  event_too_long,
  output reg                  event_age_out
);

  localparam [1:0] HEADER  = 2'd0;
  localparam [1:0] FINISH  = 2'd1;
  localparam [1:0] RELEASE = 2'd2;
  localparam [1:0] CANCEL  = 2'd3;

  reg        stage1;
  reg        stage2;
  reg [1:0]  op_kind;
  reg        op_stream_b;
  reg [6:0]  op_index;
  reg [8:0]  op_extent;
  reg [16:0] op_end_bytes;
  reg [13:0] op_length;
  reg        op_last;
  reg [15:0] op_vl;

  wire op_header  = op_kind == HEADER;
  wire op_finish  = op_kind == FINISH;
  wire op_release = op_kind == RELEASE;
  wire op_cancel  = op_kind == CANCEL;

  // op selection, at most one op every second cycle
  wire selectable     = ~stage1;
  wire room_needed    = stage2 & op_finish;
  wire room_ok        = completion_room > {1'b0, room_needed};
  wire finish_ok      = selectable & room_ok & ~release_request;
  wire finish_waiting = finish_ok & (a_end_request | b_end_request);
  wire header_ok      = selectable & ~release_request & ~finish_waiting & ~(stage2 & op_header);

  assign release_grant  = selectable & release_request;
  assign a_end_grant    = finish_ok & a_end_request;
  assign b_end_grant    = finish_ok & ~a_end_request & b_end_request;
  assign a_header_grant = header_ok & a_header_request;
  assign b_header_grant = header_ok & ~a_header_request & b_header_request;

  wire take_b = b_end_grant | b_header_grant;
  wire take   = release_grant | a_end_grant | b_end_grant | a_header_grant | b_header_grant;

  // key broadcast into the group registers
  assign key_load = a_header_grant | b_header_grant;
  assign key      = b_header_grant ? b_key : a_key;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= take;
      stage2 <= stage1;
    end
  end

  // op registers, gated on any request the arbiter could take
  wire op_request = selectable & (release_request | a_end_request | b_end_request | a_header_request | b_header_request);
  wire op_clk;

  rm_clock_gate u_op_gate (
    .clk         (core_clk),
    .enable      (op_request),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_kind     <= HEADER;
      op_stream_b <= 1'b0;
      op_index    <= 7'd0;
      op_last     <= 1'b0;
    end else begin
      if (take) begin
        op_stream_b <= take_b;
        op_index    <= take_b ? b_index : a_index;
        op_last     <= take_b ? b_last : a_last;
        if (release_grant) begin
          op_kind <= RELEASE;
        end else if (a_end_grant & a_cancel) begin
          op_kind <= CANCEL;
        end else if (b_end_grant & b_cancel) begin
          op_kind <= CANCEL;
        end else if (a_end_grant | b_end_grant) begin
          op_kind <= FINISH;
        end else begin
          op_kind <= HEADER;
        end
      end
    end
  end

  always @(posedge op_clk) begin
    if (take) begin
      op_extent    <= release_extent;
      op_end_bytes <= take_b ? b_end_bytes : a_end_bytes;
      op_length    <= take_b ? b_length : a_length;
      op_vl        <= take_b ? b_key[63:48] : a_key[63:48];
    end
  end

  // the sweep reads a context whenever no op needs the read port in this or the next cycle
  reg  [6:0] sweep_index;
  reg        sweep_stage2;
  reg  [6:0] sweep_read_index;
  wire       sweep_go = ~take & ~stage1;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_index      <= 7'd0;
      sweep_stage2     <= 1'b0;
      sweep_read_index <= 7'd0;
    end else begin
      sweep_stage2 <= sweep_go;
      if (sweep_go) begin
        sweep_read_index <= sweep_index;
        if ({25'd0, sweep_index} == CONTEXTS - 1) begin
          sweep_index <= 7'd0;
        end else begin
          sweep_index <= sweep_index + 7'd1;
        end
      end
    end
  end

  // indexed read
  wire [6:0] read_index = stage1 ? op_index : sweep_index;

  assign read_local = read_index[3:0];

  reg        read_valid_next;
  reg [8:0]  read_extent_next;
  reg [13:0] read_received_next;
  reg [13:0] read_total_next;
  reg [9:0]  read_opened_next;
  integer    g;

  always @* begin
    read_valid_next    = 1'b0;
    read_extent_next   = 9'd0;
    read_received_next = 14'd0;
    read_total_next    = 14'd0;
    read_opened_next   = 10'd0;
    for (g = 0; g < GROUPS; g = g + 1) begin
      if (read_index[6:4] == g[2:0]) begin
        read_valid_next    = group_read_valid[g];
        read_extent_next   = group_read_extent[g*9 +: 9];
        read_received_next = group_read_received[g*14 +: 14];
        read_total_next    = group_read_total[g*14 +: 14];
        read_opened_next   = group_read_opened[g*10 +: 10];
      end
    end
  end

  reg        read_valid;
  reg [8:0]  read_extent;
  reg [13:0] read_received;
  reg [13:0] read_total;
  reg [9:0]  read_opened;
  reg        too_long;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      too_long   <= 1'b0;
    end else begin
      read_valid <= read_valid_next;
      too_long   <= op_end_bytes > (17'd64 << extent_size);
    end
  end

  always @(posedge core_clk) begin
    read_extent   <= read_extent_next;
    read_received <= read_received_next;
    read_total    <= read_total_next;
    read_opened   <= read_opened_next;
  end

  // match result and first vacant context over the groups
  reg       hit_any;
  reg [2:0] hit_group;
  reg [3:0] hit_local;
  reg [8:0] hit_extent;
  reg       vacant_any;
  reg [2:0] pick_group;
  reg [3:0] pick_local;

  always @* begin
    hit_any    = 1'b0;
    hit_group  = 3'd0;
    hit_local  = 4'd0;
    hit_extent = 9'd0;
    for (g = 0; g < GROUPS; g = g + 1) begin
      hit_any    = hit_any | group_hit_any[g];
      hit_group  = hit_group | ({3{group_hit_any[g]}} & g[2:0]);
      hit_local  = hit_local | group_hit_local[g*4 +: 4];
      hit_extent = hit_extent | group_hit_extent[g*9 +: 9];
    end
  end

  always @* begin
    vacant_any   = 1'b0;
    pick_group = 3'd0;
    pick_local = 4'd0;
    for (g = GROUPS - 1; g >= 0; g = g - 1) begin
      if (group_vacant_any[g]) begin
        vacant_any   = 1'b1;
        pick_group = g[2:0];
        pick_local = group_vacant_local[g*4 +: 4];
      end
    end
  end

  // header decision
  wire [9:0] extent_count = 10'd512 >> extent_size;
  wire       extent_ok    = pick_valid & ({1'b0, pick_index} < extent_count);
  wire       header       = stage2 & op_header;
  wire       matched      = header & hit_any & ~too_long;
  wire       too_long_hit = header & hit_any & too_long;
  wire       missed       = header & ~hit_any;
  wire       no_context   = missed & ~vacant_any;
  wire       no_extent    = missed & vacant_any & ~extent_ok;
  wire       open         = missed & vacant_any & extent_ok & ~too_long;
  wire       too_long_new = missed & vacant_any & extent_ok & too_long;

  // end of fragment
  // the byte count is written even when the datagram completes, which keeps the adder off the gate enables
  assign finish_live = stage2 & op_finish & read_valid;

  wire [14:0] received_sum  = {1'b0, read_received} + {1'b0, op_length};
  wire [13:0] received_next = received_sum[14] ? 14'h3fff : received_sum[13:0];
  wire [13:0] total_next    = op_last ? op_end_bytes[13:0] : read_total;
  wire        complete      = finish_live & (total_next != 14'd0) & (received_next == total_next);

  // an aborted fragment takes back the context it opened, unless another fragment has used it since
  wire       other_active = op_stream_b ? a_active : b_active;
  wire [6:0] other_index = op_stream_b ? a_index : b_index;
  wire       shared       = other_active & (other_index == op_index);
  wire       cancelled    = stage2 & op_cancel & read_valid & (read_received == 14'd0) & ~shared;

  // age-out, in ticks of 64 us
  // A context opened late in its tick may have lived 63 us less than the ticks elapsed, so it is freed
  // only once 64 x ticks - 63 reaches age_limit. The ticks less one are the difference without its
  // carry in.
  wire [9:0] age_less_one = time_tick + ~read_opened;
  wire       aged         = (time_tick != read_opened) & ({age_less_one, 6'd1} >= age_limit);
  wire       expire       = sweep_stage2 & read_valid & aged;

  // context writes
  wire       count      = finish_live;
  wire       free       = too_long_hit | complete | expire | cancelled;
  wire [2:0] free_group = too_long_hit ? hit_group : (expire ? sweep_read_index[6:4] : op_index[6:4]);

  assign open_local   = pick_local;
  assign count_local  = op_index[3:0];
  assign free_local   = too_long_hit ? hit_local : (expire ? sweep_read_index[3:0] : op_index[3:0]);
  assign received_out = open ? 14'd0 : received_next;
  assign total_out    = open ? 14'd0 : total_next;

  // Each group's gate opens on free_candidate, a superset of its frees taken from registers only,
  // which keeps the adders and compares behind complete and expire off the gate enables.
  wire op_ends    = stage2 & (op_finish | op_cancel) & read_valid;
  wire sweep_ends = sweep_stage2 & read_valid;
  wire drop_hit   = stage2 & op_header & too_long;

  genvar k;
  generate
    for (k = 0; k < GROUPS; k = k + 1) begin : select
      localparam [2:0] GROUP = k;
      assign open_select[k]    = open & (pick_group == GROUP);
      assign count_select[k]   = count & (op_index[6:4] == GROUP);
      assign free_select[k]    = free & (free_group == GROUP);
      assign free_candidate[k] = drop_hit | (op_ends & (op_index[6:4] == GROUP)) | (sweep_ends & (sweep_read_index[6:4] == GROUP));
    end
  endgenerate

  // frees reach the streams one cycle late, which is safe because a freed extent is reallocated two cycles later at the earliest
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_index <= 7'd0;
    end else begin
      free_valid <= free;
      free_index <= {free_group, free_local};
    end
  end

  // extent bitmap write, an aged-out extent one cycle after its context to keep the age compare off the bitmap
  reg       age_release;
  reg [8:0] age_extent;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      age_release <= 1'b0;
      age_extent  <= 9'd0;
    end else begin
      age_release <= expire;
      age_extent  <= read_extent;
    end
  end

  wire release_now = stage2 & op_release;

  assign extent_write       = open | too_long_hit | cancelled | release_now | age_release;
  assign extent_write_busy  = open;
  assign extent_write_index = open ? pick_index : (too_long_hit ? hit_extent : (release_now ? op_extent : (cancelled ? read_extent : age_extent)));

  // complete datagram to the copy-out
  assign completion_push   = complete;
  assign completion_extent = read_extent;
  assign completion_length = total_next;
  assign completion_vl     = op_vl;

  // the extent size changes only while no extent is in use
  wire header_in_flight = key_load | (stage1 & op_header) | header;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      extent_size <= 3'd4;
    end else if (extents_empty & ~header_in_flight) begin
      extent_size <= extent_log2;
    end
  end

  // results and events
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_result_valid     <= 1'b0;
      b_result_valid     <= 1'b0;
      result_ok          <= 1'b0;
      result_open        <= 1'b0;
      result_index       <= 7'd0;
      result_extent      <= 9'd0;
      event_context_full <= 1'b0;
      event_blocks_full  <= 1'b0;
      event_too_long     <= 1'b0;
      event_age_out      <= 1'b0;
    end else begin
      a_result_valid     <= header & ~op_stream_b;
      b_result_valid     <= header & op_stream_b;
      result_ok          <= matched | open;
      result_open        <= open;
      result_index       <= matched ? {hit_group, hit_local} : {pick_group, pick_local};
      result_extent      <= matched ? hit_extent : pick_index;
      event_context_full <= no_context;
      event_blocks_full  <= no_extent;
      event_too_long     <= too_long_hit | too_long_new;
      event_age_out      <= expire;
    end
  end

endmodule
