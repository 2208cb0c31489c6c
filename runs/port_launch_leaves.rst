Partition: launch leaves of the core outputs in low-threshold buffers
=====================================================================

The first layout with the RTL repairs (clean ``make signoff`` at c2cb19e) failed the partition's sign-off on two items. Crossings found the new base flag's synchronizer unlisted, which a new ``[[crossing]]`` entry mends (06e95ca). Slack found two core outputs over their budgets at SS:

::

   u_egress.read_valid$_DFFE_PP_/CLK   0.2708 (leaf clkbuf_leaf_11_core_port_clock)   out_valid  -1.3 ps
   u_core_fab_reset_sync.second_stage/CLK   0.2358 (ungated leaf clkbuf_leaf_2)     in_ready   -0.9 ps
   error_register -> in_error +2.7 ps, u_egress.read_data[90] -> out_data[90] +8.8 ps

The core output budgets derived in the specification (output delay 471 ps, required at 411 ps from the ``clk_core`` pin) leave these paths no margin on the regular tree: the launch registers stood 12 to 18 ps after the mean of their trees, and the flow's routed repair, with a margin of 20 ps, could not find more by sizing (it read -0.1 ps). The previous layout had met them by a few picoseconds.

Each attempt below rebuilt the partition from its clock tree stage in the build of the main checkout (8 threads, about two minutes) and ran ``signoff run signoff/hxu_port.toml --only slack,crossings,electrical,clocks`` on it.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - every buffer of the port tree in the low threshold (23 cells), and the reset synchronizers on a branch of their own padded from the clock mux to the port registers' mean less 40 ps
     - slack passes (+10.0 ps), clocks fails: ``port_skew/func/SS/clk_core: 0.053057 ns (at most 0.04545), u_core_fab_reset_sync.second_stage ... at 0.2043, mean 0.2573``
   * - the same, the branch padded to the ungated tree's mean
     - six pads put the synchronizers at 252.9 ps, later than the leaf: ``credit[2]`` -14.1 ps, ``in_data[183]`` -1.0 ps
   * - the whole port tree in the low threshold, the reset synchronizers moved to the ungated tree's earliest leaf
     - that leaf lay far from them (234.5 ps): ``in_ready`` -20.6 ps, and the earlier capture of the input registers cost ``in_data[20]`` -7.1 ps
   * - committed (c1197ba): after the pads, each leaf buffer that clocks the launch register of a core output path with under 30 ps of estimated slack takes its low-threshold twin (11 leaves); the input registers' leaves stay regular
     - slack, clocks, crossings and electrical pass: setup +8.6 ps, hold +14.9 ps

The low-threshold leaves move only the registers that launch the core outputs, about 8 ps earlier, inside the port registers' window of 45 ps about their mean. Their inputs come from internal logic, whose budgets are a whole period, not from the core inputs.
