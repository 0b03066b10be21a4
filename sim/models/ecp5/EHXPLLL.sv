// Behavioural model of the ECP5 PLL
`timescale 1ps/1ps

// Behavioural code with device attributes it does not use
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off WAITCONST */

// The model measures the CLKI period over two cycles, runs its four
// outputs from that period, follows the CLKI phase and raises LOCK a fixed
// time later. It assumes the feedback output is aligned with CLKI
// (zero-delay feedback), ignores the CLKFB pin, STDBY and the trim
// settings, and stops its outputs and drops LOCK when CLKI stops for more
// than two of its periods.
//
// Phase tracking cannot hold a wrong period, so the model also checks its
// first-cycle period against the mean of the next 512 cycles. If the mean
// gives another VCO step, it drops LOCK and starts again from the mean. A
// real PLL follows its reference, and without the check a cleaner still
// slewing to its phase at power-up, or a first pulse cut short, would leave
// every output off frequency until CLKI stopped.
//
// Assumptions about dynamic phase control, marked because they were not
// checked on silicon: PHASESEL 00 selects CLKOS, 01 CLKOS2, 10 CLKOS3 and
// 11 CLKOP; each PHASESTEP rising edge moves the selected output by one
// eighth of a VCO period, later when PHASEDIR is 0 and earlier when it is
// 1; a PHASELOADREG rising edge returns the selected output to its static
// phase. The hub holds the select steady for a clock cycle on both sides of
// every pulse, so it does not matter which edge of the pulse acts.
//
// Steps are kept over a loss of lock and the relock that follows, whether
// the reference stopped or the period check restarted the model, and only
// RST or PHASELOADREG clears them (assumed). Keeping them is the harder
// case for the hub, which must reload the static phases itself.
module EHXPLLL (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";

  // Model setting: time from the first measured period to LOCK, or from
  // +pll_lock_ns=N when that plusarg is given
  parameter integer LOCK_TIME_NS = 2000;

  // Output settings by index: 0 CLKOP, 1 CLKOS, 2 CLKOS2, 3 CLKOS3
  function automatic longint divider_of(input int i);
    case (i)
      0: return CLKOP_DIV;
      1: return CLKOS_DIV;
      2: return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic longint cphase_of(input int i);
    case (i)
      0: return CLKOP_CPHASE;
      1: return CLKOS_CPHASE;
      2: return CLKOS2_CPHASE;
      default: return CLKOS3_CPHASE;
    endcase
  endfunction

  function automatic longint fphase_of(input int i);
    case (i)
      0: return CLKOP_FPHASE;
      1: return CLKOS_FPHASE;
      2: return CLKOS2_FPHASE;
      default: return CLKOS3_FPHASE;
    endcase
  endfunction

  localparam int FEEDBACK_INDEX = (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? 1 :
                                  (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
                                  (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;

  longint lock_time_ps;
  longint input_period_ps;
  longint vco_eighth_ps;
  longint anchor_ps;
  longint last_input_edge_ps;
  longint start_ps;
  longint checked_eighth_ps = 0;
  longint checked_period_ps;
  int     generation = 0;
  logic   running = 1'b0;
  logic   locked = 1'b0;
  logic [3:0] clocks = 4'b0;
  logic [3:0] enabled;
  int     shift_steps [4] = '{0, 0, 0, 0};

  initial begin
    int lock_ns;
    lock_ns = LOCK_TIME_NS;
    void'($value$plusargs("pll_lock_ns=%d", lock_ns));
    lock_time_ps = longint'(lock_ns) * 1000;
  end

  // Output enables come from the attributes only
  assign enabled[0] = (CLKOP_ENABLE != "DISABLED");
  assign enabled[1] = (CLKOS_ENABLE == "ENABLED");
  assign enabled[2] = (CLKOS2_ENABLE == "ENABLED");
  assign enabled[3] = (CLKOS3_ENABLE == "ENABLED");

  // Reference measurement
  initial begin
    longint first_edge;
    forever begin
      running = 1'b0;
      wait (RST !== 1'b1);
      @(posedge CLKI);
      first_edge = $time;
      @(posedge CLKI);
      if (checked_eighth_ps > 0) begin
        input_period_ps = checked_period_ps;
        vco_eighth_ps = checked_eighth_ps;
        checked_eighth_ps = 0;
      end else begin
        input_period_ps = $time - first_edge;
        // f_vco = f_in * CLKFB_DIV * DIV(feedback) / CLKI_DIV
        vco_eighth_ps = input_period_ps * CLKI_DIV / (CLKFB_DIV * divider_of(FEEDBACK_INDEX) * 8);
      end
      anchor_ps = $time;
      start_ps = $time;
      last_input_edge_ps = $time;
      generation = generation + 1;
      running = 1'b1;
      wait (RST === 1'b1 || running !== 1'b1);
    end
  end

  // Period check
  localparam longint CHECK_CYCLES = 512;

  always @(posedge running) begin : period_check
    int     started;
    longint cycles;
    longint span;
    longint divisor;
    longint mean_eighth;
    started = generation;
    cycles = 0;
    while (running === 1'b1 && generation == started && cycles < CHECK_CYCLES) begin
      @(posedge CLKI);
      cycles = cycles + 1;
    end
    if (running === 1'b1 && generation == started) begin
      span = $time - start_ps;
      divisor = CHECK_CYCLES * CLKFB_DIV * divider_of(FEEDBACK_INDEX) * 8;
      mean_eighth = (span * CLKI_DIV + divisor / 2) / divisor;
      if (mean_eighth != vco_eighth_ps) begin
        checked_eighth_ps = mean_eighth;
        // The phase tracker works modulo this period, so it must be the one
        // the outputs run at, not the rounded mean
        checked_period_ps = mean_eighth * divisor / (CHECK_CYCLES * CLKI_DIV);
        running = 1'b0;
      end
    end
  end

  // Phase tracking
  // Every CLKI rise pulls the anchor a quarter of the way toward it, and at
  // least 1 ps, so the outputs follow a slow drift of the input (a warming
  // cable, a cleaner pulling in) as the loop would.
  always @(posedge CLKI) begin
    longint error;
    if (running === 1'b1) begin
      error = ($time - anchor_ps) % input_period_ps;
      if (error > input_period_ps / 2)
        error = error - input_period_ps;
      else if (error < -(input_period_ps / 2))
        error = error + input_period_ps;
      if (error >= 4 || error <= -4)
        anchor_ps = anchor_ps + error / 4;
      else if (error > 0)
        anchor_ps = anchor_ps + 1;
      else if (error < 0)
        anchor_ps = anchor_ps - 1;
    end
    last_input_edge_ps = $time;
  end

  always @(posedge RST) begin
    running = 1'b0;
    shift_steps = '{0, 0, 0, 0};
  end

  // Lock and loss of reference
  always begin
    if (running === 1'b1) begin
      #(input_period_ps);
      if ($time - last_input_edge_ps > 2 * input_period_ps)
        running = 1'b0;
      locked = (running === 1'b1) && ($time - anchor_ps >= lock_time_ps);
    end else begin
      locked = 1'b0;
      @(posedge running);
    end
  end

  // Outputs
  // Output i has its rising edges at the anchor plus its static phase plus
  // any dynamic shift, modulo its own period. The static phase counts from
  // the feedback output so that the feedback output lines up with CLKI.
  for (genvar i = 0; i < 4; i++) begin : g_output
    initial begin
      longint period_ps;
      longint offset_ps;
      longint rise_ps;
      longint cycle;
      int     started;
      forever begin
        clocks[i] = 1'b0;
        wait (running === 1'b1);
        started = generation;
        period_ps = 8 * vco_eighth_ps * divider_of(i);
        offset_ps = ((cphase_of(i) - divider_of(i) + 1) - (cphase_of(FEEDBACK_INDEX) - divider_of(FEEDBACK_INDEX) + 1)) * 8 * vco_eighth_ps
                    + (fphase_of(i) - fphase_of(FEEDBACK_INDEX)) * vco_eighth_ps;
        offset_ps = ((offset_ps % period_ps) + period_ps) % period_ps;
        cycle = 0;
        while (running === 1'b1 && generation == started) begin
          rise_ps = anchor_ps + offset_ps + shift_steps[i] * vco_eighth_ps + cycle * period_ps;
          cycle = cycle + 1;
          if (rise_ps >= $time) begin
            #(rise_ps - $time);
            if (running !== 1'b1 || generation != started)
              break;
            clocks[i] = enabled[i];
            #(period_ps / 2);
            clocks[i] = 1'b0;
          end
        end
      end
    end
  end

  // Dynamic phase
  always @(posedge PHASESTEP) begin
    int selected;
    selected = {PHASESEL1, PHASESEL0} == 2'b11 ? 0 : {30'd0, PHASESEL1, PHASESEL0} + 1;
    if (PHASEDIR === 1'b1)
      shift_steps[selected] = shift_steps[selected] - 1;
    else
      shift_steps[selected] = shift_steps[selected] + 1;
  end

  always @(posedge PHASELOADREG) begin
    int selected;
    selected = {PHASESEL1, PHASESEL0} == 2'b11 ? 0 : {30'd0, PHASESEL1, PHASESEL0} + 1;
    shift_steps[selected] = 0;
  end

  assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = clocks;
  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;
  assign CLKINTFB = clocks[FEEDBACK_INDEX];

endmodule
