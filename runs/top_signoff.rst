Top sign-off run
================

One whole run of ``signoff run signoff/hxu_top.toml --out build/signoff/hxu_top -j 8`` was made on the routed layout of ``top_route_first``. It was stopped after 61 minutes, in the typical corner of the timing check, so that the layout could be rebuilt before the end of the session. No verdict was given. The partition's views and GDS were rewritten by the partition's own flow while the run went on.

Items that finished
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, size, design, bench, coverage, placement, mutants, grid, macros
     - pass
     - 2, 2, 14, 22, 3, 4, 2, 7 and 11 items
   * - rtl, structure, crossings, equiv, power, ir
     - error
     - the netlist did not read: the pad buffer ``bank0_pad0`` and its net had the same name in ``final.v``
   * - gatesim
     - fail, 0 of 11
     - the same netlist error for the layout, and the synthesized netlist stops in every test on the assertion in ``hxu_egress_fifo.sv:69`` of ``u_port5`` (write pointer code changes in more than one bit)

The trunk and pad nets now take names of their own (``trunk_2_0_clock``, ``bank0_pad0_clock``), so the rebuilt ``final.v`` no longer repeats an instance name. The assertion belongs to the partition's FIFO and was not looked into here.

Timing reports written before the stop
--------------------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup (ps)
     - worst hold (ps)
     - worst paths
   * - func
     - SS
     - -494.7
     - 43.6
     - the die-crossing paths of ``top_relay_place``, core 7 outputs to -255.6, and core-chain scan outputs of partitions 4 to 6 at -2.5 to -4.7
   * - func
     - FF
     - -157.3
     - 11.0
     -
   * - shift
     - SS
     - 6,220.8
     - -863.8
     - ``u_fab_reset_sync`` from ``rst_fab_n``, and ``west_out_ready`` into ``u_port0``
   * - shift
     - FF
     - 7,070.6
     - -308.9
     - as at SS

The partition's views hold its functional mode only, so the shift figures at the partition pins do not describe the partitions' shift paths.

Not run
-------

The typical corner, the clocks, electrical, sdc, constrained, exceptions, corners, parasitics, routing, drc, lvs, levels and goals checks did not finish. The configuration still has no functional budget for the scan ports (see ``top_relay_place``), so ``sdc`` is expected to fail on them.
