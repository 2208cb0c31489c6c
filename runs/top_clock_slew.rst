Top clock-pin slew, scan_en tree and middle fence
=================================================

The top was rebuilt from the floorplan to GDS with ``make THREADS=4 final-top gds-top`` on the layout of ``top_signoff_shift_eco`` with three changes: the leaf trees of clk_fab are kept in their sinks' regions, scan_en is distributed by a buffer tree of the flow's own, and the middle fence stands a strip above the partition row. Sign-off ran as ``signoff run signoff/hxu_top.toml --only slack,electrical --out build/signoff/slew_check -j 4`` and ``--only clocks --out build/signoff/clock_check -j 4``, and flat timing as ``make check-flat`` after ``make spef-port spef-top``.

Cause
-----

Clock slew. The tree builder puts no cell into an exclusive region, so every leaf buffer of a bank tree was legalized outside its bank's fence, 22 to 33 um from its registers. The SRAM clock pins were then hung on the nearest leaf net, with about 60 um of wire and the SRAM pin on top of that leaf's registers. At TT 31 pins were over 60 ps (worst 63.9 ps at ``u_bank0/write_slot_q[2][9]``), and 154 pins were over 60 ps at SS.

scan_en. The net is held by case analysis in both modes, so only the repair at placement (``repair_design -case_ports``) buffered it, with 502 small buffers and one branch of 120 um behind a BUFx3 (417 ps at ``u_tracker.cluster_idle_q`` SE).

Middle fence. The fence stood 1 um above the partition row and covered the east pins of partition 3 and the west pins of partition 4. The cells at those pins had to stand west or east of it, and the router took ``to_east_data[224]`` up to 31 um into the fence area and back, 74 um of wire for 6 um (358 ps).

Fix
---

The leaf trees are built with a slew aim of 65 ps at SS, derived from the TT limit in Muskoka-HXU specification, section Clock budgets. After the tree is built, every leaf buffer moves to the centre of its sinks and joins their region, and a sink whose region differs from the rest of its leaf moves to the nearest leaf of its region in the same tree within 20 um. Each SRAM clock pin gets its own buffer beside it, of the size of the nearest leaf buffer and in parallel with it. The leaf tree buffers are then marked don't-touch, so that the setup repairs of later stages do not size them past the aim.

The scan_en buffers of placement are removed at the start of the clock tree stage, and ``flow/hxu_top/scan_enable.tcl`` builds a tree in their place: leaves of at most 16 sinks in one region or column (BUFx4f), branches of at most six (BUFx8), and repeaters (BUFx12f) at least every 100 um between levels. It placed 583 buffers in 19 groups.

The middle fence now starts 8 um above the partition row (``middle_pin_strip``), so the cells at the pins below it stand in that strip.

Results
-------

Clock-pin slew at TT over the 4,578 register clock pins (SRAMs and partition pins excluded, as in the clocks check), from sign-off's TT timing session of each layout:

.. list-table::
   :header-rows: 1

   * - slew at TT (ps)
     - before (top_signoff_shift_eco)
     - after
   * - under 20
     - 2,075
     - 1,511
   * - 20 to 30
     - 2,339
     - 2,660
   * - 30 to 40
     - 10
     - 407
   * - 40 to 50
     - 13
     - 0
   * - 50 to 55
     - 24
     - 0
   * - 55 to 60
     - 86
     - 0
   * - 60 to 65
     - 31
     - 0
   * - worst
     - 63.9
     - 36.3

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clk_fab insertion at SS, flat (limit 595 ps)
     - 566.5 ps
     - 554.9 ps
   * - clk_fab skew at SS, flat (limit 100 ps)
     - 69.5 ps
     - 61.6 ps
   * - slew over 320 ps at SS
     - 5 pins, worst 417 ps
     - none, worst 255.8 ps (a scan enable pin)
   * - setup at SS, func (sign-off)
     - -16.6 ps on 27 endpoints
     - -5.8 ps on 48 endpoints
   * - hold, worst (sign-off)
     - +6.4 ps
     - -10.1 ps on 1 endpoint, shift at FF
   * - setup at SS after the final stage (flow)
     - -27.5 ps, TNS -1,768 ps
     - -19.0 ps, TNS -3,554 ps

At the clock tree stage the placement estimate at TT gave a worst clock-pin slew of 112.1 ps before and 38.8 ps after, and 41.1 ps on global routes.

Report lines::

    FAIL  electrical   12 of 14 items passed, 1374 s
            fail pending/slew/*: nothing fails under the pending row hxu_top:electrical:slew/*: remove the row
            fail port_buffers: 4433 ports meet logic with no buffer or pad between: clk_fab, core0_credit[0], ...
    FAIL  slack        40 of 42 items passed, 1375 s
            fail hold/shift/FF: -0.010149 ns (at least 0), u_config.middle_data_q[217]$_DFFE_PP_/QN to u_bank4/held_q[2][0][2]$_SDFF_PP0_/SI; 1 of 15690 endpoints miss
            fail setup/func/SS: -0.005799 ns (at least 0), east_out_ready to u_port7/to_east_ready; 48 of 11236 endpoints miss, by 0.07502 ns in all

The slew row of ``signoff/pending`` was removed, since nothing fails under it. The port rule stays open as before.

Open
----

The clocks check had not reported when this record was written; its TT timing session had, and gave the histogram above. One new hold miss in shift mode at FF (-10.1 ps, a scan link from the middle fence into bank 4, whose length changed with the fence) remains, and flat timing shows it as -7.8 ps on clk_scan. Flat timing also misses setup at SS by 4.9 ps and, as before, hold on the partitions' scan clocks by 3.6 ps.
