`timescale 1ns/1ps

package rm_frames;
  import rm_reference_model::byte_queue_t;

  class rm_frame;
    byte unsigned data[$];
    bit fcs_error;
    int gap;
    int serial;
    bit payload_lost;

    function new();
      data = {};
      fcs_error = 0;
      gap = 0;
      serial = 0;
      payload_lost = 0;
    endfunction
  endclass

  // header field corruptions
  typedef enum int {
    CORRUPT_NONE,
    CORRUPT_DESTINATION,
    CORRUPT_ETHERTYPE,
    CORRUPT_VERSION,
    CORRUPT_PROTOCOL,
    CORRUPT_CHECKSUM,
    CORRUPT_LENGTH_LONG,
    CORRUPT_LENGTH_SHORT
  } corruption_t;

  function automatic byte_queue_t make_message(int serial, int length);
    byte_queue_t message;
    for (int i = 0; i < length; i++) begin
      if (i < 4) begin
        message.push_back(8'(serial >> (8 * i)));
      end else begin
        message.push_back(8'($urandom));
      end
    end
    return message;
  endfunction

  // udp header in front of a message
  function automatic byte_queue_t udp_datagram(int port, byte_queue_t message);
    byte_queue_t datagram;
    int length;
    length = 8 + message.size();
    datagram.push_back(8'h27);
    datagram.push_back(8'h10);
    datagram.push_back(8'(port >> 8));
    datagram.push_back(8'(port));
    datagram.push_back(8'(length >> 8));
    datagram.push_back(8'(length));
    datagram.push_back(8'h00);
    datagram.push_back(8'h00);
    foreach (message[i]) begin
      datagram.push_back(message[i]);
    end
    return datagram;
  endfunction

  function automatic bit [15:0] ip_checksum(byte_queue_t frame);
    bit [31:0] sum;
    sum = 0;
    for (int i = 14; i < 34; i += 2) begin
      sum += {frame[i], frame[i + 1]};
    end
    while (sum[31:16] != 0) begin
      sum = sum[15:0] + sum[31:16];
    end
    return ~sum[15:0];
  endfunction

  function automatic rm_frame make_frame(bit [15:0] vl, bit [7:0] sequence_number, bit [15:0] ip_id,
                                         bit [31:0] source_ip, bit [12:0] fragment_offset,
                                         bit more_fragments, byte_queue_t payload,
                                         corruption_t corruption = CORRUPT_NONE);
    rm_frame frame;
    bit [15:0] total_length;
    bit [15:0] checksum;
    frame = new();
    total_length = 16'(20 + payload.size());

    // mac header
    frame.data = {8'h03, 8'h00, 8'h00, 8'h00, vl[15:8], vl[7:0],
                  8'h02, 8'h00, 8'h00, 8'h00, 8'h00, vl[7:0], 8'h08, 8'h00};

    // ip header
    frame.data.push_back(8'h45);
    frame.data.push_back(8'h00);
    frame.data.push_back(total_length[15:8]);
    frame.data.push_back(total_length[7:0]);
    frame.data.push_back(ip_id[15:8]);
    frame.data.push_back(ip_id[7:0]);
    frame.data.push_back({2'b00, more_fragments, fragment_offset[12:8]});
    frame.data.push_back(fragment_offset[7:0]);
    frame.data.push_back(8'h01);
    frame.data.push_back(8'd17);
    frame.data.push_back(8'h00);
    frame.data.push_back(8'h00);
    frame.data.push_back(source_ip[31:24]);
    frame.data.push_back(source_ip[23:16]);
    frame.data.push_back(source_ip[15:8]);
    frame.data.push_back(source_ip[7:0]);
    frame.data.push_back(8'he0);
    frame.data.push_back(8'he0);
    frame.data.push_back(vl[15:8]);
    frame.data.push_back(vl[7:0]);

    foreach (payload[i]) begin
      frame.data.push_back(payload[i]);
    end
    frame.data.push_back(sequence_number);

    // corruptions that the checksum covers are made before it is set
    case (corruption)
      CORRUPT_VERSION: frame.data[14] = 8'h46;
      CORRUPT_PROTOCOL: frame.data[23] = 8'd6;
      default: ;
    endcase

    checksum = ip_checksum(frame.data);
    frame.data[24] = checksum[15:8];
    frame.data[25] = checksum[7:0];

    case (corruption)
      CORRUPT_DESTINATION: frame.data[3] = 8'h01;
      CORRUPT_ETHERTYPE: frame.data[13] = 8'h06;
      CORRUPT_CHECKSUM: frame.data[25] = frame.data[25] ^ 8'h10;
      CORRUPT_LENGTH_LONG: frame.data.insert(frame.data.size() - 1, 8'h5a);
      CORRUPT_LENGTH_SHORT: frame.data.delete(frame.data.size() - 2);
      default: ;
    endcase
    return frame;
  endfunction

  // raw frame of a given length for oversize tests
  function automatic rm_frame make_long_frame(bit [15:0] vl, int length);
    rm_frame frame;
    byte_queue_t payload;
    for (int i = 0; i < length - 35; i++) begin
      payload.push_back(8'(i));
    end
    frame = make_frame(vl, 8'd1, 16'h0bad, 32'h0a000001, 13'd0, 1'b0, payload);
    return frame;
  endfunction

  class rm_fragment;
    bit [12:0] offset;
    bit more;
    byte unsigned data[$];
  endclass

  // pieces of a datagram, each a multiple of 8 bytes but the last
  function automatic void split_datagram(byte_queue_t datagram, int piece, ref rm_fragment pieces[$]);
    rm_fragment fragment;
    int start;
    pieces = {};
    start = 0;
    while (start < datagram.size()) begin
      fragment = new();
      fragment.offset = 13'(start / 8);
      for (int i = start; i < start + piece && i < datagram.size(); i++) begin
        fragment.data.push_back(datagram[i]);
      end
      start += piece;
      fragment.more = start < datagram.size();
      pieces.push_back(fragment);
    end
  endfunction

  function automatic rm_frame copy_frame(rm_frame original, bit fcs_error, int gap);
    rm_frame frame;
    frame = new();
    frame.data = original.data;
    frame.fcs_error = fcs_error;
    frame.gap = gap;
    frame.serial = original.serial;
    frame.payload_lost = original.payload_lost;
    return frame;
  endfunction

endpackage
