Top placement with the die-crossing paths pipelined
===================================================

These runs placed ``hxu_top`` with ``make THREADS=4 place-top`` on new RTL in which no clk_fab register-to-register path runs the length of the die. The partitions are read through their routed hand-off views and the SRAMs through their typical model, so all figures are estimates at SS with ideal clk_fab, 5% OCV and the constraints' uncertainty. The first run placed the RTL as it stood, on the current top flow, and gave -730.0 ps. ``top_relay_enable`` gave -406.3 ps before the trunk spine was kept free, and ``top_rebuild_place`` -637.8 ps after. The step from -637.8 to -730.0 ps was not traced.

Cause
-----

Five paths crossed the die in one clk_fab cycle: ``east_out_ready`` into the west link's ready register through ``forward_stays``, the west link's ``packet_at_head`` into the east link and bank 7, the configuration apply and the ring bases into every bank, the forward copy into the relay, and one reset synchronizer gating the link outputs at both ends. Wire with its repeaters costs about 1 ps per um here, so a path of 800 um misses even with no gate on it. Two more causes showed once these were gone. The 16 gate enable flops stand beside their gates at the top of the bank gaps, with an x1 drive for up to three banks of grant logic (-458 ps into partition 4). The packet's ``apply_due`` term in the tracker, combinational from the west link head, opened all eight bank gates.

Fix
---

Each crossing now stops at a register in a middle region, a 24 x 40 um fence above the partition row between banks 3 and 4, so that no stage spans more than about 470 um.

.. list-table::
   :header-rows: 1

   * - path
     - change
     - effect at the ports
   * - ``east_out_ready`` to the west link
     - the west link and the apply see the relay through ``middle_busy_q`` in the middle region
     - ``west_in_ready`` rises two cycles later after a forwarded packet
   * - ``packet_waiting``
     - ``packet_waiting_q`` in the middle region feeds the east link, the west link keeps its own term
     - the east link discards the row that is partial one cycle after the packet reaches the west head
   * - configuration and apply
     - the strobe is registered at the west end (``apply_q``) and copied with the values in the middle region, and every bank takes values and strobe into its own copy at one edge. Banks 0 to 3 take the west registers, and banks 4 to 7 and the partitions the middle copy. The east link reads bank 7's copy
     - ``cfg_load`` toggles one clk_fab cycle later
   * - forward copy to relay
     - ``middle_data_q``, ``middle_tag_q`` and ``middle_valid_q`` between the west copy and the relay
     - none beyond the ready above
   * - fab reset at the link outputs
     - ``west_reset_n`` and ``east_reset_n``, one register after the synchronizer at each end, cleared by ``rst_fab_n``
     - none, the outputs still fall with ``rst_fab_n``
   * - gate enables
     - ``port_open`` and ``bank_open``, copies of the enable flops placed among the logic that faces each gate, and a registered ``apply_due_q``
     - none

Four changes followed from the placements. The configuration registers joined the west link region (in ``top_pipeline_rtl`` they drifted to mid-die, and the apply then crossed half the die twice). The setup and hold arcs at SI are false in functional mode, because with ``scan_en`` held at 0 every scan flop takes D. The chains, stitched by location, link flops of the two link regions across the die (-86.8 ps in ``top_pipeline_regions``). The ring size is worked out in two register steps, because its multiplier is a chain of FAx1 cells that missed by 406 ps when its cells spread along the region edge, and the apply waits for a third cycle at the head. Finally the link regions stand 12 um above the south edge and are 80 um high. The forward mux and the reset terms are not region members, and in ``top_pipeline_si`` they were placed outside the region at y 60, far above both the relay and the pins.

The placer does not keep the middle stages in the middle by itself. In ``top_pipeline_rtl``, ``middle_data_q`` stood at x 650 to 770 and ``packet_waiting_q`` at x 771.

Placement
---------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clk_fab WNS (ps)
     - clk_fab TNS (ps)
     - hold (ps)
     - worst clk_core (ps)
     - cells
   * - ``top_pipeline_base``
     - RTL as committed, current top flow
     - -730.0
     - -1,427,853
     - 20.8
     - -101.6 (core 3)
     - 65,506
   * - ``top_pipeline_rtl``
     - pipelined RTL, no new regions
     - -482.1
     - -95,826
     - 30.7
     - -11.1 (core 0)
     - 68,015
   * - ``top_pipeline_regions``
     - configuration registers with the west link, middle region under the spine
     - -86.8
     - -327
     - 24.6
     - 11.5
     - 65,902
   * - ``top_pipeline_si``
     - SI arcs false in functional mode, middle region on the partition row
     - -406.3
     - -21,704
     - 25.4
     - -31.2 (core 3)
     - 66,253
   * - ``top_pipeline_place``
     - ring size in two steps, link regions above a pin strip
     - -24.8
     - -95.0
     - 26.1
     - 5.7 (core 3)
     - 66,316

``top_pipeline_place`` synthesized to 22,673 cells with 4,569 flops (19,962 and 3,858 before) and placed 66,316 cells, 6,459 um2 of cells and taps, at 51.90%. Its report::

    setup  clk_fab      wns_ps    -24.8 tns_ps      -95.0 endpoints 9468
    setup  clk_core3    wns_ps      5.7 tns_ps        0.0 endpoints 555
    setup  path_delay   wns_ps    218.4 tns_ps        0.0 endpoints 120
    setup  asynchronous wns_ps     57.5 tns_ps        0.0 endpoints 4
    hold   clk_fab      wns_ps     26.1 tns_ps        0.0 endpoints 9468

The stages that replace the crossings keep 37.5 ps (forward copy to the middle), 59.2 ps (middle to relay), 57.3 ps (``packet_waiting_q`` to bank 7), 80.1 ps (west registers to bank 0) and 56.3 ps (middle copy to bank 7). Nine endpoints miss, all at the east end of the partition row::

    -24.8  u_port7/to_east_data[180] -> east_out_data[180]
    -18.7  east_out_ready -> u_port7/to_east_ready
    -10.6  u_port7/to_east_tag[0] -> east_out_tag[0]

Partition 7 drives its bus from pins on its north edge, 57 um above the south edge where ``east_out`` leaves (``to_east_data[180]`` at x 877 um, its port at x 931 um). Each path therefore runs about 110 um against a 500 ps budget at the port, after the partition's own output delay::

     -148.6 -148.6   clock network delay (ideal)
      340.4  191.8 ^ u_port7/to_east_data[180] (hxu_port)
       69.3  261.5 ^ _10493_/Y (AO32x1_ASAP7_75t_R)
                     (four buffers)
              494.8   data arrival time
              470.0   data required time

The core 7 outputs that missed by about 250 ps in ``top_route_first`` meet at placement (``core7_credit`` +20.2 ps). That miss came from placement repairs that buffered the nets between the partition pins and the core ports through distant rows, and the rebuild's rule that leaves those nets unbuffered (``top_rebuild_final``, +20.5 ps routed) still holds. The functional budgets of the core-chain scan ports, which missed by up to 101.6 ps in ``top_pipeline_base``, meet in this run (core 3 +5.7 ps), but their slack follows the buffers that repair puts on the way from the channel pin to the partition's scan pin, which stands on its north edge 41 to 59 um from the channel.

A second run of the same sources wrote the same ``5_place.def``, byte for byte. ``scripts/check_floorplan.py`` passed all 35 items. Chain 16 ends at ``u_bank0/ring_open_q[0][0]`` and chain 17 at ``u_config.forward_data_q[40]``.

Bench
-----

``make bench`` passed ten runs on the RTL of ``top_pipeline_place``. ``test=protocol`` fails as before on the open fault DR-19 ("bank 0 lost core 1's layer 0 row"). No check of the bench needed a change. Two assertions were added to the RTL. One checks that the relay is empty when a forwarded packet reaches it, and it fired on a copy of ``hxu_config`` whose apply ignored ``middle_busy_q``, in a small harness that sends two broadcast packets while ``east_out_ready`` is low. The other checks that every bank gate passes the edge that takes the configuration strobe, and it fired in ``test=config`` on a copy of the tracker that no longer opened the bank gates for a waiting packet::

    [703000] %Error: hxu_top.sv:1216: Assertion failed in hxu_tb.dut: configuration strobe met a closed bank gate

The early sign-off run on this placement (``signoff run signoff/hxu_top.toml --early``) passed lock, placement, exceptions, constrained and sdc. It notes that the false path on SI at ``sdc/hxu_top.func.sdc`` line 27 needs the project's proof, which is the comment above it. Synthesis and the floorplan stage warn that this line names nothing, because the scan flops appear only at the scan swap. The placement checks of CI (``make ci-flow-top``) found no fault.

Not run or not checked
----------------------

Clock tree, routing and sign-off were not run on this layout, and neither was the shift mode or the FF corner. The equivalence of the placed netlist with the RTL and the scan shift check were not run. The simulator's bench (``make bench-sim``) was not run. The misses at the east end have no fix yet. A register on ``east_out`` would remove them but add a cycle at that port.
