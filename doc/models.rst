Protocol models
===============

Two Murphi models check the link handshakes and the page buffer pipeline of one port pair, and a
Python model gives the expected FIS streams and coding vectors. ``make model`` builds and runs all
of them with rumur (generated C compiled with ``-O2 -mcx16``, two threads). It is not part of CI.
Every model is run at the smallest size at which the requests collide, and the idle fields of
every record are undefined so that states differ only in live data.

Link model
----------

``model/link.m`` models the adapter's link state machine and a drive's, joined by a wire of fixed
latency in each direction. One rule fires per dword time. The environment chooses, each dword
time, whether the emulator offers a host frame and its next dword, whether the router takes a
dword from the receive FIFO, whether an ALIGN pair starts, and the drive's choices (start a
frame, frame length, bad CRC, run-on length, HOLDp as receiver, R_OKp, R_ERRp or SYNC escape).

Each state lists the primitives it accepts. Any other primitive at the receiving pin is an
error. ALIGNp and SYNCp are accepted everywhere, and the receiver holds the last primitive across
an ALIGN pair, so that an ALIGN pair never ends a HOLDp run.

.. list-table:: Link model size
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - receive FIFO
     - 10 dwords
     - 32 dwords
   * - wire latency, each way
     - 2 dwords
     - part of the run-on
   * - drive's own run-on after it sees HOLDp
     - 1 dword
     - part of the run-on
   * - run-on, HOLDp at the TX pin to last data at the RX pin
     - 5 dwords
     - 20 dwords
   * - adapter TX latency and ALIGN pair
     - 1 + 2 dwords
     - ceil(L\ :sub:`tx` / 2) + 2
   * - threshold T
     - 10 - 5 - 3 = 2
     - as derived in the specification
   * - drive frame
     - 2 to 12 dwords with CRC
     - up to 2049 dwords
   * - host frame
     - 1 to 3 dwords with CRC
     - up to 2049 dwords

The model checks that the receive FIFO never overflows, that every drive frame reaches the FIFO
whole and is answered R_OKp exactly when its CRC is good, that every host frame gets exactly one
status and that status is the drive's answer, that no host frame starts before the previous one
has its status, and that no state is left without a move (rumur's deadlock check). With T one
higher the FIFO overflows, so the derivation has no spare entry and no missing one.

The model leaves out the CONT encoding (a repeated primitive is sent as itself), the scrambler
and CRC arithmetic (a bad CRC is a flag on the frame), OOB and link start-up, drive ALIGN pairs,
power management primitives, DMAT, resets and the withheld dwords at the end of a frame. Only one
ALIGN pair is inserted per received frame, and only while receiving, because that is where it
delays HOLDp. No fairness is assumed, so a run in which the drive never stops a frame is
explored but not required to end.

Buffer model
------------

``model/buffer.m`` models two ports of the page buffer cycle by cycle: the writer with its
two-entry write buffer, the append pipeline, the order queue, the tag contexts, the page-link
table, the bank-aware free list, the quotas, the bank arbiters with the write run and read wait
limits, the SRAM contents and the replay engine with its free pipeline. Every register is written
from the values of the previous cycle. The drive of each port offers, each cycle, nothing, a new
Data FIS on a tag (the DMA Setup and SOF taken together), a payload word or the last payload
word. The emulator is ready or not each cycle, and where two ports write one bank in the same
cycle either may win, which covers the round robin.

The pipelines are modelled as follows (cycle 0 is the cycle in which the stage is entered).

.. list-table:: Append and free pipelines
   :header-rows: 1

   * - Cycle
     - Append (writer)
     - Free (replay)
   * - 0
     - page granted, context read requested
     - last word of the page granted at its bank
   * - 1
     - context read (count, tail)
     - context read (count, head, tail)
   * - 2
     - link[tail] written when the count is not 0
     - link[head] read
   * - 3
     - tail set, head set when the count was 0, count raised
     - head moved or chain emptied, count lowered, page freed

An append on a tag does not read the context while a free on the same tag is past its context
read, and a free does not read the context while an append on the tag is in progress. When both
would read in one cycle the append goes first.

.. list-table:: Buffer model size
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - ports
     - 2
     - 4
   * - tags
     - 2 on port 0, 1 on port 1
     - ``TAG_COUNT`` per port
   * - banks, pages per bank
     - 2, 2
     - 12, 4
   * - words per page
     - 2 (1 in the chain run)
     - 64
   * - Data FIS payload
     - 1 or 2 words on port 0, 1 word on port 1
     - up to 1024 words
   * - order queue
     - 2 on port 0, 1 on port 1
     - as specified
   * - quota
     - 2 pages per port
     - 1 to 48
   * - write run, read wait limits
     - 3 and 3
     - 3 and 3

The model checks page ownership (a page is allocated only when free, written only by its port,
linked and read only by its tag, and every page of a chain belongs to its tag), the free list
against the pages held and the quotas, the data (every word replayed is the word that the writer
stored for that tag, port and position, so a stale, freed or unwritten word is an error), order
(replay follows the order queue and each FIS is read word by word), and that a port with nothing
in flight holds no page. Deadlock is rumur's check that no state is left without a move.

Every Data FIS in the model starts at word 0 of a new page, and the page holding its last word
is freed when that word is replayed. The model therefore leaves out page packing across FISes,
by which the design continues a tag's next Data FIS in its partly written tail page, and the
conditional free of that tail page at the end of a FIS. It also leaves out inline FISes, the
Data FIS header, dword packing in words (a word is one unit), the read data latency, the d2h FIFO, emulator resets and the abandoning of a FIS, and
``TAG_COUNT`` checks. Port 1 carries one-word FISes on one tag, which is enough to collide with
port 0 on a bank but not to keep a bank busy for three cycles. Only the append-first order of a
same-cycle append and free is checked. Starvation is not checked: rumur's liveness check did not
finish on this model.

The chain run sets one word per page, so that a two-word FIS crosses a page while replay follows
it. The page run keeps two words per page, so that replay reads a page right behind the writer.

Results
-------

.. list-table:: Model runs, ``make model`` on commit 8f0bbe7 (two threads, machine shared with other jobs)
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time
   * - link
     - no error
     - 27,378
     - 21 s
   * - link, T one higher
     - receive FIFO overflow
     - 27,291
     - 4 s
   * - buffer, page run
     - no error
     - 1,888,880
     - 162 s
   * - buffer, chain run
     - no error
     - 1,307,488
     - 107 s
   * - buffer, R1 sequence reached
     - reached
     - 642,631
     - 45 s
   * - buffer, append and free not serialized
     - chain lost
     - 13,499
     - 1 s
   * - buffer, replay compares with words received
     - stale word replayed
     - 212,985
     - 15 s

A run without an error explores every state, and its count repeats exactly. A run that ends on
an error stops when the first thread reaches one, so its count varies from run to run (in an
earlier run the unserialized variant stopped at 38,357 states).

The R1 run reports the state in which port 0 has emptied tag A's chain by freeing its last page
P while a FIS for tag B was arriving, P has been given to tag B, and tag A starts a new chain
without touching link[P]. It shows that the sequence of the first design review is reachable and
that every check holds along it.

In the run that compares with words received, the write run and read wait limits are set to one.
With two ports, one of them carrying one-word FISes, the bank cannot otherwise be kept busy for
the three cycles that the race needs, which four ports can do.

Counterexamples
---------------

Each counterexample is a directed testbench case.

Append and free not serialized. Tag t holds one page P with a finished Data FIS whose last word
replay reads. The next Data FIS on tag t starts in the same cycle, so its first page Q is granted
one cycle later and the append reads the context (count 1, tail P) while the free is between its
context read and its update. The free empties the chain and frees P, and the append then writes
link[P] and sets the tail to Q with the head unset. A second form crosses a page inside one FIS
with one-word pages. The expected result is that the second FIS is replayed from Q, that every
page returns to the free list, and that PAGES_N reads 0 at the end.

Replay compares with words received. Port 1 writes one word into bank b. Port 0 then receives a
two-word Data FIS into a page of bank b while replay is caught up. Replay is granted word 0 and at
once requests word 1, which is still in the write buffer. A read of port 1 and then the waiting
read of port 0 take the next two slots, so word 1 is read before its write. The expected result
is that word 1 is replayed with the drive's data.

Reference model
---------------

``model/ssa_ref.py`` is written from the specification in Python 3 with the standard library
only. It gives the scrambler sequence, the CRC, a frame as it crosses the wire, FIS routing
(inline, paged, dropped as too long or bad tag), the order and flags that the emulator sees, the
IDENTIFY word 75 rewrite with its checksum, the transfer-count overrun flag, and the host frame
status across resets of one domain. ``python3 model/ssa_ref.py --self-test`` exits 1 on a failure. Its vectors are the first
scrambler dwords from seed FFFFh (C2D2768D, 1F26B368, A508436C, 3452D354) and the check value of
the CRC over the ASCII string 123456789 (CF72AFE8). The same string with the CRC register started
at FFFFFFFFh must miss that value, which shows that the check can fail.

Decisions
---------

The models fix the rules below, which the specification states as the design's.

* The count of words stored rises when the bank grants the write. Replay reads word k only when
  that count exceeds k, also after the FIS is closed. In the design the count is the received
  field of the tag context.
* The end of a FIS (its length and end status) reaches replay through its order-queue entry.
  The model writes it when the last word is accepted. The design writes it once the last word's
  write has been granted, and replay sends a dword only once a later dword of the FIS has been
  read or the end entry is in, so the last word still carries last and the end status.
* The receive FIFO threshold is compared with the fill after the write of the cycle, and HOLDp
  is sent while the fill is at or above it.
* A drive's HOLDp run is not broken by an ALIGN pair. R_RDYp may still arrive during WTRMp of a
  short frame, and R_OKp or R_ERRp for a short time after a state returns to idle. In the drive
  model X_RDYp from the adapter ends the drive's SYNC escape as well as SYNCp does. The drive model
  counts an R_RDYp as the answer to an X_RDYp only when it was sent after that X_RDYp was received,
  a run continued by CONTp included, and an SOFp must reach it at least two words after the first
  such R_RDYp. With PHY and cable latency set, a primitive is received and sent at the drive's end
  of the delay, and the SOFp must also leave the adapter after that R_RDYp has reached its pins.
* A DMA Setup with a good CRC and a tag at or above ``TAG_COUNT`` is counted in ``BAD_TAG_N`` and
  leaves the current tag unchanged, so the next Data FIS goes to that tag. This is the design's
  rule, and the buffer model has no bad tags. The reference model follows it.
