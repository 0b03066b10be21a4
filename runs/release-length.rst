Release-length runs of the acceptance set
==========================================

The top-level cases ran once at their release lengths on commit
``75511dd``, the complete design, with ``sim/run_tests.py --release``
(``make sim`` runs the same set with the known failures). Five runs shared
the machine with the full-size place and route, so the wall times are long.
The cases with a parent model were left out, because each already fails at
CI length (``tests/known_failures.txt``), and ``sequencer_blocked`` was run
at release length only on the change that fixed it (its four variants
passed, ``runs/time-base-align-period.rst``).

::

    python3 sim/run_tests.py --release --jobs 5 --log-name release_75511dd \
        basic resets triggers drift full_rate faults subscription clock_phase \
        reserved_slots history retrain_alone sequencer_slots

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
     - Simulated
     - Result
   * - ``basic``
     - 1
     - 1,519 us, 400 epochs
     - Pass. Latency 521.721 ns at the pins, no spread over 4,256 merged
       frames
   * - ``resets``
     - 8, 40 resets each (320 in all)
     - 5.85 to 5.97 ms each
     - Fail (listed miss). Every link reported its modelled delay within
       the tolerance after every reset, and each run had one forwarding
       latency (521.732 to 522.079 ns at the pins, spread 0 in every run,
       about 4,000 merged frames each). But in every run the two-cycle
       checks fired at 44 to 48 crossing endpoints for two ``clk_sys``
       cycles, 2 us after a full reset began (the reference stopped for
       2 us), and no other check failed
   * - ``triggers``
     - 4, 60 triggers each
     - 345 us each
     - Seeds 41 and 42 pass. Seeds 43 and 44 fail (listed miss): every
       trigger fired across 2,034 ps and 2,126 ps of the eight crates, just
       over the one-bit limit
   * - ``full_rate``
     - 1, 2,000 epochs at the shortest epoch, 120 triggers
     - 2,988 us
     - Pass, nothing dropped. Latency 522.134 ns, no spread over 17,448
       merged frames
   * - ``drift``
     - 1, 8 ns of drift
     - 4,259 us
     - Fail (listed miss): no frame error, and the latency moved within
       521.084 to 521.703 ns as the tap followed the cable, but three sync
       frames carried a time 2 bits away from the crate's cable (for
       example crate 3: 34 bits after its slot on 32 bits of cable)
   * - ``faults``, ``subscription``, ``reserved_slots``
     - 1 each
     - 411, 873 and 2,081 us
     - Pass
   * - ``clock_phase``
     - Both ``CLKDIVF`` start phases
     - 423 and 443 us
     - Pass
   * - ``history``, ``retrain_alone``, ``sequencer_slots``
     - 2, 4 and 4
     - 917, 574 to 582 and 416 us
     - Pass (``history`` variant 0 on both seeds; see below)

What failed, and what followed
------------------------------

The ``resets`` failure is the two-cycle check bound to every
``link_to_sys``, and it comes only at full resets, where the reference
stops and returns. The release of ``rst_link`` was changed in ``5c664d4``
so that a loss of main PLL lock sets the ``rst_link`` flops at once, on the
reasoning that the PLL could restart its outputs before the sequencer on
``clk_sys`` had seen the loss. Seed 21 run again with that change failed at
the same instant (1,097.93 us, 11.5 ns after the reference returned), so
that reasoning did not find the cause, and the case stays a listed miss.
The CI length of ``resets`` passes, with one full reset.

The ``triggers`` and ``drift`` failures were not traced in the time
available. Both concern the whole-bit time that a sync frame gives a crate.
The sync frames round each crate's one-way delay to the nearest bit, so two
crates at opposite ends of the rounding fire a bit apart before any
measurement error, which is what seeds 43 and 44 show.

Not run
-------

At release length: the parent and two-hub cases (they fail at CI length),
``parity_fault`` (a planted fault), and the history case's second variant,
which had not finished when this record was written.
