Timing hub interface
====================

This document gives what is seen at the hub's pins and registers. Frame
formats and link behaviour are in the Timing hub specification.

Top-level ports
---------------

LVDS ports are named by their true (positive) pin. The complement is
implied by the pair. Pin numbers and banks are in the Pin and bank plan.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - I/O standard
     - Meaning
   * - ``clk_ref``
     - in
     - 1
     - LVDS
     - 125 MHz reference from the jitter cleaner
   * - ``crate_fclk``
     - out
     - 8
     - LVDS
     - Forwarded 125 MHz clock, one per crate
   * - ``crate_txd``
     - out
     - 8
     - LVDS
     - Data to crate
   * - ``crate_rxd``
     - in
     - 8
     - LVDS
     - Data from crate
   * - ``up_pclk``
     - in
     - 1
     - LVDS
     - Parent's forwarded clock
   * - ``up_prxd``
     - in
     - 1
     - LVDS
     - Data from parent
   * - ``up_ptxd``
     - out
     - 1
     - LVDS
     - Data to parent
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - out
     - 1, 1, 4
     - LVCMOS25
     - RGMII transmit
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``
     - in
     - 1, 1, 4
     - LVCMOS25
     - RGMII receive
   * - ``phy_mdc``, ``phy_mdio``
     - out, inout
     - 1, 1
     - LVCMOS25
     - PHY management
   * - ``phy_reset_n``, ``phy_int_n``
     - out, in
     - 1, 1
     - LVCMOS25
     - PHY reset and interrupt
   * - ``cleaner_lock``, ``cleaner_holdover``
     - in
     - 1, 1
     - LVCMOS33
     - Jitter cleaner status
   * - ``cleaner_select``
     - out
     - 1
     - LVCMOS33
     - Cleaner input select: 0 local oscillator, 1 parent clock
   * - ``led``
     - out
     - 4
     - LVCMOS33
     - Status LEDs

Register access over UDP
------------------------

The host reaches the registers with UDP datagrams to port 20564 (0x5054) at
the hub's IP address. The hub answers ARP requests for that address. Every
request is answered with one datagram to the sender's address and port.

.. list-table:: Request and reply layout (bytes, big-endian)
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 2
     - Magic, 0x5054
   * - 2
     - 2
     - Sequence number, echoed in the reply
   * - 4
     - 1
     - Operation count ``n``, 1 to 64
   * - 5
     - 3
     - Reserved, 0
   * - 8
     - 8 ``n``
     - Operations

.. list-table:: Operation record
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 1
     - Opcode: 0x01 read, 0x02 write. The reply sets bit 7 when the
       operation was carried out and bit 6 for an unmapped address
   * - 1
     - 1
     - Reserved, 0
   * - 2
     - 2
     - Register address
   * - 4
     - 4
     - Write data. In the reply, the value read (reads) or the value written
       (writes)

The hub's MAC address is 02:50:54:48:44:01 and its IP address 192.168.1.10,
both set by ``host_port`` parameters at build time. Replies go to the
request's source MAC address and UDP port, from port 20564, with DF set, TTL
64 and UDP checksum 0. The port runs at 1000 Mb/s only and relies on the PHY
to add the RGMII clock delays in both directions.

Operations are carried out in order. An unknown opcode is not carried out, so
its reply has bit 7 clear and echoes the data. A register target that does
not acknowledge within 64 ``clk_sys`` cycles ends the operation unexecuted. A datagram with a wrong magic, a count
of 0 or over 64, or a length that does not match ``8 + 8 n`` is dropped
without reply and counted.

Registers
---------

Registers are 32 bits wide and addressed by word. Unlisted addresses read
0 and report unmapped. RO registers ignore writes. Counters saturate and
are cleared by ``CONTROL.clear_counters``.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x5054_4844
   * - 0x0001
     - ``VERSION``
     - RO
     - Build version
   * - 0x0002
     - ``STATUS``
     - RO
     - [0] main PLL locked, [1] parent PLL locked, [2] clock phase
       corrected at start-up, [3] clock phase fault, [4] parent clock
       lost, [5] cleaner locked, [6] cleaner in holdover, [15:8] crate link
       up, [16] upstream link up
   * - 0x0003
     - ``CONTROL``
     - RW
     - [1] results enable, sent to every trained crate. [8] clear counters
       (reads 0). Other bits read 0
   * - 0x0004
     - ``EPOCH_LENGTH``
     - RW
     - [15:0] slots per epoch, 4 to 65535, default 8. Writes while results
       are enabled, or below 4, are ignored
   * - 0x0005
     - ``ALIGN_PERIOD``
     - RW
     - [15:0] slots between align windows, 8 to 65535, default 16
   * - 0x0006
     - ``TIME_LO``
     - RO
     - Hub time in ticks, bits 31 to 0. Reading it latches ``TIME_HI``
   * - 0x0007
     - ``TIME_HI``
     - RO
     - Bits 47 to 32 of the value latched by the last ``TIME_LO`` read
   * - 0x0008
     - ``RELEASED_EPOCH``
     - RO
     - Bits 31 to 0 of the last epoch released

.. list-table:: Merge registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0010
     - ``SUB_COMMIT_EPOCH_LO``
     - RW
     - Bits 31 to 0 of the commit epoch
   * - 0x0011
     - ``SUB_COMMIT_EPOCH_HI``
     - RW
     - Bits 39 to 32 of the commit epoch
   * - 0x0012
     - ``SUB_COMMIT``
     - RW
     - Write 1 to arm the commit. Reads [0] commit pending, [1] active bank
   * - 0x0013
     - ``SUB_ACTIVE_EPOCH``
     - RO
     - Bits 31 to 0 of the first epoch built from the active bank
   * - 0x0014
     - ``SUB_WRITE_REJECTS``
     - RO
     - Shadow writes ignored while a commit was pending
   * - 0x0018 + c
     - ``ABSENT_COUNT``
     - RO
     - Epochs released without a result from crate ``c``
   * - 0x0020 + c
     - ``LATE_COUNT``
     - RO
     - Results from crate ``c`` for an epoch already released
   * - 0x0028 + c
     - ``DUPLICATE_COUNT``
     - RO
     - Second results from crate ``c`` for a held epoch
   * - 0x0030 + c
     - ``EARLY_COUNT``
     - RO
     - Results from crate ``c`` more than 7 epochs ahead
   * - 0x0038
     - ``RELEASE_COUNT``
     - RO
     - Epochs released
   * - 0x1000 + 64 c + j
     - ``SUB_SHADOW``
     - RW
     - [8:0] source index for bit ``j`` (0 to 47) of crate ``c``'s merged
       payload, shadow bank
   * - 0x1800 + 64 c + j
     - ``SUB_ACTIVE``
     - RO
     - The same entry in the active bank

.. list-table:: Trigger registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0040
     - ``TRIG_TIME_LO``
     - RW
     - Fire time in bits, bits 31 to 0
   * - 0x0041
     - ``TRIG_TIME_HI``
     - RW
     - Fire time bits 47 to 32
   * - 0x0042
     - ``TRIG_CODE_LO``
     - RW
     - Trigger code bits 31 to 0
   * - 0x0043
     - ``TRIG_CODE_HI``
     - RW
     - Trigger code bits 47 to 32
   * - 0x0044
     - ``TRIG_FIRE``
     - WO
     - Write 1 to send the trigger to every trained crate

.. list-table:: Host port counters
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0048
     - ``HOST_MALFORMED``
     - RO
     - Datagrams to our address dropped as malformed
   * - 0x0049
     - ``HOST_FCS_ERRORS``
     - RO
     - Received frames with a bad FCS or a receive error
   * - 0x004A
     - ``HOST_OVERFLOWS``
     - RO
     - Requests dropped because the receive queue was full

.. list-table:: Clock and loss registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0060
     - ``CLOCK_STATUS``
     - RO
     - [0] main PLL locked, [1] parent PLL locked, [2] parent clock
       present, [3] parent clock lost (as ``STATUS`` bit 4), [4] cleaner
       locked, [5] cleaner in holdover, [6] ``cleaner_select``, [7] clock
       phase corrected, [8] clock phase fault, [9] sub-bit phase nulled at
       this start, [10] parent phase stable
   * - 0x0061
     - ``PARENT_LOSSES``
     - RO
     - Times the parent clock was declared lost
   * - 0x0062
     - ``MAIN_LOCK_LOSSES``
     - RO
     - Main PLL lock losses, each of which restarted the hub
   * - 0x0063
     - ``CLEANER_LOCK_LOSSES``
     - RO
     - Falling edges of ``cleaner_lock``
   * - 0x0064
     - ``HOLDOVER_ENTRIES``
     - RO
     - Rising edges of ``cleaner_holdover``
   * - 0x0065
     - ``CLOCK_CONTROL``
     - RW
     - [0] clear the four clock counters (reads 0). Other bits read 0

The clock counters are 16 bits wide and saturate. Unlike every other
counter they are kept through every reset, the full reset included, so
that the host can read why the hub restarted. Configuration clears them,
and so do ``CLOCK_CONTROL`` and ``CONTROL.clear_counters``. The status
bits pass two-flop synchronizers and lag their inputs by up to three
``clk_sys`` cycles.

.. list-table:: Upstream port registers, receive side
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0080
     - ``UP_RX_STATE``
     - RO
     - [3:0] state (0 disabled, 1 tap scan, 2 word align, 7 up, 8 parent
       clock lost, 9 phase check, 10 FIFO start), [8] up, [9] FIFO
       running, [10] parent phase stable, [11] parent slot number known
   * - 0x0081
     - ``UP_RX_CONTROL``
     - RW
     - [0] enable, default 1. [1] retrain (reads 0)
   * - 0x0082
     - ``UP_EYE``
     - RO
     - [6:0] centre tap, [15:8] taps per bit, [23:16] eye width in taps
   * - 0x0083
     - ``UP_SLIP``
     - RO
     - [5:0] slip ``S`` in bits
   * - 0x0084
     - ``UP_RX_LATENCY``
     - RO
     - [15:0] receive latency ``L_up`` in bits
   * - 0x0085
     - ``UP_PARENT_PHASE``
     - RO
     - [4:0] coincidence position ``N`` of the last search, [8] residual
       valid, [9] nulled at start-up, [31:16] sub-bit residual in ps,
       signed
   * - 0x0086
     - ``UP_FRAME_ERRORS``
     - RO
     - Parent frames not accepted while up, window frames excepted
   * - 0x0087
     - ``UP_FRAMES_ACCEPTED``
     - RO
     - Parent frames accepted
   * - 0x0088
     - ``UP_EYE_CHANGES``
     - RO
     - Eye changes made while up
   * - 0x0089
     - ``UP_EYE_CLOSURES``
     - RO
     - Windows with errors at both probes
   * - 0x008A
     - ``UP_RETRAINS``
     - RO
     - Times the receive side went down from up
   * - 0x008B
     - ``UP_FIFO_STARTS``
     - RO
     - FIFO starts, the first included
   * - 0x008C
     - ``UP_WINDOWS_USED``
     - RO
     - Parent align windows in which the receive side probed or changed
       the eye

The receive-side counters are 16 bits wide, saturate, and are cleared by
``CONTROL.clear_counters`` and by a ``clk_link`` reset. Each receive-side
register read returns its value at one tick no more than 48 ticks (384 ns)
before the read, as for the link registers.

.. list-table:: Link registers, at 0x0100 + 0x20 i for crate ``i``
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x00
     - ``LINK_STATE``
     - RO
     - [3:0] state (0 disabled, 1 tap scan, 2 word align, 3 ping, 4 set
       delay, 5 grid check, 6 sync, 7 up), [8] up
   * - 0x01
     - ``LINK_CONTROL``
     - RW
     - [0] enable, default 1. [1] retrain (reads 0)
   * - 0x02
     - ``ASYMMETRY``
     - RW
     - Signed, 1/16 bit, down minus up
   * - 0x03
     - ``ROUND_TRIP``
     - RO
     - Cable round trip, 1/16 bit
   * - 0x04
     - ``ONE_WAY``
     - RO
     - One-way delay toward the crate, 1/16 bit
   * - 0x05
     - ``LAST_GOOD_ROUND_TRIP``
     - RO
     - ``ROUND_TRIP`` before the last retrain
   * - 0x06
     - ``LAST_GOOD_ONE_WAY``
     - RO
     - ``ONE_WAY`` before the last retrain
   * - 0x07
     - ``RETURN_DELAY``
     - RO
     - [8:0] return delay in force
   * - 0x08
     - ``EYE``
     - RO
     - [6:0] centre tap, [15:8] taps per bit, [23:16] eye width in taps
   * - 0x09
     - ``FRAME_ERRORS``
     - RO
     - Frames not accepted while up
   * - 0x0A
     - ``EYE_CHANGES``
     - RO
     - Eye changes made while up
   * - 0x0B
     - ``RETRAINS``
     - RO
     - Times the link went down and retrained
   * - 0x0C
     - ``EYE_CLOSURES``
     - RO
     - Windows with errors at both probes
   * - 0x0D
     - ``FRAMES_ACCEPTED``
     - RO
     - Frames accepted

Requests that meet
------------------

Several places let two requests reach one register, table or queue at
nearly the same time. The outcome of each is fixed as below.

.. list-table::
   :header-rows: 1

   * - Place
     - Requests
     - Outcome
   * - Subscription tables
     - Host write to ``SUB_SHADOW`` against the engine's scan
     - Never meet. The engine reads only the active bank and the host
       writes only the shadow bank
   * - Subscription tables
     - Host write to ``SUB_SHADOW`` while a commit is pending
     - The write is ignored and ``SUB_WRITE_REJECTS`` counts it
   * - Commit
     - ``SUB_COMMIT`` written in the cycle of a release strobe
     - The commit applies from the next release, so the epoch being
       released is built wholly from the old bank
   * - Commit
     - ``SUB_COMMIT_EPOCH`` rewritten while a commit is pending
     - The new commit epoch applies
   * - Counters
     - A read, or ``CONTROL.clear_counters``, in the cycle of a counted
       event
     - A read returns the value before the event. A clear wins over the
       event, which is not counted
   * - Hub time
     - ``TIME_LO`` and ``TIME_HI`` read while the time base counts
     - Reading ``TIME_LO`` latches the upper bits, so the pair read in that
       order is one consistent 48-bit value
   * - Link registers
     - Two reads of one link's registers while its state changes
     - Each read returns the register's value at one tick no more than
       48 ticks (384 ns) before the read. Two registers of one link may
       come from different ticks
   * - ``EPOCH_LENGTH``
     - Write while results are enabled
     - Ignored. The register keeps its value
   * - Triggers
     - ``TRIG_FIRE`` while a port's trigger queue (4 entries) is full
     - The trigger is not queued on that port. The other ports queue it
   * - Triggers
     - ``TRIG_FIRE`` while ``clk_link`` is in reset
     - The register write is carried out, but the trigger is dropped at the
       crossing into ``clk_link`` and reaches no port
   * - Host requests
     - A datagram arriving while the receive queue is full
     - Dropped without reply and counted in ``HOST_OVERFLOWS``. Queued
       datagrams are executed in arrival order, one operation at a time
   * - Clock counters
     - A main PLL lock loss shortly after ``CLOCK_CONTROL`` clear is
       written
     - The loss is counted when the hub restarts, after the clear, so
       ``MAIN_LOCK_LOSSES`` reads 1
   * - Clock counters
     - A parent clock loss in the cycle of a ``PARENT_LOSSES`` read or
       clear
     - As for every counter: the read returns the value before the loss,
       and a clear wins, so that loss is not counted
   * - Upstream receive side
     - ``UP_RX_CONTROL.retrain`` while the FIFO is starting or the receive
       side is not up
     - No effect. The receive side trains once, after the FIFO starts
   * - Upstream receive side
     - A parent clock loss, ``rst_parent`` or a ``clk_link`` reset during
       an eye change
     - The receive side goes down at once and retrains after the FIFO has
       started again. ``S`` and the centre are set afresh by training
   * - Upstream receive side
     - A ``clk_link`` reset while the port waits for a stable parent phase
     - The wait goes on and is not restarted. The FIFO start follows it
       with a full phase search
   * - Frame history
     - Readout against capture
     - Not built yet
