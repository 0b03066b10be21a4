Two-hub relock case run twice
=============================

``two_hubs_relock`` was run twice at release length from one build of the
RTL at ``227419a``, seeds 191 and 192 side by side::

   python3 sim/run_tests.py --release --jobs 2 --build-dir <build> two_hubs_relock
   python3 sim/run_tests.py --release --jobs 2 --build-dir <build> --no-build --log-name second two_hubs_relock

.. list-table::
   :header-rows: 1

   * - Run
     - Seed 191
     - Seed 192
   * - First
     - Pass, 7,305 us, 1,602 s
     - Pass, 7,289 us, 1,621 s
   * - Second
     - Pass, 7,305 us, 1,652 s
     - Pass, 7,289 us, 1,736 s

Both logs of each seed are equal line for line apart from Verilator's
closing wall-time and CPU lines. ``UP_FRAME_ERRORS`` reads 0 after each of
the eight losses, and no crate moved more than 148 ps (seed 191) and
124 ps (seed 192) across a loss. The models draw every random value from
``model_pkg::next_random`` with seeds taken from ``+seed``, and the build
has one thread.

The release 1.0 counts of 8 and 3 for seed 191 (run record "Release-length
misses of the acceptance set", section "Parent clock loss with a relock")
did not come from one testbench. The first run ended with the closing
``UP_FRAME_ERRORS`` check alone. The testbench then gained a register read
of ``UP_FRAME_ERRORS`` at the end of every loss, and the second run (3)
was made with it. That read is a host access of several microseconds, and
the next loss follows it directly, so every later loss and relock fell at
another phase of the parent's frames. The errors themselves were the probe
walk that reached the aligner late, fixed since (run record "Two-hub
misses at release length"), so the two counts need no other cause. Not run: the release 1.0 RTL with
either testbench again.
