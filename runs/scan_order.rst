=================================
Scan chains ordered by clock leaf
=================================

The eight chains are stitched after global placement, in wedges from the scan
ports on the east edge, before any clock tree exists. Once the tree is built,
a hop from one flop's QN to the next flop's SI that joins two different leaf
nets sees the skew between those leaves in shift mode. In the stitched order
7,806 of the 11,185 flop-to-flop hops changed leaf, and timing repair then put
hold buffers on 7,763 of the 11,195 scan inputs of ``4_cts.odb``.

``flow/scripts/scan_order.tcl`` orders each chain again after the SRAMs are
hung on the tree and before timing repair. It traces every chain from its
``scan_in`` port through the port buffers, the SI pins and the lockup latches
to its ``scan_out`` port, and keeps each chain's flops, its length, the port
buffers and the cfg_clk segment of chain 2 between ``scan_lockup_entry`` and
``scan_lockup_exit``. Inside each section between those fixed elements, the
flops are grouped by the leaf net on their CLK pin. The groups follow a short
path through their leaf drivers (nearest neighbour, then 2-opt), from the
element before the section to the one after it. The flops of a group follow a
short path from the previous flop towards the next group. A section that ends
on a lockup latch ends on the latch's own leaf. Only SI pins, latch D pins and
the A pin of the ``scan_out`` buffer move, and buffers on old hops that are
left without a load are removed. The script writes ``scan_chains.txt`` in the
results folder in the format of the stitching script, and it stops with an
error on any chain it can't trace. With one SI pin of chain 5 opened, it
stopped with::

    scan_order: chain 5 after 502 elements (u_builder.slot\[0\].address\[6\]$_DFF_P_), net _09294_ reaches no chain element

Run
===

The run used a copy of ``build/flow/results/asap7/tme/base/4_cts.odb`` of the
base flow (checkout at commit db1f814, with ``scan_order.tcl`` beside it).
That database has already been through timing repair, so the repair's hold
buffers were first taken off the scan hops (9,580 buffers) with the stitched
order kept. This gives the state in which the script runs inside the flow, and
both columns below are measured on it. Hold is measured in shift mode with
``tme_shift.sdc``, the FF libraries alone, placement parasitics and
propagated clocks, over every SI pin::

    scan_order: before all chains, 7806 of 11185 flop hops change leaf, 17098 um, longest hop 110.5 um
    scan_order: 10046 scan inputs moved
    scan_order: after all chains, 1734 of 11185 flop hops change leaf, 55615 um, longest hop 102.7 um

    measure: before.odb worst SI hold slack -34.0 ps, 43 violating SI endpoints, TNS -269.0 ps
    measure: after.odb worst SI hold slack -33.5 ps, 7 violating SI endpoints, TNS -57.2 ps

.. list-table:: Scan hops, stitched and ordered by leaf (FF, shift mode, placement parasitics)
   :header-rows: 1

   * - Figure
     - Stitched
     - Ordered
   * - Flop hops that change leaf
     - 7,806
     - 1,734
   * - Hop wire, Manhattan (um)
     - 17,098
     - 55,615
   * - Longest hop (um)
     - 110.5
     - 102.7
   * - Worst SI hold slack (ps)
     - -34.0
     - -33.5
   * - SI endpoints below 0 ps
     - 43
     - 7
   * - SI endpoints below 10 ps
     - 236
     - 50
   * - SI endpoints below 15 ps (the flow's hold margin)
     - 865
     - 681
   * - SI hold TNS (ps)
     - -269.0
     - -57.2

The shift simulation of ``checks/scan_shift.sh`` on the ordered database
traced the chains from the netlist in exactly the order of the new
``scan_chains.txt`` and passed::

    scan_shift: chain 2 passes, 1400 flops, not inverting, 96 bits compared
    CHECK scan_shift PASS 8 chains of 1399 to 1400 flops

Run on the unchanged copy of ``4_cts.odb``, with the hold buffers still on
the hops, the script gave the same chain list byte for byte and removed the
9,297 hold buffers that the moved hops left without a load. It takes 6 s.

Findings
========

Ordering by leaf removes most of the violations, but not the worst one. A hop
within one leaf keeps about 13 to 20 ps of hold slack at FF, because the
SDFHx1 clock-to-QN is about 29 ps against 10 ps of uncertainty and 6 ps of
hold time. Each group is still entered once from another leaf, and the worst
endpoint is such an entry, from ``u_fence.ret_ctx_q[5]`` on
``clknet_leaf_149_clk_regs`` to ``u_matcher.fill_hit_entry[90]`` on
``clknet_leaf_148_clk_regs``, whose buffer alone takes 64 ps at FF. The
stitched order had the worst endpoint on the same pair of leaves.

The hop wire grows to 3.3 times the stitched order. The chains are wedges that
cut across the leaf clusters, so a chain holds parts of up to 316 leaves with
about five flops each, spread over some 20 um. Ordering the groups by the
middle of their flops rather than by the leaf driver gave 51,455 um.

Not checked
===========

Timing repair, routing and sign-off have not been run on the ordered chains,
so the count of hold buffers that repair would now insert, the routed scan
wire and its congestion are not known. The slow corner and func mode were not
measured. ``checks/targets.tcl`` was not run on the ordered database.
