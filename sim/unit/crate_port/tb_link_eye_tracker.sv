// Eye tracker alone on set scan maps, followed by a drift and an eye change
`timescale 1ns / 1ps
module tb_link_eye_tracker;
  import hub_pkg::*;
  import link_code_pkg::*;

  // The crate port's tracker by default, the upstream receiver's with
  // UPSTREAM set
  parameter bit UPSTREAM = 1'b0;
  localparam int LAG = UPSTREAM ? 16 : 4;
  localparam logic [6:0] KIND = UPSTREAM ? HT_ALIGN : CT_ALIGN;
  localparam logic [159:0] ALIGN_BITS = align_frame_bits(1'b0, KIND, 1'b0);

  // The channel repeats every BIT_TAPS taps, with the transition over
  // phases 63 to 89 of the scan, so the eye spans phases 10 to 62
  localparam int BIT_TAPS = 80;
  localparam int EDGE_LOW = 10;
  localparam int EDGE_HIGH = 62;
  localparam int DRIFT_WINDOWS = 3;
  localparam int RUN_TICKS = 60000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = ~clk;

  logic       delay_loadn, delay_move, delay_direction;
  logic [3:0] aligned_word = '0;
  logic       aligned_previous = 1'b0;
  logic [5:0] frame_tick = '0;
  logic       scan_request = 1'b0;
  logic       probe_start = 1'b0;
  logic       change_start = 1'b0;
  logic       busy, scan_done, scan_ok, change_needed, closure, centre_fail;
  logic [6:0] tap, centre;
  logic [7:0] taps_per_bit, eye_width;

  link_eye_tracker #(
    .SAMPLE_LAG(LAG), .DIRECTION_UP(1'b0), .ALIGN_KIND(KIND), .EITHER_REQUEST(UPSTREAM),
    .ALIGN_FRAMES_ONLY(UPSTREAM)
  ) tracker (
    .clk, .rst, .delay_loadn, .delay_move, .delay_direction,
    .aligned_word, .aligned_previous, .frame_tick,
    .goto_request(1'b0), .goto_tap(7'd0), .scan_request, .probe_start, .change_start, .busy,
    .scan_done, .scan_ok, .tap, .centre, .taps_per_bit, .eye_width, .change_needed,
    .closure, .centre_fail
  );

  // Map of the scan, set per case, and the drifting channel after it
  bit    scan_map [128];
  bit    scanning;
  int    shift;

  function automatic bit channel_error(int at);
    int phase;
    if (scanning)
      return scan_map[at];
    phase = (at + shift) % BIT_TAPS;
    return phase < EDGE_LOW || phase > EDGE_HIGH;
  endfunction

  // Parent hub in training, for the upstream build. While we scan, its
  // port toward us restarts every RESTART_SLOTS slots and sends a
  // return-delay frame and the configuration frames for keys 0x02 and 0x03
  // in the next free slots. With its results on it also sends the merged
  // frames of both groups in slots 5 and 6 of every epoch of EPOCH_SLOTS.
  // Every other slot holds an align frame. The align request is set on every frame outside the result
  // slots 0 and 1 of an epoch. Frames carry their running disparity on,
  // and after the scan the parent sends align frames only.
  localparam int RESTART_SLOTS = 41;
  localparam int EPOCH_SLOTS = 8;

  bit     parent_stream;
  bit     parent_results;
  int     restart_phase;
  int     restart_owed;
  logic   stream_disparity = 1'b0;
  logic [159:0] stream_frame = ALIGN_BITS;
  logic   stream_last_bit;
  int     sent_restarts;
  int     sent_delays;
  int     sent_configs;
  int     sent_merged;
  int     coding_faults;

  function automatic frame_t parent_frame(longint slot);
    frame_t f;
    f = '{1'b0, KIND, ALIGN_FIELD, ALIGN_FIELD};
    if (!scanning)
      return f;
    f.align_request = slot % EPOCH_SLOTS > 1;
    if (slot % RESTART_SLOTS == restart_phase) begin
      restart_owed = 3;
      sent_restarts++;
    end
    if (parent_results && (slot % EPOCH_SLOTS == 5 || slot % EPOCH_SLOTS == 6)) begin
      f.kind = slot % EPOCH_SLOTS == 5 ? HT_MERGED : HT_MERGED_GROUP2;
      f.timestamp = {8'hFF, 40'(slot / EPOCH_SLOTS)};
      f.payload = {$urandom, 16'($urandom)};
      sent_merged++;
    end else if (restart_owed == 3) begin
      f.kind = HT_RETURN_DELAY;
      f.timestamp = 48'(slot + 2);
      f.payload = '0;
      sent_delays++;
      restart_owed--;
    end else if (restart_owed != 0) begin
      f.kind = HT_CONFIG;
      f.timestamp = restart_owed == 2 ? 48'h02 : 48'h03;
      f.payload = restart_owed == 2 ? 48'h1 : 48'h0;
      sent_configs++;
      restart_owed--;
    end
    return f;
  endfunction

  // Coded frame, bit 0 first, checked back through the decoder: valid code
  // groups at the running disparity, the comma first, the type byte next
  // and the CRC at the end
  function automatic logic [159:0] coded_frame(frame_t f, ref logic disparity);
    logic [127:0] bytes;
    logic [10:0]  coded;
    logic [10:0]  decoded;
    logic [159:0] bits;
    logic         check_disparity;
    bit           fault;
    bytes = {f, frame_crc(f), 8'h00};
    check_disparity = disparity;
    coded = encode(K28_5, 1'b1, disparity);
    bits[9:0] = coded[9:0];
    disparity = coded[10];
    for (int i = 1; i < 16; i++) begin
      coded = encode(bytes[127 - 8 * (i - 1) -: 8], 1'b0, disparity);
      bits[10 * i +: 10] = coded[9:0];
      disparity = coded[10];
    end
    fault = 1'b0;
    for (int i = 0; i < 16; i++) begin
      decoded = decode(bits[10 * i +: 10], check_disparity);
      check_disparity = decoded[8];
      if (!decoded[10] || decoded[9] != (i == 0) ||
          (i > 0 && decoded[7:0] != bytes[127 - 8 * (i - 1) -: 8]))
        fault = 1'b1;
    end
    if (fault || check_disparity != disparity)
      coding_faults++;
    return bits;
  endfunction

  // Delay line and sampling. A move takes effect a tick after its pulse,
  // and the word reaches the tracker LAG ticks after it was sampled.
  int  line_tap = TAP_STATIC;
  bit  move_previous;
  int  tap_history [LAG + 1];
  longint now = 0;

  always @(negedge clk) begin
    int sampled_at;
    logic [3:0] clean;
    if (!delay_loadn)
      line_tap = TAP_STATIC;
    else if (delay_move && !move_previous)
      line_tap = delay_direction ? (line_tap > 0 ? line_tap - 1 : 0) : (line_tap < 127 ? line_tap + 1 : 127);
    move_previous = delay_move;
    for (int i = LAG; i > 0; i--) tap_history[i] = tap_history[i - 1];
    tap_history[0] = line_tap;
    sampled_at = tap_history[LAG];

    frame_tick = 6'(now % 40);
    if (parent_stream) begin
      if (frame_tick == 0) begin
        stream_last_bit = stream_frame[159];
        stream_frame = coded_frame(parent_frame(now / 40), stream_disparity);
      end
      clean = stream_frame[4 * frame_tick +: 4];
      aligned_previous = frame_tick == 0 ? stream_last_bit : stream_frame[4 * frame_tick - 1];
    end else begin
      clean = ALIGN_BITS[4 * frame_tick +: 4];
      aligned_previous = frame_tick == 0 ? ALIGN_BITS[159] : ALIGN_BITS[4 * frame_tick - 1];
    end
    aligned_word = channel_error(sampled_at) ? 4'($urandom) : clean;
    now++;
  end

  int errors = 0;

  task automatic fail(string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  task automatic pulse(ref logic strobe);
    @(negedge clk);
    strobe = 1'b1;
    @(negedge clk);
    strobe = 1'b0;
    @(negedge clk);
    while (busy) @(negedge clk);
  endtask

  // Scan the map, then follow a drift toward tap 0 with edge probes until
  // the centre falls below tap 16, and change the eye
  int scan_centre;
  int scan_taps;
  int scan_eye;
  bit scan_passed;

  task automatic run_case(string name);
    int measured;
    int centre_before;
    int moved;
    int windows;
    bit changed;
    longint started;
    shift = 0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    scanning = 1'b1;
    pulse(scan_request);
    scanning = 1'b0;
    measured = int'(taps_per_bit);
    scan_centre = int'(centre);
    scan_taps = measured;
    scan_eye = int'(eye_width);
    scan_passed = scan_ok;
    $display("%s: scan ok %0b, centre %0d, taps per bit %0d, eye %0d", name, scan_ok, centre, taps_per_bit,
             eye_width);
    if (!scan_ok)
      fail($sformatf("%s: scan not ok", name));
    if (measured < BIT_TAPS - 8 || measured > BIT_TAPS + 8)
      fail($sformatf("%s: taps per bit %0d, the map's transitions lie 80 taps apart", name, measured));
    if (int'(centre) <= EDGE_LOW || int'(centre) > EDGE_HIGH)
      fail($sformatf("%s: centre %0d outside the clean run from tap %0d to %0d", name, centre, EDGE_LOW + 1,
                     EDGE_HIGH));

    changed = 1'b0;
    windows = 0;
    started = now;
    while (!changed && now - started < RUN_TICKS) begin
      pulse(probe_start);
      repeat (4) @(negedge clk);
      windows++;
      if (windows % DRIFT_WINDOWS == 0)
        shift++;
      if (change_needed) begin
        centre_before = int'(centre);
        pulse(change_start);
        moved = int'(centre) - centre_before;
        changed = 1'b1;
        $display("%s: eye change after %0d windows and %0d taps of drift, centre %0d to %0d, taps per bit %0d",
                 name, windows, shift, centre_before, centre, taps_per_bit);
        if (moved != (centre_before > EYE_CHANGE_HIGH ? -measured : measured) || moved < -(BIT_TAPS + 8) ||
            (moved > -(BIT_TAPS - 8) && moved < BIT_TAPS - 8) || moved > BIT_TAPS + 8)
          fail($sformatf("%s: eye change moved the centre from %0d to %0d, %0d taps with %0d taps per bit, where a bit is 80",
                         name, centre_before, centre, moved, measured));
        if (channel_error(int'(centre)))
          fail($sformatf("%s: eye change put the centre at tap %0d, outside the eye", name, centre));
      end
    end
    if (!changed)
      fail($sformatf("%s: no eye change after %0d taps of drift", name, shift));
  endtask

  initial begin
    // A clean tap inside a transition: errors at taps 0 to 8, 10 and 63 to 89
    for (int t = 0; t < 128; t++) scan_map[t] = t <= 8 || t == 10 || (t >= 63 && t <= 89);
    run_case("clean tap in a transition");

    // A single spoiled tap inside the eye
    for (int t = 0; t < 128; t++) scan_map[t] = t <= 9 || t == 20 || (t >= 63 && t <= 89);
    run_case("spoiled tap in the eye");

    // Both edges whole, as a reference for the checks
    for (int t = 0; t < 128; t++) scan_map[t] = t <= 9 || (t >= 63 && t <= 89);
    run_case("plain edges");

    // The same map under a parent in training, with its restarts landing
    // at five places in the scan, without and with its merged frames
    if (UPSTREAM) begin
      int clean_centre, clean_taps, clean_eye;
      clean_centre = scan_centre;
      clean_taps = scan_taps;
      clean_eye = scan_eye;
      for (int step = 0; step < 10; step++) begin
        string name;
        int phase;
        phase = 10 * (step % 5);
        parent_results = step >= 5;
        name = $sformatf("parent restarts at phase %0d", phase);
        if (parent_results)
          name = {name, " with merged frames"};
        restart_phase = phase;
        restart_owed = 0;
        sent_restarts = 0;
        sent_delays = 0;
        sent_configs = 0;
        sent_merged = 0;
        parent_stream = 1'b1;
        run_case(name);
        parent_stream = 1'b0;
        $display("%s: %0d restarts, %0d return-delay, %0d configuration and %0d merged frames in the scan", name,
                 sent_restarts, sent_delays, sent_configs, sent_merged);
        if (sent_restarts < 2 || sent_delays < 2 || sent_configs < 4 || (parent_results && sent_merged < 20))
          fail($sformatf("%s: too few non-align frames in the scan", name));
        if (!scan_passed || scan_centre - clean_centre > 2 || clean_centre - scan_centre > 2 ||
            scan_taps - clean_taps > 2 || clean_taps - scan_taps > 2 ||
            scan_eye - clean_eye > 2 || clean_eye - scan_eye > 2)
          fail($sformatf("%s: scan ok %0b, centre %0d, taps per bit %0d, eye %0d, where the clean scan of this map gives centre %0d, %0d taps per bit, eye %0d",
                         name, scan_passed, scan_centre, scan_taps, scan_eye, clean_centre, clean_taps, clean_eye));
      end
      if (coding_faults != 0)
        fail($sformatf("%0d parent frames not coded as they should be", coding_faults));
    end

    if (errors == 0) $display("PASS");
    else $display("FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #(8 * 800000);
    $display("FAIL timed out");
    $finish;
  end

endmodule
