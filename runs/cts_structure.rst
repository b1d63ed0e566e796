Clock tree structure on the placed block
=========================================

Stage reached: clock tree, without timing repair.

The first clock tree was built with the flow's stock choices on the placed block: LVT
``BUFx12f`` buffers under a ``BUFx24`` root, the RTL's ``ICGx1`` clock gates and registers in
clusters of 20 within 40 um. It missed both insertion targets by a wide margin.
``report_clock_latency`` across both corners gave this for ``clk``::

    175.26  473.84 latency
            298.58 skew

The tree builder treats the 223 clock gates as macro sinks. It clustered them four at a time
over up to 168 um, and each ``ICGx1`` drove up to 518 registers with no buffer. The divider's
gate got a chain of delay buffers, because the builder balances it as one more sink of the core
tree, and ``cfg_clk`` then landed far behind ``clk``::

    19.91 2848.94 ^ delaybuf_21_clk/Y (BUFx24_ASAP7_75t_SL)
    19.89 2868.83 ^ delaybuf_22_clk/Y (BUFx24_ASAP7_75t_SL)
    19.83 2888.66 ^ delaybuf_23_clk/Y (BUFx24_ASAP7_75t_SL)
    19.70 2908.36 ^ u_clkdiv.u_cfg_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)

Each variant below was built on a copy of ``3_place.odb`` in a session that held the slow
corner alone, with the SRAMs hung on the register tree and placement parasitics. The latency
of a register is the middle of its early and late arrival, as the port budgets take it.

.. list-table:: Insertion delay at SS (ps) and slack before repair
   :header-rows: 1

   * - variant
     - clk min / mean / max
     - cfg_clk min / max
     - setup WNS
     - worst hold
   * - LVT buffers, ICGx4, gates in clusters of 10 within 40 um
     - 318 / 361 / 406
     - 818 / 848
     - -203
     - -367
   * - the same, register clusters left to the builder
     - 318 / 354 / 393
     - 819 / 849
     - -203
     - -392
   * - SLVT buffers, BUFx24 root
     - 278 / 318 / 358
     - 732 / 738
     - -116
     - -317
   * - SLVT, BUFx12f root, ``-no_insertion_delay``
     - 221 / 285 / 352
     - 321 / 379
     - -40
     - -100
   * - SLVT, BUFx12f root
     - 255 / 299 / 334
     - 656 / 664
     - -55
     - -272
   * - the same, chain ahead of the divider's gate removed
     - 255 / 299 / 334
     - 362 / 369
     - -38
     - -49

``-balance_levels`` changed nothing. ``-no_insertion_delay`` met both targets but spread the
core registers over 131 ps, so registers at the ports would fall outside the 59 ps that
sign-off allows around the mean.

Fix. The tree is built from SLVT ``BUFx12f`` alone, the clock gates are swapped for
``ICGx4_ASAP7_75t_SL`` and placed among their registers, the gates are clustered ten at a time
within 40 um, and ``clock_finish.tcl`` removes the delay chain ahead of the divider's gate
(22 buffers in this build). The core registers then span 255 to 334 ps and the ``cfg_clk``
registers 362 to 369 ps at SS.

Not checked here: the fast corner, port skew per port register, and the tree after timing
repair and routing. Those are in the stage reports of the full run.
