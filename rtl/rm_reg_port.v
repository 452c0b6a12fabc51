module rm_reg_port #(
  parameter EVENTS = 28
) (
  input  wire              host_clk,
  input  wire              host_rst_n,
  input  wire              core_clk,
  input  wire              core_rst_n,
  input  wire              scan_mode,
  input  wire              scan_en,

  input  wire              reg_req,
  input  wire              reg_we,
  input  wire [15:0]       reg_addr,
  input  wire [31:0]       reg_wdata,
  output reg               reg_ack,
  output reg  [31:0]       reg_rdata,

  output reg               context_request,
  output wire              context_write,
  output wire [10:0]       context_address,
  output wire [31:0]       context_write_data,
  input  wire              context_done,
  input  wire [31:0]       context_read_data,

  output reg               table_request,
  output wire              table_write,
  output wire [9:0]        table_address,
  output wire [31:0]       table_write_data,
  input  wire              table_done,
  input  wire [31:0]       table_read_data,

  input  wire [EVENTS-1:0] events,
  output reg  [2:0]        extent_log2,
  output reg  [15:0]       age_limit
);

  // identification: 4D52 in the high half, the release in the low half as major and minor
  // numbers, one byte each (release 1.4 is 0104); releases 1.0 to 1.2 read 0001
  localparam [31:0] IDENTIFICATION = 32'h4D52_0104;

  wire host_reset_n;
  wire core_reset_n;

  rm_reset_sync u_host_reset_sync (
    .clk       (host_clk),
    .rst_n_in  (host_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (host_reset_n)
  );

  rm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  // host side
  reg  host_request;
  reg  request_level;
  reg  done;
  reg  [31:0] read_data;
  wire done_sync;

  rm_sync #(.WIDTH(1)) u_done_sync (
    .clk      (host_clk),
    .rst_n    (host_reset_n),
    .async_in (done),
    .sync_out (done_sync)
  );

  // ack stays up until the request has fallen and the core has seen it fall
  wire ack_rise = ~reg_ack & host_request & done_sync;
  wire ack_next = reg_ack ? (host_request | done_sync) : ack_rise;

  // The core is shown a request only until it is acknowledged. A core reset clears done while
  // the host may still hold an acknowledged request, which must not be served again.
  always @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      host_request  <= 1'b0;
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      host_request  <= reg_req;
      request_level <= reg_req & ~ack_next;
      reg_ack       <= ack_next;
    end
  end

  // reply data, on the host clock
  wire reply_clk;

  rm_clock_gate u_reply_gate (
    .clk         (host_clk),
    .enable      (ack_rise | ~host_reset_n),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always @(posedge reply_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      reg_rdata <= 32'd0;
    end else if (ack_rise) begin
      reg_rdata <= read_data;
    end
  end

  // core side
  wire request_sync;

  rm_sync #(.WIDTH(1)) u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  reg        decode;
  reg        access_write;
  reg [15:0] access_address;
  reg [31:0] access_data;

  reg        finish;

  wire busy   = decode | context_request | table_request | finish | done;
  wire accept = request_sync & ~busy;

  wire in_context  = access_address[15:11] == 5'd0;
  wire in_table    = access_address[15:10] == 6'b000010;
  wire in_counters = access_address[15:5] == 11'h060;
  wire at_extent   = access_address == 16'h0C40;
  wire at_age      = access_address == 16'h0C41;
  wire at_id       = access_address == 16'h0C42;
  wire local_write = decode & access_write;

  wire [31:0] count;

  rm_reg_counters #(
    .EVENTS (EVENTS)
  ) u_counters (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .events      (events),
    .select      (access_address[4:0]),
    .count       (count)
  );

  wire [31:0] local_data = in_counters ? count :
                           at_extent   ? {29'd0, extent_log2} :
                           at_age      ? {16'd0, age_limit} :
                           at_id       ? IDENTIFICATION : 32'd0;

  // access, read data and setting gates
  // The access and setting gates are open in reset, so those registers take their reset values even
  // where the reset never has a falling edge.
  wire context_finish = context_request & context_done;
  wire table_finish   = table_request & table_done;
  wire access_load    = accept | ~core_reset_n;
  wire read_load      = decode | context_finish | table_finish;
  wire setting_load   = local_write | ~core_reset_n;
  wire access_clk;
  wire read_clk;
  wire setting_clk;

  rm_clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  rm_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  rm_clock_gate u_setting_gate (
    .clk         (core_clk),
    .enable      (setting_load),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always @(posedge access_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_write   <= 1'b0;
      access_address <= 16'd0;
      access_data    <= 32'd0;
    end else if (accept) begin
      access_write   <= reg_we;
      access_address <= reg_addr;
      access_data    <= reg_wdata;
    end
  end

  // No reset clears the read data, since a done flag already in the host synchronizer can still
  // acknowledge it after a core reset.
  always @(posedge read_clk) begin
    if (decode) begin
      read_data <= local_data;
    end else if (context_finish) begin
      read_data <= context_read_data;
    end else if (table_finish) begin
      read_data <= table_read_data;
    end
  end

  always @(posedge setting_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      extent_log2 <= 3'd4;
      age_limit   <= 16'd10000;
    end else begin
      if (local_write & at_extent) begin
        extent_log2 <= access_data[2:0];
      end
      if (local_write & at_age) begin
        age_limit <= access_data[15:0];
      end
    end
  end

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      decode          <= 1'b0;
      context_request <= 1'b0;
      table_request   <= 1'b0;
      finish          <= 1'b0;
      done            <= 1'b0;
    end else begin
      decode <= accept;
      finish <= (decode & ~in_context & ~in_table) | context_finish | table_finish;
      if (decode & in_context) begin
        context_request <= 1'b1;
      end else if (context_done) begin
        context_request <= 1'b0;
      end
      if (decode & in_table) begin
        table_request <= 1'b1;
      end else if (table_done) begin
        table_request <= 1'b0;
      end
      // Done rises a cycle after the read data is stored. A core reset that cuts it short can then
      // only show the host a finished access, whose data nothing changes until the next request.
      if (finish) begin
        done <= 1'b1;
      end else if (~request_sync) begin
        done <= 1'b0;
      end
    end
  end

  assign context_write      = access_write;
  assign context_address    = access_address[10:0];
  assign context_write_data = access_data;
  assign table_write        = access_write;
  assign table_address      = access_address[9:0];
  assign table_write_data   = access_data;

endmodule
