Timing closure runs
===================

Run Q, the first full pass, missed setup at the slow corner in gen2 by 2.183 ns on 2,663
endpoints, with 43 slew and 31 capacitance misses on the same long nets. The runs below took the
misses in the order estimates, structure, placement, clock tree, repair and ECO. Each was judged
on the sign-off's own extraction with ``signoff run --only parasitics,slack,electrical``, and
the last one by the whole sign-off (``runs/signoff.rst``).

Run R: estimates fitted to extraction
-------------------------------------

The flow's estimates came from the platform's wire values, which read run Q's global route at
-1.139 ns where the extraction read -2.183 ns. ``runs/estimates.rst`` fits the layer values to
run Q's extraction, and ``flow/wire_rc.tcl`` now serves every stage: on run Q's own global
route it reads -2.168 ns. Run R took that file and every other fix that the records could
justify:

- repair with 20% of the slew and capacitance limits in hand, and long wires cut at 1000 um at
  placement;
- the bank registers locked beside their SRAM pins once legalized, since setup repair had moved
  bank 7's address registers across the SRAM row (1.9 kohm of wire on the address pins);
- TopMetal1 tracks at 3.28 um, the wire's width plus its spacing, against run Q's notch;
- one delay cell at each scan input, against run Q's three shift hold misses;
- setup repair told to close every end within reach and that area is cheap here, since run Q's
  repair had stopped early with 694 ends missing (the router's settings, ``tools/``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run Q
     - Run R
   * - global route, tracks over the reserve
     - 813
     - 610 (none over raw tracks)
   * - detailed route
     - 1 violation, 412 s
     - 0 violations, 62 s
   * - setup, gen2, slow
     - -2.183 ns, 2,663 ends, -1286 ns
     - -1.474 ns, 538 ends, -77.0 ns
   * - PHY outputs, gen2, slow
     - +0.044 ns
     - -0.517 ns, 84 ends
   * - setup, gen1, slow
     - -1.312 ns
     - -0.167 ns (same RTL)
   * - hold, worst of all modes and corners
     - -0.037 ns (shift)
     - +0.062 ns
   * - slew / capacitance over the limit, slow
     - 43 / 31 pins
     - 0 / 1 pin (320.5 fF)

The worst paths of run R were the requests into the locked bank registers, and no longer the read
return:

.. code-block:: text

   setup/gen2/slow: -1.4744 ns, g_port[3].u_port_engine.u_replay.offset[2] to
     u_page_buffer.u_bank_4.addr_q[1]; 538 of 48350 endpoints miss, by 76.97 ns in all
   _164662_/Y (sg13g2_nand2_1): 0.259 pF extracted, 0.063 pF at global route, 2.11 ns
   phy_tx_data_1[10]: two delay cells of the hold repair after the tree, 1.12 ns at the slow
     corner, with 0.537 ns of hold in hand at the fast corner

The fitted estimates hold on average (global route read -1.14 ns where the extraction read
-1.474 ns), but a single net can still come out four times heavier than estimated, and the
repair after the tree padded the PHY outputs for a hold that the fast corner did not need.

Routed ECO of run R
-------------------

The router's own repair of the routed layout (``tools/eco.tcl``: sizing and buffering on
extracted wires, in rounds that are kept only when they gain) took its own reading of gen2 setup
from -0.865 to -0.019 ns in one round, with no router violation left. The sign-off read the
result at -0.669 ns on 326 endpoints (-33.9 ns in all): the PHY outputs met, and the worst path
was the read return again (``read_select_q[40]`` to ``rd_data[209]``). The router's extraction
and the sign-off's differ by about 0.65 ns here, since the sign-off's slow corner takes the rules'
maximum, about 11% over nominal, and the kit's via resistance. The ECO stage was added to the
flow after detailed routing, with the kit's via resistance and a setup margin of 0.5 ns.

Why setup moved from run P to run Q
-----------------------------------

Runs P and Q had the same netlist and differed only in the scan_clk feed tree, and their
worst slack moved from -1.762 to -2.183 ns. Run R shows why such a change moves the result: the
repair works on estimates that are right on average but can be a factor of four off on a single
long net (``_164662_`` above), so a small change upstream decides which long nets end up on weak
drivers. The records of runs P and Q hold only their worst paths, so the nets that moved were not
traced one by one. Placement and repair must keep about 0.5 ns of margin for this at the slow
corner, which the routed ECO's setup margin now does.

Runs S and U: the crossbar pipeline
-----------------------------------

A register stage at each SRAM column was tried for the read return and the write heads, and
global routing failed with it twice (``runs/crossbar_pipeline.rst``). It was taken out again.

Run T: TopMetal1 without reserve and clocks above Metal3
--------------------------------------------------------

Run T added the designed core clock tree (``doc/plan.rst``, Clock tree), an input buffer at each
PHY clock pin, the settings handshake that copies the held request into lclk registers, no global
route reserve on TopMetal1, and clock nets kept to Metal4 and above. Global route ended 469
tracks over the reserve, all within free tracks, but detailed routing stalled at about 1,200
violations after 19 minutes, most of them shorts and spacing on Metal5 against the SRAMs' straps
over the top SRAM row. The run was stopped. The TopMetal1 reserve and the clock layers went back
to run R's settings.

Run V: the designed clock tree and run R's routing settings
-----------------------------------------------------------

Run V is run T with run R's TopMetal1 reserve and with clocks routed on every layer. Global route
ended 1,180 tracks over the reserve, all within free tracks (443 of them on TopMetal1 and 331 on
Metal3), and detailed routing finished with no violation in 118 s. The routed ECO took the
router's reading of gen2 setup from -0.922 to -0.186 ns.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off extraction
     - Run R after its ECO
     - Run V
   * - setup, gen2, slow
     - -0.669 ns, 326 ends
     - -0.575 ns, 556 ends, -66.4 ns
   * - setup, gen1, slow
     - -0.167 ns
     - met (the settings handshake)
   * - shift hold, fast
     - met
     - -0.060 ns, 14 ends
   * - slew / capacitance over the limit
     - 0 / 1 pin
     - 2 / 0 pins
   * - a buffer at every switching port
     - pclk_g1 and pclk_g2 without
     - met

The designed tree, routed and extracted (``make check-clock-tree``, slow corner):

.. list-table::
   :header-rows: 1

   * - Group
     - Limit
     - Run Q
     - Run V
   * - lclk core, insertion / skew
     - 3.0 / 0.8 ns
     - 3.075 / 1.035 ns
     - 2.607 / 0.822 ns
   * - lclk port branch
     - 1.1 / 0.5 ns
     - 1.057 / 0.180 ns
     - 1.140 / 0.172 ns
   * - scan_clk, shift
     - 2.7 / 0.6 ns
     - 3.596 / 0.730 ns
     - 2.526 / 0.658 ns
   * - emu_clk
     - 2.7 / 0.6 ns
     - 1.288 / 0.203 ns
     - 1.240 / 0.210 ns
   * - hclk
     - 2.7 / 0.6 ns
     - 1.319 / 0.227 ns
     - 1.453 / 0.220 ns

In the core the SRAM clock pins arrive from 1.785 to 2.120 ns and the registers from 1.983 to
2.607 ns. The port branch now starts behind the input buffer that the PHY clock pins need (0.154
ns of it at the slow corner), which takes its insertion 0.04 ns past the limit. scan_clk's skew
is mostly the core registers' own spread of 0.624 ns.

Run V's worst path is the read return with weak drivers on long wires:

.. code-block:: text

   setup/gen2/slow: -0.57457 ns, u_page_buffer.read_select_q[33] to u_page_buffer.rd_data[163];
     556 of 48452 endpoints miss, by 66.41 ns in all
   read_select_q[33]/Q (sdfrbpq_1) 136 fF, 0.872 ns; rebuffer29950 (buf_2) 266 fF, 0.891 ns;
   _122160_ (nand4_1) 132 fF, 2.369 ns of slew, 2.419 ns, then 0.740 ns of setup at rd_data
   hold/shift/fast: -0.060194 ns, g_port[3].u_d2h_bridge.u_fifo.write_gray_q[0] to its
     synchronizer's first stage; 14 ends

Run W: the ECO with a shift pass and a slew margin
--------------------------------------------------

The ECO now keeps 40% of the slew limit in hand in its design repair, and a second pass repairs
hold under the shift constraints (-0.059 to +0.101 ns in the router's reading). Run W also aimed
the SRAM clock 0.35 ns early instead of 0.4, to bring the core skew under 0.8 ns, but the delay
cells at the SRAM branch stop within 0.06 ns of their aim, and the same cells met both aims: the
tree, and every figure up to the ECO, came out as in run V. That setting was taken back.

The sign-off read run W's layout at -0.573 ns in gen2 (561 ends, -66.7 ns), one PHY output at
-0.003 ns, every hold met (+0.076 ns at worst), and no slew or capacitance over its limit. Run Y,
the release run from a clean checkout, rebuilt the same layout and ran the whole sign-off
(``runs/release.rst``).

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Run Q
     - Run W and Y
   * - setup, gen2
     - -2.183 ns, 2,663 ends, -1286 ns
     - -0.573 ns, 561 ends, -66.7 ns
   * - setup, gen1
     - -1.312 ns
     - +1.283 ns
   * - hold, worst of every mode and corner
     - -0.037 ns
     - +0.076 ns
   * - slew / capacitance over the limit
     - 43 / 31 pins
     - 0 / 0
   * - router violations, DRC markers
     - 1, 2
     - 0, 0
   * - antenna
     - passed
     - 5 scan_in nets over
   * - lclk core, insertion / skew
     - 3.075 / 1.035 ns
     - 2.607 / 0.820 ns
   * - scan_clk, insertion / skew
     - 3.596 / 0.730 ns
     - 2.527 / 0.659 ns

What is left after three attempts on each: the read return in gen2, which the fitted estimates,
the column pipeline and the routed ECO did not close, and the clock trees' three small misses
(``signoff/pending``).

Run Z: antennas at the scan inputs, router calls, and the ECO's corner
----------------------------------------------------------------------

Run Y's five antenna misses lay on the kept nets from the scan_in pins to their delay cells,
which placement had put next to the chains' first registers. The cells now stand at their pins
(``flow/scan_inputs.tcl``), and only the cells are kept from repair. The router's check then
found no antenna, so the extra router calls that antenna repair had made in run Y no longer came,
and the first call stopped at 93 violations. ``flow/route_post.tcl`` calls the router again while
violations remain: 93, 115, 118 and 18 before each call, and 0 after the fourth.

The routed ECO read run Y's layout better than the sign-off did, because the sign-off scales
capacitance by 1.12 at the slow corner and by 0.88 at the fast one, and the ECO extracted at the
rules' nominal values. On run Y's routed database, gen2 setup at the slow corner read:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup, gen2, slow
   * - router's extraction, nominal rules
     - -0.181 ns
   * - router's extraction, rules with capacitance x 1.12
     - -0.620 ns
   * - the sign-off's slow SPEF, read into the router
     - -0.573 ns

``flow/corner_rules.py`` now writes the kit's rules scaled for each corner into the build folder,
and each ECO pass extracts at its own corner: setup and limits in gen2 on the slow copy, hold in
gen2 and in shift on the fast copy (``tools/tools.mk``). On run Z the gen2 pass went from -1.150
to -0.194 ns in its own reading, the gen2 hold pass found nothing under 0.05 ns, and the shift
pass took hold from -0.033 to +0.101 ns. Run Z was not signed off, because of the finding below.

The make variables that were to tell setup repair to close every end within reach and that area
is cheap here (since run R, ``tools/tools.mk``) never reached the router: its report of the
optimization settings on run Z's placement showed both off (``tools/README.rst``, Setup repair).
Every run from R to Z repaired without them. They are now set at the floorplan by ``tools/pnr_settings.tcl``, and
the database keeps them for the later stages.

Run AA: the repair settings in force
------------------------------------

With the settings in force, repair after global routing ended at -0.030 ns (1.5 ns in all) in
its own estimate, against -0.975 ns (287 ns in all) in run Y. Global routing ended 504 tracks
over the reserve (918 in run Z, 1,180 in run Y), and the first router call finished clean. The
sign-off read the routed layout before the ECO (``--only slack,electrical,antenna``):

- setup in gen2 -0.597 ns, 170 of 48,452 ends, 27.0 ns in all, on the write heads into the bank
  address registers and on the grant loop;
- PHY outputs -0.481 ns on 61 of 290, behind hold delay cells (a dlygate4sd3_1 and a
  dlygate4sd1_1, 1.0 ns at the slow corner) that the repair after the tree put in for the
  outputs' -0.4 ns hold budget;
- recovery in gen2 -0.292 ns on 14 ends, from the lclk reset synchronizer through 30 slew buffers;
- shift hold -0.023 ns on 41 ends before the ECO's shift pass;
- one slew pin (3.3 ns on a port read register) and one scan input delay cell at 301.9 fF, over
  300 fF, on the wire that the kept cell drove;
- antennas: none.

The ECO's gen2 pass took its reading from -0.732 to -0.153 ns in two rounds and then gained too
little per round, about ten minutes each; it was stopped there. A buffer now follows each scan
input's delay cell.

Runs AC and AD: a setup margin for the repairs
----------------------------------------------

Repair after global routing had stopped with the whole difference between its estimate and the
extraction (0.7 ns in run AA) still to make up. Runs AC and AD asked the repairs after the tree
and after global routing for 0.5 and 0.25 ns of setup margin (``SETUP_SLACK_MARGIN``). Both also
had the PHY clock input buffers raised from buf_4 to buf_8 (about 0.11 ns into their 24 fF at the
slow corner by the library's tables, against 0.15 ns), for the port branch's insertion miss.

.. list-table::
   :header-rows: 1

   * - Run
     - Margin
     - Repair after global route
     - Global route over the reserve
     - Detailed route
   * - AA
     - 0
     - -0.030 ns
     - 504 tracks, none short of free tracks
     - clean after one call
   * - AC
     - 0.5 ns
     - +0.494 ns
     - 1,428 tracks, 13 edges short of free tracks
     - clean after four calls and 36 minutes
   * - AD
     - 0.25 ns
     - +0.004 ns
     - 1,409 tracks, 6 edges short of free tracks
     - stopped

Run AC's routed layout read -2.012 ns in the ECO's extraction at the slow corner, against
-0.732 ns for run AA, so its detours cost more than the margin gained. Run AD was stopped in
detailed routing, with the same overflow. The margin was taken out again and the release run was
started with the buf_8 buffers alone (run AE). Its global route ended 1,686 tracks over the reserve with
14 edges short of free tracks, so the buffers' changed floorplan, which moves the whole placement,
overflows global routing as well, with or without the margin. That attempt was stopped, the
buffers went back to buf_4, and the release run builds run AA's flow with the buffered scan input
delay cells. The margin was not tried again without the buf_8 buffers.

Run AF: the release run
-----------------------

Run AF is run AA's flow with the buffered scan input delay cells, built from a clean clone of
commit 17b1b6c by the CI script and then by ``make signoff`` (``runs/release.rst``). Global
routing ended 591 tracks over the reserve with no edge short of free tracks, the router's first
call finished clean, and the ECO's gen2 pass took its reading from -0.884 to -0.398 ns in
29 minutes. The sign-off read:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Run Y (release 1.0)
     - Run AF (release 2.0)
   * - setup, gen2
     - -0.573 ns, 561 ends, -66.7 ns
     - -0.350 ns, 185 ends, -23.5 ns
   * - PHY outputs, gen2
     - -0.003 ns, 1 of 290
     - -0.440 ns, 38 of 290
   * - recovery, gen2
     - met
     - -0.230 ns, 20 ends
   * - hold, worst of every mode and corner
     - +0.076 ns
     - +0.071 ns
   * - global route over the reserve
     - 1,180 tracks
     - 591 tracks
   * - antenna
     - 5 scan_in nets over
     - none
   * - lclk core, insertion / skew
     - 2.607 / 0.820 ns
     - 2.704 / 0.662 ns
   * - lclk port, insertion / skew
     - 1.139 / 0.170 ns
     - 1.077 / 0.150 ns
   * - scan_clk, insertion / skew
     - 2.527 / 0.659 ns
     - 2.646 / 0.604 ns

The worst internal path is still the read return (``read_select_q[47]`` to ``rd_data[201]``).
Two misses are new, and both come from repairs made before the ECO that the ECO cannot undo:

- Each failing PHY output passes a dlygate4sd3_1 and a dlygate4sd1_1 (1.03 ns at the slow
  corner) that hold repair put in for the outputs' -0.4 ns hold budget at the fast corner, with
  no setup margin to keep.
- The recovery misses run from the lclk reset synchronizer through 20 slew buffers on the reset
  tree, which the flow keeps from repair once the scan feeds are balanced, so neither the repair
  after global routing nor the ECO may size them.

Neither was worked on further in this run, and both are listed with the read return.

Run AG: kept reset trees, far clock leaves and output hold on extracted wires
-----------------------------------------------------------------------------

Run AF's three new misses were traced on its own databases and sign-off extraction before this
run:

- Recovery. The 20 buffers on the lclk reset path (``load_slew*``, ``rebuffer*``) are already in
  ``4_1_cts.odb``, and the tree builder's cells among them were sized down to buf_1 and inv_1.
  They come from the setup repair after the tree, which inserted 5,688 buffers and resized
  33,649 cells in run AF. That repair does not time the reset in gen2, and the trees were kept
  from repair only after the scan feeds were balanced.
- Clock slew. The leaf net of ``u_bank_7.rdata[31]`` (inv_8, 180 fF) was routed from
  (1410, 1496) west to x = 1071, south and back east to (1436, 1351), about 850 um for a
  190 um span. The inv_8 alone gave 121 ps at its output at the typical corner, and the far pin
  168.7 ps.
- PHY outputs. The two delay cells in front of each failing output were inserted by the shift
  hold repair in ``flow/scan_balance.tcl`` (their numbers follow the scan balance cells). In a
  session like that repair's, on placement estimates, the tester's reference pin arrived at
  1.310 ns at the fast corner, where the sign-off's reference pin arrived at 0.947 ns, so the
  outputs read as missing hold. On the sign-off's fast extraction the same outputs meet hold in
  gen2 by 0.495 ns with the cells (0.36 ns of them), so about 0.13 ns without.

Commit 8f0bbe7 keeps the reset and feed trees (nets and their buffers) dont_touch through the
repair after the tree, sizes every clock leaf whose sinks lie over 150 um from its driver up to
the 16 size (15 drivers), and leaves output hold out of the placement-stage shift repair
(``set_false_path -hold -to [all_outputs]`` in that session only), so that the routed shift pass
judges it on extracted wires. Run AG is the CI rehearsal of that commit from a clean clone
(64 minutes 47 seconds, exit 0), followed by the whole sign-off on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AF
     - Run AG
   * - setup after the tree's repair (estimate)
     - +0.020 ns
     - -0.854 ns, 722 ends (the repair was taken back, see below)
   * - setup after global-route repair (estimate)
     - -1.584 ns, 968 ends
     - -0.246 ns, 109 ends
   * - global route over the reserve
     - 591 tracks
     - 774 tracks, none over free tracks
   * - ECO gen2 pass, router's extraction
     - -0.884 to -0.398 ns
     - -1.341 to -0.393 ns
   * - setup, gen2, sign-off slow corner
     - -0.350 ns, 185 ends, -23.5 ns
     - -0.305 ns, 159 ends, -12.7 ns
   * - PHY outputs, gen2
     - -0.440 ns, 38 of 290
     - -0.024 ns, 7 of 290
   * - recovery, gen2
     - -0.230 ns, 20 ends
     - +2.50 ns
   * - clock slew at the typical corner
     - 168.7 ps (limit 150)
     - 93.5 ps
   * - hold, worst of every mode and corner
     - +0.071 ns
     - +0.089 ns
   * - lclk core, insertion / skew
     - 2.704 / 0.662 ns
     - 2.854 / 0.797 ns
   * - lclk port, insertion / skew
     - 1.077 / 0.150 ns
     - 1.107 / 0.182 ns
   * - scan_clk, insertion / skew
     - 2.646 / 0.604 ns
     - 2.701 / 0.657 ns

Recovery, clock slew and most of the PHY outputs are fixed at their cause. The router took back
its own setup repair after the tree (RSZ-9930: "timed in full, it ended worse than it began",
with -0.234 ns reached against -1.047 ns at the start); the cause was not found, and the repair
at global route made up for it. The 7 PHY outputs that still miss do so behind one delay cell
each: repair at global route, in gen2 with the flow's 0.1 ns hold margin, made 77 output buffers
``sg13g2_dlygate4sd3_1`` (0.74 ns at the slow corner) and added 4 more, which the routed ECO
does not undo.

The worst internal path is now the write address, from a write buffer's ``head_page`` register
through eight repeaters and the bank select to ``u_bank_3.addr_q[5]``. Its last stages are weak
for their loads (an a221oi_1 with 0.68 ns of output slew, an inv_2 driving 167 fF), and the ECO,
which reads its wires as crowded, resized only 33 and then 11 cells in its rounds. A trial gen2
pass on run AG's routed database with ``set_opt_config -area_per_period 40`` in place of 10 was
stopped after four rounds at -0.569 ns in the ECO's reading, against -0.393 ns without it; the
setting was not kept.

The own clock-tree check moved the wrong way: the lclk port root is 0.007 ns over its insertion
limit, scan_clk 0.001 ns over its insertion limit and 0.057 ns over its skew limit, and the lclk
core skew is within its limit by 0.003 ns. The latest core register is ``u_bank_6.addr_q[7]``,
on the write path. Which change moved these figures was not established.

Run AH: setup repair on settled global routes
---------------------------------------------

Run AG's global-route stage reported -0.246 ns when its repair ended, but its saved database,
timed again on the same estimates, read -1.418 ns, and the routed layout -1.341 ns in the ECO's
extraction. Probes in a rerun of that stage on run AG's placement and tree showed where the
slack went. The repair ended at -0.545 ns (TNS -86 ns) on its own routes, which it lays over the
capacity (the incremental router then found an overflow of 23,276). The incremental reroute that
follows moved nets round the crowded gcells, and the stage's database then read -1.381 ns
(TNS -319 ns) in the same session. Which property of the moved routes costs the time (layer or
length) was not established. The estimate itself was not at fault: it agreed with the routed extraction
once it was read after the reroute.

Commit 1ca9cca repairs setup once more on the settled routes in a hook after the stage
(``flow/global_route_post.tcl``), then legalizes and reroutes incrementally. A second and a third
round gained nothing, and their rerouting alone lost 0.06 ns, so one round is kept. The same
commit keeps output hold out of the stage's hold repair, so that the 77 PHY output delay cells of
run AG are not made, and leaves it to the routed hold passes.

Run AH is that flow on a copy of run AG's build, from the floorplan on, with 8 threads, followed by
``signoff run --only slack,electrical`` and ``make check-clock-tree``. Its routed ECO read the
stage hook for the layer adjustments and so took the output exception with it, and its hold
passes did not time the outputs. Commit 9d3bbb7 gives the ECO the adjustments alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AG
     - Run AH
   * - setup at the end of global route, the stage's report
     - -0.246 ns
     - -0.879 ns
   * - setup, routed, before the ECO (ECO's extraction)
     - -1.341 ns, TNS -83.6 ns
     - -1.024 ns, TNS -79.8 ns
   * - setup after the ECO's gen2 pass (ECO's extraction)
     - -0.393 ns
     - -0.482 ns
   * - setup, gen2, sign-off slow corner
     - -0.305 ns, 159 ends, -12.7 ns
     - -0.347 ns, 204 ends, -18.2 ns
   * - PHY outputs, setup, gen2 slow
     - -0.024 ns on 7 of 290
     - +0.317 ns
   * - output hold, fast corner, gen2 / shift
     - met
     - +0.129 / +0.154 ns
   * - hold, worst of every mode and corner
     - +0.089 ns
     - +0.080 ns
   * - global route over the layers' reserve
     - 774 tracks
     - 851 tracks, none over free tracks
   * - lclk port insertion / skew
     - 1.107 / 0.182 ns
     - 1.099 / 0.176 ns
   * - lclk core insertion / skew
     - 2.854 / 0.797 ns
     - 2.823 / 0.771 ns
   * - scan_clk insertion / skew
     - 2.701 / 0.657 ns
     - 2.702 / 0.684 ns

The stage's report now lands within 0.15 ns of the routed extraction, where run AG's was 1.1 ns
off, and the PHY outputs meet setup and hold without delay cells. The routed layout starts the
ECO 0.32 ns better, but the ECO, which reads the wires as crowded and changes a few cells a round,
ended 0.09 ns short of its run AG result, and sign-off setup moved from -0.305 to -0.347 ns. The
worst ends are still the write address and data from the write buffers' head registers to the
banks and the grant loop back to the write buffers (50 of the 204 failing ends end at
``head_data``).

The late tail of the core tree was read on run AH's routed layout: the 200 or so registers
clocked after 2.8 ns (slow corner, gen2) all hang below one branch of the east tap,
``clkbuf_5_26_0``, whose level-8 inverters (inv_8) drive 128 fF at 0.185 ns of slew and take
0.37 ns, 0.15 ns more than their neighbours. Among them are the address registers of banks 6 and
7 and the write buffers of port 3, whose clock is then 0.3 to 0.5 ns later than that of ports 0 and
1, which costs the grant loop that much. This was not changed.

Run AI: the bank arbiters fenced in their pin channels
------------------------------------------------------

The worst path of run AG runs from a write buffer south of the band (head_page at y = 688 um) up
through the band to the bank's arbiter, which the placer had put north of the band beside the
read return (y = 1,540 to 1,730 um), and back down to the bank's address register (y = 945 um),
about 3 mm of wire in one cycle. Run AI fenced each pair of facing banks' arbiters, with the logic
that serves only those two banks (the fan-in of the arbiter registers and of the banks' enable,
address and mask registers that has no other loads, about 200 cells a pair), in the middle of the
pair's pin channel at their address registers, about 96 x 53 um, with the channel's soft keep-out
opened there. It is run AH's flow with that fence, built with 7 threads on a copy of run AG's
build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AH
     - Run AI
   * - setup on settled routes, before / after the second repair (stage report)
     - -1.398 / -0.879 ns
     - -1.013 / -0.758 ns
   * - setup, routed, before the ECO (ECO's extraction)
     - -1.024 ns, TNS -79.8 ns
     - -0.812 ns, TNS -44.7 ns
   * - setup after the ECO's gen2 pass (ECO's extraction)
     - -0.482 ns
     - -0.653 ns
   * - setup, gen2, sign-off slow corner
     - -0.347 ns, 204 ends, -18.2 ns
     - -0.599 ns, 116 ends, -16.2 ns
   * - global route over the layers' reserve
     - 851 tracks
     - 4,764 tracks, none over free tracks

The fence took the write address out of the worst paths and halved the routed TNS, but the ECO
resized only 8 cells in its first round and gained 0.16 ns, and the worst sign-off path became
port 1's host FIFO read pointer to its link transmitter (``read_binary_q`` to ``fetch_dword_q``,
1.6 mm across the band, 3.55 ns in repeaters), followed by write data from the far write buffers
and the read grant from the fenced arbiters to the replay engines, now 0.6 mm away. Global routing also ended 4,764 tracks over the reserve, against 851 without
the fence, because the arbiters' wires to both sides of the band now leave the pin channels. The
fence was not kept, because sign-off setup got worse.

Run AJ: the release run of commit 9d3bbb7
-----------------------------------------

Run AJ is run AH's flow with the routed ECO reading the layer adjustments alone, so that its hold
passes time the outputs again. A clean clone ran the CI script (88 minutes 39 seconds, exit 0),
and ``make signoff`` followed on the same build (``runs/release.rst``, release 2.2). The flow up
to the routed ECO's gen2 pass gave the same figures as run AH (-0.879 ns at the end of global
route, -1.024 to -0.482 ns in the ECO), and the sign-off slack on the routed layout was again
-0.347 ns on 204 ends. The gen2 pass took 2,786 s, against 1,878 s in run AG. The PHY outputs
meet setup by 0.193 ns at the slow corner and hold by 0.185 ns at the fast corner in ``gen2``;
their setup margin was 0.317 ns in run AH, whose ECO did not time their hold. The lclk port root came out at 1.103 ns against
1.1 (run AH 1.099 ns), scan_clk at 2.702 ns and 0.685 ns.

Runs AK to AN: late long nets on the upper layers
-------------------------------------------------

On run AJ's routed layout before the ECO (rebuilt from commit 879b01e; the stage figures equal
run AJ's), the routed-timing report of the failing ends (``report_failing_paths``, extracted at
the slow corner) put the time in the wires: the worst end, port 0's ``head_page`` to bank 5's
``addr_q``, had 2.08 ns of wire where the best layers would give 0.28 ns, its path ran 3.2 mm for
1.4 mm of distance, and over the 444 failing ends the median path ran 2.9 times its distance at
940 ps of wire a millimetre. These nets leave the write buffers south of the band for the banks'
registers in the pin channels, and the SRAMs block Metal1 to Metal4, so the lower layers go round
them. ``tools/late_nets.tcl`` gives the long nets of late paths Metal5 and TopMetal1, which cross
the SRAMs, before global routing. Runs AK to AN are run AJ's flow with that step from global
routing on, 8 threads each.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets given the layers
     - Stage estimate after the second repair
     - Over the reserve
     - Routed, before the ECO (slow extraction)
   * - AJ (none)
     - 0
     - -0.879 ns
     - 851 tracks
     - -1.024 ns, 444 ends, -56.9 ns
   * - AK: Metal4 to TopMetal1, paths under 0.2 ns, over 200 um
     - 1,999
     - -1.023 ns
     - 691 tracks
     - not routed
   * - AL: Metal5 to TopMetal1, paths under 0.2 ns, over 200 um
     - 1,999
     - -0.749 ns
     - 730 tracks
     - 28 to 34 router violations left (Metal5 and TopMetal1 spacing and shorts at the band's top
       edge, x 1,640 to 1,920 um); -2.407 ns, 1,264 ends
   * - AM: Metal5 to TopMetal1, paths under 0.5 ns, over 150 um
     - 3,777
     - -0.894 ns
     - 2,052 tracks
     - not routed
   * - AN: Metal5 to TopMetal1, paths under 0 ns, over 300 um
     - 685
     - -0.647 ns
     - 956 tracks
     - clean route; -0.886 ns, 701 ends, -106.0 ns

Metal4 is blocked over the SRAMs, so it gave no way across them. The wider Metal5 choices crowded
the band's top edge, where run AL's router left violations and long detours on the nets it could
not place (one path 5.2 ns of wire). Run AN's median failing path ran 2.5 times its distance at
775 ps a millimetre, against 2.9 and 940 in run AJ, and its worst routed paths were write-data
nets driven by small repeaters that the global-route repair had left on 0.27 to 0.44 pF (the
estimate read the same load as extraction, 0.269 against 0.273 pF), which the ECO resizes.
Run AN's flow is committed (``tools/late_nets.tcl``, ``flow/global_route_pre.tcl``).

Not kept, and not given a run letter: ``set_opt_config -wide_late_nets 2`` in the global-route
hook changed nothing in the stage's figures; ``set_opt_config -effort high`` there gave -0.883 ns
against -0.879; and the router's ``repair_clock_tree -rounds 2`` on run AJ's global-route database
changed 147 clock cells and left the core registers' spread (2.504 to 3.227 ns on that estimate)
and setup as they were.

Runs AO and AP: late core clock branches and the scan feed aim
--------------------------------------------------------------

The global-route estimate does not serve the clock trees: on run AJ's netlist it read the SRAM
clock pins at 2.80 ns where extraction of the route read 2.40 ns, and the east half's registers
0.15 ns late. Extraction of the routed layout put the west half's registers 0.136 ns ahead of the
east half's (means 2.568 and 2.704 ns), bank 6 and 7 registers last (2.958 ns), and, in shift,
the emu_clk, host and port roots' registers 0.19 to 0.29 ns later against the core than the scan
feed balance (``flow/scan_balance.tcl``, on the platform's placement estimate) had put them, so
that the emu_clk registers were the latest scan sinks (the clock-tree check on that layout:
scan_clk 2.697 ns, skew 0.681 ns against 0.6, earliest a west core register at 2.016 ns).

Run AO is run AN with one more step at global route: each inverter above the core leaves whose
registers come more than 0.15 ns after their half's median on the global-route estimate, and its
leaves, are given the _16 size (three branches, 16 cells). Run AP is run AO with the scan feed
aim set 0.22 ns below the estimated core mean. Both stopped before the ECO; the clock-tree check
ran on the routed layout before the ECO, with extraction at each corner.

.. list-table::
   :header-rows: 1

   * - Figure (routed, before the ECO)
     - Run AJ's flow
     - Run AO
     - Run AP
   * - setup, slow extraction
     - -1.024 ns, 444 ends
     - -0.717 ns, 585 ends
     - -1.605 ns, 1,136 ends
   * - lclk port insertion
     - 1.097 ns
     - 1.094 ns
     - 1.091 ns
   * - lclk core insertion / skew
     - 2.817 / 0.774 ns
     - 2.742 / 0.746 ns
     - 2.789 / 0.802 ns
   * - scan_clk insertion / skew
     - 2.697 / 0.681 ns
     - 2.743 / 0.697 ns
     - 2.621 / 0.601 ns

Run AO's faster core made the emu_clk registers still later against it in shift. Run AP's aim put
the latest scan sink back on the core (bank 7) and brought scan_clk within 1 ps of its skew
limit, but the same layout's global route ended at -1.473 ns where run AO's had -0.767: the flow
is sensitive enough that a change to the shift feeds alone moved gen2 setup by 0.7 ns, and the
lclk core skew went over its limit. Neither was kept, since neither had been through the ECO when
the release layout had to start.

Run AN through the routed ECO: release 2.3
------------------------------------------

The CI rehearsal of commit 7559ee3 on a clean clone (152 minutes 36 seconds, exit 0, 8 threads on
cores 0 to 7) rebuilt run AN's layout from synthesis, with the same global-route figures (-0.647
ns after the second repair, 956 tracks over the reserve, none over free tracks) and a clean
detailed route, and carried it through the routed ECO. ``runs/release.rst`` gives the stage
times and the sign-off of this build (release 2.3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AJ
     - Run AN
   * - routed, before the ECO (slow extraction)
     - -1.024 ns, 444 ends, -56.9 ns
     - -0.886 ns, 701 ends, -106.0 ns
   * - ECO gen2 pass, first two rounds (worst, total)
     - not recorded
     - -0.407 / -78.9 ns, then -0.339 / -50.2 ns
   * - ECO gen2 pass, end (ends missing, worst)
     - -0.482 ns
     - 242 ends (476 before), -0.354 ns
   * - ECO gen2 pass, wall time
     - 2,786 s
     - 6,100 s
   * - sign-off slack on the routed layout, gen2 setup, slow corner
     - -0.347 ns, 204 ends, 18.16 ns in all
     - -0.262 ns, 112 ends, 12.05 ns in all
   * - sign-off hold, worst over modes and corners
     - +0.080 ns
     - +0.085 ns
   * - lclk core insertion / skew (``make check-clock-tree``, slow)
     - 2.825 / 0.771 ns
     - 2.858 / 0.847 ns
   * - lclk port insertion
     - 1.103 ns
     - 1.095 ns
   * - scan_clk insertion / skew
     - 2.702 / 0.685 ns
     - 2.729 / 0.668 ns

The ECO's two later rounds count the worst ends as met where they stand
(``set_opt_config -close_reachable``) and read -0.106 and -0.075 ns on the others; the figures
above are its true worst. Its repeated extraction of the crowded wires made the gen2 pass more
than twice as long as run AJ's, and that pass is most of the CI time.

The sign-off's worst path is now on the read return (``u_page_buffer.read_select_q[28]`` to
``u_page_buffer.rd_data[132]``, -0.262 ns), followed by write paths from port 0's and port 3's
write-buffer heads (``head_valid``, ``head_page``) to the input registers of banks 1, 3 and 5.
By start and end, the sign-off's endpoint table gives 48 of the 112 failing ends from the
write-buffer heads to the banks' input registers, 5 from the heads back to the write buffers or
the replay engines, 4 on the read return, 33 from the host FIFOs to their link transmitters and
FIS routers (worst -0.207 ns), and 22 inside the link pipes and port engines; 25 of the last 55
are port 1's. The late-net layers took 0.085 ns and 92 ends off run AJ's miss, and did not
close it.

The lclk core skew is measured from the earliest sink, an SRAM clock pin, to the latest register.
In run AN the SRAM clock pins came 0.043 ns earlier than in run AJ (2.011 against 2.054 ns) and
the latest register, bank 7's read register ``rdata[31]``, 0.033 ns later (2.858 against 2.825
ns), so the skew went over its 0.8 ns limit by 0.047 ns. Which change of the layers moved them
was not traced. The lclk port root came within its 1.1 ns limit. Both stand in
``signoff/pending`` with run AN's figures.

Where run AN's late paths spend their time
-------------------------------------------

``report_failing_paths`` of the router, on run AN's final database with the ECO's slow-corner
extraction (the ECO's own reading, -0.354 ns, 242 failing ends), splits each late register's
worst path into logic, buffers and wire. The failing write paths start at a few control
registers whose loads lie across the band, and their buffer trees cost more than their logic:

.. list-table::
   :header-rows: 1

   * - End (register), start
     - Slack
     - Logic / buffers / wire
     - Gates, buffers
     - Start to end, routed length
   * - ``u_bank_5.wdata_q``, port 0 write buffer ``head_valid``
     - -0.354 ns
     - 1.92 / 3.12 / 0.98 ns
     - 15, 24
     - 882 um, 3,185 um
   * - ``u_bank_6.addr_q``, port 0 write buffer ``head_page``
     - -0.305 ns
     - 2.41 / 1.36 / 2.24 ns
     - 16, 16
     - 1,667 um, 3,062 um
   * - ``u_bank_0.wdata_q``, port 3 write buffer ``head_data``
     - -0.183 ns
     - 0.79 / 3.95 / 0.95 ns
     - 3, 4
     - 2,229 um, 2,629 um
   * - port 1 link transmitter ``fetch_dword_q``, host FIFO write-pointer synchronizer
     - -0.279 ns
     - 2.29 / 3.09 / 0.44 ns
     - 18, 21
     - 1,780 um, 4,735 um
   * - port 2 replay ``lookup_pending``, tag file ``replay_replayed``
     - -0.315 ns
     - 3.70 / 0.41 / 1.69 ns
     - 23, 1
     - 1,022 um, 1,898 um

Of the 62 late registers, 22 start at a write-buffer head (``head_valid``, ``head_page``,
``head_data``), 21 at a host FIFO's synchronized write pointer or its read pointer, 8 at port 0's
link transmitter ``result_valid_q`` and 5 at a tag file. The head
registers drive the bank requests of all twelve banks (``head_page[5:2]`` compared with each
bank's number) and the data and address of all twelve banks' input registers; the
synchronized pointer drives the FIFO's empty flag, which enables the link transmitter's data
registers. The third kind, the tag file to the replay engine, is deep logic (23 to 31 gates)
with short wires.

Run AQ: the routed ECO without the close-reachable phase (release 2.4)
----------------------------------------------------------------------

Run AN's gen2 ECO pass took 6,100 s, most of the CI time. Its ``LPN-0001`` lines give the wall
time of each command: the four ``repair_timing`` calls of its second phase took 1,538, 1,259,
1,270 and 1,490 s, against 14 s each in the first phase, and that phase exists because the
database carries ``set_opt_config -close_reachable 1`` from the floorplan. Over it the true
worst went from -0.339 to -0.354 ns, while the ends outside the worst (the phase's own figure)
improved. ``tools/eco.tcl`` now sets ``-close_reachable 0`` for its passes; the placement and
global-route repairs keep 1.

A trial of the changed gen2 pass on run AN's routed database (four cores, 10.5 minutes) ended
at -0.286 ns. Run AQ is the CI rehearsal of commit 53d184c on a clean clone (69 minutes 42
seconds, exit 0, 8 threads on cores 0 to 7). Its layout up to the routed database is run AN's:
the global-route and detailed-route logs give the same figures (the repair on settled routes
ends at -0.127 ns with 364 ends, and the router at 0 violations). The gen2 pass then gave the
trial's rounds exactly:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AN
     - Run AQ
   * - ECO gen2 rounds kept (worst, total)
     - -0.407 / -78.9, -0.339 / -50.2 ns, then two rounds on the reachable ends
     - -0.407 / -78.9, -0.353 / -38.0, -0.344 / -34.1, -0.287 / -32.5 ns
   * - ECO gen2 pass, end (true worst)
     - -0.354 ns
     - -0.286 ns
   * - ECO gen2 pass, wall time
     - 6,100 s
     - 752 s
   * - ECO gen2 hold and shift passes
     - 273 s, 178 s
     - 202 s, 182 s
   * - CI rehearsal
     - 152 min 36 s
     - 69 min 42 s
   * - sign-off, gen2 setup, slow corner
     - -0.262 ns, 112 ends, 12.05 ns in all
     - -0.198 ns, 162 ends, 10.8 ns in all
   * - sign-off, gen1 and shift setup, slow corner
     - +1.049 ns, +4.072 ns
     - +0.909 ns, +3.925 ns
   * - sign-off hold, worst over modes and corners
     - +0.085 ns
     - +0.082 ns
   * - lclk core insertion / skew (``make check-clock-tree``, slow)
     - 2.858 / 0.847 ns
     - 2.854 / 0.841 ns
   * - lclk port insertion
     - 1.095 ns
     - 1.101 ns
   * - scan_clk insertion / skew
     - 2.729 / 0.668 ns
     - 2.728 / 0.668 ns

The worst sign-off path is still on the read return (``read_select_q[18]`` to ``rd_data[120]``).
By start and end, the 162 failing ends are 54 from the host FIFOs to their link transmitters and
FIS routers (worst -0.180 ns; 42 of all failing ends are port 1's), 53 from the write-buffer
heads to the banks' input registers (-0.177 ns), 19 from the heads back to the write buffers or
the replay engines (-0.156 ns), 31 inside the link pipes and port engines (-0.134 ns) and 5 on
the read return (-0.198 ns). The ECO change cut the CI by 83 minutes and the worst miss by
0.064 ns, and left more ends just short. The lclk port root went 0.001 ns over its limit.

Run AR: bank requests decoded into the write-buffer heads (global route, not kept)
-----------------------------------------------------------------------------------

The head registers' request compare (``head_valid`` and ``head_page[5:2]`` against each bank's
number, for twelve banks) lies on the worst write paths. Run AR stored the decoded bank, one-hot
and cleared when the head is empty, in a register of each write buffer, written with the page
(``bank_of(in_page)``), with an assertion that it equals the decode of ``head_valid`` and
``head_page``; each bank's request then comes straight from one register bit. Ports and cycle
timing are unchanged. It was run from synthesis to global route on 3 threads beside run AN's
flow on 3 threads (which gave run AN's figures exactly); the testbench was not run on it.

Synthesis gave 115,972 cells and 23,470 registers (run AN 115,667 and 23,406). After the clock
tree, run AN's first setup repair changed nothing (-1.047 ns) and its second ended at -0.109 ns
on 514 ends after 780 resizes; run AR's repair made 17,483 resizes, 6,537 new buffers and took
out 2,678, and ended at -0.343 ns on 42 ends. The last setup repair on global routes ended at
-0.011 ns on 3 ends (run AN -0.127 ns on 364). But the global route ended with 7,998
tracks of congestion (run AN 839), with 2,422 on TopMetal1 and about 2,000 each on Metal2 and
Metal3, and the stage stopped (GRT-0116). The late-net step found only 84 nets on failing
paths and moved 5 (run AN 685), so the layers were not the cause; where the congestion lies was
not traced. The change is not on main. It stands as the next structural change for the write
class, with the cause of its congestion to be found first.

Run AS: sink clusters bounded to 60 um (routed, not kept)
---------------------------------------------------------

Run AN's latest lclk core register, bank 7's read register ``rdata[31]``, is fixed beside its
SRAM and shares a leaf (``clkbuf_leaf_1137_core_tap071499``) with two port read registers
190 um away; its clock arrives 0.65 ns after its SRAM's before the ECO. On run AQ's tree, 357
of 29,295 leaf sinks lie over 100 um (Manhattan) from their leaf driver, up to 432 um, and 80 of
them are fixed bank registers. Run AS gave the tree builder ``-sink_clustering_max_diameter 60``
in ``flow/cts_pre.tcl``, on 4 threads from the clock-tree stage of run AR's 3-thread companion
(whose figures are run AN's):

* sinks over 100 um from their leaf: 5 (run AQ 357), none of them fixed;
* the clock-tree check on the placement estimate (which reads high on every tree): lclk core
  3.290 / 1.004 ns against the companion's 3.274 / 0.967 ns, scan_clk 3.003 / 0.683 against 3.010 /
  0.678 ns;
* the last setup repair on global routes ended at -0.014 ns (run AQ -0.127), with 904 tracks
  of congestion (839);
* routed, before the ECO: -1.415 ns (run AN and run AQ -0.886), with the worst path on the read
  return (to ``u_page_buffer.rd_data[197]``); the ECO's gen2 pass reached -1.346 ns and the run
  was stopped there.

The worst path moved to the read return. A likely cause, not traced, is that the port read
registers no longer share leaves with the far bank registers and lost late clocks that the read
return had been using. The bound is not kept; the clock-tree
skew of run AQ stays listed. A bound that spares the read return would need the port read
registers' clock aim set on purpose, which is not tried here.

Runs AT to AW: the mended port logic and the third read-ahead word
------------------------------------------------------------------

Nine defects at the ports were mended together (``runs/bench.rst``, Directed tests of the port
defects). The first layout of the mended RTL, run AT, read three words ahead in replay, 64 more
registers on each port's read return and a three-way select in front of the d2h FIFO. Synthesis
gave 117,181 cells and 23,750 registers (run AQ 115,655 and 23,406). Global routing started
with 3,104 tracks over the reserve (run AQ 839), with the global router's Metal3 congestion at
1,593 (214) and TopMetal1 at 876 (555), and ended at 4,633. The congestion lay north of the
band around ports 1 and 2, on nets of the replay engines, the d2h and h2d FIFOs and the order
queues, in a strip from y = 1,400 to 1,900 um where the cells stand at 70 to 77% density. The
half-perimeter wire of the placed d2h FIFOs rose by 27%, of the replay engines by 29% and of
the h2d data FIFOs by 16%, while the whole design's stayed within 1%. Detailed routing went
from 38,381 violations after its second iteration to 3,206 after an hour, falling by a third
every 13 minutes, too slow for the CI, and the run was stopped.

Three runs, each to the start of global routing, looked for the cause:

.. list-table::
   :header-rows: 1

   * - Run
     - Change from run AT
     - Cells
     - Tracks over the reserve at the first global route
   * - AU
     - ``TAG_COUNT`` 9
     - 115,394
     - 2,959
   * - AV
     - the 700 long nets of the worst paths given Metal5 and TopMetal1 (run AT's placement
       estimate had only 92 nets on failing paths, and 7 moved)
     - 117,181
     - 3,111
   * - AW
     - replay reading two words ahead, as before the mend
     - 116,270
     - 878 (968 at the end of the stage)

Neither the cell count nor the late-net layers moved the overflow; the third read-ahead word did.
Replay now reads two words ahead as before, and a word that leaves the buffer frees its slot for
a read asked for in the same cycle. The drain test measures 0.556 dwords per lclk cycle at Gen1
on every port, against 0.490 before the mend and 0.667 with the third word, and all twelve bench
runs pass. A fourth run, the mended RTL without the FIFO reset handshake, was stopped before
global routing once run AW had answered.

Run AX: the mended port logic (release 3.0)
-------------------------------------------

Run AX is the mended RTL with replay reading two words ahead (``runs/release.rst``). Global
routing started 847 tracks over the reserve and ended at 854 (run AQ 839 and 956); the late-net
step found no net on a failing path at the placement estimate and moved none. The setup repair
on settled routes ended at -0.648 ns (run AQ -0.879), detailed routing finished clean in 176 s,
and the routed ECO's gen2 pass kept its fifth round at +0.001 ns by its own reading, after 3,432
s, most of it rerouting 119 late nets that it then undid. The sign-off's extraction gives +0.074
ns at the slow corner in ``gen2``, on the write path from ``write_port[0]``'s head page to bank
5's address register (run AQ -0.198 ns on 162 ends), so setup is met in every mode for the
first time. The clock trees came out with lclk core skew 0.745 ns (run AQ 0.841) and scan_clk
2.444 / 0.526 ns (2.728 / 0.668), now within their limits, and lclk port insertion 1.189 ns
(1.101), further over its limit, with 180 sinks on the port root against 172. Why the same tree
scripts gave these figures was not traced; the netlist and the placement differ from run AQ's.
