module gray_step #(
  parameter WIDTH = 1,
  parameter NAME  = ""
) (
  input wire             clk,
  input wire             rst_n,
  input wire [WIDTH-1:0] value
);

  reg [WIDTH-1:0] previous;
  reg             valid;
  integer         steps;
  integer         violations;

  initial begin
    valid      = 1'b0;
    steps      = 0;
    violations = 0;
  end

  // a reset clears both ends of the crossing together, so its jump to zero is not a step
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      if (valid && value !== previous) begin
        steps = steps + 1;
        if ($countones(value ^ previous) != 1) begin
          violations = violations + 1;
          if (violations <= 5) begin
            $display("GRAY FAIL %s: %b to %b at %0t", NAME, previous, value, $time);
          end
        end
      end
      previous <= value;
      valid    <= 1'b1;
    end
  end

  final begin
    $display("GRAY %s steps %0d violations %0d", NAME, steps, violations);
  end

endmodule

module gray_monitor;

  modena_rm_tb bench ();

  gray_step #(.WIDTH(10), .NAME("a read pointer")) u_a_read (
    .clk   (bench.dut.core_clk),
    .rst_n (bench.dut.u_rx_a.core_fifo_reset_n),
    .value (bench.dut.u_rx_a.u_reader.read_gray)
  );

  gray_step #(.WIDTH(10), .NAME("b read pointer")) u_b_read (
    .clk   (bench.dut.core_clk),
    .rst_n (bench.dut.u_rx_b.core_fifo_reset_n),
    .value (bench.dut.u_rx_b.u_reader.read_gray)
  );

  gray_step #(.WIDTH(3), .NAME("a descriptor read count")) u_a_descriptor_read (
    .clk   (bench.dut.core_clk),
    .rst_n (bench.dut.u_rx_a.core_fifo_reset_n),
    .value (bench.dut.u_rx_a.u_reader.descriptor_read_gray)
  );

  gray_step #(.WIDTH(3), .NAME("b descriptor read count")) u_b_descriptor_read (
    .clk   (bench.dut.core_clk),
    .rst_n (bench.dut.u_rx_b.core_fifo_reset_n),
    .value (bench.dut.u_rx_b.u_reader.descriptor_read_gray)
  );

  gray_step #(.WIDTH(3), .NAME("a descriptor write count")) u_a_descriptor_write (
    .clk   (bench.dut.net_clk),
    .rst_n (bench.dut.u_rx_a.net_fifo_reset_n),
    .value (bench.dut.u_rx_a.u_net_side.descriptor_write_gray)
  );

  gray_step #(.WIDTH(3), .NAME("b descriptor write count")) u_b_descriptor_write (
    .clk   (bench.dut.net_clk),
    .rst_n (bench.dut.u_rx_b.net_fifo_reset_n),
    .value (bench.dut.u_rx_b.u_net_side.descriptor_write_gray)
  );

endmodule
