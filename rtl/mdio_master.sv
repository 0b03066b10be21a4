// Clause 22 MDIO master for the PHY, driven from host registers.
// A request sends one 64-bit frame with MDC at clk_sys / 32. MDIO changes
// with the falling edge of MDC, and read bits are taken from a two-flop
// synchronizer in the cycle before each rising edge.
`default_nettype none
module mdio_master (
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        clear_counters,

  input  logic        reg_select,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_unmapped,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam logic [15:0] ADDR_REQUEST = 16'h0050;
  localparam logic [15:0] ADDR_STATUS  = 16'h0051;
  localparam logic [15:0] ADDR_REJECTS = 16'h0052;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  // Bit numbers within the frame, counted from the first preamble bit. One
  // idle bit with MDIO released follows the last, so that a PHY that is
  // slow to release after a read is off the line before the next frame.
  localparam int TURNAROUND_FIRST = 46;
  localparam int TURNAROUND_SECOND = 47;
  localparam int LAST_BIT = 63;

  // Register bus request
  logic        request;
  logic        request_write;
  logic [15:0] request_addr;
  logic [27:0] request_wdata;

  always_ff @(posedge clk_sys) begin
    request <= !rst_sys && reg_select && reg_req;
    if (reg_select && reg_req) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata[27:0];
    end
  end

  logic [1:0] request_op;
  logic       start;
  logic       reject;
  logic       busy;

  assign request_op = request_wdata[27:26];
  assign start = request && request_write && request_addr == ADDR_REQUEST && !busy
                 && (request_op == OP_WRITE || request_op == OP_READ);
  assign reject = request && request_write && request_addr == ADDR_REQUEST && busy;

  // Frame engine
  logic        reading;
  logic [4:0]  phase;
  logic [6:0]  bit_number;
  logic [62:0] shift;
  logic [15:0] read_shift;
  logic [15:0] read_data;
  logic        no_response;
  logic        rejected;
  logic [27:0] last_request;
  logic [1:0]  mdio_sync;

  always_ff @(posedge clk_sys)
    mdio_sync <= {mdio_sync[0], mdio_in};

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      busy <= 1'b0;
      reading <= 1'b0;
      phase <= '0;
      bit_number <= '0;
      mdc <= 1'b0;
      mdio_out <= 1'b0;
      mdio_oe <= 1'b0;
      read_data <= '0;
      no_response <= 1'b0;
      rejected <= 1'b0;
      last_request <= '0;
    end else if (start) begin
      // Preamble, start, operation, addresses, turnaround and data
      busy <= 1'b1;
      reading <= request_op == OP_READ;
      phase <= '0;
      bit_number <= '0;
      mdio_out <= 1'b1;
      mdio_oe <= 1'b1;
      shift <= {31'h7FFF_FFFF, 2'b01, request_op, request_wdata[25:16], 2'b10, request_wdata[15:0]};
      rejected <= 1'b0;
      last_request <= request_wdata;
    end else begin
      if (reject)
        rejected <= 1'b1;

      if (busy) begin
        phase <= phase + 5'd1;

        // Rising edge, with the read bit taken just before it
        if (phase == 5'd15) begin
          mdc <= 1'b1;
          if (reading && bit_number == 7'(TURNAROUND_SECOND))
            no_response <= mdio_sync[1];
          if (reading && bit_number > 7'(TURNAROUND_SECOND))
            read_shift <= {read_shift[14:0], mdio_sync[1]};
        end

        // Falling edge and the next bit
        if (phase == 5'd31) begin
          mdc <= 1'b0;
          bit_number <= bit_number + 7'd1;
          mdio_out <= shift[62];
          shift <= {shift[61:0], 1'b0};
          if (reading && bit_number == 7'(TURNAROUND_FIRST - 1))
            mdio_oe <= 1'b0;
          if (bit_number == 7'(LAST_BIT)) begin
            mdio_oe <= 1'b0;
            if (reading)
              read_data <= read_shift;
          end
          if (bit_number == 7'(LAST_BIT + 1))
            busy <= 1'b0;
        end
      end
    end
  end

  // Rejected request counter, saturating
  logic [15:0] reject_count;

  always_ff @(posedge clk_sys)
    if (rst_sys || clear_counters)
      reject_count <= '0;
    else if (reject && reject_count != 16'hFFFF)
      reject_count <= reject_count + 16'd1;

  // Register answers
  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_unmapped <= 1'b0;
    end else begin
      reg_ack <= request;
      reg_unmapped <= request && request_addr != ADDR_REQUEST && request_addr != ADDR_STATUS
                      && request_addr != ADDR_REJECTS;
      reg_rdata <= '0;
      if (request && !request_write)
        case (request_addr)
          ADDR_REQUEST: reg_rdata <= 32'(last_request);
          ADDR_STATUS:  reg_rdata <= {read_data, 13'd0, no_response, rejected, busy};
          ADDR_REJECTS: reg_rdata <= 32'(reject_count);
          default: ;
        endcase
    end
  end

endmodule

`default_nettype wire
