Whole sign-off runs
===================

Two layouts of the committed flow at ``TAG_COUNT`` 10 went from the RTL to GDS and through the
whole sign-off in modes gen2, gen1 and shift, at the slow, typical and fast corners:

- **run P**: the first, with the test-mode stop on the functional clock legs, no ECO;
- **run Q**: the same flow with a tree on the scan_clk feed and the reset and feed trees kept
  from later repair. Run Q is the current layout.

.. code-block:: sh

   make gds
   signoff run signoff/harleston_ssa.toml -j 10 --record

Run Q's sign-off took 45 minutes (run P's 33 on 12 cores). ``runs/signoff.csv`` holds the
figures that run Q recorded; the sign-off command wrote it (``--record``). The verdict of both
was **SIGNOFF FAIL**: the layout is not signed off.

.. image:: layout_routed.png
   :width: 640
   :alt: routed layout of run Q, signal and clock wires shown, grid and fill hidden

Flow figures
------------

=================================== ============================ ============================
Stage                               Run P                        Run Q
=================================== ============================ ============================
synthesis                           115,332 cells                115,332 cells (same netlist)
global route, after repair          1,246 tracks over reserve    813 tracks over reserve
worst slack at global route         -0.575 ns (estimate)         -0.759 ns (estimate)
detailed route                      0 violations, 851 s          1 violation, 412 s
scan chains                         16 chains, 23,355 registers  16 chains, 23,355 registers
=================================== ============================ ============================

No gcell edge was short of raw tracks in either run. Detailed routing started with overflow over
the layers' reserve left; in run Q the router left one Metal Spacing marker on TopMetal1, a notch
within net37519 at (445.1, 1192.6) um. Its finishing pass and a reroute of that net alone did not
clear it. The sign-off's routing and DRC checks find the same place (listed).

Checks of run Q
---------------

Passed: lock, design, size, structure, equiv, bench (18 items), coverage (98.0% of lines, 97.7%
of branches), gatesim, mutants, rtl, crossings, placement, macros, grid, antenna, corners,
parasitics, power, ir, lvs, sdc, constrained, exceptions, goals. Not applicable: frozen,
rebuilt, levels, faults, record.

Failed or open, each now in ``signoff/pending``:

- **routing** and **drc**: the one TopMetal1 notch above (TM1.b, two markers at one place).
- **clocks**: failed only because its pending row had become empty; every item passed, and the
  row is removed. The 172 PHY port registers are listed as clocked apart for pin timing.
- **electrical** (open): slew over the limit on 43 pins at the slow corner (worst
  ``_117256_/B1``, 3.944 ns against 2.507 ns) and capacitance over the limit on 31 (worst
  ``u_page_buffer.u_bank_4.rdata[34]``, 587.5 fF against 300 fF).
- **slack** (open): the table below.

In run P, whose figures were also listed, the clocks check failed on scan_clk port skew (1.985 ns
against 0.6 ns) and the rtl check on ``design.json``, which gave hresetn as a synchronous reset;
both are mended.

Slack by mode and corner, run Q
-------------------------------

Worst slack in ns from the sign-off's own extraction; a negative value is a miss.

====== ======= ======= ====== ========= ======== ============ ===========
Mode   Corner  Setup   Hold   Recovery  Removal  Output setup Output hold
====== ======= ======= ====== ========= ======== ============ ===========
gen2   slow    -2.183  +0.218 +0.655    +0.543   +0.044       +0.773
gen2   typ     +1.076  +0.140 +2.931    +0.290   +0.859       +0.456
gen2   fast    +2.272  +0.037 +4.244    +0.162   +1.322       +0.214
gen1   slow    -1.312  +0.218 +2.343    +0.543   +2.470       +0.773
gen1   typ     +2.086  +0.140 +3.967    +0.290   +4.092       +0.456
gen1   fast    +3.825  +0.037 +4.786    +0.162   +4.520       +0.203
shift  slow    +3.008  +0.007 +3.090    +0.407   +7.236       +0.380
shift  typ     +6.995  -0.006 +7.043    +0.180   +8.928       +0.211
shift  fast    +9.303  -0.037 +9.340    +0.046   +9.837       +0.133
====== ======= ======= ====== ========= ======== ============ ===========

Run P, for comparison: setup -1.762 (gen2) and -0.926 ns (gen1) at the slow corner, gen2
recovery -0.053 ns, and in shift hold -1.619, removal -1.315 and output hold -0.068 ns at worst.
The scan_clk feed tree took shift from 2,190 hold misses to 3, and mended removal, output hold
and recovery. Setup at the slow corner moved from -1.762 to -2.183 ns in gen2; the worst paths
are other read-data paths of the same kind, and the change is not explained by the feed tree.

Excerpts of run Q's worst paths:

.. code-block:: text

   setup/gen2/slow: -2.1827 ns, u_page_buffer.read_select_q[39] to u_page_buffer.rd_data[209];
     2663 of 48350 endpoints miss, by 1286 ns in all
   setup/gen1/slow: -1.3121 ns, u_ahb_slave.reg_address[3] to u_settings.reg_rdata[2]
     (the hclk-to-lclk register read, bound by set_max_delay 6.666); 14 endpoints
   hold/shift/fast: -0.03706 ns, scan_in[12] to g_port[3].u_h2d_bridge.u_data_fifo.memory[15][27]/SCD;
     2 of 48354 endpoints miss
   hold/shift/typ: -0.005794 ns, scan_in[9] to u_page_buffer.u_free_list.current_bank_q[29]/SCD

Causes read from the paths
--------------------------

- Setup at the slow corner (run P's paths, read in full): repair before detailed routing judged
  nets by estimates. Routed and extracted, long nets carry up to three times that load (one 5-pin
  net of 1.28 mm half-perimeter was routed 2.2 mm and extracted at 0.6 pF against 0.2 pF
  estimated), and single-strength gates drive them, such as an ``sg13g2_a22oi_1`` with 144 fF
  taking 1.65 ns. Over all signal nets the routed length is 1.056 times the half-perimeter, so the
  misses come from a few long nets between the SRAM banks, the read select and the port read
  registers, and from the write buffers to the banks' write data.
- A repair of the routed layout on extracted parasitics (the router's own routed-timing repair,
  12 rounds allowed, 0.5 ns of setup margin) was tried on run P and gained nothing: its own
  reading went from -1.237 to -1.256 ns, and it stopped when its repairs changed nothing. These
  paths need shorter wires (placement or the bank-to-port structure), not buffers. It is not part
  of the flow.
- Shift hold in run P: the repair after global routing buffered the scan_clk feed as data, since
  scan_clk is parked in gen2, which put the emu_clk root's scan feed 1.5 ns behind the core
  root's. Run Q gives the feed a tree and keeps it.

Own checks on run Q's routed netlist
------------------------------------

- scan shift, ``make check-scan``: pass, 16 chains, PHY clocks toggling and held high, both lclk
  roots follow scan_clk;
- rate switch, ``make check-rate``: pass, shortest lclk phase 3.333 ns over four switches;
- X after reset, ``make check-x-layout``: pass;
- clock trees, ``make check-clock-tree`` (extracted): lclk core 3.075 ns insertion and 1.035 ns
  skew at the slow corner, scan_clk 3.596 ns and 0.730 ns (run P: 4.893 ns and 2.762 ns), both
  over their limits; the port branch, emu_clk and hclk within theirs;
- equivalence, ``make equivalence EQUIV_NETLIST=build/harleston_ssa/routed.def``: equivalent in
  both jobs;
- HOLD bound, ``make check-hold``: pass on all four ports, longest 8 lclk.
