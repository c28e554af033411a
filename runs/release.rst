Release 1.0 (run Y)
===================

Run Y is the release run: a clean clone of commit aed539e, ``make signoff SIGNOFF_ARGS=--record``
on this machine, with the flow on 8 threads (cores 0 to 7) and the sign-off on 12. It rebuilt
every stage from synthesis to GDS and produced the same layout as run W: the ECO passes read
the same figures before and after (gen2 setup -0.922 to -0.181 ns and shift hold -0.059 to
+0.101 ns in the router's reading).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 8 s
   * - floorplan, placement
     - 11 s, 51 s
   * - clock trees and scan balance
     - 90 s
   * - global route
     - 55 s (1,180 tracks over the reserve, none over free tracks)
   * - detailed route
     - 123 s (0 violations)
   * - routed ECO, gen2 and shift passes
     - 260 s and 103 s (0 violations)
   * - finish and GDS
     - 39 s
   * - whole sign-off
     - about 34 minutes

The sign-off's verdict was SIGNOFF FAIL:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         nets: 5 nets break an antenna rule: scan_in[0] on Metal4 at scan_input115248/A
         (ratio 612.21, at most 200.00), scan_in[1] on Metal5 (4262.58), scan_in[3] on
         TopMetal1 (1772.60) and 2 more
   FAIL  electrical   28 of 29 items passed   (only: the pending row is empty)
   OPEN  slack        61 of 63 items passed
         setup/gen2/slow_1p08V_125C: -0.57305 ns, u_page_buffer.read_select_q[11] to
         u_page_buffer.rd_data[56]; 561 of 48452 endpoints miss, by 66.69 ns in all
         output_setup/gen2/slow_1p08V_125C: -0.002513 ns, g_port[1].u_phy_port.tx_data_pin[5]
         to phy_tx_data_1[5]; 1 of 290 endpoints
   FAIL  drc          3 of 4 items passed     (only: the pending row is empty)
   FAIL  routing      6 of 7 items passed     (only: the pending row is empty)
   SIGNOFF FAIL harleston_ssa (not signed off): 23 passed

Every other check passed, among them bench (18 items), coverage (98.0% of lines, 97.7% of
branches), mutants (86.7% killed), gatesim, equiv, rtl, crossings, clocks, ir (0.158%, 1.89
mV), lvs, power (200.5 mW on the sustained workload), sdc, constrained and exceptions.

The antenna misses are new. ``flow/scan_inputs.tcl`` marks each scan input's net dont_touch
with its delay cell, so that the later repair keeps them, and leaves the cell's place to the
tool, which put it by the chain's first register. The long wire from the pin to the cell is
then on a net that the router's antenna repair may not change. Keeping only the cell and placing
it at its pin should cure it; that change was not run, and the release leaves it listed.

At commit aed539e ``make signoff`` stopped after the failing verdict, before the project's
checks. They were run on the same build with ``make checks``, and ``make views`` built the
hand-off views from its final database and the sign-off's extraction. The target now runs the
checks whatever the verdict.

.. list-table:: The project's checks on run Y's routed netlist
   :header-rows: 1

   * - Check
     - Result
   * - X after reset, synthesized and routed netlists
     - pass
   * - scan shift, 16 chains, PHY clocks toggling and held high
     - pass
   * - rate switch, zero delay, four switches with the link idle
     - pass, shortest lclk phase 3.333 ns, no phase under 3.3 ns
   * - HOLD bound, four ports
     - pass, longest 8 lclk against 10
   * - clock-tree insertion and skew
     - fails: lclk core skew 0.820 ns (0.8), lclk port insertion 1.139 ns (1.1), scan_clk
       skew 0.659 ns (0.6); every other group and figure within its limit

The views (``make views``) hold the merged GDS, the LEF abstract, the Liberty views of gen2 and
gen1 at the slow and fast corners, the routed netlist with and without supplies, SPEF at three
corners, the flattened SDC of each mode and the PHY pin order. Compared with the README's table,
every figure there is this run's or run W's, which is the same layout.

The mutants check passed with 86.7% of mutants killed, and it still prints eight survivors that
want better tests: the load condition of ``lclk_rdata_q`` in the settings handshake
(``rtl/ssa_ahb_slave.sv``), a bank arbiter's ``write_last_q`` stuck at 1, ``read_enable_q``
stuck at 1 in banks 1 and 4, bit 1 of the page buffer's read wait counter stuck at 0, the
reset synchronizer's test bypass, the R_IP primitive's decode, and the replay engine's
``buffer_last_half`` update. None was given a new test in this release.
