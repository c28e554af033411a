Releases
========

Release 3.3 (run BK)
--------------------

Run BK is the layout of commit b540662: the RTL, placement and routes of release 3.2 (run BE), with
the routed ECO reordered. The clock leaf step now comes first and the gen2 pass follows it, with no
rounds beyond three. A new step then rebuilds the PHY port registers' clock tree and sets the
scan_clk feeds again on the routed wires, and the hold and shift passes follow (``runs/closure.rst``,
runs BH to BK). The layout was built on 8 threads from run BE's filled routed database, in scratch
clones whose RTL, constraints, tools and flow scripts equal those of commit b540662 but for
comments in ``flow/config.mk``, ``tools/eco.tcl`` and ``flow/flow.mk``: the clock leaf step and the
gen2 pass ran as run BI (cores 7 to 14), the steps after them as run BK (cores 0 to 7). The stages
before the routed ECO are run BE's (synthesis 116,378 cells, global route 1,157 tracks over the
reserve, detailed route 0 violations).

.. list-table::
   :header-rows: 1

   * - Step of the routed ECO
     - Wall time
   * - clock leaf step (seven register clock pins on two new leaves)
     - 171 s (0 violations)
   * - gen2 pass, -0.765 to -0.083 ns by the flow's extraction
     - 2,819 s (0 violations)
   * - port tree and scan feeds
     - 245 s (0 violations)
   * - gen2 hold and shift passes
     - 229 s and 278 s (0 violations)
   * - last look at the clock pins (none over the limit)
     - 81 s
   * - finish and GDS
     - 86 s

The routed DEF's sha256 begins 1d96b897a15a.

On the routed layout the project's checks gave (``make checks`` on cores 12 to 14 beside the
sign-off):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - X after reset, synthesized and routed netlists
     - pass
   * - scan shift through the 16 chains
     - pass (23,478 registers on chains)
   * - rate switch, shortest lclk phase
     - pass, 3.333 ns at the core and port roots
   * - HOLD bound
     - pass, 8 lclk on every port (bound 10)
   * - reset probes on the RTL
     - pass (27,536 lclk-side and 316 emulator-side changes watched)
   * - clock trees, slow corner
     - FAIL without the pending row, OPEN with it: lclk port 1.140 / 0.279 ns (insertion over
       1.1), lclk core 2.481 / 0.735 ns, scan_clk 2.466 / 0.497 ns, emu_clk 1.240 / 0.202 ns,
       hclk 1.369 / 0.173 ns

Whole sign-off
~~~~~~~~~~~~~~

The sign-off command ran from a clone of commit b540662 with the pending list of release 3.3, on
run BK's GDS and final DEF (``signoff run signoff/harleston_ssa.toml -j 12 -D
layout=build/harleston_ssa/final.def --record``, cores 0 to 14, with the project's checks above on
cores 12 to 14 for their first 20 minutes). It took 76 minutes and ended SIGNOFF OPEN, with 28
checks passed and slack open:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 2284 s
   OPEN  slack        62 of 63 items passed, 2301 s
         fail setup/gen2/slow_1p08V_125C: -0.057531 ns (at least 0), u_page_buffer.read_select_q[40]
         to u_page_buffer.rd_data[203]; 15 of 48608 endpoints miss, by 0.2954 ns in all [open: ...]
   PASS  mutants      2 of 2 items passed, 2676 s
   PASS  ir           2 of 2 items passed, 2705 s
   PASS  rtl          7 of 7 items passed, 3679 s
   PASS  lvs          10 of 10 items passed, 3746 s
   PASS  drc          3 of 3 items passed, 3878 s
   PASS  routing      6 of 6 items passed, 4534 s
   SIGNOFF OPEN harleston_ssa (not signed off): 28 passed; open: slack; not applicable: frozen,
   rebuilt, levels, faults, record

The checks lock, design, size, structure, placement, bench, coverage, grid, equiv, crossings,
antenna, macros, gatesim, power, parasitics, corners, exceptions, constrained, clocks and sdc
passed as well. The five worst setup ends in ``gen2`` are ``rd_data[203]`` (-0.058 ns),
``rd_data[204]`` (-0.049 ns), bank 8's address register from replay (-0.034 ns), ``rd_data[57]``
(-0.027 ns) and ``rd_data[56]`` (-0.026 ns). Setup in ``gen1`` is +1.391 ns and in ``shift``
+7.021 ns, hold +0.077 ns or more (``gen1``, fast corner), and static IR drop 0.17% on VDD and
0.18% on VSS. ``runs/signoff.csv`` holds the run's figures. The figures that only the run's report
gives (recovery, removal, pulse width, gating, clock slew, coverage and power) were not read out
for this record. ``make views`` and ``make picture`` ran on the same build, the views with
this run's SPEF files.

CI of release 3.2
~~~~~~~~~~~~~~~~~

CI of the release 3.2 commit (08771f5) failed after 8,308 s, in the clock leaf step at the end of
the routed ECO, and that commit did not land. The step's log was not kept. The machine's disk had
4.5 GB free when this was found, because an analysis log of an earlier session had grown to 41 GB
in the build cache, and a clean build reaches about 8 GB by that step, so a full disk is the likely
cause. It was not reproduced. The log was removed.

CI rehearsal
~~~~~~~~~~~~

A clean clone of commit ce53337, run BJ's flow (the port step ahead of the gen2 pass, with
leaves of up to 22 registers), ran ``.ci/run`` with an empty environment, on a machine shared
with the whole sign-offs of runs BJ and BK and with run BK's layout steps. It rebuilt run BJ's
layout: its routed slack read -0.072339 ns in ``gen2`` on 11 ends, equal to run BJ's whole
sign-off, the equivalence proof of the routed layout was EQUIVALENT, and the project's own checks
and the clock-tree check passed with every bad input failing. It failed at its end, as it had to,
on the pending list of that commit, whose row for PHY output setup no longer named a miss. Its
stages took 1,994 s to the end of global routing, 4,692 s for detailed routing and the routed ECO
(gen2 pass 3,440 s) and 1,668 s after them, 140 minutes in all. It was paused for a further 21
minutes while the sign-off of run BJ ran DRC and LVS, after the kernel had killed run BI's
sign-off for memory. On run BE's rehearsal, with the machine to itself, the steps before detailed
routing took about 18 minutes and those after the routed ECO 19, so a CI run of release 3.3 on
its own should take about 115 minutes, against the 180-minute limit and the 30-minute aim. That
was not measured.

Release 3.2 (run BE)
--------------------

Run BE is the layout of commit d57de78: the RTL of release 3.1 with the answer to the adapter's
own primitive counted from the 24th dword (``runs/bench.rst``, Answers from a drive behind PHY and
cable latency), placed at density 0.66 with repair before routing aimed at 1.0 ns of slew
(``runs/closure.rst``, runs BB to BG). The commits after it change the bench's run list, the
records and the pending list, and no input of the layout. The layout was built on 8 threads
(cores 0 to 7) in a scratch clone whose RTL, constraints, tools and flow scripts equal those of
commit d57de78 but for a comment in ``flow/config.mk``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 21 s (116,378 cells)
   * - floorplan, placement
     - 23 s, 125 s
   * - clock trees and scan balance
     - 620 s
   * - global route, with the late-net layers and the setup repair on settled routes
     - 300 s (1,157 tracks over the reserve, none over free tracks)
   * - detailed route
     - 315 s (0 violations)
   * - routed ECO, gen2, gen2 hold and shift passes, clock leaf step
     - 6,183 s, 151 s, 198 s and 126 s (0 violations)
   * - finish and GDS
     - 62 s

The routed DEF's sha256 begins 92dec6ef1625.

On the routed layout the project's checks gave (``make checks`` on cores 12 to 14 beside the
sign-off):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - X after reset, synthesized and routed netlists
     - pass
   * - scan shift through the 16 chains
     - pass (23,478 registers on chains)
   * - rate switch, shortest lclk phase
     - pass, 3.333 ns at the core and port roots
   * - HOLD bound
     - pass, 8 lclk on every port (bound 10)
   * - reset probes on the RTL
     - pass (27,536 lclk-side and 316 emulator-side changes watched)
   * - clock trees, slow corner
     - FAIL without the pending rows, OPEN with them: lclk port 1.373 / 0.202 ns (insertion
       over 1.1), lclk core 2.527 / 0.743 ns, scan_clk 2.595 / 0.627 ns (skew over 0.6),
       emu_clk 1.240 / 0.202 ns, hclk 1.368 / 0.176 ns

Whole sign-off
~~~~~~~~~~~~~~

The sign-off command ran from a clone of commit 7058b19, whose layout inputs equal those of commit
d57de78, on that GDS and final DEF (``signoff run signoff/harleston_ssa.toml -j 10 -D
layout=build/harleston_ssa/final.def --record``, 68 minutes on cores 0 to 11, with the project's
checks above on cores 12 to 14). Its pending list did not yet hold the row for PHY output setup:

.. code-block:: text

   FAIL  slack        61 of 63 items passed, 1759 s
         fail output_setup/gen2/slow_1p08V_125C: -0.005715 ns (at least 0),
         g_port[2].u_phy_port.tx_data_pin[10]$_DFF_PP0_/Q to phy_tx_data_2[10]; 2 of 290 endpoints miss
         fail setup/gen2/slow_1p08V_125C: -0.32061 ns (at least 0), u_page_buffer.read_select_q[1]$_DFF_PP0_/Q
         to u_page_buffer.rd_data[60]$_DFF_P_/D; 14 of 48608 endpoints miss, by 0.5902 ns in all [open: ...]
   PASS  mutants      2 of 2 items passed, 3084 s
   PASS  rtl          7 of 7 items passed, 3599 s
   SIGNOFF FAIL harleston_ssa (not signed off): 27 passed; failed: slack; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Every other check passed: design, size, structure, bench (all twelve runs), coverage (98.30% of
lines, 97.94% of branches), equiv, crossings, placement, antenna, parasitics, electrical,
corners, grid, power (202.5 mW on the workload), gatesim, macros, ir (0.167% on VDD, 0.166% on
VSS), lvs, drc, mutants (27 of 30 and 16 of 20), constrained, exceptions, clocks (worst register
clock slew 114.7 ps at the typical corner), sdc, rtl, routing and goals. The lock check was not
applicable in that clone. The five worst setup ends in ``gen2`` are ``rd_data[60]`` (-0.321 ns),
``rd_data[203]`` (-0.052 ns), ``rd_data[204]`` (-0.045 ns) and bank 10's and bank 8's address
registers from replay (-0.032 and -0.031 ns). Setup in ``gen1`` is +1.391 ns and in ``shift``
+6.671 ns, hold +0.093 ns or more, PHY output setup -0.006 ns (``phy_tx_data_2[10]``), recovery
+2.168 ns, removal +0.141 ns, and the least pulse-width margin 2.919 ns (``gen2``) and 3.091 ns
(``gen1``). ``runs/signoff.csv`` holds the run's figures. ``make views`` and ``make picture`` ran
on the same build, the views with this run's SPEF files.

CI rehearsal
~~~~~~~~~~~~

A clean clone of commit d57de78 ran ``.ci/run`` with an empty environment. Its flow reached the
end of routing, the routed ECO included, at about 140 minutes (routed ECO gen2 pass 5,999 s, hold
157 s, shift 208 s, clock leaf step 141 s) and wrote a routed DEF equal byte for byte to run BE's
(sha256 92dec6ef1625...). Its bench job had failed on the sign-off's design check, which took at
most twelve runs where the commit had thirteen (commit 7058b19 mends it), so the script was stopped
there. The steps after routing were then run from the script on the same tree, updated to
commit 340eb6b, with an empty environment, in 19 minutes 18 seconds: route checks pass, routed
slack OPEN on the two listed rows (61 of 63 items), the equivalence proof EQUIVALENT in both
jobs, the project's own checks pass with every bad input failing, and the clock-tree check OPEN
on its two listed rows. A whole CI run of the final commit therefore takes about 160 minutes,
against the 180-minute limit and the 30-minute aim. The bench, coverage and mutant checks of the
final commit were not rehearsed inside CI; the whole sign-off above ran the same checks on the
same tree and passed them.


Release 3.1 (run BA)
--------------------

Run BA is the layout of commit e70b12e, the RTL of release 3.0 with the link handshake mends
and the PHY transmit registers on the lclk side's synchronized reset (``runs/bench.rst``), placed
at density 0.66 (``runs/closure.rst``, runs AZ and BA). The commits after it change the
records, CI's pending rows and no input of the layout. The layout was built on 8 threads (cores 0
to 7) in a scratch clone whose RTL, constraints, tools and flow scripts equal those of commit
e70b12e but for a comment in ``flow/config.mk``. There the clock leaf step first stopped on the
fault that commit e70b12e mends, and it was run again by hand with that commit's script on the
shift pass's database before the GDS was written.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 22 s (116,024 cells, 23,470 registers)
   * - floorplan, placement
     - 20 s, 111 s
   * - clock trees and scan balance
     - 194 s
   * - global route, with the late-net layers and the setup repair on settled routes
     - 248 s (1,038 tracks over the reserve, none over free tracks)
   * - detailed route
     - 239 s (0 violations)
   * - routed ECO, gen2, gen2 hold and shift passes, clock leaf step
     - 538 s, 328 s, 207 s and 117 s (0 violations)
   * - finish and GDS
     - 74 s

On the routed layout the project's checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - X after reset, synthesized and routed netlists
     - pass
   * - scan shift through the 16 chains
     - pass
   * - rate switch, shortest lclk phase
     - pass, 3.333 ns at the core and port roots
   * - HOLD bound
     - pass, 8 lclk on every port (bound 10)
   * - reset probes on the RTL
     - pass (28,169 lclk-side and 306 emulator-side changes watched)
   * - clock trees, slow corner
     - pass: lclk port 1.085 / 0.154 ns, lclk core 2.454 / 0.764 ns, scan_clk 2.385 / 0.531 ns,
       emu_clk 1.237 / 0.196 ns, hclk 1.746 / 0.242 ns

Whole sign-off
~~~~~~~~~~~~~~

The sign-off command ran from a clone of commit 0d172fe on that GDS and final DEF (``signoff run
signoff/harleston_ssa.toml -j 10 -D layout=build/harleston_ssa/final.def --record``, 66 minutes on
cores 0 to 11, with the project's checks above on cores 12 to 14):

.. code-block:: text

   OPEN  slack        62 of 63 items passed, 2034 s
         fail setup/gen2/slow_1p08V_125C: -0.12977 ns (at least 0), u_page_buffer.read_select_q[37]$_DFF_PP0_/Q
         to u_page_buffer.rd_data[202]$_DFF_P_/D; 57 of 48592 endpoints miss, by 3.295 ns in all [open: ...]
   PASS  mutants      2 of 2 items passed, 3363 s
   PASS  routing      6 of 6 items passed, 3832 s
   PASS  rtl          7 of 7 items passed, 3964 s
   figures: ... power_mw=200.3 period_ns=6.666 setup_slack_ns=-0.12977 hold_slack_ns=0.083729 ...
   SIGNOFF OPEN harleston_ssa (not signed off): 27 passed; open: slack; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Every other check passed: design, size, structure, bench, grid, equiv, antenna, coverage (98.30%
of lines, 97.94% of branches), placement, crossings, macros, power (200.3 mW on the workload),
electrical, parasitics, corners, ir (0.158% on VDD, 0.153% on VSS), gatesim (every run on the
synthesized and final netlists from four start states), lvs, exceptions, constrained, clocks
(worst register clock slew 65.6 ps at the typical corner), sdc, drc (0 markers of 590 rules),
mutants (27 of 30 and 16 of 20, with the seven survivors of ``runs/bench.rst``), routing, rtl and
goals. The lock check was not applicable in that clone. The five worst setup paths in ``gen2``
end on the read return (``rd_data[202]``, ``rd_data[178]``), port 1's replay checksum, bank 11's
write data and port 3's current tag. Setup in ``gen1`` is +1.274 ns and in ``shift`` +8.550 ns,
hold +0.084 ns or more, PHY output setup +0.024 ns (``phy_tx_control_1[2]``), recovery +1.037 ns,
removal +0.139 ns, and the least pulse-width margin 2.919 ns (``gen2``) and 3.069 ns (``gen1``).
``runs/signoff.csv`` holds the run's figures.

CI rehearsal
~~~~~~~~~~~~

A clean clone of commit 0d172fe ran ``.ci/run`` with an empty environment in 68 minutes 6
seconds and reached its end (``== end at 4086 s``), while the whole sign-off above ran on cores 0
to 11 for its first 50 minutes. Its flow reached the end of routing at 3,141 s and wrote a routed
DEF equal byte for byte to run BA's (sha256 290627a2e86c...). The routed ECO's passes took 491 s,
335 s, 182 s and 109 s. The steps after routing then ran side by side and all passed: the
sign-off's bench, coverage and mutant checks (PASS), routed slack (OPEN on the listed gen2 setup
row, 62 of 63 items), the equivalence proof of the routed layout (EQUIVALENT in both jobs), the
project's own checks in their two lanes with every bad input failing, and the clock-tree check
(CLOCK TREE PASS).

Release 3.0 (run AX)
--------------------

Run AX is the layout of commit 389fad1, the RTL with the mends of nine defects at the ports
(``runs/bench.rst``) and replay reading two words ahead (``runs/closure.rst``, runs AT to AW).
The commits after it up to commit 28063be change the timing reports before routing, CI's slack
check, the bench, the pending rows and the records, and no input of the layout. Commit 47621a0
adds the clock leaf step to the routed ECO, which gives run AY (below). A clean clone of commit
7499757 ran ``.ci/run`` with an empty environment (the CI rehearsal); its flow ran on 8 threads
(cores 0 to 7) while ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` built the same layout
from a clone of commit 389fad1 on cores 8 to 14, which slowed both.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (CI rehearsal)
   * - synthesis
     - 21 s (116,279 cells, 23,474 registers)
   * - floorplan, placement
     - 23 s, 131 s
   * - clock trees and scan balance
     - 142 s
   * - global route, with the late-net layers and the setup repair on settled routes
     - 240 s (854 tracks over the reserve, none over free tracks)
   * - detailed route
     - 176 s (0 violations)
   * - routed ECO, gen2, gen2 hold and shift passes
     - 3,432 s, 155 s and 178 s (0 violations)

The flow reached the bench wait 83 minutes in. The rehearsal ended after 142 minutes, exit 1,
when the sign-off's bench job ended (bench 4,585 s, mutants 4,594 s, coverage 8,550 s, all while
the whole sign-off below ran beside it), because the bench's twelfth run
failed in the sign-off's two-state build on reset_power_pins, on the mended RTL as well
(``runs/bench.rst``); the test now runs in the reset probe check only (commit 1abcc52). The
steps after the bench wait were then run by hand in the same clone, as the CI script has them:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1019 s
   FAIL  slack        63 of 64 items passed, 1023 s
         fail pending/setup/gen2/slow*: nothing fails under the pending row harleston_ssa:slack:setup/gen2/slow*: remove the row
   figures: period_ns=6.666 setup_slack_ns=0.073934 hold_slack_ns=0.091486

Every slack item passed: setup +0.074 ns at the slow corner in ``gen2``
(``u_page_buffer.write_port[0].u_write_buffer.head_page[5]`` to ``u_page_buffer.u_bank_5.addr_q[7]``),
+1.341 ns in ``gen1`` and +8.217 ns in ``shift``, hold +0.091 ns or more, PHY output setup
+0.231 ns, output hold +0.161 ns or more (fast corner), recovery +1.820 ns, removal +0.134 ns,
and the least pulse-width margin 2.840 ns (``gen2``) and 3.109 ns (``gen1``).
The pending row for gen2 setup was then removed (commit 57779e3). The equivalence proof of the
routed layout against the RTL ended EQUIVALENT in both of its jobs. On the routed netlist the
project's checks gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - X after reset, synthesized and routed netlists
     - pass
   * - scan shift through the 16 chains
     - pass
   * - rate switch, shortest lclk phase
     - pass, 3.333 ns at the core and port roots
   * - HOLD bound
     - pass, 8 lclk on every port (bound 10)
   * - reset probes on the RTL
     - pass
   * - clock trees, slow corner
     - lclk port 1.189 / 0.190 ns (insertion over 1.1, listed), lclk core 2.602 / 0.745 ns,
       scan_clk 2.444 / 0.526 ns, emu_clk 1.316 / 0.231 ns, hclk 1.048 / 0.117 ns

Whole sign-off
~~~~~~~~~~~~~~

``make signoff`` on a clone of commit 389fad1 built the GDS of run AX, and its sign-off was
stopped before it ended. The sign-off command then ran on that GDS and final DEF from a clone of
commit 908141f (the bench with each test in a process of its own, ``runs/bench.rst``), as the
Makefile's ``signoff`` target calls it with ``--record``, on cores 8 to 14 (``-j 7``), in 100
minutes. The project's own checks of that target ran in the CI rehearsal below, on the same
layout rebuilt from a clean clone.

.. code-block:: text

   FAIL  clocks       18 of 21 items passed, 5349 s
         fail slew/gen2/typ_1p20V_25C: 192.96 ps (at most 150), u_page_buffer.rd_data[94]$_DFF_P_/CLK; 3 of 23474 pins over
         fail slew/gen1/typ_1p20V_25C: 192.96 ps (at most 150), u_page_buffer.rd_data[94]$_DFF_P_/CLK; 3 of 23474 pins over
         fail slew/shift/typ_1p20V_25C: 192.96 ps (at most 150), u_page_buffer.rd_data[94]$_DFF_P_/CLK; 3 of 23474 pins over
   SIGNOFF FAIL harleston_ssa (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed, among them slack (63 of 63), electrical, drc, lvs, antenna, routing,
equiv, crossings, gatesim (24 runs on the synthesized and final netlists), ir (0.170% on VDD),
power (200.8 mW on the workload), coverage (98.30% of lines, 97.94% of branches) and mutants
(26 of 30, 15 of 20 in control logic). The lock check had no locked files to compare in the
clone it ran in. ``runs/signoff.csv`` holds the figures that the run wrote.

The three pins are read-return registers (``u_page_buffer.rd_data`` bits 83, 93 and 94) on the
lclk core leaf ``clknet_leaf_903_core_tap073178``, whose inverter stands beside bank 7 at (1294.1,
1330.6) um and also clocks five of bank 7's registers there. The three stand about 175 um north of
it across the SRAM band. Every other register clock pin is at 120 ps or less. The miss was
listed in ``signoff/pending`` under ``harleston_ssa:clocks:slew/*/typ_1p20V_25C``, and a run of
the clocks check with that row ended OPEN. The row was removed with the clock leaf step.

The clock leaf step (commit 47621a0, ``runs/closure.rst``, run AY) gives the three registers a
leaf of their own after the routed ECO. On run AY the sign-off's clocks check passes 21 of 21
items (worst register clock pin 100.3 ps), and slack (63 of 63, setup +0.074 ns), electrical and
parasitics pass. The sign-off's other checks were not run on run AY, and its GDS was not built.

CI rehearsal of commit 908141f
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The CI run of the previous push did not finish in 180 minutes. The bench's twelve runs had grown
into one compiled process that took 70 minutes to build, and far longer with coverage on.
With each test in a process of its own, a clean clone of commit 908141f ran ``.ci/run`` with an
empty environment in 144 minutes 25 seconds, exit 0, with the whole sign-off above on the cores
that the bench job leaves free after its first 15 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - bench job: bench, coverage and mutants (cores 8 to 14)
     - 890 s in all (bench 289 s, mutants 26 of 30 and 15 of 20)
   * - synthesis to detailed route (cores 0 to 7)
     - 1,042 s to global route, detailed route 226 s
   * - routed ECO, gen2, gen2 hold and shift passes
     - 3,722 s, 180 s and 272 s (0 violations)
   * - the sign-off's parasitics and slack on the routed layout, beside the equivalence proof
     - 1,476 s (slack 63 of 63, setup +0.074 ns; EQUIVALENT in both jobs)
   * - the project's checks and their bad inputs
     - 1,736 s, of which the clock-tree check and its bad input took about 21 minutes

The flow rebuilt run AX exactly: the routed slack figures equal those of run AX. The clock-tree
check and its bad input now run side by side from the end of routing, beside the bench wait and
the routed checks. On the rehearsal's build the two took 13 minutes 26 seconds together, against
about 21 one after the other. The CI script with this change was not rehearsed end to end.
Its steps from the end of routing on (the bench job, the clock trees beside the routed checks,
the project's checks and the bad inputs) ran with the pending list and tests of commit a547271 on
the rehearsal's built tree in 37 minutes 36 seconds, exit 0 (bench job 984 s, routed checks
1,078 s, project's checks 194 s, and the clock trees done by then).

Release 2.4 (run AQ)
--------------------

Run AQ is the layout of commit 53d184c, whose routed ECO leaves out the close-reachable phase
(``runs/closure.rst``, run AQ). A clean clone on this machine ran ``.ci/run`` with an empty
environment (the CI rehearsal, 69 minutes 42 seconds, exit 0), and ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on the same build added the GDS, the whole sign-off and
the checks (72 minutes 49 seconds; it exits 2 because the verdict is OPEN and the clock-tree
check fails). The flow ran on 8 threads (cores 0 to 7).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 13 s
   * - floorplan, placement
     - 16 s, 81 s
   * - clock trees and scan balance
     - 283 s
   * - global route, with the late-net layers and the setup repair on settled routes
     - 246 s (956 tracks over the reserve, none over free tracks)
   * - detailed route
     - 232 s (0 violations)
   * - routed ECO, gen2, gen2 hold and shift passes
     - 752 s, 202 s and 182 s (0 violations)
   * - finish and GDS
     - 48 s

The stages before the ECO ran slower than in run AN's rehearsal, with other runs on cores 8 to
13 beside them; their results are run AN's.

The sign-off's verdict was SIGNOFF OPEN:

.. code-block:: text

   OPEN  slack        62 of 63 items passed
         fail setup/gen2/slow_1p08V_125C: -0.19774 ns (at least 0), u_page_buffer.read_select_q[18]$_DFF_PP0_/Q
         to u_page_buffer.rd_data[120]$_DFF_P_/D; 162 of 48452 endpoints miss, by 10.8 ns in all
   SIGNOFF OPEN harleston_ssa (not signed off): 27 passed; open: slack; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Every hold, recovery and removal check is met (hold +0.082 ns or more), every output meets its
budget (PHY output setup +0.208 ns at the slow corner, output hold +0.153 ns or more at the fast
corner), gen1 setup is +0.909 ns and shift +3.925 ns, the least pulse-width margin on lclk is
2.934 ns (gen2) and 3.091 ns (gen1), the least clock-gating setup slack 10.550 ns (gen2) and
3.108 ns (gen1), and the clock-pin slew at the typical corner is 96.7 ps. Every other check
passed, among them antenna, electrical, clocks, bench (19 items), coverage (98.03% of lines,
97.73% of branches), mutants (90.0% killed, 85.0% of the control draw), gatesim, equiv, rtl,
crossings, ir (0.173%, 2.08 mV), drc, lvs, routing, power (201.4 mW on the sustained workload),
sdc, constrained and exceptions.

.. list-table:: The project's checks on run AQ's routed netlist (CI rehearsal, and again by ``make signoff``)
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
     - fails: lclk core skew 0.841 ns (0.8; insertion 2.854 ns), lclk port insertion 1.101 ns
       (1.1), scan_clk insertion 2.728 ns (2.7) and skew 0.668 ns (0.6); emu_clk 1.246 / 0.220 ns
       and hclk 1.308 / 0.172 ns within their limits

``make picture`` was run on the same build. ``make views`` was not run for this release.

Release 2.3 (run AN)
--------------------

Run AN is the layout of commit 7559ee3, whose flow gives the long nets of late paths Metal5 and
TopMetal1 before global routing (``runs/closure.rst``, runs AK to AN). A clean clone on this
machine ran ``.ci/run`` with an empty environment (the CI rehearsal, 152 minutes 36 seconds,
exit 0). Commit c7058ce then gave the rows of ``signoff/pending`` run AN's figures and changed no
flow input; the clone was brought to it, and ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``
on the same build added the GDS, the whole sign-off and the checks. The flow ran on 8 threads
(cores 0 to 7).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 9 s
   * - floorplan, placement
     - 12 s, 51 s
   * - clock trees and scan balance
     - 183 s
   * - global route, with the late-net layers and the setup repair on settled routes
     - 152 s (956 tracks over the reserve, none over free tracks)
   * - detailed route
     - 125 s (0 violations)
   * - routed ECO, gen2, gen2 hold and shift passes
     - 6,100 s, 273 s and 178 s (0 violations)
   * - finish and GDS
     - 43 s

The gen2 pass of the routed ECO took more than twice as long as in run AJ and is most of the CI
time, which is now 152 minutes against the 30-minute aim.

The sign-off's verdict was SIGNOFF OPEN:

.. code-block:: text

   OPEN  slack        62 of 63 items passed
         setup/gen2/slow_1p08V_125C: -0.26201 ns, u_page_buffer.read_select_q[28] to
         u_page_buffer.rd_data[132]; 112 of 48452 endpoints miss, by 12.05 ns in all
   SIGNOFF OPEN harleston_ssa (not signed off): 27 passed; open: slack

Every hold, recovery and removal check is met (hold +0.085 ns or more), every output meets its
budget (PHY output setup +0.192 ns at the slow corner, output hold +0.153 ns or more at the fast
corner), and the clock-pin slew at the typical corner is 96.9 ps. Every other check passed,
among them antenna, electrical, clocks, bench (19 items), coverage (98.03% of lines, 97.73% of
branches), mutants (90.0% killed, 85.0% of the control draw, the same six survivors), gatesim,
equiv, rtl, crossings, ir (0.173%, 2.08 mV), drc, lvs, routing, power (201.3 mW on the sustained
workload), sdc, constrained and exceptions. The sign-off's checks took about 68 minutes on 8
jobs.

.. list-table:: The project's checks on run AN's routed netlist (CI rehearsal, and again by ``make signoff``)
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
     - fails: lclk core skew 0.847 ns (0.8; insertion 2.858 ns), scan_clk insertion 2.729 ns
       (2.7) and skew 0.668 ns (0.6); lclk port 1.095 / 0.169 ns, emu_clk 1.246 / 0.220 ns and
       hclk 1.307 / 0.171 ns within their limits

``make picture`` was run on the same build. ``make views`` was not run for this release.

Release 2.2 (run AJ)
--------------------

Run AJ is the layout of commit 9d3bbb7. A clean clone on this machine ran ``.ci/run`` with an
empty environment (the CI rehearsal, 88 minutes 39 seconds, exit 0), and ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on the same build then added the GDS, the whole sign-off
and the checks. The rows of ``signoff/pending`` at that commit still gave run AG's figures, which
the verdict quotes as the reasons of the open items. The commit that records this release gives
them run AJ's figures and changes no flow input, and the sign-off was not run again on it. The
flow ran on 8 threads (cores 0 to 7).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - clock trees and scan balance
     - 224 s
   * - global route, with the setup repair on settled routes
     - 187 s (851 tracks over the reserve, none over free tracks)
   * - detailed route
     - 96 s (0 violations)
   * - routed ECO, gen2, gen2 hold and shift passes
     - 2,786 s, 84 s and 113 s (0 violations)

The sign-off's verdict was SIGNOFF OPEN:

.. code-block:: text

   OPEN  slack        62 of 63 items passed
         setup/gen2/slow_1p08V_125C: -0.3467 ns, u_page_buffer.write_port[3].u_write_buffer
         .head_page[5] to u_page_buffer.u_bank_7.addr_q[6]; 204 of 48452 endpoints miss, by
         18.16 ns in all
   SIGNOFF OPEN harleston_ssa (not signed off): 27 passed; open: slack

Every hold, recovery and removal check is met (hold +0.080 ns or more), every PHY output meets
its budget (setup +0.193 ns, hold +0.185 ns), and the clock-pin slew at the typical corner is
96.3 ps. Every other check passed, among them antenna, electrical, clocks, bench (19 items),
coverage (98.03% of lines, 97.73% of branches), mutants (90.0% killed, 85.0% of the control draw,
the same six survivors), gatesim, equiv, rtl, crossings, ir (0.152%, 1.82 mV), drc, lvs, routing,
power (201.5 mW on the sustained workload), sdc, constrained and exceptions. The sign-off's
checks took about 52 minutes on 8 jobs.

.. list-table:: The project's checks on run AJ's routed netlist (CI rehearsal, and again by ``make signoff``)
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
     - fails: lclk port insertion 1.103 ns (1.1), scan_clk insertion 2.702 ns (2.7) and skew
       0.685 ns (0.6); lclk core 2.825 / 0.771 ns, emu_clk 1.237 / 0.218 ns and hclk
       1.325 / 0.174 ns within their limits

``make picture`` was run on the same build. ``make views`` was not run for this release.

Release 2.1 (run AG)
--------------------

Run AG is the layout of commit 8f0bbe7. A clean clone on this machine ran ``.ci/run`` with an
empty environment (the CI rehearsal, 64 minutes 47 seconds, exit 0), and ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on the same build then added the GDS, the whole sign-off
(about 56 minutes with the project's checks) and the checks. That sign-off failed clocks only on
the stale ``harleston_ssa:clocks`` row, since the clock slew now passes. Commit bb07bae removed
the row and gave the other rows run AG's figures, and the whole sign-off was run again with
``--record`` on the same build, whose flow inputs are unchanged from 8f0bbe7; its verdict is the
release's. The flow ran on 8 threads (cores 0 to 7).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 9 s
   * - floorplan, placement
     - 11 s, 54 s
   * - clock trees and scan balance
     - 191 s
   * - global route
     - 94 s (774 tracks over the reserve, none over free tracks)
   * - detailed route
     - 45 s (0 violations at the first call)
   * - routed ECO, gen2, gen2 hold and shift passes
     - 1,878 s, 71 s and 95 s (0 violations)
   * - finish and GDS
     - 32 s

The release sign-off's verdict was SIGNOFF OPEN:

.. code-block:: text

   OPEN  slack        61 of 63 items passed
         setup/gen2/slow_1p08V_125C: -0.30452 ns, u_page_buffer.write_port[0].u_write_buffer
         .head_page[2] to u_page_buffer.u_bank_3.addr_q[5]; 159 of 48452 endpoints miss, by
         12.68 ns in all
         output_setup/gen2/slow_1p08V_125C: -0.024088 ns, g_port[3].u_phy_port.tx_data_pin[4]
         to phy_tx_data_3[4]; 7 of 290 endpoints miss, by 0.07732 ns in all
   SIGNOFF OPEN harleston_ssa (not signed off): 27 passed; open: slack

The rerun took 53 minutes 34 seconds on 8 jobs.

Every hold, recovery and removal check is met (hold +0.089 ns or more), and the clock-pin slew
at the typical corner is 93.5 ps. Every other check passed, among them antenna, electrical,
bench (19 items), coverage (98.03% of lines, 97.73% of branches), mutants (90.0% killed, 85.0%
of the control draw), gatesim, equiv, rtl, crossings, ir (0.164%, 1.97 mV), drc, lvs, routing,
power (201.4 mW on the sustained workload), sdc, constrained and exceptions.

.. list-table:: The project's checks on run AG's routed netlist (CI rehearsal, and again by ``make signoff``)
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
     - fails: lclk port insertion 1.107 ns (1.1), scan_clk insertion 2.701 ns (2.7) and skew
       0.657 ns (0.6); lclk core 2.854 / 0.797 ns, emu_clk 1.241 / 0.222 ns and hclk
       1.317 / 0.169 ns within their limits

``make views`` and ``make picture`` were run on the same build after the first sign-off. The
mutants check prints the same six survivors as release 2.0, described below.

Release 2.0 (run AF)
--------------------

Run AF is the release run of commit 17b1b6c. A clean clone on this machine ran ``.ci/run`` with
an empty environment (the CI rehearsal, 68 minutes 46 seconds, exit 0), and then
``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on the same build, which added the GDS, the
whole sign-off (about 52 minutes on 8 jobs) and the project's checks. The flow ran on 8 threads
(cores 0 to 7).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 12 s
   * - floorplan, placement
     - 15 s, 76 s
   * - clock trees and scan balance
     - 110 s
   * - global route
     - 83 s (591 tracks over the reserve, none over free tracks)
   * - detailed route
     - 38 s (0 violations at the first call)
   * - routed ECO, gen2, gen2 hold and shift passes
     - 1,746 s, 90 s and 96 s (0 violations)

The sign-off's verdict was SIGNOFF FAIL:

.. code-block:: text

   FAIL  clocks       18 of 21 items passed
         slew/gen2/typ_1p20V_25C: 168.68 ps (at most 150),
         u_page_buffer.u_bank_7.rdata[31]$_DFF_P_/CLK; 1 of 23406 pins over (also gen1, shift)
   OPEN  slack        60 of 63 items passed
         recovery/gen2/slow_1p08V_125C: -0.22972 ns, u_reset_sync_lclk.stage2_q to
         g_port[1].u_port_engine.u_replay.replay_write/RESET_B; 20 of 5990 endpoints miss
         setup/gen2/slow_1p08V_125C: -0.34969 ns, u_page_buffer.read_select_q[47] to
         u_page_buffer.rd_data[201]; 185 of 48452 endpoints miss, by 23.53 ns in all
         output_setup/gen2/slow_1p08V_125C: -0.43956 ns, g_port[2].u_phy_port.tx_data_pin[3]
         to phy_tx_data_2[3]; 38 of 290 endpoints miss, by 14.84 ns in all
   SIGNOFF FAIL harleston_ssa (not signed off): 26 passed; failed: clocks; open: slack

Every other check passed, among them antenna, electrical, bench (19 items), coverage (98.03% of
lines, 97.73% of branches), mutants (90.0% killed, 85.0% of the control draw), gatesim, equiv,
rtl, crossings, ir (0.162%, 1.94 mV), drc, lvs, routing, power (200.4 mW on the sustained
workload), sdc, constrained and exceptions. The clock slew miss is new with this layout: the
leaf inverter of ``u_bank_7.rdata[31]`` stands among two read-return registers about 190 um north
of it, since placement locks the bank registers beside their SRAM pins, and one leaf net spans
them. It stands in ``signoff/pending``; nothing was tried on it.

The CI rehearsal ran the project's own checks on the same routed netlist: X after reset, scan
shift through all 16 chains with the PHY clocks toggling and held high, the rate switch (shortest
lclk phase 3.333 ns) and the HOLD bound (8 lclk on every port) pass, and every bad input fails as
it should. The clock-tree check fails on scan_clk skew alone (0.604 ns against 0.6), which is
listed; lclk core (2.704 ns, 0.662 ns skew) and the port branch (1.077 ns) now meet their limits.
``make signoff`` ran the same checks again after the verdict. The views (``make views``) were
built from the same database.

The mutants check still prints three survivors of the earlier eight with no test that can tell
them from the design (a bank arbiter's ``write_last_q`` stuck at 1, bit 1 of the page buffer's
read wait counter stuck at 0, and the load condition of ``lclk_rdata_q`` in the settings
handshake): the first two change only the cycle in which a bank grants an access, and the third
loads a value that has settled two hclk edges earlier, so no port shows them in a zero-delay
simulation. Three more are equivalent in every port's behaviour: the R_IP primitive's decode,
which the link state machine treats like any unknown primitive, and ``read_enable_q`` stuck at 1
in banks 1 and 4, which only lets the macro show written words at its output in cycles that the
read return ignores. The new ncq cases kill the replay engine's ``buffer_last_half`` mutant, and
the test-mode rate switch in ``+test=resets`` kills the reset synchronizer's test bypass.

Release 1.0 (run Y)
-------------------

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
