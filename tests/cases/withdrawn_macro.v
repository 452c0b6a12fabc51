module withdrawn_macro (
  input  wire        clk,
  input  wire [10:0] addr,
  output wire [63:0] rdata
);

  RM_IHPSG13_1P_2048x64_c2_bm_bist \u_msg_ram[0].u_macro  (
    .A_CLK(clk),
    .A_ADDR(addr),
    .A_DOUT(rdata)
  );

  sg13g2_tielo u_tie (
    .L_LO()
  );

endmodule
