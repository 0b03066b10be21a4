// Ethernet receive parser for the host port.
// It follows each frame byte by byte from the SFD, checks the destination
// MAC, the ARP or IPv4/UDP fields and the FCS, and writes only the fields the
// reply needs into the receive FIFO. The verdict is known when rx_valid
// drops: good ARP requests and register requests are committed, everything
// else is discarded, and bad frames and malformed requests are reported.
`default_nettype none
module host_rx_parser
  import host_eth_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_50_54_48_44_01,
  parameter logic [31:0] IP_ADDRESS  = 32'hC0_A8_01_0A
) (
  input  logic       clk_rgmii_rx,
  input  logic       rst_rgmii_rx,

  input  logic       rx_valid,
  input  logic       rx_error,
  input  logic [7:0] rx_data,

  output logic       write_enable,
  output logic [7:0] write_data,
  output logic       commit,
  output logic       commit_kind,
  output logic       discard,

  output logic       fcs_error_event,
  output logic       malformed_event
);

  // Record layout, in arrival order:
  //   ARP:     source MAC (6), sender MAC (6), sender IP (4)
  //   request: source MAC (6), source IP (4), source port (2), UDP payload
  localparam int PAYLOAD_START = 42;
  localparam int PAYLOAD_LIMIT = PAYLOAD_START + 8 + 8 * MAX_OPERATIONS;
  localparam int FCS_BYTES = 4;

  typedef enum logic [2:0] {HUNT, PREAMBLE, BODY, VERDICT, SKIP} state_t;
  state_t state;

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  logic [10:0] position;
  logic [31:0] crc;
  logic [7:0]  previous;
  logic        bad_symbol;

  logic        mac_ours, mac_broadcast;
  logic        is_arp, is_ipv4;
  logic        arp_ok;

  logic        ip_plain, ip_fragment, ip_udp, ip_to_us;
  logic [15:0] ip_checksum;
  logic [15:0] total_length, udp_length, operation_bytes;
  logic        lengths_consistent;
  logic [16:0] required_length, payload_end;
  logic        port_ok, magic_ok, length_ok;
  logic [7:0]  operation_count;

  // Field checks
  logic [15:0] word;
  logic [7:0]  mac_byte, ip_byte, arp_expected;
  logic [1:0]  ip_index;
  logic        select;

  // Addresses sit at 30 (IPv4 destination) and 38 (ARP target), both 2 mod 4
  assign ip_index = position[1:0] + 2'd2;

  assign word = {previous, rx_data};

  always_comb begin
    case (position[2:0])
      3'd0:    mac_byte = MAC_ADDRESS[47:40];
      3'd1:    mac_byte = MAC_ADDRESS[39:32];
      3'd2:    mac_byte = MAC_ADDRESS[31:24];
      3'd3:    mac_byte = MAC_ADDRESS[23:16];
      3'd4:    mac_byte = MAC_ADDRESS[15:8];
      default: mac_byte = MAC_ADDRESS[7:0];
    endcase
    ip_byte  = IP_ADDRESS[8 * (3 - int'(ip_index)) +: 8];
    case (position)
      11'd15:  arp_expected = 8'h01;
      11'd16:  arp_expected = 8'h08;
      11'd18:  arp_expected = 8'h06;
      11'd19:  arp_expected = 8'h04;
      11'd21:  arp_expected = 8'h01;
      default: arp_expected = 8'h00;
    endcase
  end

  always_comb begin
    select = position >= 11'd6 && position <= 11'd11;
    if (is_arp && position >= 11'd22 && position <= 11'd31)
      select = 1'b1;
    if (is_ipv4) begin
      if (position >= 11'd26 && position <= 11'd29)
        select = 1'b1;
      if (position == 11'd34 || position == 11'd35)
        select = 1'b1;
      if (position >= 11'(PAYLOAD_START) && position < 11'(PAYLOAD_LIMIT)
          && {6'd0, position} < payload_end)
        select = 1'b1;
    end
  end

  // Frame verdict, one cycle after rx_valid drops. The wide compares are
  // registered on the way to keep them off the commit path.
  logic crc_match, checksum_match, long_enough;
  logic fcs_good, addressed, arp_good, udp_ours, request_good, malformed;

  always_ff @(posedge clk_rgmii_rx) begin
    crc_match      <= crc == CRC32_RESIDUE;
    checksum_match <= ip_checksum == 16'hFFFF;
    long_enough    <= {6'd0, position} >= required_length;
  end

  always_comb begin
    fcs_good  = crc_match && !bad_symbol && position >= 11'd18;
    addressed = mac_ours || mac_broadcast;
    arp_good  = is_arp && arp_ok && position >= 11'(PAYLOAD_START + FCS_BYTES);
    udp_ours  = is_ipv4 && ip_to_us && ip_udp;
    request_good = udp_ours && ip_plain && checksum_match && !ip_fragment
                   && port_ok && magic_ok && length_ok && long_enough;
    malformed = udp_ours && !request_good
                && (!ip_plain || !checksum_match || ip_fragment || port_ok);
  end

  always_ff @(posedge clk_rgmii_rx) begin
    write_enable    <= 1'b0;
    write_data      <= rx_data;
    commit          <= 1'b0;
    discard         <= 1'b0;
    fcs_error_event <= 1'b0;
    malformed_event <= 1'b0;

    if (rst_rgmii_rx) begin
      state <= HUNT;
    end else begin
      case (state)
        HUNT, PREAMBLE: begin
          if (!rx_valid)
            state <= HUNT;
          else if (rx_data == PREAMBLE_BYTE)
            state <= PREAMBLE;
          else if (rx_data == SFD_BYTE)
            state <= BODY;
          else
            state <= SKIP;

          position        <= '0;
          crc             <= '1;
          bad_symbol      <= 1'b0;
          mac_ours        <= 1'b1;
          mac_broadcast   <= 1'b1;
          is_arp          <= 1'b0;
          is_ipv4         <= 1'b0;
          arp_ok          <= 1'b1;
          ip_plain        <= 1'b0;
          ip_fragment     <= 1'b0;
          ip_udp          <= 1'b0;
          ip_to_us        <= 1'b1;
          ip_checksum     <= '0;
          port_ok         <= 1'b0;
          magic_ok        <= 1'b0;
          length_ok       <= 1'b0;
          payload_end     <= '0;
          required_length <= '1;
        end

        BODY: begin
          if (rx_valid) begin
            if (position != '1)
              position <= position + 1'b1;
            crc        <= crc32_byte(crc, rx_data);
            previous   <= rx_data;
            bad_symbol <= bad_symbol || rx_error;
            write_enable <= select;

            // Ethernet header
            if (position < 11'd6) begin
              mac_ours      <= mac_ours && rx_data == mac_byte;
              mac_broadcast <= mac_broadcast && rx_data == 8'hFF;
            end
            if (position == 11'd13) begin
              is_arp  <= word == ETHERTYPE_ARP;
              is_ipv4 <= word == ETHERTYPE_IPV4;
            end

            // ARP request for our address
            if (position >= 11'd14 && position <= 11'd21)
              arp_ok <= arp_ok && rx_data == arp_expected;
            if (position >= 11'd38 && position <= 11'd41)
              arp_ok <= arp_ok && rx_data == ip_byte;

            // IPv4 header
            if (position == 11'd14)
              ip_plain <= rx_data == 8'h45;
            if (position[0] && position >= 11'd15 && position <= 11'd33)
              ip_checksum <= ones_add(ip_checksum, word);
            if (position == 11'd17)
              total_length <= word;
            if (position == 11'd18)
              required_length <= {1'b0, total_length} + 17'd18;
            if (position == 11'd20)
              ip_fragment <= rx_data[5] || rx_data[4:0] != '0;
            if (position == 11'd21 && rx_data != '0)
              ip_fragment <= 1'b1;
            if (position == 11'd23)
              ip_udp <= rx_data == IP_PROTOCOL_UDP;
            if (position >= 11'd30 && position <= 11'd33)
              ip_to_us <= ip_to_us && rx_data == ip_byte;

            // UDP header and request header
            if (position == 11'd37)
              port_ok <= word == REGISTER_UDP_PORT;
            if (position == 11'd39)
              udp_length <= word;
            if (position == 11'd40) begin
              payload_end        <= {1'b0, udp_length} + 17'd34;
              operation_bytes    <= udp_length - 16'd16;
              lengths_consistent <= total_length == udp_length + 16'd20;
            end
            if (position == 11'd43)
              magic_ok <= word == REQUEST_MAGIC;
            if (position == 11'd46)
              operation_count <= rx_data;
            if (position == 11'd47)
              length_ok <= operation_count != '0
                           && operation_count <= 8'(MAX_OPERATIONS)
                           && operation_bytes == {5'd0, operation_count, 3'd0}
                           && lengths_consistent;
          end else begin
            state <= VERDICT;
          end
        end

        VERDICT: begin
          state           <= HUNT;
          commit          <= fcs_good && addressed && (arp_good || request_good);
          commit_kind     <= request_good ? KIND_REQUEST : KIND_ARP;
          discard         <= !(fcs_good && addressed && (arp_good || request_good));
          fcs_error_event <= !fcs_good;
          malformed_event <= fcs_good && addressed && malformed;
        end

        default: begin
          if (!rx_valid)
            state <= HUNT;
        end
      endcase
    end
  end

endmodule

`default_nettype wire
