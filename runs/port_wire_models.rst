=====================================
Timing models on resistive port wires
=====================================

The ``make signoff`` of the head's layout (run record "Layout of the port-rule
change") gave SIGNOFF PASS, but its view check failed: the late models of
``func`` and ``shift`` at FF read the output setup of the write link 10.3 ps
above the flat block (``wr_be[29]``, 531.22 against 520.90 ps at func FF,
bound 5 ps). This run traces the cause on the same build, mends it in the view
generation, makes the views again and runs ``make signoff`` again on the same
layout, whose block does not change.

Cause
=====

The check compares the worst slack of each interface, so it named the model's
worst write-link output (``wr_be[29]``), while the flat block's worst was
``wr_data[211]`` at 520.90 ps. Every output was then compared one by one, flat
block against the pair of models of commit 65dbb78, at func FF under the
integration SDC (OpenSTA ``report_checks -format end`` on the flat block and on
a top that holds the model, 500 outputs with a clocked path). Only one output
was more than 2.4 ps apart:

.. code-block:: text

   setup  +16.46 ps  wr_data[211]  flat 520.90  model 537.36   (next: +2.37 tex_inv_mask[65])
   hold   -14.71 ps  wr_data[211]  flat 123.52  model 108.81   (next: -1.79 tex_inv_mask[65])

In the flat block the port's driver, ``output1636`` (BUFx2), drives 21.3 fF
(16.3 fF of its net and the 5 fF load of the SDC) and its wire adds 63.8 ps,
with the slew growing from 59 ps at the driver to 193 ps at the port:

.. code-block:: text

     1   21.30   59.05   18.28  263.25 ^ output1636/Y (BUFx2_ASAP7_75t_L)
                193.30   63.79  327.03 ^ wr_data[211] (out)

The net's route in the ECO database (the same since global routing of the
base flow) leaves the driver at (191.2, 138.5) um southward on M3 to
y = 94 um, runs 34 um west on M2, and climbs back on M3 and M2 to the pin at
(159.3, 142.9) um: 59 M2 and 21 M3 segments, where its neighbours
``wr_data[210]`` and ``wr_data[199]`` have 8 and 4. The global route's guides
(``5_1_grt.odb``) take the same detour. Its resistors in the FF SPEF sum to
5,282 ohm (49 resistors, three of them 1,390, 1,007 and 503 ohm). Over 532
output port nets (``wr_data``, ``wr_be``, ``wr_addr``, ``tex_inv_mask``,
``tex_inv_group``, ``tex_rpt_ready``, ``cmd_ready``), that sum
has a median of 300 ohm and is next largest on ``wr_data[198]`` (1,300 ohm)
and ``tex_inv_mask[65]`` (1,274 ohm), the outputs with the next largest
differences above.

``write_timing_model`` (OpenSTA, MakeTimingModel) writes an output's table as
the arrival at the port with no load, less the driver's table delay at the
net's capacitance, plus the driver's table delay at each entry of the load
axis, and gives the pin the net's capacitance. It follows the driver alone:
the delay and slew that a load at the pin adds through the wire's resistance
are not in the model. At 21.3 fF the model read 297.92 ps from the clock pin
where the flat block reads 314.41 ps (327.03 less the clock driver's 12.62),
16.5 ps apart, and its slew was the driver's 59 ps against 193 ps at the
port.

Inputs were compared one by one as well (907 inputs, worst slack from each
port, without the common-path credit): setup -2.16 to +0.28 ps, hold -0.28 to
+2.10 ps, the largest on ``tex_ret_ctx[48]`` and ``tex_ret_valid[4]``. There
the model lumps the port wire onto the pin that the top's driver sees. That
stays within the bound and was left as it is.

Mend
====

``flow/scripts/views_outputs.tcl``, sourced by ``views_model.tcl``: before the
models are written, the session times the block with 0, 1.44, 2.88, 5.76,
11.52, 23.04, 46.08 and 92.16 fF at every output, derated as the SDC says,
reading the SPEF again after each load (a load set on a port drops its net's
parasitics, which the first trial showed as arrivals that did not move with
the load), and keeps the early and late arrival and slew at each port. After
each model is written, every clock-to-output table takes, at each entry of its
load axis, the arrival and slew timed with that entry less the pin's
capacitance added at the port. The written delay at the pin's capacitance and
the arrival timed with no load count the same path, and the script stops if
they differ by more than 2 ps: they agreed to 0.00 ps in all 12 models.

The first version kept the driver's slope for entries below the pin's
capacitance, which no top reaches. A table read between such an entry and the
next one then bent at the pin's capacitance, and ``wr_data[211]`` read 2.7 ps
pessimistic in setup (view check: -2.73 ps at shift FF, every pair passing).
The version committed continues the timed values below the pin's capacitance.
Where a continued slew falls below zero there, it is written as 0.

For ``wr_data[211]`` at func FF the timed arrival from the clock pin, late,
was 292.1 ps with no load added, 305.2 ps with 2.88 fF and 318.1 ps with
5.76 fF. At 92.16 fF on the pin in all, the last entry of the load axis, the
new late model reads 629.0 ps and a slew of 1,138 ps, where the model of
65dbb78 read 379.5 ps and 248 ps.

Views and checks
================

``make -j6 views`` on the same build (only the models are remade, 11 min)
wrote every model with 2,000 late and 2,000 early clock-to-output tables
timed at the ports. The abstract came out equal to the committed one.
``make check-views``:

.. code-block:: text

   view_timing: tme_func_ff
   view_timing: PASS wr    output setup flat    520.90 (   520.90 without credit) model    520.64 difference   -0.26  wr_data[211]
   view_timing: tme_shift_ff
   view_timing: PASS wr    output setup flat   5816.22 (  5816.22 without credit) model   5815.94 difference   -0.28  wr_data[211]
   view_timing: 0 of 6 pairs failed
   CHECK view_abstract PASS
   CHECK abstract_pins PASS 4 items as in the release

Over the six pairs, setup agreed within 0.79 ps, input hold within 2.62 ps
(``wr_ready`` at func SS, as before the mend) and output hold within 0.25 ps.
Output by output at func FF, as above, setup now agrees within 0.45 ps and
hold within 0.33 ps, ``wr_data[211]`` within 0.3 ps. The models were committed
(4c7a588).

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` ran on the same build in a new clone
of commit 00d0b7b (the models of 4c7a588 and the hold-cell best figure of
00d0b7b), from 01:05:30 to 02:02:13 UTC (56 min 43 s). No stage of the flow or
the ECO ran again (their stamps hash contents), and the views were up to date.
The stage reports of the flow and the ECO ran again, because their stamps
follow the date of ``flow/scripts/stage_report.tcl``, which a new clone
renews. The sign-off command:

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 30 s
   PASS  slack        36 of 36 items passed, 325 s
   PASS  ir           2 of 2 items passed, 1074 s
   PASS  clocks       13 of 13 items passed, 1439 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal those of the run record "Layout of the port-rule change",
and ``runs/signoff.csv`` came out unchanged: setup +53.9 ps at func SS, hold
+8.6 / +18.4 / +31.0 ps at FF / TT / SS in both modes, 56.766 mW (44.347 mW in
the SRAMs), 55,808 placed cells, static drop VDD 2.30% (16.1 mV) and VSS 2.26%
(15.8 mV), clock slew 59.5 ps, port skew 34.2 ps, DRC 0, LVS pass.

The project checks of the same make, one after another, all passed, so the
make ended without error:

.. code-block:: text

   CHECK four_state PASS 0 unknown samples in 815 cycles
   CHECK scan_shift PASS 8 chains of 1399 to 1400 flops
   CHECK targets PASS 10 targets met, 3 listed misses: clk spread at most 45 ps at SS; hold cells at most 1,500; scan hop wire at most 1.5 times the stitched order
   CHECK hold_cells PASS 3495 hold cells in 5 classes
   view_timing: 0 of 6 pairs failed
   CHECK view_abstract PASS
   CHECK abstract_pins PASS 4 items as in the release
   views: every bad view failed its check, as it must
   checks: every bad layout input failed as it must

The bad input of the retiming (``check-views-retime-case``, commit afb86c6,
which came after this make and is now part of ``check-views-case``) ran on the
same build's ``tme_func_ss`` model: 0.00 ps with the model's own timing and
3.00 ps with every arrival moved by 3 ps, beyond the 2 ps at which
``make views`` stops. With its bound set to 5 ps the case failed, as it
must.

CI
==

``.ci/run`` on a clean clone of a09b936 with HOME unset, alone on the machine,
from 02:14 UTC: 5 of 5 steps passed in 1,647 s (ci-function 269 s, four-state
3 s, flow-ci 854 s, ci-early 150 s, checks-bad-inputs 642 s), over the 20
minute aim.

Not checked
===========

The port wire of ``wr_data[211]`` was left as routed: the block does not
change in this run. Input models keep the lumped port wire (within 2.2 ps of
the flat block per input at func FF, above). Outputs and inputs were compared
one by one at func FF only; at the other five mode and corner pairs the view
check compares each interface's worst slack. No release run was made of this
layout.
