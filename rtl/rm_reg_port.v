module rm_reg_port #(
  parameter EVENTS = 28
) (
  input  wire              host_clk,
  input  wire              host_rst_n,
  input  wire              core_clk,
  input  wire              core_rst_n,
  input  wire              scan_mode,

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

  localparam [31:0] IDENTIFICATION = 32'h4D52_0001;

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

  always @(posedge host_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      host_request <= 1'b0;
      reg_ack      <= 1'b0;
      reg_rdata    <= 32'd0;
    end else begin
      host_request <= reg_req;
      if (reg_ack) begin
        reg_ack <= host_request | done_sync;
      end else begin
        reg_ack <= ack_rise;
      end
      if (ack_rise) begin
        reg_rdata <= read_data;
      end
    end
  end

  // core side
  wire request_sync;

  rm_sync #(.WIDTH(1)) u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in (host_request),
    .sync_out (request_sync)
  );

  reg        decode;
  reg        access_write;
  reg [15:0] access_address;
  reg [31:0] access_data;

  wire busy   = decode | context_request | table_request | done;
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
    .test_enable (scan_mode),
    .events      (events),
    .select      (access_address[4:0]),
    .count       (count)
  );

  wire [31:0] local_data = in_counters ? count :
                           at_extent   ? {29'd0, extent_log2} :
                           at_age      ? {16'd0, age_limit} :
                           at_id       ? IDENTIFICATION : 32'd0;

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      decode          <= 1'b0;
      access_write    <= 1'b0;
      access_address  <= 16'd0;
      access_data     <= 32'd0;
      context_request <= 1'b0;
      table_request   <= 1'b0;
      done            <= 1'b0;
      read_data       <= 32'd0;
      extent_log2     <= 3'd4;
      age_limit       <= 16'd10000;
    end else begin
      decode <= accept;
      if (accept) begin
        access_write   <= reg_we;
        access_address <= reg_addr;
        access_data    <= reg_wdata;
      end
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
      if ((decode & ~in_context & ~in_table) | (context_request & context_done) | (table_request & table_done)) begin
        done <= 1'b1;
      end else if (~request_sync) begin
        done <= 1'b0;
      end
      if (decode) begin
        read_data <= local_data;
      end else if (context_request & context_done) begin
        read_data <= context_read_data;
      end else if (table_request & table_done) begin
        read_data <= table_read_data;
      end
      if (local_write & at_extent) begin
        extent_log2 <= access_data[2:0];
      end
      if (local_write & at_age) begin
        age_limit <= access_data[15:0];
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
