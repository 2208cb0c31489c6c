Scan shift of the stitched netlists
==================================

Each chain of the stitched netlist is traced and then shifted in simulation. ``scripts/scan_chains.py`` walks back from each ``scan_out`` bit through buffers, inverters and the ``SI`` pins of the scan flops to its ``scan_in`` bit. It fails on a net that no scan flop, buffer or inverter drives, a chain that reaches another chain's input, a flop in two chains, a scan flop on no chain, a flop whose ``SE`` does not come from ``scan_en``, and an unreadable netlist. Every ``SDFH`` flop has only a ``QN`` output, so a chain must invert once per flop, and an odd count of inverters between its flops also fails. The script writes each chain's length and parity to an include for the testbench.

``tests/scan/scan_shift_tb.sv`` holds ``scan_mode`` and ``scan_en`` at 1 and ties every other input to 0. It shifts a pseudo-random sequence of the longest chain's length plus 64 bits into all chains at once, on a 10 ns ``clk_scan``. From cycle L of a chain of L bits on, its ``scan_out`` must equal the bit sent L cycles before, inverted by its parity, and an unknown value fails. At the partition ``clk_fab`` is driven by ``clk_scan``, as the top's fab clock mux does in shift mode, and ``clk_core`` is held at 0, so the shift also proves that the core clock mux selects ``clk_scan`` and that the root gates are open. The netlist runs from an unknown state on the kit's cell models with specify blocks off. The kit has models for RVT cells only, and the LVT and SLVT cells run as generated wrappers around them (``tests/scan/vt_cells.py``).

At the top the script takes each partition's chains from the partition's own netlist and counts every partition as one member of length 2539 or 2504. The simulation runs all eight partitions in full from that netlist, with the SRAM model of the testbench, so every one of the 18 chains is shifted end to end.

Commands
--------

.. code-block:: sh

   make -f tools/scan.mk scan-shift-port
   make -f tools/scan.mk scan-shift-top

The top was not routed, so its netlist is written from the latest stitched stage, here ``build/hxu_top/5_place.odb``, into ``build/scan/top``. The top passed on three successive placements of the top (09:33, 09:36 and 09:48), with the same chain lengths. The partition's netlist is ``build/hxu_port/final.v`` (routed 09:19). Outputs stay under ``build/scan``.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - chains
     - result
     - wall time
   * - ``hxu_port``
     - routed
     - 2, 5,043 flops
     - ``SCAN PASS 2 chains of 2504 to 2539 bits, 2603 cycles``
     - 4.4 s (simulation 0.9 s)
   * - ``hxu_top``
     - detailed placement
     - 18, 3,856 top flops and 16 partition chains
     - ``SCAN PASS 18 chains of 1928 to 2539 bits, 2603 cycles``
     - 11.9 s (simulation 2.6 s), 18.8 s with the partition target

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - length
     - inverters between flops
     - parity
   * - 0 (partition), 2i (top)
     - clk_core
     - 2539
     - 4
     - 1
   * - 1 (partition), 2i+1 (top)
     - clk_fab
     - 2504
     - 6
     - 0
   * - 16
     - clk_fab, top
     - 1928
     - 0
     - 0
   * - 17
     - clk_fab, top
     - 1928
     - 0
     - 0

The lengths agree with the stitching log of the partition (``scan chain 0: 2539 flops on clk_core``, ``scan chain 1: 2504 flops on clk_fab``). The routed partition chains pass through 4 and 6 inverters, some of them repair cells (``rebuffer*``), an even count on each. Further runs at simulator seeds 2 and 3 passed as well.

Bad inputs
----------

Each bad input is a scratch copy of a netlist under ``build/scan``. The full target was run on it, and then the simulation alone (``scan-sim-port``, ``scan-sim-top``) with the chain file of the good netlist, to show that the testbench catches the fault by itself.

.. list-table::
   :header-rows: 1

   * - input
     - change
     - trace
     - simulation with the good chains
   * - ``bad_si``
     - ``SI`` of ``u_ingress.entries[5][190]`` (chain 0) moved to the ``QN`` of the flop two places back
     - fails: ``1 scan flops on no chain, first u_ingress.entries[6][190]$_DFFE_PP_``
     - ``SCAN FAIL chain 0 cycle 2539: length 2539, parity 1, expected 1, saw 0``
   * - ``bad_inv``
     - an ``INVx1`` added ahead of the ``SI`` of ``u_egress.entries[6][105]`` (chain 1)
     - fails: ``chain 1: 7 inverters between flops (...), an odd count, so scan_out is the complement of what its flops shift``
     - ``SCAN FAIL chain 1 cycle 2504: length 2504, parity 0, expected 0, saw 1``
   * - ``bad_cross``
     - ``SI`` of a chain 1 flop moved to the ``QN`` of a chain 0 flop
     - fails: ``u_ingress.entries[2][149]$_DFFE_PP_ is in chains 0 and 1``
     - ``SCAN FAIL chain 1 cycle 2504: length 2504, parity 0, expected 0, saw x``
   * - ``top_bad_si``
     - top netlist (placed 09:33), ``SI`` of ``u_bank1/read_slot_q[3][9]`` (chain 16) moved to skip one flop
     - fails: ``1 scan flops on no chain, first u_bank1/read_slot_q[1][2]$_DFFE_PP_``
     - ``SCAN FAIL chain 16 cycle 1928: length 1928, parity 0, expected 1, saw 0``
   * - ``top_bad_syntax``
     - the same change with the escaped net name written unescaped
     - fails: ``unreadable netlist: line 128094: unexpected text '/_0219_));``
     - ``SCAN FAIL chain 16 cycle 1928``, with ``x``, because the simulator accepted the unescaped name as an expression of undeclared nets
   * - ``bad_truncated``
     - the partition netlist cut at 1.5 MB
     - fails: ``unreadable netlist: netlist ends inside a module``
     - not run

Every failing target exited non-zero, and a missing netlist stops the target with ``scan: no netlist``.

Not checked
-----------

The simulation has no delays, so it proves the connections and the clock path in shift mode but not shift timing, which the shift constraints cover. Capture is not simulated. The top was checked at detailed placement, before its clock tree is built. The partitions inside the top are simulated from the current ``final.v``, not from the views that the top was placed against. Verilator fails the good partition netlist, so it is not used for this check. It built the bench in 4 minutes. A scratch copy of the bench that searched every delay then found the sent sequence on ``scan_out`` after 1340 cycles on chain 0 and 1212 on chain 1, with the right inversion, in place of 2539 and 2504. About half of the flops pass their bit on at the same edge. The likely cause is a race in the clock tree, since the kit's flops have no clock-to-output delay and a flop on a deeper branch can take its neighbour's new value. In the simulator used here, the same search matched each chain only at its traced length.
