Testbench on the RTL
====================

The sign-off's bench check (``signoff run signoff/harleston_ssa.toml --only lock,design,bench``)
built the testbench in Verilator and passed all ten runs on the RTL at TAG_COUNT 13, in 408 s
including the build. It recorded these figures:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 408 s
   figures: bench_rx_line_rate_pct=100 bench_hold_response_lclk=8

In the hold run the four ports answered 22, 39, 30 and 23 uncontended HOLD events within 8 lclk
cycles at most, and 3 contended events (an ALIGN pair under way) within 10:

.. code-block:: text

   hold port 0: 22 uncontended events, longest 8 lclk; 0 contended, longest 0 lclk
   hold port 1: 39 uncontended events, longest 8 lclk; 1 contended, longest 8 lclk
   hold port 2: 30 uncontended events, longest 8 lclk; 0 contended, longest 0 lclk
   hold port 3: 23 uncontended events, longest 8 lclk; 2 contended, longest 10 lclk

The workload, at Gen2 with four ports each streaming 16 KB within the
burst bound while the emulator drains at 50 MHz, stalled no drive. Run one at a time the ten runs
took 24.9 s of simulation in all.

Before the runs passed, the testbench found these departures from the specification, each
mended in the RTL or, where the specification was settled the other way, in the documents:

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - PAGES_N read 1 at idle, expected 0
     - the router keeps one spare page for line rate
     - specified (1 at idle once the spare is taken)
   * - read data not 0 with an ERROR response
     - the AHB slave kept the last read data
     - read data cleared at the address phase
   * - TX words 7B4A in lclk reset, expected 0
     - the framer reset to the ALIGN word
     - reset value 0
   * - receive FIFO assertion with a drive past the run-on bound
     - the assertion forbade an overflow that the link reports as a bad CRC
     - assertion removed, overflow case kept in the overrun run
   * - Data FIS of a READ DMA flagged with an error in gen1
     - the testbench issued a non-queued command with a queued one outstanding
     - testbench follows the ATA rule

Mutants (``signoff run ... --only mutants``): the first draw caught 24 of 30 and 13 of 20 in
control logic. Tests added for a PIO Setup whose Data FIS runs past its count and for a
test-mode phase of the resets run brought this to 25 of 30 (bar 26, not met) and 15 of 20 (bar
14, met). The survivors are listed in the pending list with the cases still to write.

Not run on this record: gate-level simulation and coverage.

Short emulator resets
---------------------

The flush run (``+test=flush``) covers review case C5 on the design as built, where the read
return has no column stage and a read granted in cycle r returns in cycle r + 4. Each of its six
rounds starts a one-sector queued read on every port, with the emulator taking a dword in 55, 70,
85 and 100% of its cycles on ports 0 to 3, and pulses ``emu_reset_n`` low for 1 ns once every port
is in mid-frame. The pulse ends 0.2 to 4.5 ns before an emu_clk edge, so the emulator side is in
reset for little more than one emu_clk cycle. After each pulse every port gets one more queued
read, and the run checks the streams against the frames sent, ``LOST_N``, ``ABANDONED_N`` and the
idle page count.

A trace of the replay engine in the simulator (a copy of the testbench that prints its internal
signals, not committed) gave these flushes:

.. list-table::
   :header-rows: 1

   * - Round
     - Rate
     - Flush (lclk cycles)
     - Ports with a read in flight when the flush ended
   * - 1
     - Gen2
     - 3
     - 1, 3
   * - 2
     - Gen2
     - 3
     - 0, 1, 2
   * - 3
     - Gen2
     - 3
     - 2, 3 (both granted in the first cycle of the flush)
   * - 4
     - Gen1
     - 2
     - 1, 2, 3
   * - 5
     - Gen1
     - 2
     - 1
   * - 6
     - Gen1
     - 2
     - 3

In all 12 cases the word returned after the flush and was dropped, because replay goes on
discarding until the FIS under replay has ended. Every stream resumed at a FIS boundary, each
round raised ``ABANDONED_N`` by one on every port, and the FISes skipped equalled ``LOST_N`` plus
``ABANDONED_N``. The run simulates 95 us.

The sign-off's bench check at ``TAG_COUNT`` 10 (``signoff run signoff/harleston_ssa.toml --only
bench``, two cores) passed all twelve runs, 19 of 19 items in 516 s with the build. The flush run
took 0.39 s of the 19.3 s of simulation.

.. code-block:: text

   PASS  bench        19 of 19 items passed, 516 s
   figures: bench_rx_line_rate_pct=100 bench_hold_response_lclk=8

The run was also made against three altered copies of the replay engine in the build folder. With
returned words dropped only while the flush itself lasts, the flush run failed on ports 1 and 3
with an old word at the head of the next Data FIS, while the resets run, whose emulator reset lasts
more than 20 emu_clk cycles, passed:

.. code-block:: text

   BENCH FAIL 12731.7 ns: port 3: data 128 dword 1 is e8fad32a, expected e7ead6ac
   BENCH FAIL 13651.7 ns: port 1: data 128 dword 1 is 732bf673, expected 11238da4

With the discard of the rest of the FIS under replay taken out, both runs failed.

Not reached: a discarded Data FIS whose walk ends while its last reads are in flight. Its end
waits for the tail page's free, which in every trace came later than the last read's return, so the
third copy, which ends the FIS without waiting for outstanding reads, passed both runs.

Directed tests of the port defects
----------------------------------

Nine defects at the ports were mended together: frame ends lost at a link loss, at link_enable 0
and at a full receive FIFO, a frame whose EOFp was lost to a decode error left unanswered, stale
handshakes after the adapter's own SYNC escape, FISes left queued by an emulator reset, the Gen1
replay rate, PHY pins without a reset of their own, and FIFO halves and the AHB state machine
reset across domains. Each has a directed test written from the specification by someone other
than the author of its mend. The twelve runs of the sign-off's bench are its limit, so a run may
now name several tests (``+test=a,b,c``), which run one after another from power-up in one
simulation, with every model cleared and every process the last test left stopped between them.

Every test below was run in the simulator alone and inside its grouped run, on the RTL of release
2.4 and on the mended RTL. Each failed on the first and passed on the second:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - First failure on the RTL of release 2.4
   * - link_loss
     - ``port 2: data 27 cut by SYNC arrived without error``, then SDB FISes of 3 and 7 dwords
   * - link_disable
     - ``port 2: data 50 cut by SYNC arrived without error``, then ``port 2 not quiet after 40 us``
   * - fifo_full_end
     - ``port 0: data 300 overrun past the receive FIFO arrived without error`` (165 dwords merged
       with the next SDB FIS)
   * - eof_decode_error
     - ``port 2 not quiet after 40 us`` (the adapter answers WTRMp with R_IPp)
   * - escape_handshake
     - ``lane 0: SOF after X_RDY without an R_RDY answer to an X_RDY``
   * - discard
     - ``discard 0 (30 ns reset): port 0: 2 of the 3 FISes queued at the reset reached the
       emulator``, and ``LOST_0 rose by 0, expected 2``, at resets of 30, 170 and 750 ns
   * - drain
     - ``drain: port 0 replays 0.490 dwords per lclk cycle at Gen1, floor 0.52`` (0.667 after the
       mend, the 50 MHz stream's own limit)
   * - reset_switch_pins
     - ``lane 0: tx 7b4a k 00 control 000 in the lclk reset 14 ns after the RATE write``
   * - reset_lclk_crossing
     - ``port 0: fis_h2d_ready changed 19.950 ns after the last emu_clk edge, with lclk_reset_n 0``
   * - reset_ahb_error
     - ``write 100 with the lclk reset 0.05 ns before data-phase edge 2: HREADYOUT 0 HRESP 1 after
       that edge, expected no change``

Two defects show only inside the design. In a four-state simulation the PHY port takes its
reset values at the first unknown lclk edge, so reset_power_pins passes on the old RTL there. In
the sign-off's two-state build it fails on the old RTL (control 000 on every lane), but on the
mended RTL as well: with every register starting at 0 and ``lclk_reset_n`` low from time zero,
the port's reset synchronizer never rises, so its output has no falling edge and the
asynchronous reset of the port registers never acts. The CI rehearsal of the mended RTL showed
this (``lane 0: tx 0000 k 00 control 000 in the lclk reset at power-up``), and the test left the
sign-off's bench runs for the probe check below, which sets a power-up state in four states. An
emulator reset's asynchronous clear of the lclk halves changes no pin. ``make check-reset-probes`` therefore runs
reset_power_pins, reset_emu_crossing and reset_lclk_crossing with a probe module beside the bench
(``tb/ssa_tb_reset_probes.sv``, outside the sign-off's bench). It sets a power-up state in the
port registers and the clock mux and watches the FIFO halves and the bridges for changes between
their own clock edges. On the RTL of release 2.4 all three fail:

.. code-block:: text

   reset_power_pins       fail
                          BENCH FAIL 100.0 ns: lane 0: tx a5c3 k 11 control 110 in the lclk reset at power-up, expected 0, 00, 001
   reset_emu_crossing     fail
                          BENCH FAIL 6341.3 ns: port 1: the h2d FIFO's read_valid changed 6.616 ns after the last lclk edge, with lclk_reset_n 1 and emu_reset_n 0
   reset_lclk_crossing    fail
                          BENCH FAIL 15291.6 ns: port 0: the h2d FIFO's write_ready changed 19.950 ns after the last emu_clk edge, with lclk_reset_n 0 and emu_reset_n 1
   RESET PROBE CHECK FAIL

On the mended RTL the same check passes, with 23,875 lclk-side and 364 emulator-side changes
watched in reset_emu_crossing.

Not covered by a directed test: a frame whose SOFp is lost to a decode error (the receiver now
answers WTRMp with R_ERRp in RX_READY as well; seen only in a simulation of the link pipe alone),
an emulator reset that meets an inline FIS still being written, a FIS that arrives while a long
emulator reset is held (it is replayed after the flush), and clock-mux leg enables that power up
at 1. The drive model can miss a one-dword host SYNCp while it sends its own ALIGN pair, so
reset_emu_crossing lets port 1's read wait for its write's status after each reset.

Surviving mutants
-----------------

The sign-off's mutant check on the current RTL caught 26 of 30 mutants in its draw over all logic
and 15 of 20 in control logic. Each of the nine survivors was applied by hand to a scratch copy of
the RTL, on the named instance only and switched on at run time, and the twelve bench runs were
made on the sign-off's two-state build of that copy. Two survivors now fail through new tests. The
other seven pass all twelve runs and change no pin behaviour that the specification states, for
the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Mutant
     - At the pins
     - Test and first failure
   * - ``ssa_rx_fifo.sv`` line 30, ``full`` stuck at 0 on port 2
     - A payload dword past the last free entry is stored over unread ones, and the frame is
       answered with R_OKp. The overrun run's long run-on on port 2 has the drive send a bad CRC
       as well, so its R_ERRp never showed the loss.
     - fifo_full_end, now on every port: ``lane 2: R_OK for data 300 sent with a bad crc, a decode
       error or a run-on past the limit``
   * - ``ssa_link_pipe.sv`` line 118, FIFO threshold term of ``hold_needed`` stuck at 0 on port 3
     - R_RDYp is sent while the receive FIFO is at its threshold, whenever ``rx_hold`` falls for a
       cycle, and the FIFO overflows.
     - fifo_threshold: ``lane 3: R_ERR for vendor fis sent with a good crc``
   * - ``ssa_lp_pkg.sv`` line 63, R_IPp decoded as an unknown primitive on port 0
     - None. No state of the link acts on R_IPp, and both codes pass the receive filter alike.
     - none possible
   * - ``ssa_sram_bank.sv`` line 21, read enable stuck at 1 in bank 1, and in bank 4
     - None. A write becomes write-through, which changes the macro's output at the write's own
       edge. A read's data is captured one edge after its access, which is the earliest edge of the
       next access, so the capture register still takes the read value. Only power changes.
     - none possible
   * - ``ssa_ahb_slave.sv`` line 200, load condition of ``lclk_rdata_q`` inverted
     - None in a zero-delay simulation. ``reg_rdata`` takes the read value at least two hclk edges
       before the acknowledge is seen and holds it until the next request, which comes only after
       an address phase that switches ``ahb_rdata`` away from ``lclk_rdata_q``. The register then
       samples a crossing while it may change, which is a matter for the crossing checks.
     - none possible
   * - ``ssa_replay_engine.sv`` line 395, ``flush_seen`` not reset on port 3
     - None. It can only suppress the ``flush_start`` pulse in the first cycle after an lclk
       reset, when that reset has emptied the order queue and replay. Every later entry takes its
       flush mark when it is pushed.
     - none possible
   * - ``ssa_bank_arbiter.sv`` line 59, ``write_last_q[0]`` stuck at 1 in bank 3
     - Timing only. After each write grant ports 0 and 2 come first, so ports 1 and 3 wait while
       either of them has a write waiting. Every write is still granted, and the bank's throughput
       and the read rules are unchanged. Only the cycle in which HOLDp starts can move, when
       several ports back up at bank 3 near full, and the specification bounds no such case.
     - not written
   * - ``ssa_page_buffer.sv`` line 111, read wait count never reaching 3
     - Timing only. A read that has waited three cycles is no longer promoted, but the write-run
       limit and the readers' rotation still grant every read, a few cycles later when two replay
       reads and a write stream meet at one bank. The specification gives no pin bound for the
       d2h beats under that load.
     - not written

fifo_threshold stops replay on every port and queues ten 7-dword inline FISes behind the
dword store, with the drive running on 20 dwords after each HOLDp. The emulator then takes a
dword in 3% of its cycles for 30 us, so ``rx_hold`` falls for single cycles while the receive
FIFO still holds most of a FIS. On the mutant the first FIS is answered with R_ERRp 20 us after
the test starts. The test runs after hold in the fourth run (``+test=hold,fifo_threshold``).

Both new tests pass on the unaltered RTL in the two-state build and in the four-state simulator,
with the same check counts (341 in the hold run, 612 in the link run). All twelve runs pass in the
two-state build. Their times, in two passes one run at a time on a machine running other jobs,
were these:

.. list-table::
   :header-rows: 1

   * - Runs
     - Simulated
     - CPU time, first pass
     - CPU time, second pass
   * - before
     - 3,482 us
     - 49.3 s
     - 56.9 s
   * - after
     - 3,566 us
     - 43.4 s
     - 58.5 s

The machine's load moved the totals more than the change did. Timed alone three times each, the
hold run took 1.0 to 1.4 s before and 1.6 s after, and the link run 2.2 to 3.4 s before and 2.4 to
2.5 s after, so the new tests add about 0.8 s to the twelve runs.

The sign-off's bench, coverage and mutant checks then ran on commit 1ab1f71, which holds both
tests. Mutants 23 and 103 were caught there, which gives 27 of 30 (90.0%) and 16 of 20 (80.0%),
and the other seven survived as above. Tests for the two timing-only mutants were not written.

Handshakes after the adapter's own SYNC escape
----------------------------------------------

Two more defects followed an emulator reset that ends a host frame with the adapter's SYNC
escape. A drive that keeps its SYNCp run going under CONTp sent the adapter no new primitive
dword, and the escape waited for one for good. And an R_RDYp that the drive had sent before it
saw the escape still started the next host frame, which the drive's answer to the escape then
ended with status 10. Both were mended in the link state machine (an answer counts from the
fourth dword received after the adapter's primitive began, and the drive's X_RDYp ends the
escape as well). The drive model's SOFp check now takes any R_RDYp dword sent after the drive
received the X_RDYp, a run continued by CONTp included, and a port setting lets the drive drop a
late answer when the X_RDYp is withdrawn.

Both tests were written from the specification by someone other than the author of the mend.
Each ran in the four-state simulator on the RTL of commit f85456c (the RTL of release 3.0) and on
the mended RTL. Each failed on the first and passed on the second:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - First failure on the RTL of release 3.0
   * - escape_continued_sync
     - ``escape_continued_sync at Gen2, X_RDY + 2 dwords, 1 ns pulse, drive frame 0: no status
       for the new host frame within 10 us, STATUS_0.link_state 12`` (Gen1 the same)
   * - escape_stale_ready
     - ``lane 0: SOF after X_RDY without my R_RDY answering this X_RDY (X_RDY at word 949, my
       R_RDY since none, last R_RDY run from word 933, SOF at word 953)``, in 7 of 9 rounds at
       Gen1 and 3 of the first 4 at Gen2, where the test stops at 40 failures

escape_continued_sync runs four rounds at each rate, with host frames of 5 to 38 dwords, the
drive not ready for 60 to 90 dwords, and emulator resets of 1 to 30 ns from 2 to 20 dwords after
the X_RDYp. In two rounds of each rate the drive also announces a frame of its own, which must
reach the emulator. escape_stale_ready runs nine rounds at each rate, with the reset 8 to 10
dwords after frame A's X_RDYp and pulses of 13 to 25 ns. Both run in the eleventh run after
escape_handshake. On the mended RTL all twelve runs pass in the four-state simulator, and the
eleventh passes in the sign-off's two-state build too (878 checks, 0 failures, in both).

In the whole sign-off of release 3.1 the bench passed all twelve runs in 344 s, coverage was
98.30% of lines and 97.94% of branches, and the mutant check caught 27 of 30 and 16 of 20, with
the same seven survivors as in Surviving mutants above.

Answers from a drive behind PHY and cable latency
-------------------------------------------------

The fourth dword after the adapter's primitive is the first that a drive at the pins can have
sent after seeing it. A drive behind PHY and cable latency keeps showing what it sent before for
up to the 20-dword round trip that the run-on rule allows, so its R_RDYp for a frame that an
emulator reset had aborted, or its idle SYNCp from before a loss of lock, still started the next
host frame. The count was also cleared only by the new primitive's start, a cycle after ESCAPE
was entered, so the escape could end in its first cycle on the count left from the X_RDYp. The
link state machine now counts an answer from the 24th dword received after the primitive began,
and the count restarts on a change of state and while the receiver is not locked. State 1 also
leaves on the drive's X_RDYp, since a drive that regains lock may send SYNCp for a dword and then
announce a frame of its own: with the SYNCp alone, three existing tests (link_loss, link_disable
and registers) hung in state 1 on the first form of the mend.

The drive model now has a latency of whole dwords each way, 0 by default, as delay lines between
the adapter's pins and the drive. It checks that an SOFp leaves the adapter only after the
drive's own R_RDYp for that X_RDYp has reached the pins, and a drive that gets an unanswered
SOFp keeps sending SYNCp, as a SATA drive would. A frame with a decode error or a loss of lock
fails its check when latency is set, because those PHY status bits are not delayed with the
words.

Both tests were written from the specification by someone other than the author of the mend.
They run at the end of the twelfth run, after the reset tests, since the sign-off takes at most
twelve runs. Each ran in the four-state simulator on the RTL of commit 7851bb3
(release 3.1) and on the mended RTL, and failed on the first and passed on the second:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - First failure on the RTL of release 3.1
   * - latency_emu_reset
     - ``lane 0: SOF left the adapter at pin word 563 before my R_RDY for its X_RDY had reached
       the adapter``, then status 10 for frame B and ``TX_ERROR_0 rose by 1, the drive ended 0
       frames with R_ERR or SYNC``, in 5 Gen2 and 3 Gen1 rounds before the 40-failure stop
   * - latency_lock_loss
     - ``lane 1: SOF after X_RDY without my R_RDY answering this X_RDY (X_RDY at word 513, my
       R_RDY since none, last R_RDY run from word 505, SOF at word 529)``, in the rounds with the
       loss at words 13, 17 and 21 before the 40-failure stop

latency_emu_reset starts with the reported case (Gen2, lane 0, 7 dwords each way, the emulator
reset at word 28 of frame A) and runs 8 Gen2 and 4 Gen1 rounds with the latency drawn from 2 to 7
dwords each way and the reset placed while the drive's R_RDYp is on its way to the adapter.
latency_lock_loss runs on lane 1 with frame B queued behind A and ``rx_locked`` low from word 13,
17, 21 or 25 for 8 to 14 words, at 4 and 6 dwords each way at Gen2 and 4 at Gen1, then the
reported case (4 dwords, loss from word 19 for 14 words) and four rounds in which the drive
announces a frame of its own. Every round checks that frame B gets a status and R_OKp from the
drive, that no SOFp comes without the drive's own R_RDYp, and that ``TX_ERROR_N`` rises only for
frames that the drive itself ended.

Some rounds of each test pass on the RTL of release 3.1 as well. The reported case of loss of
lock is one of them, which the report gives as failing about one attempt in six. The latency is
changed only while the port is quiet, and in the lock-loss rounds the drive's own frame is queued
at a word worked out from the latency and the drive's R_RDYp delay rather than from the drive's
state. On the mended RTL every run passed in the four-state simulator, first with the two tests
as a thirteenth run and then with the twelfth run holding them (3,018 checks, 0 failures), and
the two tests passed in the sign-off's two-state build with the same check counts and end times
as in the four-state simulator.
