module rm_dual_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire other_rst_n,
  input  wire scan_mode,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;

  // the own reset clears both stages at once, the other reset passes them at clk edges
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= other_rst_n;
      stage2 <= stage1;
    end
  end

  // the tester drives both resets directly while scan is on
  assign rst_n_out = scan_mode ? (rst_n_in & other_rst_n) : stage2;

endmodule
