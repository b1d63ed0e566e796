=========
Run table
=========

Every run that decided something has a record beside this table. Slack is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and the specification's
uncertainty. Placement figures use ideal clocks and placement parasitics, and
every path that starts or ends at an SRAM rests on a typical-only view, so
those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed cells
   * - trial_synthesis.rst at ``RANGES_PER_PASS`` = 2
     - 006aa2c
     - placement
     - -1.6
     - -5.2
     - not run
     - 0 (estimate)
     - not run
     - 7,911 synthesized
     - 57,503
   * - trial_synthesis.rst at ``RANGES_PER_PASS`` = 1
     - 4b8b093
     - placement
     - +43.3
     - 0
     - not run
     - not run
     - not run
     - 6,631 synthesized
     - 49,758
   * - cts_structure.rst (best variant, before repair)
     - 4b8b093 with the flow of 41947e5 in progress
     - clock tree
     - -38
     - not recorded
     - -49
     - not run
     - not run
     - not recorded
     - 49,758
   * - grt_pad_layer.rst
     - 4b8b093 with the flow of 41947e5 in progress
     - global route (stopped in pin access)
     - +0.25
     - 0
     - +2.2
     - not reached
     - not run
     - +4.3% (hold buffers)
     - not recorded
   * - grt_clock_layers.rst
     - e098987 with the flow of 41947e5 in progress
     - global route (stopped, not converging)
     - -0.6 (clock tree)
     - -0.7
     - +22.5 (SS), -28.0 (FF)
     - 1,097 tiles
     - not run
     - not recorded
     - not recorded
   * - drt_west_macros.rst
     - e098987 with the flow of 41947e5 in progress
     - detailed route (stopped, DRT-0255)
     - +1.9
     - 0
     - -5.9 (SS), -68.0 (FF)
     - 0
     - not reached
     - 22,546 (with macros)
     - not recorded
   * - full_pass_aligned_macros.rst
     - 41947e5
     - detailed route (stopped with its session, continued in first_routed_pass.rst)
     - +0.6 (global route)
     - 0
     - -16.6 (SS), -65.6 (FF)
     - 0
     - 3,612 after iteration 1
     - 22,546 (with macros)
     - not recorded
   * - first_routed_pass.rst
     - 41947e5
     - GDS
     - +18.2 (SS)
     - 0
     - -13.1 (SS), -60.4 (FF)
     - 0
     - 0 (router)
     - 22,587 (with macros)
     - 49,607 before the clock tree
   * - first_signoff.rst (sign-off command)
     - 41947e5 (flow), 7de9883 (configuration)
     - sign-off of the GDS
     - +19.5 (func SS)
     - 0
     - -13.1 (SS), -60.4 (FF)
     - 0
     - 0 (beyond stock classes)
     - 9,566 cells
     - 68,494 (with clock tree and hold buffers)
   * - clean_checkout_245605b.rst (clean checkout, flow report)
     - 245605b
     - GDS; ECO stopped in global route
     - +6.9 (SS)
     - 0
     - +7.1 (SS), -32.9 (FF); 3,606 hold buffers
     - 0
     - 0 (router)
     - 21,988 (with macros)
     - 62,718 with taps and macros, after routing
   * - eco_signoff_245605b.rst (sign-off command on the ECO block)
     - 245605b (flow), cd11c98 (ECO)
     - sign-off of the ECO's GDS
     - +46.8 (func SS)
     - 0
     - +6.1 (FF), +33.1 (SS); 3,606 hold buffers at the tree, 287 ECO buffers
     - 0 (ECO's incremental route allowed to end with overflow; router 0)
     - 0
     - 8,996.5 cells
     - 57,741
   * - release_1_0.rst (make signoff and --release from a clean checkout)
     - 6df9f6f
     - sign-off of the ECO's GDS, release 1.0
     - +46.8 (func SS)
     - 0
     - +6.1 (FF), +33.1 (SS); 3,606 hold buffers at the tree, 287 ECO buffers
     - 0 at global route (the ECO's incremental route leaves its last overflow to the router; router 0)
     - 0
     - 8,996.5 cells
     - 57,741
   * - views_output_hold.rst (views and view check on the release build of 6df9f6f)
     - d1249e0 (views), 6df9f6f (layout)
     - hand-off views, late and early models
     - +46.8 (func SS), unchanged
     - 0
     - output hold of the models within 0.7 ps of the flat block
     - not run
     - not run
     - 8,996.5 cells
     - 57,741
   * - release_1_0_1.rst (make signoff and --release from a clean checkout)
     - d1249e0
     - sign-off of the ECO's GDS and the views, release 1.0.1
     - +46.8 (func SS)
     - 0
     - +6.1 (FF), +33.1 (SS); 3,606 hold buffers at the tree, 287 ECO buffers
     - 0 at global route (the ECO's incremental route leaves its last overflow to the router; router 0)
     - 0
     - 8,996.5 cells
     - 57,741
   * - eco_kept_wires.rst (incremental route of a four-cell test change, kept wires)
     - 80db5ff
     - detailed route, stopped by DRT-1231
     - not run
     - not run
     - not run
     - global route of 11 nets
     - not reached
     - not recorded
     - 57,745
   * - eco_1_1.rst (bad-opcode ECO on the release 1.0 database)
     - 69e5b26
     - sign-off of the ECO's GDS, SIGNOFF PASS (not a release run)
     - +46.9 (func SS)
     - 0
     - +6.1 (FF); one ECO delay cell
     - incremental, 95 nets rerouted (sign-off)
     - 0
     - 8,998.5 cells
     - 57,760
   * - release_1_1.rst (make signoff-1.1 and --release from a clean checkout)
     - 82b34d9
     - sign-off of the bad-opcode ECO's GDS and its views, release 1.1
     - +46.9 (func SS)
     - 0
     - +6.1 (FF), +33.1 (SS); one ECO delay cell
     - 0 at global route; incremental, 95 nets rerouted (sign-off)
     - 0
     - 8,998.5 cells
     - 57,760
   * - hold_attribution.rst (hold cells of the release 1.1 block by cause)
     - 61acff5
     - attribution on the 1.1 release database
     - not run
     - not run
     - 6,009 hold cells in six classes
     - not run
     - not run
     - not recorded
     - 57,760
   * - clock_scan_1_2.rst variant D (clock tree, cfg_clk and scan order of 1.2)
     - da6091a
     - clock tree (4 threads)
     - -1.2 (SS, placement estimate)
     - -1.2
     - +31.9 (SS); 3,635 hold cells
     - not run
     - not run
     - not recorded
     - not recorded
   * - dev_build_1_2.rst (first full build of the 1.2 flow, make signoff, not a release)
     - afc7a61
     - sign-off, SIGNOFF FAIL (rebuilt, goals, record)
     - +63.8 (func SS)
     - 0
     - +9.9 (FF); 3,875 hold cells
     - 0 at global route; incremental, 2,147 nets rerouted
     - 0
     - 8,964.1 cells
     - 56,673
   * - clock_power_1_2.rst variant V1 (clock leaves sized)
     - e2ed958
     - global route (4 threads)
     - +0.2 (SS, global route)
     - 0
     - -45.7 (FF, global route)
     - 0
     - not run
     - not recorded
     - not recorded
   * - clock_power_1_2.rst, build of e2ed958 (make signoff from the clock tree, not a release)
     - e2ed958
     - sign-off, SIGNOFF FAIL (rebuilt, goals: power 57.253 mW, record)
     - +51.9 (func SS)
     - 0
     - +1.2 (FF); 3,535 hold cells
     - 0 at global route; incremental, 4,292 nets rerouted
     - 0
     - 8,665.5 cells
     - 55,766
   * - clock_power_1_2.rst, build of 652645b (make signoff from the clock tree, not a release)
     - 652645b
     - sign-off, SIGNOFF FAIL (slack: hold -8.0 ps at FF on 4 inputs, rebuilt, record)
     - +56.6 (func SS)
     - 0
     - -8.0 (FF); 3,606 hold cells
     - 0 at global route; incremental, 4,352 nets rerouted
     - 0
     - 8,648.8 cells
     - 55,838
   * - port_rules_layout.rst (clean clone, empty build; make signoff --record on that build, not a release)
     - 59c64ba RTL, 201e557 flow and views
     - sign-off, SIGNOFF PASS (29 passed); check-views FAILED (wr_be[29] output setup at FF, 10.3 ps)
     - +53.9 (func SS)
     - 0
     - +8.6 (FF); 3,495 hold cells
     - 0 at global route; incremental, 1,607 nets rerouted
     - 0
     - 8,653.4 cells
     - 55,808
   * - port_wire_models.rst (views made again on the build of port_rules_layout.rst; make signoff --record on that build, not a release)
     - 00d0b7b (view scripts of 37d5666, models of 4c7a588)
     - sign-off, SIGNOFF PASS (29 passed); project checks 8 of 8
     - +53.9 (func SS)
     - 0
     - +8.6 (FF); 3,495 hold cells
     - 0 at global route; incremental, 1,607 nets rerouted
     - 0
     - 8,653.4 cells
     - 55,808
   * - release_1_2.rst (make signoff and --release from a clean checkout)
     - 475f853
     - sign-off, SIGNOFF PASS (29 passed), --release SIGNOFF PASS (30 passed); project checks 8 of 8
     - +53.9 (func SS)
     - 0
     - +8.6 (FF); 3,495 hold cells
     - 0 at global route; incremental, 1,607 nets rerouted
     - 0
     - 8,653.4 cells
     - 55,808
