========================
First whole sign-off run
========================

``signoff run signoff/tme.toml --record`` was run on the GDS of
first_routed_pass.rst (flow of commit 41947e5, configuration of commit
7de9883), in both modes (``func``, ``shift``) at SS, TT and FF. It ended::

    SIGNOFF FAIL tme (not signed off): 23 passed; failed: structure, ir, slack, clocks, electrical

Passed: lock, placement, size, design, grid, bench, parasitics, crossings,
corners, coverage, macros, equiv, gatesim, lvs, power, routing, drc, mutants,
rtl, exceptions, constrained, sdc and goals. DRC found no marker beyond the
classes that stock blocks break (35,811 such markers, not judged), on 87 of the
die's 435 windows. LVS traced every pin; the SRAMs are black boxes.

.. list-table:: Timing by mode and corner (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup slack
     - hold slack
   * - func
     - SS
     - +0.019
     - -0.013
   * - func
     - TT
     - +0.217
     - -0.042
   * - func
     - FF
     - +0.284
     - -0.060
   * - shift
     - SS
     - +4.716
     - -0.050
   * - shift
     - TT
     - +4.775
     - -0.053
   * - shift
     - FF
     - +4.810
     - -0.060

Other figures: mean clock arrival of ``clk`` 0.299 ns and of ``cfg_clk``
0.374 ns at SS, clock-pin slew 85.2 ps at TT, port skew 79 ps, static drop
4.15% (29.1 mV), power 59.1 mW on the workload, 68,494 placed cells, 56.4%
utilization, 0 router violations.

The misses and their causes::

    fail hold/func/FF: -0.060381 ns (at least 0), u_matcher.tag_a[126]$_DFF_P_/QN to u_tags.bank[0].update_tag[19]$_SDFFCE_PP0P_/SI; 437 of 24395 endpoints miss
    fail slew/func/TT: 85.151 ps (at most 60), u_builder.slot[32].address[6]$_DFF_P_/CLK; 64 of 11197 pins over
    fail port_skew/func/FF/clk: 0.065827 ns (at most 0.0588), u_broadcast.link[11].out_mask[0]$_SDFFE_PN0P_/CLK at 0.253, mean 0.1871; 53 of 1418 port registers over
    fail slew/func/SS: 12 pins over; worst _74291_/A 0.3319 ns (at most 0.32)
    fail drop/VSS: 4.1526 % (at most 3), 29.1 mV at hold13546 (275.427, 15.12)

- Hold: the worst endpoints are scan inputs across the tag channel and the
  south strip, repaired only at the clock-tree stage before the tree moved in
  routing. They need hold repair after routing, by ECO on the routed database.
- Clock slew and port skew: the builder's slot gates drive their registers
  with too little buffering, and the south strip hangs on one long branch.
  Both are changes to the tree structure.
- Static drop: the grid is fed only at the M7 strap ends, as the plan now
  requires, and the drop rises toward the east end of the south edge. The SRAMs
  count 44.4 mW here (their Liberty power plus the specification's 2 mW each),
  so the figure is an estimate. The grid needs more M6 and M7 straps within
  the fifth of the tracks (M6 uses 11.7% and M7 10.7% now).
- Structure: 100 constant outputs and 25 unread inputs, all fixed by the PTE,
  AXI and command formats, were not listed. They are listed under [[allow]]
  since (commit 0cc955f); that check has not been run again.

runs/signoff.csv holds the recorded figures of this run. Every miss stands in
signoff/pending with its figure.
