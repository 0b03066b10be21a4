`timescale 1ps/1ps
// PHY management interface as IEEE 802.3 clause 22 describes it
/* verilator lint_off ZERODLY */
// The line is resolved here, with the board's pull-up, so that two-state
// simulators see it as well: line follows whoever drives it and reads 1
// when nobody does.
module model_mdio_phy #(
  parameter logic [4:0] PHY_ADDRESS = 5'd1
) (
  input  logic mdc,
  input  logic station_out,
  input  logic station_enable,
  output logic line
);

  // Clause 22 timing: MDC high and low at least 160 ns, period at least
  // 400 ns, MDIO from the station stable 10 ns either side of the rising
  // edge, PHY output 0 to 300 ns after the rising edge.
  localparam time MDC_HIGH_MIN   = 160ns;
  localparam time MDC_LOW_MIN    = 160ns;
  localparam time MDC_PERIOD_MIN = 400ns;
  localparam time SETUP_MIN      = 10ns;
  localparam time HOLD_MIN       = 10ns;

  // Knobs
  int unsigned output_delay_ns;

  initial
    if (!$value$plusargs("mdio_phy_delay_ns=%d", output_delay_ns)) output_delay_ns = 300;

  // Registers, with the identifier in 2 and 3
  logic [15:0] registers [32];

  initial begin
    for (int i = 0; i < 32; i++)
      registers[i] = 16'hA500 + 16'(i);
    registers[2] = 16'h0022;
    registers[3] = 16'h1622;
  end

  // Observations
  int unsigned errors;
  int unsigned reads;
  int unsigned writes;
  int unsigned other_address;
  logic [4:0]  last_register;
  logic [15:0] last_write_data;

  task automatic error(input string message);
    errors++;
    $display("%0t ps MDIO PHY ERROR %s", $time, message);
  endtask

  // Our own driver and the line
  logic drive_enable = 1'b0;
  logic drive_value = 1'b1;
  logic mdio;

  always_comb
    if (drive_enable)
      mdio = drive_value;
    else if (station_enable)
      mdio = station_out;
    else
      mdio = 1'b1;

  assign line = mdio;

  // Clock shape
  time rise_time = 0;
  time fall_time = 0;
  time last_mdio_change = 0;
  bit  seen_rise = 0;
  bit  seen_fall = 0;

  always @(posedge mdc) begin
    if (seen_rise && $time - rise_time < MDC_PERIOD_MIN)
      error($sformatf("MDC period %0t ps below 400 ns", $time - rise_time));
    if (seen_fall && $time - fall_time < MDC_LOW_MIN)
      error($sformatf("MDC low for %0t ps", $time - fall_time));
    rise_time = $time;
    seen_rise = 1;
  end

  always @(negedge mdc) begin
    if (seen_rise && $time - rise_time < MDC_HIGH_MIN)
      error($sformatf("MDC high for %0t ps", $time - rise_time));
    fall_time = $time;
    seen_fall = 1;
  end

  // Setup and hold of what the station drives, checked while a frame is
  // being taken in and the PHY itself is not driving
  bit receiving = 0;

  always @(mdio) begin
    if (receiving && !drive_enable && seen_rise && mdc && $time - rise_time < HOLD_MIN)
      error("MDIO changed within the hold time after MDC rose");
    last_mdio_change = $time;
  end

  // Frame receiver, one bit per rising edge
  typedef enum logic [2:0] {PREAMBLE, START, OPERATION, ADDRESSES, TURNAROUND, DATA} field_t;

  field_t      field = PREAMBLE;
  int unsigned ones = 0;
  int unsigned count = 0;
  logic [1:0]  start_bits;
  logic [1:0]  operation;
  logic [9:0]  addresses;
  logic [1:0]  turnaround;
  logic [15:0] data;
  bit          answering = 0;

  task automatic drive_after_delay(input logic enable, input logic value);
    fork
      begin
        #(output_delay_ns * 1ns);
        drive_enable = enable;
        drive_value = value;
      end
    join_none
  endtask

  always @(posedge mdc) begin
    logic sample;
    sample = mdio;
    if (!answering && $time - last_mdio_change < SETUP_MIN && receiving)
      error("MDIO changed within the setup time before MDC rose");
    if (sample === 1'bx && field != PREAMBLE)
      error("MDIO is unknown in a frame");

    case (field)
      PREAMBLE: begin
        receiving = 0;
        if (sample === 1'b1)
          ones++;
        else if (sample === 1'b0 && ones >= 32) begin
          field = START;
          receiving = 1;
        end else
          ones = 0;
      end
      START: begin
        // The 0 that ended the preamble was the first start bit
        if (sample !== 1'b1) begin
          error("start field is not 01");
          field = PREAMBLE;
          ones = 0;
        end else begin
          field = OPERATION;
          count = 0;
        end
      end
      OPERATION: begin
        operation = {operation[0], sample};
        count++;
        if (count == 2) begin
          field = ADDRESSES;
          count = 0;
          if (operation != 2'b10 && operation != 2'b01) begin
            error($sformatf("operation %b is not a clause 22 read or write", operation));
            field = PREAMBLE;
            ones = 0;
          end
        end
      end
      ADDRESSES: begin
        addresses = {addresses[8:0], sample};
        count++;
        if (count == 10) begin
          field = TURNAROUND;
          count = 0;
          last_register = addresses[4:0];
          answering = operation == 2'b10 && addresses[9:5] == PHY_ADDRESS;
        end
      end
      TURNAROUND: begin
        turnaround = {turnaround[0], sample};
        count++;
        // A read for us: the first turnaround bit is left to the line and
        // the second is driven 0 after the rising edge that takes the first
        if (count == 1 && operation == 2'b10 && station_enable)
          error("the station drives the first turnaround bit of a read");
        if (count == 1 && answering)
          drive_after_delay(1'b1, 1'b0);
        if (count == 2) begin
          field = DATA;
          count = 0;
          if (operation == 2'b01 && turnaround != 2'b10)
            error($sformatf("write turnaround %b is not 10", turnaround));
          if (answering) begin
            if (sample !== 1'b0)
              error("our turnaround 0 was not on the line");
            data = registers[addresses[4:0]];
            drive_after_delay(1'b1, data[15]);
          end
        end
      end
      DATA: begin
        if (answering && sample !== data[15 - count])
          error($sformatf("read bit %0d is %b on the line", 15 - count, sample));
        if (!answering)
          data = {data[14:0], sample};
        count++;
        if (answering)
          drive_after_delay(count < 16, count < 16 ? data[15 - count] : 1'b1);
        if (count == 16) begin
          if (addresses[9:5] != PHY_ADDRESS) begin
            other_address++;
          end else if (operation == 2'b01) begin
            writes++;
            last_write_data = data;
            if (addresses[4:0] != 5'd2 && addresses[4:0] != 5'd3)
              registers[addresses[4:0]] = data;
          end else begin
            reads++;
          end
          answering = 0;
          field = PREAMBLE;
          ones = 0;
          receiving = 0;
        end
      end
      default: field = PREAMBLE;
    endcase
  end

  // Contention
  always @(station_enable or drive_enable)
    if (station_enable && drive_enable)
      error("MDIO driven by the station and the PHY at once");

endmodule
