Top floorplan and first placement
=================================

The first top layout took ``hxu_top`` from synthesis through floorplan, power grid, scan swap, global placement with stitching and detailed placement, all at the slow corner with ideal clocks. In the first runs the partitions were read as hard macros through an abstract and a timing model written from the placed partition database (``make views-port``), because the partition's hand-off views did not exist yet. That model has no clock tree. All figures rest on it or on the hand-off views, and on the typical-only SRAM model, so they are estimates.

Outline
-------

The outline is derived in ``flow/hxu_top/floorplan.tcl`` from the views and the netlist, so it follows the partition as it changes. The height is the stack of the south edge to the bank tops, and the width gives 52% utilization.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - partition (R0, from its floorplan)
     - 100.062 x 57.240 um, 8 x 5,727.5 um2
   * - SRAMs
     - 16 x 16.72 x 84.0 um, 22,471.7 um2
   * - top cells after synthesis
     - 2,642 um2, taken as 5,548 um2 placed (x 2.1, the growth seen at placement)
   * - core area at 52%
     - (5,548 + 68,292) / 0.52 = 142,001 um2
   * - core height
     - 0.576 to the partitions, 57.240 partition, 8.0 router strip, 84.0 bank, 1.0 halo, 2.7 trunk spine, rounded up to rows: 153.090 um
   * - core width
     - 928.062 um, with link regions of 49.1 um and channels of 4.194 um
   * - die
     - 928.926 x 154.170 um, 6.03 to 1

Each bank's SRAMs stand 20 um apart over the middle of their partition, west one MY and east one R0. The router strip between the partition row and the banks was first 2.5 um. Global routing of that layout failed (``GRT-0116``) with 22% of the die over capacity, most of it in that strip, where the partitions' north-edge pins meet the sideways buses. Over the partitions only M7 is open, and over the SRAMs only M6 runs east and west, so these buses have little else. At 8 um the share over capacity fell to 10%, and with whole banks fenced into their gaps (``top_place_regions``) global routing finished. The strip stays at 8 um.

The regional gates and their enable flops are placed in the top row of each bank gap, under the trunk spine. The logic of each bank is fenced into its gap and the logic of each link into its link region. The placer treats a region as exclusive (no other cell is placed in it), so a region that held only the bank registers pushed the bank's multiplexers out of the gap. Synthesis now keeps ``hxu_bank`` and ``hxu_link_in`` whole, so that each region takes all of its unit's cells by name.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - clk_fab WNS (ps)
     - clk_fab TNS (ps)
     - utilization
     - cells
   * - ``top_place_flat``
     - 2.5 um strip, no regions
     - -253.5
     - -112,184
     - 53.9%
     - 56,326
   * - ``top_place_fenced``
     - 2.5 um strip, bank and link registers and the forward registers fenced
     - -349.6
     - -163,891
     - 54.5%
     - 68,163
   * - ``top_place_no_forward``
     - as ``top_place_fenced``, forward registers free
     - -681.7
     - -328,937
     - 54.5%
     - 66,759
   * - ``top_place_strip8``
     - 8 um strip, as above
     - -561.8
     - -346,029
     - 55.0%
     - 66,530
   * - ``top_place_regions``
     - 8 um strip, whole banks and links fenced
     - -368.7
     - -149,312
     - 52.0%
     - 57,812
   * - ``top_place_make``
     - as ``make place-top`` runs it today
     - -393.0
     - -237,878
     - 52.4%
     - 59,778

Cells include about 14,400 taps and endcaps. In ``top_place_flat`` the placer pulled the registers of all eight banks to the middle of the die, 350 um from some of their SRAMs, which is why its slack is the least bad and why it is not the floorplan. ``top_place_regions`` is the intended floorplan. The scan swap drops the region of every flop it swaps, so in ``top_place_make`` the bank and link registers lose their regions and are then kept out of them. ``top_place_regions`` restores the membership after the swap by sourcing ``flow/hxu_top/regions.tcl`` again.

Per clock in ``top_place_regions``, setup is -368.7 ps on clk_fab and +48 to +182 ps on clk_core0 to clk_core7, and hold is at least +17 ps on every clock (ideal clocks).

The worst paths cross the die in one cycle::

    u_link_west/head_data_q[5]  ->  configuration check  ->  u_bank0/apply_q[0]/D      -368.7 (VIOLATED)
    u_link_west/ready_q, west_cfg_reject (configuration accept)                        -328.6, -203.4
    u_config.forward_data_q, forward_tag_q (from the west link head)                    -200.1, -206.8

.. list-table::
   :header-rows: 1

   * - path
     - wire
     - cause
   * - packet at the west link head, configuration check, apply of every bank
     - about 500 um to the decoder and 450 um back to bank 0
     - combinational from the link register through the decoder to each bank's apply register
   * - bank idle to cluster idle to apply
     - up to 900 um
     - combinational across all banks and the tracker
   * - west link head to the forward registers, forward registers to ``east_out``
     - 830 um, then 50 um with 470 ps after the output budget
     - one register stage between the two link ends

No floorplan shortens these below about 900 um of wire in one 1 ns cycle. With the forward registers free, ``east_out_data`` missed by 681.7 ps. Fenced into the east link region, they moved the miss to their own inputs (-200 ps), and the worst ``east_out`` path in ``top_place_regions`` misses by 220 ps. Each placement that shortened one of these loops lengthened another. The repair buffers long nets every 10 to 40 um, which costs about 1 ps per um on these paths.

With the partition's hand-off views
-----------------------------------

The partition's routed views (``hxu_port.lef`` and ``hxu_port_ss.lib``) appeared during this work, and ``flow/top.mk`` takes them in place of its own abstract once they exist. The last two runs used them.

.. list-table::
   :header-rows: 1

   * - run
     - clk_fab WNS (ps)
     - clk_fab TNS (ps)
     - clk_core0 to 7 WNS (ps)
     - utilization
     - cells
   * - ``top_place_views_make`` (``make place-top``)
     - -422.9
     - -227,269
     - -235 to -259
     - 52.1%
     - 60,364
   * - ``top_place_views_regions`` (regions refilled)
     - -441.0
     - -255,655
     - -220 to -254
     - 52.0%
     - 58,039

The worst clk_fab paths are the same loops as above. Every core-port input now misses by the same amount, for example::

    core0_in_data[199] (in)          403.8 arrival
    clock network delay (ideal)     -205.9   at u_port0/clk_core, from the timing view
    library setup time              -460.7   at u_port0/in_data[199]
    slack                           -188.4 (VIOLATED)

The view's setup at the partition's core inputs (415 to 461 ps) leaves 448 ps after a 400 ps input budget, and the timer also takes the capture clock at the partition's ``clk_core`` pin 205.9 ps early, although the top's clocks are ideal. Whether that early clock is the partition's own tree counted a second time has to be settled with the partition's view before these figures mean anything.

The flow's checks on the global placement (``make ci-flow-top``) found no faults: every endpoint is constrained, every constraint matches, the macros are placed, on the grid and apart, and every supply pin is connected.

Floorplan check
---------------

``scripts/check_floorplan.py`` on ``top_place_regions``, ``top_place_views_make`` and ``top_place_views_regions`` with the placed partition passed all 35 items. On ``top_place_make`` it found two repair buffers of the east link in the trunk spine and failed. Before the outline took the growth of 2.1, the same run also failed the top's utilization at 54.1%. With one SRAM of bank 5 turned to R90 in a copy of the DEF it failed, as it must::

    FAIL top SRAMs upright, MY west of R0 in each bank, over their columns: u_bank5/u_sram_low.u_macro is turned (E); bank 5 pin edges do not face each other; bank 5 is over 15 um from its column
    33 passed, 2 failed

A missing DEF gave ``FAIL unreadable input`` and exit 1.

.. image:: top_place.png

Global routing and sign-off's early run
---------------------------------------

Global routing of ``top_place_regions`` finished without overflow: 5,582 gcell edges exceed the capacity left after the 25% layer adjustment, by 6,185 tracks, and all of them still have free tracks. Timed on the global routes, clk_fab fell from -368.7 to -833.4 ps (TNS -611,645 ps), clk_core7 to -199.9 ps and the bounded crossings to -33.7 ps, so the placement estimate is optimistic for these long nets.

``signoff run --early`` on the first placement found three faults in the constraints, which were then mended: a ``set_max_delay`` whose comment was too short to count as a reason, ``clk_fab`` without a delay or a constant in shift mode, and the shift-mode paths between ``clk_scan`` and the partitions' core scan clocks, which had full false paths where sign-off wants a bound. On ``top_place_views_make`` it passed lock, placement, exceptions and constrained, and failed one item::

    FAIL  sdc  27 of 29 items passed
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[12] and 5 more: no [[timing.port]] gives input_ns

The locked limits give scan ports a budget in shift mode only. With false paths in place of these budgets, the flow's own check counts the scan ports and the first scan input of each chain as unconstrained endpoints, so one of the two checks fails either way until the limits or the flow's check change.

Not run or not checked
----------------------

No clock tree, detailed routing, extraction, IR analysis or fast-corner timing was run at the top. The shift constraints were checked only by sign-off's early run, not timed. The partition's timing views are written for the functional mode only, so the top's shift mode clocks the partitions' core side at their ``clk_core`` pins.
