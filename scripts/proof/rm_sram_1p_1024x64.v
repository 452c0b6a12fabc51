// Proof model of the 1024x64 wrapper, for the equivalence proof between releases only. The macro is
// still a box; its output word comes through a register that takes the box's word at the first edge
// after a read and holds it until the next read, as the macro's own output register does (its
// read data changes only at an edge with A_MEN and A_REN high). Without it the box's output is a
// free value in every frame.
module rm_sram_1p_1024x64 (
  input  wire        clk,
  input  wire        en,
  input  wire        we,
  input  wire [9:0]  addr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask,
  output wire [63:0] rdata
);

  wire [63:0] macro_rdata;
  reg         read_done;
  reg  [63:0] held;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  always @(posedge clk) begin
    read_done <= en & ~we;
    held      <= rdata;
  end

  assign rdata = read_done ? macro_rdata : held;

endmodule
