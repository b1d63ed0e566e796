Global routing overflows M6 under the builder's slot gates
===========================================================

Stage reached: global routing, stopped by hand in its third round of extra iterations.

The clock tree of this run met both insertion targets at SS in a session of its own, with
placement parasitics and the trunk estimated on M6 and M7::

    report: cts: setup WNS     -0.6 ps   TNS       -0.7 ps
    report: cts: hold  WNS     22.5 ps   TNS        0.0 ps
    report: cts: insertion clk     10604 registers  min  259.6  mean  303.3  max  344.3 ps
    report: cts: insertion cfg_clk   593 registers  min  366.0  mean  369.6  max  373.8 ps

At FF the worst hold slack was -28.0 ps (TNS -260.7 ps), on scan paths into registers behind
one long branch of the register tree.

Global routing ran 30 extra iterations, then took the trunk rule off nets to relieve
congestion and started again, twice::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_builder.slot\[26\].entry_clk

The congestion report after 25 iterations held 1,097 overflowed tiles, 942 of them in the
builder around x = 100 to 135 um, y = 80 to 95 um, for example::

    srcs: net:clknet_0_u_builder.slot\[55\].entry_clk net:clknet_0_u_builder.slot\[29\].entry_clk ...
    comment: capacity:22 usage:206 overflow:184

Of the nets named there, 2,536 mentions were the root nets of the 64 slot gates' subtrees
(``clknet_0_u_builder.slot[*].entry_clk``) and 254 the gates' own outputs. Every clock net above
the leaves was held to M6 and M7, which leaves M6 as the only horizontal layer, and each of
these short nets carried the trunk rule's double spacing there.

Fix. ``route_layers.tcl`` keeps the ``clock_trunk`` rule only on clock nets that span 20 um or
more (119 kept, 416 dropped) and lets the nets above the leaves use M4 to M7. The trunk is then
no longer held to M6 and M7 by rule. Where it is routed is read from the routed database.

.. list-table::
   :header-rows: 1

   * - run
     - clock layers
     - nets on the rule
     - global route
   * - before
     - M6 to M7
     - 535
     - 1,097 overflowed tiles after 25 iterations, not converging
   * - after
     - M4 to M7
     - 119
     - see the run record of the full pass
