// Reference model and scoreboard of the timing hub, working from the pins
package tb_reference_pkg;
  import hub_pkg::*;

  // Crate numbers are carried as int; only their low bits index arrays
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off DECLFILENAME */

  localparam longint BIT_PS   = 2000;
  localparam longint SLOT_PS  = BIT_PS * FRAME_BITS;
  localparam longint GRID_PS  = BIT_PS * D_RX_BITS;
  localparam longint MERGE_OFFSET = longint'(MERGE_SLOT_OFFSET);
  localparam longint MERGE_OFFSET_GROUP2 = longint'(MERGE_SLOT_OFFSET_GROUP2);
  localparam longint LATENCY_PLANE_PS = 520000;
  localparam longint EARLY_LIMIT = longint'(EARLY_EPOCH_LIMIT);
  localparam longint RECEIVE_DELAY_MIN_PS = 1000;
  localparam longint RECEIVE_DELAY_MAX_PS = 4500;
  localparam longint LATENCY_MIN_PS = 521000;
  localparam longint LATENCY_MAX_PS = 524500;

  // One frame decoded at a pin
  typedef struct {
    int          port;
    longint      start_ps;
    bit          good;
    logic [7:0]  flags;
    bit          align_request;
    logic [6:0]  kind;
    logic [47:0] timestamp;
    logic [47:0] payload;
  } pin_frame_t;

  typedef struct {
    logic [47:0] payload;
    longint      end_ps;
  } held_result_t;

  typedef struct {
    longint      fire_bits;
    logic [47:0] code;
    int          seen_ports;
  } trigger_t;

  function automatic string kind_name(input logic [6:0] kind);
    case (kind)
      HT_IDLE: return "idle";
      HT_SYNC: return "sync";
      HT_TRIGGER: return "trigger";
      HT_MERGED: return "merged";
      HT_PING: return "ping";
      HT_RETURN_DELAY: return "return-delay";
      HT_CONFIG: return "config";
      HT_ALIGN: return "align";
      HT_MERGED_GROUP2: return "group-2 merged";
      CT_IDLE: return "crate idle";
      CT_RESULT: return "result";
      CT_RESULT_GROUP2: return "group-2 result";
      CT_ECHO: return "echo";
      CT_STATUS: return "status";
      CT_ALIGN: return "crate align";
      default: return $sformatf("type %02h", kind);
    endcase
  endfunction

  class hub_reference;

    int unsigned errors;
    int unsigned error_limit = 40;

    // Hub time at the pins; frames are ignored while a reset is applied
    bit     hold;
    bit     hold_follows_grid;
    bit     verbose;
    longint t0_ps;
    bit     t0_known;
    longint grid_tolerance_ps = 100;
    longint jitter_ps;
    longint receive_delay_plant_ps;

    // Epoch grid
    longint epoch_length;
    longint epoch_origin;
    longint pending_origin;
    longint pending_length;
    bit     origin_pending;
    bit     grid_unknown;
    pin_frame_t early_config;
    bit     early_config_seen;
    bit     keep_held_at_origin;
    longint start_origin;

    // Per-port state
    bit     tx_live[NUM_CRATES];
    bit     rx_live[NUM_CRATES];
    longint last_tx_slot[NUM_CRATES];
    longint rx_offset_min[NUM_CRATES];
    longint rx_offset_max[NUM_CRATES];
    bit     rx_unsure[NUM_CRATES];
    bit     align_requested[NUM_CRATES][longint];
    longint cable_down_ps[NUM_CRATES];

    // Merge prediction
    held_result_t held[NUM_CRATES][longint];
    bit     unsure_epoch[NUM_CRATES][longint];
    longint first_checked_epoch;
    bit     merge_checks;
    longint merged_epoch_seen[NUM_CRATES];
    int unsigned predicted_late[NUM_CRATES];
    int unsigned predicted_early[NUM_CRATES];
    int unsigned predicted_duplicate[NUM_CRATES];
    int unsigned merged_frames;
    int unsigned merged_epochs;
    int unsigned results_seen;
    int unsigned rx_frame_errors[NUM_CRATES];
    int unsigned expected_rx_errors[NUM_CRATES];
    // Planted CRC errors, counted even next to an align-requested frame
    int unsigned planted_rx_errors[NUM_CRATES];
    int unsigned tx_frames[NUM_CRATES];

    // Subscription banks
    logic [8:0] table_active[NUM_CRATES][48];
    logic [8:0] table_next[NUM_CRATES][48];
    bit         table_known;
    bit         commit_pending;
    longint     commit_epoch;

    // Latency at the pins, over all frames and by the crate whose result
    // came last
    longint latency_plant_ps;
    longint latency_spread_plant_ps;
    longint latency_min;
    longint latency_max;
    int unsigned latency_count;
    longint latency_epoch_start[longint];
    longint latest_min[NUM_CRATES];
    longint latest_max[NUM_CRATES];
    int unsigned latest_count[NUM_CRATES];
    int unsigned latest_drifting_count[NUM_CRATES];
    bit     drifted[NUM_CRATES];

    // Counted events by crate and kind, at the pins: absent, late,
    // duplicate, early, frame error, retrain
    longint events[NUM_CRATES][6][$];
    bit     epoch_counted[longint];
    longint event_margin_ps = 12_000_000;

    // Triggers
    trigger_t triggers[longint];
    int unsigned trigger_frames;

    // Second result group. The testbench says from which epoch on group 2
    // is in force or off; results of epochs near a change are not judged.
    bit     group2_on;
    longint group2_from_epoch;
    bit     group2_checks;
    longint group2_first_checked;
    held_result_t held2[NUM_CRATES][longint];
    bit     unsure_epoch2[NUM_CRATES][longint];
    longint merged2_epoch_seen[NUM_CRATES];
    bit     epoch_counted2[longint];
    int unsigned merged2_frames;
    int unsigned merged2_epochs;
    int unsigned results2_seen;
    int unsigned idle_reserved_checked;
    int unsigned rejected_results[NUM_CRATES];
    // Events of group 2 alone, over all crates: absent, late, duplicate, early
    longint events2[4][$];

    // Group-2 banks: selects and the subscribe bit per crate. The bank of
    // an epoch is the one that its group-1 merged frame was built from.
    logic [8:0] bank2_table[2][NUM_CRATES][48];
    logic [NUM_CRATES-1:0] bank2_subscribed[2];
    bit     bank2_known[2];
    int     bank2_active;
    bit     bank2_pending;
    int     epoch_bank2[longint];

    // Both banks of both groups, for a run in which the testbench cannot
    // know the swap epoch. Each merged frame must then match one bank, and
    // both groups of an epoch the same one.
    bit     either_bank;
    logic [8:0] bank1_table[2][NUM_CRATES][48];
    int     epoch_bank_seen[2][longint];
    int unsigned bank_mismatches;

    // Latency of group 2, and at the sampling plane for both groups
    longint latency2_min;
    longint latency2_max;
    int unsigned latency2_count;
    longint latency2_epoch_start[longint];
    longint latest2_min[NUM_CRATES];
    longint latest2_max[NUM_CRATES];
    int unsigned latest2_count[NUM_CRATES];
    longint plane_min[2];
    longint plane_max[2];
    longint latency_plane_plant_ps;
    bit     strict_result_frames;

    // Offset to a parent's time, in bits, added to every sync and trigger
    // time. While it is unsure a sync may carry it or not.
    longint time_offset_bits;
    bit     time_offset_unsure;

    function new();
      errors = 0;
      hold = 0;
      hold_follows_grid = 0;
      verbose = 0;
      jitter_ps = 0;
      latency_plant_ps = 0;
      latency_spread_plant_ps = 0;
      receive_delay_plant_ps = 0;
      latency_min = 64'h7FFF_FFFF_FFFF_FFFF;
      latency_max = -1;
      latency_count = 0;
      merged_frames = 0;
      merged_epochs = 0;
      results_seen = 0;
      trigger_frames = 0;
      time_offset_bits = 0;
      time_offset_unsure = 0;
      table_known = 0;
      commit_pending = 0;
      merge_checks = 0;
      group2_on = 0;
      group2_from_epoch = 0;
      group2_checks = 0;
      group2_first_checked = 0;
      merged2_frames = 0;
      merged2_epochs = 0;
      results2_seen = 0;
      idle_reserved_checked = 0;
      bank2_active = 0;
      bank2_pending = 0;
      bank2_known = '{0, 0};
      bank2_subscribed = '{'0, '0};
      either_bank = 0;
      bank_mismatches = 0;
      latency2_min = 64'h7FFF_FFFF_FFFF_FFFF;
      latency2_max = -1;
      latency2_count = 0;
      plane_min = '{64'h7FFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF};
      plane_max = '{-1, -1};
      latency_plane_plant_ps = 0;
      strict_result_frames = 1;
      first_checked_epoch = 0;
      keep_held_at_origin = 0;
      start_origin = 0;
      for (int i = 0; i < NUM_CRATES; i++) begin
        predicted_late[i] = 0;
        predicted_early[i] = 0;
        predicted_duplicate[i] = 0;
        rx_frame_errors[i] = 0;
        expected_rx_errors[i] = 0;
        planted_rx_errors[i] = 0;
        tx_frames[i] = 0;
        cable_down_ps[i] = 0;
        latest_min[i] = 64'h7FFF_FFFF_FFFF_FFFF;
        latest_max[i] = -1;
        latest_count[i] = 0;
        latest_drifting_count[i] = 0;
        latest2_min[i] = 64'h7FFF_FFFF_FFFF_FFFF;
        latest2_max[i] = -1;
        latest2_count[i] = 0;
        rejected_results[i] = 0;
        drifted[i] = 0;
        rx_offset_min[i] = 64'h7FFF_FFFF_FFFF_FFFF;
        rx_offset_max[i] = -64'h7FFF_FFFF_FFFF_FFFF;
      end
      restart();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("%0t ERROR %s", $time, message);
      else if (errors == error_limit + 1)
        $display("%0t ERROR further errors not shown", $time);
    endfunction

    // A reset of clk_sys alone loses the merge state but keeps time
    function void stop_merge();
      merge_checks = 0;
      commit_pending = 0;
      table_known = 0;
      group2_stop();
      for (int i = 0; i < NUM_CRATES; i++) begin
        tx_live[i] = 0;
        held[i].delete();
        unsure_epoch[i].delete();
        merged_epoch_seen[i] = -1;
      end
    endfunction

    // Group 2 ends with its merge state. A pending commit is dropped, and
    // the RAM keeps both banks, so the active one stays known.
    function void group2_stop();
      group2_on = 0;
      group2_checks = 0;
      bank2_pending = 0;
      epoch_bank2.delete();
      epoch_counted2.delete();
      latency2_epoch_start.delete();
      for (int i = 0; i < NUM_CRATES; i++) begin
        held2[i].delete();
        unsure_epoch2[i].delete();
        merged2_epoch_seen[i] = -1;
      end
    endfunction

    // Group 2 in force from an epoch on, or off from an epoch on. Results
    // and merged frames of group 2 are judged from first_checked.
    function void set_group2(bit on, longint from_epoch, longint first_checked);
      group2_on = on;
      group2_from_epoch = from_epoch;
      group2_checks = on;
      group2_first_checked = first_checked;
    endfunction

    function void set_table2(input logic [8:0] entries[NUM_CRATES][48], input logic [NUM_CRATES-1:0] subscribed);
      bank2_table[1 - bank2_active] = entries;
      bank2_subscribed[1 - bank2_active] = subscribed;
      bank2_known[1 - bank2_active] = 1;
      bank2_pending = 1;
    endfunction

    function bit group2_in_force(longint epoch);
      return group2_on && epoch >= group2_from_epoch;
    endfunction

    // A hub reset restarts its time base and every link. It also clears the
    // offset to a parent, so syncs go out without it until one is adopted.
    function void restart();
      t0_known = 0;
      time_offset_bits = 0;
      time_offset_unsure = 0;
      epoch_length = longint'(EPOCH_LENGTH_DEFAULT);
      epoch_origin = start_origin;
      origin_pending = 0;
      grid_unknown = 1;
      early_config_seen = 0;
      merge_checks = 0;
      commit_pending = 0;
      table_known = 0;
      for (int i = 0; i < NUM_CRATES; i++) begin
        tx_live[i] = 0;
        rx_live[i] = 0;
        last_tx_slot[i] = -1;
        merged_epoch_seen[i] = -1;
        held[i].delete();
        unsure_epoch[i].delete();
        align_requested[i].delete();
        rx_unsure[i] = 0;
      end
      latency_epoch_start.delete();
      epoch_counted.delete();
      triggers.delete();
      group2_stop();
    endfunction

    // Slot arithmetic
    function longint slot_at(longint start_ps);
      longint rel;
      rel = start_ps - t0_ps;
      if (rel >= 0) return (rel + SLOT_PS / 2) / SLOT_PS;
      return -((-rel + SLOT_PS / 2) / SLOT_PS);
    endfunction

    function longint slot_start(longint slot);
      return t0_ps + slot * SLOT_PS;
    endfunction

    function longint result_frame(longint epoch);
      return epoch_origin + epoch_length * (epoch + 1);
    endfunction

    function bit is_result_frame(longint frame);
      if (frame < epoch_origin + epoch_length) return 0;
      return ((frame - epoch_origin) % epoch_length) == 0;
    endfunction

    function longint epoch_of_result_frame(longint frame);
      return (frame - epoch_origin) / epoch_length - 1;
    endfunction

    function bit is_reserved_slot(longint slot);
      return is_result_frame(slot - MERGE_OFFSET);
    endfunction

    // Smallest epoch whose result frame is at or after this crate frame
    function longint next_release(longint frame);
      longint e;
      if (frame <= epoch_origin + epoch_length) return 0;
      e = (frame - epoch_origin + epoch_length - 1) / epoch_length - 1;
      return e;
    endfunction

    // Epoch numbers start again at the new origin
    function void set_epoch_grid(longint origin, longint length);
      epoch_origin = origin;
      epoch_length = length;
      // Epoch numbers start again, so nothing kept by number carries over
      latency_epoch_start.delete();
      epoch_counted.delete();
      epoch_counted2.delete();
      epoch_bank2.delete();
      latency2_epoch_start.delete();
      for (int i = 0; i < NUM_CRATES; i++) begin
        if (!keep_held_at_origin) held[i].delete();
        unsure_epoch[i].delete();
        merged_epoch_seen[i] = -1;
        if (!keep_held_at_origin) held2[i].delete();
        unsure_epoch2[i].delete();
        merged2_epoch_seen[i] = -1;
      end
    endfunction

    // Knowledge given by the testbench
    function void set_table(input logic [8:0] entries[NUM_CRATES][48], input longint first_epoch);
      table_next = entries;
      commit_epoch = first_epoch;
      commit_pending = 1;
    endfunction

    // Both banks of both groups as loaded, for a run with either_bank set
    function void set_banks(input logic [8:0] first[NUM_CRATES][48], input logic [8:0] second[NUM_CRATES][48],
                            input logic [8:0] first2[NUM_CRATES][48], input logic [8:0] second2[NUM_CRATES][48],
                            input logic [NUM_CRATES-1:0] subscribed_first,
                            input logic [NUM_CRATES-1:0] subscribed_second);
      bank1_table[0] = first;
      bank1_table[1] = second;
      bank2_table[0] = first2;
      bank2_table[1] = second2;
      bank2_subscribed[0] = subscribed_first;
      bank2_subscribed[1] = subscribed_second;
      bank2_known = '{1, 1};
      bank2_active = 0;
      bank2_pending = 0;
      epoch_bank2.delete();
      epoch_bank_seen[0].delete();
      epoch_bank_seen[1].delete();
      either_bank = 1;
    endfunction

    function void enable_merge_checks(longint from_epoch);
      merge_checks = 1;
      first_checked_epoch = from_epoch;
    endfunction

    function void set_live(int port, bit live);
      tx_live[port] = live;
      rx_live[port] = live;
      if (!live) rx_unsure[port] = 1;
    endfunction

    function void set_unsure(int port, bit unsure);
      rx_unsure[port] = unsure;
    endfunction

    // A link whose cable has drifted keeps out of the latency spread for the
    // rest of the run, because its tracker may still be settling
    function void set_drifting(int port);
      drifted[port] = 1;
    endfunction

    function longint current_slot();
      if (!t0_known) return -1;
      return slot_at($time);
    endfunction

    function longint current_epoch();
      longint slot;
      slot = current_slot();
      if (slot < epoch_origin) return -1;
      return (slot - epoch_origin) / epoch_length;
    endfunction

    // Frames leaving the hub toward a crate
    function void hub_frame(pin_frame_t f);
      longint slot;
      longint phase_error;
      int p;
      p = f.port;
      if (hold) begin
        last_tx_slot[p] = -1;
        if (hold_follows_grid && t0_known && f.good && f.kind == HT_CONFIG && f.timestamp[7:0] == CFG_EPOCH_LENGTH)
          check_epoch_config(p, slot_at(f.start_ps), f.timestamp, f.payload);
        return;
      end
      tx_frames[p]++;
      if (!f.good) begin
        fail($sformatf("crate %0d: hub sent a frame that does not decode (flags %02h)", p, f.flags));
        return;
      end

      // Time origin from the first sync or ping
      if (!t0_known) begin
        if (f.kind == HT_SYNC) begin
          t0_ps = f.start_ps - longint'(f.payload[39:0]) * SLOT_PS;
          t0_known = 1;
        end else if (f.kind == HT_PING) begin
          t0_ps = f.start_ps - longint'(f.timestamp[39:0]) * SLOT_PS;
          t0_known = 1;
        end else begin
          if (f.good && f.kind == HT_CONFIG && f.timestamp[7:0] == CFG_EPOCH_LENGTH) begin
            early_config = f;
            early_config_seen = 1;
          end
          return;
        end
        $display("%0t INFO hub time 0 at %0d ps, from a %s frame on crate %0d", $time, t0_ps,
                 kind_name(f.kind), p);
        // A crate in training can be sent its grid before the first ping
        if (early_config_seen) begin
          early_config_seen = 0;
          check_epoch_config(early_config.port, slot_at(early_config.start_ps), early_config.timestamp,
                             early_config.payload);
        end
      end

      // Transmit grid
      slot = slot_at(f.start_ps);
      phase_error = f.start_ps - slot_start(slot);
      if (phase_error > grid_tolerance_ps || phase_error < -grid_tolerance_ps)
        fail($sformatf("crate %0d: %s frame starts %0d ps off the transmit grid", p, kind_name(f.kind), phase_error));
      if (last_tx_slot[p] >= 0 && slot != last_tx_slot[p] + 1)
        fail($sformatf("crate %0d: slots %0d to %0d carry no frame", p, last_tx_slot[p] + 1, slot - 1));
      last_tx_slot[p] = slot;

      // Epoch grid change takes effect at its origin
      if (origin_pending && slot >= pending_origin) begin
        set_epoch_grid(pending_origin, pending_length);
        origin_pending = 0;
      end

      case (f.kind)
        HT_SYNC: begin
          if (f.payload[39:0] != slot[39:0])
            fail($sformatf("crate %0d: sync in slot %0d names slot %0d", p, slot, f.payload[39:0]));
          check_sync(p, slot, f.timestamp);
        end
        HT_PING: begin
          if (f.timestamp[39:0] != slot[39:0])
            fail($sformatf("crate %0d: ping in slot %0d names slot %0d", p, slot, f.timestamp[39:0]));
        end
        HT_CONFIG: begin
          if (f.timestamp[7:0] == CFG_EPOCH_LENGTH) check_epoch_config(p, slot, f.timestamp, f.payload);
        end
        HT_MERGED: merged_frame(p, slot, f);
        HT_MERGED_GROUP2: merged_frame2(p, slot, f);
        HT_TRIGGER: trigger_frame(p, slot, f);
        default: ;
      endcase

      // Reserved slots on a live port
      if (tx_live[p] && merge_checks && is_reserved_slot(slot) &&
          epoch_of_result_frame(slot - MERGE_OFFSET) >= first_checked_epoch &&
          f.kind != HT_MERGED)
        fail($sformatf("crate %0d: reserved slot %0d carries a %s frame instead of merged epoch %0d",
                       p, slot, kind_name(f.kind), epoch_of_result_frame(slot - MERGE_OFFSET)));
      reserved_slot2(p, slot, f);
      if (f.align_request) align_requested[p][slot] = 1;
      if (tx_live[p] && merge_checks && f.align_request && is_result_frame(slot))
        fail($sformatf("crate %0d: align request on result frame %0d", p, slot));
      if (tx_live[p] && merge_checks && f.align_request && is_result_frame(slot - 1))
        fail($sformatf("crate %0d: align request on group-2 result frame %0d", p, slot));
    endfunction

    function void check_sync(int p, longint slot, logic [47:0] timestamp);
      longint offset_bits;
      longint expected_bits;
      longint tolerance;
      // Hub time wraps at 2^48 bits
      offset_bits = (longint'(timestamp) - slot * FRAME_BITS - time_offset_bits) & ((longint'(1) << 48) - 1);
      if (offset_bits >= longint'(1) << 47) offset_bits -= longint'(1) << 48;
      expected_bits = (cable_down_ps[p] + BIT_PS / 2) / BIT_PS;
      tolerance = 1;
      if (time_offset_unsure && offset_bits + time_offset_bits - expected_bits <= tolerance &&
          expected_bits - offset_bits - time_offset_bits <= tolerance)
        return;
      if (offset_bits - expected_bits > tolerance || expected_bits - offset_bits > tolerance)
        fail($sformatf("crate %0d: sync time is %0d bits after its slot, cable is %0d ps (%0d bits)",
                       p, offset_bits, cable_down_ps[p], expected_bits));
    endfunction

    function void check_epoch_config(int p, longint slot, logic [47:0] timestamp, logic [47:0] payload);
      longint origin;
      longint length;
      longint distance;
      length = longint'(payload[15:0]);
      if (payload[47:16] != timestamp[39:8])
        fail($sformatf("crate %0d: epoch configuration carries origin %010h with low bits %08h in its payload", p,
                       timestamp[47:8], payload[47:16]));
      // The 40-bit origin, as the slot nearest to this one
      distance = (longint'(timestamp[47:8]) - slot) & ((longint'(1) << 40) - 1);
      if (distance >= longint'(1) << 39) distance -= longint'(1) << 40;
      origin = slot + distance;
      if (length < longint'(EPOCH_LENGTH_MIN))
        fail($sformatf("crate %0d: epoch length %0d below the minimum", p, length));
      if (origin % 64 != 0)
        fail($sformatf("crate %0d: epoch origin %0d is not a multiple of 64", p, origin));
      // After a restart no crate has been told a grid yet. The time base may
      // already run a registered length from an origin that it took while
      // every link was training, so the first grid sent is the one in force.
      if (grid_unknown && origin <= slot) begin
        grid_unknown = 0;
        if (origin != epoch_origin || length != epoch_length) begin
          set_epoch_grid(origin, length);
          $display("%0t INFO epochs of %0d slots from origin slot %0d, in force at the first configuration",
                   $time, length, origin);
        end
        return;
      end
      grid_unknown = 0;
      if (origin_pending) begin
        if (origin != pending_origin || length != pending_length)
          fail($sformatf("crate %0d: epoch origin %0d length %0d differs from other ports (%0d, %0d)",
                         p, origin, length, pending_origin, pending_length));
      end else if (origin != epoch_origin || length != epoch_length) begin
        if (origin < slot + 64)
          fail($sformatf("crate %0d: new epoch origin %0d is less than 64 slots ahead of slot %0d", p, origin, slot));
        pending_origin = origin;
        pending_length = length;
        origin_pending = 1;
        $display("%0t INFO epochs of %0d slots from origin slot %0d", $time, length, origin);
      end
    endfunction

    // Results arriving from a crate
    function void crate_frame(pin_frame_t f);
      longint frame;
      longint offset;
      longint next;
      longint epoch;
      int p;
      p = f.port;
      if (hold || !t0_known) return;
      frame = slot_at(f.start_ps - GRID_PS + RECEIVE_DELAY_MAX_PS / 2);
      if (!f.good) begin
        if (planted_rx_errors[p] > 0 && rx_live[p]) begin
          planted_rx_errors[p]--;
          rx_frame_errors[p]++;
          events[p][4].push_back(f.start_ps);
          return;
        end
        // A return-delay change cuts or stretches an align-requested frame
        if (align_requested[p].exists(frame) || align_requested[p].exists(frame + 1)) return;
        rx_frame_errors[p]++;
        if (rx_live[p]) events[p][4].push_back(f.start_ps);
        if (rx_live[p] && !rx_unsure[p] && rx_frame_errors[p] > expected_rx_errors[p])
          fail($sformatf("crate %0d: unexpected frame error at the hub input", p));
        return;
      end

      // Receive grid at the pins
      offset = slot_start(frame) + GRID_PS - f.start_ps - receive_delay_plant_ps;
      if (rx_live[p] && !rx_unsure[p]) begin
        if (offset < rx_offset_min[p]) rx_offset_min[p] = offset;
        if (offset > rx_offset_max[p]) rx_offset_max[p] = offset;
        if (offset < RECEIVE_DELAY_MIN_PS - jitter_ps || offset > RECEIVE_DELAY_MAX_PS + jitter_ps)
          fail($sformatf("crate %0d: %s frame reaches the pins %0d ps before its receive grid bit, outside %0d to %0d ps",
                         p, kind_name(f.kind), offset, RECEIVE_DELAY_MIN_PS, RECEIVE_DELAY_MAX_PS));
      end
      if (f.kind == CT_RESULT_GROUP2) begin
        crate_result2(p, frame, f);
        return;
      end
      if (f.kind != CT_RESULT) return;
      results_seen++;
      // A group-1 result outside a group-1 result frame is rejected
      if (strict_result_frames && !is_result_frame(frame)) begin
        rejected_results[p]++;
        return;
      end

      // Acceptance rules
      epoch = longint'(f.timestamp[39:0]);
      if (rx_unsure[p] || !rx_live[p]) begin
        unsure_epoch[p][epoch] = 1;
        return;
      end
      next = next_release(frame);
      if (verbose)
        $display("%0t RESULT_IN crate %0d epoch %0d frame %0d next %0d", $time, p, epoch, frame, next);
      if (epoch < next) begin
        predicted_late[p]++;
        events[p][1].push_back(f.start_ps);
      end else if (epoch > next + EARLY_LIMIT) begin
        predicted_early[p]++;
        events[p][3].push_back(f.start_ps);
      end else if (held[p].exists(epoch)) begin
        predicted_duplicate[p]++;
        events[p][2].push_back(f.start_ps);
      end else begin
        held[p][epoch].payload = f.payload;
        held[p][epoch].end_ps = f.start_ps + SLOT_PS;
      end
    endfunction

    // Group-2 results count only in a group-2 result frame with group 2 in
    // force. The next group-2 epoch to release is the epoch of the result
    // frame at or after the frame before this one.
    function void crate_result2(int p, longint frame, pin_frame_t f);
      longint epoch;
      longint next;
      results2_seen++;
      epoch = longint'(f.timestamp[39:0]);
      if (!is_result_frame(frame - 1) || !group2_on) begin
        rejected_results[p]++;
        return;
      end
      next = next_release(frame - 1);
      if (rx_unsure[p] || !rx_live[p] || !group2_checks || next < group2_first_checked ||
          !group2_in_force(next)) begin
        unsure_epoch2[p][epoch] = 1;
        return;
      end
      if (verbose)
        $display("%0t RESULT2_IN crate %0d epoch %0d frame %0d next %0d", $time, p, epoch, frame, next);
      if (epoch < next) begin
        events[p][1].push_back(f.start_ps);
        events2[1].push_back(f.start_ps);
      end else if (epoch > next + EARLY_LIMIT) begin
        events[p][3].push_back(f.start_ps);
        events2[3].push_back(f.start_ps);
      end else if (held2[p].exists(epoch)) begin
        events[p][2].push_back(f.start_ps);
        events2[2].push_back(f.start_ps);
      end else begin
        held2[p][epoch].payload = f.payload;
        held2[p][epoch].end_ps = f.start_ps + SLOT_PS;
      end
    endfunction

    // Expected payload of one merged frame from given selects, with the
    // bits it can check in care
    function logic [47:0] expected_payload(input logic [8:0] entries[48], input longint epoch, input int group,
                                           input logic [7:0] mask, input logic [7:0] unsure_mask,
                                           output logic [47:0] care);
      logic [47:0] expected;
      logic [8:0] source;
      held_result_t entry;
      bit present;
      care = '0;
      expected = '0;
      for (int j = 0; j < 48; j++) begin
        source = entries[j];
        if (source >= 9'(SOURCE_BITS)) begin
          care[j] = 1'b1;
        end else if (mask[source / 48] && !unsure_mask[source / 48]) begin
          present = group == 0 ? held[source / 48].exists(epoch) : held2[source / 48].exists(epoch);
          if (present) begin
            entry = group == 0 ? held[source / 48][epoch] : held2[source / 48][epoch];
            care[j] = 1'b1;
            expected[j] = entry.payload[source % 48];
          end
        end
      end
      return expected;
    endfunction

    // In a run with either bank allowed, the bank that a frame matches.
    // Both groups of an epoch, and every crate, must agree.
    function void classify_bank(int p, int group, longint epoch, pin_frame_t f, logic [7:0] unsure_mask);
      logic [47:0] care[2];
      logic [47:0] expected[2];
      bit fits[2];
      int bank;
      for (int b = 0; b < 2; b++) begin
        expected[b] = expected_payload(group == 0 ? bank1_table[b][p] : bank2_table[b][p], epoch, group,
                                       f.timestamp[47:40], unsure_mask, care[b]);
        fits[b] = (f.payload & care[b]) == (expected[b] & care[b]);
        if (group == 1 && !bank2_subscribed[b][p]) fits[b] = 0;
      end
      if (!fits[0] && !fits[1]) begin
        fail($sformatf("crate %0d: %s epoch %0d payload %012h matches neither bank (%012h, %012h)", p,
                       group == 0 ? "merged" : "group-2 merged", epoch, f.payload, expected[0], expected[1]));
        return;
      end
      if (fits[0] && fits[1]) return;
      bank = fits[0] ? 0 : 1;
      if (epoch_bank_seen[0].exists(epoch) && epoch_bank_seen[0][epoch] != bank ||
          epoch_bank_seen[1].exists(epoch) && epoch_bank_seen[1][epoch] != bank) begin
        bank_mismatches++;
        fail($sformatf("crate %0d: %s epoch %0d is built from bank %0d, other frames of the epoch from bank %0d", p,
                       group == 0 ? "merged" : "group-2 merged", epoch, bank, 1 - bank));
      end
      epoch_bank_seen[group][epoch] = bank;
    endfunction

    // The group-2 merged slot n + 6 of an epoch with group 2 in force
    // carries the group-2 merged frame on a subscribed port and an idle
    // frame on the others. It never carries a trigger.
    function void reserved_slot2(int p, longint slot, pin_frame_t f);
      longint epoch;
      int bank;
      if (!is_result_frame(slot - MERGE_OFFSET_GROUP2)) begin
        if (f.kind == HT_MERGED_GROUP2)
          fail($sformatf("crate %0d: group-2 merged frame in slot %0d, not a group-2 merged slot", p, slot));
        return;
      end
      epoch = epoch_of_result_frame(slot - MERGE_OFFSET_GROUP2);
      if (f.kind == HT_TRIGGER)
        fail($sformatf("crate %0d: trigger in the group-2 merged slot %0d", p, slot));
      if (!tx_live[p] || !merge_checks || grid_unknown) return;
      if (f.kind == HT_MERGED_GROUP2 && !group2_on && epoch >= group2_from_epoch)
        fail($sformatf("crate %0d: group-2 merged frame for epoch %0d with group 2 off", p, epoch));
      if (!group2_checks || epoch < group2_first_checked || !group2_in_force(epoch)) return;
      bank = epoch_bank2.exists(epoch) ? epoch_bank2[epoch] : bank2_active;
      if (either_bank && epoch_bank_seen[0].exists(epoch)) bank = epoch_bank_seen[0][epoch];
      if (!bank2_known[bank]) return;
      if (bank2_subscribed[bank][p] && f.kind != HT_MERGED_GROUP2)
        fail($sformatf("crate %0d: group-2 merged slot %0d carries a %s frame instead of epoch %0d", p, slot,
                       kind_name(f.kind), epoch));
      else if (!bank2_subscribed[bank][p] && f.kind != HT_IDLE)
        fail($sformatf("crate %0d: group-2 merged slot %0d of an unsubscribed crate carries a %s frame", p, slot,
                       kind_name(f.kind)));
      else if (!bank2_subscribed[bank][p]) begin
        idle_reserved_checked++;
        merged2_epoch_seen[p] = epoch;
      end
    endfunction

    // Group-2 merged frames
    function void merged_frame2(int p, longint slot, pin_frame_t f);
      longint epoch;
      longint expected_slot;
      logic [7:0] mask;
      logic [7:0] expected_mask;
      logic [7:0] unsure_mask;
      logic [47:0] care;
      logic [47:0] expected;
      longint latest;
      longint latest_plane;
      int     latest_crate;
      longint latency;
      int     bank;
      held_result_t entry;

      epoch = longint'(f.timestamp[39:0]);
      mask = f.timestamp[47:40];
      expected_slot = result_frame(epoch) + MERGE_OFFSET_GROUP2;
      merged2_frames++;
      if (grid_unknown) return;
      if (slot != expected_slot) begin
        fail($sformatf("crate %0d: group-2 merged epoch %0d in slot %0d, expected slot %0d", p, epoch, slot,
                       expected_slot));
        return;
      end
      if (merged2_epoch_seen[p] >= 0 && epoch != merged2_epoch_seen[p] + 1 && group2_checks &&
          epoch > group2_first_checked)
        fail($sformatf("crate %0d: group-2 merged epoch %0d follows epoch %0d", p, epoch, merged2_epoch_seen[p]));
      merged2_epoch_seen[p] = epoch;
      if (!epoch_counted2.exists(epoch)) begin
        epoch_counted2[epoch] = 1;
        for (int i = 0; i < NUM_CRATES; i++)
          if (!mask[i]) begin
            events[i][0].push_back(f.start_ps);
            events2[0].push_back(f.start_ps);
          end
      end
      if (!merge_checks || !group2_checks || epoch < group2_first_checked || !group2_in_force(epoch)) return;

      // Source mask
      expected_mask = '0;
      unsure_mask = '0;
      for (int i = 0; i < NUM_CRATES; i++) begin
        if (held2[i].exists(epoch)) expected_mask[i] = 1'b1;
        if (unsure_epoch2[i].exists(epoch) || rx_unsure[i] || !rx_live[i]) unsure_mask[i] = 1'b1;
      end
      if ((mask & ~unsure_mask) != (expected_mask & ~unsure_mask))
        fail($sformatf("crate %0d: group-2 merged epoch %0d mask %02h, expected %02h (unsure %02h)", p, epoch, mask,
                       expected_mask, unsure_mask));

      // Payload from the bank that the group-1 release of the epoch used
      if (either_bank) begin
        classify_bank(p, 1, epoch, f, unsure_mask);
      end else begin
        bank = epoch_bank2.exists(epoch) ? epoch_bank2[epoch] : bank2_active;
        if (bank2_known[bank]) begin
          if (!bank2_subscribed[bank][p])
            fail($sformatf("crate %0d: group-2 merged epoch %0d sent to a crate not subscribed to group 2", p,
                           epoch));
          expected = expected_payload(bank2_table[bank][p], epoch, 1, mask, unsure_mask, care);
          if ((f.payload & care) != (expected & care))
            fail($sformatf("crate %0d: group-2 merged epoch %0d payload %012h, expected %012h under mask %012h", p,
                           epoch, f.payload, expected, care));
        end
      end

      // Latency from the latest accepted group-2 result
      latest = -1;
      latest_crate = 0;
      for (int i = 0; i < NUM_CRATES; i++)
        if (mask[i] && held2[i].exists(epoch)) begin
          entry = held2[i][epoch];
          if (entry.end_ps > latest) begin
            latest = entry.end_ps;
            latest_crate = i;
          end
        end
      if (latest >= 0) begin
        latency = f.start_ps - latest + latency_plant_ps;
        if (!latency2_epoch_start.exists(epoch)) begin
          latency2_epoch_start[epoch] = f.start_ps;
          merged2_epochs++;
        end else if (latency2_epoch_start[epoch] != f.start_ps) begin
          fail($sformatf("crate %0d: group-2 merged epoch %0d leaves %0d ps apart from other ports", p, epoch,
                         f.start_ps - latency2_epoch_start[epoch]));
        end
        latency2_count++;
        if (latency < latency2_min) latency2_min = latency;
        if (latency > latency2_max) latency2_max = latency;
        if (!drifted[latest_crate]) begin
          latest2_count[latest_crate]++;
          if (latency < latest2_min[latest_crate]) latest2_min[latest_crate] = latency;
          if (latency > latest2_max[latest_crate]) latest2_max[latest_crate] = latency;
        end
        if (latency < LATENCY_MIN_PS - jitter_ps || latency > LATENCY_MAX_PS + jitter_ps)
          fail($sformatf("crate %0d: group-2 merged epoch %0d latency %0d ps, outside %0d to %0d ps", p, epoch,
                         latency, LATENCY_MIN_PS, LATENCY_MAX_PS));
        latest_plane = slot_start(result_frame(epoch) + 1) + GRID_PS + SLOT_PS;
        plane_latency(1, p, epoch, f.start_ps - latest_plane);
      end
    endfunction

    // At the sampling plane every result of a frame ends on the receive
    // grid, so each group has exactly one latency there
    function void plane_latency(int group, int p, longint epoch, longint value);
      value += latency_plane_plant_ps;
      if (value < plane_min[group]) plane_min[group] = value;
      if (value > plane_max[group]) plane_max[group] = value;
      if (value - LATENCY_PLANE_PS > grid_tolerance_ps || LATENCY_PLANE_PS - value > grid_tolerance_ps)
        fail($sformatf("crate %0d: %s epoch %0d latency %0d ps at the sampling plane, not %0d ps", p,
                       group == 0 ? "merged" : "group-2 merged", epoch, value, LATENCY_PLANE_PS));
    endfunction

    // Group-2 events between two counter reads, as expected_events does
    function void expected_events2(int kind, longint from_ps, longint to_ps, output longint low,
                                   output longint high);
      low = 0;
      high = 0;
      foreach (events2[kind][k]) begin
        if (events2[kind][k] > from_ps + event_margin_ps && events2[kind][k] < to_ps) low++;
        if (events2[kind][k] > from_ps - event_margin_ps && events2[kind][k] < to_ps + event_margin_ps) high++;
      end
    endfunction

    // Merged frames
    function void merged_frame(int p, longint slot, pin_frame_t f);
      longint epoch;
      longint expected_slot;
      logic [7:0] mask;
      logic [7:0] expected_mask;
      logic [7:0] unsure_mask;
      logic [8:0] source;
      logic [8:0] entries[48];
      logic [47:0] care;
      logic [47:0] expected;
      longint latest;
      int     latest_crate;
      longint latency;
      held_result_t entry;

      epoch = longint'(f.timestamp[39:0]);
      mask = f.timestamp[47:40];
      expected_slot = result_frame(epoch) + MERGE_OFFSET;
      merged_frames++;
      // Merged slots reach untrained ports too, and after a restart the
      // grid is known only from the first configuration frame
      if (grid_unknown) return;
      if (slot != expected_slot) begin
        fail($sformatf("crate %0d: merged epoch %0d in slot %0d, expected slot %0d", p, epoch, slot, expected_slot));
        return;
      end
      if (merged_epoch_seen[p] >= 0 && epoch != merged_epoch_seen[p] + 1 && merge_checks &&
          epoch > first_checked_epoch)
        fail($sformatf("crate %0d: merged epoch %0d follows epoch %0d", p, epoch, merged_epoch_seen[p]));
      merged_epoch_seen[p] = epoch;
      if (!epoch_counted.exists(epoch)) begin
        epoch_counted[epoch] = 1;
        for (int i = 0; i < NUM_CRATES; i++)
          if (!mask[i]) events[i][0].push_back(f.start_ps);
      end
      if (!merge_checks || epoch < first_checked_epoch) return;

      // Source mask
      expected_mask = '0;
      unsure_mask = '0;
      for (int i = 0; i < NUM_CRATES; i++) begin
        if (held[i].exists(epoch)) expected_mask[i] = 1'b1;
        if (unsure_epoch[i].exists(epoch) || rx_unsure[i] || !rx_live[i]) unsure_mask[i] = 1'b1;
      end
      if ((mask & ~unsure_mask) != (expected_mask & ~unsure_mask)) begin
        fail($sformatf("crate %0d: merged epoch %0d mask %02h, expected %02h (unsure %02h)", p, epoch, mask,
                       expected_mask, unsure_mask));
        if (verbose)
          for (int i = 0; i < NUM_CRATES; i++)
            $display("  crate %0d held %0d entries %0d", i, held[i].exists(epoch), held[i].size());
      end

      // Payload from the bank in force
      if (commit_pending && epoch >= commit_epoch) begin
        table_active = table_next;
        table_known = 1;
        commit_pending = 0;
        if (bank2_pending) begin
          bank2_active = 1 - bank2_active;
          bank2_pending = 0;
        end
      end
      if (!epoch_bank2.exists(epoch)) epoch_bank2[epoch] = bank2_active;
      if (either_bank) begin
        classify_bank(p, 0, epoch, f, unsure_mask);
      end else if (table_known) begin
        entries = table_active[p];
        care = '0;
        expected = '0;
        for (int j = 0; j < 48; j++) begin
          source = entries[j];
          if (source >= 9'(SOURCE_BITS)) begin
            care[j] = 1'b1;
          end else if (mask[source / 48] && !unsure_mask[source / 48]) begin
            if (held[source / 48].exists(epoch)) begin
              entry = held[source / 48][epoch];
              care[j] = 1'b1;
              expected[j] = entry.payload[source % 48];
            end
          end
        end
        if ((f.payload & care) != (expected & care))
          fail($sformatf("crate %0d: merged epoch %0d payload %012h, expected %012h under mask %012h",
                         p, epoch, f.payload, expected, care));
      end

      // Forwarding latency from the latest accepted result
      // Entries are read only after exists(), because a read of a missing
      // key creates it in the simulator
      latest = -1;
      latest_crate = 0;
      for (int i = 0; i < NUM_CRATES; i++) begin
        if (mask[i]) begin
          if (held[i].exists(epoch)) begin
            entry = held[i][epoch];
            if (entry.end_ps > latest) begin
              latest = entry.end_ps;
              latest_crate = i;
            end
          end
        end
      end
      if (latest >= 0) begin
        latency = f.start_ps - latest + latency_plant_ps + (epoch % 2) * latency_spread_plant_ps;
        if (!latency_epoch_start.exists(epoch)) begin
          latency_epoch_start[epoch] = f.start_ps;
          merged_epochs++;
        end else if (latency_epoch_start[epoch] != f.start_ps) begin
          fail($sformatf("crate %0d: merged epoch %0d leaves %0d ps apart from other ports", p, epoch,
                         f.start_ps - latency_epoch_start[epoch]));
        end
        latency_count++;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (drifted[latest_crate]) begin
          latest_drifting_count[latest_crate]++;
        end else begin
          latest_count[latest_crate]++;
          if (latency < latest_min[latest_crate]) latest_min[latest_crate] = latency;
          if (latency > latest_max[latest_crate]) latest_max[latest_crate] = latency;
        end
        if (latency < LATENCY_MIN_PS - jitter_ps || latency > LATENCY_MAX_PS + jitter_ps)
          fail($sformatf("crate %0d: merged epoch %0d latency %0d ps, outside %0d to %0d ps", p, epoch, latency,
                         LATENCY_MIN_PS, LATENCY_MAX_PS));
        plane_latency(0, p, epoch, f.start_ps - (slot_start(result_frame(epoch)) + GRID_PS + SLOT_PS));
      end
    endfunction

    // Triggers
    function void trigger_frame(int p, longint slot, pin_frame_t f);
      longint fire;
      fire = longint'(f.timestamp);
      trigger_frames++;
      if (fire - time_offset_bits <= (slot + 1) * FRAME_BITS)
        fail($sformatf("crate %0d: trigger for bit %0d sent in slot %0d, after its fire time", p, fire, slot));
      if (!triggers.exists(fire)) begin
        triggers[fire].fire_bits = fire;
        triggers[fire].code = f.payload;
        triggers[fire].seen_ports = 0;
      end else if (triggers[fire].code != f.payload) begin
        fail($sformatf("crate %0d: trigger for bit %0d carries code %012h, others %012h", p, fire, f.payload,
                       triggers[fire].code));
      end
      triggers[fire].seen_ports |= 1 << p;
    endfunction

    // Events between two counter reads. Those close to a read may fall on
    // either side of it, so they widen the range.
    function void expected_events(int crate, int kind, longint from_ps, longint to_ps,
                                  output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (events[crate][kind][k]) begin
        if (events[crate][kind][k] > from_ps + event_margin_ps && events[crate][kind][k] < to_ps)
          low++;
        if (events[crate][kind][k] > from_ps - event_margin_ps && events[crate][kind][k] < to_ps + event_margin_ps)
          high++;
      end
    endfunction

    function void expect_retrain(int crate, longint from_ps, longint to_ps);
      events[crate][5].push_back((from_ps + to_ps) / 2);
    endfunction

    function longint fire_instant_ps(longint fire_bits);
      return t0_ps + (fire_bits - time_offset_bits) * BIT_PS;
    endfunction

    // One latency for every epoch and reset whose latest result came from
    // the same crate over a steady cable
    function void report();
      for (int i = 0; i < NUM_CRATES; i++)
        if (latest_count[i] > 0 && latest_max[i] - latest_min[i] > 2 * jitter_ps)
          fail($sformatf("forwarding latency with crate %0d latest varies from %0d to %0d ps", i, latest_min[i],
                         latest_max[i]));
      for (int i = 0; i < NUM_CRATES; i++)
        if (latest2_count[i] > 0 && latest2_max[i] - latest2_min[i] > 2 * jitter_ps)
          fail($sformatf("group-2 forwarding latency with crate %0d latest varies from %0d to %0d ps", i,
                         latest2_min[i], latest2_max[i]));
      $display("RESULT merged_frames=%0d merged_epochs=%0d results=%0d triggers=%0d", merged_frames,
               merged_epochs, results_seen, trigger_frames);
      if (merged2_frames > 0 || results2_seen > 0)
        $display("RESULT group2 merged_frames=%0d merged_epochs=%0d results=%0d idle_reserved=%0d",
                 merged2_frames, merged2_epochs, results2_seen, idle_reserved_checked);
      for (int g = 0; g < 2; g++)
        if (plane_max[g] >= plane_min[g])
          $display("RESULT latency_ps group %0d sampling_plane min=%0d max=%0d", g + 1, plane_min[g], plane_max[g]);
      if (latency2_count > 0)
        $display("RESULT latency_ps group 2 min=%0d max=%0d spread=%0d samples=%0d", latency2_min, latency2_max,
                 latency2_max - latency2_min, latency2_count);
      for (int i = 0; i < NUM_CRATES; i++)
        if (latest2_count[i] > 0)
          $display("RESULT latency_ps group 2 latest crate %0d min=%0d max=%0d samples=%0d", i, latest2_min[i],
                   latest2_max[i], latest2_count[i]);
      if (latency_count > 0)
        $display("RESULT latency_ps min=%0d max=%0d spread=%0d samples=%0d", latency_min, latency_max,
                 latency_max - latency_min, latency_count);
      for (int i = 0; i < NUM_CRATES; i++)
        if (latest_count[i] > 0)
          $display("RESULT latency_ps latest crate %0d min=%0d max=%0d samples=%0d drifting=%0d", i, latest_min[i],
                   latest_max[i], latest_count[i], latest_drifting_count[i]);
        else if (latest_drifting_count[i] > 0)
          $display("RESULT latency_ps latest crate %0d drifting=%0d", i, latest_drifting_count[i]);
      for (int i = 0; i < NUM_CRATES; i++)
        if (rx_offset_max[i] >= rx_offset_min[i])
          $display("RESULT crate %0d receive offset at pins %0d to %0d ps", i, rx_offset_min[i], rx_offset_max[i]);
    endfunction

  endclass

  /* verilator lint_on DECLFILENAME */
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
