Release 1.1: the layout of signoff_0058c35 under the release bars
=================================================================

``signoff run --release`` ran on both levels of the layout that the clean ``make signoff`` of commit 0058c35 built (run signoff_0058c35), in a clone of commit 445ea50 whose build folder was a copy of that run's. The commits between 0058c35 and 445ea50 change documents, pending rows and runs/ only, so every stage stamp matched and nothing was laid out again. ``make handoff`` then wrote the views of both levels from those databases in 26 s (only the views, the SDC copies and the pin-order file were made). Each level ran alone at 8 threads (``-j 8``), the partition first, with ``--out build/signoff/release_port`` and ``release_top`` so that the recorded run stayed in place. CI ran beside the partition's run.

::

   signoff run signoff/hxu_port.toml --release    2961 s
   SIGNOFF PASS hxu_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/hxu_top.toml --release     7574 s
   PASS  slack        42 of 42 items passed, 2064 s
   PASS  ir           2 of 2 items passed, 7377 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Against the recorded run, each level adds the record check, which compares this run's figures with runs/signoff.csv and passes, and every figure came out the same: partition setup +8.6 ps and hold +14.9 ps, 11.372 mW, mutants 100%; top setup +17.4 ps and hold +10.0 ps, 225.47 mW with the SRAMs, mutants 96.7% with the same two survivors (a regional gate's inverted test enable and ``u_east_skid.spare_packet_q`` stuck at 0). The release bars left nothing open. They do not judge the project's own row ``bench_depth_4`` in signoff/pending, the throughput at FIFO_DEPTH 4, which stays open.

The project's own checks were not run again for the release: their figures are those of run signoff_0058c35 (flat timing, trunk report, idle power, targets, scan shift and the four-state reset check, all passing), on the same databases.
