Bank floorplan trial
====================

One ring bank was laid out alone to prove SRAM pin access and the macro grid before the top floorplan was fixed. The die was one column of the top (96.1 x 99.4 um). Two ``fakeram_256x128`` stand upright with their pin edges facing each other: ``u_sram_west`` in MY (pins on its east edge) and ``u_sram_east`` in R0 (pins on its west edge). The bank logic sits in the gap between them. The hxu_bank RTL did not exist yet, so the logic was a stand-in of similar wiring, generated under build/ only: a three-way arbiter, ring pointers and a 256-bit write multiplexer, 853 cells with 135 registers. The neighbour partitions' write buses (273 pins each) entered on the south edge in their own columns and the read data left in the middle, as on the partitions' north edges at the top.

The grid is ``flow/hxu_top/pdn.tcl`` as used at the top. Its macro grids put five pairs of M5 straps (0.12 um, 1.44 um apart) over each SRAM and join its M4 supply stripes through V4. The straps stop 2.3 um short of the pin edge, and the grid is chosen by orientation, so that the pin edge stays clear in MY and in R0 alike. The core grid's M6 and M7 straps pass over the SRAMs and take the M5 straps through V5. The core grid's own M5 straps are cut at the macro grids.

Results
-------

Every run was global routed on M2 to M7 and then detail routed, to see pin access on the SRAM pins.

.. list-table::
   :header-rows: 1

   * - run
     - gap (um)
     - M5 over the pin edge
     - first-pass overflow (tracks)
     - final overflow
     - router violations
   * - ``bank_exact``
     - 20
     - clear
     - 352
     - 0
     - stopped: 534 pins without access
   * - ``bank_gap20``
     - 20
     - clear
     - 279
     - 0
     - 0
   * - ``bank_gap12``
     - 12
     - clear
     - 201
     - 0
     - 0
   * - ``bank_full_m5``
     - 20
     - straps to 0.2 um from the edge
     - 837
     - 0
     - 0
   * - ``bank_clear``
     - 20
     - clear on both SRAMs
     - 422
     - 0
     - 0

``check_power_grid`` found every shape of VDD and VSS connected in each run, and ``check_wiring`` found no fault in the routed ones.

The first run placed the SRAMs with ``place_macro -exact`` at y = 7.56 um and the router stopped::

    [ERROR DRT-0073] No access point for u_sram_west/we_in (fakeram_256x128). 534 pins have none

The SRAM pins are 24 nm squares at 0.060 + 0.288 k um from the macro origin, and M4 tracks lie at 0.012 + 0.048 n um. A macro origin that is not a multiple of 0.048 um puts every pin between two tracks. Without ``-exact``, ``place_macro`` moved both macros to y = 7.584 um and every pin was reached. The top's macro script therefore puts each SRAM origin on a multiple of 0.048 um in y and lets ``place_macro`` snap it.

In the first three runs the strap pattern was set by offset and pitch alone. It kept 2.3 um clear on the R0 SRAM, but on the MY SRAM it ran on to 1.08 um from the pin edge. ``bank_clear`` caps each macro grid at five pairs and sets the MY offset from the macro width, so both pin edges keep 2.3 um. That is the grid the top uses.

Keeping M5 clear along the pin edge made no difference to the final route of this small netlist, because upright pins escape sideways on M4. Straps up to the edge doubled or tripled the first-pass overflow beside the pins, so the clearance stays. A gap of 12 um routed as well as 20 um. The top keeps 20 um, which leaves room for the real bank logic and the bank's regional gate.

.. image:: bank_trial.png

Not checked
-----------

The trial was not timed, has no clock tree, and used a stand-in netlist, so it says nothing about the bank's setup, the SRAM hold buffers or the 256-bit sideways buses of the top. Static IR drop was not analysed. The real ``hxu_bank`` must be placed in the same gap at the top before this result is taken as final.
