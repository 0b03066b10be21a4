RGMII receive with centred input delays
=======================================

On ``a84859d`` the RGMII budget check could not decide the receive side.
The data pins went straight from their pads into the ``IDDRX1F``, the SDF
gave ``RXC`` 0.25 ns from its pad to the ``DCCA`` and nothing for the
buffer and the primary network, so the hold margin was 0.5 ns less an
insertion that no source here gives. We changed ``host_rgmii_rx`` so that
each receive pin goes through a ``DELAYG`` in ``SCLK_CENTERED`` mode, the
ECP5's structure for a centred DDR input with the clock on a PCLK pin, and
budgeted the interface with the device's setup and hold at the pins
(I/O timing budgets, RGMII receive, in the specification).

A small test design with two such inputs showed why the earlier trial of
``SCLK_CENTERED`` gave a delay of zero. Synthesis writes ``DEL_VALUE`` 0
for an instance that sets none, and nextpnr 0.11 then takes 0 as the tap
count. With ``DEL_VALUE`` set to ``"DELAY0"`` the packer writes its preset
of 39 taps (``IOLOGICB.DELAY.DEL_VALUE 0100111`` in the text
configuration), and the instance without it got ``0000000``.

The run was ``make synth pnr`` on seed 1 in a worktree of ``0af15f3`` with
the change to ``host_rgmii_rx`` (its comment was reworded after the
synthesis, the logic was not), followed by
``scripts/check_rgmii_budget.py`` on the routed SDF and netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a84859d``, seed 1
     - With ``DELAYG``, seed 1
   * - Receive pins with an input delay
     - none
     - all five, 39 taps each
   * - ``RXC`` path to the receive I/O logic
     - C17 (``PCLKT0_0``) through one ``DCCA``
     - the same
   * - Receive setup and hold margin
     - 0.9 and 0.5 ns less an unknown insertion (UNDECIDED)
     - 0.58 and 0.58 ns (PASS)
   * - Transmit setup and hold margin
     - 0.5 and 0.5 ns
     - 0.5 and 0.5 ns
   * - ``rgmii_rxc`` Fmax
     - not compared
     - 137.78 MHz (target 125)
   * - ``clk_link`` Fmax
     - not compared
     - 110.73 MHz (target 125, FAIL)
   * - Hold by ``check_hold.py``
     - not compared
     - PASS, 98,316 endpoints, worst 0.059 ns

Lines from the check on the new run::

   RXC pad C17, site function PCLKT0_0
   rgmii_rx_ctl    0.050-0.050          39  from rgmii_rxc$tr_io/O through $gbuf$rgmii_rxc$TRELLIS_IO_IN
   At our pins the data is valid 1.100 ns before and 1.100 ns after each RXC edge (TsetupR and TholdR 1.000 and 1.000 ns)
   With SCLK_CENTERED setup 0.520 ns and hold 0.520 ns: worst setup margin 0.580 ns, worst hold margin 0.580 ns
   check_rgmii_budget: PASS

The receive margins come from the budget's figures, not from the SDF. The
ECP5's 0.52 ns of setup and hold in this mode is assumed, because the
family data sheet was not available here, and so is the board skew. That
nextpnr's 39 taps equal the preset that the vendor's tools program was not
checked. ``clk_link`` missed its target and nextpnr exited with status 1,
as in the earlier full-size runs (109.55 to 120.58 MHz on ``aaa2d7c``). The
change does not touch that clock. Only seed 1 was run, so ``make
io-budget``, which needs all four seeds, was not run.
