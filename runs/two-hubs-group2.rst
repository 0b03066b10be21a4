Two hubs with the second group, and the ping interval
=====================================================

``two_hubs_group2`` (CI length, seed 401) failed on the release 2.0 RTL
(``2c85268``). Hub 1 returned no result frame of either group, so its
parent counted 375 errors, and hub 0's upstream eye centre moved 7 taps
during the 200 us observation with no cable change. Tracing the crate side
of both hubs showed two separate causes.

Hub 1 never enabled its results. The parent sends key 0x01, key 0x03 and
key 0x02 in consecutive free slots once per training::

   769229091 hub 1 config key 1 payload 5
   769549091 hub 1 window lost                 (parent frame after key 0x01)
   769869091 hub 1 window lost
   770829091 hub 1 config key 2 payload 0
   774059985 hub 0 config key 1 payload 5
   774379985 hub 0 config key 3 payload 3

Until key 0x01 arrives the receive side predicts the parent's windows with
the defaults (``E = 8``), and the parent runs at ``E = 5``. The window that
hub 1 predicted for the two frames after key 0x01 lay on live frames, and
its probe spoiled the key 0x03 frame. The parent does not send the key
again until the next training. The receive side now uses a window only if
key 0x01 had arrived when the window's division began and no key 0x01 has
been loaded since (``schedule_current`` in the upstream receiver, fed by
``parent_epoch_known`` and ``parent_epoch_loaded`` from the crate side).
The specification says so under Parent frames and align windows. With the
new term tied to 1 and the moved-window term tied to 0,
``formal_receiver.sh --without-moved`` still proves the receiver equal to
that of ``c5915ef`` (3,048 cells proven, none unproven).

Hub 0's centre was still on its way from the tap scan's pick to the eye
centre. The probes move it one tap per window, and the scan had left both
hubs off (hub 0 from 87 to 104 over about 95 us, hub 1 from 90 to 99), so
the observation began halfway through. The case now waits until two reads
20 us apart lie within a tap of each other before it observes. It then
passes:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``2c85268``
     - With the fix
   * - Results and group-2 results back at hub 1's parent
     - 0 and 0
     - 164 and 164
   * - Errors at hub 1's parent
     - 375
     - 0
   * - Hub 0 centre over the observation
     - moved 7 taps
     - tap 104, moved 0
   * - Hub 1 centre over the observation
     - tap 99, moved 0
     - tap 99, moved 0

The scan's offset from the eye centre (up to 17 taps here) is listed in the
known issues beside the other tap-scan limits.

Ping interval
-------------

The release-length run of ``group2_drift`` on ``2c85268`` failed its
``E = 5`` variants: crates returned 23 and 24 pings over 4,000 us of drift,
under the case's bar of half of one per 256 slots (24.4). Every variant
had 23 to 26, which is one ping per about 500 slots. The port's 9-bit ping
timer was compared with 255 and never cleared, so it fell due once per 512
slots, and a ping due while an eye change or return-delay frame was
pending was dropped for that round. The timer is now 8 bits and cleared
when a ping is sent, and a due ping waits for the change to end. The crate
port unit tests pass with it, and the release-length set in
``runs/release-2.0.rst`` was run after this change.

Units alone after both changes (``5887108``), seed 1, against 166.7 MHz:
the upstream receiver 170.24 MHz, the crate side 169.41 MHz (158.65 before,
where ``rx_up_q`` reached ``tx_behind`` through the enable of the crate
side's main register block; the two schedule registers now step whether
the receive side is up or not, and the seed sets them), and
``link_port_core`` 175.19 MHz. Hold is met in each.

The full-size run of ``5887108`` met ``clk_link`` on seeds 1, 19 and 42
and missed seed 7 by 0.026 ns, now at the port's reset copy into the new
term of ``window_ready``::

   seed 7   -0.026  clocks.g_link_reset[4].link_reset_copy.q -> upstream.receiver.window_ready/DI
   seed 42   0.127  clocks.g_link_reset[4].link_reset_copy.q -> upstream.receiver.window_ready/DI
   seed 19   0.290  (second worst) the same path

``38dd5ff`` takes the key 0x01 flag into the decision's early terms
instead, which meet ``window_ready`` in ``late_gate``, and gives
``window_ready`` back its release 2.0 form. The flag is then read at the
command tick rather than a tick before it, so a key 0x01 loaded in the
tick just before a command tick now withholds that window too. The receiver alone
reaches 183.99 MHz, the formal proof and the upstream unit runs pass, and
``two_hubs_group2`` passes. The full-size figures of ``38dd5ff`` are in
``runs/release-2.0.rst``.
