--- a/design.json
+++ b/design.json
@@ -83,8 +83,8 @@
       "+test=reset_host",
       "+test=reset_min",
       "+test=timewrap",
-      "+test=held_request",
-      "+test=review"
+      "+test=review",
+      "+test=ageout"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/modena_rm_tb.sv
+++ b/tb/modena_rm_tb.sv
@@ -820,7 +820,7 @@
     int indexes[$];
     bit planned[COUNTERS];
     runs = '{"workload", "errors", "fragments", "ports", "registers", "reset_net", "reset_core", "reset_host",
-             "reset_min", "timewrap", "held_request"};
+             "reset_min", "timewrap", "ageout"};
     planned = '{default: 1'b0};
     foreach (runs[r]) begin
       odd_read_plan(runs[r], indexes);
@@ -1324,8 +1324,8 @@
     drain();
     read_port('h021);
 
-    // age-out counts 64 us ticks, so with a limit of 100 us a context opened on a tick boundary is still
-    // open 127 us later and is freed at 128 us
+    // With a limit of 100 us a context opened on a tick boundary needs three ticks (64 x 3 - 63 >= 100),
+    // so it is still open 191 us later and is freed at 192 us.
     phase = "age-out";
     advance_time(64 - time_us[5:0]);
     reg_write(16'h0c41, 32'd100);
@@ -1337,21 +1337,21 @@
     send_fragments(0, 16'h0021, 16'h0401, other, '{0});
     drain();
     read_port('h021);
-    advance_time(27);
+    advance_time(91);
     advance_time(1, AGE_OUT);
     send_fragments(0, 16'h0021, 16'h0400, pieces, '{1});
     drain();
     read_port('h021);
-    advance_time(128);
+    advance_time(192);
 
     phase = "age-out of a datagram opened by its last fragment";
     datagram_pieces('h021, 150, 80, pieces);
     send_fragments(1, 16'h0021, 16'h0402, pieces, '{1});
-    advance_time(128);
+    advance_time(192);
     send_fragments(0, 16'h0021, 16'h0402, pieces, '{0});
     drain();
     read_port('h021);
-    advance_time(128);
+    advance_time(192);
 
     phase = "all contexts busy";
     reg_write(16'h0c41, 32'd50);
@@ -1359,14 +1359,14 @@
     reg_check(16'h0c40);
     find_contexts(16'h0024, 131, 16'h1000);
     check_odd(CONTEXT_FULL);
-    advance_time(64);
+    advance_time(128);
 
     phase = "extents exhausted";
     reg_write(16'h0c40, 32'd5);
     open_datagrams(16'h0024, 17, 16'h2000, frames);
     check_odd(BLOCKS_FULL);
     reg_check(16'h0c00 + CONTEXT_FULL);
-    advance_time(64);
+    advance_time(128);
     reg_write(16'h0c40, 32'd4);
     reg_write(16'h0c41, 32'd10000);
 
@@ -2205,7 +2205,7 @@
         check_counters();
       end
     end
-    advance_time(10048);
+    advance_time(10112);
 
     // A fragment on B that matched the context opened by a fragment on A keeps it when the net reset
     // cuts the one on A. Three datagrams completed just before fill the copy-out queue for about
@@ -2439,7 +2439,7 @@
     end
     drain();
     read_port('h053);
-    advance_time(10048);
+    advance_time(10112);
     check_counters();
     fresh_traffic(16'h0053, 'h053);
   endtask
@@ -2668,7 +2668,7 @@
       check_link(16'h0082);
       check_counters();
     end
-    advance_time(10048);
+    advance_time(10112);
   endtask
 
   // A write acknowledged before a core reset is still held on reg_req when the reset ends, and the
@@ -2741,6 +2741,11 @@
     return {now[31:6] + 26'd1, 6'd0};
   endfunction
 
+  // the tick boundary at which a context opened at opened first ages out, 64 x ticks - 63 >= limit
+  function automatic bit [31:0] age_boundary(bit [31:0] opened, bit [15:0] limit);
+    return {opened[31:6] + 26'((int'(limit) + 126) / 64), 6'd0};
+  endfunction
+
   // Long spans are stepped 16 us a cycle, so that every tick on the way is seen, and the last step
   // lands exactly on the target.
   task automatic run_time_to(bit [31:0] target);
@@ -2849,9 +2854,10 @@
     reg_check(16'h0c00 + VL_MISS);
   endtask
 
-  // A 1514-byte fragment on A opens a context at phase 62 with age_limit below one tick, and the tick
-  // boundary passes while it is written. Once age_out shows the free, B opens a datagram with its last
-  // fragment, which lands in the freed extent where A's payload would still be written.
+  // A 1514-byte fragment on A opens a context at phase 62, and the tick boundary passes while it is
+  // written. Once age_out shows the free, B opens a datagram with its last fragment, which lands in the
+  // freed extent where A's payload would still be written. The limit is 1 us, the largest at which a
+  // context is freed at the first boundary after it opened.
   task automatic review_age_while_written();
     rm_frame long_frame;
     rm_fragment pieces[$];
@@ -2865,7 +2871,7 @@
 
     phase = "age-out while the opening fragment is written";
     reg_write(16'h0c40, 32'd5);
-    reg_write(16'h0c41, 32'd50);
+    reg_write(16'h0c41, 32'd1);
     serial_counter++;
     long_frame = make_frame(16'h0011, next_sn(16'h0011), 16'h0c00, 32'h0a00_0011, 13'd0, 1'b1,
                             make_message(serial_counter, 1479));
@@ -2941,7 +2947,7 @@
     wait_rx_idle();
     repeat (100) @(posedge core_clk);
 
-    rule = {opened[31:6] + 26'(limit[15:6]) + 26'd1, 6'd0};
+    rule = age_boundary(opened, limit);
     run_time_to(rule - 32'd1);
     model.age(time_us);
     repeat (300) @(posedge core_clk);
@@ -2957,8 +2963,8 @@
     reg_check(16'h0c00 + AGE_OUT);
     $display("age limit %0d, opened at phase %0d: open %0d us after opening, freed by %0d us",
              limit, opening_phase, rule - 1 - opened, rule - opened);
-    if (int'(rule - opened) < int'(limit) - 62 || int'(rule - opened) > int'(limit) + 64) begin
-      fail($sformatf("freed %0d us after opening, outside %0d - 62 to + 64", rule - opened, limit));
+    if (int'(rule - opened) < int'(limit) || int'(rule - opened) > int'(limit) + 126) begin
+      fail($sformatf("freed %0d us after opening, outside %0d to %0d + 126", rule - opened, limit, limit));
     end
     send_serial(0, piece_frame(16'h0031, next_sn(16'h0031), ip_id, 32'h0a00_0031, first[1]));
     drain(300);
@@ -2993,7 +2999,8 @@
     review_age_while_written();
     check_counters();
 
-    limits = '{16'd0, 16'd63, 16'd64, 16'd9984, 16'd10047, 16'd65471};
+    // 9986 and 10049 are the two ends of the limits that take 158 ticks
+    limits = '{16'd0, 16'd63, 16'd64, 16'd9986, 16'd10049, 16'd65409};
     foreach (limits[i]) begin
       review_age_limit(limits[i], 0, 2 * i);
       review_age_limit(limits[i], 63, 2 * i + 1);
@@ -3002,6 +3009,126 @@
     check_counters();
   endtask
 
+  // age-out run
+
+  // Two datagrams open together at the phase given, placed so that the rule first holds at tick 3 of
+  // the ten-bit count, so a wait of more than three ticks crosses its wrap. The first ends just inside
+  // the limit and the second waits to be freed. A limit whose rule never holds is held across more than
+  // a wrap of the stored tick instead, and both datagrams then complete.
+  task automatic ageout_case(bit [15:0] limit, int opening_phase, int index);
+    rm_fragment timely[$];
+    rm_fragment stalled[$];
+    bit [15:0] ip_id;
+    bit [31:0] opened;
+    bit [31:0] first_tick;
+    bit [31:0] boundary;
+    bit [31:0] start_count;
+    bit [31:0] value;
+    int ticks;
+
+    phase = $sformatf("age-out at limit %0d, opened at phase %0d", limit, opening_phase);
+    ticks = (int'(limit) + 126) / 64;
+    ip_id = 16'h0f00 + 16'(index);
+    datagram_pieces('h035, 40, 24, timely);
+    datagram_pieces('h036, 40, 24, stalled);
+    reg_write(16'h0c41, {16'd0, limit});
+    reg_read(16'h0c00 + AGE_OUT, start_count);
+
+    opened = next_tick(time_us);
+    if (ticks < 1024) begin
+      opened += 32'd64 * 10'(3 - ticks - int'(opened[15:6]));
+    end
+    opened += 32'(opening_phase);
+    first_tick = {opened[31:6], 6'd0};
+    set_time(opened);
+    send(0, piece_frame(16'h0035, next_sn(16'h0035), ip_id, 32'h0a00_0035, timely[0]));
+    send(1, piece_frame(16'h0036, next_sn(16'h0036), ip_id, 32'h0a00_0036, stalled[0]));
+    wait_rx_idle();
+    repeat (100) @(posedge core_clk);
+
+    // no age-out across a wrap of the stored tick
+    if (ticks >= 1024) begin
+      run_time_to(first_tick + 32'd64 * 1021);
+      for (int tick = 1021; tick <= 1026; tick++) begin
+        set_time(first_tick + 32'd64 * tick);
+        repeat (140) @(posedge core_clk);
+      end
+      run_time_to(first_tick + 32'd64 * 1088);
+      reg_read(16'h0c00 + AGE_OUT, value);
+      if (value != start_count) begin
+        fail($sformatf("age_out %0d, expected %0d at %0d us after opening, with a limit that never ages",
+                       value, start_count, time_us - opened));
+      end
+      model.age(time_us);
+      send_serial(0, piece_frame(16'h0035, next_sn(16'h0035), ip_id, 32'h0a00_0035, timely[1]));
+      send_serial(1, piece_frame(16'h0036, next_sn(16'h0036), ip_id, 32'h0a00_0036, stalled[1]));
+      drain(300);
+      read_port('h035);
+      read_port('h036);
+      reg_check(16'h0c00 + REASSEMBLED);
+      $display("age limit %0d, opened at phase %0d: opened at %0d us, both open at %0d us (+%0d) and completed",
+               limit, opening_phase, opened, time_us, time_us - opened);
+      review_age_all();
+      return;
+    end
+
+    // just inside the limit
+    boundary = age_boundary(opened, limit);
+    run_time_to(boundary - 32'd1);
+    send_serial(0, piece_frame(16'h0035, next_sn(16'h0035), ip_id, 32'h0a00_0035, timely[1]));
+    drain(300);
+    read_port('h035);
+    reg_read(16'h0c00 + AGE_OUT, value);
+    if (value != start_count) begin
+      fail($sformatf("age_out %0d, expected %0d at %0d us after opening, before the boundary at %0d us",
+                     value, start_count, time_us - opened, boundary - opened));
+    end
+    model.age(time_us);
+
+    // The last microsecond runs at the block's rate and the boundary is then held for 136 cycles. The
+    // jump after it brings the stored tick back to a count of zero, which never ages, so a free that
+    // comes later than the hold is never counted.
+    next_microsecond = $realtime + 1000.0;
+    time_mode = 1;
+    wait (time_us == boundary);
+    time_mode = 0;
+    repeat (135) @(posedge core_clk);
+    set_time(first_tick + 32'd65536);
+    reg_read(16'h0c00 + AGE_OUT, value);
+    if (value != start_count + 1) begin
+      fail($sformatf("age_out %0d, expected %0d within 136 cycles of the boundary at %0d us after opening",
+                     value, start_count + 1, boundary - opened));
+    end
+    model.age(boundary);
+
+    // the freed datagram's last fragment opens a context of its own
+    send_serial(1, piece_frame(16'h0036, next_sn(16'h0036), ip_id, 32'h0a00_0036, stalled[1]));
+    drain(300);
+    read_port('h036);
+    reg_check(16'h0c00 + REASSEMBLED);
+    $display("age limit %0d, opened at phase %0d: opened at %0d us, completed at %0d (+%0d), freed at %0d (+%0d)",
+             limit, opening_phase, opened, boundary - 1, boundary - 1 - opened, boundary, boundary - opened);
+    review_age_all();
+  endtask
+
+  task automatic test_ageout();
+    bit [15:0] limits[$];
+
+    phase = "age-out setup";
+    configure_link(16'h0035, 255);
+    configure_link(16'h0036, 255);
+    configure_port('h035, 1'b0, 8'h35, 0, 4);
+    configure_port('h036, 1'b0, 8'h36, 4, 4);
+
+    limits = '{16'd0, 16'd1, 16'd63, 16'd64, 16'd65, 16'd10000, 16'd65409, 16'd65410, 16'd65535};
+    foreach (limits[i]) begin
+      ageout_case(limits[i], 0, 2 * i);
+      ageout_case(limits[i], 63, 2 * i + 1);
+    end
+    reg_write(16'h0c41, 32'd10000);
+    check_counters();
+  endtask
+
   task automatic run_test();
     start_block();
     case (test_name)
@@ -3011,12 +3138,15 @@
       "ports": test_ports();
       "registers": test_registers();
       "reset_net": test_reset_net();
-      "reset_core": test_reset_core();
+      "reset_core": begin
+        test_held_request();
+        test_reset_core();
+      end
       "reset_host": test_reset_host();
       "reset_min": test_reset_min();
       "timewrap": test_timewrap();
-      "held_request": test_held_request();
       "review": test_review();
+      "ageout": test_ageout();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
--- a/tb/rm_reference_model.sv
+++ b/tb/rm_reference_model.sv
@@ -418,12 +418,13 @@
       end
     endfunction
 
-    // age-out counts 64 us ticks, time_us[15:6], against age_limit[15:6]
+    // A context opened late in its tick has lived up to 63 us less than its ticks of time_us[15:6],
+    // so it is freed once 64 x ticks - 63 reaches age_limit, and never at a count of zero.
     function void age(bit [31:0] now);
       bit [9:0] elapsed;
       for (int i = open.size() - 1; i >= 0; i--) begin
         elapsed = now[15:6] - open[i].open_time[15:6];
-        if (elapsed > age_limit[15:6]) begin
+        if (elapsed != 0 && 64 * int'(elapsed) - 63 >= int'(age_limit)) begin
           open.delete(i);
           counter[AGE_OUT]++;
         end
