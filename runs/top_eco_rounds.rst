Top ECO: budgets on the extracted wires, two rounds, chain outputs the short way
===============================================================================

This record follows run ``signoff_e9c53f2`` and the rebuild at c016722, whose top sign-off's only timing misses were five functional setup endpoints at SS: four link ready paths from ``west_out_ready`` into the west skid buffer's load enables (worst -4.4 ps) and ``scan_out[0]`` (-3.9 ps). Each trial below rebuilt the top's stages from the clock tree or the first ECO stage at 6 or 8 threads, in a build folder of its own, on the partition of 1573c5d (byte-identical at c016722). "OpenSTA" names the reading of ``openroad`` on the final DEF with the extracted SPEF (``make spef-top``) and the sign-off constraints, one corner in the session; on the c016722 layout it gave sign-off's figures (-4.36 and -3.86 ps, run ``top_head_partial`` below).

Why the flow read the link paths otherwise
-------------------------------------------

The link budgets count from the mean clock arrival at the top's registers, which the constraints take as a reference pin (``at_mean_arrival``) when they are read. The layout stages read them with the database, before the extracted wires, and then read the SPEF. Read in a session like the ECO stage's, on the c016722 layout, the pin was ``u_east_skid.main_data_q[151]$_DFFE_PP_/CLK``, which on the extracted wires stood 10.8 ps after the mean at SS and 7.8 ps after it at FF: the stage read ``u_west_skid.main_data_q[198]`` at -14.9 ps where sign-off read -4.4 ps, and the link inputs' hold 7.8 ps better than sign-off. The constraints read again after the SPEF took ``u_config.relay_tag_q[1]$_DFFE_PP_/CLK``, 0.2 ps from the mean at both corners, and the same session then read -4.4, -3.5, -1.9 and -1.2 ps on the four west ends (sign-off: -4.36 ps worst, 4 ends) and the west spare paths' hold at FF within 2 ps of OpenSTA. This is also most of the gap between the finish stage's reading (-19.2 ps) and sign-off's (-4.4 ps) on that layout.

The worst of the four paths ran through two hold cells, ``hold63147`` (36.1 ps at SS) and ``hold88263`` (31.2 ps at SS, put in by the ECO stage's hold repair), while OpenSTA read +38.0 ps of hold at FF on the same input's shortest path.

``scan_out[0]`` leaves partition 0 on its north edge and reaches the top's pin on the south edge in the channel east of the partition. The wire-length repair of placement had left its middle buffer in the south strip at the partition's west end, so that the net ran west round the partition and back east, about 215 um through three buffers (123.6 ps at SS, against the 119.7 ps that its 300 ps budget leaves).

Changes
-------

- Every top stage that reads or makes an extraction reads the constraints again on it (``constraints_on_wires`` in ``flow/hxu_top/wires.tcl``: the ECO stages after their SPEF and after their routing, the finish after its extraction).
- The ECO stage's hold repair keeps the setup margin (``-setup_margin``), and hold cells on setup misses are removed once more after the hold repair, by the same rule as before it (the cell goes where the hold slack less its delay keeps the hold margin).
- After the repairs, every output that one partition pin drives through three buffers or more keeps its first and last buffer and loses those between, unless the port would then keep less than the hold margin (``shorten_port_output_chains`` in ``flow/hxu_top/ports.tcl``).
- The ECO stage runs twice, the second time on the extraction of the first (``9_eco1``, then ``9_eco``).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what the ECO stage did
     - result
   * - B
     - constraints on the extracted wires, hold repair within the setup margin, one round
     - 7 resized cells in the setup repair, 113 hold cells; routed clean. OpenSTA at SS: ``u_west_skid.spare_data_q[163]`` -4.2 ps (its path kept ``hold63147``, which the hold repair had sized to a slower cell), ``scan_out[0]`` -3.6 ps
   * - A
     - as B, with the chain outputs shortened before the setup repair
     - the repair read the joined nets by the extraction of one of their parts, took a buffering step (3,265 buffers, 2,198 resized cells) and read +4.2 ps; the detailed route of the 5,458 changed nets swung between 5 and 29 violations for over 30 iterations and was stopped
   * - C
     - as B, with the chain outputs shortened after the repairs
     - the stage's own reading after routing: clk_core +25.0 ps at SS on every partition (``scan_out[0]`` closed), clk_fab -5.3 ps on one endpoint
   * - C'
     - as C, with hold cells removed again after the hold repair
     - 22 of 26 more hold cells removed; OpenSTA on the ECO's layout read ``u_west_skid.spare_data_q[163]`` at -3.0 ps, the only endpoint under 0
   * - two rounds
     - as C', twice, without the hold guard on the shortening
     - the second round read +8.7 ps of setup and +16.2 ps of hold at FF on its own extraction; it shortened five fab chain outputs again that its hold repair had buffered, so the guard was added and the trial was not finished
   * - committed (9fb8261)
     - as in the last row, with the hold guard on the shortening, which kept no chain
     - both rounds routed clean. OpenSTA on the extracted SPEF of the final layout, one corner a session: no endpoint under +10 ps of setup at SS (clk_fab +15.6 ps, ``u_east_skid.main_data_q[136]`` from ``east_out_ready``), hold +14.0 ps at FF in functional mode (``u_east_capture.data_q[210]``) and +10.0 ps at FF in shift mode, no slew or load violator. The finish stage's own reading: +8.7 ps of setup at SS, +16.3 ps of hold at FF

The first round of the committed stage removed 463 hold cells before its setup repair (7 resized cells) and 22 after its hold repair (113 hold cells), and shortened the 16 partition chain outputs; the second removed 588 hold cells before its hold repair, which put in 338, and 19 after it, and shortened five fab chain outputs whose buffers a repair had put back in between. TT was not read with OpenSTA.

The finish stage's own extraction still reads setup a few ps worse than OpenSTA on the extracted SPEF (+8.7 against +15.6 ps on the committed layout, -8.1 against -4.2 ps on trial B); that gap was not traced.
