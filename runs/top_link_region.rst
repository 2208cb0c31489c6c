Top with the registered link stages: die and link regions
=========================================================

Two builds of the top on the registered link RTL decided the floorplan of the link regions before the release run. Neither reached the end; both were stopped after the stage that showed the fault.

First build (commit e68f4e1 with the link RTL, before the port strip). The floorplan sized the die from the synthesized area grown 2.1 times, and the 2,188 new flops asked for a die of 969.246 x 154.170 um (149,430 um2), over the outline goal of 148,000 um2. The capture registers and output buffers were not in the link fence, and the placer put the east output buffer 120 um west of its pins, under partition 7. Global routing stopped with congestion (GRT-0116: 3,191 nets across the east link column against 2,189 tracks). With both stages added to their link's fence (commit 728c086), global routing still stopped at the west link column (2,103 nets against 2,021 tracks, 148% at x 68 um, y 59 um).

Second build (commit 8c0c78b, with the port strip, the die capped at 147,800 um2 by commit 3b46f99, 945.054 x 156.330 um). Global routing passed with the tightest area at 148%, and detailed routing was left with 93 violations after 25 iterations, 94 of 105 markers at x 50 to 100 um, y 60 to 80 um: the 8 um channel under bank 0's west SRAM, which was the only way from the link fence (80 um high) to the bank and to partition 0's north pins.

Fix: each link region reaches the trunk spine (commit 9bb559a), so that the link's wires to its bank cross over the SRAM on M6 along its whole height. In the release run global routing then peaked at 116% and the first detailed routing ended with no violation. The ECO stage's setup repair later crowded the same channels again (run record Release run).

.. list-table::
   :header-rows: 1

   * - build
     - die (um)
     - global route
     - detailed route
   * - link stages unfenced
     - 969.246 x 154.170
     - stopped, east column 3,191 nets on 2,189 tracks
     - not run
   * - link stages fenced, 80 um region
     - 969.246 x 154.170
     - stopped, west column 2,103 nets on 2,021 tracks
     - not run
   * - die capped, port strip, 80 um region
     - 945.054 x 156.330
     - passed, 148% at the west column
     - 93 violations, stopped
   * - region up to the spine (release run)
     - 945.054 x 156.330
     - passed, 116%
     - 0 violations
