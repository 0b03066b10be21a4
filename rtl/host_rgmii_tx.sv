// RGMII frame transmitter on clk_link: preamble, padding, FCS and gap
`default_nettype none
module host_rgmii_tx
  import host_eth_pkg::*;
(
  input  logic       clk_link,
  input  logic       rst_link,

  input  logic       frame_ready,
  output logic       read_enable,
  input  logic [7:0] read_data,
  input  logic       read_last,

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output wire  [3:0] rgmii_txd
);

  localparam int MIN_FRAME_BYTES = 60;
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;
  state_t state;

  logic [3:0]  count;
  logic [5:0]  length;
  logic [31:0] crc;
  logic        tx_enable;
  logic [7:0]  tx_byte;
  logic        short_frame;

  // The RAM output is registered once more before the CRC, so the first
  // byte is fetched two cycles ahead of the SFD's end. The register reads
  // zero when nothing was fetched, which gives the padding its CRC for free.
  logic       fetching, taken;
  logic [7:0] data;
  logic       data_last;

  assign read_enable = (state == PREAMBLE && count == 4'd6) || (fetching && !read_last);
  assign short_frame = length < 6'(MIN_FRAME_BYTES - 1);

  always_ff @(posedge clk_link) begin
    taken     <= read_enable;
    data      <= taken ? read_data : 8'h00;
    data_last <= read_last;
    if (rst_link || read_last)
      fetching <= 1'b0;
    else if (state == PREAMBLE && count == 4'd6)
      fetching <= 1'b1;
  end

  always_ff @(posedge clk_link) begin
    tx_enable <= 1'b0;
    tx_byte   <= 8'h00;

    if (rst_link) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          count  <= '0;
          length <= '0;
          crc    <= '1;
          if (frame_ready)
            state <= PREAMBLE;
        end

        PREAMBLE: begin
          tx_enable <= 1'b1;
          tx_byte   <= count == 4'd7 ? SFD_BYTE : PREAMBLE_BYTE;
          count     <= count + 1'b1;
          if (count == 4'd7)
            state <= DATA;
        end

        DATA: begin
          tx_enable <= 1'b1;
          tx_byte   <= data;
          crc       <= crc32_byte(crc, data);
          count     <= '0;
          if (length != '1)
            length <= length + 1'b1;
          if (data_last && short_frame)
            state <= PAD;
          else if (data_last)
            state <= FCS;
        end

        PAD: begin
          tx_enable <= 1'b1;
          tx_byte   <= data;
          crc       <= crc32_byte(crc, data);
          length    <= length + 1'b1;
          if (!short_frame)
            state <= FCS;
        end

        FCS: begin
          tx_enable <= 1'b1;
          tx_byte   <= ~crc[7:0];
          crc       <= {8'h00, crc[31:8]};
          count     <= count + 1'b1;
          if (count == 4'd3) begin
            count <= '0;
            state <= GAP;
          end
        end

        default: begin
          count <= count + 1'b1;
          if (count == 4'(GAP_BYTES - 1))
            state <= IDLE;
        end
      endcase
    end
  end

  // Output registers in the I/O cells. The PHY delays rgmii_txc internally
  // (RGMII-ID), so the clock leaves edge-aligned with the data.
  ODDRX1F clock_out (
    .SCLK(clk_link), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc)
  );

  ODDRX1F control_out (
    .SCLK(clk_link), .RST(1'b0), .D0(tx_enable), .D1(tx_enable), .Q(rgmii_tx_ctl)
  );

  for (genvar i = 0; i < 4; i++) begin : data_out
    ODDRX1F oddr (
      .SCLK(clk_link), .RST(1'b0), .D0(tx_byte[i]), .D1(tx_byte[i+4]), .Q(rgmii_txd[i])
    );
  end

endmodule

`default_nettype wire
