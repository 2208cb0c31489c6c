Hold repair of the core inputs of hxu_port
==========================================

On the tree of run ``port_cts_branches`` every core input register is clocked about 150 ps (FF) and 270 ps (SS) after the ``clk_core`` pin, while its input budget allows a minimum delay of 0 at the pin. The 274 core inputs therefore need about 170 ps of delay at FF. Setup was repaired first (margin 20 ps), then hold (margin 15 ps) at SS and FF together.

Results
-------

.. list-table::
   :header-rows: 1

   * - try
     - cells allowed for hold
     - hold buffers
     - area added
     - setup at SS after hold
   * - repair alone
     - buffers only
     - 3,556
     - 10.2%
     - met
   * - repair alone
     - buffers, HB3xp67, HB4xp67
     - 1,952
     - 5.3%
     - 0.2 ps
   * - HB4xp67 at the data input ports first, then repair
     - buffers, HB3xp67, HB4xp67
     - 1,330 at the ports and 612 by repair
     - not measured
     - 22.6 ps

With repair alone, the delay went in front of the D pin, behind the input register's load mux, and so also lengthened the path from ``in_ready_register`` through the mux select:

.. code-block:: text

   267.99 ^ in_ready_register$_DFF_P_/CLK (SDFHx4_ASAP7_75t_R)
   575.66 v _27250_/Y (AO32x1_ASAP7_75t_R)
  1075.03 v hold3733/Y (HB4xp67_ASAP7_75t_R)
  1115.26 v beat_data[245]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     2.08   slack (MET)

The HB cells give about twice the delay per area of BUFx2 (83 against 39 ps at SS, 41 against 19 ps at FF). At FF an HB4xp67 gives 36 to 41 ps, and the clock latency there needs four to five of them on each input. The slow-to-fast ratio of their delay (2.0) is above that of the clock tree (1.8), so the fast corner binds and the slow corner is left with spare hold.

Fix
---

The core data inputs (``in_data``, ``in_tag``) get HB4xp67 cells at the port, one per round on each input short of the hold margin at either corner, ahead of the load mux. Repair then adds the rest. HB3xp67 and HB4xp67 are allowed for hold repair only. They are 6 and 7 sites wide, with pins like those of the buffers, and the router reached them without violations.

Hold buffers on the stem of ``out_ready`` also lengthened its long paths into the egress read pointer, and the first full build missed setup by 8.4 ps on ``u_egress.read_code[2]``. Setup is therefore repaired once more after hold, with buffer removal off, followed by a last hold repair. In the same build the first setup repair removed some of the input delay cells, so they are now inserted after it.
