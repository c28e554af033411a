Global routing of the SRAM band
===============================

The first placement (run ``place-56``, 18-bit contexts, TAG_COUNT 32, die 3072 x 2048 um at a
starting utilization of 56%) met setup at the slow corner in all modes (gen2 +0.004 ns) and
after the clock tree (gen2 +0.025 ns, hold +0.101 ns at the fast corner), but global routing
overflowed by 65,765 tracks over the SRAM rows and the corridors. The starting utilization of
56% was itself short of the specification's 62%.

Runs A to H are at TAG_COUNT 13 on the reworked RTL, with the outline computed from the
netlist's area at 62% (2949.12 x 1966.08 um). WNS is gen2 at the slow corner after placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - Overflow
     - Hot spots
   * - A
     - outline at 62%, port registers seeded by port
     - -0.242
     - 41,363
     - band, corridors, channel mouths
   * - B
     - write buffers south, read-return registers north
     - -0.211
     - 28,262
     - west and middle columns
   * - C
     - bank registers at their pins, 36-row channels
     - +0.122
     - 58,005
     - back-to-back rows 1 and 2
   * - D
     - register file seeded south-west
     - +0.102
     - 69,419
     - west column, row 0
   * - E
     - scan order fixed
     - +0.022
     - 34,014
     - west column
   * - F
     - register-file seeding removed
     - +0.218
     - 6,391
     - middle column channel mouths
   * - G
     - 42-row channels
     - +0.191
     - 22,905
     - middle column
   * - H
     - F on the latest RTL
     - +0.218
     - 6,922
     - middle column channels, two strips south of the band

The deciding fault was in the scan stitch. Its serpentine sort used the wrong key order, so the
chains were ordered by x alone and zig-zagged over the whole die height: 1,646 chain links
crossed the middle of the band and 2,371 were longer than 200 um. Sorted by row first, 93 links
cross and 383 are long (run E). Seeding the register file south-west made a new hot spot over
the west column and was taken out again (F). Taller channels made the middle column worse (G).

In run H the overflow lies on Metal3 (3,245), Metal5 (1,887), TopMetal1 (1,502), Metal2 (147)
and Metal4 (141); 31 gcell edges are short of free tracks, the worst at 149%. The grid takes
about 3% of Metal4 and Metal5 and 24% of TopMetal1, the only upright layer over the SRAMs.
After the clock tree of run H, gen2 setup is -0.139 ns (TNS -0.18 ns) at the slow corner and
hold +0.100 ns at the fast corner; gen1 is +0.047 ns and shift +2.298 ns.

Runs I and J
------------

In run H the read-return AND-OR stage of the page buffer (2,220 cells) had settled 77% in the
middle column's upper channel, so the read data of all twelve banks crossed that channel's
mouths (1,515 nets against 1,197 tracks). Run I fences that stage, found by tracing back from the
read-data registers, in 8 rows just north of the band. The freed channel space then filled with
2,280 tag-file cells whose wires crossed SRAM row 0 on TopMetal1 (35,449 tracks of overflow).
Run J also puts soft blockages over the middle 52.9 um of each pin channel, leaving the 11 rows
beside each pin edge to the bank registers and hold cells, and gives a register input that
shares its net with a synchronizer its own shift-mode hold cell.

Run J is also the first netlist with the write paths of ports 2 and 3 (runs/sizing.rst), so its
traffic is larger than that of every earlier run. Global routing completed with 3,794 tracks of
overflow, upright in the corridors at band height and over the SRAMs. After the clock tree:

.. code-block:: text

   result gen2 slow  setup_wns -0.873 setup_tns -37.27 hold_wns 0.105
   result gen1 slow  setup_wns -0.170                  hold_wns 0.105
   result gen2 fast  setup_wns 1.252                   hold_wns 0.100
   result shift slow setup_wns 3.090                   hold_wns 0.078

The worst gen2 path is the recovery check from ``u_reset_sync_lclk.stage2_q`` through a long
chain of slew buffers; the RTL fix is a release register per port, or the flow can build that
net as a balanced tree before repair. Next come ``write_port[0]`` to ``u_bank_11`` across the die
(-0.194 ns) and the AHB holding address to the settings read data (-0.170 ns, against the
6.666 ns crossing bound). In run H the -0.139 ns path was the h2d FIFO read pointer into the link
TX across 1.35 mm, plus 0.2 ns of a shift-mode hold buffer on the shared pointer net.

Run K is the committed flow at TAG_COUNT 10 (115,271 cells), as CI runs it: the outline is
2937.60 x 1958.40 um at 61.9%, 63.3% after placement, and setup after placement at the slow
corner is +0.128 ns in gen2, +0.494 ns in gen1 and +4.539 ns in shift. After the clock tree:

.. code-block:: text

   result gen2 slow  setup_wns -0.075 setup_tns -0.08 hold_wns 0.105 hold_tns 0.00
   result gen2 fast  setup_wns 1.222 setup_tns 0.00 hold_wns 0.100 hold_tns 0.00
   result gen1 slow  setup_wns 0.201 setup_tns 0.00 hold_wns 0.105 hold_tns 0.00
   result shift slow setup_wns 2.560 setup_tns 0.00 hold_wns 0.105 hold_tns 0.00
   result shift fast setup_wns 9.018 setup_tns 0.00 hold_wns 0.053 hold_tns 0.00

Global routing of run K completed in 292 s and left congestion on every layer, tightest at 145%
near (1051, 1483) um, just above the west corridor's upper end:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          911032        271030           29.75%             0 /  4 / 1497
   Metal3         1145111        706007           61.65%             4 /  0 / 2420
   Metal4         1245888        440698           35.37%             0 /  2 / 300
   Metal5         1345457        719521           53.48%             2 /  0 / 1164
   TopMetal1          93607         29730           31.76%             0 /  1 / 1099
   Total          4741095       2166986           45.71%             6 /  7 / 6480


Runs L to N2
------------

Run K's guides showed where the overflow came from. Across the top SRAM row about 780 wires
crossed in each corridor against some 600 tracks on Metal2 and Metal4, while each edge strip
carried 180 to 260 of its 360. The wires were read data from the capture registers to the
return stage north of the band (698), the host and receive streams (256), and the replay side's
page requests into the bank arbiters. Run L gives each corridor six sixteenths of the free width
and each edge strip two. Placed and routed without the clock tree, the corridors came clean, and
the overflow moved north of the band, where the read data and the FIFO halves fan out
horizontally from the corridors' upper ends on Metal3 (1,881 tracks, against 1,800 for run K's
placement).

With the Metal3 reserve cut from 0.20 to 0.15 and that of Metal5, which carries no cell pins,
from 0.10 to 0.05, run L's placement routed with 127 tracks over and its clock tree database
with 254. Run M set those values at the floorplan as well, so that the placer saw them, and
packed the north tighter (1,951 after the repairs). Run N keeps the placer's view at 0.20 and
0.10 and lowers them only for the router.

The rest lay in the gcell row at the top SRAM edge, where a gcell that the edge cuts counts as
blocked on Metal1 to Metal4. The band now moves by up to two rows so that its top edge lies low
in its gcell (1.18 um into it).

Run L also bounds the tree builder's skew at 0.5 ns, since the core tree had taken 0.88 ns in run
K. After the tree, gen2 setup at the slow corner was -0.793 ns: the lclk reset release reached
the farthest counters through a chain of 60 buffers that placement repair had built along the
reset net. Run N2 takes each reset net with over 200 reset pins off that chain and gives it a
balanced tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks, first route / after repair)
     - Slow gen2 setup after the tree (ns)
   * - K
     - committed flow of the last record
     - 3,794 / 4,569
     - -0.075
   * - L
     - corridors 6/16, edge strips 2/16, skew bound 0.5 ns
     - 254 (router reserve of N, no repair)
     - -0.793 (reset chain)
   * - M
     - L with the lower reserve at the floorplan, band aligned to the gcells
     - 1,330 / 1,951
     -
   * - N
     - M with the placer's reserve as in K
     - 501 / 464
     -
   * - N2
     - N with reset trees
     - 677 / 1,176
     - see the detailed routing record

In run N2 the lclk core tree is 1.633 to 2.104 ns with 0.471 ns of skew at the slow corner, by the
tree builder's own report. Setup at global routing, with its estimated wires, is -1.004 ns (TNS
-46.2 ns) at ``u_page_buffer.u_bank_5.addr_q``. No gcell edge is short of free tracks in any of
these runs: the overflow counts tracks beyond the reserve that each layer keeps for pin access.
Detailed routing was started on run N2 with 1,176 tracks of such overflow left, against the
rule of routing only a clean global route, to learn its run time and what it leaves. It took
1,053 s on eight threads and ended with 2 violations after 4 rounds (the router's report
``5_route_drc.rpt``) and one antenna violation on one net. After the clock tree of run N2:

.. code-block:: text

   result gen2 slow  setup_wns -0.135 setup_tns -1.35 hold_wns 0.173
   result gen2 fast  setup_wns 1.192                  hold_wns 0.100
   result gen1 slow  setup_wns 0.089                  hold_wns 0.173
   result shift slow setup_wns 3.469                  hold_wns 0.121
   result shift fast setup_wns 9.269                  hold_wns 0.083

Not run on run N2: timing of the routed layout, the GDS, the sign-off and the project's own
checks on the routed netlist. The run is not part of CI.
