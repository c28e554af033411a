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

Open: global routing is not clean, so no run has reached detailed routing, and the -0.139 ns
path after the tree is not yet identified.
