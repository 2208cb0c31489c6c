Partition sign-off run with signoff 1.6d
========================================

``signoff run signoff/hxu_port.toml --out build/signoff/hxu_port -j 6`` ran on the partition that the flow builds at commit 29b08e6, whose sources and flow have not changed since 84e3884 (run ``port_signoff_dr19``). The partition was built again from synthesis on this machine, and its routed database, cell count and figures came out as recorded there. The run gave SIGNOFF PASS in 30 minutes, with 27 checks passed and frozen, macros, antenna, rebuilt, levels, goals and faults not applicable. The top's whole run needs this run's PASS under ``build/signoff/hxu_port`` for its check ``levels``.

Report lines::

    PASS  electrical   13 of 13 items passed, 127 s
    PASS  slack        36 of 36 items passed, 127 s
    PASS  drc          3 of 3 items passed, 1264 s
    figures: ... power_mw=10.008 period_ns=1 setup_slack_ns=0.020125 hold_slack_ns=0.014459 timed_endpoints=21914 exceptions=18 excepted_endpoints=3492 max_delays_ns=11.909
    SIGNOFF PASS hxu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Figures from ``report.json``: setup +20.1 ps and hold +14.5 ps (both at the functional mode's SS and FF corners), shift hold +14.5 ps at FF, lines, branches and mutants 100%, IR drop 0.34% (2.4 mV), 10.008 mW on the workload, clock skew 55.8 ps, no router or DRC violation.

The electrical check of this version also asks for a buffer or pad at each port that switches; the partition passes it, since its flow gives every input port a buffer alone and every output port a buffer as its driver.
