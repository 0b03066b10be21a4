// Ethernet constants and CRC-32 of the host port
`default_nettype none
package host_eth_pkg;

  localparam logic [15:0] REGISTER_UDP_PORT = 16'd20564;
  localparam logic [15:0] REQUEST_MAGIC     = 16'h5054;
  localparam int          MAX_OPERATIONS    = 64;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;
  localparam logic [7:0]  IP_PROTOCOL_UDP = 8'd17;

  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE      = 8'hD5;

  // Register value after the FCS of a good frame has been shifted in
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB20E3;

  // Receive record kinds
  localparam logic KIND_ARP     = 1'b0;
  localparam logic KIND_REQUEST = 1'b1;

  // Reflected CRC-32 (IEEE 802.3), one byte, LSB first
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) begin
      if (c[0] ^ data[i])
        c = {1'b0, c[31:1]} ^ 32'hEDB88320;
      else
        c = {1'b0, c[31:1]};
    end
    return c;
  endfunction

endpackage

`default_nettype wire
