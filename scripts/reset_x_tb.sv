`timescale 1ns/1ps

module reset_x_tb;
  import rm_reference_model::byte_queue_t;
  import rm_frames::*;

  localparam real RESET_NS = 400.0;
  localparam int SETTLE_CYCLES = 300;
  localparam bit [15:0] LINK = 16'h0405;
  localparam int PORT = 5;

  logic net_clk = 1'b0;
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic net_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;

  logic [31:0] rx_tdata[2] = '{32'd0, 32'd0};
  logic [3:0] rx_tkeep[2] = '{4'd0, 4'd0};
  logic rx_tlast[2] = '{1'b0, 1'b0};
  logic rx_tvalid[2] = '{1'b0, 1'b0};
  wire rxa_tready;
  wire rxb_tready;
  logic rd_req_valid = 1'b0;
  logic [63:0] rd_req_data = 64'd0;
  wire rd_req_ready;
  wire [63:0] rd_rsp_tdata;
  wire [7:0] rd_rsp_tkeep;
  wire rd_rsp_tlast;
  wire rd_rsp_tvalid;
  logic [31:0] time_us = 32'd0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [9:0] scan_out;

  modena_rm dut (
    .net_clk       (net_clk),
    .net_rst_n     (net_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .rxa_tdata     (rx_tdata[0]),
    .rxa_tkeep     (rx_tkeep[0]),
    .rxa_tlast     (rx_tlast[0]),
    .rxa_tuser     (1'b0),
    .rxa_tvalid    (rx_tvalid[0]),
    .rxa_tready    (rxa_tready),
    .rxb_tdata     (rx_tdata[1]),
    .rxb_tkeep     (rx_tkeep[1]),
    .rxb_tlast     (rx_tlast[1]),
    .rxb_tuser     (1'b0),
    .rxb_tvalid    (rx_tvalid[1]),
    .rxb_tready    (rxb_tready),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_data   (rd_req_data),
    .rd_rsp_tdata  (rd_rsp_tdata),
    .rd_rsp_tkeep  (rd_rsp_tkeep),
    .rd_rsp_tlast  (rd_rsp_tlast),
    .rd_rsp_tvalid (rd_rsp_tvalid),
    .rd_rsp_tready (1'b1),
    .time_us       (time_us),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  always #4.464 core_clk = ~core_clk;
  always #4.0 net_clk = ~net_clk;
  always #10.0 host_clk = ~host_clk;

  always begin
    #1000.0;
    time_us = time_us + 1;
  end

  // one-bit outputs, watched at every edge of every clock once the first reset has acted
  wire [5:0] control = {rxa_tready, rxb_tready, rd_req_ready, rd_rsp_tvalid, rd_rsp_tlast, reg_ack};
  string control_name[6] = '{"reg_ack", "rd_rsp_tlast", "rd_rsp_tvalid", "rd_req_ready", "rxb_tready", "rxa_tready"};
  bit watching = 1'b0;
  string phase = "power-up reset";
  int unknown[6] = '{0, 0, 0, 0, 0, 0};
  int errors = 0;

  always @(core_clk or net_clk or host_clk) begin
    if (watching) begin
      for (int i = 0; i < 6; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (unknown[i] == 0) begin
            $display("FAIL %s is %b at %0.1f ns (%s)", control_name[i], control[i], $realtime, phase);
          end
          unknown[i]++;
        end
      end
    end
  end

  task automatic fail(string message);
    $display("FAIL %s (%s)", message, phase);
    errors++;
  endtask

  // register port, four-phase
  task automatic reg_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data);
    int guard = 0;
    @(posedge host_clk);
    #1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do begin
      @(negedge host_clk);
      guard++;
    end while (reg_ack !== 1'b1 && guard < 2000);
    read_data = reg_rdata;
    @(posedge host_clk);
    #1;
    reg_req = 1'b0;
    do begin
      @(negedge host_clk);
      guard++;
    end while (reg_ack !== 1'b0 && guard < 4000);
    if (guard >= 2000) begin
      fail($sformatf("register access to %04h not acknowledged", address));
    end
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] expected);
    bit [31:0] value;
    reg_access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("register %04h reads %h, expected %h", address, value, expected));
    end
  endtask

  // receive stream, one beat per net_clk edge that finds tready high
  task automatic send_frame(int stream, rm_frame frame);
    int beats = (frame.data.size() + 3) / 4;
    int guard = 0;
    bit ready;
    @(posedge net_clk);
    #1;
    for (int beat = 0; beat < beats; beat++) begin
      int remaining = frame.data.size() - 4 * beat;
      rx_tdata[stream] = 32'd0;
      for (int b = 0; b < 4 && b < remaining; b++) begin
        rx_tdata[stream][8 * b +: 8] = frame.data[4 * beat + b];
      end
      rx_tkeep[stream] = remaining >= 4 ? 4'b1111 : 4'((1 << remaining) - 1);
      rx_tlast[stream] = beat == beats - 1;
      rx_tvalid[stream] = 1'b1;
      do begin
        @(negedge net_clk);
        ready = stream == 0 ? rxa_tready === 1'b1 : rxb_tready === 1'b1;
        @(posedge net_clk);
        #1;
        guard++;
      end while (!ready && guard < 2000);
    end
    rx_tvalid[stream] = 1'b0;
    rx_tlast[stream] = 1'b0;
    if (guard >= 2000) begin
      fail($sformatf("stream %0d never took the frame", stream));
    end
  endtask

  // host read of one port, reply taken whole
  task automatic read_port(int port, output bit [63:0] header);
    int guard = 0;
    bit ready;
    bit first = 1'b1;
    header = 64'd0;
    @(posedge core_clk);
    #1;
    rd_req_data = 64'(port);
    rd_req_valid = 1'b1;
    do begin
      @(negedge core_clk);
      ready = rd_req_ready === 1'b1;
      @(posedge core_clk);
      #1;
      guard++;
    end while (!ready && guard < 1000);
    rd_req_valid = 1'b0;
    forever begin
      @(negedge core_clk);
      guard++;
      if (rd_rsp_tvalid === 1'b1) begin
        if (first) begin
          header = rd_rsp_tdata;
          first = 1'b0;
        end
        if (rd_rsp_tlast === 1'b1) begin
          break;
        end
      end
      if (guard > 2000) begin
        fail($sformatf("no whole reply from port %0d", port));
        break;
      end
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // a frame on each network (the second is the twin), then a read of its port
  task automatic traffic(bit [7:0] sequence_number);
    rm_frame frame;
    bit [63:0] header;
    frame = make_frame(LINK, sequence_number, 16'(sequence_number), 32'h0a00_0005, 13'd0, 1'b0,
                       udp_datagram(PORT, make_message(sequence_number, 24)));
    fork
      send_frame(0, frame);
      begin
        idle(4);
        send_frame(1, frame);
      end
    join
    idle(200);
    read_port(PORT, header);
    if (header[16] !== 1'b1 || header[15:0] !== 16'd24) begin
      fail($sformatf("port %0d replies with header %h, expected a 24-byte message", PORT, header));
    end
    reg_expect(16'h0c42, rm_reference_model::IDENTIFICATION);
  endtask

  task automatic configure();
    reg_write({5'd0, LINK[9:0], 1'b0}, 32'd0);
    reg_write({5'd0, LINK[9:0], 1'b1}, {1'b1, LINK[15:10], 8'd8, 17'd0});
    reg_write(16'h0800 + 2 * PORT, 32'd3);
    reg_write(16'h0800 + 2 * PORT + 1, {1'b1, 1'b0, LINK[7:0], 8'd0, 8'd4, 6'd0});
  endtask

  task automatic pulse(int which, string name);
    phase = {name, " asserted"};
    case (which)
      0: net_rst_n = 1'b0;
      1: core_rst_n = 1'b0;
      2: host_rst_n = 1'b0;
      default: {net_rst_n, core_rst_n, host_rst_n} = 3'b000;
    endcase
    #(RESET_NS);
    {net_rst_n, core_rst_n, host_rst_n} = 3'b111;
    phase = {name, " released, idle"};
    idle(SETTLE_CYCLES);
    phase = {name, " released, traffic"};
  endtask

  initial begin
    // power-up, resets released one domain at a time
    #(RESET_NS);
    watching = 1'b1;
    net_rst_n = 1'b1;
    #37.0;
    core_rst_n = 1'b1;
    #53.0;
    host_rst_n = 1'b1;
    phase = "power-up, idle";
    idle(2 * SETTLE_CYCLES);

    phase = "power-up, traffic";
    configure();
    traffic(8'd1);
    idle(SETTLE_CYCLES);

    // each reset alone, then all three
    pulse(0, "net_rst_n");
    traffic(8'd2);
    pulse(1, "core_rst_n");
    traffic(8'd3);
    pulse(2, "host_rst_n");
    traffic(8'd4);
    pulse(3, "all resets");
    traffic(8'd5);
    idle(SETTLE_CYCLES);

    for (int i = 0; i < 6; i++) begin
      if (unknown[i]) begin
        errors++;
        $display("FAIL %s unknown at %0d clock edges", control_name[i], unknown[i]);
      end
    end
    if (errors) begin
      $error("unknown control outputs after reset: %0d failures", errors);
    end else begin
      $display("every one-bit output known from the first reset on, through %0d core cycles", int'($realtime / 8.928));
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
