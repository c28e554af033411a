Whole sign-off of run P
=======================

Run P is the first layout of this flow that reached GDS: the committed flow at ``TAG_COUNT`` 10,
with the test-mode stop on the functional clock legs, through synthesis, placement, clock trees,
global and detailed routing, fill and GDS, with no ECO. The whole sign-off ran on its
``final.def`` and ``final.gds`` in all three modes, at the slow, typical and fast corners:

.. code-block:: sh

   make gds
   signoff run signoff/harleston_ssa.toml -j 12 --record

It took 33 minutes. ``runs/signoff.csv`` holds the figures that the run recorded; the sign-off
command wrote it (``--record``). The verdict
was **SIGNOFF FAIL**; the layout is not signed off.

.. image:: layout_routed.png
   :width: 640
   :alt: routed layout of run P, signal and clock wires shown, grid and fill hidden

Flow figures of run P
---------------------

=================================== ======================================================
Stage                               Result
=================================== ======================================================
synthesis                           115,332 cells (106,144 without buffers and ties)
global route, first pass            622 tracks over the layers' reserve, none over raw tracks
global route, after repair          1,246 tracks over the reserve, none over raw tracks
detailed route                      0 violations after 851 s on 8 threads (wall time of the
                                    route stage); 0 antenna violations
scan chains                         16 chains, 23,355 scan registers
=================================== ======================================================

Detailed routing was started with global-route overflow over the reserve still left. The router
cleared it: the final report holds no violation.

Checks
------

Passed: lock, design, bench (18 items, ``+test=cut`` among them), coverage (98.0% of lines,
97.7% of branches), size, structure, equiv, crossings, placement, macros, grid, corners, sdc,
constrained, exceptions, goals. Not applicable: frozen, rebuilt, levels, faults.

Failed only because a pending row named an item that now passes (the rows are removed):
mutants, gatesim, routing, antenna, power, ir, drc, lvs, parasitics, record.

Failed on the design:

- **rtl**: ``sync/hresetn``. ``design.json`` gave hresetn as a synchronous reset, but it resets
  the AHB slave's registers asynchronously, as the specification says. ``design.json`` now says
  so.
- **clocks**: port skew. In gen2 and gen1 all 172 PHY port registers are clocked 1.8 ns ahead of
  the mean arrival (0.96 ns against 2.76 ns at the slow corner). That is the plan's port branch,
  whose budgets count from the PHY clock at the pin; they are now listed under
  ``[[timing.offset]]``. In shift, scan_clk reaches port registers up to 1.985 ns from the mean
  at the slow corner (limit 0.6 ns, 2,819 of 8,554 registers), because repair buffers on the
  scan_clk feed delay the emu_clk root.
- **electrical**: slew over the limit on 61 pins at the slow corner (worst the address pins of
  SRAM bank 7, 2.125 ns against 0.595 ns) and capacitance over the limit on 18 (worst 481 fF
  against 300 fF on ``u_page_buffer.u_bank_6.rdata[36]``).
- **slack** (open, listed): see below.

Slack by mode and corner
------------------------

Worst slack in ns from the sign-off's own extraction (``signoff help timing``); a negative value
is a miss.

====== ======= ======= ====== ========= ======== ============ ===========
Mode   Corner  Setup   Hold   Recovery  Removal  Output setup Output hold
====== ======= ======= ====== ========= ======== ============ ===========
gen2   slow    -1.762  +0.155 -0.053    +0.539   +0.015       +0.677
gen2   typ     +1.545  +0.084 +2.465    +0.288   +0.846       +0.393
gen2   fast    +2.360  +0.031 +3.913    +0.162   +1.307       +0.208
gen1   slow    -0.926  +0.155 +2.248    +0.539   +2.637       +0.677
gen1   typ     +2.273  +0.084 +4.009    +0.288   +4.119       +0.393
gen1   fast    +3.911  +0.031 +4.763    +0.162   +4.538       +0.200
shift  slow    +4.565  -1.619 +3.430    -1.315   +6.058       -0.034
shift  typ     +7.964  -1.073 +7.256    -0.863   +8.190       -0.068
shift  fast    +9.899  -0.786 +9.455    -0.617   +9.352       -0.051
====== ======= ======= ====== ========= ======== ============ ===========

Excerpts of the worst paths:

.. code-block:: text

   setup/gen2/slow: -1.7619 ns, u_page_buffer.write_port[1].u_write_buffer.head_page[3] to
     u_page_buffer.u_bank_0.wdata_q[24]; 2148 of 48350 endpoints miss
     ... 6.4 ns of logic and wire, of which 1.65 ns in one sg13g2_a22oi_1 driving 144 fF
   setup/gen1/slow: -0.92649 ns, u_ahb_slave.reg_address[9] to u_settings.reg_rdata[7]
     (the hclk-to-lclk register read, bound by set_max_delay 6.666)
   recovery/gen2/slow: -0.053015 ns, u_reset_sync_lclk_fifo.stage2_q to
     g_port[3].u_d2h_bridge.u_fifo.u_sync_read_pointer.stage1_q[0]/RESET_B; 7 of 5989 miss
   hold/shift/slow: -1.6194 ns, scan_in[12] to g_port[3].u_h2d_bridge.u_data_fifo.memory[15][27]/SCD;
     2190 of 48354 endpoints miss
   hold/shift/fast: -0.78638 ns, core-tree register to a synchronizer on the emu_clk tree;
     scan_clk reaches the emu_clk root through two repair buffers (339 fF and 355 fF) and arrives
     1.5 ns after the core root
   removal/shift/slow: -1.3151 ns, emu_reset_n to u_reset_sync_emu.stage1_q/RESET_B

Causes read from the paths
--------------------------

- Setup at the slow corner: repair before detailed routing judged nets by estimates. Routed
  and extracted, long nets carry up to three times that load (one 5-pin net of 1.28 mm
  half-perimeter was routed 2.2 mm and extracted at 0.6 pF against 0.2 pF estimated), and
  single-strength gates drive them. Over all signal nets the routed length is 1.056 times the
  half-perimeter, so the misses come from a few long nets, not from detours everywhere.
- Shift hold and scan_clk skew: the scan feeds were balanced at the clock tree, but the
  repair after global routing buffered the scan_clk net as data (it is no clock in gen2), which
  put the emu_clk root's feed 1.5 ns late.
- Slew and capacitance: the same long nets, into the SRAM address and from the SRAM read data.

Own checks on run P
-------------------

Run on the routed netlist (``routed.def``):

- scan shift, ``make check-scan``: pass, 16 chains, PHY clocks toggling and held high, both lclk
  roots follow scan_clk;
- rate switch, ``make check-rate``: pass, shortest lclk phase 3.333 ns over four switches;
- X after reset, ``make check-x-layout``: pass;
- equivalence, ``make equivalence EQUIV_NETLIST=build/harleston_ssa/routed.def``: equivalent in
  both jobs.
