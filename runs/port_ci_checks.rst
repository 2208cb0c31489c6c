CI checks of the partition flow
===============================

``make ci-flow`` runs the partition from synthesis through global placement and scan stitching, then ``flow/checks.tcl`` on ``4_gpl.odb``. It fails on an unconstrained endpoint or unclocked register (``check_setup``), a constraint that matches nothing (warnings of ``read_sdc``), a macro that is unplaced, outside the core, off the manufacturing grid or over another macro, and a supply pin without a net or a grid that is not whole (``check_power_grid``). ``make ci-equiv`` then proves the netlist of ``4_gpl.odb`` equal to the RTL with ``scan_en`` held at 0 and ``scan_out`` taken out of both designs.

Each check was run once on a bad input made for it, with the stage databases of the good run held (``make -o``). The bad inputs lie under ``build/hxu_port/trials`` and are not kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - unconstrained endpoint
     - func SDC without the output delay of ``fab_busy``
     - fails: ``There is 1 unconstrained endpoint.`` ``fab_busy``
   * - constraint that matches nothing
     - func SDC with ``from_bank_vaild`` for ``from_bank_valid``
     - fails: ``port 'from_bank_vaild' not found``
   * - illegal macro
     - a ``fakeram_256x128`` placed at (80, 30) um, across the east core edge
     - fails: ``macro u_bad_ram: outside the core``, beside the unconstrained pins of the unconnected SRAM
   * - unconnected supply pin
     - ``VDD`` of ``u_egress.read_valid`` disconnected
     - fails: ``supply: u_egress.read_valid$_DFFE_PP_/VDD is not connected``
   * - equivalence
     - one ``NAND2x1`` of the netlist changed to ``NOR2x1``
     - fails as not equivalent, with the first difference at ``out_tag[0]``

On the good input both targets pass. The check report reads ``checks of 4_gpl: 0 faults``, and the equivalence proof holds with registers matched freely, ``scan_en`` held at 0, the tap cells left out and no search for glitches on clocks and resets.

The first good run found four unconstrained endpoints: ``scan_out[0]`` and ``scan_out[1]``, which had a false path, and the scan inputs of the first flop of each chain, behind ``scan_in``. The func SDC now gives the scan ports the port budget of their chain's clock, so every endpoint has a check in functional mode. Inputs without a delay (``rst_core_n``, ``rst_fab_n`` and the unused ``clk_scan``) are not faults, because the resets are asynchronous and bounded by ``set_max_delay``.

The check of the power grid before legal placement takes only the grid's own shapes (``-floorplanning``), because globally placed cells do not sit on the rails yet. Whether each cell reaches a rail is left to the sign-off placement and grid checks.

Repeatability
-------------

From the same RTL, the flow gave the same ``synth.v``, ``4_gpl.odb`` and ``5_place.def``, byte for byte, at 4 and at 8 threads, and again in a second run at 8 threads.

.. list-table::
   :header-rows: 1

   * - target
     - wall time at 8 threads
   * - ``ci-flow`` from a clean build
     - 25 s
   * - ``ci-equiv`` after ``ci-flow``
     - 8 to 12 s
   * - ``place-port`` after ``ci-flow``
     - 10 s
   * - ``ci`` (both targets, placement and the early sign-off run) from a clean build
     - 3 min 7 s
