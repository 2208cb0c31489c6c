Timer correlation
=================

The functional setup misses of the top read -27.5 ps in the flow's finish stage and -16.6 ps at sign-off on the same layout, and the ECO stages' readings after their own routing differed again from a fresh reading of their databases. A repair aimed at such a reading misses by the difference, which is why the ECO setup margins of 10 and 20 ps overshot (run record Top shift-mode hold ECO). This record finds the cause on the routed top of commit 0a2efc2 (rebuilt unchanged at dc8083d) and shows the reading that the flow now takes.

Cause
-----

Three differences were found, each measured on the same final DEF against sign-off's slack run (``signoff run --only slack``, folder ``corr_slack``).

- The flow sources the kit's wire settings before every extraction. They give each cut layer's resistance in kohm (V1 0.0172), and the database takes the number as ohm, so the vias of the flow's extraction had a thousandth of their resistance (17.2 ohm in the kit and at sign-off). Read alone at SS, that extraction put the worst endpoint 6.9 ps too early and the link inputs up to 6.5 ps too late, since their budgets count from a mean clock arrival that the missing via resistance also moved.
- The router's own extraction and timer differ from OpenROAD's, which sign-off runs. With the kit's via resistances restored the router still read 0 to 9 ps off (``u_port7/to_east_ready`` -22.4 against -16.6), and with sign-off's own SPEF loaded it read 2 to 9 ps off.
- The finish stage timed both corners in one session on its in-session extraction, which gave the -27.5 ps.

A first OpenROAD reading also read 4 ps optimistic, because names of the flat layout hold the hierarchy's slashes and the SPEF declared the slash as its divider, so 2,200 nets went unannotated. Sign-off writes the divider as ``|``, and the flow's SPEF for readers of the flat layout now does the same.

Fix
---

Every routed stage of the top writes its DEF, and OpenROAD extracts it with the kit's via resistances (``flow/extract.tcl``), which is the extraction that the ECO stages read. The final readings of both levels (``make timing-port timing-top``) are OpenROAD sessions of one corner and one mode on the final DEF and that extraction (``flow/timing.tcl``). The router's in-session extractions put the kit's via resistances back first. On this layout the OpenROAD extraction is sign-off's byte for byte apart from its header, and the readings equal sign-off's on every one of the forty endpoints below but one (FF setup, 210.3 against 210.4 ps). The router, which makes the ECO's repairs, reads the same SPEF 2 ps pessimistic at the worst setup endpoint, so its repairs now aim within that of sign-off.

The ten worst endpoints of each check in the functional mode, slack in ps; "-" marks an endpoint that is not among that reading's twenty worst.

SS setup
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off
     - OpenROAD from the DEF
     - router, flow's extraction
     - router, kit's via resistances
   * - ``u_port7/to_east_ready``
     - -16.6
     - -16.6
     - -9.7
     - -22.4
   * - ``u_link_east/head_data_q[0]$_DFFE_PP_/D``
     - -7.1
     - -7.1
     - -
     - -
   * - ``u_link_east/spare_data_q[176]$_DFFE_PP_/D``
     - -4.8
     - -4.8
     - -9.0
     - -10.2
   * - ``u_link_west/spare_data_q[136]$_DFFE_PP_/D``
     - -3.7
     - -3.7
     - -9.7
     - -12.5
   * - ``u_link_west/spare_data_q[73]$_DFFE_PP_/D``
     - -3.6
     - -3.6
     - -10.1
     - -11.8
   * - ``u_port0/to_west_ready``
     - -3.4
     - -3.4
     - -
     - -
   * - ``u_link_west/head_data_q[77]$_DFFE_PP_/D``
     - -2.9
     - -2.9
     - -7.2
     - -12.0
   * - ``u_link_east/spare_tag_q[11]$_DFFE_PP_/D``
     - -2.7
     - -2.7
     - -
     - -
   * - ``u_link_east/head_data_q[35]$_DFFE_PP_/D``
     - -2.6
     - -2.6
     - -7.6
     - -9.8
   * - ``u_link_west/head_data_q[28]$_DFFE_PP_/D``
     - -2.5
     - -2.5
     - -8.9
     - -10.2

FF hold
~~~~~~~

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off
     - OpenROAD from the DEF
     - router, flow's extraction
     - router, kit's via resistances
   * - ``u_port3/out_ready``
     - 18.1
     - 18.1
     - 18.1
     - 18.1
   * - ``u_port7/out_ready``
     - 18.1
     - 18.1
     - 18.1
     - 18.1
   * - ``u_port0/out_ready``
     - 18.1
     - 18.1
     - 18.1
     - 18.1
   * - ``u_port6/out_ready``
     - 18.1
     - 18.1
     - 18.1
     - 18.1
   * - ``u_port2/out_ready``
     - 18.1
     - 18.1
     - 18.1
     - 18.1
   * - ``u_port4/out_ready``
     - 18.1
     - 18.1
     - 18.1
     - 18.1
   * - ``u_port1/out_ready``
     - 18.1
     - 18.1
     - 18.1
     - 18.1
   * - ``u_port5/out_ready``
     - 18.1
     - 18.1
     - 18.1
     - 18.1
   * - ``u_link_west/head_data_q[20]$_DFFE_PP_/D``
     - 18.5
     - 18.5
     - 22.4
     - 18.5
   * - ``u_bank3/u_sram_low.u_macro/addr_in[1]``
     - 20.2
     - 20.2
     - 17.1
     - 15.4

SS hold and FF setup agree in the same way (twenty endpoints, the one difference of 0.1 ps above). The shift mode was not compared in this run. The flow's readings of the new layouts, with the ECO stages on this extraction, are in the records of the runs that follow.
