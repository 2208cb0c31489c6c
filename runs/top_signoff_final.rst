Top sign-off run on the routed layout of e7333b2
================================================

``signoff run signoff/hxu_top.toml --out build/signoff/hxu_top -j 6`` ran on the top that the flow builds at commit e7333b2 (built again unchanged by fb2d3e6), with the partition of ``port_signoff_dr19`` as its hardened macro. The run was started at commit fb2d3e6, before the top's configuration listed its crossings. Its DRC deck, which checks 304 of the die's 1,520 windows of 10 um, passed after 150 minutes, and power after 135. The run was stopped before the landing, 160 minutes in, while it audited the constraints of the shift mode. The checks that ended are below. IR drop, LVS, routing, clocks, exceptions, constrained and sdc had not reported before the stop.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, size, structure, design, equiv, rtl, coverage, bench, placement, mutants, grid, parasitics, corners, macros, power, drc
     - pass
     - equivalence of the layout with the RTL; coverage and bench on the top's own runs; mutants pass their bars with three survivors (a regional gate's test enable inverted, the reset value of a partition's flush request inverted, the link input's configuration detection stuck at 0); power counts each partition with the 10.01 mW of its own run and the SRAMs by their stated 4 mW; DRC leaves 197,066 markers in 15 rules that stock blocks break too, which it does not judge
   * - gatesim
     - fail on one item
     - every test passes from random starts and from all ones; the pending row ``hxu_top:gatesim`` had no failure left under it, and is removed
   * - crossings
     - fail on one item
     - 124 crossings had no ``[[crossing]]`` entry (resets, the grant counts, the configuration strobe and fields into the partitions, the wake flags); with the entries of commit 1a19eb5, ``signoff run --only crossings --out build/signoff/top_crossings`` passes 8 of 8 items on the same layout
   * - slack
     - open, 38 of 42 items
     - setup at SS in functional mode misses on 2 of 11,236 endpoints by 7.8 ps, from ``scan_in[8]`` to partition 4's core chain (a 300 ps functional budget on a scan port); hold in shift mode misses on 3, 11 and 39 of 15,690 endpoints at SS, TT and FF by up to 21.3 ps, on chain links of the top's middle fence and of bank 3; functional hold and every FF setup meet
   * - electrical
     - fail
     - 167 pins over the 320 ps slew limit at SS (worst ``u_bank0/_2168_/B1``, 636 ps) and 3 over the load limit, on nets that the ECO stage joined when it removed hold buffers, with hold buffers that drive them

Report lines::

    OPEN  slack        38 of 42 items passed
          fail setup/func/SS: -0.007841 ns, scan_in[8] to u_port4/scan_in[0]; 2 of 11236 endpoints miss
          fail hold/shift/SS: -0.009654 ns, u_config.middle_data_q[200]$_DFFE_PP_/QN to u_config.middle_data_q[77]$_DFFE_PP_/SI
          fail hold/shift/FF: -0.021255 ns, u_tracker.port_open_q[3]$_SDFF_PP1_/QN to u_bank3/sent_q[3]$_SDFFE_PP0P_/SI; 39 of 15690 endpoints miss
    FAIL  electrical   0 of 13 items passed
          fail slew/func/SS: 167 pins over; worst u_bank0/_2168_/B1 0.6364 ns (at most 0.32)

The electrical misses come from the ECO stage, which removes hold buffers without a slew repair of the joined nets. A trial with ``repair_design`` after the removals and after the hold repair stopped in the incremental global route on congestion beside the middle fence (run ``top_eco_repair_design``), so the next attempt must keep the repair out of that area or cap the joined nets' load when it picks the buffers to remove. The shift-mode hold misses come from the functional constraints' false path to every scan input, under which the flow repairs no chain link; keeping hold on those pins took 844 buffers into the middle fence and left 44 router violations (run record top_route_eco).
