Release-length run of the complete design (``b0da7a2``)
=======================================================

The whole acceptance set ran once at release length on ``3e5c473``, whose
RTL is that of ``b0da7a2`` (the later commits change only the flow and the
documents). Six simulations ran at a time beside four routing runs::

    python3 sim/run_tests.py --release --jobs 6 --known-failures tests/known_failures.txt \
        --build-dir <build>/release_3e5c473 --log-name release_3e5c473

All 72 runs finished: 48 passed and 24 failed. Only ``parent_drift`` and
``two_hubs_drift`` are listed misses at CI length, so the other failures
are new at release length and are listed in the README's known issues.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
     - Result
   * - ``basic``
     - 1, 1,519 us
     - Pass. Forwarding latency 521.721 ns at the pins, no spread over
       4,256 merged frames
   * - ``full_rate``
     - 1, 2,000 epochs at the shortest epoch
     - Pass, nothing dropped. 522.134 ns, no spread over 17,448 frames
   * - ``faults``, ``subscription``, ``reserved_slots``, ``parity_fault``
     - 1 each
     - Pass (``parity_fault`` fails as it must)
   * - ``clock_phase``
     - both ``CLKDIVF`` start phases
     - Pass
   * - ``history``
     - 2 seeds, both variants
     - Pass, both variants on both seeds
   * - ``retrain_alone``, ``sequencer_blocked``, ``sequencer_slots``
     - 4 each
     - Pass
   * - ``parent_link``
     - 20 seeds
     - Pass
   * - ``triggers``
     - 4 seeds
     - Seeds 41 and 42 pass. Seeds 43 and 44 fire every trigger across
       2,034 and 2,126 ps of the eight crates, just over one bit (as on
       ``75511dd``)
   * - ``resets``
     - 8 seeds, 40 resets each
     - Every link reported its delay within tolerance after every reset, and
       each run had one forwarding latency (521.732 to 522.076 ns, no spread,
       about 4,000 merged frames each), but the two-cycle checks fired at 22
       to 47 ``link_to_sys`` endpoints just after a full reset, as on
       ``75511dd``
   * - ``drift``
     - 1, 8 ns of drift
     - Fail. No frame error, but nine sync frames gave a crate a time 2 bits
       from its cable (crate 3: 34 bits after its slot on 32 bits of cable)
   * - ``parent_drift``
     - 2 seeds
     - Seed 122 passes (521.926 ns, no spread over 7,392 frames). Seed 121
       fails on the turnaround, as at CI length (round trip 4,161 ps over
       5,348 ps of cable)
   * - ``parent_loss``
     - 2 seeds, 6 losses each
     - Fail. The short (2 us) losses pass. After each 200 us loss the check
       "the cleaner model is not in holdover" fires, 2.8 us after the parent
       clock returned
   * - ``upstream_resets``
     - 4 seeds, 20 power cycles and ``clk_parent`` resets each
     - Fail. After a power cycle every crate model reports frames from the
       hub that do not decode (s101, s103, from 79.6 us after the power
       cycle on s103); s104 also fails the start-up turnaround, s102 the
       two-cycle checks after a full reset
   * - ``two_hubs``
     - 4 seeds
     - Fail. After some power cycle one hub's upstream port is not up
       within 1,200 us (``STATUS`` 0x00000023 or 0x00000f33, parent state 0)
   * - ``two_hubs_drift``
     - 2 seeds
     - Fail. Seed 141 on the turnaround (185,060 ps over 186,080 ps of
       cable), seed 142 with the child's frames missing the parent's
       receive grid after training

Not traced in this record
-------------------------

The causes of the new ``parent_loss``, ``upstream_resets`` and ``two_hubs``
failures were not found when this record was written. The CI lengths of
these cases have fewer losses, power cycles and resets, and pass. The
``triggers`` and ``drift`` failures are the sync rounding described in the
earlier release-length record.
