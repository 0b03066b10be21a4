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
       operation was carried out and bit 6 for an unmapped address. An
       access to an unlisted address is carried out, so its reply sets
       bits 7 and 6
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
its reply has bit 7 and bit 6 clear and echoes the data. A datagram with a
wrong magic, a count of 0 or over 64, or a length that does not match
``8 + 8 n`` is dropped without reply and counted.

Time-outs and late answers
--------------------------

``hub_regs`` answers its own registers in the cycle after the request and
passes every other access to the unit that owns the address range.

.. list-table:: Register units
   :header-rows: 1

   * - Addresses
     - Unit
   * - 0x0010 to 0x003F, 0x1000 to 0x1FFF
     - Merge engine
   * - 0x0050 to 0x0057
     - MDIO
   * - 0x0060 to 0x007F
     - Clock and loss registers
   * - 0x0080 to 0x00BF
     - Upstream port
   * - 0x0100 to 0x03FF
     - Link monitor
   * - 0x0400 to 0x04FF, 0x2000 to 0x3FFF
     - Trigger sequencer
   * - 0x0500 to 0x05FF
     - Frame history
   * - Every other address
     - ``hub_regs`` itself, never timed out

A unit that has not answered 16 ``clk_sys`` cycles after the request is
timed out, and the operation is reported as not carried out. Its reply
record has bits 7 and 6 of the opcode clear and echoes the request's data
field, for a read as for a write. A timed-out write may still take effect
when the unit gets to it, so the host should read such a register back
before it relies on the value.

The timed-out unit then owes an answer. When that answer comes, it is
discarded and never reaches another operation. Until it comes, every access
to the unit's range is answered in the next cycle as not carried out, in the
same form, and is not passed to the unit. Accesses to the other ranges go on
as usual. A ``clk_sys`` reset clears the debt together with the units.

For example, a datagram reads ``TOTAL_ACCEPTED`` of crate 0 (0x0110) and
then that of crate 1 (0x0130). If the link monitor were to answer the first
read after 40 cycles, the first record comes back as 0x01 with the data sent.
The second comes back as 0x81 with crate 1's total if the late answer came
before the second read reached ``hub_regs``, and otherwise as 0x01 with the
data sent. It never carries crate 0's total.

The host port applies the same rule to the register bus as a whole, with a
limit of 64 cycles. An operation whose access is not answered within 64
cycles of the request is reported as not carried out, and no further access
is issued until that answer has come. Each following operation waits up to
64 cycles for it. If it comes, it is discarded and the operation is issued
and carried out as usual, with its own 64 cycles. If it does not, the
operation is reported as not carried out without being issued. An operation
therefore waits no more than 130 cycles for the bus, and a reply always
comes. Because ``hub_regs`` answers every access within 16 cycles, this
limit is reached only if the register bus itself fails.

Registers
---------

Registers are 32 bits wide and addressed by word. Unlisted addresses read
0 and report unmapped. A write to an RO register is carried out (bit 7 set)
and changes nothing, except that one to 0x2003 + 4 ``i`` while a trigger
table commit is pending counts in ``SEQ_WRITE_REJECTS``. Counters saturate
and are cleared by ``CONTROL.clear_counters``.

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
       up, [16] upstream link up, [17] tick parity lost since the last
       ``clk_link`` reset
   * - 0x0003
     - ``CONTROL``
     - RW
     - [1] results enable, sent to every trained crate. [2] group-2
       enable, sent with it. [8] clear counters (reads 0). Other bits read
       0. Bit 2 changes only in a write that finds bit 1 clear. A write
       that finds results enabled keeps bit 2 and applies the rest
   * - 0x0004
     - ``EPOCH_LENGTH``
     - RW
     - [15:0] slots per epoch, 4 to 65535, default 8. Writes while results
       are enabled, or below 4, are ignored
   * - 0x0005
     - ``ALIGN_PERIOD``
     - RW
     - [15:0] slots between align windows, 9 to 65535, default 16. Writes
       below 9 are ignored. The slot from which a new value applies is
       given in the Align windows section of the Timing hub specification
   * - 0x0006
     - ``TIME_LO``
     - RO
     - Hub time in ticks, bits 31 to 0: the local tick plus the adopted
       ``Delta`` divided by 4 and rounded down, so that under a parent it
       is in the parent's scale. It takes up a new ``Delta`` one slot
       before that offset's boundary. Reading it latches ``TIME_HI``
   * - 0x0007
     - ``TIME_HI``
     - RO
     - Bits 47 to 32 of the value latched by the last ``TIME_LO`` read
   * - 0x0008
     - ``RELEASED_EPOCH``
     - RO
     - Bits 31 to 0 of the epoch of the last live group-1 release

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
     - Shadow writes (selects of either group and ``SUB_GROUP2_SHADOW``)
       ignored while a commit was pending
   * - 0x0015
     - ``SUB_GROUP2_SHADOW``
     - RW
     - [7:0] group-2 subscribe bit of each crate, bit ``c`` for crate
       ``c``, shadow bank. 0 after configuration
   * - 0x0016
     - ``SUB_GROUP2_ACTIVE``
     - RO
     - [7:0] the same bits in the active bank
   * - 0x0018 + c
     - ``ABSENT_COUNT``
     - RO
     - Releases of either group without a result from crate ``c``
   * - 0x0020 + c
     - ``LATE_COUNT``
     - RO
     - Results of either group from crate ``c`` for an epoch already
       released in that group
   * - 0x0028 + c
     - ``DUPLICATE_COUNT``
     - RO
     - Second results of either group from crate ``c`` for a held epoch
   * - 0x0030 + c
     - ``EARLY_COUNT``
     - RO
     - Results of either group from crate ``c`` more than 7 epochs ahead
   * - 0x0038
     - ``RELEASE_COUNT``
     - RO
     - Live group-1 releases
   * - 0x0039
     - ``G2_ABSENT_COUNT``
     - RO
     - Group-2 sources absent, summed over the crates (a release with
       three crates absent adds 3)
   * - 0x003A
     - ``G2_LATE_COUNT``
     - RO
     - Late group-2 results, all crates
   * - 0x003B
     - ``G2_DUPLICATE_COUNT``
     - RO
     - Duplicate group-2 results, all crates
   * - 0x003C
     - ``G2_EARLY_COUNT``
     - RO
     - Early group-2 results, all crates
   * - 0x1000 + 64 c + j
     - ``SUB_SHADOW``
     - RW
     - [8:0] source index for bit ``j`` (0 to 47) of crate ``c``'s group-1
       merged payload, shadow bank
   * - 0x1400 + 64 c + j
     - ``SUB_SHADOW``, group 2
     - RW
     - [8:0] source index for bit ``j`` of crate ``c``'s group-2 merged
       payload, drawn from the group-2 results, shadow bank
   * - 0x1800 + 64 c + j
     - ``SUB_ACTIVE``
     - RO
     - The group-1 entry in the active bank
   * - 0x1C00 + 64 c + j
     - ``SUB_ACTIVE``, group 2
     - RO
     - The group-2 entry in the active bank

Address bit 11 of a select picks the active bank and bit 10 the group.
The per-crate counters at 0x0018 to 0x0037 and the four ``G2_*`` counters
are 16 bits wide and ``RELEASE_COUNT`` 32 bits. A ``G2_*`` counter grows by
the number of crates with its event in one ``clk_sys`` cycle and saturates
at 0xFFFF.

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
     - Write 1 to queue the trigger for every crate whose link is up. It
       goes through the register queue of the trigger sequencer

.. list-table:: Trigger sequencer registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0400
     - ``SEQ_CONTROL``
     - RW
     - [0] enable, table triggers are read while set. Default 0
   * - 0x0401
     - ``SEQ_STATUS``
     - RO
     - [0] commit pending, [1] active bank, [2] missed, a trigger has been
       missed since the counters were last cleared
   * - 0x0402
     - ``SEQ_SHADOW_LENGTH``
     - RW
     - [10:0] entries used in the shadow bank, 0 to 1024. Larger values
       are taken as 1024
   * - 0x0403
     - ``SEQ_ACTIVE_LENGTH``
     - RO
     - [10:0] entries used in the active bank
   * - 0x0404
     - ``SEQ_COMMIT_EPOCH_LO``
     - RW
     - Bits 31 to 0 of the commit epoch
   * - 0x0405
     - ``SEQ_COMMIT_EPOCH_HI``
     - RW
     - Bits 39 to 32 of the commit epoch
   * - 0x0406
     - ``SEQ_COMMIT``
     - RW
     - Write 1 to arm the commit. Reads [0] commit pending
   * - 0x0407
     - ``SEQ_ACTIVE_EPOCH``
     - RO
     - Bits 31 to 0 of the first epoch read from the active bank
   * - 0x0408
     - ``SEQ_WRITE_REJECTS``
     - RO
     - Shadow writes ignored while a commit was pending
   * - 0x0409
     - ``SEQ_TABLE_SENT``
     - RO
     - Table triggers sent
   * - 0x040A
     - ``SEQ_REGISTER_SENT``
     - RO
     - Register triggers sent
   * - 0x040B
     - ``SEQ_TABLE_MISSED``
     - RO
     - Table triggers missed
   * - 0x040C
     - ``SEQ_REGISTER_MISSED``
     - RO
     - Register triggers missed
   * - 0x040D
     - ``SEQ_SKIPPED``
     - RO
     - Table entries skipped
   * - 0x040E
     - ``SEQ_LAST_MISSED_LO``
     - RO
     - Fire time of the latest missed trigger, bits 31 to 0
   * - 0x040F
     - ``SEQ_LAST_MISSED_HI``
     - RO
     - Bits 47 to 32 of that fire time
   * - 0x2000 + 4 i
     - ``SEQ_SHADOW_SLOT``
     - RW
     - Entry ``i`` (0 to 1023) of the shadow bank: [15:0] slot ``r``,
       [23:16] bit ``b``
   * - 0x2001 + 4 i
     - ``SEQ_SHADOW_CODE_LO``
     - RW
     - Trigger code bits 31 to 0 of entry ``i``
   * - 0x2002 + 4 i
     - ``SEQ_SHADOW_CODE_HI``
     - RW
     - [15:0] trigger code bits 47 to 32 of entry ``i``
   * - 0x2003 + 4 i
     -
     - RO
     - Reads 0
   * - 0x3000 + 4 i + k
     - ``SEQ_ACTIVE_*``
     - RO
     - The same words of entry ``i`` in the active bank

The sequencer's counters are 32 bits wide. A trigger counts as sent when it
is handed to the ports, whether or not any link is up. Addresses from
0x0410 to 0x04FF read 0 and report unmapped.

.. list-table:: Host port counters
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0048
     - ``HOST_MALFORMED``
     - RO
     - UDP datagrams to our IP address dropped for IPv4 options, a bad
       header checksum or a fragment, and those to port 20564 with a wrong
       magic, count or length. Other frames to another IP address or UDP
       port are ignored and not counted
   * - 0x0049
     - ``HOST_FCS_ERRORS``
     - RO
     - Received frames with a bad FCS or a receive error
   * - 0x004A
     - ``HOST_OVERFLOWS``
     - RO
     - Requests dropped because the receive queue was full

.. list-table:: MDIO registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0050
     - ``MDIO_REQUEST``
     - RW
     - [15:0] write data, [20:16] register address, [25:21] PHY address,
       [27:26] operation (2 read, 1 write). A write with operation 1 or 2
       while no frame is in progress starts a frame. A write with another
       operation is ignored. Reads return the last request started
   * - 0x0051
     - ``MDIO_STATUS``
     - RO
     - [0] busy, [1] rejected: a request was written while busy, cleared
       when a request starts, [2] no response: the last read's second
       turnaround bit was 1, [31:16] data of the last read
   * - 0x0052
     - ``MDIO_REJECTS``
     - RO
     - Requests not carried out because a frame was in progress, 16 bits

.. list-table:: Frame history registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0500
     - ``HIST_CONTROL``
     - RW
     - [0] wrap, [1] start_on_trigger, [2] stop_on_trigger. Default 0
   * - 0x0501
     - ``HIST_COMMAND``
     - WO
     - Write [0] to arm a new capture, [1] to stop the capture. Arm wins
       when both are set. Reads 0
   * - 0x0502
     - ``HIST_STATUS``
     - RO
     - [1:0] state (0 idle, 1 armed, 2 capturing, 3 done), [2] wrapped,
       [3] stop trigger seen, [15:8] capture number (0 after reset, one
       more at every arm)
   * - 0x0503
     - ``HIST_SELECT``
     - RW
     - [7:0] results of crates 0 to 7, [15:8] merged frames for crates 0
       to 7, each of both groups. Default 0xFFFF
   * - 0x0504
     - ``HIST_TRIGGER_VALUE``
     - RW
     - Trigger code bits 31 to 0 to match. Default 0
   * - 0x0505
     - ``HIST_TRIGGER_MASK``
     - RW
     - Code bits that take part in the match. Default 0 (every trigger
       matches)
   * - 0x0506
     - ``HIST_LIMIT``
     - RW
     - Entries after which capture ends, 0 for no limit. Default 0
   * - 0x0507
     - ``HIST_POST_COUNT``
     - RW
     - Entries written after a stop trigger before capture ends. Default 0
   * - 0x0508
     - ``HIST_TOTAL``
     - RO
     - Number of the next entry to be written, modulo 2^32
   * - 0x0509
     - ``HIST_HELD``
     - RO
     - Entries that can be read, 0 to 6144
   * - 0x050A
     - ``HIST_TRIGGER_ENTRY``
     - RO
     - Number of the first entry written after the stop trigger
   * - 0x050B
     - ``HIST_DROPS``
     - RO
     - Frames lost because their holding register was full, 16 bits
   * - 0x0510
     - ``HIST_READ_ENTRY``
     - RW
     - A write loads that entry into the snapshot. Reads return the number
       of the entry in the snapshot
   * - 0x0511
     - ``HIST_DATA0``
     - RO
     - Snapshot [31] valid, [29] group (0 for 0x42 and 0x04, 1 for 0x45
       and 0x09), [28] kind (0 result, 1 merged), [26:24] crate, [23:16]
       capture number, [10:0] time bits 42 to 32
   * - 0x0512
     - ``HIST_DATA1``
     - RO
     - Snapshot time bits 31 to 0
   * - 0x0513
     - ``HIST_DATA2``
     - RO
     - Snapshot [31:16] timestamp field bits 47 to 32, [15:0] payload bits
       47 to 32
   * - 0x0514
     - ``HIST_DATA3``
     - RO
     - Snapshot timestamp field bits 31 to 0
   * - 0x0515
     - ``HIST_DATA4``
     - RO
     - Snapshot payload bits 31 to 0. A read loads the next entry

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
       phase corrected, [8] clock phase fault, [9] sub-bit phase nulled
       since the parent clock was last found, [10] parent phase stable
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
       valid, [9] nulled since the parent clock was last found, [31:16]
       sub-bit residual in ps, signed. Bits 8 and 9 clear when the parent
       clock is lost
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

.. list-table:: Upstream port registers, crate side
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00A0
     - ``UP_TX_STATE``
     - RO
     - [0] sending to the parent, [1] arrival grid seeded, [2] frames
       numbered, [3] training mode, [4] results enabled, [5] an offset
       adopted since the last reset, [6] a measurement held for the host,
       [7] an adoption in flight, [8] residual valid, [9] group-2 results
       enabled (both from the parent's key 0x03)
   * - 0x00A1
     - ``UP_RETURN_DELAY``
     - RO
     - [8:0] ``R`` in force
   * - 0x00A2
     - ``UP_PARENT_SLOT``
     - RO
     - Bits 31 to 0 of the parent slot number of the last accepted frame
   * - 0x00A3
     - ``UP_ARRIVAL``
     - RO
     - [15:0] ``T_pin`` less grid time of the last accepted frame, in bits,
       signed. [31:16] the largest magnitude of it since the grid was
       seeded
   * - 0x00A4
     - ``UP_DELTA_LO``
     - RO
     - Adopted ``Delta``, bits 31 to 0. Reading it latches
       ``UP_DELTA_HI``
   * - 0x00A5
     - ``UP_DELTA_HI``
     - RO
     - [15:0] bits 47 to 32 of the latched ``Delta``. [20:16] its ``phi``,
       signed sixteenths of a bit
   * - 0x00A6
     - ``UP_DELTA_MEASURED_LO``
     - RO
     - The last measurement, as ``UP_DELTA_LO``. Reading it latches
       ``UP_DELTA_MEASURED_HI``
   * - 0x00A7
     - ``UP_DELTA_MEASURED_HI``
     - RO
     - As ``UP_DELTA_HI``, for the latched measurement
   * - 0x00A8
     - ``UP_DELTA_LAST_CHANGE``
     - RO
     - The last adopted change of the offset, ``O`` new less ``O`` old, in
       1/16 bit, signed, saturating. The first adoption after a reset
       counts from 0
   * - 0x00A9
     - ``UP_DELTA_BOUNDARY``
     - RO
     - Bits 31 to 0 of the local slot ``B`` of the last adoption
   * - 0x00AA
     - ``UP_DELTA_CHANGES``
     - RO
     - Adoptions that changed the offset
   * - 0x00AB
     - ``UP_DELTA_HELD``
     - RO
     - Measurements more than one bit from the adopted offset
   * - 0x00AC
     - ``UP_DELTA_ADOPT``
     - WO
     - Write 1 to adopt the last measurement
   * - 0x00AD
     - ``UP_RESIDUAL``
     - RO
     - [15:0] sub-bit residual to the parent in ps, signed, as the receive
       side measured it. [16] valid
   * - 0x00AE
     - ``UP_ECHOES``
     - RO
     - Echoes sent
   * - 0x00AF
     - ``UP_DELAY_CHANGES``
     - RO
     - Return-delay changes applied
   * - 0x00B0
     - ``UP_DELAY_REJECTS``
     - RO
     - Return-delay frames ignored
   * - 0x00B1
     - ``UP_RENUMBERS``
     - RO
     - Times the grid and numbering were seeded afresh while sending
   * - 0x00B2
     - ``UP_PARENT_CONFIG``
     - RO
     - [15:0] the parent's epoch length, [31:16] its ``ALIGN_PERIOD``, as
       its configuration frames gave them

The crate-side counters are 16 bits wide, saturate, and are cleared by
``CONTROL.clear_counters`` and by a ``clk_link`` reset. A read returns the
register's value at one tick no more than 80 ticks (640 ns) before the
read. Each 48-bit offset crosses in one piece, so a ``LO`` read followed by
its ``HI`` read gives one consistent value.

Every link has a block of 32 registers with the same layout, crate ``i``
at 0x0100 + 0x20 ``i`` and the parent link at 0x0200. The state, delays,
eye and 16-bit counters are the port's own figures, which a reset of its
``clk_link`` logic clears. ``LINK_CONTROL``, ``ASYMMETRY``, the last good
delays and everything from offset 0x10 on are kept by the link monitor in
``clk_sys``, so a ``clk_link`` reset leaves them alone. The rules are in
the Link monitor and calibration section of the Timing hub specification.

.. list-table:: Link registers, at 0x0100 + 0x20 i for crate ``i`` and 0x0200 for the parent link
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
     - [0] enable, default 1. [1] retrain (reads 0). [8] results enable and
       [9] group-2 enable as sent to the port, read only, 0 on the parent
       link
   * - 0x02
     - ``ASYMMETRY``
     - RW
     - Signed, 1/16 bit, down minus up, default 0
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
     - ``ROUND_TRIP`` while the link was last up before its latest drop
   * - 0x06
     - ``LAST_GOOD_ONE_WAY``
     - RO
     - ``ONE_WAY`` while the link was last up before its latest drop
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
     - Frames not accepted while up, 16 bits
   * - 0x0A
     - ``EYE_CHANGES``
     - RO
     - Eye changes made while up, 16 bits
   * - 0x0B
     - ``RETRAINS``
     - RO
     - Times the link went down and retrained, 16 bits
   * - 0x0C
     - ``EYE_CLOSURES``
     - RO
     - Windows with errors at both probes, 16 bits
   * - 0x0D
     - ``FRAMES_ACCEPTED``
     - RO
     - Frames accepted, 16 bits
   * - 0x10
     - ``TOTAL_ACCEPTED``
     - RO
     - Frames accepted while up
   * - 0x11
     - ``TOTAL_REJECTED``
     - RO
     - Frames not accepted while up
   * - 0x12
     - ``TOTAL_CODE_ERRORS``
     - RO
     - Rejected frames with an invalid code group or a misplaced control
       code
   * - 0x13
     - ``TOTAL_DISPARITY_ERRORS``
     - RO
     - Rejected frames with a running-disparity error and otherwise valid
       code groups
   * - 0x14
     - ``TOTAL_CRC_ERRORS``
     - RO
     - Rejected frames with valid code groups and a CRC mismatch
   * - 0x15
     - ``TOTAL_WINDOW_ERRORS``
     - RO
     - Align frames in a window that failed at the centre tap
   * - 0x16
     - ``TOTAL_DOWNS``
     - RO
     - Times the link went down
   * - 0x17
     - ``TOTAL_EYE_CHANGES``
     - RO
     - Eye changes
   * - 0x18
     - ``TOTAL_EYE_CLOSURES``
     - RO
     - Windows with errors at both probes
   * - 0x19
     - ``HISTORY_COUNT``
     - RO
     - [15:0] delay history entries recorded since the last ``clk_sys``
       reset, modulo 65536

The ``TOTAL_*`` registers are 32-bit counters and follow the global counter
rules. They count every event exactly, up to one event of every kind on
every tick, so a total is never low. Unlisted offsets read 0 and report
unmapped. The parent link's block has the same layout, and a word that the
upstream port does not report reads 0 there.

.. list-table:: Delay history registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0220
     - ``HISTORY_SELECT``
     - RW
     - [3:0] link (0 to 7 crate, 8 parent), [11:8] age (0 newest). A write
       copies that entry into the registers below
   * - 0x0221
     - ``HISTORY_TICK_LO``
     - RO
     - Hub time in ticks when the entry was written, bits 31 to 0
   * - 0x0222
     - ``HISTORY_TICK_HI``
     - RO
     - [15:0] bits 47 to 32 of the same time, [31:16] the entry's
       ``HISTORY_COUNT`` value
   * - 0x0223
     - ``HISTORY_ROUND_TRIP``
     - RO
     - [23:0] ``ROUND_TRIP``
   * - 0x0224
     - ``HISTORY_ONE_WAY``
     - RO
     - [23:0] one-way delay, from the entry's round trip and ``ASYMMETRY``
   * - 0x0225
     - ``HISTORY_EYE``
     - RO
     - [6:0] centre tap, [23:16] eye width in taps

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
   * - Commit
     - ``SUB_COMMIT`` armed between the group-1 and group-2 releases of an
       epoch, or in the cycle of a group-2 release
     - A group-2 release never swaps the banks. The commit counts from the
       next group-1 release, and the epoch in flight builds its group-2
       frames from the bank of its group-1 frames
   * - Subscription tables
     - ``SUB_GROUP2_SHADOW`` or a group-2 ``SUB_SHADOW`` written while a
       commit is pending, the swap cycle included
     - Ignored and counted in ``SUB_WRITE_REJECTS``, as for the group-1
       selects
   * - ``CONTROL``
     - A write that sets or clears bit 2 while results are enabled
     - Bit 2 keeps its value and the rest of the write applies. A write
       that disables results and changes bit 2 keeps bit 2, so group 2 is
       changed by a second write
   * - ``CONTROL``
     - A write that finds results disabled and sets bits 1 and 2 together
     - Both apply, and the crates are sent key 0x03 with both bits in one
       configuration frame
   * - Merge engine inputs
     - A group-1 and a group-2 result of one crate in one cycle
     - Never meet. A port delivers at most one result per slot, and a
       crate's group-2 result comes one slot after its group-1 result
   * - Merge engine inputs
     - A result of one group in the release cycle of the other group
     - The result is judged against its own group's window, which that
       release does not move. A group-2 result for ``e`` between the two
       releases of ``e`` is therefore accepted, while a group-1 result for
       ``e`` is late
   * - Merge engine releases
     - ``CONTROL`` bit 1 written between the group-1 and group-2 release
       ticks of an epoch
     - Disabling results leaves the group-2 release of that epoch out, and
       group 2 moves on at its next release. Enabling them sends the
       group-2 release without its group-1 release, and that frame is
       built from the active bank. No epoch is merged from two banks
   * - Merge engine releases
     - A ``clk_sys`` reset between the group-1 and group-2 releases of an
       epoch
     - As the reorder and release rules of the Timing hub specification
       state: the group-2 release of that epoch and the next group-1
       release carry every source absent, the pending commit is dropped
       and the bank the group-1 release chose stays active
   * - Counters other than the link totals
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
   * - Link totals
     - A ``TOTAL_*`` read while the link gives events
     - The read includes every event that the port gave at least 16 ticks
       before the request and none that it gave after the request
   * - Link totals
     - ``CONTROL.clear_counters`` while the links give events
     - Every total of every link reads 0 from the clear on and then counts
       the events that reach the monitor after it. An event given within
       16 ticks before the clear may or may not be counted
   * - Last good delays
     - ``LAST_GOOD_ROUND_TRIP`` and ``LAST_GOOD_ONE_WAY`` read across a
       drop and the retraining after it
     - Up to 48 ticks after the link goes down they may still read the
       values from before the previous drop. From then on, through the
       retraining and until the next drop, they read the delays that the
       link had while it was last up. A ``clk_link`` reset counts as a
       drop of every link that was up
   * - Asymmetry
     - ``ASYMMETRY`` written while the link retrains
     - The new value applies to the next ``ONE_WAY`` and to every sync
       frame sent after training. ``LAST_GOOD_ONE_WAY`` and history
       entries already written keep the value they had
   * - Delay history
     - ``HISTORY_SELECT`` written while a new entry for that link is
       recorded
     - The copy is the entry that had the selected age when the write was
       carried out, and all its fields come from that one entry. The new
       entry takes age 0 after the copy
   * - ``EPOCH_LENGTH``
     - Write while results are enabled
     - Ignored. The register keeps its value
   * - ``ALIGN_PERIOD``
     - A second write of another value before the first has taken effect
     - The second write can cancel the first, as the Align windows
       section of the Timing hub specification states
   * - Triggers
     - ``TRIG_FIRE`` while the register queue (4 entries) is full
     - The trigger is missed and counted in ``SEQ_REGISTER_MISSED``. A port
       never holds more than one trigger, so no port drops one that the
       others send
   * - Triggers
     - A register trigger and a table trigger both at the head of their
       queues for the same free slot
     - The earlier fire time is sent, and on equal fire times the table
       trigger. The other waits for the next free slot and is missed if
       that slot is too late for it
   * - Schedule tables
     - Host write to the shadow bank against the sequencer's read
     - Never meet. The sequencer reads only the active bank and the host
       writes only the shadow bank. A write while a commit is pending is
       ignored and counted in ``SEQ_WRITE_REJECTS``
   * - Schedule tables
     - ``SEQ_COMMIT`` written in the cycle an entry is read
     - An epoch's bank is fixed when its position 0 is read. A commit armed
       in that very cycle counts from the next epoch, and one armed later
       never changes the bank of the entries still to be read in the epoch
   * - Schedule tables
     - ``SEQ_CONTROL.enable`` cleared while an epoch is being read
     - Reading stops from the next slot. Triggers already released are sent
   * - Sequencer counters
     - A read, or ``CONTROL.clear_counters``, while triggers are being sent
       or missed
     - The events of one slot reach the counters together, once per slot.
       A read in that cycle returns the value before them, and a clear in
       that cycle wins over all of them, as for the other counters
   * - Triggers
     - ``TRIG_FIRE`` while ``clk_link`` is in reset
     - The register write is carried out, but the trigger is dropped at the
       crossing into ``clk_link`` and reaches no port
   * - Register units
     - An access to a unit whose earlier access timed out, before the late
       answer has come
     - Answered in the next cycle as not carried out (bits 7 and 6 clear,
       data echoed) and not passed to the unit. The late answer is
       discarded when it comes, and the next access to the unit is passed
       on as usual
   * - Register units
     - A late answer that comes in the cycle of an access to the same unit
     - The access is answered as not carried out and the answer is
       discarded
   * - Host requests
     - A datagram arriving while the receive queue is full
     - Dropped without reply and counted in ``HOST_OVERFLOWS``. Queued
       datagrams are executed in arrival order, one operation at a time
   * - Host requests
     - A datagram that meets a ``clk_link`` reset
     - One that arrives during the reset waits in the receive queue and is
       executed after the reset has ended, so its reads return values from
       after the reset. One that is being executed or answered when the
       reset starts runs to its end, but its reply is lost or cut short on
       the line. An access in it to 0x00A0 to 0x00BF during the reset is
       not answered, so it times out and the upstream port's range (0x0080
       to 0x00BF) is then answered as not carried out until the next
       ``clk_sys`` reset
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
   * - Upstream offset
     - A parent sync that changes the measurement while an adoption is in
       flight
     - The adoption goes ahead with its own value at its boundary. The new
       measurement is then judged against that value
   * - Upstream offset
     - ``UP_DELTA_ADOPT`` written while an adoption is in flight
     - Carried out when the boundary has passed, with the measurement
       current then, at a boundary of its own
   * - Upstream offset
     - ``UP_DELTA_ADOPT`` written in the tick in which a sync gives a new
       measurement
     - The new measurement is adopted
   * - Upstream offset
     - ``UP_DELTA_ADOPT`` written with no measurement held
     - The last measurement is adopted if it differs from the adopted
       offset. Otherwise nothing changes and nothing is counted
   * - Upstream return delay
     - A return-delay frame arriving while an earlier change waits for its
       frame ``F``
     - The later frame replaces the earlier one, both ``F`` and ``R``
   * - Upstream return delay
     - A return-delay change and an offset adoption due in the same slot
     - Independent. ``R`` moves the stream to the parent and the offset
       moves the time sent to the crates
   * - Upstream echo
     - A ping arriving while an echo is pending
     - The newer ping is answered and the older one is not
   * - Frame history
     - Readout against capture
     - Allowed. A load returns the entry as written, or marks it invalid if
       it is not yet written or is overwritten before the load completes.
       The five words come from one entry
   * - Frame history
     - Readout against a new arm
     - A snapshot loaded before the arm keeps its contents and capture
       number. Loads after the arm read the new capture, whose unwritten
       entries are invalid
   * - Frame history
     - Arm while a capture runs
     - The running capture ends and the new one starts in the same cycle.
       Each frame belongs to exactly one of them or is discarded with the
       old one, and the new capture misses no selected frame
   * - Frame history
     - Stop command in the cycle of a stop trigger or an entry limit
     - The first condition reached ends the capture. Frames that reached
       the unit up to the stop command are still written unless an entry
       count ends the capture first
   * - Frame history, MDIO
     - A read of ``HIST_DROPS`` or ``MDIO_REJECTS``, or
       ``CONTROL.clear_counters``, in the cycle of a counted event
     - As for every counter: the read returns the value before the event,
       and a clear wins over the event
   * - MDIO
     - ``MDIO_REQUEST`` written while a frame is in progress
     - Not carried out and not queued. The frame in progress goes on,
       the rejected flag is set and ``MDIO_REJECTS`` counts the request
   * - MDIO
     - ``MDIO_STATUS`` read while a read frame is in progress
     - Busy is set and the data field still holds the previous read. The
       new data appears, all 16 bits at once, before busy clears
