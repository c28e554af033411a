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
