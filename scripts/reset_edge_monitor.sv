`timescale 1ns/1ps

module reset_edge_watch #(
  parameter WIDTH = 1,
  parameter NAME  = ""
) (
  input wire             clk,
  input wire             rst_n,
  input wire [WIDTH-1:0] value
);

  realtime        rise;
  realtime        fall;
  reg [WIDTH-1:0] previous;
  integer         changes;
  integer         violations;

  initial begin
    rise       = -1.0;
    fall       = -1.0;
    changes    = 0;
    violations = 0;
  end

  always @(posedge clk) begin
    rise = $realtime;
  end

  always @(negedge rst_n) begin
    fall = $realtime;
  end

  // a register loads after every process that its edge wakes, so the edge is noted before the change
  always @(value) begin
    if (!$isunknown(value) && !$isunknown(previous)) begin
      changes = changes + 1;
      if ($realtime != rise && $realtime != fall) begin
        violations = violations + 1;
        if (violations <= 5) begin
          $display("RESET-EDGE FAIL %s: %h to %h at %0.3f ns, last core_clk edge at %0.3f ns", NAME, previous,
                   value, $realtime, rise);
        end
        if (violations == 1) begin
          $error("RESET-EDGE FAIL %s", NAME);
        end
      end
    end
    previous = value;
  end

  final begin
    $display("RESET-EDGE %s changes %0d violations %0d", NAME, changes, violations);
  end

endmodule

// net resets that fall while a reader hands a word or a record to its staging
module reset_edge_handover #(
  parameter NAME = ""
) (
  input wire clk,
  input wire net_rst_n,
  input wire busy
);

  reg     busy_seen;
  integer handovers;

  initial begin
    busy_seen = 1'b0;
    handovers = 0;
  end

  always @(negedge clk) begin
    busy_seen = busy === 1'b1;
  end

  always @(negedge net_rst_n) begin
    if (busy_seen) begin
      handovers = handovers + 1;
    end
  end

  final begin
    $display("RESET-EDGE %s net resets during a hand-over %0d", NAME, handovers);
  end

endmodule

module reset_edge_monitor;

  modena_rm_tb bench ();

  reset_edge_watch #(.WIDTH(104), .NAME("a records")) u_a_records (
    .clk   (bench.dut.core_clk),
    .rst_n (bench.dut.core_rst_n),
    .value ({bench.dut.u_rx_a.record_check, bench.dut.u_rx_a.record_push, bench.dut.u_rx_a.record_vl,
             bench.dut.u_rx_a.record_sequence, bench.dut.u_rx_a.record_ip_id, bench.dut.u_rx_a.record_source_ip,
             bench.dut.u_rx_a.record_fragment_offset, bench.dut.u_rx_a.record_more_fragments,
             bench.dut.u_rx_a.record_payload_length})
  );

  reset_edge_watch #(.WIDTH(104), .NAME("b records")) u_b_records (
    .clk   (bench.dut.core_clk),
    .rst_n (bench.dut.core_rst_n),
    .value ({bench.dut.u_rx_b.record_check, bench.dut.u_rx_b.record_push, bench.dut.u_rx_b.record_vl,
             bench.dut.u_rx_b.record_sequence, bench.dut.u_rx_b.record_ip_id, bench.dut.u_rx_b.record_source_ip,
             bench.dut.u_rx_b.record_fragment_offset, bench.dut.u_rx_b.record_more_fragments,
             bench.dut.u_rx_b.record_payload_length})
  );

  reset_edge_watch #(.WIDTH(66), .NAME("a stage words")) u_a_stage (
    .clk   (bench.dut.core_clk),
    .rst_n (bench.dut.core_rst_n),
    .value ({bench.dut.u_rx_a.stage_write, bench.dut.u_rx_a.stage_last, bench.dut.u_rx_a.stage_data})
  );

  reset_edge_watch #(.WIDTH(66), .NAME("b stage words")) u_b_stage (
    .clk   (bench.dut.core_clk),
    .rst_n (bench.dut.core_rst_n),
    .value ({bench.dut.u_rx_b.stage_write, bench.dut.u_rx_b.stage_last, bench.dut.u_rx_b.stage_data})
  );

  // the reader's event outputs open the counters' gates, which only the core reset clears
  reset_edge_watch #(.WIDTH(4), .NAME("a events")) u_a_events (
    .clk   (bench.dut.core_clk),
    .rst_n (bench.dut.core_rst_n),
    .value ({bench.dut.u_rx_a.event_frame_good, bench.dut.u_rx_a.event_fcs_error, bench.dut.u_rx_a.event_oversize,
             bench.dut.u_rx_a.event_header_error})
  );

  reset_edge_watch #(.WIDTH(4), .NAME("b events")) u_b_events (
    .clk   (bench.dut.core_clk),
    .rst_n (bench.dut.core_rst_n),
    .value ({bench.dut.u_rx_b.event_frame_good, bench.dut.u_rx_b.event_fcs_error, bench.dut.u_rx_b.event_oversize,
             bench.dut.u_rx_b.event_header_error})
  );

  reset_edge_handover #(.NAME("a")) u_a_handover (
    .clk       (bench.dut.core_clk),
    .net_rst_n (bench.dut.net_rst_n),
    .busy      (bench.dut.u_rx_a.stage_write | bench.dut.u_rx_a.record_check | bench.dut.u_rx_a.record_push)
  );

  reset_edge_handover #(.NAME("b")) u_b_handover (
    .clk       (bench.dut.core_clk),
    .net_rst_n (bench.dut.net_rst_n),
    .busy      (bench.dut.u_rx_b.stage_write | bench.dut.u_rx_b.record_check | bench.dut.u_rx_b.record_push)
  );

endmodule
