// Latency and phase checks for the ECP5 primitive models
`timescale 1ps/1ps

module tb_ecp5_models;

  localparam int ECLK_HALF_PS = 2000;
  localparam int EDGE_COUNT = 4096;

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // Edge clock and edge numbering
  // Edge n of the edge clock is at (n + 1) * ECLK_HALF_PS, rising for even
  // n. Numbers come from the time so that no block depends on the order in
  // which others run.
  logic eclk = 1'b0;

  always begin
    #(ECLK_HALF_PS);
    eclk = ~eclk;
  end

  function automatic int edge_now();
    return int'($time / ECLK_HALF_PS) - 1;
  endfunction

  function automatic int last_rise_now();
    return edge_now() & ~1;
  endfunction

  // Serial pattern, bit n is the value at ECLK edge n
  logic pattern [EDGE_COUNT];
  initial
    for (int n = 0; n < EDGE_COUNT; n++)
      pattern[n] = 1'($urandom_range(1, 0));

  logic serial_in = 1'b0;
  always @(eclk) begin
    int next_edge;
    next_edge = edge_now() + 1;
    #(ECLK_HALF_PS / 2);
    if (next_edge < EDGE_COUNT)
      serial_in = pattern[next_edge];
  end

  // Two dividers, one per start phase
  logic divider_reset = 1'b1;
  logic [1:0] sclk;
  logic [3:0] rx_word [2];
  logic [3:0] tx_word [2];
  logic [1:0] tx_serial;

  for (genvar p = 0; p < 2; p++) begin : g_phase
    CLKDIVF #(.DIV("2.0"), .START_PHASE(p)) divider (
        .CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk[p]));

    IDDRX2F gearbox_in (
        .D(serial_in), .SCLK(sclk[p]), .ECLK(eclk), .RST(divider_reset), .ALIGNWD(1'b0),
        .Q3(rx_word[p][3]), .Q2(rx_word[p][2]), .Q1(rx_word[p][1]), .Q0(rx_word[p][0]));

    ODDRX2F gearbox_out (
        .SCLK(sclk[p]), .ECLK(eclk), .RST(divider_reset),
        .D3(tx_word[p][3]), .D2(tx_word[p][2]), .D1(tx_word[p][1]), .D0(tx_word[p][0]),
        .Q(tx_serial[p]));

    // Divider start edge
    int first_rise_edge = -1;
    always @(posedge sclk[p])
      if (first_rise_edge < 0)
        first_rise_edge = last_rise_now();

    // Input word check
    int rx_words = 0;
    always @(posedge sclk[p]) begin
      int boundary;
      boundary = last_rise_now();
      #50;
      if (boundary >= 8 && boundary < EDGE_COUNT && !divider_reset) begin
        for (int b = 0; b < 4; b++)
          check(rx_word[p][b] == pattern[boundary - 4 + b],
                $sformatf("IDDRX2F phase %0d word at edge %0d bit %0d", p, boundary, b));
        rx_words++;
      end
    end

    // Output words are changed on the SCLK fall and taken at the next rise
    logic expected_valid [EDGE_COUNT];
    logic expected_bit [EDGE_COUNT];
    initial
      for (int n = 0; n < EDGE_COUNT; n++)
        expected_valid[n] = 1'b0;

    always @(negedge sclk[p])
      tx_word[p] <= 4'($urandom);

    always @(posedge sclk[p])
      if (!divider_reset && last_rise_now() + 8 < EDGE_COUNT)
        for (int b = 0; b < 4; b++) begin
          expected_valid[last_rise_now() + 4 + b] = 1'b1;
          expected_bit[last_rise_now() + 4 + b] = tx_word[p][b];
        end

    int tx_bits = 0;
    always @(eclk) begin
      int edge_index;
      edge_index = edge_now();
      #(ECLK_HALF_PS / 2);
      if (edge_index < EDGE_COUNT && expected_valid[edge_index]) begin
        check(tx_serial[p] == expected_bit[edge_index],
              $sformatf("ODDRX2F phase %0d bit at edge %0d", p, edge_index));
        tx_bits++;
      end
    end
  end

  // Sampling window: transitions 100 ps after an edge (hold), 100 ps before
  // the next edge (setup) and 200 ps after an edge (clean)
  function automatic int window_shift(input int w);
    return (w == 0) ? 100 : (w == 1) ? 1900 : 200;
  endfunction

  int window_errors [3];
  initial
    for (int w = 0; w < 3; w++)
      window_errors[w] = 0;

  for (genvar w = 0; w < 3; w++) begin : g_window
    logic line = 1'b0;
    logic [3:0] word;

    always @(eclk) begin
      int next_edge;
      next_edge = edge_now() + 1;
      #(window_shift(w));
      if (next_edge < EDGE_COUNT)
        line = pattern[next_edge];
    end

    IDDRX2F gearbox_in (
        .D(line), .SCLK(sclk[0]), .ECLK(eclk), .RST(divider_reset), .ALIGNWD(1'b0),
        .Q3(word[3]), .Q2(word[2]), .Q1(word[1]), .Q0(word[0]));

    always @(posedge sclk[0]) begin
      int boundary;
      boundary = last_rise_now();
      #50;
      if (boundary >= 8 && boundary < EDGE_COUNT && !divider_reset)
        for (int b = 0; b < 4; b++)
          if (word[b] != pattern[boundary - 4 + b])
            window_errors[w]++;
    end
  end

  // Delay line
  logic delay_in = 1'b0;
  logic delay_loadn = 1'b1;
  logic delay_move = 1'b0;
  logic delay_direction = 1'b0;
  logic delay_out;
  logic delay_flag;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(64)) delay_line (
      .A(delay_in), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
      .Z(delay_out), .CFLAG(delay_flag));

  // Fixed delays on the same input
  logic fixed_user_out;
  logic fixed_centered_out;
  longint fixed_start;
  longint fixed_ps;

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(40)) fixed_user (.A(delay_in), .Z(fixed_user_out));
  DELAYG #(.DEL_MODE("SCLK_CENTERED"), .DEL_VALUE("DELAY0")) fixed_centered (
      .A(delay_in), .Z(fixed_centered_out));

  task automatic measure_delay(output longint delay_ps);
    longint start;
    #5000;
    start = $time;
    delay_in = ~delay_in;
    @(delay_out);
    delay_ps = $time - start;
  endtask

  task automatic move_taps(input int count, input logic direction);
    delay_direction = direction;
    repeat (count) begin
      #1000 delay_move = 1'b1;
      #1000 delay_move = 1'b0;
    end
  endtask

  // PLL with the main clock plan
  logic reference = 1'b0;
  logic reference_on = 1'b1;
  logic pll_step = 1'b0;
  logic pll_load = 1'b0;
  logic pll_reset = 1'b0;
  logic [1:0] pll_select = 2'b00;
  logic pll_op, pll_os, pll_os2, pll_os3, pll_lock, pll_refclk;

  longint reference_half_ps = 4000;

  always #(reference_half_ps) reference = reference_on && !reference;

  EHXPLLL #(
      .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(2), .CLKOS_DIV(8), .CLKOS2_DIV(4), .CLKOS3_DIV(8),
      .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"),
      .CLKOS3_ENABLE("ENABLED"), .CLKOP_CPHASE(1), .CLKOS_CPHASE(7), .CLKOS2_CPHASE(4),
      .CLKOS3_CPHASE(10), .CLKOS3_FPHASE(6), .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("ENABLED")
  ) pll (
      .CLKI(reference), .CLKFB(pll_op), .PHASESEL1(pll_select[1]), .PHASESEL0(pll_select[0]),
      .PHASEDIR(1'b0), .PHASESTEP(pll_step), .PHASELOADREG(pll_load), .STDBY(1'b0),
      .PLLWAKESYNC(1'b0), .RST(pll_reset), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1),
      .ENCLKOS3(1'b1), .CLKOP(pll_op), .CLKOS(pll_os), .CLKOS2(pll_os2), .CLKOS3(pll_os3),
      .LOCK(pll_lock), .INTLOCK(), .REFCLK(pll_refclk), .CLKINTFB());

  // Two more PLLs on references that are not settled at the start: a first
  // pulse cut short, and a slew of 20 ps a cycle for 150 cycles
  logic [1:0] rough_reference = 2'b00;
  logic [1:0] rough_op;
  logic [1:0] rough_lock;

  initial begin
    #3000 rough_reference[0] = 1'b1;
    #1000 rough_reference[0] = 1'b0;
    #4000;
    forever begin
      rough_reference[0] = 1'b1;
      #4000 rough_reference[0] = 1'b0;
      #4000;
    end
  end

  initial begin
    #1000;
    for (int cycle = 0; ; cycle++) begin
      rough_reference[1] = 1'b1;
      #4000 rough_reference[1] = 1'b0;
      #(cycle < 150 ? 3980 : 4000);
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_rough
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(2), .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(1),
        .FEEDBK_PATH("CLKOP")
    ) pll (
        .CLKI(rough_reference[r]), .CLKFB(rough_op[r]), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0),
        .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1),
        .ENCLKOS3(1'b1), .CLKOP(rough_op[r]), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(rough_lock[r]), .INTLOCK(), .REFCLK(), .CLKINTFB());
  end

  longint pll_lock_rise = 0;
  always @(posedge pll_lock)
    pll_lock_rise = $time;

  function automatic longint rising_offset(input longint a, input longint b, input longint period);
    return (((a - b) % period) + period) % period;
  endfunction

  task automatic pll_edges(output longint op_rise, output longint os_rise, output longint os2_rise,
                           output longint ref_rise, output longint os_period);
    @(posedge pll_os);
    os_rise = $time;
    @(posedge pll_os);
    os_period = $time - os_rise;
    os_rise = $time;
    @(posedge pll_os2);
    os2_rise = $time;
    @(posedge pll_op);
    op_rise = $time;
    @(posedge reference);
    ref_rise = $time;
  endtask

  // Sequence
  initial begin
    longint delay_ps [5];
    longint lock_time, op_rise, os_rise, os2_rise, os3_rise, ref_rise, os_period, op_period;
    longint os_before, os_after;
    int release_edge;

    // Gearboxes and dividers, both phases
    #20000;
    @(negedge eclk);
    release_edge = edge_now() + 1;
    divider_reset = 1'b0;
    #(2 * EDGE_COUNT * ECLK_HALF_PS / 2 - 100000);
    $display("CLKDIVF: START_PHASE 0 rises after ECLK rise %0d, START_PHASE 1 after ECLK rise %0d of reset release",
             (g_phase[0].first_rise_edge - release_edge) / 2 + 1,
             (g_phase[1].first_rise_edge - release_edge) / 2 + 1);
    check(g_phase[0].first_rise_edge == release_edge, "CLKDIVF phase 0 start");
    check(g_phase[1].first_rise_edge - g_phase[0].first_rise_edge == 2,
          "CLKDIVF phases one ECLK period apart");
    check(g_phase[0].rx_words > 400 && g_phase[1].rx_words > 400, "IDDRX2F words checked");
    check(g_phase[0].tx_bits > 1600 && g_phase[1].tx_bits > 1600, "ODDRX2F bits checked");
    $display("IDDRX2F: %0d and %0d words checked, ODDRX2F: %0d and %0d bits checked",
             g_phase[0].rx_words, g_phase[1].rx_words, g_phase[0].tx_bits, g_phase[1].tx_bits);

    $display("IDDRX2F window: %0d bit errors with hold violated, %0d with setup violated, %0d clean",
             window_errors[0], window_errors[1], window_errors[2]);
    check(window_errors[0] > 0 && window_errors[1] > 0 && window_errors[2] == 0,
          "IDDRX2F setup and hold window");

    // Delay line
    measure_delay(delay_ps[0]);
    move_taps(3, 1'b0);
    measure_delay(delay_ps[1]);
    move_taps(5, 1'b1);
    measure_delay(delay_ps[2]);
    delay_loadn = 1'b0;
    #2000 delay_loadn = 1'b1;
    measure_delay(delay_ps[3]);
    move_taps(70, 1'b0);
    check(delay_flag == 1'b1, "DELAYF CFLAG at tap 127");
    measure_delay(delay_ps[4]);
    $display("DELAYF: static %0d ps, +3 taps %0d ps, -5 taps %0d ps, after LOADN %0d ps, tap 127 %0d ps",
             delay_ps[0], delay_ps[1], delay_ps[2], delay_ps[3], delay_ps[4]);
    check(delay_ps[0] == 100 + 64 * 25, "DELAYF static delay");
    check(delay_ps[1] - delay_ps[0] == 75, "DELAYF move up");
    check(delay_ps[1] - delay_ps[2] == 125, "DELAYF move down");
    check(delay_ps[3] == delay_ps[0], "DELAYF LOADN");
    check(delay_ps[4] == 100 + 127 * 25, "DELAYF upper end");
    move_taps(130, 1'b1);
    check(delay_flag == 1'b1, "DELAYF CFLAG at tap 0");

    // Fixed delays
    #5000 delay_in = ~delay_in;
    fixed_start = $time;
    #1 check(fixed_centered_out == delay_in, "DELAYG SCLK_CENTERED undelayed");
    @(fixed_user_out) fixed_ps = $time - fixed_start;
    $display("DELAYG: USER_DEFINED 40 taps %0d ps, SCLK_CENTERED 0 ps", fixed_ps);
    check(fixed_ps == 100 + 40 * 25, "DELAYG USER_DEFINED delay");

    // PLL frequencies, static phase and lock
    wait (pll_lock === 1'b1);
    lock_time = pll_lock_rise;
    pll_edges(op_rise, os_rise, os2_rise, ref_rise, os_period);
    @(posedge pll_op) op_period = $time;
    @(posedge pll_op) op_period = $time - op_period;
    $display("EHXPLLL: LOCK at %0d ns, CLKOP period %0d ps, CLKOS period %0d ps",
             lock_time / 1000, op_period, os_period);
    check(op_period == 4000 && os_period == 16000, "EHXPLLL output periods");
    check(rising_offset(op_rise, ref_rise, 4000) == 0, "EHXPLLL CLKOP aligned with CLKI");
    os_before = os_rise;
    $display("EHXPLLL: CLKOS2 rises %0d ps after CLKOS", rising_offset(os2_rise, os_rise, 8000));
    check(rising_offset(os2_rise, os_rise, 8000) == 2000, "EHXPLLL CLKOS2 static phase");
    @(posedge pll_os3) os3_rise = $time;
    $display("EHXPLLL: CLKOS3 rises %0d ps after CLKOS", rising_offset(os3_rise, os_rise, 16000));
    check(rising_offset(os3_rise, os_rise, 16000) == 7500, "EHXPLLL CLKOS3 static phase with FPHASE");

    // Dynamic phase, 16 steps of CLKOS
    pll_select = 2'b00;
    repeat (16) begin
      @(posedge reference) pll_step = 1'b1;
      @(posedge reference) pll_step = 1'b0;
      @(posedge reference);
    end
    pll_edges(op_rise, os_rise, os2_rise, ref_rise, os_period);
    os_after = os_rise;
    $display("EHXPLLL: 16 steps moved CLKOS by %0d ps", rising_offset(os_after, os_before, 16000));
    check(rising_offset(os_after, os_before, 16000) == 4000, "EHXPLLL dynamic phase");
    check(rising_offset(os2_rise, os_rise, 8000) == 6000, "EHXPLLL CLKOS2 unmoved");
    @(posedge pll_os3) os3_rise = $time;
    check(rising_offset(os3_rise, os_rise, 16000) == 3500, "EHXPLLL CLKOS3 unmoved");

    // Input drifting 2 ns later, 2 ps a cycle, as a warming cable would move it
    @(posedge reference);
    reference_half_ps = 4001;
    repeat (2000) @(reference);
    reference_half_ps = 4000;
    repeat (64) @(posedge reference);
    pll_edges(op_rise, os_rise, os2_rise, ref_rise, os_period);
    $display("EHXPLLL: after 2 ns of input drift CLKOP rises %0d ps after CLKI",
             rising_offset(op_rise, ref_rise, 4000));
    check(rising_offset(op_rise + 2, ref_rise, 4000) <= 4, "EHXPLLL follows the input phase");
    check(rising_offset(os2_rise, os_rise, 8000) == 6000, "EHXPLLL CLKOS2 unmoved by the drift");

    // Steps over a relock (kept, assumed), PHASELOADREG and RST
    reference_on = 1'b0;
    #100ns;
    reference_on = 1'b1;
    wait (pll_lock === 1'b0);
    wait (pll_lock === 1'b1);
    pll_edges(op_rise, os_rise, os2_rise, ref_rise, os_period);
    $display("EHXPLLL: after a relock CLKOS2 rises %0d ps after CLKOS", rising_offset(os2_rise, os_rise, 8000));
    check(rising_offset(os2_rise, os_rise, 8000) == 6000, "EHXPLLL steps kept over a relock");
    @(posedge reference) pll_load = 1'b1;
    @(posedge reference) pll_load = 1'b0;
    pll_edges(op_rise, os_rise, os2_rise, ref_rise, os_period);
    $display("EHXPLLL: after PHASELOADREG CLKOS2 rises %0d ps after CLKOS", rising_offset(os2_rise, os_rise, 8000));
    check(rising_offset(os2_rise, os_rise, 8000) == 2000, "EHXPLLL PHASELOADREG restores the static phase");
    repeat (4) begin
      @(posedge reference) pll_step = 1'b1;
      @(posedge reference) pll_step = 1'b0;
    end
    @(posedge reference) pll_reset = 1'b1;
    #100ns;
    pll_reset = 1'b0;
    wait (pll_lock === 1'b1);
    pll_edges(op_rise, os_rise, os2_rise, ref_rise, os_period);
    $display("EHXPLLL: after RST CLKOS2 rises %0d ps after CLKOS", rising_offset(os2_rise, os_rise, 8000));
    check(rising_offset(os2_rise, os_rise, 8000) == 2000, "EHXPLLL RST clears the steps");

    // Unsettled references
    wait (rough_lock === 2'b11);
    @(posedge rough_op[0]) op_rise = $time;
    @(posedge rough_op[0]) op_period = $time - op_rise;
    $display("EHXPLLL: CLKOP period %0d ps after a cut first pulse", op_period);
    check(op_period == 4000, "EHXPLLL period after a cut first pulse");
    @(posedge rough_op[1]) op_rise = $time;
    @(posedge rough_op[1]) op_period = $time - op_rise;
    $display("EHXPLLL: CLKOP period %0d ps after a slewing start", op_period);
    check(op_period == 4000, "EHXPLLL period after a slewing start");

    if (errors == 0)
      $display("PASS tb_ecp5_models");
    else
      $display("FAIL tb_ecp5_models: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_ecp5_models: time-out");
    $finish;
  end

endmodule
