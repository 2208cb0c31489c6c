Flat timing, trunk report and idle power
========================================

``make check-flat`` times ``hxu_top`` flat with its eight ``hxu_port`` instances, writes the trunk report with the idle power ratio, and checks every target. The run was made on copies of the earlier layouts, the rebuilt top of ``top_route`` and the routed partition, passed to make as ``PORT_FINAL`` and ``TOP_FINAL``. The partition's database was written after the top was built, with the same ports. Every figure below comes from those layouts and will change with the layouts built from the new RTL.

Method
------

``flow/spef.tcl`` extracts each level's routed database with the kit's extraction rules and writes ``final_ss.spef`` and ``final_ff.spef``. The kit's rules hold a single process model, so both files carry the same wires. The top's extraction sees each partition as its abstract, so couplings between top wires and partition wires are missing.

``scripts/flat_timing.tcl`` reads both routed netlists, links ``hxu_top`` with the partitions kept as instances and the SRAMs by their Liberty view, and reads the top's SPEF and the partition's SPEF once for each ``u_portN`` (``read_spef -path``). Each session has one corner and one mode, with propagated clocks and the derates of the constraints. The functional sessions also measure the trunk. Insertion is the latest rising arrival at a flop or SRAM clock pin, and skew is the spread of the arrivals taken midway between early and late, as in the earlier trunk reports.

The idle power ratio is measured on the same flat netlist. The testbench's workload run is dumped by a wrapper (``tests/power/hxu_power.sv``). The idle window is the one the testbench prints (4,419.5 to 4,719.5 ns). The sustained window is not printed, so ``scripts/rtl_activity.py`` rebuilds it from the cores' credit ports by the testbench's rule (every core's second grant to the first core's fifteenth). It came to 549.1 to 3,863.2 ns, which agrees with the 3,314 cycles that the testbench counted. Each register of the netlist keeps its RTL name, so ``scripts/idle_power.tcl`` gives every flop the toggle rate and duty of its RTL bit on its output pin, every SRAM its read data, and every input port its own. Every clock gate output (16 regional gates and the two root gate cells of each partition) takes the activity of the RTL gate's output, so a closed gate's tree is quiet. Left alone, the tool would give it the enable's probability. Clock inputs follow their definitions. The tool propagates the rest through the logic. All 44,250 flops, all 16 SRAMs, all 32 gates and 2,770 inputs were annotated in both windows, and no register went without an RTL name.

The method assumes that the routed netlist switches as the RTL does at each register and that combinational nets switch as the tool's propagation predicts. Glitches, reconvergence and the exact values of combinational nets are not simulated. The clock trees follow the clocks and the gate outputs. The figure is taken at TT, and SS is given beside it. The SRAMs' power is reported apart and is left out of the ratio.

Results
-------

.. list-table:: Flat timing, worst slack and total negative slack (ps)
   :header-rows: 1

   * - corner and mode
     - setup clk_fab
     - setup clk_core
     - hold clk_fab
     - hold clk_core
     - crossings and resets, setup
   * - SS func
     - -392.3 / -433,812
     - +17.0
     - +19.9
     - +55.1
     - +189.6 / +170.8
   * - FF func
     - -31.9 / -56
     - +237.0
     - +6.0
     - +18.1
     - +482.5 / +556.6
   * - SS shift (clk_scan, clk_scan_core)
     - +6,503.8
     - +7,414.7
     - -559.3 / -1,076,744
     - +53.9
     - hold of resets -546.9
   * - FF shift
     - +7,131.3
     - +7,675.0
     - -319.1 / -610,355
     - +18.1
     - hold of resets -324.6

.. list-table:: Trunk, before and after flat timing
   :header-rows: 1

   * - clk_fab
     - ``top_route`` (partitions by their views)
     - flat, SS
     - flat, FF
     - target
   * - insertion to the latest flop or SRAM pin
     - 667.5 ps
     - 689.5 ps
     - 394.5 ps
     - 595 ps at SS
   * - skew over the block
     - 68.8 ps
     - 82.4 ps
     - 48.7 ps
     - 100 ps
   * - regional gate clock pins (early / late)
     -
     - 279.2 to 376.0 / 330.5 to 442.4 ps
     - 166.2 to 216.3 / 195.4 to 253.1 ps
     -
   * - partition ``clk_fab`` pins (early / late)
     -
     - 379.4 to 396.5 / 447.6 to 466.3 ps
     - 221.0 to 230.9 / 259.0 to 270.1 ps
     -

The earlier figure added the partition's mean tree to its pin, where the flat run reaches the latest partition flop, so flat timing reads 22 ps more insertion and 13.6 ps more skew. clk_core in every partition has 314.9 to 315.1 ps of insertion and 42.1 ps of skew at SS (177.2 ps and 28.3 ps at FF), against 350 and 80 ps. The per-pin table is ``build/flat/trunk.csv``, with its summary in ``trunk.txt``.

.. list-table:: Standard-cell power of the workload run (mW)
   :header-rows: 1

   * - corner
     - sustained
     - idle
     - ratio
     - SRAMs, sustained / idle
   * - TT
     - 122.7
     - 8.2
     - 6.7%
     - 47.0 / 2.1
   * - SS
     - 100.6
     - 10.2
     - 10.1%
     - 47.0 / 2.1

At TT the idle window keeps 4.9 mW in the clock trees (the free trunk and the ungated branches), 2.7 mW in the flops on ungated clocks and 0.6 mW of leakage. The ratio meets its target of 15% at both corners.

The check reported::

   MISS ss func setup clk_fab: WNS -392.3 ps, TNS -433812.2 ps
   MISS ss shift hold asynchronous: WNS -546.9 ps, TNS -12397.3 ps
   MISS ss shift hold clk_scan: WNS -559.3 ps, TNS -1076743.6 ps
   MISS ff func setup clk_fab: WNS -31.9 ps, TNS -56.0 ps
   MISS ff shift hold asynchronous: WNS -324.6 ps, TNS -7271.5 ps
   MISS ff shift hold clk_scan: WNS -319.1 ps, TNS -610355.3 ps
   MISS ss clk_fab_insertion block: 689.5 over 595
   FLAT CHECK FAIL: 0 faults, 7 misses

Shift mode
----------

The shift mode had not been timed at the top before. At SS 3,551 endpoints miss hold, 1,687 of them behind input ports and 1,864 behind registers. The port misses come from input delays of 0 against the clk_scan edge at the pin, while the top's registers are clocked about 550 ps later through the trunk. The functional constraints avoid this by referring the link budgets to the mean register arrival, which the shift constraints do not do. The worst register miss (-494.3 ps) runs from ``u_port7/u_ingress.freed_code[3]`` to its synchronizer on the partition's core side. In shift the partition's core clock mux takes the partition's ``clk_scan`` pin, which the top drives through a chain of eleven repair buffers (779 ps at SS to the pin), while its fab side is clocked through the trunk (561 ps). The shift constraints assume that the core side is clocked at ``clk_core{i}``, and their exceptions between the scan clocks do not apply to this clock. Most of these paths end on D pins, which scan_en deselects in shift, but which of them are real was not sorted out. The shift constraints and the clk_scan net into the partitions both need another look.

Run times
---------

With 4 threads, ``make check-flat`` took 2 minutes 49 seconds from the copied layouts and the dumped run: extraction 2 s for the partition and 10 s for the top, each flat session 19 to 26 s, the activity of both windows 45 s and each power session 22 s. The wrapper's simulator build took 2 minutes 10 seconds and the workload run 2.5 s.

Not run or not checked
----------------------

Corner-specific extraction was not possible, since the kit has one RC model. Crosstalk was not analysed. The power figures rest on one run with one seed and on RTL activity, and no gate-level simulation of the routed netlist was made to compare. The shift misses above were not sorted into real and false ones. The partition's own sign-off was not repeated against the flat results.

Layouts of commit e7333b2
-------------------------

The same run on the layouts that the flow builds at commit e7333b2 (the partition of ``port_signoff_dr19`` and the top of ``top_route_eco``). The shift sessions now name each partition's core-side scan clock at its clock mux output (``clk_scan_coreN_mux``), and every session counts the port budgets from the top register nearest the top's own mean arrival, as sign-off does with the partitions as macros.

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - corner and mode
     - setup clk_fab or clk_scan
     - setup core clocks
     - hold clk_fab or clk_scan
     - hold core clocks
   * - SS func
     - +1.7
     - +14.9
     - +38.8
     - +55.8
   * - FF func
     - +200.5
     - +234.3
     - +8.7
     - +20.1
   * - SS shift
     - +6,904.2
     - +6,996.4
     - -8.0 (TNS -13.7)
     - +14.2
   * - FF shift
     - +7,433.8
     - +7,504.2
     - -18.7 (TNS -178.4)
     - -3.5 (TNS -45.6 per partition)

.. list-table:: Trunk report (ps)
   :header-rows: 1

   * - quantity
     - SS
     - FF
     - target
   * - clk_fab insertion, latest late arrival at a flop or SRAM clock pin, partitions included
     - 569.5
     - 344.7
     - 595
   * - clk_fab skew over the whole block
     - 71.9
     - 57.5
     - 100
   * - clk_core insertion and skew in each partition
     - 318.0, 51.0
     - 182.5, 34.7
     - 350, 80
   * - partition ``clk_fab`` pins, early and late
     - 272.4 to 275.4, 322.8 to 326.1
     - 157.2 to 159.7, 186.1 to 189.1
     -

The idle window's standard-cell power is 7.08 mW against 123.26 mW sustained at TT, a ratio of 5.75% (target 15%, estimate from RTL activity). ``make check-flat`` fails on ten misses, all in shift mode at hold:

- Chain links between registers of the top's middle fence (``u_config.middle_odd_base_q`` to ``u_config.middle_data_q``, 18.7 ps at FF), where the functional constraints false-path every scan input and the flow repairs hold in functional mode only. Keeping the hold arcs of that exception took 844 hold buffers into the middle fence and left 44 router violations, so that change was taken back.
- The core output ports of every partition against the mean arrival of its core-side scan clock (3.5 ps at FF, ``u_egress.read_data`` to ``coreN_out_data``), whose registers stand on the earliest branch of the core tree. The partition's own shift-mode sign-off passes these ports; the flat figure adds the top's clk_scan path ahead of the partition.

``runs/trunk_report.txt`` and ``runs/trunk_report.csv`` are copies of ``build/flat/trunk.txt`` and ``build/flat/trunk.csv`` from this run, written by ``scripts/trunk_report.py`` (``make trunk-report``).
