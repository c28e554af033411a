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
