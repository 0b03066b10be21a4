Release-length set of 693eb45
=============================

``make sim`` (``--release --jobs 8``) on the clean clone of ``693eb45``
that also made ``runs/full-size-693eb45.rst``, beside its full-size run and
other work (load 20 to 35). All 131 runs ran: 129 passed and the two
listed trigger spreads failed with the figures of releases 2.0 to 2.2, and
the ``clock_phase`` comparison passed, so the runner reports 130 passed,
2 failed::

   triggers/s43 FAIL sim 345 us wall 136.1 s failed errors=60 first: 345629234 ERROR trigger for bit 47352 fired across 2034 ps, over one bit
   triggers/s44 FAIL sim 345 us wall 124.5 s failed errors=60 first: 345629234 ERROR trigger for bit 47352 fired across 2126 ps, over one bit

Figures read from the run logs:

- Forwarding latency 520 ns at the sampling plane in all 130 measurements
  (97 of group 1, 33 of group 2), and 521.04 to 522.79 ns at the pins.
- ``full_rate``: one latency, 522.134 ns at the pins, over 17,448 frames.
  ``group2_full_rate``: one latency per group, 521.843 ns, over 33,112
  group-2 frames.
- ``resets`` (8 seeds), ``two_hubs`` (4), ``two_hubs_relock`` (2),
  ``two_hubs_long_cable`` (2) and ``two_hubs_slip_drift`` (2) pass.

``33b409f`` differs from ``693eb45`` only in how the crate port's state
code is written, and ``formal_port_core.sh BASE=693eb45`` proves the two
port cores equal (6,298 cells), so these results stand for its function.
They are not a run of ``33b409f`` itself, which a release needs. The line
coverage run on the same clone was stopped after two runs timed out at
900 s of wall time under a load of 27, so there is no coverage figure.
