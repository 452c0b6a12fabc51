// Proof model of the two-port wrapper, for the equivalence proof between releases only. The macro
// is still a box; its port B word comes through a register that takes the box's word at the first
// read-clock edge after a read and holds it until the next read, as the macro's own output register
// does (B_DOUT changes only at an edge with B_MEN and B_REN high). Without it the box's output is a
// free value in every frame.
module rm_sram_2p_512x32 (
  input  wire        write_clk,
  input  wire        write_en,
  input  wire [8:0]  write_addr,
  input  wire [31:0] write_data,
  input  wire        read_clk,
  input  wire        read_en,
  input  wire [8:0]  read_addr,
  output wire [31:0] read_data
);

  wire [31:0] unused_a_dout;
  wire [31:0] macro_read_data;
  reg         read_done;
  reg  [31:0] held;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_en),
    .A_WEN       (write_en),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (read_clk),
    .B_MEN       (read_en),
    .B_WEN       (1'b0),
    .B_REN       (read_en),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_read_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  always @(posedge read_clk) begin
    read_done <= read_en;
    held      <= read_data;
  end

  assign read_data = read_done ? macro_read_data : held;

endmodule
