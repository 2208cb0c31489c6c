Core clock branches of hxu_port
===============================

The core clock mux and root gate were placed at the ``clk_core`` pin, and the tree builder was given three core nets to build on. The root gate was copied, and the copy clocks the 556 gated core-port registers (input and output registers of ``in_*``, ``out_*``, ``credit`` and ``in_error``) on a net of their own. The 37 ungated core registers hang on a BUFx24 beside the gate. Each branch was then padded with BUFx4f cells ahead of its root until its mean arrival at SS lay at the internal branch's mean less the 40 ps port offset.

Results
-------

Arrival at the register clock pins, with derates, before timing repair (ps):

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - SS
     - FF
   * - internal (gated)
     - 1,950
     - 247 to 307
     - 146 to 181
   * - ports (copied gate)
     - 556
     - 216 to 269
     - 122 to 155
   * - ungated, three pad buffers
     - 37
     - 215 to 262
     - 124 to 149
   * - ``clk_fab``
     - 2,506
     - 165 to 201
     - 87 to 112

Against the stock tree (run ``port_cts_stock``) the latest core arrival fell from 442 to 307 ps at SS. The port branch came out 35 ps ahead of the internal one without padding, because it has one level fewer, and the ungated registers needed three pad buffers (about 60 ps) to join it.

The internal tree still has five levels below the gate. The ``clk_core`` pin stands at the south-east corner, and most internal core registers (the ingress FIFO storage) lie in the west half, up to 150 um of wire away. Options that change the tree's depth (leaf cluster size, slew aim, skew bound) left its latency within 10 ps.

Setup before repair was -98.6 ps on ``in_ready`` at SS, from a port register at 268 ps through the fanout of its QN. Hold was -293.5 ps at SS on every core data input, whose budget starts at the pin with a minimum delay of 0.

Fix
---

The structure is kept. Timing repair and the hold delay of the core inputs are settled in run ``port_hold_repair``.
