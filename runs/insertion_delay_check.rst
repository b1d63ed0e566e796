=====================
Insertion-delay check
=====================

The targets check measured the insertion delay with ``report_clock_latency``
and read ``clk`` at 387.1 ps and ``cfg_clk`` at 688.9 ps at SS. The flow's stage
report on the same routed block read 357.5 ps and 381.9 ps, and sign-off gave a
mean ``cfg_clk`` arrival of 374 ps. The check now measures the figure that the
specification defines in its Clock tree section, and this record compares it
with the other two.

Every figure below comes from ``6_final.odb`` of first_routed_pass.rst (flow of
commit 41947e5, the database of first_signoff.rst) with its
``6_final.spef``, read only. The check ran from the working tree on top of
commit db1f814 with ``make check-targets``, whose SPEF now defaults to
``6_final.spef`` for that database. The flow's report was run again on the same
two files with ``flow/scripts/stage_report.tcl`` at each corner, and it
reproduced its earlier lines exactly.

Cause
=====

``report_clock_latency`` gives the late arrival with the constraints' 5% OCV
derate applied, so the ``clk`` figure was 1.05 x 368.7 = 387.2 ps. For the
generated clock it also adds the source latency (the arrival at the divider's
gate output) to a network latency that already counts from the ``clk`` port,
so the core tree up to the gate was counted twice::

    Clock cfg_clk
    rise -> rise
        min     max
     237.91  277.28 source latency
              411.59 network latency u_cfg.w_data[23]$_DFFE_PP_/CLK
    ---------------
     577.03  688.87 latency

At FF the old check also read the kit's second ``SIMPLE_RVT_FF`` library,
which the flow does not read. It moved the figure by 0.1 ps.

The flow's report and sign-off give each register's latency as the middle of
its early and late arrival, both derated, as the port budgets use it. The two
derates almost cancel in the middle, but the early arrival also takes the low
end of the kit's pin capacitance ranges (``BUFx12f`` input 1.84 to 2.34 fF,
nominal 2.34 fF). At the latest ``clk`` register the nominal arrivals are
345.2 ps early and 368.7 ps late, and the middle of the derated pair is
357.5 ps, which is the flow's figure. The flow's "max" is therefore the latest
middle latency and reads 2 to 3% below the insertion delay. The check's figure
is the right one for the caps, and the flow's line should not be read against
them.

Fix
===

The check now removes the derates, traces the tree from the ``clk`` port
through buffers, inverters and clock gates, and requires every register, latch
and SRAM clock pin to be reached from the port and by exactly one clock. It
takes the late arrival of the rising edge at each of these pins and reports
the least, mean and latest arrival with the pin of the latest. A missing sink,
an unreached register, a clock without sinks or an unparsed figure fails the
item. It reads the libraries that the flow reads at each corner.

::

    targets: latency: clk slow sinks 10614 min 251.8 mean 306.8 max 368.7 at u_broadcast.link[11].out_mask[0]$_SDFFE_PN0P_/CLK
    targets: latency: cfg_clk slow sinks 593 min 379.6 mean 384.4 max 392.0 at u_cfg.w_data[23]$_DFFE_PP_/CLK
    targets: latency: clk fast sinks 10614 min 150.9 mean 191.6 max 260.4 at u_broadcast.link[11].out_mask[0]$_SDFFE_PN0P_/CLK
    targets: latency: cfg_clk fast sinks 593 min 235.9 mean 240.0 max 250.4 at u_cfg.w_data[23]$_DFFE_PP_/CLK
    targets: FAIL clk insertion delay at most 350 ps at every corner: slow 368.7 ps at u_broadcast.link[11].out_mask[0]$_SDFFE_PN0P_/CLK, fast 260.4 ps at u_broadcast.link[11].out_mask[0]$_SDFFE_PN0P_/CLK
    targets: PASS cfg_clk insertion delay at most 420 ps at every corner: slow 392.0 ps at u_cfg.w_data[23]$_DFFE_PP_/CLK, fast 250.4 ps at u_cfg.w_data[23]$_DFFE_PP_/CLK

The ``clk`` sinks are 10,603 flip-flops, one lockup latch and the ten SRAMs,
and the ``cfg_clk`` sinks are 592 flip-flops and one lockup latch. The latest
SRAM clock pin is at 331.1 ps at SS. At both corners the latest pin of each
clock reads the same in ``report_checks -format full_clock_expanded`` with the
derates removed (368.72, 391.99, 260.43 and 250.43 ps).

.. list-table:: Insertion delay, least / mean / latest (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Old check (latest)
     - Check
     - Flow's report (middle)
     - Sign-off mean
     - Limit
   * - ``clk``
     - SS
     - 387.1
     - 251.8 / 306.8 / 368.7
     - 245.9 / 298.7 / 357.5
     - 298.7
     - 350
   * - ``cfg_clk``
     - SS
     - 688.9
     - 379.6 / 384.4 / 392.0
     - 368.8 / 373.9 / 381.9
     - 373.9
     - 420
   * - ``clk``
     - FF
     - 273.4
     - 150.9 / 191.6 / 260.4
     - 147.8 / 187.1 / 253.0
     - 187.1
     - 350
   * - ``cfg_clk``
     - FF
     - 432.0
     - 235.9 / 240.0 / 250.4
     - 230.2 / 234.4 / 244.9
     - 234.4
     - 420

Sign-off's means equal the flow's to 0.1 ps, because they are the same middle
measure. The flow's report and sign-off count registers and latches only, and
the check adds the ten SRAMs.

Outcome
=======

``cfg_clk`` meets its cap at both corners. ``clk`` misses its cap at SS by
18.7 ps, not by the 7.5 ps that the flow's report suggested. Of the 368.7 ps,
68.2 ps is the delay of the ``BUFx2`` cell that the constraints put on the
``clk`` port into the root buffers.

Two cases in ``tests/cases/checks`` make the check fail in
``make checks-bad-inputs``. A chain of fourteen buffers gives 510.1 ps for
``clk`` and 601.0 ps for ``cfg_clk`` at SS (placement estimate), so both items
fail. The same tree with its ``cfg_clk`` register clocked from a data port
fails with ``flop_2/CLK is not reached from the clk port`` and ``no sink of
cfg_clk found``.

Unchecked
=========

The flow writes one SPEF, and both corners are timed with it, so FF has no
extraction of its own. TT and the shift mode were not measured. The check was
not compared pin by pin with sign-off, which gives only its means.
