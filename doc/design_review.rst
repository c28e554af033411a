============================
Harleston-SSA design review
============================

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and then reviewed a second time. Each row gives a case that they worked through to a
failure, the fix as built and specified in *Harleston-SSA specification*, and the testbench run
(``+test=NAME``) or flow run that covers it. Results are entered as the runs are made. A unit test
result is given where the unit's own testbench shows the case.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - Replay frees a tag's last page while it is still the tail. The page goes to another tag,
       and the next Data FIS for the first tag writes its link entry into the other tag's chain.
     - serious
     - Freeing the tail empties the chain in the same context update. The next append starts a
       new chain without writing the old tail's link, and otherwise the link entry is written one
       cycle before tail and count move. A partly written tail page is freed only at the end of a
       Data FIS, when no Data FIS of the tag is open.
     - ``+test=ncq``
     - passed in the sign-off's bench run (runs/bench.rst)
   * - R2
     - DMA Activate was dropped as an unknown type, so every host DMA write hung.
     - serious
     - Every good non-Data FIS of up to seven dwords is queued inline. Only longer ones are
       dropped and counted.
     - ``+test=writes``
     - passed in the sign-off's bench run (runs/bench.rst)
   * - R3
     - The host never learned the smaller queue depth, and a DMA Setup with a tag at or above
       ``TAG_COUNT`` indexed past the tag file.
     - serious
     - Replay rewrites IDENTIFY word 75 and the word 255 checksum. ``CAPABILITY`` reports
       ``TAG_COUNT``. A tag out of range is counted and never used.
     - ``+test=ncq``
     - passed in the sign-off's bench run (runs/bench.rst)
   * - R4
     - Four ports at Gen2 deliver more than the streams drain, so a long workload must hold the
       drives, and a figure taken only from SOF to EOF would hide throttling between frames.
     - serious
     - The Gen2 burst bound is derived and stated. The workload stays within it, Gen1 shows
       sustained line rate, and the figure counts from X_RDYp.
     - ``+test=workload``, ``+test=gen1``, ``+test=full``
     - passed in the sign-off's bench run (runs/bench.rst), rx_line_rate_pct 100
   * - R5
     - Near full, writers took every slot of a shared bank and replay starved.
     - serious
     - At most three writes in a row per bank, a read that has waited three cycles takes the
       next slot, and each port has a two-entry write buffer.
     - ``+test=full``
     - unit test: 44 pages held, four writers on one bank for 2,637 cycles, worst read wait 4
       cycles
   * - R6
     - After an emulator reset, replay restarted a Data FIS whose first pages had already been
       freed and reused.
     - serious
     - The FIS under replay and every FIS queued are discarded. Their pages are freed as the
       writer delivers them, without being read, and outstanding reads are dropped. A Data FIS
       partly sent is counted as abandoned, every other discarded FIS as lost.
     - ``+test=resets``
     - passed in the sign-off's bench run (runs/bench.rst)
   * - R7
     - An lclk reset left both streams mid-frame. The rest of a host frame went out as a new
       frame, and the next device FIS was joined to an open one.
     - serious
     - Each emulator half keeps frame state through an lclk reset. An open d2h frame is ended
       with one beat of data 0, last 1 and error 1. The rest of an interrupted host frame is taken
       and discarded up to its last dword and then reported with status 11.
     - ``+test=resets``, ``+test=cut`` (a host frame stalled part way at the reset)
     - passed in the bench of run P's whole sign-off (runs/signoff.rst)
   * - R8
     - R_ERRp or a SYNC escape on a host frame was neither reported nor cleaned up.
     - serious
     - Every host frame returns its end status, and the rest of an aborted frame is discarded.
       The adapter does not resend, because retry belongs to the host transport layer.
     - ``+test=writes``
     - passed in the sign-off's bench run (runs/bench.rst)
   * - R9
     - hresetn in a settings handshake could commit a wrong value, and a synchronized release
       lost the first access after reset.
     - serious
     - The holding registers have no reset and the request drops only after the acknowledge.
       The slave uses hresetn directly, with recovery and removal timed at the port.
     - ``+test=resets``
     - passed in the sign-off's bench run (runs/bench.rst)
   * - R10
     - In shift mode the port registers were clocked about 1.3 ns before the core flops, against
       0.6 ns of scan_clk skew.
     - serious
     - The scan feeds of the port, emu_clk and hclk roots pass a shift-only delay, the scan_clk
       pin is at the south centre, and skew is judged over all scan flops.
     - insertion and skew script in shift mode, shift-mode hold at sign-off
     - not met: on run Q's routed layout scan_clk insertion 3.596 ns and skew 0.730 ns at the
       slow corner (``make check-clock-tree``; run P had 4.893 and 2.762 ns before the scan_clk
       feed got a tree); shift hold at sign-off -0.037 ns at 3 ends (run P -1.619 ns at 2,190),
       listed in ``signoff/pending``
   * - R11
     - The mux stack and the spread of the PHY pins put port insertion at 1.07 to 1.17 ns
       against 1.1 ns.
     - serious
     - The port branch has its own final gate, and the PHY pins and port registers are packed
       within 0.15 mm of it.
     - insertion and skew script after the clock tree, port budgets at sign-off
     - met on run Q's routed layout: 1.057 ns, skew 0.180 ns at the slow corner; at run Q's
       sign-off the PHY outputs met setup (+0.044 ns, gen2 slow) and hold (+0.203 ns or more in
       gen2 and gen1), and the clocks check passed with the port registers listed as clocked
       apart for pin timing
   * - m1
     - The HOLD figure counted events that met an ALIGN insertion, and the FIFO threshold left
       no room for an ALIGN pair.
     - minor
     - The figure is taken over uncontended events with the others reported beside it. The
       threshold allows for the ALIGN pair and is derived as T = 5 of 32 entries, with no spare
       entry.
     - ``+test=hold``, ``+test=overrun``
     - passed in the sign-off's bench run (runs/bench.rst), hold_response_lclk 8
   * - m2
     - An lclk reset returns the rate to Gen1 and switches the clock.
     - minor
     - Specified so. The links are down after the reset and software runs OOB again.
     - ``+test=resets``, ``+test=rate``
     - passed in the sign-off's bench run (runs/bench.rst)
   * - m3
     - In shift mode the select synchronizers had no clock, and reset synchronizers would clear
       their domains.
     - minor
     - Test muxes put scan_clk on the synchronizers, and in test_mode each reset comes from its
       port.
     - scan shift simulation
     - passed on the routed netlists of runs P and Q: all 16 chains, PHY clocks toggling and
       held high
   * - m4
     - Hold into the SRAM inputs is 1.04 ns at the slow corner, more than planned.
     - minor
     - The SRAM clock is taken about 0.4 ns early, and about one delay cell is budgeted for each
       of the 1,668 input pins.
     - hold at sign-off, slow and fast
     - met at the sign-off of runs P and Q: worst hold in gen2 and gen1 +0.031 and +0.037 ns at
       the fast corner
   * - m5
     - The size estimate left out read ports, hold cells, ties and the clock tree, and the die
       could not hold the plan's own core.
     - minor
     - The estimate and floorplan are corrected, ``TAG_COUNT`` is expected near 24, and corridors
       carry the north-south wires. The contexts are 84 bits, and the replay-side read port
       carries 39.
     - first synthesis, floorplan check script
     - TAG_COUNT 10 from synthesis (runs/sizing.rst); floorplan check passes

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - S1
     - With all four ports writing one bank, port 3's write waits in its buffer while its
       replay, counting that word as written, is granted first and sends the page's old data
       under a good CRC.
     - serious
     - The received count in the tag context rises with ``wr_done``, when the bank grants the
       write, and replay reads only dwords counted there.
     - ``+test=full``
     - unit test: four writers on one bank, 1,280 reads correct. Compared with accepted writes,
       317 of 320 were stale.
   * - S2
     - A second Data FIS appends page Q to tag 5 while replay frees the tail P. The free empties
       the chain, the append then moves the tail to Q with the head never set, and Q is lost.
     - serious
     - One chain unit per port takes every append and free one at a time, from the context read
       to the context update, appends first. The page count changes only there.
     - ``+test=ncq``
     - passed in the sign-off's bench run (runs/bench.rst)
   * - S3
     - At Gen1 with replay caught up and an ALIGN pair between the CRC and EOFp, the last payload
       dword left without its last flag, and only the CRC remained to end the frame.
     - serious
     - The link withholds the two newest dwords until the next data dword or EOFp, so the CRC
       never leaves it. Replay sends a dword only once a later dword of the FIS has been read or
       the FIS's end entry is in, so the last dword carries last and the status. A quota of one
       page stays legal.
     - ``+test=gen1``
     - passed in the sign-off's bench run (runs/bench.rst)
   * - S4
     - Case analysis on the mux enables removed the checks on their paths, so an enable that
       arrives late could chop a pulse into lclk unseen by timing and by the zero-delay
       simulation.
     - serious
     - The enables stay live. In ``gen2`` and ``gen1`` the unused PHY clock is stopped at the
       outputs of its gates by a clock-sense constraint. Each leg's gate is the kit's integrated
       clock gate, whose enable is timed against the live clock at both roots.
     - sign-off timing in ``gen2`` and ``gen1``, rate-switch simulation
     - rate-switch simulation passes on run P's routed netlist (3.333 ns); sign-off timing ran
       in ``gen2`` and ``gen1`` on run P, where the misses are data paths, not the legs' gates
   * - S5
     - An lclk reset lost the status of a host frame already accepted, so the emulator waited
       for ever. After an emulator reset, the status of an earlier frame was taken as that of
       the next one.
     - serious
     - The emulator half counts the frames whose last dword it has taken and that have no
       status. After an lclk reset it reports each with status 11, one per emu_clk cycle, ahead of
       later statuses. After an emulator reset the lclk side drops results until the first dword
       of the next frame is pulled.
     - ``+test=resets``
     - passed in the sign-off's bench run (runs/bench.rst)
   * - S6
     - In shift mode the mux enables follow the scan data, so a PHY clock running or parked
       high corrupts the chains. A shift simulation with the PHY clocks at 0 would not show it.
     - serious
     - test_mode forces the enables of both functional legs low at both roots, and the select
       synchronizers take scan_clk through clock muxes of their own. The shift simulation runs
       with the PHY clocks toggling and again with them held high.
     - scan shift simulation
     - failed at first with the PHY clocks held high: a gate's latch takes the forced-off
       enable only while its clock is low. A nor2b after each functional gate now holds the leg
       low in test_mode; run P's routed netlist then passed with the PHY clocks toggling and
       held high

Review of the crossbar pipeline
===============================

A register stage at each SRAM column, with one more cycle of read latency and a copy of every
write head at each column, was proposed after run Q's setup misses on the read return. It was
reviewed against the requirements and the changed specification alone, and then withdrawn
because global routing failed with it (``runs/crossbar_pipeline.rst``). The design as built has
no column stage, so the rows below record the review and why none of its fixes was needed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - C1
     - A port's last read of one Data FIS waits at a busy bank while its first read of the next
       FIS is granted at another bank in the same cycle, and the column and port ORs merge the
       two words.
     - serious
     - None needed: a port presents one read request (one page and word) at a time and holds
       it until granted, so it never has two grants in one cycle, with or without the stage.
     - the page buffer's read interface, one request per port
     - by construction; no test aims at it
   * - C2
     - With the added cycle and three read-ahead slots, reads that wait three to six cycles at a
       bank give replay 0.40 to 0.5 dwords per lclk cycle, against the 0.5 of Gen1 line rate.
     - moderate
     - Withdrawn with the stage. The design as built keeps a read latency of r + 4.
     - ``+test=gen1``
     - not applicable
   * - C3
     - A dword held until a later one is read, if "read" means returned, lengthens each slot
       and lowers the replay rate further.
     - moderate
     - Withdrawn with the stage.
     - none
     - not applicable
   * - C4
     - The pipeline raised the starting utilization of the frozen core from 62.0% to 64.5%.
     - moderate
     - Withdrawn with the stage.
     - floorplan check
     - not applicable
   * - C5
     - A short emulator reset can end the flush before reads already granted have returned,
       so stale words could arrive after it.
     - moderate
     - Raised against the pipeline's r + 5. In the design as built a Data FIS ends only when
       no read is outstanding, and returned words are not pushed while flushing. The case of a
       flush shorter than the read latency was not worked through cycle by cycle.
     - ``+test=flush``
     - passed in the simulator and in the sign-off's bench run (runs/bench.rst). Its flushes
       lasted 2 and 3 lclk cycles, a read granted before the flush returned after it in 12 of the
       24 port resets, and every stream resumed at a FIS boundary with the right data and counts.
   * - C6
     - The grant loop (request, bank arbiter, head pop) still crosses the band in one cycle,
       with no derived budget.
     - minor
     - This path is in the design as built. It is timed by the sign-off and closed by the
       layout (``runs/closure.rst``), without a derived budget in the specification.
     - sign-off timing, gen2
     - see the closure runs
   * - C7
     - The wiring count across the band used the planned outline and one 64-bit bus per port.
     - minor
     - Withdrawn with the stage.
     - global route
     - not applicable
   * - C8
     - The new select and column registers had no stated reset, so old read data could appear
       in the first cycle after an lclk reset.
     - minor
     - Withdrawn with the stage.
     - ``+test=resets``
     - not applicable

Results on the release layout
=============================

Release 3.3 (run BK, ``runs/release.rst``) gives the following for the cases above that are
judged by the layout. The bench cases pass in the whole sign-off, with ``+test=flush`` covering
case C5.

.. list-table::
   :header-rows: 1

   * - Case
     - Result on run BK
   * - R10, scan_clk skew
     - 0.497 ns against 0.6 over all scan flops at the slow corner (insertion 2.466 ns against
       2.7), met. Release 3.2 had 0.627 ns, because the scan feeds had been set on the placement
       estimate; the port step sets them again on the routed wires.
   * - R11, lclk insertion at the PHY port registers
     - 1.140 ns against 1.1 (skew 0.279 ns), not met and listed, at the one port register placed
       1 mm east of the rest; the other 171 are within the limit. Release 3.2 had 1.373 ns.
   * - C6, the grant loop across the band
     - not met in ``gen2`` at the slow corner: -0.058 ns on 15 ends in the whole sign-off,
       worst into ``rd_data[203]``, on the read return and the bank address
       registers from replay (``runs/closure.rst``, runs BB to BG and BH to BK).
