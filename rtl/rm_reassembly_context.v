module rm_reassembly_context (
  input  wire        core_clk,
  input  wire        group_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [57:0] key,
  input  wire        open,
  input  wire        count,
  input  wire        free,
  input  wire [8:0]  open_extent,
  input  wire [9:0]  open_time,
  input  wire [13:0] received_in,
  input  wire [13:0] total_in,
  output wire        hit,
  output reg         valid,
  output reg  [8:0]  extent,
  output reg  [13:0] received,
  output reg  [13:0] total,
  output reg  [9:0]  opened
);

  reg  [57:0] stored_key;
  wire        open_clk;
  wire        count_clk;

  always @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (open) begin
      valid <= 1'b1;
    end else if (free) begin
      valid <= 1'b0;
    end
  end

  // the fields load on their own gated clocks instead of through enable muxes
  rm_clock_gate u_open_gate (
    .clk         (group_clk),
    .enable      (open),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  rm_clock_gate u_count_gate (
    .clk         (group_clk),
    .enable      (open | count),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge open_clk) begin
    stored_key <= key;
    extent     <= open_extent;
    opened     <= open_time;
  end

  always @(posedge count_clk) begin
    received <= received_in;
    total    <= total_in;
  end

  assign hit = valid & (stored_key == key);

endmodule
