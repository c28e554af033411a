=======================
Harleston-SSA interface
=======================

``harleston_ssa`` connects four PHY lanes on its south edge to four emulator FIS stream ports on
its north edge. An AHB-Lite slave on the west edge holds the settings and counters, and the scan
ports are on the east edge. Lane N of the PHY and port N of the emulator (N = 0 to 3) belong to
the same drive, and in port names N stands for that number (``phy_rx_data_0``). Every signal is
active high except the three resets, which are active low.

The block has one parameter, ``TAG_COUNT``, the number of NCQ tag contexts per port. Values from 8
to 32 are accepted. It is reported in ``CAPABILITY`` and limits the queue depth reported to the
host (*Harleston-SSA specification*, section Queue depth).


Ports
=====

PHY lanes
---------

Every PHY signal is sampled or driven by a port register on the rising edge of lclk, which is
pclk_g2 at Gen2 and pclk_g1 at Gen1. The budgets count from the PHY clock at the block's pin and
are the same at both rates: inputs 4.3 ns maximum and 1.2 ns minimum, outputs 4.3 ns maximum and
-0.4 ns minimum.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``phy_rx_data_N``
     - in
     - 16
     - received word. Byte 0 in [7:0] is the earlier byte on the wire.
   * - ``phy_rx_k_N``
     - in
     - 2
     - K flag for each byte, [0] for bits [7:0]
   * - ``phy_rx_status_N``
     - in
     - 4
     - [0] rx_locked, [1] cominit_detected, [2] comwake_detected, [3] decode_error in this word
   * - ``phy_tx_data_N``
     - out
     - 16
     - transmitted word, byte 0 in [7:0] first on the wire
   * - ``phy_tx_k_N``
     - out
     - 2
     - K flag for each byte, [0] for bits [7:0]
   * - ``phy_tx_control_N``
     - out
     - 3
     - [0] tx_elec_idle, [1] tx_cominit, [2] tx_comwake, levels taken from ``CONTROL_N``

A dword is two consecutive words, the first being bits [15:0]. A word with a K character in byte 0
starts a dword. While the lclk side is in reset, ``phy_tx_control_N`` is 001 and
``phy_tx_data_N`` and ``phy_tx_k_N`` are 0. The port registers take these values at the last lclk
edge after the reset is asserted, and lclk then stops, so the pins hold them until the reset
ends. Outside reset ``phy_tx_control_N`` follows ``CONTROL_N`` one lclk cycle after the write
reaches the lclk side.

PHY pin order
-------------

The PHY pins lie on the south edge in the PHY's lane order, lane 0 west, on Metal2 at a pitch of
1.68 um. The four clock and reset pins of the south edge sit between lanes 1 and 2, at the centre
of the edge and beside the clock mux. Position k (0 to 175) lies at x = x\ :sub:`c` +
(k - 87.5) x 1.68 um, where x\ :sub:`c` is the centre of the south edge, so every pin is within
147 um of the centre.

.. list-table:: Order by lane
   :header-rows: 1
   :widths: 30 20 50

   * - Group
     - Positions k
     - Offset from the centre (um)
   * - lane 0
     - 0 to 42
     - -147.00 to -76.44
   * - lane 1
     - 43 to 85
     - -74.76 to -4.20
   * - ``lclk_reset_n``
     - 86
     - -2.52
   * - ``pclk_g1``
     - 87
     - -0.84
   * - ``pclk_g2``
     - 88
     - 0.84
   * - ``scan_clk``
     - 89
     - 2.52
   * - lane 2
     - 90 to 132
     - 4.20 to 74.76
   * - lane 3
     - 133 to 175
     - 76.44 to 147.00

Within a lane the 43 pins run west to east in the order below, each bus from bit 0 upwards. Pin j
of lane N takes position k = 43N + j for lanes 0 and 1, and k = 43N + 4 + j for lanes 2 and 3.

.. list-table:: Order by signal, within a lane
   :header-rows: 1
   :widths: 20 40 40

   * - j
     - Pins
     - Example, lane 2 (k)
   * - 0 to 15
     - ``phy_rx_data_N[0]`` to ``[15]``
     - 90 to 105
   * - 16 to 17
     - ``phy_rx_k_N[0]`` to ``[1]``
     - 106 to 107
   * - 18 to 21
     - ``phy_rx_status_N[0]`` to ``[3]``
     - 108 to 111
   * - 22 to 37
     - ``phy_tx_data_N[0]`` to ``[15]``
     - 112 to 127
   * - 38 to 39
     - ``phy_tx_k_N[0]`` to ``[1]``
     - 128 to 129
   * - 40 to 42
     - ``phy_tx_control_N[0]`` to ``[2]``
     - 130 to 132

Emulator streams
----------------

The stream ports lie on the north edge in port order, port 0 west, with ``emu_clk`` and
``emu_reset_n`` at the centre. Every signal is timed against emu_clk with 10 ns in and 10 ns out.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fis_h2d_data_N``
     - in
     - 32
     - host FIS dword
   * - ``fis_h2d_valid_N``
     - in
     - 1
     - a beat is offered
   * - ``fis_h2d_last_N``
     - in
     - 1
     - last dword of the host FIS
   * - ``fis_h2d_ready_N``
     - out
     - 1
     - the adapter takes the beat
   * - ``fis_h2d_status_N``
     - out
     - 2
     - end status of a host frame: 00 R_OKp, 01 R_ERRp, 10 SYNC escape by the drive, 11 aborted
       by the adapter on a reset
   * - ``fis_h2d_status_valid_N``
     - out
     - 1
     - one-cycle strobe with each status, no ready
   * - ``fis_d2h_data_N``
     - out
     - 32
     - device FIS dword
   * - ``fis_d2h_valid_N``
     - out
     - 1
     - a beat is offered
   * - ``fis_d2h_last_N``
     - out
     - 1
     - last dword of the FIS
   * - ``fis_d2h_error_N``
     - out
     - 1
     - with last, 1 when the FIS did not end well (see below). 0 on other beats.
   * - ``fis_d2h_ready_N``
     - in
     - 1
     - the emulator takes the beat

A beat moves when valid and ready are both high at a rising edge of emu_clk. Valid never waits for
ready, in either direction. While valid is high and ready low, data, last and error stay stable.

A host FIS is sent as its dwords from dword 0, the last one marked with ``fis_h2d_last_N``, from
1 to 2049 dwords. The adapter adds SOF, CRC and EOF. A device FIS arrives as its dwords from dword
0 without CRC, the last one marked with ``fis_d2h_last_N``. Device FISes arrive in the order in
which the drive sent them.

A device FIS ends with ``fis_d2h_error_N`` at 1 in the cases below, and with 0 otherwise. A
non-Data FIS with a bad end is never sent. The answer that the drive receives and the counter
that the frame raises are given with each case.

.. list-table:: Ends of a device FIS
   :header-rows: 1
   :widths: 46 18 20 16

   * - End
     - Answer to the drive
     - Counter
     - ``fis_d2h_error_N``
   * - EOFp with a good CRC
     - R_OKp
     - ``RX_GOOD_N``
     - 0
   * - EOFp with a bad CRC, or a dword dropped at a full receive FIFO
     - R_ERRp
     - ``RX_CRC_ERROR_N``
     - 1
   * - EOFp after a decode error in the frame
     - R_ERRp
     - ``RX_CRC_ERROR_N``
     - 1
   * - SYNC escape by the drive, or loss of ``phy_rx_status_N[0]``
     - none
     - none
     - 1
   * - a Data FIS with a payload dword beyond its tag's transfer count (overrun)
     - as its CRC
     - as its CRC
     - 1
   * - a Data FIS cut after 2048 payload dwords
     - as its CRC
     - as its CRC
     - 1
   * - a d2h frame open at the port when the lclk side enters reset
     - 
     - 
     - 1, on one beat with data 0

Every host frame whose last dword has been taken receives exactly one status strobe, and the
strobes come in frame order. Strobes may come in consecutive cycles. The emulator has no means to
stall them and must take every one.

AHB-Lite
--------

The AHB-Lite slave lies on the west edge, timed against hclk with 4.5 ns in and 4.5 ns out.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ahb_sel``
     - in
     - 1
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - HADDR[11:0]. An address with bits [1:0] other than 00 ends with ERROR and has no effect.
   * - ``ahb_trans``
     - in
     - 2
     - HTRANS. IDLE and BUSY transfers get a zero-wait OKAY and have no effect.
   * - ``ahb_write``
     - in
     - 1
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - HSIZE. Only word transfers (010) are legal. Any other size ends with ERROR and has no effect.
   * - ``ahb_burst``
     - in
     - 3
     - HBURST, ignored. Each beat is decoded alone.
   * - ``ahb_prot``
     - in
     - 4
     - HPROT, ignored
   * - ``ahb_wdata``
     - in
     - 32
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - HREADY
   * - ``ahb_rdata``
     - out
     - 32
     - HRDATA, 0 with an ERROR response
   * - ``ahb_readyout``
     - out
     - 1
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - HRESP, 0 OKAY, 1 ERROR with the usual two-cycle response

A transfer is taken in its address phase when ``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]`` are
high. Registers in the hclk domain, and unmapped addresses, answer with no wait state. An access
to an lclk-side register crosses by a handshake, a request and acknowledge for a write and a
snapshot for a read, and ``ahb_readyout`` is held low meanwhile. Such an access completes within
16 hclk cycles at either rate, or within 24 while the rate switches. A write has been taken by the
lclk side when ``ahb_readyout`` rises.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 58

   * - Port
     - Edge
     - Frequency
     - Meaning
   * - ``pclk_g2``
     - south
     - 150 MHz
     - Gen2 word clock from the PHY PLL
   * - ``pclk_g1``
     - south
     - 75 MHz
     - Gen1 word clock from the same PLL
   * - ``emu_clk``
     - north
     - at most 50 MHz
     - emulator clock, asynchronous to the others
   * - ``hclk``
     - west
     - 100 MHz
     - AHB clock, asynchronous to the others
   * - ``scan_clk``
     - south
     - 50 MHz
     - scan shift clock

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Port
     - Edge
     - Meaning
   * - ``lclk_reset_n``
     - south
     - reset of the lclk side. Asserted asynchronously, released through a two-flop synchronizer
       on lclk.
   * - ``emu_reset_n``
     - north
     - reset of the emulator side. Asserted asynchronously, released through a two-flop
       synchronizer on emu_clk.
   * - ``hresetn``
     - west
     - AHB reset, released synchronously to hclk by the fabric and used directly. Its recovery
       and removal are timed at the port.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``test_mode``
     - in
     - 1
     - static. 1 in shift and test, which forces the PHY legs of lclk off and takes each
       domain's reset straight from its port.
   * - ``scan_en``
     - in
     - 1
     - 1 to shift, timed on scan_clk
   * - ``scan_in``
     - in
     - 16
     - one bit for each chain
   * - ``scan_out``
     - out
     - 16
     - one bit for each chain, 0 until the chains are stitched

The test ports lie on the east edge, except ``scan_clk``, which is on the south edge beside the
clock mux.


Registers
=========

Every register is a 32-bit word. Bits that are not listed read 0 and ignore writes. An unmapped
address reads 0, ignores writes and answers OKAY. A write to a read-only register is ignored and
answers OKAY. Registers marked lclk live on the lclk side. While the lclk side is in reset, every
access to one of them, read or write, ends with ERROR.

Map
---

.. list-table::
   :header-rows: 1
   :widths: 20 20 10 10 40

   * - Offset
     - Name
     - Access
     - Domain
     - Content
   * - 0x000
     - ``ID``
     - RO
     - hclk
     - 0x5353_4131
   * - 0x004
     - ``CAPABILITY``
     - RO
     - hclk
     - sizes of the block
   * - 0x008
     - ``RATE``
     - RW
     - lclk
     - rate select
   * - 0x00C
     - ``RATE_STATUS``
     - RO
     - lclk
     - live leg of the clock mux
   * - 0x010
     - ``RESET_STATUS``
     - RO
     - hclk
     - domains in reset
   * - 0x100 + 0x40 N
     - ``CONTROL_N``
     - RW
     - lclk
     - link and OOB control
   * - 0x104 + 0x40 N
     - ``STATUS_N``
     - RO
     - lclk
     - PHY and link status
   * - 0x108 + 0x40 N
     - ``QUOTA_N``
     - RW
     - lclk
     - page quota
   * - 0x10C + 0x40 N
     - ``PAGES_N``
     - RO
     - lclk
     - pages held
   * - 0x110 + 0x40 N
     - ``RX_GOOD_N``
     - RO
     - lclk
     - counter
   * - 0x114 + 0x40 N
     - ``RX_CRC_ERROR_N``
     - RO
     - lclk
     - counter
   * - 0x118 + 0x40 N
     - ``TX_GOOD_N``
     - RO
     - lclk
     - counter
   * - 0x11C + 0x40 N
     - ``TX_ERROR_N``
     - RO
     - lclk
     - counter
   * - 0x120 + 0x40 N
     - ``DROPPED_N``
     - RO
     - lclk
     - counter
   * - 0x124 + 0x40 N
     - ``BAD_TAG_N``
     - RO
     - lclk
     - counter
   * - 0x128 + 0x40 N
     - ``LOST_N``
     - RO
     - lclk
     - counter
   * - 0x12C + 0x40 N
     - ``ABANDONED_N``
     - RO
     - lclk
     - counter
   * - 0x130 + 0x40 N
     - ``HOLD_SENT_N``
     - RO
     - lclk
     - counter

All other offsets are unmapped, among them 0x014 to 0x0FF, 0x134 to 0x13C within each port's
window, and 0x200 upwards.

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 20 10 22 10 38

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - ``ID``
     - [31:0]
     - id
     - 0x5353_4131
     - constant
   * - ``CAPABILITY``
     - [5:0]
     - tag_count
     - ``TAG_COUNT``
     - tag contexts per port
   * - 
     - [10:8]
     - ports
     - 4
     - ports
   * - 
     - [21:16]
     - pages
     - 48
     - pages in the buffer (0x0030_0418 in all at ``TAG_COUNT`` 24)
   * - ``RATE``
     - [0]
     - gen2
     - 0
     - 1 selects pclk_g2 (Gen2), 0 selects pclk_g1 (Gen1)
   * - ``RATE_STATUS``
     - [0]
     - g2_live
     - 
     - the pclk_g2 leg drives lclk
   * - 
     - [1]
     - g1_live
     - 
     - the pclk_g1 leg drives lclk. Both bits are 0 in the gap of a switch, and the register
       reads 0x2 once the switch that follows a reset has completed.
   * - ``RESET_STATUS``
     - [0]
     - lclk_in_reset
     - 
     - the lclk side is in reset, as seen from hclk
   * - 
     - [1]
     - emu_in_reset
     - 
     - the emulator side is in reset, as seen from hclk
   * - ``CONTROL_N``
     - [0]
     - link_enable
     - 0
     - 1 lets the link come up. With 0 the transmitter sends ALIGNp and the link is down.
   * - 
     - [1]
     - tx_elec_idle
     - 1
     - drives ``phy_tx_control_N[0]``
   * - 
     - [2]
     - tx_cominit
     - 0
     - drives ``phy_tx_control_N[1]``
   * - 
     - [3]
     - tx_comwake
     - 0
     - drives ``phy_tx_control_N[2]``
   * - ``STATUS_N``
     - [3:0]
     - phy_rx_status
     - 
     - ``phy_rx_status_N`` as last registered
   * - 
     - [8]
     - link_up
     - 0
     - SYNCp has been received with ``link_enable`` at 1
   * - 
     - [15:12]
     - link_state
     - 
     - state of the link state machine (table below)
   * - ``QUOTA_N``
     - [5:0]
     - quota
     - 12
     - most pages the port may hold, 1 to 48. A write of 0 or above 48 ends with ERROR after two
       wait states and keeps the value. Bits [31:6] of the written word are ignored.
   * - ``PAGES_N``
     - [5:0]
     - pages
     - 0, then 1
     - pages held by the port now, the router's spare page included. It reads 0 during reset,
       and 1 at idle once the spare page has been granted a few cycles after reset.
   * - ``RX_GOOD_N``
     - [15:0]
     - count
     - 0
     - received frames with a good CRC (R_OKp sent)
   * - ``RX_CRC_ERROR_N``
     - [15:0]
     - count
     - 0
     - received frames answered with R_ERRp
   * - ``TX_GOOD_N``
     - [15:0]
     - count
     - 0
     - host frames ended with R_OKp
   * - ``TX_ERROR_N``
     - [15:0]
     - count
     - 0
     - host frames ended with R_ERRp or a SYNC escape by the drive
   * - ``DROPPED_N``
     - [15:0]
     - count
     - 0
     - non-Data frames longer than seven dwords
   * - ``BAD_TAG_N``
     - [15:0]
     - count
     - 0
     - DMA Setup FISes with a tag at or above ``TAG_COUNT``
   * - ``LOST_N``
     - [15:0]
     - count
     - 0
     - FISes flushed from the lclk half on an emulator reset
   * - ``ABANDONED_N``
     - [15:0]
     - count
     - 0
     - Data FISes abandoned under replay on an emulator reset
   * - ``HOLD_SENT_N``
     - [15:0]
     - count
     - 0
     - HOLDp runs begun by the adapter (see below)

``HOLD_SENT_N`` counts each dword slot in which the adapter sends HOLDp after having sent
anything else. That happens while it receives a frame and holds the drive, and while it sends a
host frame whose data has run dry. An ALIGN pair or a CONT run inside a HOLDp run does not start a
new run. HOLDAp sent in between does, so the run that follows it is counted again.

.. list-table:: ``STATUS_N.link_state``
   :header-rows: 1
   :widths: 10 90

   * - Value
     - State
   * - 0
     - down (``link_enable`` at 0), ALIGNp sent
   * - 1
     - waiting for SYNCp from the drive
   * - 2
     - idle
   * - 3
     - drive frame announced, R_RDYp sent
   * - 4
     - receiving, R_IPp, HOLDp or HOLDAp sent
   * - 5
     - R_OKp sent
   * - 6
     - R_ERRp sent
   * - 7
     - host frame announced, X_RDYp sent
   * - 8
     - SOFp
   * - 9
     - host frame data
   * - 10
     - EOFp
   * - 11
     - WTRMp, waiting for the drive's answer
   * - 12
     - SYNC escape by the adapter

``link_up`` is 1 in every state but 0 and 1. Loss of ``phy_rx_status_N[0]`` (rx_locked) returns
the state machine to 1. Values 13 to 15 are never seen.

The counters are 16 bits wide and wrap. They are reset by lclk_reset_n only. Every read of a
counter is a snapshot of its own, so two counters read one after the other are not taken in the
same cycle.


Concurrent requests
===================

The outcome wherever two requests meet on one address or resource is given below. "Free" means
that either order may occur and the test must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - read and write of one tag context in the same cycle
     - The read returns the context as it was before the write. A read in the next cycle returns
       the new value.
   * - writes to one tag context from several sides in the same cycle
     - Every field has one writer (the router, the chain unit or replay), so all the writes take
       effect.
   * - an append and a free on the same port
     - The port's chain unit takes them one at a time, from the context read to the context
       update. When both are requested in one cycle the append goes first. The page count
       changes only inside that unit, so an increment and a decrement never meet. A free of the
       tail empties the chain, and the next append starts a new one.
   * - pipe writes and replay reads at one bank
     - A write wins. After three writes in a row with a read waiting, or after a read has waited
       three cycles, the read takes the next slot. Among writers, and among readers, ports are
       served in rotation. When two reads have both waited three cycles, one of them can wait
       four. A read granted in or after the cycle of the write's ``wr_done`` returns the new
       data.
   * - replay reaching the writer
     - Replay reads a dword only after its write has been granted at the bank. It sends a dword
       only once a later dword of the FIS has been read or the FIS has ended, so the last dword
       always carries last and its status.
   * - page allocation for several ports in one cycle
     - One port is granted in each cycle, the ports in rotation, and each grant is a distinct
       page. A page freed in one cycle is free from the next, and its grant is seen two cycles
       after the free at the earliest.
   * - a quota written below the pages held
     - The pages held are kept. Allocation for the port resumes once they fall below the quota.
   * - an AHB access during a settings handshake
     - The next transfer waits in its address phase while ``ahb_readyout`` is low, and accesses
       complete in bus order. A read after a write to the same register returns the written
       value.
   * - an AHB access to an lclk-side register while the lclk side is in reset
     - ERROR. An access whose handshake is under way when the lclk side enters reset also ends
       with ERROR. The outcome follows ``RESET_STATUS[0]`` as seen in the address phase.
   * - hresetn during an access
     - The access is cut off. A write that the lclk side has begun commits whole. An access in the
       first hclk cycle after release is served, and it waits if the earlier handshake is still
       completing.
   * - a counter event and a read of that counter
     - The read returns either the value before or the value after the event.
   * - two writes to ``RATE``, or a write during a switch
     - The mux finishes the switch under way and then follows the last value written. lclk keeps
       its pulse rule throughout.
   * - h2d FIFO full
     - ``fis_h2d_ready_N`` is low. It may stay low for a few cycles after space is freed, because
       the pointers cross by synchronizer. No beat is lost or repeated.
   * - h2d FIFO empty inside a host frame
     - The transmitter sends HOLDp until data returns. This is not an error.
   * - d2h FIFO full
     - Replay waits. Pages fill, and the drive is held once the quota is used.
   * - d2h FIFO empty
     - ``fis_d2h_valid_N`` is low.
   * - receive FIFO at its threshold
     - HOLDp is sent to the drive. No dword is lost while the drive keeps to its run-on.
   * - receive FIFO full
     - The arriving dword is dropped, the FIS ends with ``fis_d2h_error_N`` at 1, and R_ERRp is
       returned.
   * - a drive FIS that sets the current tag and a host command in the same cycle
     - The drive FIS takes effect.
   * - a DMA Setup with a tag at or above ``TAG_COUNT``
     - ``BAD_TAG_N`` counts it, and the next Data FIS goes to the tag that was current before.
   * - a payload dword beyond its tag's transfer count
     - The dword is stored and sent, and the FIS ends with ``fis_d2h_error_N`` at 1.
   * - X_RDYp from both sides
     - The adapter backs off, receives the drive's frame, and sends its own afterwards.
   * - a status strobe with no ready
     - The strobe is never held back or repeated. Every strobe must be taken when it comes.


Ports across resets
===================

No port accepts a transfer while the logic behind it is in reset. The rules below give what is
seen at the ports during each reset and in the first cycles after it.

Emulator reset
--------------

While emu_reset_n is low, and until the second rising edge of emu_clk after its release,
``fis_h2d_ready_N``, ``fis_h2d_status_valid_N`` and ``fis_d2h_valid_N`` are low. A beat offered in
the first cycle after that is taken as soon as ready is high. The first d2h beat after the reset is
dword 0 of a FIS, the next one in arrival order after those that were abandoned or lost. The first
status strobe after the reset belongs to the first host frame accepted after it.

lclk reset
----------

While the lclk side is in reset, ``fis_h2d_ready_N`` is low and the emulator halves of the FIFOs
are held empty. A d2h beat already offered stays offered until it is taken. If the d2h frame at the
port is open (a beat of it has been taken but not its last), one more beat follows with data 0,
last 1 and error 1. Each accepted host frame whose status has not yet been given at the port is
reported with status 11, in frame order. A host frame cut off part way is discarded
up to its last dword once ready returns, and is then reported with status 11. Accesses to
lclk-side registers end with ERROR until ``RESET_STATUS[0]`` is 0 again, and the first access after
that is served.

AHB reset
---------

While hresetn is low, ``ahb_readyout`` is high and ``ahb_resp`` is OKAY. The lclk-side settings
keep their values. A transfer in the first hclk cycle after hresetn rises is served.
