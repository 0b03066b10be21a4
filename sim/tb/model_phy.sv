`timescale 1ps/1ps
// Gigabit PHY and host: UDP register access and ARP over RGMII
// Delays come from knobs that are never zero
/* verilator lint_off ZERODLY */
module model_phy #(
  parameter logic [47:0] HOST_MAC  = 48'h02_48_4F_53_54_01,
  parameter logic [31:0] HOST_IP   = 32'hC0A8_0102,
  parameter logic [15:0] HOST_PORT = 16'd49152,
  parameter logic [15:0] HUB_PORT  = 16'h5054
) (
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd,
  input  logic       phy_reset_n
);

  // Knobs
  logic [31:0] hub_ip;
  int unsigned rx_period_ps;
  int unsigned tx_sample_ps;
  int unsigned reply_timeout_ns;
  int unsigned mac_timeout_ns;

  initial begin
    if (!$value$plusargs("hub_ip=%h", hub_ip)) hub_ip = 32'hC0A8_010A;
    if (!$value$plusargs("phy_period_ps=%d", rx_period_ps)) rx_period_ps = 8000;
    if (!$value$plusargs("phy_tx_sample_ps=%d", tx_sample_ps)) tx_sample_ps = 2000;
    if (!$value$plusargs("reg_timeout_ns=%d", reply_timeout_ns)) reply_timeout_ns = 40000;
    mac_timeout_ns = reply_timeout_ns;
  end

  // Observations
  int unsigned errors;
  int unsigned requests_sent;
  int unsigned replies_seen;
  int unsigned stray_frames;
  int unsigned arp_replies;
  logic [47:0] hub_mac;
  logic        hub_mac_known;

  initial begin
    errors = 0;
    requests_sent = 0;
    replies_seen = 0;
    stray_frames = 0;
    arp_replies = 0;
    hub_mac = '0;
    hub_mac_known = 1'b0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR phy: %s", $time, message);
  endfunction

  // Checksums
  function automatic logic [31:0] ethernet_crc(input logic [7:0] data[$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[n]) begin
      crc ^= {24'b0, data[n]};
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ip_checksum(input logic [7:0] data[$], input int first, input int count);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += {16'b0, data[first + i], data[first + i + 1]};
    while (sum[31:16] != 0)
      sum = {16'b0, sum[15:0]} + {16'b0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  function automatic void put16(ref logic [7:0] q[$], input logic [15:0] v);
    q.push_back(v[15:8]);
    q.push_back(v[7:0]);
  endfunction

  function automatic void put32(ref logic [7:0] q[$], input logic [31:0] v);
    put16(q, v[31:16]);
    put16(q, v[15:0]);
  endfunction

  function automatic void put48(ref logic [7:0] q[$], input logic [47:0] v);
    put16(q, v[47:32]);
    put32(q, v[31:0]);
  endfunction

  function automatic logic [15:0] get16(input logic [7:0] q[$], input int at);
    return {q[at], q[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input logic [7:0] q[$], input int at);
    return {q[at], q[at + 1], q[at + 2], q[at + 3]};
  endfunction

  function automatic logic [47:0] get48(input logic [7:0] q[$], input int at);
    return {get16(q, at), get32(q, at + 2)};
  endfunction

  // Receive clock toward the hub
  // RXC is delayed by a quarter period against the data, as a PHY with
  // its receive clock delay enabled does, so the hub samples mid-nibble.
  logic phy_clk;
  initial begin
    phy_clk = 1'b0;
    #1234;
    forever #(rx_period_ps / 2) phy_clk = ~phy_clk;
  end
  always @(phy_clk) rgmii_rxc <= #(rx_period_ps / 4) phy_clk;

  // Transmit toward the hub
  logic [7:0] tx_queue[$][$];
  logic [7:0] tx_byte;
  logic       tx_valid;
  int         tx_gap;

  initial begin
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'h0;
    tx_valid = 1'b0;
    tx_byte = 8'h00;
    tx_gap = 0;
  end

  // Bytes go out low nibble first, with TX_CTL carrying RX_DV on both edges
  always @(phy_clk) begin
    if (phy_clk) begin
      tx_valid = 1'b0;
      if (tx_gap > 0) begin
        tx_gap--;
      end else if (tx_queue.size() > 0 && tx_queue[0].size() > 0) begin
        tx_byte = tx_queue[0].pop_front();
        tx_valid = 1'b1;
        if (tx_queue[0].size() == 0) begin
          void'(tx_queue.pop_front());
          tx_gap = 12;
        end
      end
      rgmii_rxd = tx_byte[3:0];
    end else begin
      rgmii_rxd = tx_byte[7:4];
    end
    rgmii_rx_ctl = tx_valid;
  end

  function automatic void send_ethernet(input logic [47:0] destination, input logic [15:0] ethertype,
                                        input logic [7:0] body[$]);
    logic [7:0] frame[$];
    logic [7:0] wire_bytes[$];
    logic [31:0] fcs;
    put48(frame, destination);
    put48(frame, HOST_MAC);
    put16(frame, ethertype);
    foreach (body[i]) frame.push_back(body[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = ethernet_crc(frame);
    for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[i]) wire_bytes.push_back(frame[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
    tx_queue.push_back(wire_bytes);
  endfunction

  function automatic void send_arp(input logic [15:0] operation, input logic [47:0] target_mac,
                                   input logic [31:0] target_ip, input logic [47:0] destination);
    logic [7:0] body[$];
    put16(body, 16'h0001);
    put16(body, 16'h0800);
    body.push_back(8'd6);
    body.push_back(8'd4);
    put16(body, operation);
    put48(body, HOST_MAC);
    put32(body, HOST_IP);
    put48(body, target_mac);
    put32(body, target_ip);
    send_ethernet(destination, 16'h0806, body);
  endfunction

  function automatic void send_udp(input logic [7:0] payload[$]);
    logic [7:0] body[$];
    logic [15:0] checksum;
    logic [15:0] ip_length;
    ip_length = 16'(28 + payload.size());
    body.push_back(8'h45);
    body.push_back(8'h00);
    put16(body, ip_length);
    put16(body, 16'(requests_sent));
    put16(body, 16'h4000);
    body.push_back(8'd64);
    body.push_back(8'd17);
    put16(body, 16'h0000);
    put32(body, HOST_IP);
    put32(body, hub_ip);
    checksum = ip_checksum(body, 0, 20);
    body[10] = checksum[15:8];
    body[11] = checksum[7:0];
    put16(body, HOST_PORT);
    put16(body, HUB_PORT);
    put16(body, 16'(8 + payload.size()));
    put16(body, 16'h0000);
    foreach (payload[i]) body.push_back(payload[i]);
    send_ethernet(hub_mac, 16'h0800, body);
  endfunction

  // Receive from the hub
  // Data is sampled a fixed time after each TXC edge, standing in for the
  // PHY's transmit clock delay. Any change too close to that point is flagged.
  logic [7:0] rx_frame[$];
  logic [7:0] replies[$][$];
  logic       rx_active;
  time        last_change;
  logic [3:0] nibble_low;
  logic       ctl_rise;

  initial begin
    rx_active = 1'b0;
    last_change = 0;
  end

  always @(rgmii_txd or rgmii_tx_ctl) last_change = $time;

  function automatic void check_window();
    if (phy_reset_n && $time - last_change < 400 && last_change > 0)
      fail($sformatf("RGMII transmit data changed %0d ps before the sample point", $time - last_change));
  endfunction

  initial begin
    forever begin
      @(posedge rgmii_txc);
      #(tx_sample_ps);
      check_window();
      nibble_low = rgmii_txd;
      ctl_rise = rgmii_tx_ctl;
      @(negedge rgmii_txc);
      #(tx_sample_ps);
      check_window();
      if (ctl_rise) begin
        if (ctl_rise ^ rgmii_tx_ctl)
          fail("RGMII transmit error signalled");
        rx_frame.push_back({rgmii_txd, nibble_low});
        rx_active = 1'b1;
      end else if (rx_active) begin
        rx_active = 1'b0;
        receive_frame(rx_frame);
        rx_frame.delete();
      end
    end
  end

  function automatic void receive_frame(input logic [7:0] wire_bytes[$]);
    logic [7:0] frame[$];
    logic [7:0] payload[$];
    logic [31:0] fcs;
    int start;
    int ip_length;
    start = 0;
    while (start < wire_bytes.size() && wire_bytes[start] == 8'h55) start++;
    if (start < 1 || start >= wire_bytes.size() || wire_bytes[start] != 8'hD5) begin
      fail("frame from the hub without preamble and SFD");
      return;
    end
    for (int i = start + 1; i < wire_bytes.size(); i++) frame.push_back(wire_bytes[i]);
    if (frame.size() < 64) begin
      fail($sformatf("short frame from the hub (%0d bytes)", frame.size()));
      return;
    end
    fcs = {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3], frame[frame.size() - 4]};
    repeat (4) void'(frame.pop_back());
    if (ethernet_crc(frame) != fcs) begin
      fail("bad FCS on a frame from the hub");
      return;
    end

    // ARP
    if (get16(frame, 12) == 16'h0806) begin
      if (get16(frame, 20) == 16'd2 && get32(frame, 28) == hub_ip && get48(frame, 32) == HOST_MAC) begin
        if (get48(frame, 22) != get48(frame, 6))
          fail("ARP reply sender does not match the frame source");
        hub_mac = get48(frame, 22);
        hub_mac_known = 1'b1;
        arp_replies++;
      end else if (get16(frame, 20) == 16'd1 && get32(frame, 38) == HOST_IP) begin
        send_arp(16'd2, get48(frame, 22), get32(frame, 28), get48(frame, 22));
      end else begin
        stray_frames++;
      end
      return;
    end

    // UDP reply
    if (get16(frame, 12) != 16'h0800 || frame[14] != 8'h45 || frame[23] != 8'd17) begin
      stray_frames++;
      return;
    end
    if (get48(frame, 0) != HOST_MAC || get48(frame, 6) != hub_mac)
      fail($sformatf("reply addressed %012h from %012h", get48(frame, 0), get48(frame, 6)));
    if (ip_checksum(frame, 14, 20) != 16'h0000)
      fail("bad IPv4 header checksum from the hub");
    if (get32(frame, 26) != hub_ip || get32(frame, 30) != HOST_IP)
      fail("reply with wrong IP addresses");
    if (get16(frame, 34) != HUB_PORT || get16(frame, 36) != HOST_PORT)
      fail("reply with wrong UDP ports");
    ip_length = int'(get16(frame, 16));
    if (ip_length < 28 || 14 + ip_length > frame.size()) begin
      fail("reply with bad IPv4 length");
      return;
    end
    if (int'(get16(frame, 38)) != ip_length - 20)
      fail("UDP length does not match the IPv4 length");
    for (int i = 42; i < 14 + ip_length; i++) payload.push_back(frame[i]);
    replies.push_back(payload);
    replies_seen++;
  endfunction

  // Register access
  logic [15:0] sequence_number;
  logic [7:0]  batch_opcode[64];
  logic [15:0] batch_address[64];
  logic [31:0] batch_data[64];
  logic [7:0]  batch_status[64];
  int          batch_count;
  logic        access_busy;

  initial begin
    sequence_number = 16'h0100;
    batch_count = 0;
    access_busy = 1'b0;
  end

  task automatic resolve_hub();
    time deadline;
    hub_mac_known = 1'b0;
    send_arp(16'd1, 48'h0, hub_ip, 48'hFFFF_FFFF_FFFF);
    deadline = $time + time'(mac_timeout_ns) * 1000;
    while (!hub_mac_known && $time < deadline) @(posedge phy_clk);
    if (!hub_mac_known) fail("no ARP reply from the hub");
  endtask

  function automatic void batch_clear();
    batch_count = 0;
  endfunction

  function automatic void batch_add(input logic [7:0] opcode, input logic [15:0] address, input logic [31:0] data);
    if (batch_count >= 64) begin
      fail("batch holds more than 64 operations");
      return;
    end
    batch_opcode[batch_count] = opcode;
    batch_address[batch_count] = address;
    batch_data[batch_count] = data;
    batch_count++;
  endfunction

  // Send the batch and wait for its reply. Results replace batch_data and
  // batch_status. With expect_reply clear, a reply is not required, and
  // answered is returned to the caller.
  // One server process does the work, because Verilator inlines every task
  // with a delay at each of its call sites.
  logic request_valid;
  logic request_expect;
  logic request_answered;

  initial begin
    request_valid = 1'b0;
    forever begin
      wait (request_valid === 1'b1);
      serve_batch(request_expect, request_answered);
      request_valid = 1'b0;
    end
  end

  task automatic batch_send(input logic expect_reply, output logic answered);
    wait (request_valid === 1'b0);
    request_expect = expect_reply;
    request_valid = 1'b1;
    wait (request_valid === 1'b0);
    answered = request_answered;
  endtask

  // A batch whose reply is required; without one the data reads as a marker
  task automatic batch_run();
    logic answered;
    batch_send(1'b1, answered);
    if (!answered)
      for (int i = 0; i < batch_count; i++) batch_data[i] = 32'hDEAD_DEAD;
  endtask

  task automatic serve_batch(input logic expect_reply, output logic answered);
    logic [7:0] request[$];
    logic [7:0] reply[$];
    time deadline;
    while (access_busy) @(posedge phy_clk);
    if (!hub_mac_known) resolve_hub();
    access_busy = 1'b1;
    answered = 1'b0;
    sequence_number++;
    put16(request, 16'h5054);
    put16(request, sequence_number);
    request.push_back(8'(batch_count));
    repeat (3) request.push_back(8'h00);
    for (int i = 0; i < batch_count; i++) begin
      request.push_back(batch_opcode[i]);
      request.push_back(8'h00);
      put16(request, batch_address[i]);
      put32(request, batch_data[i]);
    end
    replies.delete();
    send_udp(request);
    requests_sent++;
    deadline = $time + time'(reply_timeout_ns) * 1000;
    while ($time < deadline && !answered) begin
      @(posedge phy_clk);
      while (replies.size() > 0 && !answered) begin
        reply = replies.pop_front();
        if (reply.size() < 8 || get16(reply, 0) != 16'h5054) begin
          fail("reply without the register magic");
        end else if (get16(reply, 2) != sequence_number) begin
          fail($sformatf("reply sequence %04h, expected %04h", get16(reply, 2), sequence_number));
        end else begin
          answered = 1'b1;
          if (reply.size() != 8 + 8 * batch_count || int'(reply[4]) != batch_count) begin
            fail($sformatf("reply with %0d bytes and count %0d for %0d operations",
                           reply.size(), reply[4], batch_count));
          end else begin
            for (int i = 0; i < batch_count; i++) begin
              batch_status[i] = reply[8 + 8 * i];
              if ((batch_status[i] & 8'h3F) != batch_opcode[i])
                fail($sformatf("reply opcode %02h for request opcode %02h", batch_status[i], batch_opcode[i]));
              if (get16(reply, 8 + 8 * i + 2) != batch_address[i])
                fail($sformatf("reply address %04h for %04h", get16(reply, 8 + 8 * i + 2), batch_address[i]));
              if (batch_opcode[i] == 8'h02 && get32(reply, 8 + 8 * i + 4) != batch_data[i])
                fail($sformatf("write to %04h echoed %08h, wrote %08h", batch_address[i],
                               get32(reply, 8 + 8 * i + 4), batch_data[i]));
              batch_data[i] = get32(reply, 8 + 8 * i + 4);
            end
          end
        end
      end
    end
    if (expect_reply && !answered)
      fail($sformatf("no reply to request %04h", sequence_number));
    access_busy = 1'b0;
  endtask

  // Single mapped accesses; an unmapped or refused one is an error
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic answered;
    batch_clear();
    batch_add(8'h02, address, data);
    batch_send(1'b1, answered);
    if (answered && batch_status[0] != 8'h82)
      fail($sformatf("write to %04h returned status %02h", address, batch_status[0]));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic answered;
    batch_clear();
    batch_add(8'h01, address, 32'h0);
    batch_send(1'b1, answered);
    data = batch_data[0];
    if (answered && batch_status[0] != 8'h81)
      fail($sformatf("read of %04h returned status %02h", address, batch_status[0]));
    if (!answered) data = 32'hDEAD_DEAD;
  endtask

  // A malformed request that the hub must drop without a reply
  task automatic send_malformed(input int kind);
    logic [7:0] request[$];
    time deadline;
    sequence_number++;
    put16(request, kind == 0 ? 16'h5055 : 16'h5054);
    put16(request, sequence_number);
    request.push_back(kind == 1 ? 8'd0 : 8'd1);
    repeat (3) request.push_back(8'h00);
    request.push_back(8'h01);
    request.push_back(8'h00);
    put16(request, 16'h0000);
    put32(request, 32'h0);
    if (kind == 2) request.push_back(8'h00);
    replies.delete();
    send_udp(request);
    deadline = $time + time'(reply_timeout_ns) * 500;
    while ($time < deadline) @(posedge phy_clk);
    if (replies.size() != 0)
      fail($sformatf("malformed request of kind %0d was answered", kind));
  endtask

endmodule
