====================================
Timing models against the flat block
====================================

``make -j2 views VIEWS_VARIANT=base`` built the hand-off views from
``6_final.odb`` of the run "First routed pass to GDS, func figures" (flow of
commit 41947e5, the database of "First whole sign-off run"), read only, from the
working tree on top of commit 3462e35. ``make check-views VIEWS_VARIANT=base`` then read each of the six
timing models in place of the block, under the integration SDC of its mode and
corner, and compared the worst slack of each interface with the flat timing of
the routed netlist in the same session setup as sign-off (the mode's SDC, one
corner, the block's own OpenRCX extraction, 5% derates). The extraction equals
the flow's ``6_final.spef`` apart from its date line.

The check passed in all six::

    CHECK view_timing PASS 20 slacks, setup and input hold within 5.0 ps
    view_timing: 0 of 6 models failed

Cause and fix
=============

``write_timing_model`` sets the SDC's derates aside, so a model of the routed
block holds nominal delays, while the flat timing derates every cell and wire
by 5% and the SRAMs by 10%. The model session therefore writes its delays to
SDF, scales them by those derates, and reads them back before the model is
written. Timing checks keep their values, as in the flat timing.

The model is written without port drivers, because the driver of ``clk`` would
otherwise count into every arc, and without port loads, because an output's
load was counted twice, once in its annotated delay and once in the model's
load table (about 5 ps on every output). Each input gets the slew that its driver gave
in the flat timing. The integration SDC then carries what the block was timed
with at the ``clk`` pin: the driver's delay as source latency, taken at the
nearest load of the ``clk`` net, and its slew.

The port budgets count from the mean clock arrival, which the flat SDC states
as a reference register. A maximum delay follows that register's late arrival
and a minimum delay its early arrival, for outputs too, and the integration SDC
states them so. ``cfg_clk`` starts inside the block, and a model arc can only
refer to a clock pin, so the models clock the configuration registers by
``clk`` through their gate, and the SDC times the AXI4-Lite ports as multicycle
paths of two.

The last steps were taken on the integration SDC, with the ``func`` model at TT.
Worst setup difference from the flat block over the five interfaces:

.. list-table::
   :header-rows: 1

   * - Model and SDC
     - Inputs (ps)
     - Outputs (ps)
     - Check
   * - Final model, SDC without input loads and with the ``clk`` driver as a cell
     - +7.2
     - +9.5
     - 9 of 20 fail
   * - Input loads added to the SDC
     - +5.1
     - -3.3
     - 2 of 20 fail
   * - ``clk`` driver as source latency and slew in the SDC
     - +3.1
     - -2.9
     - pass

Results
=======

Difference of the model's slack from the flat block's, over the five
interfaces (``cmd``, ``wr``, ``tex``, ``cfg``, ``scan``), in ps:

.. list-table::
   :header-rows: 1

   * - Model
     - Setup
     - Input hold
     - Output hold (not judged)
   * - ``tme_func_ss``
     - -2.41 to +2.92
     - -2.28 to +1.28
     - +50.5 to +104.1
   * - ``tme_func_tt``
     - -2.89 to +3.05
     - -2.91 to +0.87
     - +37.9 to +77.1
   * - ``tme_func_ff``
     - -3.16 to +3.25
     - -3.44 to -0.71
     - +31.4 to +62.5
   * - ``tme_shift_ss``
     - -2.46 to +2.97
     - -2.30 to +1.26
     - +50.5 to +62.8
   * - ``tme_shift_tt``
     - -2.84 to +3.02
     - -2.90 to +0.88
     - +37.9 to +46.1
   * - ``tme_shift_ff``
     - -3.23 to +3.31
     - -3.37 to -0.68
     - +31.3 to +37.1

The ``func`` model at SS, worst slack of each interface (ps):

.. list-table::
   :header-rows: 1

   * - Interface
     - Direction
     - Flat setup
     - Model setup
     - Flat input hold
     - Model input hold
   * - ``cmd``
     - in
     - 201.51
     - 204.43
     - 36.84
     - 35.17
   * - ``cmd``
     - out
     - 454.18
     - 451.77
     -
     -
   * - ``wr``
     - in
     - 85.07
     - 87.69
     - 61.96
     - 60.05
   * - ``wr``
     - out
     - 388.70
     - 387.68
     -
     -
   * - ``tex``
     - in
     - 179.29
     - 182.18
     - 22.51
     - 20.23
   * - ``tex``
     - out
     - 104.03
     - 101.80
     -
     -
   * - ``cfg``
     - in
     - 764.11 (724.74)
     - 725.32
     - 54.06 (14.69)
     - 15.97
   * - ``cfg``
     - out
     - 408.43
     - 406.09
     -
     -
   * - ``scan``
     - in
     - 373.15
     - 376.06
     - 50.97
     - 51.30
   * - ``scan``
     - out
     - 516.92
     - 517.17
     -
     -

The figures in parentheses leave out the common-path credit that the flat timing
gives the ``cfg_clk`` budgets, from the reference register up to the divider's
gate (39.4 ps at SS, 28.5 ps at TT, 22.9 ps at FF). A top that launches from its
own registers cannot take that credit, so the check compares the models with
the flat figure without it. No other interface gets such a credit.

What failed or went unchecked
=============================

- Output hold is shown and not judged. ``write_timing_model`` keeps one
  clock-to-output delay for each arc, the late one, so output hold read from a
  model is optimistic by 31 to 104 ps.
- OpenSTA's SDF reader does not match the conditions of some conditional arcs
  of AO, OA and MAJ cells (``STA-0191``, over 1,000 warnings a model, cut off at
  the message limit). Those arcs keep their nominal delays in the model, which
  makes it a little optimistic. The residue above includes that effect.
- Every path through an SRAM rests on a typical-only view, so the models are
  estimates there.
- The ECO block has not been built yet, so no model of it exists. The bad
  inputs were seen to fail: the ``func`` model at SS with the ``cmd_ready``
  arc scaled by 1.2 read 84 ps less output setup slack, and the abstract with a
  moved pin, a missing pin and a supply pin in the middle of M7 failed three
  items.
