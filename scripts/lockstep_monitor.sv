`timescale 1ns/1ps

module lockstep_monitor;

  // named as the bench's own top, so that its paths read the same here
  modena_rm_tb modena_rm_tb ();

  wire        rxa_tready;
  wire        rxb_tready;
  wire        rd_req_ready;
  wire [63:0] rd_rsp_tdata;
  wire [7:0]  rd_rsp_tkeep;
  wire        rd_rsp_tlast;
  wire        rd_rsp_tvalid;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [9:0]  scan_out;

  base_modena_rm u_base (
    .net_clk       (modena_rm_tb.dut.net_clk),
    .net_rst_n     (modena_rm_tb.dut.net_rst_n),
    .core_clk      (modena_rm_tb.dut.core_clk),
    .core_rst_n    (modena_rm_tb.dut.core_rst_n),
    .host_clk      (modena_rm_tb.dut.host_clk),
    .host_rst_n    (modena_rm_tb.dut.host_rst_n),
    .rxa_tdata     (modena_rm_tb.dut.rxa_tdata),
    .rxa_tkeep     (modena_rm_tb.dut.rxa_tkeep),
    .rxa_tlast     (modena_rm_tb.dut.rxa_tlast),
    .rxa_tuser     (modena_rm_tb.dut.rxa_tuser),
    .rxa_tvalid    (modena_rm_tb.dut.rxa_tvalid),
    .rxa_tready    (rxa_tready),
    .rxb_tdata     (modena_rm_tb.dut.rxb_tdata),
    .rxb_tkeep     (modena_rm_tb.dut.rxb_tkeep),
    .rxb_tlast     (modena_rm_tb.dut.rxb_tlast),
    .rxb_tuser     (modena_rm_tb.dut.rxb_tuser),
    .rxb_tvalid    (modena_rm_tb.dut.rxb_tvalid),
    .rxb_tready    (rxb_tready),
    .rd_req_valid  (modena_rm_tb.dut.rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_data   (modena_rm_tb.dut.rd_req_data),
    .rd_rsp_tdata  (rd_rsp_tdata),
    .rd_rsp_tkeep  (rd_rsp_tkeep),
    .rd_rsp_tlast  (rd_rsp_tlast),
    .rd_rsp_tvalid (rd_rsp_tvalid),
    .rd_rsp_tready (modena_rm_tb.dut.rd_rsp_tready),
    .time_us       (modena_rm_tb.dut.time_us),
    .reg_req       (modena_rm_tb.dut.reg_req),
    .reg_we        (modena_rm_tb.dut.reg_we),
    .reg_addr      (modena_rm_tb.dut.reg_addr),
    .reg_wdata     (modena_rm_tb.dut.reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (modena_rm_tb.dut.scan_en),
    .scan_mode     (modena_rm_tb.dut.scan_mode),
    .scan_in       (modena_rm_tb.dut.scan_in),
    .scan_out      (scan_out)
  );

  // Samples in the reactive region, after both releases have settled on the edge, so that an edge of
  // another clock or an input change in the same time step cannot set one release a step ahead.
  program lockstep_compare;

    longint core_edges;
    longint net_edges;
    longint host_edges;
    longint mismatches;
    longint excepted;
    int     port_mismatches[string];
    bit     except_identification;

    // With +except_identification=HEX, a reg_rdata that holds this release's identification where the
    // base holds its own (HEX) is the one expected difference: it is counted apart and is no mismatch.
    // Any other value of either side still is.
    localparam logic [31:0] IDENTIFICATION = rm_reference_model::IDENTIFICATION;
    logic [31:0] base_identification;

    function automatic void compare(string port, logic [63:0] value, logic [63:0] base_value);
      if (value !== base_value) begin
        mismatches++;
        port_mismatches[port]++;
        if (port_mismatches[port] <= 5) begin
          $display("LOCKSTEP FAIL %s at %0.3f ns: %0h against %0h", port, $realtime, value, base_value);
        end
      end
    endfunction

    // scan_out belongs to each chain's clock, so it is compared on all three
    function automatic void compare_scan();
      compare("scan_out", modena_rm_tb.dut.scan_out, scan_out);
    endfunction

    initial begin
      except_identification = $value$plusargs("except_identification=%h", base_identification);
    end

    initial begin
      forever begin
        @(posedge modena_rm_tb.dut.core_clk);
        core_edges++;
        compare("rd_req_ready", modena_rm_tb.dut.rd_req_ready, rd_req_ready);
        compare("rd_rsp_tdata", modena_rm_tb.dut.rd_rsp_tdata, rd_rsp_tdata);
        compare("rd_rsp_tkeep", modena_rm_tb.dut.rd_rsp_tkeep, rd_rsp_tkeep);
        compare("rd_rsp_tlast", modena_rm_tb.dut.rd_rsp_tlast, rd_rsp_tlast);
        compare("rd_rsp_tvalid", modena_rm_tb.dut.rd_rsp_tvalid, rd_rsp_tvalid);
        compare_scan();
      end
    end

    initial begin
      forever begin
        @(posedge modena_rm_tb.dut.net_clk);
        net_edges++;
        compare("rxa_tready", modena_rm_tb.dut.rxa_tready, rxa_tready);
        compare("rxb_tready", modena_rm_tb.dut.rxb_tready, rxb_tready);
        compare_scan();
      end
    end

    initial begin
      forever begin
        @(posedge modena_rm_tb.dut.host_clk);
        host_edges++;
        compare("reg_ack", modena_rm_tb.dut.reg_ack, reg_ack);
        if (except_identification && modena_rm_tb.dut.reg_rdata === IDENTIFICATION
            && reg_rdata === base_identification) begin
          excepted++;
        end else begin
          compare("reg_rdata", modena_rm_tb.dut.reg_rdata, reg_rdata);
        end
        compare_scan();
      end
    end

    final begin
      $display("LOCKSTEP edges core_clk %0d net_clk %0d host_clk %0d", core_edges, net_edges, host_edges);
      if (except_identification) begin
        $display("LOCKSTEP identification excepted on %0d host_clk edges", excepted);
      end
      $display("LOCKSTEP %0d cycles, %0d mismatches", core_edges + net_edges + host_edges, mismatches);
    end

  endprogram

endmodule
