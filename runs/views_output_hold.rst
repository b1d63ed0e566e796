=========================================
Timing models with early clock-to-output
=========================================

The models of release 1.0 read output hold 28.5 to 103.7 ps optimistic against
the flat block, while setup and input hold agreed within 2 ps (run record
"Release run of 6df9f6f"). This run found the cause and built an early model
beside each late one.

Everything below was run on the build folder of the release run of 6df9f6f,
whose ECO database, netlist and SPEF are those of release 1.0. ``make -j6
views`` rebuilt every view from that database with the scripts of this change
(7 min 26 s), then ``make check-views`` and ``make check-views-case`` ran on
them. The late models came out equal to the committed models of release 1.0,
byte for byte.

Cause
=====

A one-off session of the flat timing (the mode's SDC, one corner, the views'
SPEF, 5% derates) reported the earliest and the latest path to the worst
output-hold port of each interface. The ``func`` model at FF and ``cmd_ready``:

.. code-block:: text

   min   158.17 ^ u_intake.cmd_ready$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         189.23 v u_intake.cmd_ready$_DFF_P_/QN
         209.90 ^ _72293_/Y (INVx1_ASAP7_75t_R)
         231.68 ^ output1274/Y (BUFx2_ASAP7_75t_L)
         232.20 ^ cmd_ready (out)
   max   182.03 ^ u_intake.cmd_ready$_DFF_P_/CLK
         268.15 v cmd_ready (out)

Both paths run through the same 11 clock buffers and the same three cells.
They differ only by the derate (0.95 early, 1.05 late on every cell and wire)
and by the slews that each side propagates. The ``clk`` driver gives 10.83 ps
early and 12.64 ps late, which the integration SDC carries as source latency.
From the ``clk`` pin, the flat block's clock-to-output of ``cmd_ready`` and the
model's arc at the 5 fF load are:

.. list-table:: ``cmd_ready`` in ``func``, from the ``clk`` pin (ps)
   :header-rows: 1

   * - Corner
     - Flat, earliest path
     - Flat, latest path
     - 1.0 model arc
     - Early model arc
   * - SS
     - 362.98
     - 431.29
     - 429.84 (rise), 420.60 (fall)
     - 371.73 (rise), 363.02 (fall)
   * - TT
     - 272.17
     - 316.77
     - 315.87, 313.93
     - 273.92, 272.21
   * - FF
     - 221.37
     - 255.51
     - 254.41, 254.93
     - 221.37, 221.90

The 1.0 model holds the latest path and nothing else. ``write_timing_model``
writes one clock-to-output table for each output, and it takes the late
arrival. A top that times hold with that arc launches the output 33 ps (FF) to
58 ps (SS) too late. The same holds at the other interfaces. The worst port of
each lies one inverter and one output buffer behind its register, with these
spreads between earliest and latest path at FF: ``wr_data[30]`` 34.8 ps,
``tex_inv_valid[15]`` 31.2 ps, ``cfg_rdata[27]`` 42.7 ps and ``scan_out[7]``
33.6 ps.

The two known causes of optimistic hold do not apply:

- Driving cell on ``clk``: the model session removes ``set_driving_cell`` and
  ``set_load`` before the SDC is read. The 1.0 arc plus the late source latency
  of the SDC (254.41 + 12.64 = 267.05 ps at FF) lies within 1.1 ps of the flat
  latest arrival (268.15 ps), so no second driver delay is in the arc.
- Several corners in one session: each model session reads the libraries of
  one corner only. The FF arc (254.4 ps) is the FF figure, not the SS one
  (429.8 ps).

Fix
===

The model session (``flow/scripts/views_model.tcl``) writes the late model as
before. In the same session it then writes the SDF again with the early delay
of every cell and wire in each slot, reads it back, and writes a second model,
whose one clock-to-output delay is then the early one. Every output leaves
from a register, so one path reaches each output. The early model is the late
one with each of its 500 clock-to-output arcs taken from that second model.
Its setup and hold constraints stay those of the late model, because OpenSTA
takes an input's hold constraint from the library read with ``-min``: with the
late model read with ``-max`` and a copy read with ``-min`` whose ``cmd_valid``
hold constraint was raised by 50 ps, input hold of ``cmd_valid`` moved by
50 ps.

The early models go to ``views/early/`` as ``tme_MODE_CORNER_early.lib``
(library ``tme_MODE_CORNER_early``), where no pattern of a corner's list of
libraries finds them. The view check reads each pair with ``read_liberty
-max`` and ``-min``, as the integration notes tell a partition to. Output hold
is compared with the flat figure with the common-path credit. For ``clk``
ports both flat figures are equal. For ``cfg_clk`` ports the credit brings
the reference register back to its early arrival, which is what the
integration SDC states (201.0 ps at FF). Without it OpenSTA captures at the
gate's late source latency, 21.0 ps later at FF, which no model arc can show.

Results
=======

``make check-views``:

.. code-block:: text

   CHECK view_abstract PASS
   CHECK view_timing PASS 20 slacks, setup and hold within 5.0 ps   (each of six pairs)

Largest difference of a pair's slack from the flat block's, over the five
interfaces (ps):

.. list-table::
   :header-rows: 1

   * - Pair
     - Setup
     - Input hold
     - Output hold
     - Output hold, 1.0 model
   * - ``func`` SS
     - 1.26
     - 1.80
     - 0.62
     - 69.2
   * - ``func`` TT
     - 0.96
     - 1.69
     - 0.52
     - 49.8
   * - ``func`` FF
     - 1.18
     - 0.85
     - 0.34
     - 40.0
   * - ``shift`` SS
     - 1.21
     - 1.76
     - 0.67
     - 69.2
   * - ``shift`` TT
     - 0.89
     - 1.74
     - 0.49
     - 49.8
   * - ``shift`` FF
     - 1.21
     - 0.81
     - 0.38
     - 34.3

The last column sets the 1.0 model's output hold against the same flat figure,
with the credit on ``cfg_clk`` ports.

``make check-views-case`` failed every bad input as it must. On the ``func``
pair at SS:

.. code-block:: text

   late cmd_ready arc x1.2          FAIL cmd output setup  flat 436.91  model  351.56  difference  -85.35
   early cmd_ready arc x1.2         FAIL cmd output hold   flat 131.29  model  204.63  difference  +73.34
   early cmd_ready arc x0.1         FAIL cmd output hold   flat 131.29  model -195.33  difference -326.62
   pair read plainly, late first    FAIL cmd output setup  flat 436.91  model  495.79  difference  +58.88  (5 of 20 fail)
   pair read plainly, early first   FAIL cmd output hold   flat 131.29  model  189.49  difference  +58.20  (5 of 20 fail)

A two-corner session of OpenSTA (``define_corners ss ff``, each pair read with
``-corner``, ``-max`` and ``-min`` as the integration notes show) gave the
``cmd_ready`` hold arrival of the early model at each corner (374.43 ps at SS,
232.52 ps at FF) and the setup arrival of the late one.

What failed or went unchecked
=============================

- The early model's transition tables are those of the late model.
  ``write_timing_model`` computes them from the slews, which the SDF does not
  carry, so the early slews at the outputs are the late ones. A load at the top
  sees the same output slew in both models.
- The early delay in every slot serves only where one path reaches an output.
  That holds for every output of this block, which leaves from a register, and
  would not for a combinational output.
- OpenSTA's SDF reader keeps the nominal delay of some conditional arcs
  (``STA-0191``), in both models alike.
- SRAM paths rest on typical-only views, so the models are estimates there.
- This run used the release build of 6df9f6f. The release run of these models
  from a clean checkout is recorded apart.
