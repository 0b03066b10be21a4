// Host port against a register bus that answers after the 64-cycle time-out
`timescale 1ps/1ps

module tb_host_late_answer;

  typedef byte unsigned bytes_t[$];

  localparam logic [47:0] HUB_MAC  = 48'h02_50_54_48_44_01;
  localparam logic [31:0] HUB_IP   = 32'hC0_A8_01_0A;
  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_42;
  localparam logic [31:0] HOST_IP  = 32'hC0_A8_01_02;
  localparam logic [15:0] HOST_PORT = 16'd50123;
  localparam logic [15:0] HUB_PORT  = 16'd20564;

  // The slow register answers its first access after slow_cycles, and
  // again after every write to SLOW_DELAY
  localparam logic [15:0] SLOW_ADDRESS = 16'h6000;
  localparam logic [31:0] SLOW_DATA = 32'h5107_A115;

  int errors = 0;
  string plant;

  function automatic void fail(input string message);
    errors++;
    $display("%t ERROR %s", $time, message);
  endfunction

  // Clocks, clk_sys midway between clk_link edges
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

  // Device under test, connected by name, so that a port that one version
  // of the design lacks is left out
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = 4'h0;
  logic        rgmii_txc, rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  logic        phy_mdc, phy_mdio_out, phy_mdio_oe, phy_reset_n;
  logic        phy_mdio_in = 1'b1;
  logic        phy_int_n = 1'b1;
  logic        reg_req, reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack = 1'b0, reg_unmapped = 1'b0, reg_timeout = 1'b0;
  logic [31:0] reg_rdata = '0;
  logic        clear_counters = 1'b0;
  logic        mdio_reg_select = 1'b0, mdio_reg_req = 1'b0, mdio_reg_write = 1'b0;
  logic [15:0] mdio_reg_addr = '0;
  logic [31:0] mdio_reg_wdata = '0;
  logic        mdio_reg_ack, mdio_reg_unmapped;
  logic [31:0] mdio_reg_rdata;
  logic [15:0] malformed_count, fcs_error_count, overflow_count;

  host_port #(.PHY_RESET_CYCLES(100)) dut (.*);

  // Register bus model
  // Accesses are answered in order, one at a time. Every access is logged
  // with the cycle of its request, and the late answer with its cycle.
  logic [31:0] registers [256];
  int          slow_cycles = 100;
  int          sys_cycle = 0;
  int          owed_until = -1;
  int          late_answer_cycle = -1;
  int          request_cycle [logic [15:0]];

  typedef struct {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    int          answer_at;
  } access_t;

  access_t pending [$];

  initial for (int i = 0; i < 256; i++) registers[i] = 32'hC0DE_0000 + i;

  always @(posedge clk_sys) sys_cycle <= sys_cycle + 1;

  always @(posedge clk_sys) begin
    if (reg_req) begin
      access_t a;
      int start;
      a.write = reg_write;
      a.address = reg_addr;
      a.data = reg_wdata;
      if (owed_until >= sys_cycle)
        fail($sformatf("access to %04h issued while the bus still owes an answer", reg_addr));
      start = pending.size() == 0 ? sys_cycle : pending[$].answer_at + 1;
      if (reg_addr == SLOW_ADDRESS) begin
        a.answer_at = start + slow_cycles;
        owed_until = a.answer_at;
      end else begin
        a.answer_at = start + 2;
      end
      request_cycle[reg_addr] = sys_cycle;
      pending.push_back(a);
    end
  end

  always @(posedge clk_sys) begin
    #1000;
    reg_ack <= 1'b0;
    reg_unmapped <= 1'b0;
    reg_rdata <= 32'hxxxx_xxxx;
    if (pending.size() != 0 && pending[0].answer_at == sys_cycle) begin
      access_t a;
      a = pending.pop_front();
      reg_ack <= 1'b1;
      reg_rdata <= 32'h0;
      if (a.address == SLOW_ADDRESS) begin
        late_answer_cycle = sys_cycle;
        if (!a.write) reg_rdata <= SLOW_DATA;
      end else if (a.address < 16'h0100) begin
        if (a.write) registers[a.address[7:0]] = a.data;
        else reg_rdata <= registers[a.address[7:0]];
      end else begin
        reg_unmapped <= 1'b1;
      end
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

  function automatic logic [15:0] ip_checksum(input bytes_t header);
    logic [31:0] sum = 0;
    for (int i = 0; i < header.size(); i += 2) sum += {16'h0, header[i], header[i+1]};
    while (sum[31:16] != 0) sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  typedef struct {
    logic [7:0]  opcode;
    logic [15:0] address;
    logic [31:0] data;
  } operation_t;

  typedef operation_t operations_t[$];

  function automatic operation_t make_operation(input logic [7:0] opcode, input logic [15:0] address,
                                                input logic [31:0] data);
    operation_t o;
    o.opcode = opcode;
    o.address = address;
    o.data = data;
    return o;
  endfunction

  function automatic bytes_t request_frame(input logic [15:0] sequence_number, input operations_t operations);
    bytes_t payload, packet, frame;
    logic [15:0] checksum;
    logic [31:0] fcs;
    put16(payload, 16'h5054);
    put16(payload, sequence_number);
    payload.push_back(8'(operations.size()));
    repeat (3) payload.push_back(8'h00);
    foreach (operations[i]) begin
      payload.push_back(operations[i].opcode);
      payload.push_back(8'h00);
      put16(payload, operations[i].address);
      put32(payload, operations[i].data);
    end
    put16(packet, 16'h4500);
    put16(packet, 16'(28 + payload.size()));
    put16(packet, 16'h1234);
    put16(packet, 16'h0000);
    put16(packet, 16'h4011);
    put16(packet, 16'h0000);
    put32(packet, HOST_IP);
    put32(packet, HUB_IP);
    checksum = ip_checksum(packet);
    packet[10] = checksum[15:8];
    packet[11] = checksum[7:0];
    put16(packet, HOST_PORT);
    put16(packet, HUB_PORT);
    put16(packet, 16'(8 + payload.size()));
    put16(packet, 16'h0000);
    foreach (payload[i]) packet.push_back(payload[i]);
    put48(frame, HUB_MAC);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0800);
    foreach (packet[i]) frame.push_back(packet[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame);
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
    return frame;
  endfunction

  // RGMII driver, data centred on both edges of rgmii_rxc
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
      #4000;
    end
    rgmii_rxd    <= 4'h0;
    rgmii_rx_ctl <= 1'b0;
    #(12 * 8000);
  endtask

  // RGMII monitor, sampling 2 ns after each rgmii_txc edge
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

  // Reply records, after preamble (8), Ethernet (14), IPv4 (20), UDP (8)
  // and the request header (8)
  task automatic reply_records(input string name, input int count, output operations_t records);
    bytes_t line;
    int waited = 0;
    int base = 58;
    records.delete();
    while (received.size() == 0 && waited < 100) begin
      #1us;
      waited++;
    end
    if (received.size() == 0) begin
      fail($sformatf("%s: no reply", name));
      return;
    end
    line = received.pop_front();
    if (line.size() < base + 8 * count) begin
      fail($sformatf("%s: reply of %0d bytes is too short for %0d records", name, line.size(), count));
      return;
    end
    for (int i = 0; i < count; i++) begin
      int at = base + 8 * i;
      records.push_back(make_operation(line[at], {line[at + 2], line[at + 3]},
                                       {line[at + 4], line[at + 5], line[at + 6], line[at + 7]}));
    end
  endtask

  // A record is either carried out with its own answer, or not carried out
  // with the request's data. The late answer's data never shows.
  function automatic bit check_record(input string name, input int index, input operation_t sent,
                                      input operation_t got, input logic [31:0] own_data);
    string where = $sformatf("%s, operation %0d (%02h at %04h)", name, index, sent.opcode, sent.address);
    if (got.address != sent.address)
      fail($sformatf("%s: record names address %04h", where, got.address));
    if (got.data == SLOW_DATA && sent.address != SLOW_ADDRESS)
      fail($sformatf("%s: carries the late answer %08h of %04h", where, got.data, SLOW_ADDRESS));
    if (got.opcode[7]) begin
      if (got.opcode != (sent.opcode | 8'h80))
        fail($sformatf("%s: opcode %02h", where, got.opcode));
      if (sent.opcode == 8'h01 && got.data != own_data)
        fail($sformatf("%s: read %08h, the register holds %08h", where, got.data, own_data));
      if (sent.opcode == 8'h02 && got.data != sent.data)
        fail($sformatf("%s: write echoes %08h", where, got.data));
      if (late_answer_cycle < 0 || !request_cycle.exists(sent.address) ||
          request_cycle[sent.address] <= late_answer_cycle)
        fail($sformatf("%s: carried out before the late answer had come", where));
      return 1;
    end
    if (got.opcode != sent.opcode || got.data != sent.data)
      fail($sformatf("%s: not carried out, but reads %02h %08h instead of the request", where, got.opcode,
                     got.data));
    return 0;
  endfunction

  // One datagram with the slow access first
  task automatic slow_datagram(input string name, input logic [15:0] sequence_number, input int delay,
                               input logic [7:0] slow_opcode, input int followers,
                               output int carried_out, output int first_carried);
    operations_t operations, records;
    logic [31:0] expected [$];
    bit done;
    slow_cycles = delay;
    late_answer_cycle = -1;
    request_cycle.delete();
    operations.push_back(make_operation(slow_opcode, SLOW_ADDRESS, 32'h0BAD_0000 | 32'(sequence_number)));
    for (int i = 0; i < followers; i++) begin
      logic [15:0] address = 16'(16'h0020 + 4 * sequence_number + i);
      if (i % 3 == 1) operations.push_back(make_operation(8'h02, address, 32'hABC0_0000 + 32'(i)));
      else operations.push_back(make_operation(8'h01, address, 32'h7777_0000 + 32'(i)));
    end
    foreach (operations[i])
      expected.push_back(operations[i].address < 16'h0100 ? registers[operations[i].address[7:0]] : 32'h0);
    send_frame(request_frame(sequence_number, operations));
    reply_records(name, operations.size(), records);
    carried_out = 0;
    first_carried = -1;
    if (records.size() != operations.size()) return;
    fork
      wait (late_answer_cycle >= 0);
      #50us;
    join_any
    disable fork;

    // The slow access itself is reported as not carried out
    if (plant == "slow_done") records[0].opcode |= 8'h80;
    if (records[0].opcode != slow_opcode || records[0].data != operations[0].data)
      fail($sformatf("%s: the timed-out access reads %02h %08h, expected %02h %08h", name, records[0].opcode,
                     records[0].data, slow_opcode, operations[0].data));
    for (int i = 1; i < operations.size(); i++) begin
      done = check_record(name, i, operations[i], records[i], expected[i]);
      if (done) begin
        carried_out++;
        if (first_carried < 0) first_carried = i;
      end else if (first_carried >= 0) begin
        fail($sformatf("%s: operation %0d not carried out after operation %0d was", name, i, first_carried));
      end
    end
    if (late_answer_cycle < 0) fail($sformatf("%s: the slow access was never answered", name));
    $display("%t %s: %0d of %0d following operations carried out, the first is %0d", $time, name, carried_out,
             followers, first_carried);
  endtask

  // A datagram on a quiet bus, carried out whole
  task automatic plain_datagram(input string name, input logic [15:0] sequence_number);
    operations_t operations, records;
    logic [31:0] expected;
    for (int i = 0; i < 4; i++)
      operations.push_back(make_operation(8'h01, 16'(16'h0080 + i), 32'h0));
    send_frame(request_frame(sequence_number, operations));
    reply_records(name, operations.size(), records);
    if (records.size() != operations.size()) return;
    foreach (operations[i]) begin
      expected = registers[operations[i].address[7:0]];
      if (records[i].opcode != 8'h81 || records[i].data != expected)
        fail($sformatf("%s: operation %0d reads %02h %08h, expected 81 %08h", name, i, records[i].opcode,
                       records[i].data, expected));
    end
  endtask

  initial begin
    int carried_out, first_carried;
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    repeat (20) @(posedge clk_sys);
    rst_rgmii_rx <= #1000 1'b0;
    rst_link <= #1000 1'b0;
    rst_sys <= #1000 1'b0;
    #2us;

    // Answer 100 cycles after the request: the next operation waits for it,
    // then runs, and every later one runs as usual
    slow_datagram("answer after 100 cycles", 16'd1, 100, 8'h01, 4, carried_out, first_carried);
    if (carried_out != 4) fail($sformatf("%0d of 4 operations carried out after a 100-cycle answer", carried_out));
    plain_datagram("after the 100-cycle answer", 16'd2);

    // Answer after 300 cycles, a write: the operations waiting for it are
    // given up unissued, and those after it run
    slow_datagram("answer after 300 cycles", 16'd3, 300, 8'h02, 6, carried_out, first_carried);
    if (first_carried < 2 || carried_out == 0)
      fail($sformatf("after a 300-cycle answer the first operation carried out is %0d of 6", first_carried));
    plain_datagram("after the 300-cycle answer", 16'd4);

    // An answer owed across datagrams
    slow_datagram("answer after 1000 cycles", 16'd5, 1000, 8'h01, 1, carried_out, first_carried);
    if (carried_out != 0) fail("an operation ran while a 1000-cycle answer was owed");
    plain_datagram("after the 1000-cycle answer", 16'd6);

    if (pending.size() != 0) fail($sformatf("%0d accesses never answered", pending.size()));
    $display("host late answer test: %0d errors", errors);
    if (errors != 0) $display("FAIL");
    else $display("PASS");
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
