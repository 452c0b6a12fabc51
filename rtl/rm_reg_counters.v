module rm_reg_counters #(
  parameter EVENTS = 28
) (
  input  wire                 core_clk,
  input  wire                 rst_n,
  input  wire                 test_enable,
  input  wire [EVENTS-1:0]    events,
  input  wire [4:0]           select,
  output wire [31:0]          count
);

  wire [32*32-1:0] counts;

  // the gates are held open in reset, so the counters clear even where the reset never has a falling edge
  wire hold_open = test_enable | ~rst_n;

  // each counter runs on its own gated clock, enabled by its event
  genvar index;
  generate
    for (index = 0; index < EVENTS; index = index + 1) begin : g_counter
      wire       counter_clk;
      reg [31:0] value;

      rm_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (events[index]),
        .test_enable (hold_open),
        .gated_clk   (counter_clk)
      );

      always @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 32'd0;
        end else begin
          value <= value + 32'd1;
        end
      end

      assign counts[32*index +: 32] = value;
    end
    for (index = EVENTS; index < 32; index = index + 1) begin : g_unused
      assign counts[32*index +: 32] = 32'd0;
    end
  endgenerate

  assign count = counts[32*select +: 32];

endmodule
