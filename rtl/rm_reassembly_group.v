module rm_reassembly_group #(
  parameter SIZE = 16
) (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [57:0] key,
  input  wire        open_select,
  input  wire [3:0]  open_local,
  input  wire        count_select,
  input  wire [3:0]  count_local,
  input  wire        free_select,
  input  wire [3:0]  free_local,
  input  wire        free_candidate,
  input  wire        key_load,
  input  wire [8:0]  open_extent,
  input  wire [9:0]  open_time,
  input  wire [13:0] received_in,
  input  wire [13:0] total_in,
  input  wire [3:0]  read_local,
  output reg         read_valid,
  output reg  [8:0]  read_extent,
  output reg  [13:0] read_received,
  output reg  [13:0] read_total,
  output reg  [9:0]  read_opened,
  output reg         hit_any,
  output reg  [3:0]  hit_local,
  output reg  [8:0]  hit_extent,
  output reg         vacant_any,
  output reg  [3:0]  vacant_local
);

  wire               group_clk;
  wire [SIZE-1:0]    valid;
  wire [SIZE-1:0]    hit;
  wire [SIZE-1:0]    read_select;
  wire [SIZE*4-1:0]  local_code;
  wire [SIZE*9-1:0]  extent;
  wire [SIZE*14-1:0] received;
  wire [SIZE*14-1:0] total;
  wire [SIZE*10-1:0] opened;

  rm_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (open_select | count_select | free_candidate),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  // contexts
  genvar c;
  generate
    for (c = 0; c < SIZE; c = c + 1) begin : entry
      localparam [3:0] LOCAL = c;
      rm_reassembly_context u_context (
        .core_clk    (core_clk),
        .group_clk   (group_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .key         (key),
        .open        (open_select & (open_local == LOCAL)),
        .count       (count_select & (count_local == LOCAL)),
        .free        (free_select & (free_local == LOCAL)),
        .open_extent (open_extent),
        .open_time   (open_time),
        .received_in (received_in),
        .total_in    (total_in),
        .hit         (hit[c]),
        .valid       (valid[c]),
        .extent      (extent[c*9 +: 9]),
        .received    (received[c*14 +: 14]),
        .total       (total[c*14 +: 14]),
        .opened      (opened[c*10 +: 10])
      );

      assign read_select[c]       = read_local == LOCAL;
      assign local_code[c*4 +: 4] = LOCAL;
    end
  endgenerate

  // indexed read
  integer i;

  always @* begin
    read_valid    = 1'b0;
    read_extent   = 9'd0;
    read_received = 14'd0;
    read_total    = 14'd0;
    read_opened   = 10'd0;
    for (i = 0; i < SIZE; i = i + 1) begin
      read_valid    = read_valid | (read_select[i] & valid[i]);
      read_extent   = read_extent | ({9{read_select[i]}} & extent[i*9 +: 9]);
      read_received = read_received | ({14{read_select[i]}} & received[i*14 +: 14]);
      read_total    = read_total | ({14{read_select[i]}} & total[i*14 +: 14]);
      read_opened   = read_opened | ({10{read_select[i]}} & opened[i*10 +: 10]);
    end
  end

  // match and first vacant context
  reg       hit_any_next;
  reg [3:0] hit_local_next;
  reg [8:0] hit_extent_next;
  reg       vacant_any_next;
  reg [3:0] vacant_local_next;

  always @* begin
    hit_any_next    = 1'b0;
    hit_local_next  = 4'd0;
    hit_extent_next = 9'd0;
    for (i = 0; i < SIZE; i = i + 1) begin
      hit_any_next    = hit_any_next | hit[i];
      hit_local_next  = hit_local_next | ({4{hit[i]}} & local_code[i*4 +: 4]);
      hit_extent_next = hit_extent_next | ({9{hit[i]}} & extent[i*9 +: 9]);
    end
  end

  always @* begin
    vacant_any_next   = 1'b0;
    vacant_local_next = 4'd0;
    for (i = SIZE - 1; i >= 0; i = i - 1) begin
      if (!valid[i]) begin
        vacant_any_next   = 1'b1;
        vacant_local_next = local_code[i*4 +: 4];
      end
    end
  end

  // The lookup registers follow the contexts and the key one cycle late, so they load only after a
  // context write or a key load. The flag comes out of reset set because vacant_any resets clear.
  reg  lookup_changed;
  wire lookup_clk;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_changed <= 1'b1;
    end else begin
      lookup_changed <= open_select | count_select | free_candidate | key_load;
    end
  end

  rm_clock_gate u_lookup_gate (
    .clk         (core_clk),
    .enable      (lookup_changed),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_any    <= 1'b0;
      hit_local  <= 4'd0;
      hit_extent <= 9'd0;
      vacant_any   <= 1'b0;
      vacant_local <= 4'd0;
    end else begin
      hit_any    <= hit_any_next;
      hit_local  <= hit_local_next;
      hit_extent <= hit_extent_next;
      vacant_any   <= vacant_any_next;
      vacant_local <= vacant_local_next;
    end
  end

endmodule
