module rm_reassembly_stream (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        valid,
  output wire        ready,
  input  wire [63:0] data,
  input  wire        first,
  input  wire        last,
  input  wire        abort,
  input  wire [15:0] vl,
  input  wire [15:0] ip_id,
  input  wire [31:0] source_ip,
  input  wire [12:0] fragment_offset,
  input  wire        more_fragments,
  input  wire [15:0] length,
  input  wire [2:0]  extent_size,
  output wire        header_request,
  input  wire        header_grant,
  output wire        end_request,
  output wire        cancel,
  input  wire        end_grant,
  output wire        active,
  output reg  [63:0] key,
  output reg  [16:0] end_bytes,
  output reg  [13:0] fragment_length,
  output reg         fragment_last,
  output reg  [6:0]  index,
  input  wire        result_valid,
  input  wire        result_ok,
  input  wire        result_open,
  input  wire [6:0]  result_index,
  input  wire [8:0]  result_extent,
  input  wire        free_valid,
  input  wire [6:0]  free_index,
  output reg         write_valid,
  output reg  [1:0]  write_bank,
  output reg  [9:0]  write_address,
  output reg  [63:0] write_data,
  input  wire        write_grant
);

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] REQUEST = 3'd1;
  localparam [2:0] MATCH   = 3'd2;
  localparam [2:0] DATA    = 3'd3;
  localparam [2:0] FINISH  = 3'd4;
  localparam [2:0] DROP    = 3'd5;
  localparam [2:0] CANCEL  = 3'd6;

  reg [2:0]  state;
  reg [9:0]  offset;
  reg [11:0] position;
  reg        opened;

  wire accept  = valid & ready;
  wire keep    = accept & ~(last & abort);
  wire in_use  = (state == DATA) | (state == FINISH) | (state == CANCEL);
  wire orphan  = free_valid & in_use & (free_index == index);

  assign ready          = ((state == DATA) & (~write_valid | write_grant)) | (state == DROP);
  assign header_request = state == REQUEST;
  assign end_request    = ((state == FINISH) & ~write_valid) | (state == CANCEL);
  assign cancel         = state == CANCEL;
  assign active         = (state == DATA) | (state == FINISH);

  // first block of the fragment
  wire [8:0] extent_base = result_extent << extent_size;
  wire [8:0] start_block = extent_base + {2'b00, offset[9:3]};

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (valid & first) begin
            state <= abort ? DROP : REQUEST;
          end
        end
        REQUEST: begin
          if (header_grant) begin
            state <= MATCH;
          end
        end
        MATCH: begin
          if (result_valid) begin
            state <= result_ok ? DATA : DROP;
          end
        end
        DATA: begin
          if (orphan) begin
            state <= (accept & last) ? IDLE : DROP;
          end else if (accept & last & abort) begin
            state <= opened ? CANCEL : IDLE;
          end else if (accept & last) begin
            state <= FINISH;
          end
        end
        FINISH, CANCEL: begin
          if (end_grant | orphan) begin
            state <= IDLE;
          end
        end
        default: begin
          if (accept & last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // fragment sideband
  wire header_load = (state == IDLE) & valid & first;
  wire result_load = (state == MATCH) & result_valid;
  wire header_clk;
  wire result_clk;
  wire write_clk;

  rm_clock_gate u_header_gate (
    .clk         (core_clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk) begin
    if (header_load) begin
      key             <= {vl, ip_id, source_ip};
      offset          <= fragment_offset[9:0];
      end_bytes       <= {1'b0, fragment_offset, 3'b000} + {1'b0, length};
      fragment_length <= length[13:0];
      fragment_last   <= ~more_fragments;
    end
  end

  rm_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      index  <= 7'd0;
      opened <= 1'b0;
    end else if (result_load) begin
      index  <= result_index;
      opened <= result_open;
    end
  end

  // write register towards the banks
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (orphan) begin
      write_valid <= 1'b0;
    end else if ((state == DATA) & keep) begin
      write_valid <= 1'b1;
    end else if (write_grant) begin
      write_valid <= 1'b0;
    end
  end

  // the write gate opens on valid alone, which keeps the bank grant off the enable
  rm_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (result_load | ((state == DATA) & valid)),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    if (result_load) begin
      position <= {start_block, offset[2:0]};
    end else if ((state == DATA) & keep) begin
      position <= position + 12'd1;
    end
    if ((state == DATA) & keep) begin
      write_bank    <= position[4:3];
      write_address <= {position[11:5], position[2:0]};
      write_data    <= data;
    end
  end

endmodule
