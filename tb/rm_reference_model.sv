`timescale 1ns/1ps

package rm_reference_model;

  typedef byte unsigned byte_queue_t[$];

  // counter index, address 0C00 plus index
  localparam int FRAME_GOOD_A = 0;
  localparam int FRAME_GOOD_B = 1;
  localparam int FCS_ERROR_A = 2;
  localparam int FCS_ERROR_B = 3;
  localparam int OVERSIZE_A = 4;
  localparam int OVERSIZE_B = 5;
  localparam int HEADER_ERROR_A = 6;
  localparam int HEADER_ERROR_B = 7;
  localparam int VL_MISS = 8;
  localparam int INTEGRITY_ERROR_A = 9;
  localparam int INTEGRITY_ERROR_B = 10;
  localparam int TWIN = 11;
  localparam int ACCEPTED = 12;
  localparam int DECIDED = 13;
  localparam int DECIDER_BUSY = 14;
  localparam int CONTEXT_FULL = 15;
  localparam int BLOCKS_FULL = 16;
  localparam int FRAGMENT_TOO_LONG = 17;
  localparam int AGE_OUT = 18;
  localparam int REASSEMBLED = 19;
  localparam int PORT_MISS = 20;
  localparam int PORT_BUSY = 21;
  localparam int MESSAGE_TOO_LONG = 22;
  localparam int QUEUE_OVERFLOW = 23;
  localparam int PUBLISHED = 24;
  localparam int ABORTED = 25;
  localparam int HOST_READS = 26;
  localparam int CONTEXT_EXPIRED = 27;
  localparam int COUNTERS = 28;

  localparam int MAX_FRAME = 1514;
  localparam bit [31:0] IDENTIFICATION = 32'h4d52_0104;

  typedef enum int {
    OUTCOME_FCS_ERROR,
    OUTCOME_OVERSIZE,
    OUTCOME_HEADER_ERROR,
    OUTCOME_VL_MISS,
    OUTCOME_INTEGRITY_ERROR,
    OUTCOME_TWIN,
    OUTCOME_ACCEPTED,
    OUTCOME_UNKNOWN_ENTRY
  } outcome_t;

  function automatic string counter_name(int index);
    string names[COUNTERS] = '{
      "frame_good_a", "frame_good_b", "fcs_error_a", "fcs_error_b", "oversize_a", "oversize_b",
      "header_error_a", "header_error_b", "vl_miss", "integrity_error_a", "integrity_error_b",
      "twin", "accepted", "decided", "decider_busy", "context_full", "blocks_full",
      "fragment_too_long", "age_out", "reassembled", "port_miss", "port_busy",
      "message_too_long", "queue_overflow", "published", "aborted", "host_reads",
      "context_expired"};
    return names[index];
  endfunction

  function automatic bit [7:0] next_sequence(bit [7:0] x);
    return (x == 8'd0 || x == 8'd255) ? 8'd1 : x + 8'd1;
  endfunction

  function automatic bit is_ahead(bit [7:0] s, bit [7:0] a);
    int distance;
    if (s == 0) return 0;
    distance = (a == 0) ? int'(s) : (int'(s) - int'(a) + 255) % 255;
    return distance >= 1 && distance <= 127;
  endfunction

  function automatic bit skew_expired(bit [31:0] now, bit [63:0] entry);
    bit [15:0] elapsed;
    elapsed = now[15:0] - entry[15:0];
    return int'(elapsed) > 32 * int'(entry[56:49]);
  endfunction

  class rm_message;
    int serial;
    byte unsigned data[$];
    bit [31:0] stamp_min;
    longint sent_cycle;
    longint ready_cycle;
    bit uncertain;

    function new(byte_queue_t bytes, bit [31:0] now, longint cycle, longint margin);
      data = bytes;
      serial = 0;
      for (int i = 0; i < 4 && i < bytes.size(); i++) begin
        serial |= int'(bytes[i]) << (8 * i);
      end
      stamp_min = now;
      sent_cycle = cycle;
      ready_cycle = cycle + margin;
      uncertain = 0;
    endfunction
  endclass

  class rm_port;
    rm_message history[$];
    rm_message queue[$];
    bit [10:0] head;
    bit [10:0] tail;
    bit [31:0] state;
    bit state_known;
    int slot;
    int slot_excluded;

    function new();
      history = {};
      queue = {};
      head = 0;
      tail = 0;
      state = 0;
      state_known = 0;
      slot = -1;
      slot_excluded = -1;
    endfunction

    function rm_port copy();
      rm_port other;
      other = new();
      other.history = history;
      other.queue = queue;
      other.head = head;
      other.tail = tail;
      other.state = state;
      other.state_known = state_known;
      other.slot = slot;
      other.slot_excluded = slot_excluded;
      return other;
    endfunction
  endclass

  // a message past its port-table access whose publish the bench holds back
  class rm_pending;
    int index;
    rm_message message;
    bit queuing;
    bit [10:0] tail;
  endclass

  class rm_datagram;
    bit [15:0] vl;
    bit [15:0] ip_id;
    bit [31:0] source_ip;
    bit [15:0] open_time;
    int received;
    int last_end;
    byte unsigned data[];

    function rm_datagram copy();
      rm_datagram other;
      other = new();
      other.vl = vl;
      other.ip_id = ip_id;
      other.source_ip = source_ip;
      other.open_time = open_time;
      other.received = received;
      other.last_end = last_end;
      other.data = data;
      return other;
    endfunction
  endclass

  class rm_model;
    int contexts;
    bit [63:0] link_table[1024];
    bit [1:0] link_known[1024];
    bit link_table_complete;
    bit [63:0] port_table[512];
    rm_port ports[512];
    bit [2:0] extent_log2;
    bit [15:0] age_limit;
    int unsigned counter[COUNTERS];
    int unsigned slack[COUNTERS];
    bit odd_compared[COUNTERS];
    rm_datagram open[$];
    longint publish_margin;
    string last_note;

    // With defer_publish set, a message that passes its port checks waits in pending until
    // publish_pending, and a write to the configuration half of its entry drops it first.
    bit defer_publish;
    rm_pending pending[$];

    // the read in progress; a configuration write to its port keeps the entry and port it read
    int read_index;
    bit read_rewritten;
    bit [63:0] read_entry;
    rm_port read_port;

    function new(int context_count = 96);
      contexts = context_count;
      link_table_complete = 0;
      for (int e = 0; e < 1024; e++) begin
        link_table[e] = 0;
        link_known[e] = 0;
      end
      for (int p = 0; p < 512; p++) begin
        port_table[p] = 0;
        ports[p] = new();
      end
      open = {};
      publish_margin = 1500;
      last_note = "";
      odd_compared = '{default: 1'b0};
      defer_publish = 0;
      pending = {};
      read_index = -1;
      read_rewritten = 0;
      core_reset();
    endfunction

    function rm_model copy();
      rm_model other;
      other = new(contexts);
      other.link_table = link_table;
      other.link_known = link_known;
      other.link_table_complete = link_table_complete;
      other.port_table = port_table;
      for (int p = 0; p < 512; p++) begin
        other.ports[p] = ports[p].copy();
      end
      other.extent_log2 = extent_log2;
      other.age_limit = age_limit;
      other.counter = counter;
      other.slack = slack;
      other.odd_compared = odd_compared;
      other.open = {};
      foreach (open[i]) begin
        other.open.push_back(open[i].copy());
      end
      other.publish_margin = publish_margin;
      other.defer_publish = defer_publish;
      other.pending = pending;
      other.read_index = read_index;
      other.read_rewritten = read_rewritten;
      other.read_entry = read_entry;
      if (read_port != null) begin
        other.read_port = read_port.copy();
      end
      return other;
    endfunction

    function void core_reset();
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] = 0;
        slack[i] = 0;
      end
      extent_log2 = 3'd4;
      age_limit = 16'd10000;
      open = {};
      pending = {};
      read_index = -1;
    endfunction

    // receive path

    // a frame whose payload a reset cuts after its decision is counted, and goes no further
    function outcome_t frame(int network, byte_queue_t data, bit fcs_error, bit [31:0] now, longint cycle,
                             bit payload_lost = 0);
      bit [15:0] vl;
      bit [15:0] total_length;
      bit [12:0] fragment_offset;
      bit more_fragments;
      bit fragment;
      bit [31:0] sum;
      bit header_ok;
      outcome_t outcome;
      byte_queue_t payload;

      if (fcs_error) begin
        counter[FCS_ERROR_A + network]++;
        return OUTCOME_FCS_ERROR;
      end
      if (data.size() > MAX_FRAME) begin
        counter[OVERSIZE_A + network]++;
        return OUTCOME_OVERSIZE;
      end
      counter[FRAME_GOOD_A + network]++;

      // header checks
      header_ok = data.size() >= 35;
      if (header_ok) begin
        vl = {data[4], data[5]};
        total_length = {data[16], data[17]};
        more_fragments = data[20][5];
        fragment_offset = {data[20][4:0], data[21]};
        fragment = more_fragments || fragment_offset != 0;
        sum = 0;
        for (int i = 14; i < 34; i += 2) begin
          sum += {data[i], data[i + 1]};
        end
        while (sum[31:16] != 0) begin
          sum = sum[15:0] + sum[31:16];
        end
        header_ok = data[0] == 8'h03 && data[1] == 0 && data[2] == 0 && data[3] == 0
                    && data[12] == 8'h08 && data[13] == 8'h00 && data[14] == 8'h45
                    && data[23] == 8'd17 && sum[15:0] == 16'hffff
                    && data.size() == 14 + int'(total_length) + 1
                    && int'(total_length) >= (fragment ? 21 : 28);
      end
      if (!header_ok) begin
        counter[HEADER_ERROR_A + network]++;
        return OUTCOME_HEADER_ERROR;
      end

      outcome = decide(network, vl, data[data.size() - 1], now);
      if (outcome != OUTCOME_ACCEPTED || payload_lost) begin
        return outcome;
      end

      for (int i = 34; i < data.size() - 1; i++) begin
        payload.push_back(data[i]);
      end
      if (fragment) begin
        reassemble(vl, {data[18], data[19]}, {data[26], data[27], data[28], data[29]},
                   fragment_offset, more_fragments, payload, now, cycle);
      end else begin
        deliver(vl, payload, now, cycle);
      end
      return OUTCOME_ACCEPTED;
    endfunction

    function outcome_t decide(int network, bit [15:0] vl, bit [7:0] s, bit [31:0] now);
      bit [63:0] entry;
      bit seen;
      bit [7:0] last;
      bit pass;
      int index;
      index = vl[9:0];
      entry = link_table[index];
      if (!link_known[index][1] || (entry[63] && !link_known[index][0])) begin
        last_note = $sformatf("frame on vl %04h with an unknown link context", vl);
        return OUTCOME_UNKNOWN_ENTRY;
      end
      counter[DECIDED]++;
      if (!entry[63] || entry[62:57] != vl[15:10]) begin
        counter[VL_MISS]++;
        return OUTCOME_VL_MISS;
      end

      // integrity per network
      seen = network == 0 ? entry[48] : entry[39];
      last = network == 0 ? entry[47:40] : entry[38:31];
      pass = !seen || s == 0 || s == next_sequence(last) || s == next_sequence(next_sequence(last));
      if (network == 0) begin
        entry[48] = 1'b1;
        entry[47:40] = s;
      end else begin
        entry[39] = 1'b1;
        entry[38:31] = s;
      end
      if (!pass) begin
        link_table[index] = entry;
        counter[INTEGRITY_ERROR_A + network]++;
        return OUTCOME_INTEGRITY_ERROR;
      end

      // redundancy
      if (!entry[30] || skew_expired(now, entry) || is_ahead(s, entry[29:22])) begin
        entry[30] = 1'b1;
        entry[29:22] = s;
        entry[15:0] = now[15:0];
        link_table[index] = entry;
        counter[ACCEPTED]++;
        return OUTCOME_ACCEPTED;
      end
      link_table[index] = entry;
      counter[TWIN]++;
      return OUTCOME_TWIN;
    endfunction

    // the sweep, once it has visited every entry at this time
    function void sweep(bit [31:0] now);
      for (int e = 0; e < 1024; e++) begin
        if (link_known[e] == 2'b11 && link_table[e][63] && link_table[e][30]
            && skew_expired(now, link_table[e])) begin
          link_table[e][30] = 1'b0;
          counter[CONTEXT_EXPIRED]++;
        end
      end
    endfunction

    // reassembly

    function void reassemble(bit [15:0] vl, bit [15:0] ip_id, bit [31:0] source_ip,
                             bit [12:0] fragment_offset, bit more_fragments, byte_queue_t payload,
                             bit [31:0] now, longint cycle);
      rm_datagram datagram;
      int found;
      int extent;
      int start;
      int finish;
      byte_queue_t whole;

      // contexts keep VL bits 9:0 only, so a fragment of a retagged VL joins the old VL's datagram
      found = -1;
      foreach (open[i]) begin
        if (open[i].vl[9:0] == vl[9:0] && open[i].ip_id == ip_id && open[i].source_ip == source_ip) begin
          found = i;
        end
      end
      extent = 64 << extent_log2;
      if (found < 0) begin
        if (open.size() >= contexts) begin
          counter[CONTEXT_FULL]++;
          return;
        end
        if (open.size() >= (512 >> extent_log2)) begin
          counter[BLOCKS_FULL]++;
          return;
        end
        datagram = new();
        datagram.vl = vl;
        datagram.ip_id = ip_id;
        datagram.source_ip = source_ip;
        datagram.open_time = now[15:0];
        datagram.received = 0;
        datagram.last_end = -1;
        datagram.data = new[extent];
        open.push_back(datagram);
        found = open.size() - 1;
      end
      datagram = open[found];

      start = 8 * int'(fragment_offset);
      finish = start + payload.size();
      if (finish > datagram.data.size()) begin
        counter[FRAGMENT_TOO_LONG]++;
        open.delete(found);
        return;
      end
      foreach (payload[i]) begin
        datagram.data[start + i] = payload[i];
      end
      datagram.received += payload.size();
      if (!more_fragments) begin
        datagram.last_end = finish;
      end
      if (datagram.last_end >= 0 && datagram.received == datagram.last_end) begin
        counter[REASSEMBLED]++;
        for (int i = 0; i < datagram.last_end; i++) begin
          whole.push_back(datagram.data[i]);
        end
        open.delete(found);
        deliver(vl, whole, now, cycle);
      end
    endfunction

    // A context opened late in its tick has lived up to 63 us less than its ticks of time_us[15:6],
    // so it is freed once 64 x ticks - 63 reaches age_limit, and never at a count of zero.
    function void age(bit [31:0] now);
      bit [9:0] elapsed;
      for (int i = open.size() - 1; i >= 0; i--) begin
        elapsed = now[15:6] - open[i].open_time[15:6];
        if (elapsed != 0 && 64 * int'(elapsed) - 63 >= int'(age_limit)) begin
          open.delete(i);
          counter[AGE_OUT]++;
        end
      end
    endfunction

    function int open_datagrams();
      return open.size();
    endfunction

    // port manager

    function void deliver(bit [15:0] vl, byte_queue_t datagram, bit [31:0] now, longint cycle);
      int index;
      bit [63:0] entry;
      byte_queue_t bytes;
      rm_message message;
      rm_pending held;
      int words;
      int ring;
      int used;

      index = {datagram[2][0], datagram[3]};
      entry = port_table[index];
      if (!entry[63] || entry[61:54] != vl[7:0]) begin
        counter[PORT_MISS]++;
        return;
      end
      for (int i = 8; i < datagram.size(); i++) begin
        bytes.push_back(datagram[i]);
      end
      message = new(bytes, now, cycle, publish_margin + bytes.size() / 4);
      words = (bytes.size() + 7) / 8;
      held = new();
      held.index = index;
      held.message = message;
      held.queuing = entry[62];

      if (!entry[62]) begin
        if (words > 8 * int'(entry[45:38]) - 1) begin
          counter[MESSAGE_TOO_LONG]++;
          return;
        end
      end else begin
        ring = 8 * int'(entry[45:38]);
        used = (int'(ports[index].tail) - int'(ports[index].head) + ring) % ring;
        if (used + words + 1 > ring - 1) begin
          counter[QUEUE_OVERFLOW]++;
          return;
        end
        held.tail = 11'((int'(ports[index].tail) + words + 1) % ring);
      end
      if (defer_publish) begin
        pending.push_back(held);
      end else begin
        publish(held);
      end
    endfunction

    // the publish writes only slot or tail, as computed at the message's table access
    function void publish(rm_pending held);
      rm_port port;
      port = ports[held.index];
      if (!held.queuing) begin
        port.history.push_back(held.message);
        port.slot_excluded = port.slot >= 0 ? port.slot : -1;
        port.slot = -1;
      end else begin
        port.queue.push_back(held.message);
        port.tail = held.tail;
      end
      counter[PUBLISHED]++;
    endfunction

    function void publish_pending();
      foreach (pending[i]) begin
        publish(pending[i]);
      end
      pending = {};
    endfunction

    // a read's table access has passed
    function void read_started(int index);
      read_index = index;
      read_rewritten = 0;
    endfunction

    // host read reply as taken
    function bit check_reply(int index, bit [63:0] words[$], bit [7:0] keeps[$], bit lasts[$],
                             longint accept_cycle, bit [31:0] now, output string why);
      bit [63:0] entry;
      bit [63:0] header;
      rm_port port;
      int newest_ready;
      int chosen;

      why = "";
      entry = port_table[index];
      port = ports[index];

      // a read whose port was configured again after its table access removes nothing
      if (index == read_index && read_rewritten) begin
        entry = read_entry;
        port = read_port;
      end
      read_index = -1;
      read_rewritten = 0;
      if (words.size() == 0) begin
        why = "empty reply";
        return 0;
      end
      header = words[0];
      if (header[18] !== !entry[63] || header[17] !== entry[62] || header[31:19] !== 0) begin
        why = $sformatf("reply header %016h has wrong flags for port entry %016h", header, entry);
        return 0;
      end

      // no message
      if (!header[16]) begin
        if (header !== {32'd0, 13'd0, !entry[63], entry[62], 1'b0, 16'd0} || words.size() != 1
            || !lasts[0] || keeps[0] !== 8'hff) begin
          why = $sformatf("empty reply malformed: header %016h, %0d words", header, words.size());
          return 0;
        end
        if (!entry[63]) begin
          return 1;
        end
        if (entry[62]) begin
          if (port.queue.size() != 0 && port.queue[0].ready_cycle <= accept_cycle) begin
            why = $sformatf("queue read empty, expected message %0d", port.queue[0].serial);
            return 0;
          end
          return 1;
        end
        foreach (port.history[i]) begin
          if (port.history[i].ready_cycle <= accept_cycle) begin
            why = $sformatf("sampling read empty, expected message %0d", port.history[i].serial);
            return 0;
          end
        end
        return 1;
      end

      if (!entry[63]) begin
        why = "disabled port returned a message";
        return 0;
      end

      // queuing port returns its head
      if (entry[62]) begin
        if (port.queue.size() == 0 || port.queue[0].sent_cycle > accept_cycle) begin
          why = $sformatf("queue read returned length %0d, stamp %08h, but the queue is empty",
                          header[15:0], header[63:32]);
          return 0;
        end
        if (!message_matches(port.queue[0], words, keeps, lasts, now, why)) begin
          return 0;
        end
        port.head = 11'((int'(port.head) + 1 + (port.queue[0].data.size() + 7) / 8)
                        % (8 * int'(entry[45:38])));
        void'(port.queue.pop_front());
        return 1;
      end

      // sampling reply no older than the newest visible message
      newest_ready = -1;
      foreach (port.history[i]) begin
        if (port.history[i].ready_cycle <= accept_cycle) begin
          newest_ready = i;
        end
      end
      chosen = -1;
      for (int i = port.history.size() - 1; i >= 0 && i >= newest_ready; i--) begin
        if (chosen < 0 && port.history[i].sent_cycle <= accept_cycle
            && message_matches(port.history[i], words, keeps, lasts, now, why)) begin
          chosen = i;
        end
      end
      if (chosen < 0) begin
        why = $sformatf("sampling reply (length %0d, serial %0d) matches no allowed message: %s",
                        header[15:0], words.size() > 1 ? int'(words[1][31:0]) : -1, why);
        return 0;
      end
      while (chosen > 0) begin
        void'(port.history.pop_front());
        chosen--;
      end
      return 1;
    endfunction

    function bit message_matches(rm_message message, bit [63:0] words[$], bit [7:0] keeps[$],
                                 bit lasts[$], bit [31:0] now, output string why);
      int length;
      int expected_words;
      bit [7:0] keep;
      bit [63:0] header;
      length = message.data.size();
      expected_words = 1 + (length + 7) / 8;
      header = words[0];
      why = "";
      if (header[15:0] != length) begin
        why = $sformatf("length %0d, expected %0d (serial %0d)", header[15:0], length, message.serial);
        return 0;
      end
      if (header[63:32] < message.stamp_min || header[63:32] > now) begin
        why = $sformatf("stamp %08h outside %08h to %08h", header[63:32], message.stamp_min, now);
        return 0;
      end
      if (words.size() != expected_words) begin
        why = $sformatf("%0d words, expected %0d", words.size(), expected_words);
        return 0;
      end
      for (int w = 0; w < expected_words; w++) begin
        keep = 8'hff;
        if (w == expected_words - 1 && w > 0 && length % 8 != 0) begin
          keep = 8'((1 << (length % 8)) - 1);
        end
        if (keeps[w] !== keep || lasts[w] !== (w == expected_words - 1)) begin
          why = $sformatf("word %0d keep %02h last %0d, expected %02h %0d", w, keeps[w], lasts[w],
                          keep, w == expected_words - 1);
          return 0;
        end
        if (w > 0) begin
          for (int b = 0; b < 8; b++) begin
            if (keep[b] && words[w][8 * b +: 8] !== message.data[8 * (w - 1) + b]) begin
              why = $sformatf("byte %0d is %02h, expected %02h (serial %0d)", 8 * (w - 1) + b,
                              words[w][8 * b +: 8], message.data[8 * (w - 1) + b], message.serial);
              return 0;
            end
          end
        end
      end
      return 1;
    endfunction

    // everything sent so far must now be visible
    function void settle_ports(longint cycle);
      for (int p = 0; p < 512; p++) begin
        foreach (ports[p].history[i]) begin
          if (ports[p].history[i].ready_cycle > cycle && !ports[p].history[i].uncertain) begin
            ports[p].history[i].ready_cycle = cycle;
          end
        end
        foreach (ports[p].queue[i]) begin
          if (ports[p].queue[i].ready_cycle > cycle) begin
            ports[p].queue[i].ready_cycle = cycle;
          end
        end
      end
    endfunction

    // messages that a reset may have cut off: any whole one of them may show
    function void unsettle_port(int index);
      foreach (ports[index].history[i]) begin
        ports[index].history[i].ready_cycle = 64'h7fff_ffff_ffff_ffff;
        ports[index].history[i].uncertain = 1;
      end
      ports[index].slot = -1;
      ports[index].slot_excluded = -1;
    endfunction

    // register port

    function void register_write(bit [15:0] address, bit [31:0] data);
      int index;
      if (address < 16'h0800) begin
        index = address[10:1];
        if (address[0]) begin
          link_table[index][63:32] = data;
        end else begin
          link_table[index][31:0] = data;
        end
        link_known[index][address[0]] = 1'b1;
      end else if (address < 16'h0c00) begin
        index = address[9:1];
        if (address[0]) begin
          configuration_written(index);
          port_table[index][63:32] = data;
        end else begin
          port_table[index][31:0] = data;
          port_state_written(index, data);
        end
      end else if (address == 16'h0c40) begin
        extent_log2 = data[2:0];
      end else if (address == 16'h0c41) begin
        age_limit = data[15:0];
      end
    endfunction

    // Every message to the port past its table access and not yet published is dropped and counted in
    // port_miss, and a read in progress keeps the entry and the port as its table access found them.
    function void configuration_written(int index);
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i].index == index) begin
          pending.delete(i);
          counter[PORT_MISS]++;
        end
      end
      if (index == read_index && !read_rewritten) begin
        read_rewritten = 1;
        read_entry = port_table[index];
        read_port = ports[index].copy();
      end
    endfunction

    function void port_state_written(int index, bit [31:0] data);
      rm_port port;
      port = ports[index];
      port.state = data;
      port.state_known = 1;
      port.slot = data[1:0];
      port.slot_excluded = -1;
      port.head = data[10:0];
      port.tail = data[21:11];

      // the state of a disabled port is read by the kind that it is configured as next
      if ((port_table[index][62] || !port_table[index][63]) && data[10:0] == data[21:11]) begin
        port.queue = {};
      end
      if ((!port_table[index][62] || !port_table[index][63]) && data[1:0] == 2'd3) begin
        port.history = {};
      end
    endfunction

    // expected read data; a sampling slot that is not yet known is taken from the read
    function bit check_register(bit [15:0] address, bit [31:0] data, output string why);
      int index;
      bit [31:0] expected;
      rm_port port;
      why = "";
      if (address < 16'h0800) begin
        index = address[10:1];
        if (!link_known[index][address[0]]) begin
          return 1;
        end
        expected = address[0] ? link_table[index][63:32] : link_table[index][31:0];
      end else if (address < 16'h0c00) begin
        index = address[9:1];
        port = ports[index];
        if (address[0]) begin
          expected = port_table[index][63:32];
        end else if (!port.state_known) begin
          return 1;
        end else if (port_table[index][62]) begin
          expected = {port.state[31:22], port.tail, port.head};
        end else if (port.slot >= 0) begin
          expected = {port.state[31:2], 2'(port.slot)};
        end else begin
          if (data[31:2] !== port.state[31:2] || data[1:0] === 2'd3
              || int'(data[1:0]) == port.slot_excluded) begin
            why = $sformatf("port %03h state %08h, expected %08h with a new slot other than %0d",
                            index, data, port.state, port.slot_excluded);
            return 0;
          end
          port.slot = data[1:0];
          return 1;
        end
      end else if (address < 16'h0c00 + COUNTERS) begin
        return check_counter(address - 16'h0c00, data, why);
      end else if (address == 16'h0c40) begin
        expected = {29'd0, extent_log2};
      end else if (address == 16'h0c41) begin
        expected = {16'd0, age_limit};
      end else if (address == 16'h0c42) begin
        expected = IDENTIFICATION;
      end else begin
        expected = 0;
      end
      if (data !== expected) begin
        why = $sformatf("register %04h read %08h, expected %08h", address, data, expected);
        return 0;
      end
      return 1;
    endfunction

    function bit check_counter(int index, bit [31:0] value, output string why);
      longint low;
      longint high;
      why = "";
      low = counter[index];
      high = longint'(counter[index]) + slack[index];
      if (index == DECIDER_BUSY) begin
        low = 4 * longint'(counter[DECIDED]);
        high = 4 * (longint'(counter[DECIDED]) + slack[DECIDED]);
      end
      if (index == CONTEXT_EXPIRED && !link_table_complete) begin
        high = 64'hffff_ffff;
      end
      if (value === 32'bx || longint'(value) < low || longint'(value) > high) begin
        if (low == high) begin
          why = $sformatf("counter %s is %0d, expected %0d", counter_name(index), value, low);
        end else begin
          why = $sformatf("counter %s is %0d, expected %0d to %0d", counter_name(index), value, low, high);
        end
        return 0;
      end

      // an exact match at an odd total, where a counter that flips a high bit on each count reads wrong
      if (low == high && low[0]) begin
        odd_compared[index] = 1'b1;
      end
      return 1;
    endfunction

    // take a counter that a reset left uncertain, if it lies in range
    function bit adopt_counter(int index, bit [31:0] value, output string why);
      bit ok;
      ok = check_counter(index, value, why);
      if (index != DECIDER_BUSY) begin
        counter[index] = value;
      end
      slack[index] = 0;
      return ok;
    endfunction

  endclass

endpackage
