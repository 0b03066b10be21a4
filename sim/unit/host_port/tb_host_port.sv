// Unit testbench of the Ethernet host port
`timescale 1ps/1ps

module tb_host_port;

  typedef byte unsigned bytes_t[$];

  localparam logic [47:0] HUB_MAC  = 48'h02_50_54_48_44_01;
  localparam logic [31:0] HUB_IP   = 32'hC0_A8_01_0A;
  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_42;
  localparam logic [31:0] HOST_IP  = 32'hC0_A8_01_02;
  localparam logic [15:0] HOST_PORT = 16'd50123;
  localparam logic [15:0] HUB_PORT  = 16'd20564;

  localparam logic [15:0] NO_ACK_ADDRESS = 16'h7777;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $time, message);
  endtask

  // Clocks. clk_sys rises midway between clk_link edges.
  logic clk_rgmii_rx = 1'b0, clk_link = 1'b0, clk_sys = 1'b0;
  logic rst_rgmii_rx = 1'b1, rst_link = 1'b1, rst_sys = 1'b1;
  wire  rst_rgmii_rx_set = rst_rgmii_rx;
  wire  rst_rgmii_rx_ahead = rst_rgmii_rx;

  always #4000 clk_link = !clk_link;
  initial begin
    #4000;
    forever #8000 clk_sys = !clk_sys;
  end
  initial begin
    #1300;
    forever #4000 clk_rgmii_rx = !clk_rgmii_rx;
  end

  // Device under test
  logic       rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = 4'h0;
  logic       rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic       phy_mdc, phy_mdio_out, phy_mdio_oe, phy_reset_n;
  logic       reg_req, reg_write, reg_ack = 1'b0, reg_unmapped = 1'b0, reg_timeout = 1'b0;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata = '0;
  logic        clear_counters = 1'b0;
  logic [15:0] malformed_count, fcs_error_count, overflow_count;

  host_port #(
    .PHY_RESET_CYCLES(100)
  ) dut (
    .clk_rgmii_rx, .rst_rgmii_rx_ahead, .rst_rgmii_rx_set, .clk_sys, .rst_sys, .clk_link, .rst_link,
    .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio_in(1'b1), .phy_mdio_out, .phy_mdio_oe, .phy_reset_n,
    .phy_int_n(1'b1),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_unmapped,
    .reg_timeout, .clear_counters,
    .mdio_reg_select(1'b0), .mdio_reg_req(1'b0), .mdio_reg_write(1'b0), .mdio_reg_addr(16'h0),
    .mdio_reg_wdata(32'h0), .mdio_reg_ack(), .mdio_reg_rdata(), .mdio_reg_unmapped(),
    .malformed_count, .fcs_error_count, .overflow_count
  );

  // Register target. Addresses below 0x100 are mapped, NO_ACK_ADDRESS
  // answers only after the host port's time-out, everything else is
  // unmapped. Like the units, the target drops its answer at a system reset.
  localparam int LATE_ANSWER_CYCLES = 72;

  logic [31:0] target_registers [256];
  int target_writes = 0;
  bit target_busy = 0;
  int system_resets = 0;

  initial for (int i = 0; i < 256; i++) target_registers[i] = 32'h1000_0000 + i;

  always @(posedge clk_sys)
    if (rst_sys) system_resets++;

  // Accesses issued, for the link reset cases
  int accesses = 0;

  always @(posedge clk_sys)
    if (reg_req) accesses++;

  always @(posedge clk_sys) begin
    if (reg_req) begin
      if (target_busy)
        fail("reg_req while a request is outstanding");
      target_busy = 1;
      fork
        begin : answer
          automatic logic        write = reg_write;
          automatic logic [15:0] address = reg_addr;
          automatic logic [31:0] data = reg_wdata;
          automatic int          resets = system_resets;
          if (address == NO_ACK_ADDRESS)
            repeat (LATE_ANSWER_CYCLES - 1) @(posedge clk_sys);
          else
            repeat ($urandom_range(1, 16) - 1) @(posedge clk_sys);
          #1000;
          if (resets == system_resets) begin
            reg_ack <= 1'b1;
            reg_unmapped <= address >= 16'h0100 && address != NO_ACK_ADDRESS;
            reg_rdata <= address == NO_ACK_ADDRESS ? 32'hBAD0_7777 : 32'h0;
            if (address < 16'h0100) begin
              if (write) begin
                target_registers[address[7:0]] = data;
                target_writes++;
              end else begin
                reg_rdata <= target_registers[address[7:0]];
              end
            end
            @(posedge clk_sys);
            #1000;
          end
          reg_ack <= 1'b0;
          reg_unmapped <= 1'b0;
          reg_rdata <= 32'hxxxx_xxxx;
          target_busy = 0;
        end
      join_none
    end
  end

  // Frame building
  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] c = '1;
    foreach (data[k]) begin
      for (int i = 0; i < 8; i++) begin
        if (c[0] ^ data[k][i]) c = {1'b0, c[31:1]} ^ 32'hEDB88320;
        else c = {1'b0, c[31:1]};
      end
    end
    return ~c;
  endfunction

  function automatic void put16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t data, input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  // Header, padding to 60 bytes and FCS
  function automatic bytes_t ethernet(input logic [47:0] destination, input logic [47:0] source,
                                      input logic [15:0] ethertype, input bytes_t payload);
    bytes_t frame;
    logic [31:0] fcs;
    put48(frame, destination);
    put48(frame, source);
    put16(frame, ethertype);
    foreach (payload[i]) frame.push_back(payload[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame);
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
    return frame;
  endfunction

  function automatic logic [15:0] ip_checksum(input bytes_t header);
    logic [31:0] sum = 0;
    for (int i = 0; i < header.size(); i += 2) sum += {16'h0, header[i], header[i+1]};
    while (sum[31:16] != 0) sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  typedef struct {
    logic [7:0]  version_ihl;
    logic [15:0] flags;
    logic [7:0]  ttl;
    logic [15:0] identification;
    logic        break_checksum;
    int          total_length_adjust;
  } ip_options_t;

  function automatic ip_options_t plain_ip();
    ip_options_t o;
    o.version_ihl = 8'h45;
    o.flags = 16'h0000;
    o.ttl = 8'd64;
    o.identification = 16'h1234;
    o.break_checksum = 1'b0;
    o.total_length_adjust = 0;
    return o;
  endfunction

  function automatic bytes_t ipv4_udp(input logic [31:0] source_ip, input logic [31:0] destination_ip,
                                      input logic [15:0] source_port, input logic [15:0] destination_port,
                                      input bytes_t payload, input ip_options_t o);
    bytes_t packet;
    logic [15:0] checksum;
    put16(packet, {o.version_ihl, 8'h00});
    put16(packet, 16'(28 + payload.size() + o.total_length_adjust));
    put16(packet, o.identification);
    put16(packet, o.flags);
    put16(packet, {o.ttl, 8'd17});
    put16(packet, 16'h0000);
    put32(packet, source_ip);
    put32(packet, destination_ip);
    checksum = ip_checksum(packet);
    if (o.break_checksum) checksum ^= 16'h0100;
    packet[10] = checksum[15:8];
    packet[11] = checksum[7:0];
    put16(packet, source_port);
    put16(packet, destination_port);
    put16(packet, 16'(8 + payload.size()));
    put16(packet, 16'h0000);
    foreach (payload[i]) packet.push_back(payload[i]);
    return packet;
  endfunction

  typedef struct {
    logic [7:0]  opcode;
    logic [15:0] address;
    logic [31:0] data;
  } operation_t;

  typedef operation_t operations_t[$];

  function automatic bytes_t request_payload(input logic [15:0] magic, input logic [15:0] sequence_number,
                                             input logic [7:0] count, input operations_t operations);
    bytes_t payload;
    put16(payload, magic);
    put16(payload, sequence_number);
    payload.push_back(count);
    repeat (3) payload.push_back(8'h00);
    foreach (operations[i]) begin
      payload.push_back(operations[i].opcode);
      payload.push_back(8'h00);
      put16(payload, operations[i].address);
      put32(payload, operations[i].data);
    end
    return payload;
  endfunction

  // Reply expected from the target's state at the time of sending
  logic [31:0] model_registers [256];
  initial for (int i = 0; i < 256; i++) model_registers[i] = 32'h1000_0000 + i;

  function automatic bytes_t expected_reply(input logic [47:0] host_mac, input logic [15:0] sequence_number,
                                            input operations_t operations);
    operations_t answered;
    ip_options_t o = plain_ip();
    o.flags = 16'h4000;
    o.identification = 16'h0000;
    foreach (operations[i]) begin
      operation_t a = operations[i];
      if (a.opcode == 8'h01 || a.opcode == 8'h02) begin
        if (a.address == NO_ACK_ADDRESS) begin
          // not carried out
        end else if (a.address >= 16'h0100) begin
          a.opcode |= 8'hC0;
          if (a.opcode[1:0] == 2'b01) a.data = 32'h0;
        end else begin
          a.opcode |= 8'h80;
          if (a.opcode[1:0] == 2'b01) a.data = model_registers[a.address[7:0]];
          else model_registers[a.address[7:0]] = a.data;
        end
      end
      answered.push_back(a);
    end
    return ethernet(host_mac, HUB_MAC, 16'h0800,
                    ipv4_udp(HUB_IP, HOST_IP, HUB_PORT, HOST_PORT,
                             request_payload(16'h5054, sequence_number, 8'(operations.size()), answered), o));
  endfunction

  function automatic bytes_t request_frame(input logic [47:0] destination_mac, input logic [15:0] sequence_number,
                                           input operations_t operations);
    return ethernet(destination_mac, HOST_MAC, 16'h0800,
                    ipv4_udp(HOST_IP, HUB_IP, HOST_PORT, HUB_PORT,
                             request_payload(16'h5054, sequence_number, 8'(operations.size()), operations),
                             plain_ip()));
  endfunction

  function automatic bytes_t arp_frame(input logic [15:0] operation, input logic [47:0] sender_mac,
                                       input logic [31:0] sender_ip, input logic [47:0] target_mac,
                                       input logic [31:0] target_ip, input logic [47:0] destination);
    bytes_t payload;
    put16(payload, 16'h0001);
    put16(payload, 16'h0800);
    put16(payload, 16'h0604);
    put16(payload, operation);
    put48(payload, sender_mac);
    put32(payload, sender_ip);
    put48(payload, target_mac);
    put32(payload, target_ip);
    return ethernet(destination, sender_mac, 16'h0806, payload);
  endfunction

  // RGMII driver. With RGMII-ID the PHY presents data centred on both
  // edges of rgmii_rxc, so nibbles change a quarter period after each edge.
  int rx_error_at = -1;

  task automatic send_frame(input bytes_t frame);
    bytes_t line;
    repeat (7) line.push_back(8'h55);
    line.push_back(8'hD5);
    foreach (frame[i]) line.push_back(frame[i]);
    @(posedge clk_rgmii_rx);
    #6000;
    foreach (line[i]) begin
      rgmii_rxd    <= line[i][3:0];
      rgmii_rx_ctl <= 1'b1;
      #4000;
      rgmii_rxd    <= line[i][7:4];
      rgmii_rx_ctl <= (i == rx_error_at + 8) ? 1'b0 : 1'b1;
      #4000;
    end
    rgmii_rxd    <= 4'h0;
    rgmii_rx_ctl <= 1'b0;
    #(12 * 8000);
  endtask

  // RGMII monitor. The PHY's internal delay puts its sample 2 ns after
  // each rgmii_txc edge.
  bytes_t received [$];
  bit     line_active = 0;
  bytes_t line_bytes;

  initial begin
    logic [3:0] low;
    logic       enable;
    forever begin
      @(posedge rgmii_txc);
      #2000;
      low = rgmii_txd;
      enable = rgmii_tx_ctl;
      @(negedge rgmii_txc);
      #2000;
      if (enable !== rgmii_tx_ctl)
        fail("tx_ctl differs between edges (TX_ER)");
      if (enable === 1'b1) begin
        line_bytes.push_back({rgmii_txd, low});
        line_active = 1;
      end else if (line_active) begin
        received.push_back(line_bytes);
        line_bytes = {};
        line_active = 0;
      end
    end
  end

  // Reply checks
  int replies_checked = 0;

  function automatic string hex(input bytes_t data, input int from, input int count);
    string s = "";
    for (int i = from; i < from + count && i < data.size(); i++) s = {s, $sformatf("%02x", data[i])};
    return s;
  endfunction

  task automatic expect_frame(input bytes_t expected, input string name, input int timeout_us = 60);
    bytes_t line, frame;
    int waited = 0;
    while (received.size() == 0 && waited < timeout_us) begin
      #1us;
      waited++;
    end
    if (received.size() == 0) begin
      fail($sformatf("%s: no reply", name));
      return;
    end
    line = received.pop_front();
    if (line.size() < 8 || hex(line, 0, 8) != "55555555555555d5") begin
      fail($sformatf("%s: bad preamble %s", name, hex(line, 0, 8)));
      return;
    end
    for (int i = 8; i < line.size(); i++) frame.push_back(line[i]);
    if (frame.size() != expected.size()) begin
      fail($sformatf("%s: %0d bytes, expected %0d", name, frame.size(), expected.size()));
      return;
    end
    foreach (expected[i]) begin
      if (frame[i] != expected[i]) begin
        fail($sformatf("%s: byte %0d is %02x, expected %02x", name, i, frame[i], expected[i]));
        return;
      end
    end
    replies_checked++;
    $display("%t %s: reply of %0d bytes matches", $time, name, frame.size());
  endtask

  // Reply to a request of unknown opcodes only. The interface leaves bits 5
  // to 0 of such a reply's opcode open, so those bits and the FCS that
  // covers them are not compared with the expected frame. The FCS must
  // still be right for the bytes sent.
  localparam int FIRST_RECORD = 50;

  task automatic expect_unknown_reply(input bytes_t expected, input operations_t operations, input string name);
    bytes_t line, frame, covered;
    logic [31:0] fcs;
    int waited = 0;
    while (received.size() == 0 && waited < 60) begin
      #1us;
      waited++;
    end
    if (received.size() == 0) begin
      fail($sformatf("%s: no reply", name));
      return;
    end
    line = received.pop_front();
    for (int i = 8; i < line.size(); i++) frame.push_back(line[i]);
    if (frame.size() != expected.size()) begin
      fail($sformatf("%s: %0d bytes, expected %0d", name, frame.size(), expected.size()));
      return;
    end
    for (int i = 0; i < frame.size() - 4; i++) covered.push_back(frame[i]);
    fcs = crc32(covered);
    for (int i = 0; i < 4; i++)
      if (frame[frame.size() - 4 + i] != fcs[8*i +: 8]) begin
        fail($sformatf("%s: bad FCS", name));
        return;
      end
    foreach (operations[k]) begin
      automatic int at = FIRST_RECORD + 8 * k;
      if (frame[at][7:6] != 2'b00)
        fail($sformatf("%s: opcode %02x answered as %02x, bits 7 and 6 must be clear", name,
                       operations[k].opcode, frame[at]));
      if (hex(frame, at + 4, 4) != hex(expected, at + 4, 4))
        fail($sformatf("%s: opcode %02x data %s, expected the request's %s", name, operations[k].opcode,
                       hex(frame, at + 4, 4), hex(expected, at + 4, 4)));
    end
    for (int i = 0; i < frame.size() - 4; i++) begin
      if (i >= FIRST_RECORD && (i - FIRST_RECORD) % 8 == 0) continue;
      if (frame[i] != expected[i]) begin
        fail($sformatf("%s: byte %0d is %02x, expected %02x", name, i, frame[i], expected[i]));
        return;
      end
    end
    replies_checked++;
    $display("%t %s: reply of %0d bytes checked", $time, name, frame.size());
  endtask

  task automatic expect_silence(input string name, input int microseconds = 20);
    #(microseconds * 1us);
    if (received.size() != 0) begin
      fail($sformatf("%s: unexpected frame of %0d bytes", name, received[0].size()));
      received = {};
    end
  endtask

  task automatic check_count(input string name, input logic [15:0] actual, input int expected);
    if (actual !== 16'(expected))
      fail($sformatf("%s is %0d, expected %0d", name, actual, expected));
  endtask

  function automatic operation_t make_operation(input logic [7:0] opcode, input logic [15:0] address,
                                                input logic [31:0] data);
    operation_t o;
    o.opcode = opcode;
    o.address = address;
    o.data = data;
    return o;
  endfunction

  function automatic operations_t reads(input logic [15:0] first, input int count);
    operations_t list;
    for (int i = 0; i < count; i++) list.push_back(make_operation(8'h01, first + 16'(i), 32'h0));
    return list;
  endfunction

  // Unknown opcodes, some with the reply flags set, are not carried out:
  // no access reaches the bus and the addressed registers keep their values
  task automatic check_unknown_opcodes();
    operations_t operations;
    int accesses_before;
    operations.delete();
    operations.push_back(make_operation(8'h81, 16'h0006, 32'hA5A5_0081));
    operations.push_back(make_operation(8'h82, 16'h0007, 32'hA5A5_0082));
    operations.push_back(make_operation(8'hC1, 16'h0008, 32'hA5A5_00C1));
    operations.push_back(make_operation(8'hC2, 16'h0009, 32'hA5A5_00C2));
    operations.push_back(make_operation(8'h41, 16'h000A, 32'hA5A5_0041));
    operations.push_back(make_operation(8'hFF, 16'h000B, 32'hA5A5_00FF));
    accesses_before = accesses;
    send_frame(request_frame(HUB_MAC, 16'h0006, operations));
    expect_unknown_reply(expected_reply(HOST_MAC, 16'h0006, operations), operations, "unknown opcodes");
    if (accesses != accesses_before)
      fail($sformatf("unknown opcodes: %0d accesses issued", accesses - accesses_before));
    for (int i = 6; i <= 11; i++)
      if (target_registers[i] != 32'h1000_0000 + 32'(i))
        fail($sformatf("unknown opcodes: register %0d changed to %08x", i, target_registers[i]));
    operations = reads(16'h0006, 6);
    send_frame(request_frame(HUB_MAC, 16'h0007, operations));
    expect_frame(expected_reply(HOST_MAC, 16'h0007, operations), "read back after unknown opcodes");
  endtask

  // Test sequence
  initial begin
    bytes_t frame;
    operations_t operations;
    static int malformed_expected = 0;
    static int fcs_expected = 0;
    int accesses_before;
    int held_cycles;
    realtime link_released;
    ip_options_t o;

    repeat (20) @(posedge clk_sys);
    rst_rgmii_rx <= #1000 1'b0;
    rst_link <= #1000 1'b0;
    rst_sys <= #1000 1'b0;
    #2us;
    if (phy_reset_n !== 1'b1) fail("phy_reset_n not released");
    if (phy_mdio_oe !== 1'b0 || phy_mdc !== 1'b0) fail("MDIO not idle");

    // ARP
    send_frame(arp_frame(16'd1, HOST_MAC, HOST_IP, 48'h0, HUB_IP, '1));
    begin
      bytes_t payload;
      put16(payload, 16'h0001); put16(payload, 16'h0800); put16(payload, 16'h0604);
      put16(payload, 16'h0002);
      put48(payload, HUB_MAC); put32(payload, HUB_IP);
      put48(payload, HOST_MAC); put32(payload, HOST_IP);
      expect_frame(ethernet(HOST_MAC, HUB_MAC, 16'h0806, payload), "ARP request");
    end
    send_frame(arp_frame(16'd1, HOST_MAC, HOST_IP, 48'h0, HUB_IP + 1, '1));
    send_frame(arp_frame(16'd2, HOST_MAC, HOST_IP, 48'h0, HUB_IP, '1));
    expect_silence("ARP for another address and ARP reply");

    // Writes and reads
    operations.delete();
    operations.push_back(make_operation(8'h02, 16'h0003, 32'h0000_0102));
    operations.push_back(make_operation(8'h02, 16'h0010, 32'hDEAD_BEEF));
    operations.push_back(make_operation(8'h02, 16'h1234, 32'h0BAD_F00D));
    send_frame(request_frame(HUB_MAC, 16'h0001, operations));
    expect_frame(expected_reply(HOST_MAC, 16'h0001, operations), "write request");

    operations.delete();

    operations.push_back(make_operation(8'h01, 16'h0003, 32'h0));

    operations.push_back(make_operation(8'h01, 16'h0010, 32'h0));

    operations.push_back(make_operation(8'h01, 16'h1234, 32'h5555_5555));

    operations.push_back(make_operation(8'h07, 16'h0004, 32'h1111_2222));

    operations.push_back(make_operation(8'h01, NO_ACK_ADDRESS, 32'h3333_4444));
    send_frame(request_frame(HUB_MAC, 16'h0002, operations));
    expect_frame(expected_reply(HOST_MAC, 16'h0002, operations), "read request");

    operations = reads(16'h0000, 1);
    send_frame(request_frame('1, 16'h0003, operations));
    expect_frame(expected_reply(HOST_MAC, 16'h0003, operations), "broadcast request");

    send_frame(request_frame(48'h02_00_00_00_00_99, 16'h0004, operations));
    expect_silence("request to another MAC");

    operations = reads(16'h0020, 64);
    send_frame(request_frame(HUB_MAC, 16'h0005, operations));
    expect_frame(expected_reply(HOST_MAC, 16'h0005, operations), "64 operations");

    // Malformed datagrams
    operations = reads(16'h0000, 2);
    send_frame(ethernet(HUB_MAC, HOST_MAC, 16'h0800, ipv4_udp(HOST_IP, HUB_IP, HOST_PORT, HUB_PORT,
               request_payload(16'h5055, 16'h0010, 8'd2, operations), plain_ip())));
    malformed_expected++;
    send_frame(ethernet(HUB_MAC, HOST_MAC, 16'h0800, ipv4_udp(HOST_IP, HUB_IP, HOST_PORT, HUB_PORT,
               request_payload(16'h5054, 16'h0011, 8'd0, reads(16'h0000, 0)), plain_ip())));
    malformed_expected++;
    send_frame(ethernet(HUB_MAC, HOST_MAC, 16'h0800, ipv4_udp(HOST_IP, HUB_IP, HOST_PORT, HUB_PORT,
               request_payload(16'h5054, 16'h0012, 8'd65, reads(16'h0000, 65)), plain_ip())));
    malformed_expected++;
    send_frame(ethernet(HUB_MAC, HOST_MAC, 16'h0800, ipv4_udp(HOST_IP, HUB_IP, HOST_PORT, HUB_PORT,
               request_payload(16'h5054, 16'h0013, 8'd3, operations), plain_ip())));
    malformed_expected++;
    o = plain_ip();
    o.break_checksum = 1'b1;
    send_frame(ethernet(HUB_MAC, HOST_MAC, 16'h0800, ipv4_udp(HOST_IP, HUB_IP, HOST_PORT, HUB_PORT,
               request_payload(16'h5054, 16'h0014, 8'd2, operations), o)));
    malformed_expected++;
    o = plain_ip();
    o.flags = 16'h2000;
    send_frame(ethernet(HUB_MAC, HOST_MAC, 16'h0800, ipv4_udp(HOST_IP, HUB_IP, HOST_PORT, HUB_PORT,
               request_payload(16'h5054, 16'h0015, 8'd2, operations), o)));
    malformed_expected++;
    o = plain_ip();
    o.total_length_adjust = 8;
    send_frame(ethernet(HUB_MAC, HOST_MAC, 16'h0800, ipv4_udp(HOST_IP, HUB_IP, HOST_PORT, HUB_PORT,
               request_payload(16'h5054, 16'h0016, 8'd2, operations), o)));
    malformed_expected++;
    send_frame(ethernet(HUB_MAC, HOST_MAC, 16'h0800, ipv4_udp(HOST_IP, HUB_IP, HOST_PORT, 16'd20565,
               request_payload(16'h5054, 16'h0017, 8'd2, operations), plain_ip())));
    expect_silence("malformed datagrams");
    check_count("malformed_count", malformed_count, malformed_expected);

    // Frame errors. A write in a bad frame must never reach the target.
    operations.delete();
    operations.push_back(make_operation(8'h02, 16'h0005, 32'h5555_AAAA));
    frame = request_frame(HUB_MAC, 16'h0020, operations);
    frame[frame.size() - 1] ^= 8'h01;
    send_frame(frame);
    fcs_expected++;
    frame = request_frame(HUB_MAC, 16'h0021, operations);
    rx_error_at = 30;
    send_frame(frame);
    rx_error_at = -1;
    fcs_expected++;
    expect_silence("bad FCS and RX_ER");
    check_count("fcs_error_count", fcs_error_count, fcs_expected);
    if (target_registers[5] != 32'h1000_0005)
      fail("a write from a bad frame reached the target");

    // Back to back
    for (int i = 0; i < 4; i++) begin
      operations.delete();
      operations.push_back(make_operation(8'h02, 16'(16'h0040 + i), 32'(i * 7)));
      operations.push_back(make_operation(8'h01, 16'(16'h0040 + i), 32'h0));
      send_frame(request_frame(HUB_MAC, 16'(16'h0030 + i), operations));
    end
    for (int i = 0; i < 4; i++) begin
      operations.delete();
      operations.push_back(make_operation(8'h02, 16'(16'h0040 + i), 32'(i * 7)));
      operations.push_back(make_operation(8'h01, 16'(16'h0040 + i), 32'h0));
      expect_frame(expected_reply(HOST_MAC, 16'(16'h0030 + i), operations), $sformatf("back-to-back %0d", i));
    end

    check_count("overflow_count", overflow_count, 0);
    clear_counters <= #1000 1'b1;
    @(posedge clk_sys);
    clear_counters <= #1000 1'b0;
    @(posedge clk_sys);
    #1;
    check_count("malformed_count after clear", malformed_count, 0);
    check_count("fcs_error_count after clear", fcs_error_count, 0);

    // Queue overflow behind a slow request. The requests that do not fit
    // are dropped and counted, and the rest are answered in order.
    operations.delete();
    for (int i = 0; i < 64; i++) operations.push_back(make_operation(8'h01, NO_ACK_ADDRESS, 32'(i)));
    send_frame(request_frame(HUB_MAC, 16'h0040, operations));
    for (int i = 0; i < 24; i++)
      send_frame(request_frame(HUB_MAC, 16'(16'h0100 + i), reads(16'(i), 1)));
    expect_frame(expected_reply(HOST_MAC, 16'h0040, operations), "slow request", 100);
    if (overflow_count == 0 || overflow_count >= 24)
      fail($sformatf("overflow_count is %0d after a flood of 24", overflow_count));
    for (int i = 0; i < 24 - int'(overflow_count); i++)
      expect_frame(expected_reply(HOST_MAC, 16'(16'h0100 + i), reads(16'(i), 1)), $sformatf("queued %0d", i));
    expect_silence("after the flood");
    $display("%t flood of 24 behind a slow request: %0d dropped", $time, overflow_count);
    clear_counters <= #1000 1'b1;
    @(posedge clk_sys);
    clear_counters <= #1000 1'b0;

    // Receive reset alone in mid-frame drops that frame only. A request
    // already queued behind a slow one is still answered.
    operations.delete();
    operations.push_back(make_operation(8'h01, NO_ACK_ADDRESS, 32'h0));
    operations.push_back(make_operation(8'h01, NO_ACK_ADDRESS, 32'h0));
    operations.push_back(make_operation(8'h01, NO_ACK_ADDRESS, 32'h0));
    operations.push_back(make_operation(8'h01, NO_ACK_ADDRESS, 32'h0));
    send_frame(request_frame(HUB_MAC, 16'h0050, operations));
    send_frame(request_frame(HUB_MAC, 16'h0051, reads(16'h0001, 1)));
    fork
      send_frame(request_frame(HUB_MAC, 16'h0052, reads(16'h0002, 1)));
      begin
        #300ns;
        @(posedge clk_rgmii_rx);
        rst_rgmii_rx <= #1000 1'b1;
        repeat (3) @(posedge clk_rgmii_rx);
        rst_rgmii_rx <= #1000 1'b0;
      end
    join
    expect_frame(expected_reply(HOST_MAC, 16'h0050, operations), "slow request across receive reset");
    expect_frame(expected_reply(HOST_MAC, 16'h0051, reads(16'h0001, 1)), "queued request across receive reset");
    expect_silence("frame cut by receive reset");
    check_count("fcs_error_count after receive reset", fcs_error_count, 0);

    // Preamble in the first cycle after the receive reset ends
    @(posedge clk_rgmii_rx);
    rst_rgmii_rx <= #1000 1'b1;
    @(posedge clk_rgmii_rx);
    rst_rgmii_rx <= #1000 1'b0;
    begin
      bytes_t line;
      begin
        frame = request_frame(HUB_MAC, 16'h0053, reads(16'h0003, 1));
        repeat (7) line.push_back(8'h55);
        line.push_back(8'hD5);
        foreach (frame[i]) line.push_back(frame[i]);
        #6000;
        foreach (line[i]) begin
          rgmii_rxd <= line[i][3:0]; rgmii_rx_ctl <= 1'b1;
          #4000;
          rgmii_rxd <= line[i][7:4];
          #4000;
        end
        rgmii_rx_ctl <= 1'b0;
      end
    end
    expect_frame(expected_reply(HOST_MAC, 16'h0053, reads(16'h0003, 1)), "request right after receive reset");

    // System reset alone drops the request in execution and those queued
    operations.delete();
    operations.push_back(make_operation(8'h01, NO_ACK_ADDRESS, 32'h0));
    operations.push_back(make_operation(8'h01, NO_ACK_ADDRESS, 32'h0));
    operations.push_back(make_operation(8'h01, NO_ACK_ADDRESS, 32'h0));
    operations.push_back(make_operation(8'h01, NO_ACK_ADDRESS, 32'h0));
    send_frame(request_frame(HUB_MAC, 16'h0060, operations));
    send_frame(request_frame(HUB_MAC, 16'h0061, reads(16'h0001, 1)));
    @(posedge clk_sys);
    rst_sys <= #1000 1'b1;
    @(posedge clk_sys);
    rst_sys <= #1000 1'b0;
    expect_silence("requests cut by system reset");
    fork
      send_frame(request_frame(HUB_MAC, 16'h0062, reads(16'h0004, 2)));
      begin
        @(posedge clk_sys);
        rst_sys <= #1000 1'b1;
        #500ns;
        @(posedge clk_sys);
        rst_sys <= #1000 1'b0;
      end
    join
    expect_silence("request received during system reset");
    @(posedge clk_sys);
    rst_sys <= #1000 1'b1;
    repeat (4) @(posedge clk_sys);
    rst_sys <= #1000 1'b0;
    send_frame(request_frame(HUB_MAC, 16'h0063, reads(16'h0004, 2)));
    expect_frame(expected_reply(HOST_MAC, 16'h0063, reads(16'h0004, 2)), "request right after system reset");

    // Link reset alone cuts the reply on the wire
    operations = reads(16'h0080, 64);
    send_frame(request_frame(HUB_MAC, 16'h0070, operations));
    frame = expected_reply(HOST_MAC, 16'h0070, operations);
    wait (rgmii_tx_ctl === 1'b1);
    #1us;
    @(posedge clk_link);
    rst_link <= #1000 1'b1;
    repeat (2) @(posedge clk_link);
    rst_link <= #1000 1'b0;
    #2us;
    if (received.size() != 1) begin
      fail($sformatf("link reset: %0d frames seen, expected one cut frame", received.size()));
    end else begin
      automatic bytes_t cut = received.pop_front();
      if (cut.size() >= frame.size()) fail("link reset did not cut the reply");
      for (int i = 8; i < cut.size(); i++)
        if (cut[i] != frame[i - 8]) begin
          fail($sformatf("cut reply differs at byte %0d", i - 8));
          break;
        end
      $display("%t link reset cut the reply after %0d bytes", $time, cut.size());
    end
    received = {};

    // A request that arrives during a link reset is not executed until the
    // reset ends, so it is waiting in the first cycle after the reset. Its
    // first access then comes as late as that of a request arriving in
    // that cycle, 88 cycles for a single read.
    @(posedge clk_link);
    rst_link <= #1000 1'b1;
    accesses_before = accesses;
    send_frame(request_frame(HUB_MAC, 16'h0071, reads(16'h0005, 1)));
    expect_silence("reply held during link reset", 5);
    if (accesses != accesses_before)
      fail($sformatf("%0d accesses issued during a link reset", accesses - accesses_before));
    @(posedge clk_link);
    rst_link <= #1000 1'b0;
    link_released = $realtime + 1ns;
    do @(negedge clk_sys); while (accesses == accesses_before && $realtime < link_released + 2us);
    held_cycles = int'(($realtime - link_released) / 16ns);
    if (accesses == accesses_before || held_cycles > 96)
      fail($sformatf("held request issued %0d clk_sys cycles after the link reset ended", held_cycles));
    $display("%t held request issued %0d clk_sys cycles after the link reset ended", $time, held_cycles);
    expect_frame(expected_reply(HOST_MAC, 16'h0071, reads(16'h0005, 1)), "reply after link reset");

    // A link reset while a request is executed lets it run to its end, and
    // its reply is lost
    operations = reads(16'h0010, 32);
    accesses_before = accesses;
    send_frame(request_frame(HUB_MAC, 16'h0072, operations));
    do @(negedge clk_sys); while (accesses == accesses_before);
    @(posedge clk_link);
    rst_link <= #1000 1'b1;
    repeat (2) @(posedge clk_link);
    rst_link <= #1000 1'b0;
    expect_silence("reply of a request cut by a link reset");
    if (accesses - accesses_before != 32)
      fail($sformatf("link reset in execution: %0d of 32 accesses issued", accesses - accesses_before));
    send_frame(request_frame(HUB_MAC, 16'h0073, reads(16'h0006, 1)));
    expect_frame(expected_reply(HOST_MAC, 16'h0073, reads(16'h0006, 1)), "request after a link reset in execution");

    check_unknown_opcodes();

    check_count("overflow_count at end", overflow_count, 0);
    check_count("malformed_count at end", malformed_count, 0);
    if (target_busy) fail("register target still busy");
    $display("host_port unit test: %0d replies checked, %0d errors", replies_checked, errors);
    if (errors != 0 || replies_checked == 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL: time-out");
    $fatal(1);
  end

endmodule
