`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int PATTERN_BITS = 64;
  localparam real SHIFT_PERIOD = 40.0;

  logic core_clk = 1'b0;
  logic net_clk = 1'b0;
  logic host_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire rxa_tready;
  wire rxb_tready;
  wire rd_req_ready;
  wire [63:0] rd_rsp_tdata;
  wire [7:0] rd_rsp_tkeep;
  wire rd_rsp_tlast;
  wire rd_rsp_tvalid;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // shift mode, with the resets held inactive at the ports and functional inputs idle
  modena_rm dut (
    .net_clk       (net_clk),
    .net_rst_n     (1'b1),
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .host_clk      (host_clk),
    .host_rst_n    (1'b1),
    .rxa_tdata     (32'd0),
    .rxa_tkeep     (4'd0),
    .rxa_tlast     (1'b0),
    .rxa_tuser     (1'b0),
    .rxa_tvalid    (1'b0),
    .rxa_tready    (rxa_tready),
    .rxb_tdata     (32'd0),
    .rxb_tkeep     (4'd0),
    .rxb_tlast     (1'b0),
    .rxb_tuser     (1'b0),
    .rxb_tvalid    (1'b0),
    .rxb_tready    (rxb_tready),
    .rd_req_valid  (1'b0),
    .rd_req_ready  (rd_req_ready),
    .rd_req_data   (64'd0),
    .rd_rsp_tdata  (rd_rsp_tdata),
    .rd_rsp_tkeep  (rd_rsp_tkeep),
    .rd_rsp_tlast  (rd_rsp_tlast),
    .rd_rsp_tvalid (rd_rsp_tvalid),
    .rd_rsp_tready (1'b0),
    .time_us       (32'd0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chains from the stitching record
  int chain_length[CHAINS];
  int chain_clock[CHAINS];
  int errors = 0;
  int first_error[CHAINS];

  // A walking one at the chain's own index, then alternating bits, then a 16-bit code of the index.
  // A chain that is short or long by any number of flops, or joined to another chain, fails.
  function automatic logic pattern_bit(int chain, int position);
    if (position < 16) begin
      return position == chain;
    end
    if (position < 48) begin
      return position % 2 == 0;
    end
    return ((chain + 1) * 16'h9e37 >> (position - 48)) & 1;
  endfunction

  // zeros flush the chain, the pattern follows, and zeros again push it out
  function automatic logic stimulus(int chain, int cycle);
    int length = chain_length[chain];
    if (cycle >= length && cycle < length + PATTERN_BITS) begin
      return pattern_bit(chain, cycle - length);
    end
    return 1'b0;
  endfunction

  function automatic string clock_name(int index);
    return index == 0 ? "core_clk" : index == 1 ? "net_clk" : "host_clk";
  endfunction

  // The bit driven before rising edge c+1 reaches scan_out once edge c+length has passed, which is
  // where the loop stands at cycle c+length.
  task automatic shift(int clock_index);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] == clock_index) begin
        cycles = cycles > 2 * chain_length[chain] + PATTERN_BITS + 1 ? cycles : 2 * chain_length[chain] + PATTERN_BITS + 1;
      end
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_clock[chain] != clock_index) begin
          continue;
        end
        if (cycle >= chain_length[chain] && cycle <= 2 * chain_length[chain] + PATTERN_BITS) begin
          if (scan_out[chain] !== stimulus(chain, cycle - chain_length[chain])) begin
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
              $display("FAIL chain %0d (%s, %0d flops): scan_out is %b at shift cycle %0d, expected %b",
                       chain, clock_name(clock_index), chain_length[chain], scan_out[chain], cycle,
                       stimulus(chain, cycle - chain_length[chain]));
            end
            errors++;
          end
        end
        scan_in[chain] = stimulus(chain, cycle);
      end
      #(SHIFT_PERIOD / 2);
      case (clock_index)
        0: core_clk = 1'b1;
        1: net_clk = 1'b1;
        default: host_clk = 1'b1;
      endcase
      #(SHIFT_PERIOD / 2);
      case (clock_index)
        0: core_clk = 1'b0;
        1: net_clk = 1'b0;
        default: host_clk = 1'b0;
      endcase
    end
  endtask

  initial begin
    string clock;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_error[chain] = -1;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("clock%0d=%%s", chain), clock)) begin
        $fatal(1, "no clock for chain %0d", chain);
      end
      chain_clock[chain] = clock == "core_clk" ? 0 : clock == "net_clk" ? 1 : clock == "host_clk" ? 2 : -1;
      if (chain_clock[chain] < 0) begin
        $fatal(1, "chain %0d has an unknown clock %s", chain, clock);
      end
    end

    // the three clocks run apart, each with its own phase
    fork
      shift(0);
      begin
        #7;
        shift(1);
      end
      begin
        #13;
        shift(2);
      end
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_error[chain] < 0) begin
        $display("PASS chain %0d (%s): %0d flops", chain, clock_name(chain_clock[chain]), chain_length[chain]);
      end
    end
    if (errors) begin
      $error("scan shift failed with %0d wrong bits", errors);
    end else begin
      $display("scan shift passed on %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
