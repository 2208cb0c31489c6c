Stock clock tree of hxu_port
============================

The placed partition (``5_place.odb``, FIFO_DEPTH 7, 21,312 cells) was given a clock tree by the tree builder with its own choice of nets: BUFx12f and BUFx16f buffers, a BUFx24 root, clock wires estimated on M5 and a skew bound of 40 ps. Timing was read at SS and FF with 5% derates before any repair.

.. code-block:: text

   tree clk_fab all  ss 164.1 .. 200.5 ps   ff  86.9 .. 110.9 ps
   tree clk_core all ss 363.7 .. 442.2 ps   ff 207.7 .. 255.7 ps
   ss setup  clk_core  wns_ps  -267.1 tns_ps  -36138.9
   ss hold   clk_core  wns_ps  -430.3 tns_ps -199448.1

The core tree missed its 350 ps limit by 92 ps. The clock path showed three buffers (130 ps) from the ``clk_core`` pin to the core clock mux, and two more (100 ps) from the mux to the root gate:

.. code-block:: text

    8.90    8.90 ^ clk_core (in)
   39.55   48.44 ^ clkbuf_0_clk_core/Y (BUFx24_ASAP7_75t_R)
   55.04  103.49 ^ clkbuf_1_0__f_clk_core/Y (BUFx12f_ASAP7_75t_R)
   26.35  129.84 ^ clkbuf_leaf_0_clk_core/Y (BUFx16f_ASAP7_75t_R)
   56.81  186.64 ^ u_core_clock_mux/_03_/Y (OA222x2_ASAP7_75t_SL)
   61.97  248.62 ^ clkbuf_0__05055_/Y (BUFx24_ASAP7_75t_R)
   33.14  281.76 ^ u_core_root_gate/u_cell/GCLK (ICGx5_ASAP7_75t_R)

Global placement had put the mux at (60.6, 56.4) um, beside the north-edge ``clk_scan`` pin and about 100 um from ``clk_core`` at the south-east corner. The builder treats every net between clock cells as a tree of its own, with a root and a leaf buffer, so the path to the gate was buffered twice. It also delayed the 37 ungated core registers through a six-level chain to match the gated ones, which put ``core_enable`` at 439 ps and failed the ``in_ready`` and ``out_valid`` outputs by 240 ps.

Fix
---

The mux and the root gate are placed at the ``clk_core`` pin before the tree is built, and trees are built only on listed nets (the ``clk_fab`` pin net, the gated net and the ungated net), so that nothing is inserted ahead of the gate. This is run ``port_cts_branches``.

Not checked
-----------

No repair, routing or extraction was run on this tree.
