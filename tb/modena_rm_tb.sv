`timescale 1ns/1ps

module modena_rm_tb;
  import rm_reference_model::*;
  import rm_frames::*;

  // clocks and resets
  logic net_clk = 1'b0;
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic net_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  real core_period = 8.928;
  real net_period = 8.0;
  real host_period = 20.0;

  // receive streams, index 0 is network A
  logic [31:0] rx_tdata[2];
  logic [3:0] rx_tkeep[2];
  logic rx_tlast[2];
  logic rx_tuser[2];
  logic rx_tvalid[2];
  wire rxa_tready;
  wire rxb_tready;

  // host read
  logic rd_req_valid = 1'b0;
  logic [63:0] rd_req_data = 64'd0;
  wire rd_req_ready;
  wire [63:0] rd_rsp_tdata;
  wire [7:0] rd_rsp_tkeep;
  wire rd_rsp_tlast;
  wire rd_rsp_tvalid;
  logic rd_rsp_tready = 1'b1;

  // time base and register port
  logic [31:0] time_us = 32'd0;
  logic scan_mode = 1'b0;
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
    .rxa_tuser     (rx_tuser[0]),
    .rxa_tvalid    (rx_tvalid[0]),
    .rxa_tready    (rxa_tready),
    .rxb_tdata     (rx_tdata[1]),
    .rxb_tkeep     (rx_tkeep[1]),
    .rxb_tlast     (rx_tlast[1]),
    .rxb_tuser     (rx_tuser[1]),
    .rxb_tvalid    (rx_tvalid[1]),
    .rxb_tready    (rxb_tready),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_data   (rd_req_data),
    .rd_rsp_tdata  (rd_rsp_tdata),
    .rd_rsp_tkeep  (rd_rsp_tkeep),
    .rd_rsp_tlast  (rd_rsp_tlast),
    .rd_rsp_tvalid (rd_rsp_tvalid),
    .rd_rsp_tready (rd_rsp_tready),
    .time_us       (time_us),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // bench state
  rm_model model;
  rm_model shadow[$];
  string test_name;
  string phase;
  int errors;
  longint core_cycle;
  int serial_counter;
  bit [7:0] sequence_state[int];

  // receive drivers
  rm_frame rx_queue[2][$];
  bit rx_busy[2];
  bit rx_abort[2];
  bit rx_discard[2];
  int rx_beats_taken[2];
  longint rx_bytes[2];
  longint rx_beats[2];
  longint rx_last_cycle[2];
  bit rx_pushback[2];
  realtime rx_last_time[2];

  // time base
  int time_mode;
  int time_step;
  realtime next_microsecond;

  // host read state
  bit read_active;
  bit read_hold;
  int read_pause;
  int read_latency_max;
  int read_count;

  bit reg_abort;
  bit core_in_reset;
  bit workload_stop;
  bit fragment_stop;
  int core_reset_cycles;
  int net_reset_cycles;
  int host_reset_cycles;
  bit ack_seen;
  int core_reset_events;
  bit resets_applied;
  int net_reset_events;
  bit odd_read[COUNTERS];
  bit skip_release_1_4;

  // first rising edge of each clock
  realtime core_start;
  realtime net_start;
  realtime host_start;

  realtime net_reset_fall;
  logic ready_last[2];
  int ready_steps;
  int ready_steps_off_edge;

  function automatic int keep_bytes(bit [3:0] keep);
    return int'(keep[0]) + int'(keep[1]) + int'(keep[2]) + int'(keep[3]);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t [%s] %s", $realtime, phase, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: %0d mismatches, stopped", errors);
      $error("BENCH FAIL");
      $finish;
    end
  endfunction

  // clocks, with unrelated phases
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(0.37 + 0.001 * $urandom_range(0, 900));
    core_start = $realtime;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(1.91 + 0.001 * $urandom_range(0, 900));
    net_start = $realtime;
    forever begin
      net_clk = 1'b1;
      #(net_period / 2.0);
      net_clk = 1'b0;
      #(net_period / 2.0);
    end
  end

  initial begin
    #(3.13 + 0.001 * $urandom_range(0, 900));
    host_start = $realtime;
    forever begin
      host_clk = 1'b1;
      #(host_period / 2.0);
      host_clk = 1'b0;
      #(host_period / 2.0);
    end
  end

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
  end

  // rising edges, counted from a clock's first
  function automatic longint edge_after(realtime t, realtime start, real period);
    return longint'($floor((t - start) / period + 1.0e-6)) + 1;
  endfunction

  function automatic bit near_edge(realtime t, realtime start, real period, real margin);
    real edges;
    edges = (t - start) / period;
    edges = edges - $floor(edges + 0.5);
    return (edges < 0.0 ? -edges : edges) * period < margin;
  endfunction

  // time base, updated just after the core edge
  always @(posedge core_clk) begin
    #1;
    if (time_mode == 1 && $realtime >= next_microsecond) begin
      time_us = time_us + 1;
      next_microsecond = next_microsecond + 1000.0;
    end else if (time_mode == 2) begin
      time_us = time_us + time_step;
    end
  end

  task automatic set_time(bit [31:0] value);
    @(posedge core_clk);
    #1;
    time_us = value;
  endtask

  // Hold the new time until the sweep and the age scan have visited every entry, then let the model
  // follow. odd names the one of the two counters that the caller expects at an odd total.
  task automatic advance_time(int delta, int odd = -1);
    set_time(time_us + delta);
    repeat (6000) @(posedge core_clk);
    model.sweep(time_us);
    model.age(time_us);
    if (odd == AGE_OUT) begin
      check_odd(AGE_OUT);
    end else begin
      reg_check(16'h0c00 + AGE_OUT);
    end
    if (odd == CONTEXT_EXPIRED) begin
      check_odd(CONTEXT_EXPIRED);
    end else begin
      reg_check(16'h0c00 + CONTEXT_EXPIRED);
    end
  endtask

  // receive stream driver
  task automatic rx_driver(int n);
    rm_frame frame;
    int beats;
    int beat;
    bit taken;
    bit [31:0] word;
    bit [3:0] keep;
    int remaining;
    int generation;
    @(posedge net_clk);
    #1;
    forever begin
      if (rx_queue[n].size() == 0) begin
        rx_tvalid[n] = 1'b0;
        rx_tlast[n] = 1'b0;
        @(posedge net_clk);
        #1;
      end else begin
        frame = rx_queue[n].pop_front();
        rx_busy[n] = 1'b1;
        rx_abort[n] = 1'b0;
        rx_discard[n] = 1'b0;
        rx_beats_taken[n] = 0;
        beats = (frame.data.size() + 3) / 4;
        beat = 0;
        while (beat < beats && !rx_abort[n]) begin
          word = 0;
          remaining = frame.data.size() - 4 * beat;
          for (int b = 0; b < 4; b++) begin
            if (b < remaining) begin
              word[8 * b +: 8] = frame.data[4 * beat + b];
            end
          end
          keep = remaining >= 4 ? 4'b1111 : 4'((1 << remaining) - 1);
          rx_tdata[n] = word;
          rx_tkeep[n] = beat == beats - 1 ? keep : 4'b1111;
          rx_tlast[n] = beat == beats - 1;
          rx_tuser[n] = beat == beats - 1 ? frame.fcs_error : 1'b0;
          rx_tvalid[n] = 1'b1;
          @(negedge net_clk);
          taken = (n == 0 ? rxa_tready : rxb_tready) === 1'b1;
          generation = net_reset_events;
          if (!taken && rx_tvalid[n]) begin
            rx_pushback[n] = 1'b1;
          end

          // A net reset before the edge takes ready away. A core reset reaches the network side two or
          // three edges later, and the frame that takes a beat meanwhile is discarded.
          @(posedge net_clk);
          if (taken && core_rst_n === 1'b0) begin
            rx_discard[n] = 1'b1;
          end
          if (taken && !rx_abort[n] && generation == net_reset_events) begin
            rx_bytes[n] += (beat == beats - 1) ? keep_bytes(keep) : 4;
            rx_beats[n]++;
            beat++;
            rx_beats_taken[n] = beat;
            if (beat == beats && !rx_discard[n]) begin
              rx_last_cycle[n] = core_cycle;
              rx_last_time[n] = $realtime;
              frame_sent(n, frame);
            end
          end
          #1;
        end
        rx_tvalid[n] = 1'b0;
        rx_tlast[n] = 1'b0;
        rx_busy[n] = 1'b0;
        rx_abort[n] = 1'b0;
        rx_discard[n] = 1'b0;
        repeat (frame.gap) begin
          @(posedge net_clk);
          #1;
        end
      end
    end
  endtask

  function automatic void frame_sent(int n, rm_frame frame);
    outcome_t outcome;
    outcome = model.frame(n, frame.data, frame.fcs_error, time_us, core_cycle, frame.payload_lost);
    foreach (shadow[i]) begin
      void'(shadow[i].frame(n, frame.data, frame.fcs_error, time_us, core_cycle, frame.payload_lost));
    end
    if (outcome == OUTCOME_UNKNOWN_ENTRY) begin
      fail({"bench: ", model.last_note});
    end
  endfunction

  // frames

  function automatic bit [7:0] next_sn(bit [15:0] vl);
    if (!sequence_state.exists(vl)) begin
      sequence_state[vl] = 8'd0;
    end
    sequence_state[vl] = next_sequence(sequence_state[vl]);
    return sequence_state[vl];
  endfunction

  function automatic rm_frame message_frame(bit [15:0] vl, int port, int length, bit [7:0] sn);
    byte_queue_t message;
    serial_counter++;
    message = make_message(serial_counter, length);
    return make_frame(vl, sn, 16'(serial_counter), 32'h0a00_0000 | vl, 13'd0, 1'b0,
                      udp_datagram(port, message));
  endfunction

  task automatic send(int n, rm_frame frame);
    rx_queue[n].push_back(frame);
  endtask

  task automatic wait_rx_idle();
    while (rx_queue[0].size() != 0 || rx_queue[1].size() != 0 || rx_busy[0] || rx_busy[1]) begin
      @(posedge net_clk);
    end
  endtask

  // a stream that never takes its frame would hang every later step, so the run stops here
  task automatic wait_rx_taken(int cycles);
    for (int waited = 0; rx_queue[0].size() != 0 || rx_queue[1].size() != 0 || rx_busy[0] || rx_busy[1];
         waited++) begin
      if (waited > cycles) begin
        fail($sformatf("frames not taken within %0d core cycles, rxa_tready %b, rxb_tready %b", cycles,
                       rxa_tready, rxb_tready));
        $display("BENCH FAIL: %0d mismatches, stopped", errors);
        $error("BENCH FAIL");
        $finish;
      end
      @(posedge core_clk);
    end
  endtask

  // one frame at a time, so that decisions follow the order sent
  task automatic send_serial(int n, rm_frame frame, int pause = 100);
    send(n, frame);
    wait_rx_idle();
    repeat (pause) @(posedge core_clk);
  endtask

  task automatic send_message(int n, bit [15:0] vl, int port, int length);
    send_serial(n, message_frame(vl, port, length, next_sn(vl)));
  endtask

  task automatic drain(int cycles = 600);
    wait_rx_idle();
    repeat (cycles) @(posedge core_clk);
    model.settle_ports(core_cycle);
    foreach (shadow[i]) begin
      shadow[i].settle_ports(core_cycle);
    end
  endtask

  // register port

  task automatic reg_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data,
                            output bit done);
    int guard;
    read_data = 0;
    done = 0;
    @(posedge host_clk);
    #1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    guard = 0;
    forever begin
      @(negedge host_clk);
      if (reg_abort) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      guard++;
      if (guard > 5000) begin
        fail($sformatf("no reg_ack for address %04h", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    @(posedge host_clk);
    #1;
    if (!write && reg_rdata !== read_data && !reg_abort) begin
      fail($sformatf("reg_rdata of %04h changed while reg_req was high", address));
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    guard = 0;
    forever begin
      @(negedge host_clk);
      if (reg_abort) begin
        return;
      end
      if (reg_ack === 1'b0) begin
        break;
      end
      guard++;
      if (guard > 5000) begin
        fail($sformatf("reg_ack stays high after address %04h", address));
        return;
      end
    end
    done = 1;
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
    model.register_write(address, data);
    foreach (shadow[i]) begin
      shadow[i].register_write(address, data);
    end
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    bit done;
    reg_access(1'b0, address, 32'd0, data, done);
  endtask

  task automatic reg_check(bit [15:0] address);
    bit [31:0] data;
    string why;
    reg_read(address, data);
    if (!model.check_register(address, data, why)) begin
      fail(why);
    end
  endtask

  // a counter whose total a race left open is taken over once it lies in range
  task automatic resolve_counter(int index);
    bit [31:0] value;
    string why;
    reg_read(16'h0c00 + index, value);
    if (!model.adopt_counter(index, value, why)) begin
      fail(why);
    end
  endtask

  // A read placed where the model holds an exact odd total, which a counter that flips a high bit on
  // every count cannot match. Traffic that moves the total off an odd value fails here, so the
  // comparison is never lost unnoticed.
  task automatic check_odd(int index);
    if (model.slack[index] != 0 || model.counter[index] % 2 == 0
        || (index == CONTEXT_EXPIRED && !model.link_table_complete)) begin
      fail($sformatf("counter %s is not at a known odd total here (model %0d, slack %0d)", counter_name(index),
                     model.counter[index], model.slack[index]));
      return;
    end
    reg_check(16'h0c00 + index);
    odd_read[index] = 1'b1;
  endtask

  task automatic check_counters();
    bit [31:0] value;
    string why;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(16'h0c00 + i, value);
      if (!model.check_counter(i, value, why)) begin
        fail(why);
      end
    end
  endtask

  // After a reset of uncertain effect each counter must lie between the two models, and the model
  // then takes it over.
  task automatic resync_counters(rm_model earlier, int aborted_max);
    bit [31:0] value;
    string why;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(16'h0c00 + i, value);
      if (i == DECIDER_BUSY || i == CONTEXT_EXPIRED) begin
        continue;
      end
      if (i == ABORTED) begin
        model.slack[i] = aborted_max;
      end else if (model.counter[i] >= earlier.counter[i]) begin
        model.slack[i] = model.counter[i] - earlier.counter[i];
        model.counter[i] = earlier.counter[i];
      end
      if (!model.adopt_counter(i, value, why)) begin
        fail(why);
      end
    end
  endtask

  task automatic configure_link(bit [15:0] vl, int skew_max);
    bit [15:0] address;
    address = {5'd0, vl[9:0], 1'b0};
    reg_write(address, 32'd0);
    reg_write(address + 1, {1'b1, vl[15:10], 8'(skew_max), 17'd0});
  endtask

  task automatic check_link(bit [15:0] vl);
    reg_check({5'd0, vl[9:0], 1'b0});
    reg_check({5'd0, vl[9:0], 1'b1});
  endtask

  task automatic configure_port(int port, bit queuing, bit [7:0] vl_low, int base, int size);
    reg_write(16'h0800 + 2 * port, queuing ? 32'd0 : 32'd3);
    reg_write(16'h0800 + 2 * port + 1, {1'b1, queuing, vl_low, 8'(base), 8'(size), 6'd0});
  endtask

  task automatic check_port_entry(int port);
    reg_check(16'h0800 + 2 * port);
    reg_check(16'h0800 + 2 * port + 1);
  endtask

  // every link context disabled, so that the sweep and its counter are known
  task automatic clear_link_table();
    bit [31:0] value;
    string why;
    for (int e = 0; e < 1024; e++) begin
      reg_write({5'd0, 10'(e), 1'b1}, 32'd0);
    end
    model.link_table_complete = 1'b1;
    repeat (6000) @(posedge core_clk);
    reg_read(16'h0c00 + CONTEXT_EXPIRED, value);
    void'(model.adopt_counter(CONTEXT_EXPIRED, value, why));
  endtask

  // host read

  task automatic host_read(int port, int stall_percent = 0, output int latency, output bit aborted);
    bit [63:0] words[$];
    bit [7:0] keeps[$];
    bit lasts[$];
    longint accept_cycle;
    bit accepted;
    bit last;
    int guard;
    int generation;
    string why;

    latency = -1;
    aborted = 0;
    @(posedge core_clk);
    #1;
    rd_req_valid = 1'b1;
    rd_req_data = {55'd0, 9'(port)};
    guard = 0;
    do begin
      @(negedge core_clk);
      accepted = rd_req_ready === 1'b1 && core_rst_n === 1'b1;
      generation = core_reset_events;
      @(posedge core_clk);
      accepted = accepted && generation == core_reset_events;
      if (accepted) begin
        model.counter[HOST_READS]++;
        model.read_started(port);
        foreach (shadow[i]) begin
          shadow[i].counter[HOST_READS]++;
          shadow[i].read_started(port);
        end
      end
      #1;
      guard++;
      if (guard > 20000) begin
        fail($sformatf("read of port %03h never accepted", port));
        rd_req_valid = 1'b0;
        aborted = 1;
        return;
      end
    end while (!accepted);
    accept_cycle = core_cycle;
    rd_req_valid = 1'b0;
    rd_req_data = {$urandom, $urandom};
    read_active = 1'b1;

    last = 0;
    guard = 0;
    while (!last) begin
      rd_rsp_tready = !(read_hold && words.size() > 0) && core_cycle - accept_cycle >= read_pause
                      && $urandom_range(0, 99) >= stall_percent;
      @(negedge core_clk);
      if (core_rst_n !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (rd_rsp_tvalid === 1'b1 && rd_rsp_tready) begin
        if (words.size() == 0) begin
          latency = int'(core_cycle + 1 - accept_cycle);
        end
        words.push_back(rd_rsp_tdata);
        keeps.push_back(rd_rsp_tkeep);
        lasts.push_back(rd_rsp_tlast === 1'b1);
        last = rd_rsp_tlast === 1'b1;
      end
      @(posedge core_clk);
      #1;
      guard++;
      if (guard > 50000) begin
        fail($sformatf("reply of port %03h never ends", port));
        aborted = 1;
        break;
      end
    end
    rd_rsp_tready = 1'b1;
    read_active = 1'b0;
    if (aborted) begin
      return;
    end
    read_count++;
    if (latency > read_latency_max) begin
      read_latency_max = latency;
    end
    if (!model.check_reply(port, words, keeps, lasts, accept_cycle, time_us, why)) begin
      fail($sformatf("read of port %03h: %s", port, why));
    end
  endtask

  task automatic read_port(int port, int stall_percent = 0);
    int latency;
    bit aborted;
    host_read(port, stall_percent, latency, aborted);
  endtask

  // a reply with no read outstanding, and unknown outputs once out of reset
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && !core_in_reset && core_cycle > 80) begin
      if (rd_rsp_tvalid === 1'b1 && !read_active) begin
        fail("rd_rsp_tvalid with no read in progress");
      end
      if ($isunknown({rd_req_ready, rd_rsp_tvalid})) begin
        fail("host read outputs unknown");
      end
    end
  end

  // ready must be low while its domain is in reset
  always @(negedge core_clk) begin
    core_reset_cycles = core_rst_n === 1'b0 ? core_reset_cycles + 1 : 0;
    if (core_reset_cycles > 2 && (rd_req_ready !== 1'b0 || rd_rsp_tvalid !== 1'b0)) begin
      fail("rd_req_ready or rd_rsp_tvalid high during core reset");
    end
  end

  always @(negedge net_clk) begin
    net_reset_cycles = (net_rst_n === 1'b0 || core_rst_n === 1'b0) ? net_reset_cycles + 1 : 0;
    if (net_reset_cycles > 2 && (rxa_tready !== 1'b0 || rxb_tready !== 1'b0)) begin
      fail("receive ready high during a reset");
    end
  end

  // rx*_tready changes only at a rising net_clk edge or at a fall of net_rst_n
  function automatic void ready_changed(int n, logic value);
    if (!$isunknown(value) && !$isunknown(ready_last[n])) begin
      ready_steps++;
      if (!near_edge($realtime, net_start, net_period, 0.0005) && $realtime != net_reset_fall) begin
        ready_steps_off_edge++;
        if (ready_steps_off_edge <= 3) begin
          fail($sformatf("%s changed to %b off a net_clk edge", n == 0 ? "rxa_tready" : "rxb_tready", value));
        end
      end
    end
    ready_last[n] = value;
  endfunction

  // ack rises only on a request, and one read at a time
  always @(negedge host_clk) begin
    if (resets_applied && host_rst_n === 1'b1 && reg_ack === 1'b1 && !ack_seen && reg_req !== 1'b1) begin
      fail("reg_ack rose with no request");
    end
    ack_seen = reg_ack === 1'b1;
  end

  always @(negedge core_clk) begin
    if (read_active && rd_req_ready === 1'b1
        && !(rd_rsp_tvalid === 1'b1 && rd_rsp_tready && rd_rsp_tlast === 1'b1)) begin
      fail("rd_req_ready high while a read is in progress");
    end
  end

  always @(negedge host_clk) begin
    host_reset_cycles = host_rst_n === 1'b0 ? host_reset_cycles + 1 : 0;
    if (host_reset_cycles > 2 && reg_ack !== 1'b0) begin
      fail("reg_ack high during host reset");
    end
  end

  // resets

  // A reset falls at a random point of the clock periods, but never within 20 ps of a clock edge,
  // where it would race the flops.
  function automatic real reset_offset();
    real offset;
    offset = 0.05 + 0.001 * $urandom_range(0, 8900);
    while (near_edge($realtime + offset, core_start, core_period / 2.0, 0.02)
           || near_edge($realtime + offset, net_start, net_period / 2.0, 0.02)
           || near_edge($realtime + offset, host_start, host_period / 2.0, 0.02)) begin
      offset += 0.037;
    end
    return offset;
  endfunction

  task automatic assert_net_reset();
    #(reset_offset());
    net_reset_events++;
    for (int n = 0; n < 2; n++) begin
      if (rx_busy[n]) begin
        rx_abort[n] = 1'b1;
      end
    end
    net_reset_fall = $realtime;
    net_rst_n = 1'b0;
  endtask

  task automatic assert_core_reset(real offset = -1.0);
    #(offset < 0.0 ? reset_offset() : offset);
    core_reset_events++;
    core_in_reset = 1'b1;
    core_rst_n = 1'b0;
    for (int n = 0; n < 2; n++) begin
      if (rx_busy[n] && rx_beats_taken[n] > 0) begin
        rx_discard[n] = 1'b1;
      end
    end
    model.core_reset();
    foreach (shadow[i]) begin
      shadow[i].core_reset();
    end

    // a frame that ended just before may still be counted after the reset
    for (int n = 0; n < 2; n++) begin
      if (core_cycle - rx_last_cycle[n] < 40) begin
        model.slack[FRAME_GOOD_A + n]++;
        model.slack[FCS_ERROR_A + n]++;
        model.slack[OVERSIZE_A + n]++;
      end
    end
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    core_in_reset = 1'b0;
  endtask

  task automatic pulse_net_reset(real length);
    assert_net_reset();
    #(length);
    net_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(real length);
    assert_core_reset();
    #(length);
    release_core_reset();
  endtask

  task automatic pulse_host_reset(real length);
    #0.23;
    reg_abort = 1'b1;
    host_rst_n = 1'b0;
    #(length);
    host_rst_n = 1'b1;
    reg_abort = 1'b0;
  endtask

  // first reset, random order and times
  task automatic start_block();
    real release_at[3];
    if (test_name == "reset_min") begin
      #(20.0 + 0.1 * $urandom_range(0, 1000));
      min_reset(1, 1, 1);
      repeat (20) @(posedge core_clk);
      resets_applied = 1'b1;
      return;
    end
    net_rst_n = 1'b0;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    core_in_reset = 1'b1;
    for (int i = 0; i < 3; i++) begin
      release_at[i] = 450.0 + 0.1 * $urandom_range(0, 1500);
    end
    fork
      begin
        #(release_at[0]);
        net_rst_n = 1'b1;
      end
      begin
        #(release_at[1]);
        core_rst_n = 1'b1;
        repeat (8) @(posedge core_clk);
        core_in_reset = 1'b0;
      end
      begin
        #(release_at[2]);
        host_rst_n = 1'b1;
      end
    join
    repeat (20) @(posedge core_clk);
    resets_applied = 1'b1;
  endtask

  function automatic void report_odd_totals();
    string names;
    string placed;
    names = "";
    placed = "";
    for (int i = 0; i < COUNTERS; i++) begin
      if (model.odd_compared[i]) begin
        names = {names, " ", counter_name(i)};
      end
      if (odd_read[i]) begin
        placed = {placed, " ", counter_name(i)};
      end
    end
    $display("counters compared at an odd total:%s", names == "" ? " none" : names);
    $display("counters read on purpose at an odd total:%s", placed == "" ? " none" : placed);
  endfunction

  // counters that each run reads on purpose at an odd total
  function automatic void odd_read_plan(string run, ref int indexes[$]);
    case (run)
      "errors": indexes = '{FRAME_GOOD_A, FRAME_GOOD_B, FCS_ERROR_A, FCS_ERROR_B, OVERSIZE_A, OVERSIZE_B,
                            HEADER_ERROR_A, HEADER_ERROR_B, VL_MISS, INTEGRITY_ERROR_A, INTEGRITY_ERROR_B, TWIN,
                            ACCEPTED, DECIDED, PUBLISHED, HOST_READS, CONTEXT_EXPIRED};
      "fragments": indexes = '{CONTEXT_FULL, BLOCKS_FULL, FRAGMENT_TOO_LONG, AGE_OUT};
      "ports": indexes = '{PORT_MISS, PORT_BUSY, MESSAGE_TOO_LONG, QUEUE_OVERFLOW, REASSEMBLED};
      "registers": indexes = '{DECIDER_BUSY};
      "reset_net": indexes = '{ABORTED};
      default: indexes = {};
    endcase
  endfunction

  // every counter must stand in the plan of some run, and this run must have made its own reads
  function automatic void check_odd_reads();
    string runs[$];
    int indexes[$];
    bit planned[COUNTERS];
    runs = '{"workload", "errors", "fragments", "ports", "registers", "reset_net", "reset_core", "reset_host",
             "reset_min", "timewrap", "ageout"};
    planned = '{default: 1'b0};
    foreach (runs[r]) begin
      odd_read_plan(runs[r], indexes);
      foreach (indexes[i]) begin
        planned[indexes[i]] = 1'b1;
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (!planned[i]) begin
        fail($sformatf("no run plans to read counter %s at an odd total", counter_name(i)));
      end
    end
    odd_read_plan(test_name, indexes);
    foreach (indexes[i]) begin
      if (!odd_read[indexes[i]]) begin
        fail($sformatf("counter %s was not read on purpose at an odd total", counter_name(indexes[i])));
      end
    end
  endfunction

  task automatic finish_run();
    phase = "final counters";
    drain(1000);
    check_counters();
    reg_check(16'h0c42);
    report_odd_totals();
    check_odd_reads();
    $display("receive ready: %0d changes, %0d off a net_clk edge", ready_steps, ready_steps_off_edge);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // workload

  task automatic test_workload();
    bit [15:0] vls[2][3];
    int ports[2][3];
    longint window_start;
    longint bytes_start;
    longint bytes_end;
    bit [31:0] busy;
    bit [31:0] decided;
    real rate;
    real window_start_ns;
    real window_end_ns;

    vls[0] = '{16'h0101, 16'h0102, 16'h0103};
    vls[1] = '{16'h0205, 16'h0206, 16'h0207};
    ports[0] = '{'h041, 'h042, 'h043};
    ports[1] = '{'h045, 'h046, 'h047};

    phase = "workload setup";
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < 3; i++) begin
        configure_link(vls[n][i], 255);
      end
    end
    configure_port('h041, 1'b0, 8'h01, 0, 24);
    configure_port('h045, 1'b0, 8'h05, 72, 24);
    configure_port('h042, 1'b1, 8'h02, 144, 32);
    configure_port('h046, 1'b1, 8'h06, 176, 32);
    reg_write(16'h0800 + 2 * 'h043, 32'd3);
    reg_write(16'h0800 + 2 * 'h043 + 1, 32'd0);
    configure_port('h047, 1'b0, 8'h99, 208, 2);
    model.publish_margin = 4000;
    next_microsecond = $realtime + 1000.0;
    time_mode = 1;

    phase = "workload traffic";
    workload_stop = 1'b0;
    rx_pushback[0] = 1'b0;
    rx_pushback[1] = 1'b0;
    fork
      for (int n = 0; n < 2; n++) begin
        fork
          automatic int network = n;
          automatic int index = 0;
          begin
            while (!workload_stop) begin
              if (rx_queue[network].size() < 2) begin
                int length;
                int kind;
                kind = index % 3;
                length = kind == 1 ? 41 + 4 * $urandom_range(0, 40) : 901 + 4 * $urandom_range(0, 142);
                send(network, message_frame(vls[network][kind], ports[network][kind], length,
                                            next_sn(vls[network][kind])));
                index++;
              end
              @(posedge net_clk);
            end
          end
        join_none
      end
      begin
        int order[4];
        int index;
        order = '{'h041, 'h045, 'h042, 'h046};
        index = 0;
        while (!workload_stop) begin
          read_port(order[index % 4]);
          index++;
        end
      end
      begin
        while (!(rx_pushback[0] && rx_pushback[1])) begin
          @(posedge core_clk);
        end
        #1;
        window_start = core_cycle;
        window_start_ns = $realtime;
        bytes_start = rx_bytes[0] + rx_bytes[1];
        repeat (20000) @(posedge core_clk);
        #1;
        bytes_end = rx_bytes[0] + rx_bytes[1];
        rate = real'(bytes_end - bytes_start) / real'(core_cycle - window_start);
        window_end_ns = $realtime;
        workload_stop = 1'b1;
      end
    join
    wait fork;

    phase = "workload drain";
    drain(4000);
    time_mode = 0;
    for (int i = 0; i < 4; i++) begin
      read_port('h041);
      read_port('h045);
      read_port('h042);
      read_port('h046);
    end
    read_port('h043);
    read_port('h047);
    reg_read(16'h0c00 + DECIDER_BUSY, busy);
    reg_read(16'h0c00 + DECIDED, decided);
    $display("FIGURE rx_bytes_per_cycle %0.3f", rate);
    $display("FIGURE port_read_cycles %0d", read_latency_max);
    $display("FIGURE context_rmw_cycles %0.3f", decided == 0 ? 0.0 : real'(busy) / real'(decided));
    $display("FIGURE window_start_ns %0.0f", window_start_ns);
    $display("FIGURE window_end_ns %0.0f", window_end_ns);
    $display("workload: %0d frames decided, %0d host reads", decided, read_count);
  endtask

  // frame errors and the redundancy rules

  task automatic send_sequence(int n, bit [15:0] vl, int port, bit [7:0] sns[$]);
    foreach (sns[i]) begin
      send_serial(n, message_frame(vl, port, 16, sns[i]));
    end
  endtask

  task automatic test_errors();
    rm_frame frame;
    rm_frame bad;
    byte_queue_t payload;
    corruption_t kinds[$];
    bit [15:0] ahead_cases[$];

    phase = "errors setup";
    ahead_cases = '{{8'd10, 8'd137}, {8'd10, 8'd138}, {8'd200, 8'd72}, {8'd200, 8'd73}, {8'd0, 8'd127},
                    {8'd0, 8'd128}, {8'd255, 8'd0}, {8'd1, 8'd0}, {8'd5, 8'd4}, {8'd254, 8'd126}};
    clear_link_table();
    configure_link(16'h0011, 2);
    configure_link(16'h0012, 1);
    configure_link(16'h0064, 4);
    configure_port('h011, 1'b0, 8'h11, 0, 24);
    configure_port('h012, 1'b0, 8'h12, 72, 2);
    configure_port('h064, 1'b0, 8'h64, 78, 2);
    reg_write(16'h0800 + 2 * 'h033, 32'd3);
    reg_write(16'h0800 + 2 * 'h033 + 1, 32'd0);

    phase = "twin from the other network";
    frame = message_frame(16'h0011, 'h011, 100, 8'd1);
    send_serial(0, frame);
    check_odd(FRAME_GOOD_A);
    check_odd(DECIDED);
    check_odd(ACCEPTED);
    send_serial(1, frame);
    check_odd(FRAME_GOOD_B);
    check_odd(TWIN);
    drain();
    check_odd(PUBLISHED);
    read_port('h011);
    check_odd(HOST_READS);

    phase = "fcs errors between good frames";
    frame = message_frame(16'h0011, 'h011, 61, 8'd2);
    send(0, copy_frame(frame, 1'b1, 0));
    send(0, copy_frame(frame, 1'b0, 0));
    wait_rx_idle();
    repeat (100) @(posedge core_clk);
    send(1, copy_frame(message_frame(16'h0011, 'h011, 30, 8'd9), 1'b1, 0));
    send(1, copy_frame(frame, 1'b1, 0));
    send(1, copy_frame(frame, 1'b0, 0));
    wait_rx_idle();
    drain();
    read_port('h011);
    // a third on B, so that both counts are read at odd totals
    send_serial(1, copy_frame(frame, 1'b1, 0));
    check_odd(FCS_ERROR_A);
    check_odd(FCS_ERROR_B);

    phase = "oversize frames";
    bad = make_long_frame(16'h0011, 1515);
    send(0, bad);
    frame = message_frame(16'h0011, 'h011, 200, 8'd3);
    send(0, frame);
    bad = make_long_frame(16'h0011, 2100);
    send(1, bad);
    wait_rx_idle();
    repeat (100) @(posedge core_clk);
    check_odd(OVERSIZE_A);
    check_odd(OVERSIZE_B);
    send_serial(1, frame);
    send_serial(0, message_frame(16'h0011, 'h011, 1471, 8'd4));
    send_serial(0, make_long_frame(16'h0011, 4000));
    send_serial(0, message_frame(16'h0011, 'h011, 77, 8'd5));
    drain(1200);
    read_port('h011);

    phase = "header errors";
    kinds = '{CORRUPT_DESTINATION, CORRUPT_ETHERTYPE, CORRUPT_VERSION, CORRUPT_PROTOCOL,
              CORRUPT_CHECKSUM, CORRUPT_LENGTH_LONG, CORRUPT_LENGTH_SHORT};
    foreach (kinds[i]) begin
      payload = udp_datagram('h011, make_message(9000 + i, 20 + i));
      send_serial(i % 2, make_frame(16'h0011, 8'd6, 16'h4000 + i, 32'h0a000011, 13'd0, 1'b0, payload,
                                    kinds[i]));
      if (i < 2) begin
        check_odd(HEADER_ERROR_A + i);
      end
    end
    payload = {8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07};
    send_serial(0, make_frame(16'h0011, 8'd6, 16'h4100, 32'h0a000011, 13'd0, 1'b0, payload));
    payload = {};
    send_serial(1, make_frame(16'h0011, 8'd6, 16'h4101, 32'h0a000011, 13'd0, 1'b1, payload));
    frame = message_frame(16'h0011, 'h011, 40, 8'd6);
    bad = new();
    for (int i = 0; i < 30; i++) begin
      bad.data.push_back(frame.data[i]);
    end
    send_serial(0, bad);
    payload = udp_datagram('h033, make_message(0, 0));
    send_serial(0, make_frame(16'h0011, 8'd6, 16'h4102, 32'h0a000011, 13'd0, 1'b0, payload));
    // a valid one-byte fragment, but B's last number was 3, so it fails the integrity check
    payload = {8'h5a};
    send_serial(1, make_frame(16'h0011, 8'd7, 16'h4103, 32'h0a000011, 13'd0, 1'b1, payload));
    check_odd(INTEGRITY_ERROR_B);
    send_serial(0, message_frame(16'h0011, 'h011, 33, 8'd8));
    drain();
    read_port('h011);
    check_link(16'h0011);

    phase = "integrity window";
    send_sequence(0, 16'h0012, 'h012, '{8'd250, 8'd252, 8'd254, 8'd255, 8'd2, 8'd0, 8'd2, 8'd9});
    check_odd(INTEGRITY_ERROR_A);
    send_sequence(0, 16'h0012, 'h012, '{8'd10});
    send_sequence(1, 16'h0012, 'h012, '{8'd10, 8'd8, 8'd9, 8'd11});
    send_sequence(0, 16'h0012, 'h012, '{8'd11});
    check_link(16'h0012);

    phase = "sender reset";
    send_sequence(1, 16'h0012, 'h012, '{8'd0});
    send_sequence(0, 16'h0012, 'h012, '{8'd0});
    drain();
    read_port('h012);
    check_link(16'h0012);

    phase = "skew-max";
    advance_time(32);
    send_sequence(1, 16'h0012, 'h012, '{8'd0});
    check_link(16'h0012);
    set_time(time_us + 1);
    model.slack[CONTEXT_EXPIRED]++;
    send_sequence(0, 16'h0012, 'h012, '{8'd0});
    drain();
    read_port('h012);
    advance_time(40);

    // the sweep race above left context_expired open by one, and later sweeps are compared exactly
    resolve_counter(CONTEXT_EXPIRED);
    check_link(16'h0011);
    check_link(16'h0012);
    check_link(16'h0064);
    send_sequence(1, 16'h0012, 'h012, '{8'd1});

    // protocol model counterexample: a late copy of a restart must not be taken again
    phase = "late reset copy";
    advance_time(40, CONTEXT_EXPIRED);
    send_sequence(1, 16'h0012, 'h012, '{8'd0, 8'd1});
    send_sequence(0, 16'h0012, 'h012, '{8'd0, 8'd1});
    drain();
    read_port('h012);
    check_link(16'h0012);

    phase = "ahead boundaries";
    configure_port('h013, 1'b0, 8'h13, 84, 2);
    foreach (ahead_cases[i]) begin
      configure_link(16'h0013, 255);
      send_serial(0, message_frame(16'h0013, 'h013, 12, ahead_cases[i][15:8]));
      send_serial(1, message_frame(16'h0013, 'h013, 12, ahead_cases[i][7:0]));
      check_link(16'h0013);
    end
    drain();
    read_port('h013);

    // the counter is read after each miss, so that an odd count is compared too
    phase = "vl miss";
    send_serial(0, message_frame(16'h0411, 'h011, 20, 8'd1));
    check_odd(VL_MISS);
    send_serial(1, message_frame(16'h0033, 'h033, 20, 8'd1));
    reg_check(16'h0c00 + VL_MISS);

    phase = "vl aliasing";
    send_sequence(0, 16'h0064, 'h064, '{8'd1});
    send_serial(0, message_frame(16'h0464, 'h064, 20, 8'd50));
    send_sequence(0, 16'h0064, 'h064, '{8'd2});
    send_serial(1, message_frame(16'h0464, 'h064, 20, 8'd1));
    send_sequence(1, 16'h0064, 'h064, '{8'd2});
    drain();
    read_port('h064);
    check_link(16'h0064);
    check_link(16'h0011);
    check_link(16'h0012);
    reg_check({5'd0, 10'h033, 1'b1});
  endtask

  // reassembly

  task automatic send_fragments(int n, bit [15:0] vl, bit [15:0] ip_id, rm_fragment pieces[$],
                                int order[$], int pause = 100);
    foreach (order[i]) begin
      send_serial(n < 0 ? i % 2 : n,
                  make_frame(vl, next_sn(vl), ip_id, 32'h0a00_0000 | vl, pieces[order[i]].offset,
                             pieces[order[i]].more, pieces[order[i]].data), pause);
    end
  endtask

  function automatic void datagram_pieces(int port, int length, int piece, ref rm_fragment pieces[$]);
    serial_counter++;
    split_datagram(udp_datagram(port, make_message(serial_counter, length)), piece, pieces);
  endfunction

  task automatic open_datagrams(bit [15:0] vl, int count, int first_id, ref rm_frame frames[$]);
    byte_queue_t payload;
    frames = {};
    for (int i = 0; i < count; i++) begin
      payload = {8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08};
      frames.push_back(make_frame(vl, next_sn(vl), 16'(first_id + i), 32'h0a00_0000 | vl, 13'd0, 1'b1,
                                  payload));
      send(0, frames[i]);
    end
    wait_rx_idle();
    drain(300);
  endtask

  // The context count is a parameter of the block, so it is taken from the first fragment that finds
  // no free context, and the frames are then replayed into a model of that size.
  task automatic find_contexts(bit [15:0] vl, int count, int first_id);
    rm_model earlier;
    rm_frame frames[$];
    bit [31:0] value;
    int found;
    earlier = model.copy();
    open_datagrams(vl, count, first_id, frames);
    reg_read(16'h0c00 + CONTEXT_FULL, value);
    found = count - int'(value - earlier.counter[CONTEXT_FULL]);
    $display("reassembly contexts: %0d found", found);
    if (found < 32 || found > 128) begin
      fail($sformatf("%0d reassembly contexts found, outside 32 to 128", found));
    end
    earlier.contexts = found;
    foreach (frames[i]) begin
      void'(earlier.frame(0, frames[i].data, 1'b0, time_us, core_cycle));
    end
    model = earlier;
  endtask

  task automatic test_fragments();
    rm_fragment pieces[$];
    rm_fragment other[$];
    rm_fragment open_pieces[6][$];
    rm_fragment many_pieces[128][$];
    rm_frame frames[$];

    phase = "fragments setup";
    configure_link(16'h0021, 255);
    configure_link(16'h0022, 255);
    configure_link(16'h0023, 255);
    configure_link(16'h0024, 255);
    configure_port('h021, 1'b0, 8'h21, 0, 24);
    configure_port('h022, 1'b1, 8'h22, 72, 32);
    configure_port('h023, 1'b0, 8'h23, 104, 24);

    phase = "fragments in order";
    datagram_pieces('h021, 300, 104, pieces);
    send_fragments(0, 16'h0021, 16'h0100, pieces, '{0, 1, 2});
    drain();
    read_port('h021);

    phase = "fragments out of order";
    datagram_pieces('h021, 500, 136, pieces);
    send_fragments(-1, 16'h0021, 16'h0101, pieces, '{3, 2, 1, 0});
    drain();
    read_port('h021);

    phase = "fragments with twins";
    datagram_pieces('h021, 230, 80, pieces);
    foreach (pieces[i]) begin
      rm_frame frame;
      frame = make_frame(16'h0021, next_sn(16'h0021), 16'h0102, 32'h0a000021, pieces[i].offset,
                         pieces[i].more, pieces[i].data);
      send_serial(i % 2, frame);
      send_serial(1 - i % 2, frame);
    end
    drain();
    read_port('h021);

    phase = "interleaved datagrams on both networks";
    datagram_pieces('h022, 700, 96, pieces);
    datagram_pieces('h023, 900, 120, other);
    for (int i = 0; i < 8; i++) begin
      if (i < pieces.size()) begin
        send(0, make_frame(16'h0022, next_sn(16'h0022), 16'h0200, 32'h0a000022, pieces[i].offset,
                           pieces[i].more, pieces[i].data));
      end
      if (i < other.size()) begin
        send(1, make_frame(16'h0023, next_sn(16'h0023), 16'h0201, 32'h0a000023, other[7 - i].offset,
                           other[7 - i].more, other[7 - i].data));
      end
    end
    wait_rx_idle();
    datagram_pieces('h022, 150, 48, pieces);
    datagram_pieces('h022, 170, 64, other);
    for (int i = 0; i < 4; i++) begin
      send_serial(0, make_frame(16'h0022, next_sn(16'h0022), 16'h0202, 32'h0a000022, pieces[i].offset,
                                pieces[i].more, pieces[i].data), 20);
      if (i < other.size()) begin
        send_serial(0, make_frame(16'h0022, next_sn(16'h0022), 16'h0203, 32'h0a000022, other[i].offset,
                                  other[i].more, other[i].data), 20);
      end
    end
    drain(1200);
    read_port('h022);
    read_port('h022);
    read_port('h022);
    read_port('h022);
    read_port('h023);

    // every datagram holds its own extent while all six are open
    phase = "six datagrams open at once";
    for (int d = 0; d < 6; d++) begin
      datagram_pieces('h022, 120 + 16 * d, 48, pieces);
      open_pieces[d] = pieces;
    end
    for (int i = 0; i < 5; i++) begin
      for (int d = 0; d < 6; d++) begin
        if (i < open_pieces[d].size()) begin
          send_serial(d % 2, make_frame(16'h0022, next_sn(16'h0022), 16'h0210 + 16'(d), 32'h0a000022,
                                        open_pieces[d][i].offset, open_pieces[d][i].more,
                                        open_pieces[d][i].data), 20);
        end
      end
    end
    drain(1200);
    for (int d = 0; d < 6; d++) begin
      read_port('h022);
    end

    // 128 datagrams open at once, one per context, each in its own extent
    phase = "every context completes";
    reg_write(16'h0c40, 32'd2);
    configure_port('h024, 1'b1, 8'h24, 176, 64);
    for (int d = 0; d < 128; d++) begin
      datagram_pieces('h024, 16, 16, pieces);
      many_pieces[d] = pieces;
    end
    for (int i = 0; i < 2; i++) begin
      for (int d = 0; d < 128; d++) begin
        send_serial(d % 2, make_frame(16'h0024, next_sn(16'h0024), 16'h0600 + 16'(d), 32'h0a000024,
                                      many_pieces[d][i].offset, many_pieces[d][i].more,
                                      many_pieces[d][i].data), 4);
      end
    end
    drain(1200);
    for (int d = 0; d < 128; d++) begin
      read_port('h024);
    end
    reg_write(16'h0c40, 32'd4);

    phase = "fragment beyond the extent";
    datagram_pieces('h021, 1100, 600, pieces);
    send_fragments(0, 16'h0021, 16'h0300, pieces, '{0, 1});
    datagram_pieces('h021, 1017, 512, pieces);
    send_fragments(1, 16'h0021, 16'h0302, pieces, '{0, 1});
    check_odd(FRAGMENT_TOO_LONG);
    datagram_pieces('h021, 1016, 512, pieces);
    send_fragments(0, 16'h0021, 16'h0301, pieces, '{1, 0});
    drain();
    read_port('h021);

    // With a limit of 100 us a context opened on a tick boundary needs three ticks (64 x 3 - 63 >= 100),
    // so it is still open 191 us later and is freed at 192 us.
    phase = "age-out";
    advance_time(64 - time_us[5:0]);
    reg_write(16'h0c41, 32'd100);
    datagram_pieces('h021, 200, 104, pieces);
    datagram_pieces('h021, 180, 96, other);
    send_fragments(0, 16'h0021, 16'h0400, pieces, '{0});
    send_fragments(1, 16'h0021, 16'h0401, other, '{1});
    advance_time(100);
    send_fragments(0, 16'h0021, 16'h0401, other, '{0});
    drain();
    read_port('h021);
    advance_time(91);
    advance_time(1, AGE_OUT);
    send_fragments(0, 16'h0021, 16'h0400, pieces, '{1});
    drain();
    read_port('h021);
    advance_time(192);

    phase = "age-out of a datagram opened by its last fragment";
    datagram_pieces('h021, 150, 80, pieces);
    send_fragments(1, 16'h0021, 16'h0402, pieces, '{1});
    advance_time(192);
    send_fragments(0, 16'h0021, 16'h0402, pieces, '{0});
    drain();
    read_port('h021);
    advance_time(192);

    phase = "all contexts busy";
    reg_write(16'h0c41, 32'd50);
    reg_write(16'h0c40, 32'd0);
    reg_check(16'h0c40);
    find_contexts(16'h0024, 131, 16'h1000);
    check_odd(CONTEXT_FULL);
    advance_time(128);

    phase = "extents exhausted";
    reg_write(16'h0c40, 32'd5);
    open_datagrams(16'h0024, 17, 16'h2000, frames);
    check_odd(BLOCKS_FULL);
    reg_check(16'h0c00 + CONTEXT_FULL);
    advance_time(128);
    reg_write(16'h0c40, 32'd4);
    reg_write(16'h0c41, 32'd10000);

    phase = "fragments after the limits";
    datagram_pieces('h021, 420, 200, pieces);
    send_fragments(1, 16'h0021, 16'h0500, pieces, '{2, 0, 1});
    drain();
    read_port('h021);
    reg_check(16'h0c40);
    reg_check(16'h0c41);

    fragment_drain_rate();
  endtask

  // Every frame is a fragment on both networks, each network on its own link and port, and each
  // stream stays valid from one frame to the next. Once both ports push back, a beat is taken only
  // where the core side has freed a word, so the beats taken count the frame-FIFO words drained.
  task automatic fragment_drain_rate();
    bit [15:0] vls[2];
    int ports[2];
    longint beats_start[2];
    longint window_start;
    real rate[2];
    int window_cycles;
    int busy_reads;

    phase = "fragment drain rate";
    vls = '{16'h0021, 16'h0023};
    ports = '{'h021, 'h023};
    window_cycles = 16000;
    busy_reads = 0;
    reg_write(16'h0c40, 32'd5);
    fragment_stop = 1'b0;
    rx_pushback[0] = 1'b0;
    rx_pushback[1] = 1'b0;
    fork
      for (int n = 0; n < 2; n++) begin
        fork
          automatic int network = n;
          automatic int count = 0;
          begin
            rm_fragment pieces[$];
            while (!fragment_stop) begin
              if (rx_queue[network].size() < 2) begin
                serial_counter++;
                split_datagram(udp_datagram(ports[network], make_message(serial_counter,
                                                                         1100 + $urandom_range(0, 420))),
                               1024, pieces);
                foreach (pieces[i]) begin
                  send(network, make_frame(vls[network], next_sn(vls[network]), 16'(16'h0c00 + count),
                                           32'h0a00_0000 | vls[network], pieces[i].offset, pieces[i].more,
                                           pieces[i].data));
                end
                count++;
              end
              @(posedge net_clk);
            end
          end
        join_none
      end
      // the engine runs faster for its first microseconds, while it holds nothing, so the window
      // opens 4000 cycles after both ports first push back
      begin
        while (!(rx_pushback[0] && rx_pushback[1])) begin
          @(posedge core_clk);
        end
        repeat (4000) @(posedge core_clk);
        #1;
        window_start = core_cycle;
        beats_start = rx_beats;
        repeat (window_cycles) @(posedge core_clk);
        #1;
        for (int n = 0; n < 2; n++) begin
          rate[n] = real'(rx_beats[n] - beats_start[n]) / real'(core_cycle - window_start);
        end
        fragment_stop = 1'b1;
      end

      // decider_busy is a multiple of 4 whenever no slot runs, so it is also read here while slots
      // run. It can never pass four times the frames stored.
      begin
        bit [31:0] busy;
        bit [31:0] busy_last;
        busy_last = 0;
        while (!fragment_stop) begin
          reg_read(16'h0c00 + DECIDER_BUSY, busy);
          busy_reads++;
          if (busy < busy_last || longint'(busy) > 4 * longint'(model.counter[DECIDED])) begin
            fail($sformatf("decider_busy read %0d during traffic, after %0d and with %0d frames stored",
                           busy, busy_last, model.counter[DECIDED]));
          end else begin
            busy_last = busy;
          end
        end
      end
    join
    wait fork;

    drain(3000);
    read_port('h021);
    read_port('h023);
    reg_write(16'h0c40, 32'd4);
    $display("fragment drain: A %0.3f, B %0.3f words a core cycle over %0d cycles, %0d busy reads", rate[0],
             rate[1], window_cycles, busy_reads);
    $display("FIGURE fragment_words_per_cycle %0.3f", rate[0] < rate[1] ? rate[0] : rate[1]);
  endtask

  // ports configured again under a message or a read

  localparam int REWRITE_PORT = 'h151;
  localparam bit [15:0] REWRITE_VL = 16'h0151;
  localparam bit [15:0] LATER_VL = 16'h0251;
  localparam int REUSE_PORT = 'h152;
  localparam bit [15:0] REUSE_VL = 16'h0152;
  localparam int REWRITE_LENGTH = 1000;
  localparam int KIND_SAMPLING = 0;
  localparam int KIND_QUEUE_MOVED = 1;
  localparam int KIND_QUEUE_IN_PLACE = 2;
  localparam int STREAM_DATAGRAM = 2;

  typedef struct {
    int stream;
    int kind;
    bit queuing;
    bit [31:0] old_state;
    bit [31:0] old_configuration;
    bit [31:0] new_configuration;
    int settle;
    int later_cycles;
  } rewrite_plan_t;

  // core cycles from the disable's request to the configuration's, in the last trial
  int rewrite_write_span;

  // trial still to be finished
  rm_model rewrite_candidates[3];
  int rewrite_cycles;
  bit rewrite_reuse;

  task automatic wait_network_idle(int n);
    while (rx_queue[n].size() != 0 || rx_busy[n]) begin
      @(posedge net_clk);
    end
  endtask

  task automatic free_regions(int ports[$]);
    foreach (ports[i]) begin
      reg_write(16'h0800 + 2 * ports[i] + 1, 32'd0);
    end
  endtask

  // The frame's start is chosen so that its last beat lies 0.5 to 6 ns before a core edge whose index is
  // a multiple of four, the decision slot's length, and reg_req rises inside the core cycle that ends
  // the given number of cycles after that edge. Without the slot phase, trials of one offset gave
  // outcomes up to two cycles apart.
  function automatic bit plan_timed_frame(int beats, int cycles, realtime earliest, output realtime pickup,
                                          output realtime last_beat, output realtime request);
    longint net_edge;
    longint core_edge;
    realtime target;
    net_edge = edge_after(earliest, net_start, net_period);
    for (int tries = 0; tries < 5000; tries++) begin
      pickup = net_start + net_edge * net_period;
      last_beat = pickup + beats * net_period;
      core_edge = edge_after(last_beat, core_start, core_period);
      target = core_start + core_edge * core_period;
      if (core_edge % 4 == 0 && target - last_beat >= 0.5 && target - last_beat <= 6.0) begin
        target += cycles * core_period;
        request = host_start + edge_after(target - 8.9, host_start, host_period) * host_period;
        if (target - request >= 1.1) begin
          return 1;
        end
      end
      net_edge++;
    end
    return 0;
  endfunction

  // later message to the present configuration, then the old one written back
  task automatic rewrite_later_message(int network, bit restore, rewrite_plan_t plan);
    send(network, message_frame(LATER_VL, REWRITE_PORT, 24, next_sn(LATER_VL)));
    wait_network_idle(network);
    repeat (plan.later_cycles) @(posedge core_clk);
    model.settle_ports(core_cycle);
    read_port(REWRITE_PORT);
    if (restore) begin
      reg_write(16'h0800 + 2 * REWRITE_PORT + 1, 32'd0);
      reg_write(16'h0800 + 2 * REWRITE_PORT, plan.old_state);
      reg_write(16'h0800 + 2 * REWRITE_PORT + 1, plan.old_configuration);
    end
  endtask

  // Outcomes, in the order of the disable's moment: all three writes before the message's table access
  // (0), the disable before its publish (1, dropped) and after it (2). The counters and a queue's state
  // tell them apart.
  task automatic rewrite_finish(rewrite_plan_t plan, output int outcome);
    bit [15:0] state_address;
    bit [31:0] missed;
    bit [31:0] published;
    bit [31:0] state;
    string why;

    state_address = 16'h0800 + 2 * REWRITE_PORT;
    reg_read(16'h0c00 + PORT_MISS, missed);
    reg_read(16'h0c00 + PUBLISHED, published);
    if (plan.queuing) begin
      reg_read(state_address, state);
    end
    outcome = -1;
    for (int c = 2; c >= 0; c--) begin
      if (rewrite_candidates[c].check_counter(PORT_MISS, missed, why)
          && rewrite_candidates[c].check_counter(PUBLISHED, published, why)
          && (!plan.queuing || rewrite_candidates[c].check_register(state_address, state, why))) begin
        outcome = c;
      end
    end
    if (outcome < 0) begin
      fail($sformatf("port %03h configured again %0d cycles after the last beat: port_miss %0d, published %0d%s fit no outcome (before the access %0d and %0d, dropped %0d and %0d, published %0d and %0d)",
                     REWRITE_PORT, rewrite_cycles, missed, published,
                     plan.queuing ? $sformatf(", state %08h", state) : "",
                     rewrite_candidates[0].counter[PORT_MISS], rewrite_candidates[0].counter[PUBLISHED],
                     rewrite_candidates[1].counter[PORT_MISS], rewrite_candidates[1].counter[PUBLISHED],
                     rewrite_candidates[2].counter[PORT_MISS], rewrite_candidates[2].counter[PUBLISHED]));
      outcome = 2;
    end
    model = rewrite_candidates[outcome];
    model.settle_ports(core_cycle);
    read_port(REWRITE_PORT);
    if (plan.queuing && model.ports[REWRITE_PORT].queue.size() > 0) begin
      read_port(REWRITE_PORT);
    end
    if (rewrite_reuse) begin
      read_port(REUSE_PORT);
      reg_write(16'h0800 + 2 * REUSE_PORT + 1, 32'd0);
    end
  endtask

  // One trial: the disable lands the given number of core cycles after the message's last beat. The
  // previous trial is finished while this frame arrives. With reuse, another queue takes the port's old
  // region once the writes are acknowledged.
  task automatic rewrite_trial(rewrite_plan_t plan, int cycles, bit [31:0] new_state, bit finish_previous,
                               bit check_previous, bit reuse, real lead, output int previous_outcome);
    int network;
    int later;
    byte_queue_t datagram;
    rm_fragment pieces[$];
    rm_frame opening;
    rm_frame timed;
    realtime pickup;
    realtime last_beat;
    realtime request;
    realtime requested[3];
    bit [15:0] addresses[3];
    bit [31:0] writes[3];
    bit [31:0] unused;
    bit done;

    network = plan.stream == STREAM_DATAGRAM ? 0 : plan.stream;
    later = plan.stream == STREAM_DATAGRAM ? 0 : 1 - plan.stream;
    addresses = '{16'h0800 + 2 * REWRITE_PORT + 1, 16'h0800 + 2 * REWRITE_PORT, 16'h0800 + 2 * REWRITE_PORT + 1};
    writes = '{32'd0, new_state, plan.new_configuration};
    previous_outcome = -1;
    serial_counter++;
    datagram = udp_datagram(REWRITE_PORT, make_message(serial_counter, REWRITE_LENGTH));
    if (plan.stream == STREAM_DATAGRAM) begin
      split_datagram(datagram, 504, pieces);
      opening = make_frame(REWRITE_VL, next_sn(REWRITE_VL), 16'(serial_counter), 32'h0a00_0151,
                           pieces[0].offset, pieces[0].more, pieces[0].data);
      timed = make_frame(REWRITE_VL, next_sn(REWRITE_VL), 16'(serial_counter), 32'h0a00_0151,
                         pieces[1].offset, pieces[1].more, pieces[1].data);
    end else begin
      timed = make_frame(REWRITE_VL, next_sn(REWRITE_VL), 16'(serial_counter), 32'h0a00_0151, 13'd0, 1'b0,
                         datagram);
    end

    // the opening fragment on B is read in full before the timed one ends on A
    if (plan.stream == STREAM_DATAGRAM && lead < 1350.0) begin
      lead = 1350.0;
    end else if (lead < 50.0) begin
      lead = 50.0;
    end
    if (!plan_timed_frame((timed.data.size() + 3) / 4, cycles, $realtime + lead, pickup, last_beat, request)) begin
      fail("bench: no start found for the timed frame");
      return;
    end
    fork
      begin
        if (finish_previous) begin
          rewrite_finish(plan, previous_outcome);
        end
        if (check_previous) begin
          rewrite_later_message(later, 1'b1, plan);
        end
      end
      begin
        if (plan.stream == STREAM_DATAGRAM) begin
          send(1, opening);
          wait_network_idle(1);
        end
      end
      begin
        #(pickup - 6.0 - $realtime);
        send(network, timed);
      end
    join
    if ($realtime > last_beat - 1.0 || $realtime > request - 10.0) begin
      fail($sformatf("bench: the previous trial's checks ended at %0.3f ns, after the timed frame's last beat at %0.3f ns or its writes at %0.3f ns",
                     $realtime, last_beat, request));
      wait_network_idle(network);
      return;
    end

    rewrite_cycles = cycles;
    rewrite_reuse = reuse;
    rewrite_candidates[0] = model.copy();
    foreach (writes[i]) begin
      rewrite_candidates[0].register_write(addresses[i], writes[i]);
    end
    rewrite_candidates[1] = model.copy();
    rewrite_candidates[1].defer_publish = 1'b1;
    rewrite_candidates[2] = model.copy();
    shadow = '{rewrite_candidates[0], rewrite_candidates[1], rewrite_candidates[2]};

    if (request - 10.0 > $realtime) begin
      #(request - 10.0 - $realtime);
    end
    foreach (writes[i]) begin
      requested[i] = $realtime;
      reg_access(1'b1, addresses[i], writes[i], unused, done);
      model.register_write(addresses[i], writes[i]);
      rewrite_candidates[1].register_write(addresses[i], writes[i]);
      rewrite_candidates[2].register_write(addresses[i], writes[i]);
    end
    rewrite_write_span = int'((requested[2] - requested[0]) / core_period);
    if (reuse) begin
      reg_write(16'h0800 + 2 * REUSE_PORT, {10'd0, 11'd120, 11'd120});
      reg_write(16'h0800 + 2 * REUSE_PORT + 1, {1'b1, 1'b1, REUSE_VL[7:0], 8'd0, 8'd16, 6'd0});
      send(later, message_frame(REUSE_VL, REUSE_PORT, 16, next_sn(REUSE_VL)));
      wait_network_idle(later);
      repeat (plan.later_cycles) @(posedge core_clk);
    end
    if (last_beat + plan.settle * core_period > $realtime) begin
      #(last_beat + plan.settle * core_period - $realtime);
    end
    shadow = {};
    rewrite_candidates[1].defer_publish = 1'b0;
    rewrite_candidates[1].publish_pending();
    if (rx_last_time[network] - last_beat > 0.001 || last_beat - rx_last_time[network] > 0.001) begin
      fail($sformatf("bench: timed frame's last beat at %0.3f ns, planned at %0.3f ns", rx_last_time[network],
                     last_beat));
    end
  endtask

  // The sweep must start before the table access and end after the publish, its outcome may only move
  // forward, and the drops must span at least the cycles in which the data words are written. With
  // fine, it steps one cycle at a time from just before the table access, which lies at least the
  // writes' shortest span after the first drop.
  task automatic rewrite_sweep(int stream, int kind, int first, int last, int stride, bit fine, int settle);
    rewrite_plan_t plan;
    string names[3];
    string stream_name;
    int outcome;
    int previous;
    int counts[3];
    int dropped_first;
    int dropped_last;
    int before_last;
    int fine_first;
    int trials;
    int ring;
    int words;
    int minimum;
    int reuse_cycles;
    int reached;
    int span;
    int cycles;
    int tried;
    int step;
    real lead;
    bit [10:0] place;

    names = '{"all writes before the table access", "dropped", "published"};
    stream_name = stream == 0 ? "network A" : stream == 1 ? "network B" : "a reassembled datagram";
    phase = $sformatf("%s port configured again under a message from %s",
                      kind == KIND_SAMPLING ? "sampling" : kind == KIND_QUEUE_MOVED ? "queuing" : "emptied queuing",
                      stream_name);
    plan.stream = stream;
    plan.kind = kind;
    plan.queuing = kind != KIND_SAMPLING;
    plan.old_state = plan.queuing ? 32'd0 : 32'd3;
    plan.old_configuration = {1'b1, plan.queuing, REWRITE_VL[7:0], 8'd0, 8'd60, 6'd0};
    plan.new_configuration = kind == KIND_QUEUE_IN_PLACE ? plan.old_configuration
                             : {1'b1, plan.queuing, REWRITE_VL[7:0], 8'd120, 8'd10, 6'd0};
    plan.settle = settle;

    plan.later_cycles = 60;
    ring = kind == KIND_QUEUE_IN_PLACE ? 480 : 80;
    words = (REWRITE_LENGTH + 7) / 8;
    minimum = stream == STREAM_DATAGRAM ? words : 2 * words;
    configure_link(REWRITE_VL, 255);
    configure_link(LATER_VL, 255);
    configure_link(REUSE_VL, 255);
    reg_write(16'h0800 + 2 * REWRITE_PORT + 1, 32'd0);
    configure_port(REWRITE_PORT, plan.queuing, REWRITE_VL[7:0], 0, 60);

    previous = 0;
    counts = '{0, 0, 0};
    dropped_first = -1;
    dropped_last = -1;
    before_last = first;
    fine_first = -1;
    trials = 0;
    cycles = first;
    tried = first;
    step = stride;
    span = 1000;
    while (trials == 0 || tried <= last) begin
      if (fine && step > 1 && counts[1] > 0 && cycles + step > dropped_first + span - stride - 2) begin
        step = 1;
        fine_first = cycles + 1;
      end

      // The previous trial's checks take up to 2.5 us and must end before this frame does, and longer
      // where an early write left the message in a queue emptied in place.
      lead = 2500.0 - (stream == STREAM_DATAGRAM ? 1080.0 : 2090.0);
      if (kind == KIND_QUEUE_IN_PLACE && previous == 0) begin
        lead += 1300.0;
      end
      if (cycles <= last) begin
        place = 11'((trials * 37) % ring);
        rewrite_trial(plan, cycles, plan.queuing ? {10'd0, place, place} : 32'd3, trials > 0, trials > 0, 1'b0,
                      lead, outcome);
      end else begin
        rewrite_finish(plan, outcome);
      end

      // outcome of the trial before, at tried
      if (trials > 0) begin
        if (outcome < 0) begin
          outcome = previous;
        end
        if (trials == 1 && outcome != 0) begin
          fail($sformatf("a disable %0d cycles after the last beat is already past the table access", first));
        end
        if (outcome < previous) begin
          fail($sformatf("%s at a disable %0d cycles after the last beat, after %s at an earlier one",
                         names[outcome], tried, names[previous]));
        end else begin
          previous = outcome;
        end
        counts[outcome]++;
        reached = tried;
        if (outcome == 0) begin
          before_last = tried;
        end
        if (outcome == 1) begin
          if (counts[1] == 1) begin
            dropped_first = tried;
          end
          dropped_last = tried;
        end
      end
      trials++;
      tried = cycles;
      cycles += step;
      if (rewrite_write_span < span) begin
        span = rewrite_write_span;
      end

      // stop once a trial is known to come after the publish
      if (previous == 2 && cycles <= last) begin
        cycles = last + 1;
      end
    end
    trials--;
    if (previous != 2) begin
      fail($sformatf("a disable %0d cycles after the last beat still comes before the publish", last));
    end
    if (counts[1] == 0 || dropped_last - dropped_first + stride < minimum) begin
      fail($sformatf("the disable dropped the message across %0d cycles only, fewer than the %0d in which its data words are written",
                     counts[1] == 0 ? 0 : dropped_last - dropped_first + stride, minimum));
    end
    $display("%s: %0d trials, disable %0d to %0d cycles after the last beat in steps of %0d%s: %0d %s, %0d %s (%0d to %0d), %0d %s",
             phase, trials, first, reached, stride, fine_first < 0 ? "" : $sformatf(", of 1 from %0d", fine_first),
             counts[0], names[0], counts[1], names[1], dropped_first, dropped_last, counts[2], names[2]);

    // twenty cycles after the table access, a queue where the old message's last words would still go
    if (kind == KIND_QUEUE_MOVED && stream != STREAM_DATAGRAM) begin
      phase = $sformatf("queuing port's old region given to another port under a message from %s", stream_name);
      reuse_cycles = before_last + rewrite_write_span + 20;
      rewrite_trial(plan, reuse_cycles, {10'd0, 11'd40, 11'd40}, 1'b0, 1'b1, 1'b1, 0.0, outcome);
      rewrite_finish(plan, outcome);
      if (outcome != 1) begin
        fail($sformatf("%s at a disable %0d cycles after the last beat, expected dropped", names[outcome],
                       reuse_cycles));
      end
    end
    rewrite_later_message(stream == STREAM_DATAGRAM ? 0 : 1 - stream, 1'b0, plan);
    reg_write(16'h0800 + 2 * REWRITE_PORT + 1, 32'd0);
    check_counters();
  endtask

  // queuing read held while its port is configured again
  task automatic read_across_rewrite();
    bit [10:0] places[8];
    int latency;
    bit aborted;

    phase = "queuing read across a rewrite of its port";
    places = '{11'd0, 11'd79, 11'd13, 11'd45, 11'd26, 11'd67, 11'd38, 11'd5};
    configure_link(REWRITE_VL, 255);
    for (int t = 0; t < 8; t++) begin
      configure_port(REWRITE_PORT, 1'b1, REWRITE_VL[7:0], 0, 60);
      send_message(t % 2, REWRITE_VL, REWRITE_PORT, 100 + 185 * t);
      drain(100 + (100 + 185 * t) / 4);
      read_pause = 400;
      fork
        host_read(REWRITE_PORT, 0, latency, aborted);
        begin
          while (!read_active) begin
            @(posedge core_clk);
          end
          repeat (19) @(posedge core_clk);
          reg_write(16'h0800 + 2 * REWRITE_PORT + 1, 32'd0);
          reg_write(16'h0800 + 2 * REWRITE_PORT, {10'd0, places[t], places[t]});
          reg_write(16'h0800 + 2 * REWRITE_PORT + 1, {1'b1, 1'b1, REWRITE_VL[7:0], 8'd120, 8'd10, 6'd0});
        end
      join
      read_pause = 0;
      check_port_entry(REWRITE_PORT);
      read_port(REWRITE_PORT);
      reg_write(16'h0800 + 2 * REWRITE_PORT + 1, 32'd0);
    end
  endtask

  // ports

  task automatic test_ports();
    bit [31:0] value;
    bit [31:0] published;
    bit [31:0] busy;
    bit held;
    int latency;
    bit aborted;

    phase = "ports setup";
    for (int v = 1; v <= 7; v++) begin
      configure_link(16'h0100 + v, 255);
    end
    configure_link(16'h0207, 255);
    configure_port('h101, 1'b0, 8'h01, 0, 24);
    configure_port('h102, 1'b1, 8'h02, 72, 1);
    configure_port('h103, 1'b1, 8'h03, 73, 16);
    configure_port('h104, 1'b0, 8'h04, 89, 1);
    reg_write(16'h0800 + 2 * 'h105, 32'd3);
    reg_write(16'h0800 + 2 * 'h105 + 1, 32'd0);
    configure_port('h106, 1'b0, 8'h77, 92, 1);
    configure_port('h107, 1'b0, 8'h07, 95, 24);
    reg_write(16'h0800 + 2 * 'h108, 32'd0);
    reg_write(16'h0800 + 2 * 'h108 + 1, {2'b01, 30'd0});

    phase = "empty ports";
    read_port('h101);
    read_port('h103);
    read_port('h105);
    read_port('h108);

    phase = "sampling overwrite and freshness";
    send_message(0, 16'h0101, 'h101, 100);
    drain();
    read_port('h101);
    read_port('h101);
    check_port_entry('h101);
    set_time(time_us + 77);
    send_message(1, 16'h0101, 'h101, 203);
    drain();
    read_port('h101, 40);
    check_port_entry('h101);

    phase = "last word keep";
    for (int length = 49; length <= 57; length++) begin
      send_message(length % 2, 16'h0104, 'h104, length);
      drain(200);
      read_port('h104);
    end
    check_odd(MESSAGE_TOO_LONG);
    for (int length = 1; length <= 9; length++) begin
      send_message(0, 16'h0104, 'h104, length);
      drain(200);
      read_port('h104, 30);
    end

    phase = "queuing append and pop";
    send_message(0, 16'h0103, 'h103, 20);
    send_message(1, 16'h0103, 'h103, 33);
    send_message(0, 16'h0103, 'h103, 64);
    drain();
    check_port_entry('h103);
    read_port('h103);
    read_port('h103, 50);
    read_port('h103);
    read_port('h103);
    check_port_entry('h103);
    for (int i = 0; i < 30; i++) begin
      send_message(i % 2, 16'h0103, 'h103, 40 + i);
      if (i % 3 != 0) begin
        drain(200);
        read_port('h103);
      end
    end
    drain();
    while (model.ports['h103].queue.size() > 0) begin
      read_port('h103);
    end
    read_port('h103);
    check_port_entry('h103);

    phase = "queue overflow";
    send_message(0, 16'h0102, 'h102, 24);
    send_message(0, 16'h0102, 'h102, 16);
    send_message(0, 16'h0102, 'h102, 1);
    drain();
    check_odd(QUEUE_OVERFLOW);
    check_port_entry('h102);
    read_port('h102);
    read_port('h102);
    read_port('h102);
    send_message(1, 16'h0102, 'h102, 48);
    send_message(1, 16'h0102, 'h102, 1);
    drain();
    read_port('h102);
    read_port('h102);
    check_port_entry('h102);
    send_message(0, 16'h0102, 'h102, 56);
    send_message(0, 16'h0102, 'h102, 24);
    send_message(0, 16'h0102, 'h102, 32);
    send_message(0, 16'h0102, 'h102, 17);
    drain();
    reg_check(16'h0c00 + QUEUE_OVERFLOW);
    read_port('h102);
    read_port('h102);
    read_port('h102);
    check_port_entry('h102);

    phase = "port miss and message too long";
    send_message(0, 16'h0105, 'h105, 30);
    drain(200);
    check_odd(PORT_MISS);
    send_message(0, 16'h0106, 'h106, 30);
    send_message(0, 16'h0101, 'h105, 30);
    drain();
    read_port('h105);
    read_port('h106);
    read_port('h101);

    phase = "reads during a sampling overwrite";
    for (int k = 0; k < 28; k++) begin
      send(k % 2, message_frame(16'h0101, 'h101, 900 + 13 * k, next_sn(16'h0101)));
      wait_rx_idle();
      repeat (k * 17) @(posedge core_clk);
      read_port('h101, k % 4 == 0 ? 0 : 35);
    end
    for (int k = 0; k < 8; k++) begin
      send(0, message_frame(16'h0101, 'h101, 1200 - 40 * k, next_sn(16'h0101)));
      while (!rx_busy[0]) begin
        @(posedge core_clk);
      end
      repeat (k * 40) @(posedge core_clk);
      read_port('h101, 60);
      wait_rx_idle();
    end
    drain();
    read_port('h101);

    phase = "three messages during a stalled read";
    held = 0;
    read_hold = 1'b1;
    fork
      begin
        host_read('h101, 0, latency, aborted);
        held = 1;
      end
      begin
        while (!read_active) begin
          @(posedge core_clk);
        end
        repeat (30) @(posedge core_clk);
        send_message(0, 16'h0101, 'h101, 400);
        drain(1000);
        send_message(1, 16'h0101, 'h101, 500);
        drain(1000);
        read_hold = 1'b0;
      end
    join
    read_port('h101);
    check_port_entry('h101);

    phase = "queuing read racing an append";
    for (int k = 0; k < 20; k++) begin
      send(k % 2, message_frame(16'h0103, 'h103, 60 + 8 * k, next_sn(16'h0103)));
      wait_rx_idle();
      repeat (k * 9) @(posedge core_clk);
      read_port('h103, 25);
    end
    drain();
    while (model.ports['h103].queue.size() > 0) begin
      read_port('h103);
    end
    check_port_entry('h103);

    // B's short message starts while A's long one is still being written to the same port, so it is
    // dropped and counted in port_busy, and A's is stored
    begin
      rm_frame dropped;
      phase = "message to a port being written";
      send(0, message_frame(16'h0107, 'h107, 1400, next_sn(16'h0107)));
      wait_last_beat(0);
      dropped = message_frame(16'h0207, 'h107, 20, next_sn(16'h0207));
      dropped.payload_lost = 1'b1;
      send(1, dropped);
      model.counter[PORT_BUSY]++;
      drain();
      check_odd(PORT_BUSY);
      read_port('h107);
    end

    phase = "two messages to one port at once";
    for (int k = 0; k < 3; k++) begin
      send(0, message_frame(16'h0107, 'h107, 1000 + k, next_sn(16'h0107)));
      send(1, message_frame(16'h0207, 'h107, 1100 + k, next_sn(16'h0207)));
      drain(1500);
      reg_read(16'h0c00 + PUBLISHED, published);
      reg_read(16'h0c00 + PORT_BUSY, busy);
      if (published == model.counter[PUBLISHED] - 1 && busy == model.counter[PORT_BUSY] + 1) begin
        model.counter[PUBLISHED]--;
        model.counter[PORT_BUSY]++;
        model.unsettle_port('h107);
      end
      check_counters();
      read_port('h107);
    end
    send_message(0, 16'h0107, 'h107, 64);
    drain();
    read_port('h107);

    // Three datagrams completed at once fill the copy-out queue for about a microsecond, so that a
    // fragment on B waits to finish and the frames behind it collect in B's staging. The message
    // dropped at its port is then followed at once by the next one, which must still be stored.
    begin
      rm_fragment long_pieces[$];
      rm_fragment short_pieces[4][$];
      rm_fragment pieces[$];
      phase = "message right behind a dropped one";
      configure_link(16'h0104, 255);
      configure_link(16'h0105, 255);
      configure_link(16'h0109, 255);
      configure_port('h109, 1'b0, 8'h09, 167, 16);
      datagram_pieces('h109, 1000, 1000, long_pieces);
      for (int d = 0; d < 4; d++) begin
        datagram_pieces('h109, 16, 16, pieces);
        short_pieces[d] = pieces;
      end
      send_fragments(0, 16'h0109, 16'h0a00, long_pieces, '{0});
      send_fragments(0, 16'h0109, 16'h0a01, short_pieces[0], '{0});
      send_fragments(0, 16'h0109, 16'h0a02, short_pieces[1], '{0});

      send(0, make_frame(16'h0109, next_sn(16'h0109), 16'h0a00, 32'h0a000109, long_pieces[1].offset,
                         long_pieces[1].more, long_pieces[1].data));
      for (int d = 0; d < 2; d++) begin
        send(0, make_frame(16'h0109, next_sn(16'h0109), 16'(16'h0a01 + d), 32'h0a000109,
                           short_pieces[d][1].offset, short_pieces[d][1].more, short_pieces[d][1].data));
      end
      wait_rx_idle();
      for (int d = 2; d < 4; d++) begin
        send(1, make_frame(16'h0109, next_sn(16'h0109), 16'(16'h0a01 + d), 32'h0a000109,
                           short_pieces[d][0].offset, short_pieces[d][0].more, short_pieces[d][0].data));
      end
      send(1, message_frame(16'h0105, 'h105, 5, next_sn(16'h0105)));
      send(1, message_frame(16'h0104, 'h104, 6, next_sn(16'h0104)));
      drain(1500);
      check_odd(REASSEMBLED);
      read_port('h104);
      read_port('h109);
      for (int d = 2; d < 4; d++) begin
        pieces = short_pieces[d];
        send_fragments(1, 16'h0109, 16'(16'h0a01 + d), pieces, '{1});
      end
      drain();
      read_port('h109);
      check_counters();
    end

    if (!skip_release_1_4) begin
      free_regions('{'h101, 'h102, 'h103, 'h104, 'h106, 'h107, 'h109});
      rewrite_sweep(0, KIND_SAMPLING, -40, 300, 29, 1'b0, 280);
      rewrite_sweep(1, KIND_SAMPLING, -40, 300, 29, 1'b0, 280);
      rewrite_sweep(STREAM_DATAGRAM, KIND_SAMPLING, 90, 300, 7, 1'b1, 290);
      read_across_rewrite();
    end
  endtask

  // registers and the races of table writes against frames

  task automatic race_link_once(real delay, bit upper, ref int orders[2]);
    bit [15:0] vl;
    bit [15:0] address;
    bit [7:0] sn;
    bit [31:0] value;
    bit [31:0] unused;
    bit done;
    bit [31:0] read_low;
    bit [31:0] read_high;
    bit [31:0] read_counter[3];
    int indexes[3];
    rm_model candidates[2];
    rm_frame frame;
    string why;
    int chosen;

    vl = 16'h0031;
    configure_link(vl, 255);
    sn = next_sn(vl);
    frame = message_frame(vl, 'h031, 24, sn);
    address = {5'd0, vl[9:0], upper};
    if (upper) begin
      value = {1'b1, 6'd0, 8'd255, 1'b1, sn + 8'd10, 1'b1, 7'h3f};
    end else begin
      value = {1'b0, 1'b1, sn, 6'h2a, time_us[15:0] - 16'd5};
    end

    candidates[0] = model.copy();
    candidates[0].register_write(address, value);
    candidates[1] = model.copy();
    shadow = '{candidates[0], candidates[1]};
    fork
      begin
        send(0, frame);
        wait_rx_idle();
      end
      begin
        #(delay);
        reg_access(1'b1, address, value, unused, done);
      end
    join
    candidates[1].register_write(address, value);
    drain(300);
    shadow = {};

    reg_read(address & 16'hfffe, read_low);
    reg_read(address | 16'h0001, read_high);
    indexes = '{ACCEPTED, TWIN, INTEGRITY_ERROR_A};
    for (int i = 0; i < 3; i++) begin
      reg_read(16'h0c00 + indexes[i], read_counter[i]);
    end
    chosen = -1;
    for (int c = 1; c >= 0; c--) begin
      bit ok;
      ok = candidates[c].check_register(address & 16'hfffe, read_low, why)
           && candidates[c].check_register(address | 16'h0001, read_high, why);
      for (int i = 0; i < 3; i++) begin
        ok = ok && candidates[c].check_counter(indexes[i], read_counter[i], why);
      end
      if (ok) begin
        chosen = c;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("link write %04h = %08h at %0.1f ns against a frame: entry %08h_%08h, accepted %0d, twin %0d, integrity %0d fit neither order",
                     address, value, delay, read_high, read_low, read_counter[0], read_counter[1], read_counter[2]));
      chosen = 1;
    end
    orders[chosen]++;
    model = candidates[chosen];
    read_port('h031);
  endtask

  // A configuration write between the message's table access and its publish drops the message, a third
  // outcome. The queue case writes the state half, which drops nothing.
  task automatic race_port_once(real delay, bit queuing, int iteration, ref int orders[3]);
    bit [15:0] vl;
    int port;
    bit [15:0] address;
    bit [31:0] value;
    bit [31:0] unused;
    bit [31:0] read_value;
    bit [31:0] missed;
    bit [31:0] published;
    bit done;
    rm_model candidates[3];
    string why;
    int chosen;

    vl = queuing ? 16'h0033 : 16'h0032;
    port = vl;
    if (queuing) begin
      address = 16'h0800 + 2 * port;
      value = {10'd0, model.ports[port].tail, model.ports[port].tail};
    end else begin
      address = 16'h0800 + 2 * port + 1;
      value = {1'b1, 1'b0, 8'h32, 8'd6, 8'd24, 6'(iteration)};
    end
    candidates[0] = model.copy();
    candidates[0].register_write(address, value);
    candidates[1] = model.copy();
    candidates[2] = model.copy();
    candidates[2].defer_publish = 1'b1;
    shadow = '{candidates[0], candidates[1], candidates[2]};
    fork
      begin
        send(0, message_frame(vl, port, 32, next_sn(vl)));
        wait_rx_idle();
      end
      begin
        #(delay);
        reg_access(1'b1, address, value, unused, done);
      end
    join
    candidates[1].register_write(address, value);
    candidates[2].register_write(address, value);
    candidates[2].defer_publish = 1'b0;
    candidates[2].publish_pending();
    drain(300);
    shadow = {};

    reg_read(address, read_value);
    reg_read(16'h0c00 + PORT_MISS, missed);
    reg_read(16'h0c00 + PUBLISHED, published);
    chosen = -1;
    for (int c = 2; c >= 0; c--) begin
      if (candidates[c].check_register(address, read_value, why)
          && candidates[c].check_counter(PORT_MISS, missed, why)
          && candidates[c].check_counter(PUBLISHED, published, why)) begin
        chosen = c;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("port table write %04h = %08h at %0.1f ns against a publish: read %08h, port_miss %0d, published %0d fit no order",
                     address, value, delay, read_value, missed, published));
      chosen = 1;
    end
    orders[chosen]++;
    model = candidates[chosen];
    check_port_entry(port);
    read_port(port);
  endtask

  // One read of decider_busy, launched on the given host edge after a lone frame is queued, as an
  // offset from four times the frames decided before. Each host cycle of lead moves the core clock's
  // phase at the start by 2.14 ns.
  task automatic busy_read_against_frame(int host_edge, int lead, output int offset);
    bit [31:0] value;
    longint low;
    low = 4 * longint'(model.counter[DECIDED]);
    repeat (1 + lead) @(posedge host_clk);
    fork
      send(0, message_frame(16'h0031, 'h031, 12, next_sn(16'h0031)));
      begin
        repeat (host_edge - 1) @(posedge host_clk);
        reg_read(16'h0c00 + DECIDER_BUSY, value);
      end
    join
    drain(60);
    offset = $isunknown(value) ? -1 : int'(longint'(value) - low);
    if (offset < 0 || offset > 4) begin
      fail($sformatf("decider_busy read %0d on host edge %0d after a lone frame, expected %0d to %0d",
                     value, host_edge, low, low + 4));
    end
  endtask

  // decider_busy counts the core cycles in which a slot holds a frame, so across the slot of a lone
  // frame it must step through every value from 4 d to 4 d + 4, d being the frames decided before.
  // The first host edge whose read sees the slot begun is found, and reads on the five edges
  // around it follow until all five values are read: 4 d and 4 d + 4 outside the slot and the odd
  // ones inside it. A slot is longer than a host period, so every five reads land in it at least
  // once, and the lead of 0 to 6 host cycles spreads the core clock's phase against the host edges.
  task automatic check_busy_slot();
    bit seen[5];
    int offset;
    int found;
    int reads;
    string values;

    phase = "decider_busy across a slot";
    configure_link(16'h0031, 255);
    drain();
    if (model.slack[DECIDED] != 0) begin
      fail("decided is not known exactly before the slot reads");
    end
    reg_check(16'h0c00 + DECIDER_BUSY);

    found = 0;
    for (int host_edge = 1; host_edge <= 100 && found == 0; host_edge++) begin
      busy_read_against_frame(host_edge, 0, offset);
      if (offset > 0) begin
        found = host_edge;
      end
    end
    if (found == 0) begin
      fail("decider_busy did not count a lone frame within 100 host cycles");
      return;
    end

    seen = '{default: 1'b0};
    reads = 0;
    while (reads < 150 && !(seen[0] && seen[1] && seen[2] && seen[3] && seen[4])) begin
      busy_read_against_frame(found - 2 + reads % 5, reads % 7, offset);
      if (offset >= 0 && offset <= 4) begin
        seen[offset] = 1'b1;
      end
      reads++;
    end
    values = "";
    for (int i = 0; i < 5; i++) begin
      if (!seen[i]) begin
        values = {values, $sformatf(" 4d+%0d", i)};
      end
    end
    if (values != "") begin
      fail($sformatf("decider_busy never read at%s in %0d reads across the slot of a lone frame", values, reads));
    end else begin
      odd_read[DECIDER_BUSY] = 1'b1;
    end
    $display("decider_busy across a slot: first counted by a read on host edge %0d, %0d reads around it", found,
             reads);
    reg_check(16'h0c00 + DECIDER_BUSY);
    read_port('h031);
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [15:0] unmapped[$];
    int orders[2];
    int port_orders[3];
    int flip;

    phase = "register reset values";
    reg_check(16'h0c40);
    reg_check(16'h0c41);
    reg_check(16'h0c42);

    // the identification names the release: 4D52, then major and minor release a byte each
    phase = "identification names the release";
    reg_read(16'h0c42, value);
    if (value !== 32'h4d52_0104) begin
      fail($sformatf("identification read %08h, expected 4d520104 for release 1.4", value));
    end
    unmapped = '{16'h0c1c, 16'h0c3f, 16'h0c43, 16'h0c7f, 16'h0d00, 16'h1000, 16'h8000, 16'hffff};
    foreach (unmapped[i]) begin
      reg_check(unmapped[i]);
    end

    phase = "table loads";
    for (int i = 0; i < 24; i++) begin
      int entry;
      entry = $urandom_range(0, 1023);
      reg_write({5'd0, 10'(entry), 1'b1}, {1'b0, 31'($urandom)});
      reg_write({5'd0, 10'(entry), 1'b0}, $urandom);
      reg_check({5'd0, 10'(entry), 1'b0});
      reg_check({5'd0, 10'(entry), 1'b1});
      entry = $urandom_range(0, 511);
      reg_write(16'h0800 + 2 * entry + 1, {1'b0, 31'($urandom)});
      reg_write(16'h0800 + 2 * entry, $urandom);
      reg_check(16'h0800 + 2 * entry);
      reg_check(16'h0800 + 2 * entry + 1);
    end
    for (int e = 0; e < 1024; e += 73) begin
      reg_write({5'd0, 10'(e), 1'b0}, {1'b1, 1'b0, 30'($urandom)});
      reg_write({5'd0, 10'(e), 1'b1}, {1'b1, 31'($urandom)});
    end
    for (int e = 0; e < 1024; e += 73) begin
      reg_check({5'd0, 10'(e), 1'b0});
      reg_check({5'd0, 10'(e), 1'b1});
    end

    phase = "configuration registers";
    reg_write(16'h0c40, 32'hffff_fffe);
    reg_check(16'h0c40);
    reg_write(16'h0c41, 32'hffff_1234);
    reg_check(16'h0c41);
    reg_write(16'h0c40, 32'd4);
    reg_write(16'h0c41, 32'd10000);
    reg_check(16'h0c40);
    reg_check(16'h0c41);

    phase = "writes that change nothing";
    reg_write(16'h0c42, 32'h0);
    reg_write(16'h0c00 + ACCEPTED, 32'h1234);
    reg_write(16'h0c00 + HOST_READS, 32'hffff_ffff);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hdead_beef);
    end
    reg_check(16'h0c42);
    check_counters();
    foreach (unmapped[i]) begin
      reg_check(unmapped[i]);
    end

    phase = "race setup";
    configure_link(16'h0031, 255);
    configure_link(16'h0032, 255);
    configure_link(16'h0033, 255);
    configure_port('h031, 1'b0, 8'h31, 0, 2);
    configure_port('h032, 1'b0, 8'h32, 0 + 6, 24);
    configure_port('h033, 1'b1, 8'h33, 6 + 72, 4);
    send_message(0, 16'h0031, 'h031, 10);
    drain();
    check_counters();

    phase = "link context write against a frame, coarse";
    orders = '{0, 0};
    flip = -1;
    for (int k = 0; k < 32; k++) begin
      int before_count;
      before_count = orders[1];
      race_link_once(25.0 * k, k % 2, orders);
      if (flip < 0 && orders[1] > 0 && before_count == 0 && orders[0] > 0) begin
        flip = k;
      end
    end
    $display("link context race, coarse: %0d ordered before the frame, %0d after", orders[0], orders[1]);
    if (flip < 0) begin
      flip = 12;
    end

    phase = "link context write against a frame, fine";
    orders = '{0, 0};
    for (int k = 0; k < 36; k++) begin
      race_link_once(25.0 * flip - 45.0 + 2.7 * k, k % 2, orders);
    end
    $display("link context race, fine: %0d ordered before the frame, %0d after", orders[0], orders[1]);

    phase = "port table write against a publish";
    if (!skip_release_1_4) begin
      port_orders = '{0, 0, 0};
      for (int k = 0; k < 24; k++) begin
        race_port_once(20.0 * k + 0.7 * (k % 5), 1'b0, k, port_orders);
      end
      $display("port configuration race: write kept in all %0d, message dropped in %0d",
               port_orders[0] + port_orders[1] + port_orders[2], port_orders[2]);
    end
    port_orders = '{0, 0, 0};
    for (int k = 0; k < 24; k++) begin
      race_port_once(20.0 * k + 1.3 * (k % 7), 1'b1, k, port_orders);
    end
    $display("queue state race: %0d before, %0d after", port_orders[0], port_orders[1]);

    check_busy_slot();
  endtask

  // resets

  task automatic fresh_traffic(bit [15:0] vl, int port);
    rm_frame frame;
    frame = message_frame(vl, port, 24 + $urandom_range(0, 40), next_sn(vl));
    send_serial(0, frame);
    send_serial(1, frame);
    drain(400);
    read_port(port);
  endtask

  // the scratch links and ports may hold anything whole after a reset
  task automatic forget_scratch(bit [15:0] vls[$]);
    foreach (vls[i]) begin
      configure_link(vls[i], 255);
      model.unsettle_port(vls[i][8:0]);
    end
  endtask

  // an entry being written at a core reset is undefined, so every entry in use is written again
  task automatic rewrite_entries(bit [15:0] vls[$]);
    foreach (vls[i]) begin
      configure_link(vls[i], 255);
      configure_port(vls[i][8:0], 1'b0, vls[i][7:0], 72 * i, 24);
    end
  endtask

  task automatic reset_setup(bit [15:0] vls[$]);
    foreach (vls[i]) begin
      configure_link(vls[i], 255);
      configure_port(vls[i][8:0], 1'b0, vls[i][7:0], 72 * i, 24);
    end
  endtask

  task automatic wait_last_beat(int n);
    longint seen;
    seen = rx_last_cycle[n];
    while (rx_last_cycle[n] == seen) begin
      @(posedge net_clk);
    end
  endtask

  task automatic test_reset_net();
    bit [15:0] vls[$];
    rm_model earlier;
    real offset;

    vls = '{16'h0041, 16'h0042, 16'h0043};
    phase = "net reset setup";
    reset_setup(vls);
    fresh_traffic(16'h0043, 'h043);

    // A lone long frame is read one word a cycle once it is stored, so 1.5 us after its last beat
    // its message has passed the port checks and is half written: the reset must abort exactly it.
    // This comes first, while no earlier reset has left the count open, so that the total is 1.
    phase = "net reset cuts a message at its port";
    drain();
    earlier = model.copy();
    send(0, message_frame(16'h0041, 'h041, 1300, next_sn(16'h0041)));
    wait_last_beat(0);
    #1500.0;
    pulse_net_reset(400.0);
    rx_queue[0] = {};
    repeat (60) @(posedge core_clk);
    model.counter[ABORTED]++;
    check_odd(ABORTED);
    resync_counters(earlier, 0);
    forget_scratch(vls[0:1]);
    read_port('h041);
    fresh_traffic(16'h0043, 'h043);

    // across the descriptor crossing of a short frame
    for (int k = 0; k < 24; k++) begin
      phase = $sformatf("net reset at the frame crossing, step %0d", k);
      earlier = model.copy();
      send(0, message_frame(16'h0041, 'h041, 40, next_sn(16'h0041)));
      send(1, message_frame(16'h0042, 'h042, 44, next_sn(16'h0042)));
      wait_last_beat(0);
      #(1.0 + 1.3 * k);
      pulse_net_reset(400.0);
      rx_queue[0] = {};
      rx_queue[1] = {};
      repeat (60) @(posedge core_clk);
      resync_counters(earlier, 2);
      forget_scratch(vls[0:1]);
      read_port('h041);
      read_port('h042);
      if (k % 4 == 0) begin
        fresh_traffic(16'h0043, 'h043);
      end
    end

    // while the core reads a long frame
    for (int k = 0; k < 10; k++) begin
      phase = $sformatf("net reset in the middle of a frame, step %0d", k);
      earlier = model.copy();
      send(0, message_frame(16'h0041, 'h041, 1300, next_sn(16'h0041)));
      send(0, message_frame(16'h0041, 'h041, 1300, next_sn(16'h0041)));
      send(1, message_frame(16'h0042, 'h042, 1250, next_sn(16'h0042)));
      wait_last_beat(0);
      #(40.0 + 330.0 * k);
      pulse_net_reset(400.0 + $urandom_range(0, 200));
      rx_queue[0] = {};
      rx_queue[1] = {};
      repeat (60) @(posedge core_clk);
      resync_counters(earlier, 3);
      forget_scratch(vls[0:1]);
      read_port('h041, 20);
      read_port('h042);
      send_message(0, 16'h0041, 'h041, 90);
      drain();
      read_port('h041);
      fresh_traffic(16'h0043, 'h043);
    end

    // A fragment cut off by the reset is either lost or was reassembled before it. The reassembled
    // counter tells which, and the last fragment sent again must then complete the datagram.
    for (int k = 0; k < 8; k++) begin
      rm_fragment pieces[$];
      rm_frame last_piece;
      int n;
      phase = $sformatf("net reset while the core reads a fragment, step %0d", k);
      n = k % 2;
      serial_counter++;
      split_datagram(udp_datagram('h041 + n, make_message(serial_counter, 900)), 456, pieces);
      send_serial(n, make_frame(16'h0041 + n, next_sn(16'h0041 + n), 16'(16'h0800 + k),
                                32'h0a000041 + n, pieces[0].offset, pieces[0].more, pieces[0].data));
      earlier = model.copy();
      last_piece = make_frame(16'h0041 + n, next_sn(16'h0041 + n), 16'(16'h0800 + k), 32'h0a000041 + n,
                              pieces[1].offset, pieces[1].more, pieces[1].data);
      send(n, last_piece);
      wait_last_beat(n);
      #(20.0 + 230.0 * k);
      pulse_net_reset(400.0);
      repeat (60) @(posedge core_clk);
      resync_counters(earlier, 1);
      if (model.counter[REASSEMBLED] == earlier.counter[REASSEMBLED]) begin
        model.open = earlier.copy().open;
        model.ports['h041 + n] = earlier.ports['h041 + n].copy();
      end
      forget_scratch(vls[0:1]);
      send_serial(n, make_frame(16'h0041 + n, next_sn(16'h0041 + n), 16'(16'h0800 + k), 32'h0a000041 + n,
                                pieces[1].offset, pieces[1].more, pieces[1].data));
      drain();
      read_port('h041 + n);
      if (k % 3 == 2) begin
        check_counters();
      end
    end
    advance_time(10112);

    // A fragment on B that matched the context opened by a fragment on A keeps it when the net reset
    // cuts the one on A. Three datagrams completed just before fill the copy-out queue for about
    // 2 us, so B's fragment is still waiting to finish when A's is cut. The reset comes 0.7 us after
    // B's last beat, once B's frames have been read and while A's long one is still being read.
    // The first fragment sent again must then complete the datagram.
    begin
      rm_fragment long_pieces[$];
      rm_fragment short_pieces[2][$];
      rm_fragment pieces[$];
      rm_frame opening;
      phase = "net reset cuts the fragment that opened a datagram held by the other network";
      configure_link(16'h0042, 255);
      configure_link(16'h0043, 255);
      configure_link(16'h0044, 255);
      configure_port('h044, 1'b1, 8'h44, 216, 32);
      reg_write(16'h0c40, 32'd5);
      serial_counter++;
      split_datagram(udp_datagram('h044, make_message(serial_counter, 2000)), 1000, long_pieces);
      for (int d = 0; d < 2; d++) begin
        serial_counter++;
        split_datagram(udp_datagram('h043, make_message(serial_counter, 16)), 16, short_pieces[d]);
      end
      serial_counter++;
      split_datagram(udp_datagram('h042, make_message(serial_counter, 1432)), 1400, pieces);
      send_fragments(0, 16'h0044, 16'h0900, long_pieces, '{0, 1});
      send_fragments(0, 16'h0043, 16'h0901, short_pieces[0], '{0});
      send_fragments(0, 16'h0043, 16'h0902, short_pieces[1], '{0});

      opening = make_frame(16'h0042, next_sn(16'h0042), 16'h0903, 32'h0a000042, pieces[0].offset,
                           pieces[0].more, pieces[0].data);
      opening.payload_lost = 1'b1;
      send(0, opening);
      wait_last_beat(0);
      send(1, make_frame(16'h0044, next_sn(16'h0044), 16'h0900, 32'h0a000044, long_pieces[2].offset,
                         long_pieces[2].more, long_pieces[2].data));
      for (int d = 0; d < 2; d++) begin
        send(1, make_frame(16'h0043, next_sn(16'h0043), 16'(16'h0901 + d), 32'h0a000043,
                           short_pieces[d][1].offset, short_pieces[d][1].more, short_pieces[d][1].data));
      end
      send(1, make_frame(16'h0042, next_sn(16'h0042), 16'h0903, 32'h0a000042, pieces[1].offset,
                         pieces[1].more, pieces[1].data));
      wait_rx_idle();
      #700.0;
      pulse_net_reset(400.0);
      repeat (60) @(posedge core_clk);
      send_fragments(0, 16'h0042, 16'h0903, pieces, '{0});
      drain(1500);
      read_port('h044);
      read_port('h043);
      read_port('h042);
      reg_write(16'h0c40, 32'd4);
      check_counters();
    end

    phase = "net reset during traffic on other links";
    for (int k = 0; k < 4; k++) begin
      earlier = model.copy();
      fork
        begin
          for (int i = 0; i < 6; i++) begin
            send(i % 2, message_frame(16'h0041 + i % 2, 'h041 + i % 2, 200 + 100 * i,
                                      next_sn(16'h0041 + i % 2)));
          end
        end
        begin
          #(300.0 + 700.0 * k);
          pulse_net_reset(400.0);
          rx_queue[0] = {};
          rx_queue[1] = {};
        end
      join
      wait_rx_idle();
      repeat (100) @(posedge core_clk);
      resync_counters(earlier, 2);
      forget_scratch(vls[0:1]);
      fresh_traffic(16'h0043, 'h043);
      read_port('h041);
      read_port('h042);
    end
    check_counters();
  endtask

  // Core reset across a register read. The entries read are disabled, so that no frame or sweep
  // writes them, and no reset clears the tables.
  task automatic read_across_core_reset();
    bit [15:0] addresses[3];
    bit [31:0] value;
    bit done;
    string why;

    phase = "core reset during a register read";
    addresses = '{16'h0c42, {5'd0, 10'h3a5, 1'b1}, 16'h0800 + 2 * 'h1f3 + 1};
    reg_write(addresses[1], 32'h5a3c_96e1);
    reg_write(addresses[2], 32'h3d5a_c3c0);
    for (int step = 0; step <= 50; step++) begin
      foreach (addresses[r]) begin
        fork
          reg_access(1'b0, addresses[r], 32'd0, value, done);
          begin
            wait (reg_req === 1'b1);
            assert_core_reset(8.0 * step + 0.29);
            #400.0;
            release_core_reset();
          end
        join
        if (!done) begin
          fail($sformatf("read of %04h with a core reset %0d ns after reg_req was not acknowledged", addresses[r],
                         8 * step));
        end else if (!model.check_register(addresses[r], value, why)) begin
          fail($sformatf("read of %04h with a core reset %0d ns after reg_req: %s", addresses[r], 8 * step, why));
        end
      end
    end
  endtask

  task automatic test_reset_core();
    bit [15:0] vls[$];
    rm_fragment pieces[$];
    bit [31:0] value;
    bit [31:0] unused;
    bit done;
    int latency;
    bit aborted;

    vls = '{16'h0051, 16'h0052, 16'h0053};
    if (!skip_release_1_4) begin
      read_across_core_reset();
    end
    phase = "core reset setup";
    reset_setup(vls);
    fresh_traffic(16'h0053, 'h053);

    for (int k = 0; k < 24; k++) begin
      phase = $sformatf("core reset at the frame crossing, step %0d", k);
      send(0, message_frame(16'h0051, 'h051, 40, next_sn(16'h0051)));
      send(1, message_frame(16'h0052, 'h052, 44, next_sn(16'h0052)));
      wait_last_beat(0);
      #(1.0 + 1.3 * k);
      pulse_core_reset(400.0);
      rx_queue[0] = {};
      rx_queue[1] = {};
      wait_rx_idle();
      rewrite_entries(vls);
      read_port('h051);
      if (k % 6 == 5) begin
        fresh_traffic(16'h0053, 'h053);
        check_counters();
      end
    end

    phase = "core reset in the middle of a received frame";
    for (int k = 0; k < 6; k++) begin
      send(k % 2, message_frame(16'h0051, 'h051, 1300, next_sn(16'h0051)));
      while (rx_beats_taken[k % 2] < 20 + 50 * k) begin
        @(posedge net_clk);
      end
      pulse_core_reset(400.0 + 7.0 * k);
      wait_rx_idle();
      drain(600);
      read_port('h051);
      rewrite_entries(vls);
      check_counters();
      fresh_traffic(16'h0053, 'h053);
      read_port('h051);
    end

    phase = "core reset while the core reads a frame";
    for (int k = 0; k < 6; k++) begin
      send(0, message_frame(16'h0051, 'h051, 1300, next_sn(16'h0051)));
      send(1, message_frame(16'h0052, 'h052, 800, next_sn(16'h0052)));
      wait_last_beat(0);
      #(100.0 + 500.0 * k);
      pulse_core_reset(400.0);
      rx_queue[0] = {};
      rx_queue[1] = {};
      wait_rx_idle();
      rewrite_entries(vls);
      read_port('h051);
      read_port('h052);
      fresh_traffic(16'h0053, 'h053);
    end
    check_counters();

    phase = "core reset during a reply";
    send_message(0, 16'h0051, 'h051, 1000);
    drain();
    for (int k = 0; k < 4; k++) begin
      fork
        host_read('h051, 50, latency, aborted);
        begin
          repeat (12 + 25 * k) @(posedge core_clk);
          #2.1;
          pulse_core_reset(400.0);
        end
      join
      if (!aborted) begin
        fail("reply finished although the core was reset in its middle");
      end
      read_port('h051, 10);
    end

    phase = "core reset during a queuing reply";
    configure_port('h054, 1'b1, 8'h54, 216, 32);
    configure_link(16'h0054, 255);
    send_message(0, 16'h0054, 'h054, 700);
    send_message(1, 16'h0054, 'h054, 300);
    drain();
    for (int k = 0; k < 3; k++) begin
      fork
        host_read('h054, 60, latency, aborted);
        begin
          repeat (20 + 30 * k) @(posedge core_clk);
          #3.3;
          pulse_core_reset(400.0);
        end
      join
      if (!aborted) begin
        fail("queuing reply finished although the core was reset in its middle");
      end
      check_port_entry('h054);
    end
    read_port('h054);
    read_port('h054, 30);
    read_port('h054);
    check_port_entry('h054);

    phase = "first accesses after a core reset";
    fork
      begin
        assert_core_reset();
        #400.0;
        release_core_reset();
      end
      begin
        #50.0;
        read_port('h053);
      end
      begin
        #80.0;
        reg_read(16'h0c42, value);
        if (value !== IDENTIFICATION) begin
          fail($sformatf("register read held over a core reset gave %08h", value));
        end
      end
      begin
        #120.0;
        fresh_traffic(16'h0053, 'h053);
      end
    join
    check_counters();

    phase = "core reset clears the reassembly settings";
    reg_write(16'h0c40, 32'd2);
    reg_write(16'h0c41, 32'd777);
    serial_counter++;
    split_datagram(udp_datagram('h053, make_message(serial_counter, 300)), 104, pieces);
    send_serial(0, make_frame(16'h0053, next_sn(16'h0053), 16'h0600, 32'h0a000053, pieces[0].offset,
                              pieces[0].more, pieces[0].data));
    pulse_core_reset(400.0);
    reg_check(16'h0c40);
    reg_check(16'h0c41);
    rewrite_entries(vls);
    for (int i = 1; i < pieces.size(); i++) begin
      send_serial(1, make_frame(16'h0053, next_sn(16'h0053), 16'h0600, 32'h0a000053, pieces[i].offset,
                                pieces[i].more, pieces[i].data));
    end
    drain();
    read_port('h053);
    advance_time(10112);
    check_counters();
    fresh_traffic(16'h0053, 'h053);
  endtask

  task automatic test_reset_host();
    bit [15:0] vls[$];
    bit [15:0] address;
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] read_value;
    bit [31:0] unused;
    bit done;

    vls = '{16'h0061, 16'h0062};
    phase = "host reset setup";
    reset_setup(vls);
    fresh_traffic(16'h0061, 'h061);
    address = {5'd0, 10'h0e0, 1'b0};
    reg_write(address, 32'd0);
    reg_write(address + 1, 32'd0);

    for (int k = 0; k < 40; k++) begin
      phase = $sformatf("host reset during a write, step %0d", k);
      old_value = model.link_table[10'h0e0][31:0];
      value = $urandom;
      fork
        reg_access(1'b1, address, value, unused, done);
        begin
          #(3.0 + 6.1 * k);
          pulse_host_reset(400.0);
        end
      join
      reg_read(address, read_value);
      if (read_value === value) begin
        model.register_write(address, value);
      end else if (read_value !== old_value) begin
        fail($sformatf("entry read %08h after a write cut by a host reset, expected %08h or %08h",
                       read_value, old_value, value));
      end
      if (k % 8 == 0) begin
        fresh_traffic(16'h0061, 'h061);
      end
    end

    phase = "host reset during a read";
    for (int k = 0; k < 10; k++) begin
      fork
        reg_access(1'b0, 16'h0c42, 32'd0, read_value, done);
        begin
          #(5.0 + 17.0 * k);
          pulse_host_reset(400.0);
        end
      join
      reg_check(16'h0c42);
    end

    phase = "host reset during traffic";
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          send_message(i % 2, 16'h0062, 'h062, 300 + 50 * i);
        end
      end
      begin
        for (int i = 0; i < 3; i++) begin
          #(1500.0);
          pulse_host_reset(400.0 + 100.0 * i);
          reg_check(16'h0c42);
        end
      end
    join
    drain();
    read_port('h062);
    check_counters();
  endtask

  // minimum-length resets, alone and together, from the start state
  task automatic min_reset(bit net, bit core, bit host);
    real start[3];
    for (int i = 0; i < 3; i++) begin
      start[i] = 0.1 * $urandom_range(0, 600);
    end
    fork
      if (net) begin
        #(start[0]);
        pulse_net_reset(400.0);
      end
      if (core) begin
        #(start[1]);
        pulse_core_reset(400.0);
      end
      if (host) begin
        #(start[2]);
        pulse_host_reset(400.0);
      end
    join
  endtask

  task automatic first_accesses(bit net, bit core, bit host, bit [15:0] vl, int port);
    rm_frame frame;
    bit [31:0] value;
    frame = message_frame(vl, port, 20 + $urandom_range(0, 30), next_sn(vl));
    fork
      min_reset(net, core, host);
      begin
        #30.0;
        send(0, frame);
        if (core) begin
          read_port(port);
        end
      end
      begin
        #30.0;
        if (host) begin
          wait (host_rst_n === 1'b0);
          wait (host_rst_n === 1'b1);
        end
        reg_read(16'h0c42, value);
        if (value !== IDENTIFICATION) begin
          fail($sformatf("first register read after the reset gave %08h", value));
        end
      end
    join
    drain(400);
    read_port(port);
    send_serial(1, frame);
    fresh_traffic(vl, port);
  endtask

  task automatic test_reset_min();
    bit [15:0] vls[$];
    vls = '{16'h0071, 16'h0072};
    phase = "minimum resets setup";
    reset_setup(vls);
    fresh_traffic(16'h0071, 'h071);

    phase = "net reset alone";
    first_accesses(1, 0, 0, 16'h0071, 'h071);
    phase = "core reset alone";
    first_accesses(0, 1, 0, 16'h0071, 'h071);
    phase = "host reset alone";
    first_accesses(0, 0, 1, 16'h0071, 'h071);
    for (int k = 0; k < 6; k++) begin
      phase = $sformatf("resets together, round %0d", k);
      first_accesses(1, 1, 1, 16'h0072, 'h072);
    end
    phase = "net and core resets";
    first_accesses(1, 1, 0, 16'h0071, 'h071);
    phase = "core and host resets";
    first_accesses(0, 1, 1, 16'h0072, 'h072);
    check_counters();

    // scan capture: the reset synchronizers pass the reset ports through, so a port that is high
    // holds nothing in reset
    phase = "capture mode";
    drain();
    scan_mode = 1'b1;
    repeat (10) @(posedge core_clk);
    pulse_net_reset(400.0);
    repeat (10) @(posedge core_clk);
    for (int n = 0; n < 2; n++) begin
      send(n, message_frame(vls[n], vls[n][8:0], 30 + 10 * n, next_sn(vls[n])));
    end
    wait_rx_taken(2000);
    drain(400);
    read_port('h071);
    read_port('h072);
    scan_mode = 1'b0;

    // counters are specified for functional operation only, so a core reset clears them before the
    // final comparison
    phase = "after capture mode";
    repeat (10) @(posedge core_clk);
    pulse_core_reset(400.0);
    reset_setup(vls);
    fresh_traffic(16'h0071, 'h071);
    fresh_traffic(16'h0072, 'h072);
  endtask

  // sender restarts a whole number of time-base wraps later
  task automatic test_timewrap();
    rm_frame frame;
    bit [31:0] start;
    rm_fragment pieces[$];

    phase = "time wrap setup";
    configure_link(16'h0081, 1);
    configure_link(16'h0082, 255);
    configure_port('h081, 1'b0, 8'h81, 0, 4);
    configure_port('h082, 1'b0, 8'h82, 12, 8);

    for (int wraps = 1; wraps <= 2; wraps++) begin
      phase = $sformatf("time wrap %0d", wraps);
      start = time_us;
      frame = message_frame(16'h0081, 'h081, 50, 8'd0);
      send_serial(0, frame);
      send_serial(1, frame);
      serial_counter++;
      split_datagram(udp_datagram('h082, make_message(serial_counter, 200)), 104, pieces);
      send_serial(0, make_frame(16'h0082, next_sn(16'h0082), 16'(16'h0700 + wraps), 32'h0a000082,
                                pieces[0].offset, pieces[0].more, pieces[0].data));
      drain();
      read_port('h081);
      check_link(16'h0081);

      time_step = 4 * wraps;
      time_mode = 2;
      while (time_us - start < 32'd65536 * wraps - 32'd200) begin
        @(posedge core_clk);
      end
      time_mode = 0;
      set_time(start + 32'd65536 * wraps);
      model.sweep(start + 32'd30000);
      model.age(start + 32'd30000);
      repeat (50) @(posedge core_clk);

      frame = message_frame(16'h0081, 'h081, 60, 8'd0);
      send_serial(1, frame);
      send_serial(0, frame);
      send_serial(0, make_frame(16'h0082, next_sn(16'h0082), 16'(16'h0700 + wraps), 32'h0a000082,
                                pieces[1].offset, pieces[1].more, pieces[1].data));
      drain();
      read_port('h081);
      read_port('h082);
      check_link(16'h0081);
      check_link(16'h0082);
      check_counters();
    end
    advance_time(10112);
  endtask

  // A write acknowledged before a core reset is still held on reg_req when the reset ends, and the
  // host lowers reg_req two host cycles after the release, presenting another write as it does so.
  // The release is swept across a host period. The held write must not be served again, and the
  // write presented with reg_req low must never be performed.
  task automatic test_held_request();
    bit [31:0] age;
    bit [31:0] extent;
    int served_again;
    int unrequested;
    phase = "request held across a core reset";
    served_again = 0;
    unrequested = 0;
    for (int k = 0; k < 40; k++) begin
      @(posedge host_clk);
      #1;
      reg_we = 1'b1;
      reg_addr = 16'h0c41;
      reg_wdata = 32'd1234;
      reg_req = 1'b1;
      do @(negedge host_clk); while (reg_ack !== 1'b1);
      model.register_write(16'h0c41, 32'd1234);
      @(posedge host_clk);
      #3.0;
      assert_core_reset();
      #400.0;
      @(posedge host_clk);
      #(1.0 + 0.5 * k);
      core_rst_n = 1'b1;
      repeat (2) @(posedge host_clk);
      #1;
      reg_req = 1'b0;
      reg_addr = 16'h0c40;
      reg_wdata = 32'd7;
      do @(negedge host_clk); while (reg_ack !== 1'b0);
      reg_we = 1'b0;
      repeat (20) @(posedge core_clk);
      core_in_reset = 1'b0;
      reg_read(16'h0c41, age);
      reg_read(16'h0c40, extent);
      if (age != 32'd10000) begin
        served_again++;
      end
      if (extent != 32'd4) begin
        unrequested++;
        $display("release at %0.1f ns past a host edge: extent_log2 written to %0d with reg_req low",
                 1.0 + 0.5 * k, extent);
        reg_write(16'h0c40, 32'd4);
      end
      reg_write(16'h0c41, 32'd10000);
    end
    if (served_again > 0) begin
      fail($sformatf("the acknowledged write was served again after %0d of 40 core resets", served_again));
    end
    if (unrequested > 0) begin
      fail($sformatf("a write presented with reg_req low was performed after %0d of 40 core resets",
                     unrequested));
    end
  endtask

  // review run

  function automatic rm_frame piece_frame(bit [15:0] vl, bit [7:0] sn, bit [15:0] ip_id, bit [31:0] source_ip,
                                          rm_fragment piece);
    return make_frame(vl, sn, ip_id, source_ip, piece.offset, piece.more, piece.data);
  endfunction

  function automatic bit [31:0] next_tick(bit [31:0] now);
    return {now[31:6] + 26'd1, 6'd0};
  endfunction

  // the tick boundary at which a context opened at opened first ages out, 64 x ticks - 63 >= limit
  function automatic bit [31:0] age_boundary(bit [31:0] opened, bit [15:0] limit);
    return {opened[31:6] + 26'((int'(limit) + 126) / 64), 6'd0};
  endfunction

  // Long spans are stepped 16 us a cycle, so that every tick on the way is seen, and the last step
  // lands exactly on the target.
  task automatic run_time_to(bit [31:0] target);
    if (target - time_us > 32'd256) begin
      time_step = 16;
      time_mode = 2;
      while (time_us + 32'd64 < target) begin
        @(posedge core_clk);
      end
      time_mode = 0;
    end
    set_time(target);
  endtask

  // every context still open is freed at the next tick boundary
  task automatic review_age_all();
    reg_write(16'h0c41, 32'd0);
    set_time(next_tick(time_us));
    model.age(time_us);
    repeat (200) @(posedge core_clk);
    reg_check(16'h0c00 + AGE_OUT);
  endtask

  // The entry of VL 0441 is retagged to 0841 while a first fragment of 0441 is decided, with the write
  // swept across the fragment's slot. A write that lands first makes the fragment a VL miss. One that
  // lands after it leaves a datagram opened under the old VL, which the last fragment, sent under the
  // new VL, must join.
  task automatic review_tag_rewrite(real delay, int index, ref int orders[2]);
    bit [15:0] old_vl;
    bit [15:0] new_vl;
    bit [15:0] ip_id;
    bit [31:0] source_ip;
    bit [31:0] retag;
    bit [31:0] unused;
    bit [31:0] read_counter[2];
    bit [7:0] sn;
    bit done;
    int indexes[2];
    int chosen;
    string why;
    rm_fragment pieces[$];
    rm_model candidates[2];

    old_vl = 16'h0441;
    new_vl = 16'h0841;
    ip_id = 16'h0d00 + 16'(index);
    source_ip = 32'h0a00_0441;
    configure_link(old_vl, 255);
    datagram_pieces('h041, 300, 160, pieces);
    retag = {1'b1, new_vl[15:10], 8'd255, 17'd0};
    sn = next_sn(old_vl);

    candidates[0] = model.copy();
    candidates[0].register_write({5'd0, old_vl[9:0], 1'b1}, retag);
    candidates[1] = model.copy();
    shadow = '{candidates[0], candidates[1]};
    fork
      begin
        send(0, piece_frame(old_vl, sn, ip_id, source_ip, pieces[0]));
        wait_rx_idle();
      end
      begin
        wait_last_beat(0);
        #(delay);
        reg_access(1'b1, {5'd0, old_vl[9:0], 1'b1}, retag, unused, done);
      end
    join
    candidates[1].register_write({5'd0, old_vl[9:0], 1'b1}, retag);
    drain(300);
    shadow = {};

    indexes = '{ACCEPTED, VL_MISS};
    for (int i = 0; i < 2; i++) begin
      reg_read(16'h0c00 + indexes[i], read_counter[i]);
    end
    chosen = -1;
    for (int c = 1; c >= 0; c--) begin
      bit ok;
      ok = 1;
      for (int i = 0; i < 2; i++) begin
        ok = ok && candidates[c].check_counter(indexes[i], read_counter[i], why);
      end
      if (ok) begin
        chosen = c;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("tag rewrite %0.1f ns after the last beat: accepted %0d, vl_miss %0d fit neither order",
                     delay, read_counter[0], read_counter[1]));
      chosen = 1;
    end
    orders[chosen]++;
    model = candidates[chosen];

    // after a VL miss the whole datagram is sent again under the new VL
    sn = next_sequence(sn);
    send_serial(1, piece_frame(new_vl, sn, ip_id, source_ip, pieces[1]));
    if (chosen == 0) begin
      sn = next_sequence(sn);
      send_serial(0, piece_frame(new_vl, sn, ip_id, source_ip, pieces[0]));
    end
    sequence_state[old_vl] = sn;
    drain(300);
    read_port('h041);
    reg_check(16'h0c00 + REASSEMBLED);
    reg_check(16'h0c00 + VL_MISS);
  endtask

  // A 1514-byte fragment on A opens a context at phase 62, and the tick boundary passes while it is
  // written. Once age_out shows the free, B opens a datagram with its last fragment, which lands in the
  // freed extent where A's payload would still be written. The limit is 1 us, the largest at which a
  // context is freed at the first boundary after it opened.
  task automatic review_age_while_written();
    rm_frame long_frame;
    rm_fragment pieces[$];
    bit [31:0] opened;
    bit [31:0] value;
    bit [31:0] start_count;
    longint last_beat;
    longint boundary;
    longint freed;
    longint issued;

    phase = "age-out while the opening fragment is written";
    reg_write(16'h0c40, 32'd5);
    reg_write(16'h0c41, 32'd1);
    serial_counter++;
    long_frame = make_frame(16'h0011, next_sn(16'h0011), 16'h0c00, 32'h0a00_0011, 13'd0, 1'b1,
                            make_message(serial_counter, 1479));
    if (long_frame.data.size() != MAX_FRAME) begin
      fail($sformatf("bench: long fragment of %0d bytes", long_frame.data.size()));
    end
    datagram_pieces('h012, 1456, 704, pieces);
    opened = next_tick(time_us) + 32'd62;
    set_time(opened);
    reg_read(16'h0c00 + AGE_OUT, start_count);

    send(0, long_frame);
    wait_last_beat(0);
    last_beat = core_cycle;
    repeat (40) @(posedge core_clk);
    set_time(opened + 32'd1);
    repeat (20) @(posedge core_clk);
    set_time(opened + 32'd2);
    boundary = core_cycle;
    model.age(time_us);

    // the sweep visits 128 contexts within 128 cycles
    do begin
      issued = core_cycle;
      reg_read(16'h0c00 + AGE_OUT, value);
    end while (value == start_count && issued - boundary < 136);
    freed = core_cycle;
    if (value != start_count + 1) begin
      fail($sformatf("age_out %0d, expected %0d from a read issued %0d cycles after the tick boundary",
                     value, start_count + 1, issued - boundary));
    end

    send(1, piece_frame(16'h0012, next_sn(16'h0012), 16'h0c01, 32'h0a00_0012, pieces[2]));
    wait_last_beat(1);
    $display("long fragment's last beat at cycle %0d: boundary +%0d, free seen +%0d, B's last beat +%0d",
             last_beat, boundary - last_beat, freed - last_beat, core_cycle - last_beat);

    // A's 379 words take at least 379 cycles to read, and B's 23 words must arrive well inside them
    if (core_cycle - last_beat > 300) begin
      fail($sformatf("B's fragment ended %0d cycles after A's, too late to meet A's write",
                     core_cycle - last_beat));
    end
    wait_rx_idle();
    repeat (100) @(posedge core_clk);
    send_serial(1, piece_frame(16'h0012, next_sn(16'h0012), 16'h0c01, 32'h0a00_0012, pieces[0]));
    send_serial(1, piece_frame(16'h0012, next_sn(16'h0012), 16'h0c01, 32'h0a00_0012, pieces[1]));
    drain();
    read_port('h012);
    reg_check(16'h0c00 + AGE_OUT);
    reg_check(16'h0c00 + REASSEMBLED);
    reg_write(16'h0c40, 32'd4);
  endtask

  // Two datagrams open together at the phase given. Just before the rule holds neither has aged and the
  // second still completes. One sweep after it holds the first is freed, and its last fragment then
  // opens a new context instead of completing it.
  task automatic review_age_limit(bit [15:0] limit, int opening_phase, int index);
    rm_fragment first[$];
    rm_fragment second[$];
    bit [15:0] ip_id;
    bit [31:0] opened;
    bit [31:0] rule;

    phase = $sformatf("age limit %0d, opened at phase %0d", limit, opening_phase);
    ip_id = 16'h0e00 + 16'(index);
    datagram_pieces('h031, 40, 24, first);
    datagram_pieces('h032, 40, 24, second);
    reg_write(16'h0c41, {16'd0, limit});
    opened = next_tick(time_us) + 32'(opening_phase);
    set_time(opened);
    send(0, piece_frame(16'h0031, next_sn(16'h0031), ip_id, 32'h0a00_0031, first[0]));
    send(1, piece_frame(16'h0032, next_sn(16'h0032), ip_id, 32'h0a00_0032, second[0]));
    wait_rx_idle();
    repeat (100) @(posedge core_clk);

    rule = age_boundary(opened, limit);
    run_time_to(rule - 32'd1);
    model.age(time_us);
    repeat (300) @(posedge core_clk);
    reg_check(16'h0c00 + AGE_OUT);
    send_serial(1, piece_frame(16'h0032, next_sn(16'h0032), ip_id, 32'h0a00_0032, second[1]));
    drain(300);
    read_port('h032);
    reg_check(16'h0c00 + REASSEMBLED);

    set_time(rule);
    model.age(time_us);
    repeat (136) @(posedge core_clk);
    reg_check(16'h0c00 + AGE_OUT);
    $display("age limit %0d, opened at phase %0d: open %0d us after opening, freed by %0d us",
             limit, opening_phase, rule - 1 - opened, rule - opened);
    if (int'(rule - opened) < int'(limit) || int'(rule - opened) > int'(limit) + 126) begin
      fail($sformatf("freed %0d us after opening, outside %0d to %0d + 126", rule - opened, limit, limit));
    end
    send_serial(0, piece_frame(16'h0031, next_sn(16'h0031), ip_id, 32'h0a00_0031, first[1]));
    drain(300);
    reg_check(16'h0c00 + REASSEMBLED);
    review_age_all();
  endtask

  task automatic test_review();
    int orders[2];
    bit [15:0] limits[$];

    phase = "review setup";
    configure_link(16'h0011, 255);
    configure_link(16'h0012, 255);
    configure_link(16'h0031, 255);
    configure_link(16'h0032, 255);
    configure_port('h012, 1'b0, 8'h12, 0, 23);
    configure_port('h032, 1'b0, 8'h32, 70, 4);
    configure_port('h041, 1'b0, 8'h41, 90, 8);

    phase = "tag rewritten while a fragment is decided";
    orders = '{0, 0};
    for (int k = 0; k < 10; k++) begin
      review_tag_rewrite(60.0 + 10.0 * k, k, orders);
    end
    $display("tag rewrite: %0d before the fragment's decision, %0d after", orders[0], orders[1]);
    if (orders[1] == 0) begin
      fail("no tag rewrite was ordered after the fragment");
    end
    check_counters();

    review_age_while_written();
    check_counters();

    // 9986 and 10049 are the two ends of the limits that take 158 ticks
    limits = '{16'd0, 16'd63, 16'd64, 16'd9986, 16'd10049, 16'd65409};
    foreach (limits[i]) begin
      review_age_limit(limits[i], 0, 2 * i);
      review_age_limit(limits[i], 63, 2 * i + 1);
    end
    reg_write(16'h0c41, 32'd10000);
    check_counters();

    if (!skip_release_1_4) begin
      free_regions('{'h012, 'h032, 'h041});
      for (int kind = KIND_QUEUE_MOVED; kind <= KIND_QUEUE_IN_PLACE; kind++) begin
        rewrite_sweep(0, kind, -40, 300, 29, 1'b0, 280);
        rewrite_sweep(1, kind, -40, 300, 29, 1'b0, 280);
        rewrite_sweep(STREAM_DATAGRAM, kind, 90, 300, 13, 1'b0, 290);
      end
    end
  endtask

  // age-out run

  // Two datagrams open together at the phase given, placed so that the rule first holds at tick 3 of
  // the ten-bit count, so a wait of more than three ticks crosses its wrap. The first ends just inside
  // the limit and the second waits to be freed. A limit whose rule never holds is held across more than
  // a wrap of the stored tick instead, and both datagrams then complete.
  task automatic ageout_case(bit [15:0] limit, int opening_phase, int index);
    rm_fragment timely[$];
    rm_fragment stalled[$];
    bit [15:0] ip_id;
    bit [31:0] opened;
    bit [31:0] first_tick;
    bit [31:0] boundary;
    bit [31:0] start_count;
    bit [31:0] value;
    int ticks;

    phase = $sformatf("age-out at limit %0d, opened at phase %0d", limit, opening_phase);
    ticks = (int'(limit) + 126) / 64;
    ip_id = 16'h0f00 + 16'(index);
    datagram_pieces('h035, 40, 24, timely);
    datagram_pieces('h036, 40, 24, stalled);
    reg_write(16'h0c41, {16'd0, limit});
    reg_read(16'h0c00 + AGE_OUT, start_count);

    opened = next_tick(time_us);
    if (ticks < 1024) begin
      opened += 32'd64 * 10'(3 - ticks - int'(opened[15:6]));
    end
    opened += 32'(opening_phase);
    first_tick = {opened[31:6], 6'd0};
    set_time(opened);
    send(0, piece_frame(16'h0035, next_sn(16'h0035), ip_id, 32'h0a00_0035, timely[0]));
    send(1, piece_frame(16'h0036, next_sn(16'h0036), ip_id, 32'h0a00_0036, stalled[0]));
    wait_rx_idle();
    repeat (100) @(posedge core_clk);

    // no age-out across a wrap of the stored tick
    if (ticks >= 1024) begin
      run_time_to(first_tick + 32'd64 * 1021);
      for (int tick = 1021; tick <= 1026; tick++) begin
        set_time(first_tick + 32'd64 * tick);
        repeat (140) @(posedge core_clk);
      end
      run_time_to(first_tick + 32'd64 * 1088);
      reg_read(16'h0c00 + AGE_OUT, value);
      if (value != start_count) begin
        fail($sformatf("age_out %0d, expected %0d at %0d us after opening, with a limit that never ages",
                       value, start_count, time_us - opened));
      end
      model.age(time_us);
      send_serial(0, piece_frame(16'h0035, next_sn(16'h0035), ip_id, 32'h0a00_0035, timely[1]));
      send_serial(1, piece_frame(16'h0036, next_sn(16'h0036), ip_id, 32'h0a00_0036, stalled[1]));
      drain(300);
      read_port('h035);
      read_port('h036);
      reg_check(16'h0c00 + REASSEMBLED);
      $display("age limit %0d, opened at phase %0d: opened at %0d us, both open at %0d us (+%0d) and completed",
               limit, opening_phase, opened, time_us, time_us - opened);
      review_age_all();
      return;
    end

    // just inside the limit
    boundary = age_boundary(opened, limit);
    run_time_to(boundary - 32'd1);
    send_serial(0, piece_frame(16'h0035, next_sn(16'h0035), ip_id, 32'h0a00_0035, timely[1]));
    drain(300);
    read_port('h035);
    reg_read(16'h0c00 + AGE_OUT, value);
    if (value != start_count) begin
      fail($sformatf("age_out %0d, expected %0d at %0d us after opening, before the boundary at %0d us",
                     value, start_count, time_us - opened, boundary - opened));
    end
    model.age(time_us);

    // The last microsecond runs at the block's rate and the boundary is then held for 136 cycles. The
    // jump after it brings the stored tick back to a count of zero, which never ages, so a free that
    // comes later than the hold is never counted.
    next_microsecond = $realtime + 1000.0;
    time_mode = 1;
    wait (time_us == boundary);
    time_mode = 0;
    repeat (135) @(posedge core_clk);
    set_time(first_tick + 32'd65536);
    reg_read(16'h0c00 + AGE_OUT, value);
    if (value != start_count + 1) begin
      fail($sformatf("age_out %0d, expected %0d within 136 cycles of the boundary at %0d us after opening",
                     value, start_count + 1, boundary - opened));
    end
    model.age(boundary);

    // the freed datagram's last fragment opens a context of its own
    send_serial(1, piece_frame(16'h0036, next_sn(16'h0036), ip_id, 32'h0a00_0036, stalled[1]));
    drain(300);
    read_port('h036);
    reg_check(16'h0c00 + REASSEMBLED);
    $display("age limit %0d, opened at phase %0d: opened at %0d us, completed at %0d (+%0d), freed at %0d (+%0d)",
             limit, opening_phase, opened, boundary - 1, boundary - 1 - opened, boundary, boundary - opened);
    review_age_all();
  endtask

  task automatic test_ageout();
    bit [15:0] limits[$];

    phase = "age-out setup";
    configure_link(16'h0035, 255);
    configure_link(16'h0036, 255);
    configure_port('h035, 1'b0, 8'h35, 0, 4);
    configure_port('h036, 1'b0, 8'h36, 4, 4);

    limits = '{16'd0, 16'd1, 16'd63, 16'd64, 16'd65, 16'd10000, 16'd65409, 16'd65410, 16'd65535};
    foreach (limits[i]) begin
      ageout_case(limits[i], 0, 2 * i);
      ageout_case(limits[i], 63, 2 * i + 1);
    end
    reg_write(16'h0c41, 32'd10000);
    check_counters();
  endtask

  task automatic run_test();
    start_block();
    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "fragments": test_fragments();
      "ports": test_ports();
      "registers": test_registers();
      "reset_net": test_reset_net();
      "reset_core": begin
        test_held_request();
        test_reset_core();
      end
      "reset_host": test_reset_host();
      "reset_min": test_reset_min();
      "timewrap": test_timewrap();
      "review": test_review();
      "ageout": test_ageout();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  endtask

  initial begin
    real watchdog_us;
    $timeformat(-9, 1, " ns", 12);
    errors = 0;
    core_cycle = 0;
    serial_counter = 0;
    time_mode = 0;
    time_step = 0;
    next_microsecond = 0.0;
    read_active = 1'b0;
    read_hold = 1'b0;
    read_pause = 0;
    read_latency_max = 0;
    read_count = 0;
    reg_abort = 1'b0;
    core_in_reset = 1'b1;
    core_reset_cycles = 0;
    net_reset_cycles = 0;
    host_reset_cycles = 0;
    ack_seen = 1'b0;
    core_reset_events = 0;
    resets_applied = 1'b0;
    net_reset_events = 0;
    odd_read = '{default: 1'b0};
    net_reset_fall = -1.0;
    ready_steps = 0;
    ready_steps_off_edge = 0;
    // phases whose outcome release 1.4 changes by design, left out for the comparison with release 1.3
    skip_release_1_4 = $test$plusargs("skip_release_1_4");
    for (int n = 0; n < 2; n++) begin
      rx_tdata[n] = 32'd0;
      rx_tkeep[n] = 4'd0;
      rx_tlast[n] = 1'b0;
      rx_tuser[n] = 1'b0;
      rx_tvalid[n] = 1'b0;
      rx_busy[n] = 1'b0;
      rx_abort[n] = 1'b0;
      rx_discard[n] = 1'b0;
      rx_beats_taken[n] = 0;
      rx_bytes[n] = 0;
      rx_beats[n] = 0;
      rx_last_cycle[n] = 0;
      rx_last_time[n] = 0.0;
      rx_pushback[n] = 1'b0;
      rx_queue[n] = {};
    end
    model = new(128);
    shadow = {};
    time_us = 32'h0010_0000 + $urandom_range(0, 4095);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    // the minimum-reset run starts from whatever state the block powers up in
    if (test_name == "reset_min") begin
      net_rst_n = 1'b1;
      core_rst_n = 1'b1;
      host_rst_n = 1'b1;
    end
    phase = test_name;
    watchdog_us = 3000.0;
    if (test_name == "timewrap") begin
      watchdog_us = 6000.0;
    end

    fork
      rx_driver(0);
      rx_driver(1);
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog expired after %0.0f us", watchdog_us));
        $display("BENCH FAIL: watchdog");
        $error("BENCH FAIL");
        $finish;
      end
      run_test();
    join_none
  end

  // Keep these after the processes above. The project simulator seeds each process's random stream in
  // declaration order, and the errors run's expiry totals depend on the time base drawn at the start.
  always @(rxa_tready) begin
    ready_changed(0, rxa_tready);
  end

  always @(rxb_tready) begin
    ready_changed(1, rxb_tready);
  end

endmodule
