Core ports of hxu_port under per-direction budgets
==================================================

The partition missed its core-port budgets by 67.5 ps on the outputs and 35.6 ps on the inputs at SS in the release run. This record covers the strip change that gave new budgets and the partition trials that followed, each built from synthesis to the final stage with ``make THREADS=6 final-port spef-port`` (about 1.5 minutes) and read on the extracted layout with the sign-off timing setup (``flow/timing.tcl``'s reading, one corner to a session). The flow's own reading (``final_timing.rpt``) is given where no other was made.

Port strip and budgets
----------------------

The strip's latest output delay (60.8 ps at SS) came from a ``BUFx2`` that takes the slow edge of the partition's output driver, and the budgets took that delay for the inputs as well. The output buffers became ``BUFx6f`` and ``make strip-delays`` on the placed top then read:

.. list-table::
   :header-rows: 1

   * - strip delay at SS (earliest / latest)
     - before
     - after
   * - core data and handshake inputs
     - 24.7 / 41.3 ps (core resets included)
     - 24.7 / 33.9 ps
   * - outputs
     - 33.3 / 60.8 ps
     - 24.8 / 40.1 ps
   * - ``clk_core{i}``
     - 24.9 / 30.5 ps
     - 24.8 / 30.4 ps

A ``BUFx12f`` clock buffer was tried as well and was slower (28.3 / 36.0 ps), because the port's ``BUFx2`` driver sees its larger input. The budgets are now taken per direction: 410 ps in and 471 ps out, against 436 and 492 (Muskoka-HXU specification, section Core ports of the partition).

Partition trials
----------------

.. list-table::
   :header-rows: 1

   * - trial
     - clk_core WNS / TNS at SS, flow (ps)
     - what the paths showed
   * - rebuilt at a5c0ce8, old budgets
     - -70.7 / -7,503
     - ``credit[3]`` -67.5 ps as in the release run
   * - new budgets, SDFHx4 at every core-output register, reset nets split, out_ready delayed at the port
     - -50.2 / -1,732
     - ``out_data`` +11 to +15 ps; reset-gated outputs -42 to -47 ps; ``out_ready`` to ``u_egress.read_data`` -38.6 ps, the port delay cells sized down by setup repair and hold cells back on the branch
   * - the port delay cells kept from repair
     - -108.4 / -26,221
     - five HB4 cells of 104 to 111 ps on the ``out_ready`` stem at SS, needed for hold at FF
   * - no port delay on ``out_ready``
     - -76.8 / -5,497
     - ``out_ready`` to ``u_egress.read_valid`` -73.7 ps behind five hold cells on its branch, while the worst hold from ``out_ready`` had 128 ps to spare at SS and 52 ps at FF
   * - hold buffers on setup misses removed at global route
     - -62.0 / -1,142
     - 28 buffers removed; the input misses gone but for a few ps; reset-gated outputs -49 to -59 ps
   * - reset synchronizers at the south edge, midway between the gated pins
     - -48.9 / -523
     - reset-gated outputs -44 to -46 ps; the synchronizers had stood 35 um from the edge
   * - ungated branch two pads earlier (offset 65 ps)
     - -26.9 / -236
     - sign-off: setup -15.9 ps (``u_egress.read_valid``, whose SDFHx4 needs 35 ps of setup), output setup -23.7 ps; clocks fail, ``core_enable`` 46.8 ps before the mean against 45.5 ps
   * - SDFHx4 only at ``out_data`` and ``out_tag``
     - -25.1 / -183
     - reset-gated outputs -18.9 to -21.0 ps, ``in_tag`` to ``beat_tag`` -2.4 ps, ``out_data`` -1.1 ps; taken into the design (commit 80e0d8a)

Trials not taken: a tree-builder sink cluster of 24 and a clock slew aim of 30 ps moved the internal mean arrival by less than 8 ps. A port offset of 50 ps changed nothing, since the port branch already arrives later than its target and takes no pads. A BUFx2 pad after the two coarse ones on the ungated branch came out as slow as a third coarse pad (-52.9 ps). A ``BUFx12f`` root for the ungated branch made its tree earlier, not later (earliest register 200.5 ps against a mean of 279 ps, far outside the window).

What limits the outputs
-----------------------

The worst output path after the last trial runs from the core reset synchronizer's second stage, clocked about 40 ps before the mean arrival at SS, through its clock to output (87 ps), one buffer, the OR of the two resets, the output gate and the port buffer, to a required time of 411 ps. The port registers' window about the mean arrival (5% of the period at ASAP7) allows no earlier clock, and the pad quantum of the ungated branch (about 25 ps) leaves it 1.4 ps outside that window at two pads. The remaining miss is about 20 ps. It needs the core clock tree's insertion delay itself to come down, since all registers of the domain share the window, or the reset gating of these outputs to move ahead of a register.

Not checked here: the trials were read on the partition alone. Flat timing and the top were not run on them; the whole sign-off runs of both levels follow in run ``signoff_0950a58``.

Faster core clock
-----------------

The next trials, each from synthesis to the routed partition at commit bda52f5 with one change at a time, went at the insertion delay that all clk_core registers share. First the paths at the global-route stage were read with single cells swapped in the database (the estimate there reads 11 to 15 ps worse than the routed partition):

.. list-table::
   :header-rows: 1

   * - swap at global route
     - ``in_error`` / ``in_ready`` / ``out_data[3]`` at SS
   * - none
     - -36.4 / -34.2 / -6.1 ps
   * - scan clock mux from ``OA222x2`` to ``AO22x2`` (50.2 to 34.9 ps)
     - -18.6 / -16.4 / +11.3 ps
   * - and a low-threshold ``BUFx4f`` at the ``clk_core`` pin
     - -8.9 / -6.7 / +21.0 ps
   * - and the reset synchronizer's second stage in the low threshold (clock to output 90 to about 60 ps)
     - -5.1 / -3.5 / +21.0 ps, now limited by ``error_register`` and ``in_ready_register``

Taking the reset synchronizer's buffers off its output made it worse (-129.9 ps): the kit's only flop with an asynchronous reset then drove 14.7 fF in 193 ps.

.. list-table::
   :header-rows: 1

   * - routed trial
     - clk_core WNS at SS, flow
     - what the paths showed
   * - tree-builder sink clusters of 64
     - -27.8 ps
     - internal latency 204.6 ps against 208.1, still four levels; not taken
   * - clusters of 64, a diameter of 60 um and a slew aim of 0.8
     - -32.3 ps
     - the port tree took three levels, the internal tree four; not taken
   * - the three swaps above in the clock tree stage
     - +11.4 ps
     - earliest port registers (the ungated branch) 49.9 ps before the mean arrival, outside the window
   * - and the ungated branch padded by ``BUFx2`` cells at an offset of 60 ps
     - -7.4 ps
     - window 41.4 ps; sign-off: ``in_ready`` -8.4 ps and ``out_valid`` -4.1 ps from ``core_enable``, whose net's load at the ``in_ready`` gate had gone behind a reset-split buffer, because only the four worst paths to each output were read for the split
   * - (``BUFx3`` pads at the same offset)
     - 
     - mean arrival of the branch 214.6 ps against a target of 219.3; not taken
   * - the split reading the sixteen worst paths to each output
     - +12.6 ps
     - taken into the design (commit 20611f3). Sign-off's slack and clocks checks of this layout: setup +12.5 ps, hold +3.8 ps, no port register outside the window; the earliest stood 39.0 ps before the mean on the routed layout's extraction
