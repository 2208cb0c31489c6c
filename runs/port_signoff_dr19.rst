Partition sign-off on the DR-19 RTL
===================================

``signoff run signoff/hxu_port.toml --out build/signoff/hxu_port -j 6 --record`` on the partition that the flow builds at commit 84e3884 (RTL of d1f3acc, bench of 9bac2d0 with the design files of 84e3884) gave SIGNOFF PASS in 54 minutes. Its figures are in ``runs/signoff.csv``.

An earlier whole run on the same layout (commit de8bf36, the bench before its three new checks) failed only on the stale pending row of the mutants, and listed three survivors: the root gate's test enable stuck at 1, the core clock mux's scan input stuck at 0, and one bit of the open row's beat count stuck at 0. The bench then gained a check for each, and the second run below caught every mutant.

Report lines
------------

::

    PASS  slack        36 of 36 items passed
          setup/func/SS  0.020125 ns (at least 0), scan_in[0] to u_ingress.entries[6][12]$_DFFE_PP_/SI
          hold/func/SS   0.046968 ns (at least 0)
    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk_core  0.041923 ns (at most 0.04545); 0 of 564 port registers over
    PASS  ir           2 of 2 items passed
          drop/VDD 0.293 %, drop/VSS 0.34357 % (at most 1)
    PASS  power        4 of 4 items passed
          total 10.01 mW on the run test=workload, mode func, corner TT
    PASS  coverage     lines 100 % (230 of 230), branches 100 % (116 of 116)
    PASS  mutants      all 100 % (30 of 30 caught), control 100 % (20 of 20 caught)
    PASS  gatesim      22 of 22 items passed
    PASS  equiv        832 of 832 outputs, 5062 of 5062 registers proved equal
    PASS  drc          3 of 3 items passed
          note: 15643 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF PASS hxu_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The DRC deck ran on 36 of the die's 66 windows, as the command chooses; the others were not checked in this run.
