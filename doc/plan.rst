===========================
Harleston-SSA specification
===========================

Harleston-SSA is a four-port SATA speed adapter for an emulator storage bridge. It is the host
link layer towards four real drives at Gen2 (3 Gb/s, 150 MHz word clock) or Gen1 (1.5 Gb/s,
75 MHz). Each drive's Data FISes are taken at line rate into a shared page buffer of 24 KB and
replayed, with every other FIS the drive sends, in arrival order to an emulated host that runs
on its own slow clock. Host FISes from the emulator pass the other way to the drives. The block
is implemented flat as one level, ``harleston_ssa``, in IHP SG13G2, with the size parameter
``TAG_COUNT`` (tag contexts per port, 8 to 32).

The ports and registers are specified in *Harleston-SSA interface*.


Data flow
=========

Each port (0 to 3) has the following path from its PHY lane to the emulator.

1. PHY port registers take the 16-bit word, the two K flags and the status on a short clock
   branch of their own.
2. The link pipe assembles dwords, decodes primitives (ALIGN dropped, CONT honoured),
   descrambles, checks the CRC, runs the host link state machine with HOLD and HOLDA in both
   directions, and buffers received dwords in a 32-dword receive FIFO.
3. The FIS router decodes the type of each received frame. Non-Data FISes are held whole and
   queued inline in the port's order queue. Data FIS payload is written to pages of the tag
   named by the last DMA Setup, and an order-queue entry is opened for it at its first dword.
4. The page buffer holds 48 pages of 512 bytes in twelve single-port SRAMs, with a page-link
   table, a free list and one arbiter per bank.
5. The replay engine takes the order queue in order. An inline FIS is sent as it stands. A Data
   FIS is sent as its header dword followed by its payload, read from the tag's pages as soon as
   each word is stored (cut-through), and each page is freed once it has been replayed.
6. Asynchronous FIFOs of 16 x 34 bits, one each way per port, cross between lclk and emu_clk.

Host FISes from the emulator's h2d stream pass through their FIFO to the transmit side of the
link pipe, which adds SOF, CRC, EOF and the primitives, scrambles and splits dwords into words.
The end status of every host frame returns to the emulator on ``fis_h2d_status_N``.

Frames handled
--------------

A received frame is classified by the type byte of its first dword. The handling is the same at
both rates.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 50

   * - FIS
     - Type
     - Dwords
     - Handling
   * - Register, device to host
     - 34h
     - 5
     - inline
   * - Set Device Bits
     - A1h
     - 2
     - inline
   * - DMA Activate
     - 39h
     - 1
     - inline
   * - DMA Setup
     - 41h
     - 7
     - inline, and sets the current tag (below)
   * - PIO Setup
     - 5Fh
     - 5
     - inline, and sets the current tag to 0
   * - BIST Activate
     - 58h
     - 3
     - inline
   * - any other type
     - 
     - 1 to 7
     - inline
   * - any other type
     - 
     - 8 or more
     - dropped and counted in ``DROPPED_N``, R_OKp still returned when its CRC is good
   * - Data
     - 46h
     - 1 + payload
     - header kept with the order-queue entry, payload paged (up to 2048 dwords, 8 KB)

A DMA Setup of another length than 7 dwords, or a PIO Setup of another length than 5, loads no
transfer count, and the tag that it sets as current is made idle. A DMA Setup of one dword has no
tag and leaves the current tag unchanged.

An inline FIS is queued only once its CRC has been checked good. A non-Data FIS with a bad CRC
is answered with R_ERRp, counted in ``RX_CRC_ERROR_N`` and not forwarded, and the drive may
then repeat it. A Data FIS leaves by cut-through before its CRC is known, so its end status travels
with its last dword (see `End status and the CRC dword`_).

The current tag is a per-port register. A DMA Setup with a good CRC loads it from bits [4:0] of
dword 1 (DMA Buffer Identifier Low) when that tag is below ``TAG_COUNT``. A DMA Setup with a larger
tag and a good CRC is counted in ``BAD_TAG_N`` and never indexes the tag file. It leaves the
current tag unchanged, so the next Data FIS goes to the tag that was current before it. A PIO Setup
sets the current tag to 0, and so does a non-queued command seen on the host side. A host Register
FIS (27h with the C bit, dword 0 bit 15) is taken as queued when its command (dword 0 bits [23:16])
is 60h or 61h. Every other command, 63h to 65h included, is non-queued. A host command takes effect
when the link transmitter fetches its first dword, as it announces the frame with X_RDYp. When a
drive FIS that sets the current tag and a host command take effect in the same cycle, the drive FIS
wins.

A Data FIS longer than 2048 payload dwords (8 KB) is cut after its 2048th dword. The rest of the
frame is discarded, and the FIS ends with the error flag.

Order queue
-----------

Each port's order queue keeps the received FISes in arrival order for replay. It has a dword
store and an entry queue.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Part
     - Size
     - Content
   * - dword store
     - 8 x 32 bits
     - the dwords of inline FISes, and the header dword of each Data FIS
   * - entry queue
     - 4 x 16 bits
     - a kind of 2 bits, a value of 13 bits and a flush mark for each entry

.. list-table:: Entry kinds
   :header-rows: 1
   :widths: 22 78

   * - Kind
     - Value
   * - inline
     - length in dwords, 1 to 7, with the dwords in the store
   * - Data open
     - tag and IDENTIFY mark, with the header dword in the store
   * - Data end
     - error flag and payload length, 0 to 2048 dwords

An inline FIS is written into the store as it arrives, ahead of its CRC result. It is hidden from
replay until a good end commits it, and a bad end discards it. The router asks for HOLDp while the
store or the entry queue has no room.

Tag contexts
------------

Each port has a tag file of ``TAG_COUNT`` contexts of 84 bits. The requirements name 96 bits.
The design holds the 84 bits that its fields need, because padding to 96 would add flip-flops
without a function. ``TAG_COUNT`` scales the file as built.

.. list-table:: Context fields
   :header-rows: 1
   :widths: 18 8 16 58

   * - Field
     - Bits
     - Writer
     - Meaning
   * - state
     - 2
     - router
     - 0 idle (no count known, nothing checked), 1 active, 2 complete (count reached zero).
       The value 3 is never written.
   * - remaining
     - 24
     - router
     - DMA transfer count left, in dwords
   * - received
     - 13
     - router
     - dwords whose writes the bank has granted, wrapping
   * - write offset
     - 7
     - router
     - next dword of the tail page. 0 in a chain that is not empty means that the tail page is
       full.
   * - head
     - 6
     - chain unit
     - first page of the chain
   * - tail
     - 6
     - chain unit
     - last page of the chain
   * - page count
     - 6
     - chain unit
     - pages in the chain, 0 when the chain is empty
   * - replay offset
     - 7
     - replay
     - next dword to be read in the head page
   * - replayed
     - 13
     - replay
     - dwords replayed, wrapping

The received and replayed counts wrap at 8192. Their difference never exceeds the buffer,
48 x 128 = 6,144 dwords, so 13 bits compare correctly.

The file is built from flip-flops. It has three read ports, each registered at both ends (read
tag register, 32:1 mux, output register), so a read returns in the next cycle. Each port carries
only the fields that its user needs.

.. list-table:: Read ports
   :header-rows: 1
   :widths: 14 16 56 14

   * - Port
     - User
     - Fields
     - Bits
   * - link
     - router
     - state, remaining, received, write offset, tail, chain not empty
     - 53
   * - chain
     - chain unit
     - head, tail, page count, write offset, replay offset
     - 32
   * - replay
     - replay
     - head, replay offset, received, replayed
     - 39

Every field has one writer, so writes from the three sides to one tag in the same cycle all take
effect. A read returns the context as it was before a write in the same cycle. Each side keeps
working copies of its own fields and writes them back one cycle after each change. The router
reads a context two cycles after a Data FIS opens, and replay waits two cycles before it takes a
page, so that each reads a context holding every earlier write to the tag.

The page count is the one field that both an append and a free change. It is written only by the
chain unit, which takes appends and frees one at a time, so an increment and a decrement never
meet. This is how the rule that one owner keeps the page count is met.

Transfer counts
~~~~~~~~~~~~~~~

A DMA Setup loads the remaining count of its tag from dword 5 (DMA Transfer Count, in bytes). A
PIO Setup loads tag 0 from dword 4 bits [15:0]. The byte count is rounded up to dwords. A count
of 0 makes the tag complete at once, and a count of 2\ :sup:`26` bytes or more leaves it idle. A
non-queued host command makes tag 0 idle once no FIS is open, and a PIO or DMA Setup for tag 0
that is loaded meanwhile takes precedence.

Each payload dword received for an active tag lowers its count by one, and the tag is complete
when the count reaches zero. An idle tag is not checked. A payload dword that arrives while its
tag is complete is an overrun. It is stored and replayed like any other, and the last dword of
its FIS carries ``fis_d2h_error_N`` at 1.

Page buffer
-----------

A page is 512 bytes, which is 128 dwords or 64 words of 64 bits. Page p (0 to 47) lies in bank
p/4 at SRAM address {p mod 4, word[5:0]}. Payload dword 2k of a page is bits [31:0] of word k and
dword 2k+1 is bits [63:32]. Dwords are packed in pairs, and a single dword is written with its
dword mask.

A tag's Data FISes are packed into its chain. A new Data FIS continues in the tag's tail page at
the write offset when the chain is not empty and that page is not full. Otherwise it appends a new
page, which starts a new chain when the chain is empty. A FIS that starts at an odd offset writes
its first dword alone.

The page-link table (48 entries of 6 bits, flip-flops reset to 0) chains each tag's pages from
head to tail. It is read without a register, and an entry written in one cycle is seen from the
next.

The free list decides an allocation from registered state and grants it in the next cycle. It
makes one grant per cycle, to the ports in rotation. The page granted is the lowest free page of
the lowest bank that has a free page and is not another port's current bank. A port's current
bank counts only while that port holds pages. Where no such bank has a free page, the lowest free
page of the lowest bank is granted. A freed page is free from the next cycle, so its next grant is
seen two cycles after the free at the earliest. All 48 pages are free after reset.

Each port may hold at most its quota of pages (``QUOTA_N``, 1 to 48, default 12). Allocation for
a port is refused while its pages held are at or above its quota, so a quota written below the
pages held takes effect as pages are freed. The quotas may add up to more than 48. The free list
can then run empty, which holds the drives in the same way.

Spare page
~~~~~~~~~~

The router holds one spare page whenever its quota allows, at idle as well. A port with no data
stored therefore holds one page, and ``PAGES_N`` reads 1 at idle and a few cycles after reset.
Up to four of the 48 pages are spares. At a page boundary the router takes the spare at once and
waits only for the append. Allocating at the boundary and then appending would stall the stream
for about 18 lclk cycles, a backlog of 9 dwords, which is above the receive FIFO threshold of 5.
With the spare the backlog is 2 dwords.

Chain unit
~~~~~~~~~~

Each port has one chain unit. It carries out every append (from the router) and every free (from
replay) of the port's tags one at a time, from the context read to the context update, so neither
acts on a head or tail that the other is about to change. When both are requested in one cycle
the append goes first, because the router is stalled while it waits for it.

.. list-table:: Chain unit operations (cycle 0 is the cycle in which the request is taken)
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Append
     - Free
   * - 1
     - context read
     - context read
   * - 2
     - link[tail] written when the chain is not empty
     - link[head] read
   * - 3
     - tail set, head set when the chain was empty, count raised
     - link read settles
   * - 4
     - done, next request taken
     - head moved or chain emptied, count lowered
   * - 5
     - 
     - page returned to the free list, next request taken

The rules are these:

* An append to an empty chain sets head and tail to the new page. The old tail's link entry is
  never written.
* An append to a chain that is not empty writes link[tail] one cycle before tail and count move,
  so replay never follows a link that has not been written.
* A page that replay has read to its end is always freed. It is the head. The head moves to
  link[head], or, when the page is also the tail, the same update empties the chain.
* At the end of each Data FIS replay asks for a conditional free of the tail page. It is taken
  only when the chain is one page, that page is partly written, replay has read it up to the
  write offset, and no Data FIS of the tag was open during the operation. A taken tail free empties
  the chain. Otherwise the page stays as the tail for the tag's next Data FIS.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank has its own arbiter for the pipe writes of the four ports and the replay reads of the
four ports. A read is granted when no write waits, when the last three slots went to writes, or
when a read has waited three cycles. Otherwise a write is granted. A read's wait counts the cycles
in which it is requested and not granted, and clears when the request drops. The run of writes
ends in any cycle without a write grant. Reads that have waited three cycles go first among the
reads, and among writers, and among readers, the ports are served in rotation. When two reads at
one bank have both waited three cycles, one of them can wait four.

Each port has a two-entry write buffer to cover deferred writes. ``wr_ready`` depends only on the
buffer's state. A write accepted in cycle a is granted in cycle a + 1 at the earliest. A write
granted in cycle g is reported by ``wr_done`` in cycle g + 1 and reaches the SRAM at the edge
that ends that cycle. The writes of each port complete in order, and a read granted in or after
the ``wr_done`` cycle returns the new data. A read granted in cycle r returns its data in cycle
r + 4 (bank input register, SRAM, capture register, a 12:1 AND-OR stage into the port's
register), and the read data is 0 in the other cycles.

At line rate each port writes one 64-bit word every four lclk cycles (0.25 accesses a cycle),
and each replay stream reads one word every two emu_clk cycles (0.167 accesses per lclk cycle at
Gen2). One writer and four readers on one bank load it to 0.25 + 4 x 0.167 = 0.92 accesses a
cycle. Four writers on one bank load it to 1.0, which happens only near full, when allocation
falls back to shared banks. The writer cap then keeps replay draining.

Replay
------

Replay takes the order-queue entries of its port strictly in order and sends each FIS as a
sequence of beats on the d2h stream. The first beat is dword 0 of the FIS. The last beat carries
``fis_d2h_last_N`` and ``fis_d2h_error_N``. No CRC dword is ever sent.

A Data FIS is sent as its header dword followed by its payload, which is read from the tag's head
page at the replay offset (cut-through). Replay reads only dwords counted in the tag's received
count, which rises with ``wr_done``, when the bank grants the write, and not when the word enters
the write buffer. Replay reads up to two words ahead, and a word that leaves the buffer frees its
slot for a read asked for in the same cycle. A page is freed once its last read has been
granted, because the bank then serves that read ahead of any later write to the page. After each
free the head is looked up again, which takes two cycles.

A dword is sent only once a later dword of the same FIS has been read, or once the FIS's end
entry is in the order queue. The last payload dword therefore always carries last and the end
status, even when replay has caught up with the writer. With a ready stream replay sends about
0.56 dwords per lclk cycle, and a stream at 50 MHz takes 0.33 at Gen2.

Store-and-forward would deadlock. Four 8 KB FISes would need 64 pages, and the buffer holds 48.

End status and the CRC dword
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The CRC dword can be recognized only when EOFp arrives, and an ALIGN pair may come between the
CRC and EOFp. The link therefore withholds the two most recent dwords of a frame until the next
data dword or EOFp arrives. At EOFp the newer withheld dword is the CRC, which is dropped, and the
older one is written into the receive FIFO as the last payload dword with its end status. The CRC
dword never leaves the link, so every dword that reaches the page buffer is payload.

.. list-table:: Receive end status (``rx_end_status``, with the last dword)
   :header-rows: 1
   :widths: 12 58 30

   * - Code
     - Frame end
     - Answer to the drive
   * - 00
     - EOFp, CRC good
     - R_OKp
   * - 01
     - EOFp, CRC bad, WTRMp in place of EOFp, or a dword lost to a full receive FIFO
     - R_ERRp
   * - 10
     - SYNC escape by the drive, loss of ``rx_locked``, ``link_enable`` at 0, or a decode error in
       the frame
     - R_ERRp after a decode error, none otherwise

A frame ended by a SYNC escape, a loss of ``rx_locked`` or ``link_enable`` at 0 is passed on up to
its older withheld dword, which carries last, and the newer one is dropped. With one dword
withheld, that dword is passed on. With none, the router never sees the frame. On a loss of
``rx_locked`` the last dword received before it may be lost as well. Every frame that the router
has opened therefore ends at the emulator with exactly one last beat. ``fis_d2h_error_N`` is 1 on
it when the end status is not 00, when the transfer count overran, or when the FIS was cut at 2048
dwords.

Queue depth
-----------

When IDENTIFY DEVICE (a Register FIS 27h with the C bit and command ECh) from the host side takes
effect, the port marks the next Data FIS that the drive sends after it (the PIO Data-In FIS) for
rewriting. A FIS already queued is never marked. Replay then changes word 75 (bits [31:16] of
payload dword 37) so that bits [4:0] become min(drive's value, ``TAG_COUNT`` - 1), with the other
bits kept. When word 255 (payload dword 127, bits [31:16]) holds the signature A5h in its low byte,
replay adds what it took from word 75 to its high byte, the checksum, so a correct checksum stays
correct and a wrong one stays wrong. The checksum comes later in the same FIS, so the rewrite needs
no buffering. A rewritten FIS with a bad CRC still ends with the error flag. The mark is cleared
once the FIS has been replayed, and by a reset of the lclk side. The capability register reports
``TAG_COUNT`` as well.

Host frames
-----------

A host frame is sent when the link is up and a whole FIS, or the start of one, is in the h2d
FIFO. If the FIFO runs dry inside a frame, the transmitter sends HOLDp until data returns. On an
X_RDYp collision the adapter, being the host, backs off and receives the drive's frame first.
When the transmitter leaves a CONT run to send data, it sends the repeated primitive once more
first, because the drive ignores data that follows CONT junk directly.

The end status of every host frame goes back to the emulator, one strobe per frame in frame order:
R_OKp, R_ERRp, a SYNC escape by the drive, or aborted by the adapter (reset, ``link_enable`` at 0
or loss of ``rx_locked``). The adapter never resends a frame, because retry is the host transport
layer's decision. After R_ERRp or a SYNC escape the rest of the frame is pulled from the FIFO and
discarded up to its last dword. A frame's status is given only once its last dword has been pulled.
A host frame that has been announced with X_RDYp and has no status yet when the link goes down ends
with status 11, and its rest is discarded. A frame not yet announced waits until the link is up.
While ``tx_abort`` is high (the emulator side in reset) the frame being sent ends with a SYNC
escape, its rest is discarded up to its last dword or until ``tx_abort`` falls, and no new frame
starts.

The transmitter inserts an ALIGN pair after 240 dwords when no new primitive is waiting, and
after 254 dwords in any case, so ALIGN pairs are at most 256 dwords apart. DMAT and the power
management requests from a drive are ignored (no PMNAKp is sent), and an SOFp inside a frame is
ignored.


Link timing rules
=================

The link follows SATA's primitives, scrambler and CRC. A dword is two PHY words, the first word
being bits [15:0], and dword alignment is taken from the K character in byte 0. The transmitter
sends an ALIGN pair at least every 256 dwords and uses CONT for repeated primitives. With
``link_enable`` at 0 it sends ALIGNp and the link is down. With ``link_enable`` at 1 it sends SYNCp
when idle, and the link is up once SYNCp or X_RDYp is received from the drive, counted as in
`Primitives out of turn`_.

The rules below are those that verification checks. One dword takes two lclk cycles at either
rate, so every bound is given in lclk cycles. "Uncontended" means that no ALIGN insertion is
under way at the transmitter.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Rule
     - From and to
     - Bound
   * - HOLD response
     - first word of HOLDp at ``phy_rx_data_N`` to first word of HOLDAp at ``phy_tx_data_N``,
       uncontended
     - 10 lclk cycles
   * - R_RDYp response
     - first word of X_RDYp at ``phy_rx_data_N`` to first word of R_RDYp at ``phy_tx_data_N``,
       uncontended, router accepting
     - 10 lclk cycles
   * - Drive run-on allowed
     - first HOLDp dword at ``phy_tx_data_N`` to the last data dword at ``phy_rx_data_N``
     - 20 dwords
   * - ALIGN insertion
     - between ALIGN pairs sent by the adapter
     - at most 256 dwords

The HOLD bound applies in both directions of transfer. HOLDp from a drive that is receiving a
host frame is answered with HOLDAp and the data stops. HOLDp from a drive that is sending is
answered with HOLDAp as well, unless the adapter is itself holding the drive, in which case it
keeps sending HOLDp. The bound is therefore checked with the adapter not holding.

Primitives out of turn
----------------------

The receiver drops ALIGNp and keeps the last primitive across an ALIGN pair, so an ALIGN pair
never ends a drive's HOLDp run. The states accept primitives that a drive may still send after
the state has moved on. R_RDYp during WTRMp of a short host frame, and R_OKp or R_ERRp shortly
after the link has returned to idle, are ignored. After the adapter has answered a drive frame
with R_OKp or R_ERRp, X_RDYp returns the link to idle as SYNCp does. After the adapter's own SYNC
escape of a host frame, SYNCp or the drive's X_RDYp returns the link to idle.

The receiver still shows what the drive sent before it could see a new primitive of the adapter,
and a drive behind PHY and cable latency keeps showing it for up to the 20-dword round trip that
the run-on rule allows. R_RDYp after X_RDYp, and SYNCp or X_RDYp after the escape or a loss of
lock, therefore count only from the 24th dword received after the adapter's primitive
began. That is four dwords of the adapter's own pipeline (the primitive reaches
``phy_tx_data_N`` two lclk cycles after it begins, and an answer reaches the state machine five
cycles after ``phy_rx_data_N``) and 20 of round trip. The count restarts whenever the state
changes and for as long as the receiver is not locked, so a primitive received before the loss
of lock or in an earlier state never answers the new one. A primitive continued by CONTp counts
as received for as long as the junk lasts.

HOLD response path
------------------

The drive's HOLDp and X_RDYp pass one path from the RX pin to the TX pin. Cycle 0 is the cycle in
which the first word of the primitive is at ``phy_rx_data_N``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Stage
   * - 1
     - RX port register
   * - 2
     - first core register
   * - 3
     - second word, dword assembly
   * - 4
     - primitive decode, descrambler
   * - 5
     - ALIGN drop, CONT filter
   * - 6 (7)
     - state machine and primitive select, one cycle later when the transmitter is in the middle
       of a dword
   * - 7 (8)
     - word split, the last core register
   * - 8 (9)
     - TX port register, first word of HOLDAp or R_RDYp at ``phy_tx_data_N``

L\ :sub:`hold` and L\ :sub:`rrdy` are therefore 8 or 9 lclk cycles, one less than the bound of
10. R_RDYp follows X_RDYp on this path when ``rx_hold`` is low and the receive FIFO is below its
threshold.

Receive FIFO threshold
----------------------

The receive FIFO has 32 entries of 36 bits (end status 2 bits, last, first, dword) and a registered
output. The two withheld dwords and the output register lie outside the 32 entries, and the fill
compared with the threshold is the number of entries in use after the write of the cycle.

The receive side sends HOLDp while the fill is at or above the threshold T, or while the router
asks for it with ``rx_hold``, which the link registers once. The router asks when its order queue
has no room, when a page write waits for the write buffer, or when it needs a page while the
quota is used or an allocation has waited eight cycles. HOLDp ends when the fill is below T and
``rx_hold`` is low. T is the largest value at which no dword is lost with the router taking
nothing.

Let cycle a be the first cycle with the fill at T. Every dword that enters the withheld pair
pushes the older withheld dword into the FIFO, and EOFp writes the older withheld dword without a
new one, so the writes after cycle a are the dwords still to enter the pair plus one.

.. list-table:: Writes after the fill reaches T
   :header-rows: 1
   :widths: 56 14 30

   * - Source
     - Dwords
     - First word at the RX pin
   * - in the receive pipeline, not yet in the withheld pair, floor(L\ :sub:`rx` / 2)
     - 2
     - cycles a - 4 and a - 2
   * - arriving while HOLDp is prepared, ceil(L\ :sub:`tx` / 2)
     - 2
     - cycles a and a + 2
   * - arriving while an ALIGN pair under way is finished
     - 2
     - cycles a + 4 and a + 6
   * - drive run-on after the first HOLDp dword at the TX pin
     - 20
     - from cycle a + 8
   * - write of the older withheld dword at EOFp
     - 1
     - 
   * - total
     - 27
     - 

T = 32 - 27 = 5, and in general T = 31 - 20 - 2 - floor(L\ :sub:`rx` / 2) -
ceil(L\ :sub:`tx` / 2). The derivation leaves no spare entry. The link model overflows with T one
higher (*Protocol models*). From an empty FIFO the router can stall for about 2 x T = 10 lclk
cycles at line rate before HOLDp is sent. The page writes, the write buffer and the bank arbiter
must stay within this for the workload to run without a stall.

.. list-table:: Link pipeline figures
   :header-rows: 1
   :widths: 14 62 24

   * - Symbol
     - Path
     - lclk cycles
   * - L\ :sub:`rx`
     - first word of a dword at ``phy_rx_data_N`` to its entry into the withheld pair
     - 5
   * - L\ :sub:`tx`
     - the FIFO write that reaches T to the first word of HOLDp at ``phy_tx_data_N``, including
       the wait for a dword boundary, uncontended
     - 4 (3 at the other dword phase)
   * - L\ :sub:`hold`
     - HOLD response, as in the rules above (bound 10)
     - 9 (8 at the other dword phase)
   * - L\ :sub:`rrdy`
     - R_RDYp response, as in the rules above (bound 10)
     - 9 (8 at the other dword phase)
   * - T
     - 31 - 20 - 2 - floor(L\ :sub:`rx` / 2) - ceil(L\ :sub:`tx` / 2)
     - 5

If a drive runs on beyond the allowed 20 dwords and a payload dword arrives with only the last
entry free, that dword is dropped, the frame ends with end status 01 (a bad CRC at the emulator),
and R_ERRp is returned. The last entry is kept for the write that ends the frame.

Gen2 burst bound
----------------

At Gen2 a drive delivers one dword every two lclk cycles, 4 B x 75 MHz = 300 MB/s, and a replay
stream drains at most one dword per emu_clk cycle, 4 B x 50 MHz = 200 MB/s. A busy port therefore
fills its pages at 100 MB/s net, and the drive must be held once its quota is used.

A page is freed only when it has been fully replayed, so the head page under cut-through replay
stays held while it is partly drained. Up to one page of the quota can thus hold no unreplayed
data, and a port with quota Q is certain to store (Q - 1) x 512 B before it needs a page beyond
its quota. With Q = 12:

* stored before HOLD: 11 x 512 B = 5,632 B,
* time to fill at 100 MB/s: 5,632 B / 100 MB/s = 56.3 us,
* received meanwhile at 300 MB/s: 300 MB/s x 56.3 us = 16,896 B = 16.5 KB.

Line rate therefore holds on all four ports at once for a burst of 16.5 KB per port, and the
general bound is 3 x (Q - 1) x 512 B. The default quotas use all 48 pages, so the bound per port
does not depend on how many ports are busy. The router's spare page counts in the quota. It
joins the chain at the next page boundary, and no new spare is requested once the quota is
reached, so it does not lower the bound. Page packing leaves the bound as derived for Data FISes
whose size is a multiple of 512 bytes, since each of them then fills whole pages. The receive
FIFO and the write buffer add a little and are not counted. The bound counts payload only. Framing on the drive side (SOF, CRC, EOF,
ALIGN pairs and handshakes) lowers the inflow, and Data FIS headers and inline FISes take beats
from the drain. For 8 KB Data FISes each effect is below 2%, and the first is the larger. With an
emulator clock f\ :sub:`emu` below 50 MHz the net fill rate becomes 300 MB/s - 4 B x f\ :sub:`emu`
and the bound scales accordingly.

At Gen1 a drive delivers 150 MB/s against a drain of 200 MB/s, so line rate is sustained without
limit.


Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 22 38

   * - Clock
     - Period (ns)
     - Setup uncertainty (ns)
     - Source
     - Reaches
   * - pclk_g2
     - 6.666
     - 0.200
     - PHY PLL
     - the glitch-free mux and its own select synchronizers
   * - pclk_g1
     - 13.332
     - 0.400
     - same PLL
     - the glitch-free mux and its own select synchronizers
   * - lclk
     - that of the live PHY clock
     - as its source
     - glitch-free mux inside the block, two roots
     - port registers (port root), everything else on the lclk side (core root)
   * - emu_clk
     - 20 (at most 50 MHz)
     - 0.600
     - emulator cable, asynchronous
     - emulator halves of the FIFOs, north port registers
   * - hclk
     - 10
     - 0.300
     - fabric, asynchronous
     - AHB slave and its side of the register handshakes
   * - scan_clk
     - 20
     - 0.600
     - test controller
     - every scan flop in shift mode

The setup uncertainty is 3% of each period and the hold uncertainty is 50 ps. Both PHY clocks are
assumed to have a 50% duty cycle.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mode
     - Clocks defined
     - Conditions
   * - ``gen2`` (main)
     - pclk_g2, pclk_g1, emu_clk, hclk
     - lclk is pclk_g2. pclk_g1 is stopped at its gates in both lclk roots by a clock-sense
       constraint. test_mode and scan_en are 0.
   * - ``gen1``
     - pclk_g2, pclk_g1, emu_clk, hclk
     - lclk is pclk_g1. pclk_g2 is stopped at its gates in both lclk roots by a clock-sense
       constraint. test_mode and scan_en are 0.
   * - ``shift``
     - scan_clk
     - test_mode and scan_en are 1. Every flop shifts on scan_clk.

lclk is not a clock of its own in the constraints. It is the live PHY clock propagated through
the mux. Both PHY clocks exist in both functional modes, because the select synchronizers run on
each of them. The leg enables are not held by case analysis. They stay live, so their paths to
the gates are timed, and clock-gating checks apply to the live leg's gates at both roots. The
PHY budgets, the emulator and AHB budgets apply in ``gen2`` and ``gen1``.

Glitch-free mux and rate switch
-------------------------------

The mux makes two roots, ``lclk_port`` for the PHY port registers only and ``lclk_core`` for
everything else on the lclk side, the twelve SRAMs included. Each root is its own final gate, an
OR of three legs: pclk_g2 gated by its enable, pclk_g1 gated by its enable, and scan_clk gated by
test_mode. The functional legs are forced off by test_mode at both roots, so shift data in the
select synchronizers can never switch a PHY clock into lclk.

The rate register (``RATE``, on the lclk side, written from AHB) drives the select. ``RATE``
reads back the value written, and that value reaches the select only once ``RATE_STATUS`` shows
that the previous switch has finished, so one switch is made at a time. The select and the other
leg's enable pass through two-flop synchronizers in each PHY clock domain, and a third flop in
each domain holds the leg's enable, which is set from its domain's reset, the select and the
other leg's enable. The enables are cleared synchronously, so asserting lclk_reset_n never cuts a
pulse short. Each leg's gate is the kit's latch-based clock gate, and each root is the kit's
three-input OR. A switch
closes the old leg while its clock is low and opens the new leg only after the old enable has
fallen, again while the new clock is low. The last pulse of the old clock and the first of the new
are therefore whole, and lclk has no high or low phase shorter than half the Gen2 period,
6.666 / 2 = 3.333 ns. The sinks' own minimum pulse widths (0.4 ns at the SRAM clock) are far
below this.

``RATE_STATUS`` shows which leg is live, as the two enables synchronized into lclk. Both bits are 0 during the gap of a switch. Software
switches the rate only with every link idle, after OOB and before speed negotiation completes
(see *Harleston-SSA integration notes*, section Rate switch). lclk keeps the pulse rule for any
sequence of writes to ``RATE``.

Clock tree
----------

The mux sits at the centre of the south edge beside the PHY clock pins and the scan_clk pin.
Insertion is measured from the clock's port, for lclk from pclk_g2 in ``gen2`` and from pclk_g1
in ``gen1``. Each root has a tree of its own: the lclk port and core ORs, the emu_clk and hclk
test muxes, and the clock muxes of the select synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Group
     - Sinks
     - Insertion limit (ns)
     - Skew limit (ns)
   * - lclk port
     - PHY port registers of all four lanes (172)
     - 1.1
     - 0.5
   * - lclk core
     - all other lclk flops and the twelve SRAM clock pins
     - 3.0
     - 0.8
   * - emu_clk
     - emulator-side flops
     - 2.7
     - 0.6
   * - hclk
     - AHB-side flops
     - 2.7
     - 0.6
   * - scan_clk
     - every scan flop, through the scan leg of each root
     - 2.7
     - 0.6 over all scan flops

The lclk core tree starts with a trunk that is placed before the tree is built. The core root's
OR is too weak for the long wire up to the registers, so it drives one buffer placed beside it,
and that buffer drives about 720 um of wire to a buffer at the centroid of the core registers.
The centroid buffer feeds two taps. The registers are split into two halves of equal count
across the wider side of their spread, which gives a west and an east half, and each tap is
placed at the centroid of its half. Trunk buffers are sg13g2_buf_16. A trunk point that falls on
an SRAM or within 10 um of one is moved to the nearer long edge of that margin, because
legalization would otherwise throw the buffer far away.

Below each tap the tree builder clusters the registers of its half at a fanout of 8 or less, with
a skew bound of 0. Each half is balanced on its own, and the two halves can end about 0.17 ns
apart. After the build the earlier tap therefore gets buffers ahead of it until its mean arrival
lies within 0.08 ns of the later tap. A leaf whose sinks lie more than 150 um from its driver
gets the 16 size of its inverter or buffer, because a long leaf that the router takes round a
crowded region can otherwise break the 150 ps clock-pin slew at the typical corner. The reset
nets with more than 200 reset pins get balanced trees from the same builder, and those trees are
kept from every repair after the build, which does not time the reset in ``gen2``.

The twelve SRAM clock pins hang on a branch of their own, which leaves the centroid buffer one
level above the taps. Delay cells at the root of the branch set the pins' mean arrival 0.4 ns
before the mean of the core registers. This is the early SRAM clock of `SRAM read path`_. The
early pins count in the core skew, so the spread of the core registers and the 0.4 ns together
must fit within 0.8 ns. The trunk, the taps and the SRAM delay cells are kept from timing repair,
which would otherwise size them for the data paths.

In shift mode scan_clk reaches the core tree through the core root's scan leg. That leg stays
alone on the net of the scan_clk port, because every core register shifts through it. The scan
legs of the other roots sit behind one feed buffer. Each of those roots then gets delay cells,
which act only in shift, until its mean latency lies within 0.15 ns of the core's. The
port-to-core paths, which are timed on scan_clk in shift mode, therefore stay within the 0.6 ns
skew. The select synchronizers of the mux take scan_clk through test muxes of their own in
test_mode.

Clock nets are routed on Metal4 to TopMetal1, the layers that the trunk and the builder's upper
levels are estimated on. Data nets use Metal2 to TopMetal1.

The table gives the trees as built on run Q's placement. The figures are placement estimates at
the slow corner. The routed figures are given in the run records.

.. list-table:: Levels and latency by group
   :header-rows: 1
   :widths: 22 10 38 15 15

   * - Group
     - Sinks
     - Levels from the root
     - Insertion (ns)
     - Skew (ns)
   * - lclk core registers
     - 20,449
     - drive buffer, centroid buffer, tap (with one buffer ahead of the east tap), 7 levels of
       the tree builder
     - 2.471 to 3.007
     -
   * - SRAM clock pins
     - 12
     - drive buffer, centroid buffer, one delay cell, branch buffer, 5 levels of the tree builder
     - 2.161 to 2.586 (mean 2.254)
     -
   * - lclk core, all sinks
     - 20,461
     -
     - 3.007
     - 0.846
   * - lclk port
     - 172
     - 4 levels of the tree builder
     - 0.993
     - 0.172
   * - emu_clk
     - 2,640
     - 6 levels of the tree builder
     - 1.361
     - 0.242
   * - hclk
     - 80
     - 6 levels of the tree builder
     - 1.476
     - 0.226
   * - scan_clk
     - 23,355
     - core scan leg alone, other legs behind the feed buffer
     - 2.950
     - 0.527

The core registers' mean was 2.642 ns, so the SRAM pins aimed at 2.242 ns. The same placement
with the earlier tree, balanced as a whole from the core root, gave 3.482 ns of insertion and
0.964 ns of skew in the core, and 4.012 ns and 1.142 ns on scan_clk. On this estimate the core
is still 0.007 ns over its insertion limit and 0.046 ns over its skew limit, and scan_clk is
0.25 ns over its insertion limit.

Port branch latency
~~~~~~~~~~~~~~~~~~~

The port branch is estimated from the kit's slow-corner tables at an input slew of about 0.1 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Stage
     - Load
     - Delay (ns)
   * - clock gate (sg13g2_slgcp_1)
     - one OR input and a short wire, 4.5 fF
     - 0.17
   * - root OR (sg13g2_or2_2)
     - one sg13g2_buf_16 input and wire, 19 fF
     - 0.19
   * - sg13g2_buf_16
     - four sg13g2_buf_8 and 350 um of wire, 100 fF
     - 0.16
   * - sg13g2_buf_8, one per lane
     - 43 port registers and 150 um of wire, 146 fF
     - 0.22
   * - wires
     - 
     - 0.07
   * - total
     - 
     - 0.80
   * - with 5% late derate
     - 
     - 0.84

This leaves 1.1 - 0.84 = 0.26 ns against the port insertion limit. The same stages give about
0.42 ns at the fast corner. The tree builder made four levels instead of two on run Q's
placement, at 0.993 ns, which leaves 0.107 ns. The full core tree could not serve the port
registers. An output launched at the core registers' mean of 2.64 ns with 0.46 ns clock to output
would reach the pin at about 3.1 ns, while the PHY budget leaves 6.666 - 4.3 - 0.2 = 2.17 ns.

Resets
------

Each domain has its own reset port. lclk_reset_n and emu_reset_n are asserted asynchronously
and released through two-flop synchronizers, so each side leaves reset at the second rising edge
of its clock after the port is released. While lclk_reset_n is low both legs of the clock mux are
off and lclk stops. The mux has a reset synchronizer of its own on each PHY clock. After release
the pclk_g1 leg comes on after about three pclk_g1 cycles, and the lclk side leaves reset two
lclk cycles later. hresetn follows AHB and is used directly. In test_mode
each domain's reset comes straight from its port, so shift never clears a domain. No port accepts
a transfer while the logic behind it is in reset.

Each half of a crossing FIFO is reset by its own domain's reset alone. The other half sees that
reset through a synchronizer and clears its pointers synchronously, and a half leaves its own
reset only once it sees the other half idle. A pointer therefore never jumps while the other
domain reads it.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Reset
     - Resets
     - Effect seen from the other domains
   * - lclk_reset_n
     - link pipes, routers, tag files, page buffer and free list, replay, the lclk halves of the
       FIFOs, the lclk-side settings and counters. ``RATE`` returns to 0, and lclk restarts on
       pclk_g1 after release. The links are down, and software runs OOB again.
     - From 2 or 3 emu_clk cycles after the lclk side enters reset the emulator halves of the
       FIFOs are held empty, and ``fis_h2d_ready_N`` is low until the lclk side is out of reset
       and its halves run again. A d2h frame that is open at the port
       is ended with one beat carrying last and error. Each host frame that was accepted whole
       and has no status yet is reported as aborted (status 11), in frame order. A host frame that was interrupted is
       discarded after release up to its last dword and is then reported as aborted. An AHB
       access to an lclk-side register ends with ERROR while the lclk side is in reset.
   * - emu_reset_n
     - the emulator halves of the FIFOs, their frame-state bits and the count of host frames
       awaiting status
     - The lclk side flushes its half (``emu_flush``) from 2 or 3 lclk cycles after the
       emulator side enters reset until 2 or 3 lclk cycles after the emulator halves run again,
       which is at the third emu_clk edge after the emulator side leaves reset. It also flushes
       after every release of the lclk reset until its halves run again, at least 3 lclk cycles.
       Meanwhile the d2h FIFO takes and drops every dword offered. The FIS under replay and
       every FIS queued when the flush starts, the one still being written included, are
       discarded. A FIS queued after that is held until the flush ends and then replayed. A Data FIS of which at least one dword had been sent is counted in ``ABANDONED_N``, and every other discarded FIS in ``LOST_N``. A
       FIS whose last dword had already left replay is not counted. The pages of a discarded Data
       FIS are freed as the writer delivers them, without being read, and replay drains and drops
       its outstanding reads. The stream resumes at a FIS boundary. A host frame being sent is ended with a SYNC escape, frames waiting in the lclk half
       are dropped, and the status of every host frame begun before the reset is dropped, so the
       first status after the reset belongs to the first frame accepted after it.
   * - hresetn
     - the AHB slave and its side of the handshakes
     - The lclk-side settings (rate, quotas, controls) keep their values, so an AHB reset never
       switches the rate. A write that the lclk side has begun commits whole, because the
       handshake's holding registers have no reset and the request drops only after its
       acknowledge returns. An access in the first hclk cycle after release is served.

While the lclk side is in reset its transmitters send electrical idle. The link registers reset
to ``phy_tx_control_N`` at 001 and ``phy_tx_data_N`` and ``phy_tx_k_N`` at 0, and the PHY port
registers take these values as soon as the reset is asserted, because the lclk side's
synchronized reset clears them asynchronously and falls with lclk_reset_n, so no lclk edge is
needed. The pins hold them until lclk runs again. The port root carries the port registers alone.
Outside reset ``phy_tx_control_N`` follows ``CONTROL_N`` through one register.

Scan
----

The design has full scan with 16 chains on scan_clk, balanced in length. Clock gates are the
kit's gate with test enable. The scan shift simulation runs every chain with both PHY clocks
toggling and again with both held high, and each run must shift the patterns unchanged.


Memories
========

Each SRAM (``RM_IHPSG13_1P_256x64_c2_bm_bist``, 784.48 x 118.78 um, pins on one long edge)
stands behind a bank wrapper. The bank's address, data, mask and enables are registered in the
channel beside its pins, and the read data is registered at once beside the pins. The BIST pins
are tied inactive and A_DLY is tied high, as the kit's datasheet asks.

SRAM read path
--------------

The read path runs from the SRAM clock pin to the read-data register. The kit gives an access of
5.15 ns at the slow corner with the smallest slew and load, and 5.20 ns with a clock slew of 0.1 ns
and a load of 5 fF, which the derivation uses with the OCV derate of 5%.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Term
     - ns
   * - lclk period at Gen2
     - 6.666
   * - setup uncertainty
     - -0.200
   * - clock to A_DOUT, 5.203 ns with 5% late derate
     - -5.463
   * - setup of the capture register (sg13g2_sdfrbpq_1)
     - -0.320
   * - slack left for the wire from A_DOUT and clock OCV
     - 0.683

The SRAM clock is taken about 0.4 ns early to ease hold into the macro. That gains about 0.4 ns
on this path, which is not counted above.

Hold into the macro is 1.04 ns on A_DIN and A_BM and 0.93 ns on A_ADDR at the slow corner, and
about 0.40 ns at the fast corner. Even with the SRAM clock 0.4 ns early, each of the 1,668 input
pins (139 on each SRAM) needs about one delay cell, and the channels keep room for them.


Timing budgets
==============

The timing-critical paths at 6.666 ns are the SRAM read, the tag file read ports (32:1 of up to 53
bits, registered), the crossbar's 12:1 read return, and the TX-to-port path across the latency
difference. Each is registered at both ends, and no multicycle path is planned. RTL is pipelined to
about 20 gate levels between registers.

Exceptions inside one clock
---------------------------

One exception can lie inside one clock: the hold false path from the clock mux's leg-enable
registers (``enable_g2_q``, ``enable_g1_q``) to the first stages of the synchronizers that read
them. In ``gen2`` the enable of the Gen2 leg is launched by pclk_g2 and read by the rate-status
synchronizer of the settings (``u_settings.u_sync_leg_live``), which runs on lclk, itself pclk_g2
in that mode; ``gen1`` is the same with pclk_g1. A setup bound of one Gen2 period stays on these
paths (``set_max_delay``). The hold check may be dropped, by this argument:

1. Every endpoint of the exception is the first stage of a two-flop synchronizer. The constraint
   selects only ``stage1_q`` inputs in the fanout of the enables, and the sign-off's crossings
   check finds each of them in a synchronizer whose first stage feeds only its second.
2. A hold miss at a first stage can only make it take the enable's new value at the edge that
   launched it, one cycle earlier than with hold met. It cannot make it take any other value,
   since the enable register has one value before that edge and one after.
3. The synchronizer's output is therefore the enable's value delayed by one or two cycles
   instead of two. A synchronizer already gives either delay, because a first stage that goes
   metastable may resolve to the old or the new value.
4. The only reader is ``switch_done`` in the settings, which lets the next rate select go out
   once the last switch has finished. Rate select reaches the legs through synchronizers in the
   PHY domains, and each leg's enable rises only after the other leg's enable has been seen low
   through its own synchronizer, so the handshake is correct for any delay of the status, and
   one cycle earlier changes nothing but the time of ``switch_done``. Software reads the same
   bits as a status register, and polls it.

So the design behaves the same with or without hold at these endpoints. The rate-switch
simulation of the routed netlist (``make check-rate``) runs four switches through this path.

PHY ports
---------

The PHY budgets are the PHY's absolute clock-to-output and setup, and count from the PHY clock at
the block's pin. They are the same at both rates, 65% of the Gen2 period.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Check (slow corner unless noted)
     - Slack (ns)
     - Derivation
   * - input setup
     - 2.56
     - data at 4.3 + 0.05 wire, captured at 6.666 + 0.76 (early port clock) - 0.2 - 0.32
   * - input hold
     - 0.26
     - data at 1.2, against 0.84 (late port clock) + 0.05 + 0.05 hold time
   * - output setup
     - 0.77
     - launched at 0.84, 0.53 clock to output at 39 fF, 0.03 wire, needed by 6.666 - 4.3 - 0.2
   * - output hold (fast)
     - 0.17
     - launched at 0.40 (early port clock), 0.22 clock to output, needed after 0.4 + 0.05

Crossing the latency difference
-------------------------------

The port registers sit at about 0.8 ns and the core flops at about 2.4 ns, so every path between
them carries a difference of about 1.6 ns at the slow corner and about 0.9 ns at the fast corner,
at both rates.

On the TX side the last core register feeds the port register with no logic between them. It is
launched at 2.4 x 1.05 = 2.52 ns with 0.46 ns clock to output and captured at 6.666 + 0.76 - 0.2 -
0.32 = 6.91 ns, which leaves 3.93 ns for the wire at Gen2 and 10.4 ns at Gen1. Hold on this path
is met by the difference itself.

On the RX side the port register feeds a core register directly. The new data leave the port
register at 0.76 + 0.44 = 1.20 ns, while the core register holds until 2.52 + 0.05 + 0.05 =
2.62 ns, so about 1.42 ns of delay is needed at the slow corner and about 0.87 ns at the fast one.
That is about three delay cells (sg13g2_dlygate4sd3_1) per RX bit, 264 cells for the 88 RX bits,
and setup on these paths keeps more than 5 ns.

Emulator and AHB ports
----------------------

The emulator streams have 10 ns in and out against emu_clk, and AHB-Lite has 4.5 ns in and out
against hclk, with minimum delays of 0. An emulator input leaves 20 - 10 - 0.6 = 9.4 ns, and an
AHB input 10 - 4.5 - 0.3 = 5.2 ns, to the first register after clock insertion is taken into
account. Both are registered at the port.

Settings handshake
------------------

An access to an lclk-side register crosses between hclk and lclk by a four-phase handshake. The
AHB slave loads the address, the write flag and the write data into its holding registers and
raises ``reg_request`` at the same hclk edge. The settings take the request through a two-flop
synchronizer, and in the first lclk cycle in which they see it they copy the holding registers into
lclk registers. Decode, write and read all work from these copies one lclk cycle later, when the
read value is loaded into ``reg_rdata`` and ``reg_acknowledge`` rises. The slave takes the
acknowledge through a second synchronizer and loads ``reg_rdata`` into ``lclk_rdata_q``, which
drives ``ahb_rdata`` through a two-input mux until the next address phase. The request falls when
the slave sees the acknowledge, and the acknowledge falls when the settings see the request low.

Every path under the crossing bound of one Gen2 period therefore runs from a register to a
register, with no logic between them but the load enable of the capturing register.

.. list-table::
   :header-rows: 1
   :widths: 34 12 34 20

   * - Launched by
     - Clock
     - Captured by
     - Load enable
   * - ``u_ahb_slave.request_q``
     - hclk
     - ``u_settings.u_sync_request``
     - none
   * - ``u_ahb_slave.reg_address``, ``reg_write``, ``reg_wdata[5:0]``
     - hclk
     - ``u_settings.address_q``, ``write_q``, ``wdata_q``
     - synchronized request
   * - ``u_settings.reg_acknowledge``
     - lclk
     - ``u_ahb_slave.u_sync_acknowledge``
     - none
   * - ``u_settings.reg_rdata``
     - lclk
     - ``u_ahb_slave.lclk_rdata_q``
     - synchronized acknowledge, on a read

The holding registers are launched with the request and stay put until the acknowledge is seen,
and ``reg_rdata`` is launched with the acknowledge and stays put until the next request, so each
copy is taken at least one period of the capturing clock after its data settled.

The wait states follow from the handshake. With L the lclk period and d at most 6.666 ns on a
crossing path, a two-flop synchronizer shows a change within d + 2 periods of its own clock.
Counted from the edge that ends the address phase, the request rises after 20 ns (the data and
start cycles). The settings see it within d + 2L, copy it in the next lclk cycle and acknowledge
in the one after. The slave sees the acknowledge within d + 20 ns and raises ``ahb_readyout`` at
the following edge, so an access ends within 50 + 2d + 4L ns. An access that directly follows
another must also wait until the earlier acknowledge has fallen and been seen, which adds up to
2d + 3L. The number of wait states is the bound divided by the 10 ns hclk period and rounded
down.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Rate
     - L (ns)
     - Single access, 50 + 2d + 4L
     - After another, 50 + 4d + 7L
   * - Gen2
     - 6.666
     - 89.996 ns, 8 wait states
     - 123.326 ns, 12 wait states
   * - Gen1
     - 13.332
     - 116.660 ns, 11 wait states
     - 169.988 ns, 16 wait states

These bounds leave out an access during a rate switch, when lclk stops for the gap of the switch.

IR drop
-------

Static IR drop is at most 3% per rail, which is 36 mV at 1.20 V on VDD and on VSS. In a hierarchy
this limit is shared out between the levels, since their drops add. This block is flat, so it is
judged as one level, with sources where its TopMetal1 straps cross the chip's TopMetal2. The drop
in the chip's grid above those points is the chip's share and is not part of the block's figure.


Floorplan
=========

The die is a 3:2 rectangle with the long edges north and south, within 7 mm\ :sup:`2`, so at most
3.24 x 2.16 mm. The outline was fixed at RTL freeze from the measured area: 2937.60 x 1958.40 um,
with the core 11.04 um in from the west and east edges and 11.34 um from the north and south.

Size estimate
-------------

The estimate below was made before synthesis, from contexts of 96 bits, and the band's position
in `Placement`_ is derived from it. The counts that synthesis gave are recorded in the run record
*Sizing by TAG_COUNT*.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Unit
     - Flops at 32
     - Cells at 32
     - Flops at 24
     - Cells at 24
   * - tag files, 4 x ``TAG_COUNT`` x 96 bits, three registered read ports
     - 13,400
     - 57,000
     - 10,330
     - 42,750
   * - link pipes with receive FIFOs
     - 6,600
     - 24,000
     - 6,600
     - 24,000
   * - FIS routers and order queues
     - 1,500
     - 10,000
     - 1,500
     - 10,000
   * - page buffer control, crossbar, bank registers
     - 2,400
     - 12,000
     - 2,400
     - 12,000
   * - replay engines
     - 800
     - 8,000
     - 800
     - 8,000
   * - asynchronous FIFOs
     - 4,400
     - 7,500
     - 4,400
     - 7,500
   * - AHB slave, settings, counters, clocking, resets
     - 1,000
     - 4,500
     - 1,000
     - 4,500
   * - SRAM and RX hold cells, ties, clock tree
     - 
     - 6,000
     - 
     - 6,000
   * - total
     - 30,100
     - 129,000
     - 27,030
     - 114,750

The tag files scale with ``TAG_COUNT``. Each context removed saves 4 x 96 = 384 flops and about
1,780 cells, while the read-port registers stay. At ``TAG_COUNT`` 8 the total falls to about 86,000
cells, a third less than at 32.

The contexts as built hold 84 bits, and the RTL's flop counts per port are lower than estimated,
as below. Synthesis of the final RTL gives 338 registers and about 1,680 cells for each context,
and 27% fewer cells at 8 (111,442) than at 32 (151,720), because the units that do not scale are
larger than estimated.

.. list-table:: Flops per port in the RTL
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - ``TAG_COUNT`` 8
     - ``TAG_COUNT`` 24
     - ``TAG_COUNT`` 32
   * - tag file
     - 796
     - 2,140
     - 2,812
   * - port engine, tag file included
     - 1,668
     - 3,024
     - 3,696

A scan flop (sg13g2_sdfrbpq_1) takes 63.5 um\ :sup:`2` and other cells about 11 um\ :sup:`2` on
average. Each SRAM takes 784.48 x 118.78 um = 0.0932 mm\ :sup:`2`, and the twelve 1.118 mm\ :sup:`2`.
Utilization counts the SRAMs, and the core sits inside a margin of 20 um on each side.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``TAG_COUNT`` 32
     - ``TAG_COUNT`` 24
   * - flops
     - 30,100 x 63.5 = 1.911 mm\ :sup:`2`
     - 27,030 x 63.5 = 1.716 mm\ :sup:`2`
   * - other cells
     - 98,900 x 11 = 1.088 mm\ :sup:`2`
     - 87,720 x 11 = 0.965 mm\ :sup:`2`
   * - SRAMs
     - 1.118 mm\ :sup:`2`
     - 1.118 mm\ :sup:`2`
   * - total placed
     - 4.117 mm\ :sup:`2`
     - 3.799 mm\ :sup:`2`
   * - core at 62%
     - 6.641 mm\ :sup:`2`, 3.166 x 2.098 mm
     - 6.128 mm\ :sup:`2`, 3.042 x 2.015 mm
   * - die, 3:2, core margin 20 um
     - 3.206 x 2.138 mm = 6.85 mm\ :sup:`2`
     - 3.082 x 2.055 mm = 6.33 mm\ :sup:`2`
   * - below 7 mm\ :sup:`2` by
     - 2.1%
     - 9.5%

``TAG_COUNT`` is set after the first synthesis to the value that comes nearest 115,000 cells,
which the estimate put at 24. Synthesis gave more cells outside the tag files than estimated,
and 115,271 cells at 10, so ``TAG_COUNT`` is 10 and the queue depth reported to the host is 10.
The outline was frozen for that count. The final RTL gives 115,667 cells at 10, still the nearest
of the synthesized values.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents and placement
   * - SRAM band
     - The twelve SRAMs in three columns of four rows. The rows pair back to back, R0 above MX, so
       that each pair's pins face a shared channel of about 100 um. The channel holds the bank
       registers, the SRAM hold cells and the crossbar's wide buses. The band is 4 x 118.78 +
       2 x 100 = 675 um high and 3 x 784.48 = 2,353 um wide.
   * - corridors
     - Two corridors of about 200 um between the columns carry the north-south wires: the
       replay-side tag reads, the host streams, the order queues and the read data. The remaining
       width, about 144 um on each side of the band, carries the same kind of wiring.
   * - south region
     - The four link pipes along the south edge in lane order, lane 0 west, and each port's router
       and tag file between its pipe and the band. The PHY port registers sit at the packed PHY
       pins in the middle of the south edge, beside the mux.
   * - north region
     - The replay engines and the FIFO halves along the north edge in port order, port 0 west.
   * - west edge
     - The AHB slave and the register file.
   * - east edge
     - The scan ports.

The band's position follows from the areas at ``TAG_COUNT`` 24. The south region needs about
1.81 mm\ :sup:`2` of cells, 2.92 mm\ :sup:`2` at 62%, which is 0.96 mm of the core's height. The
north region needs about 0.44 mm\ :sup:`2`, 0.71 mm\ :sup:`2` at 62%, which is 0.24 mm. With the
band's 0.675 mm this is 1.875 mm of the 2.015 mm core, so the band's lower edge lies about 1.0 mm
above the core's south edge and 0.14 mm remains spare.

About 840 wires cross the band north to south (about 210 for each port). On Metal2 and Metal4 at
0.42 um pitch with half the tracks usable they need 840 x 0.42 / (2 x 0.5) = 353 um of width.
The corridors and the two sides give about 690 um.

The 172 PHY pins of the four lanes lie at the centre of the south edge on Metal2, at a pitch of
four Metal2 tracks (1.92 um). The four clock and reset pins of that edge take positions 86 to 89,
between lanes 1 and 2 beside the mux. Every one of the 176 pins lies within 179 um of the centre of
the south edge. Their order and positions are given in *Harleston-SSA interface*, section PHY pin
order.

Layers and power
----------------

Metal1 to Metal5 and TopMetal1 carry signals and power. TopMetal2 is left to the chip. Metal5
stripes cross the SRAMs' upright Metal4 supply pins. The block's supply pins are TopMetal1 straps,
which the chip feeds from TopMetal2, and IR drop is judged with sources where those straps cross
the chip's.


Protocol models
===============

The link handshakes and the page buffer pipeline are model-checked. The models, their sizes,
what they leave out, their results and the directed tests taken from their counterexamples are
given in *Protocol models*. The rules that the models fixed are part of this specification: the
stored count that replay compares with rises on the bank's write grant (`Replay`_), the receive
FIFO fill is compared with T after the write of the cycle (`Receive FIFO threshold`_), and the
primitives out of turn are handled as in `Primitives out of turn`_.


Verification figures
====================

The testbench runs listed below are named as ``+test=NAME``. Each drive model is connected at the
PHY pins with no delay, except in the tests ``latency_emu_reset`` and ``latency_lock_loss``, which
put 2 to 7 dwords of PHY and cable latency each way between the drive and the pins.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Purpose
   * - workload
     - Gen2, all four drives at line rate with bursts within the Gen2 burst bound (at most 16 KB
       of Data FIS payload per port), the emulator draining every port at 50 MHz. Prints
       ``FIGURE rx_line_rate_pct`` and gives the activity for power.
   * - gen1
     - Gen1, sustained line rate on all four ports, replay caught up with the writer, ALIGN pairs
       between the CRC and EOFp.
   * - overrun
     - run-on of 20 dwords after HOLDp with the receive FIFO at its threshold, no dword lost,
       and a run-on beyond the limit, which ends the frame with a bad CRC status.
   * - hold
     - HOLDp from the drives in both directions of transfer. Prints ``FIGURE hold_response_lclk``.
   * - ncq
     - interleaved queued reads with replay lagging, reuse of tags, IDENTIFY with word 75 and its
       checksum, DMA Setup with a tag of ``TAG_COUNT``, and short Data FISes after one of odd
       length, in a new chain and packed at an odd offset. At ``TAG_COUNT`` 32 every 5-bit tag
       names a context, and the run prints that the bad-tag case is not applicable.
   * - writes
     - queued and non-queued host writes with DMA Activate, R_ERRp and SYNC escape on host frames.
   * - full
     - Gen2 past the burst bound, all ports writing one bank near full, replay progress and HOLD
       with no data lost.
   * - resets
     - each reset alone in mid-traffic, with an access in the first cycle after it ends, then
       test mode on scan_clk, where a rate switch completes in ``RATE_STATUS``.
   * - rate
     - four rate switches with the links idle, then traffic with clean CRC.
   * - registers
     - every register field, its reset value and access, and the ERROR cases.
   * - flush
     - emulator resets of 1 ns, released just before an emu_clk edge, with every port in mid-frame
       at Gen2 and at Gen1, so that the flush ends before reads granted ahead of it return. The
       stream resumes at a FIS boundary, and ``LOST_N`` and ``ABANDONED_N`` count the FISes skipped.

``FIGURE rx_line_rate_pct`` is the smallest over the four ports of 100 times the unstalled dword
slots over all slots, rounded down. Each drive model counts the slots from its first X_RDYp to its
last EOFp. A slot is stalled when it is sent in answer to the adapter's HOLDp, or when it is an
X_RDYp slot that starts more than 10 lclk cycles after the first X_RDYp of that frame. The figure
is 100 exactly when the adapter never stalls a drive.

``FIGURE hold_response_lclk`` is the largest over the four ports of L\ :sub:`hold` over all
uncontended events. Contended events are reported beside it and are not part of the figure.


Measured figures
================

The figures below come from runs and are entered here as they become available.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Plan
     - Measured
   * - ``TAG_COUNT`` chosen
     - 24
     - 10 (synthesis, runs/sizing.rst)
   * - cells after synthesis
     - 114,750
     - 115,271
   * - flops after synthesis
     - 27,030
     - 23,355
   * - standard-cell area
     - 2.681 mm\ :sup:`2`
     - 1.984 mm\ :sup:`2` before scan
   * - die outline
     - 3.082 x 2.055 mm
     - 2.938 x 1.958 mm (run K)
   * - utilization at placement
     - 62%
     - 61.9% set, 63.3% placed (run K)
   * - lclk port insertion, slow
     - 0.84 ns
     - 0.792 ns (tree of run H, ``TAG_COUNT`` 13)
   * - lclk core insertion, slow
     - 2.4 ns
     - 2.864 ns (tree of run H, ``TAG_COUNT`` 13)
   * - SRAM read slack, slow
     - 0.68 ns
     - not measured yet
   * - PHY output setup slack, slow
     - 0.77 ns
     - not measured yet
   * - static IR drop, worst rail
     - at most 3%
     - not run (no routed grid)
