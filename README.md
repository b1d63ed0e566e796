# Narbonne-TME

Narbonne-TME (block `tme`) is the tile-mapping update engine of a GPU's
memory-management partition. It applies batched MAP and UNMAP commands for
64 KB tiles to the page tables, four PTEs a cycle, invalidates the 16 texture
translation caches by virtual range with a 2,048-entry shadow-tag store that
it sweeps in 64 cycles, and orders both against sampling with fences. It is
closed as one flat block on ASAP7 with a seven-layer stack (M1 to M7) at
850 MHz, with ten SRAM macros.

![Routed tme after the ECO, 286.2 x 143.1 um](doc/images/tme_routed.png)

**Release 1.2 (commit 475f853): SIGNOFF PASS (29 passed), SIGNOFF PASS with
`--release` (30 passed), and all 8 project checks pass.** It lays out the
function of release 1.1 with the port-rule change of commit 59c64ba and the
release 1.2 flow. From a clean checkout of 475f853 with an empty build folder,
one `make signoff SIGNOFF_FLAGS=--record` built every stage to GDS, the ECO
and the views in 6,828 s and gave SIGNOFF PASS on `signoff/tme.toml`, and
`signoff run signoff/tme.toml --release` on the same build gave SIGNOFF PASS
(run record "Release run of 475f853"). Commits after 475f853 touch only
`runs/`, `doc/` and this README.

The earlier released designs are these. Release 1.0.1 (commit d1249e0) hands
off the layout of release 1.0 with timing models that time output hold within
0.7 ps of the flat block, and release 1.1 (commit 82b34d9) adds the
bad-opcode interrupt as an ECO on that layout. Each was built by one make from
a clean checkout with an empty build folder and gave SIGNOFF PASS, then
SIGNOFF PASS with `--release` on the same build (run records "Release run of
d1249e0" and "Release run of 82b34d9").

| Release | Commit | Make target | Content |
|---|---|---|---|
| 1.0 | 6df9f6f | `make signoff` | the signed-off block, its abstract and late timing models |
| 1.0.1 | d1249e0 | `make signoff` | the same layout, with an early timing model beside each late one |
| 1.1 | 82b34d9 | `make signoff-1.1` | the bad-opcode interrupt as an ECO on the 1.0 layout, its abstract and timing models in `views/1_1/` of that commit |
| 1.2 | 475f853 | `make signoff` | the function of 1.1 in `rtl/` with the port-rule change, laid out again on the same outline and pins, its abstract and timing models in `views/` and `views/early/` |

Release 1.2, the next tape-out database (release notes, section "Release
1.2"), folds the 1.1 change into `rtl/`, and its flow removes hold padding at
its causes, sizes the clock tree's leaf buffers down and repairs hold at FF
alone as sign-off times it. Its figures stand beside those of release 1.1
measured the same way (run record "Release 1.1 measured as release 1.2 is
measured") and of the last development build (run record "Clock power of
release 1.2"):

| Figure | 1.1 | Build of 652645b | Release 1.2 | Target of 1.2 |
|---|---|---|---|---|
| Hold cells | 6,009 | 3,606 | 3,495 | at most 1,500: listed miss |
| Placed cells | 57,760 | 55,838 | 55,808 | fewer: met |
| Power at TT on the workload | 57.241 mW | 56.875 mW | 56.766 mW | lower: met |
| `clk` spread at SS, routed | 91.6 ps | 97.2 ps | 96.6 ps | at most 45 ps: listed miss |
| Scan hop wire against the stitched order | 2.89 times | 2.45 times | 2.50 times | at most 1.5 times: listed miss |
| Setup at func SS | +46.9 ps | +56.6 ps | +53.9 ps | at least +46.8 ps: met |
| Hold at FF, func and shift | +6.1 ps | -8.0 ps on four texture-link inputs | +8.6 ps | no negative slack: met |
| SLVT share | 8.9% at 1.0 | 9.7% | 10.4% | at most 35%: met |
| Outline and pins | 286.20 x 143.10 um | equal to 1.1 | equal to 1.1 (abstract unchanged) | equal |
| ECO of the routed block | every signal wire rerouted | 4,352 nets rerouted, 72 min | 1,607 nets rerouted, 56,454 of 56,575 kept wires equal, 94 min with one DRT-1231 restart | only the nets that it changed |

In release 1.2 the hold step at FF alone found no endpoint under the
hold slack that the repair session had reached (+8.6 ps), so it added no cell.
The three listed misses are in `checks/targets_missed.tsv`, where the targets
check reads them, and in `signoff/pending`, each with its best figure and
cause. Power, placed cells and setup at func SS are goals in
`signoff/tme.toml`.

RTL freeze is declared at commit 4b8b093. The outline is fixed with it: a
286.20 x 143.10 um die (40,955 um2, ratio 2:1) and a 284.04 x 140.94 um core
at 52.0% starting utilization from the synthesized area. After freeze, a
change asked for as an ECO goes in as a patch under `eco/`, applied to a copy,
so that the frozen RTL and scripts still rebuild the database. Release 1.1 was
such a change (`eco/1_1/rtl.patch` at commit 82b34d9). The head folds that
patch into `rtl/`, and its one reason is release 1.1. The second change to
`rtl/` since freeze (commit 59c64ba) mends three port rules, and its reason is
the report "tex_inv_valid and the write bus in the first cycles of a core
reset, and a line left open across a command that completes at once"
(design review, section "Port-rule review"). Any other RTL change
after freeze needs a reason from a report, a review or a failing test, named in
its commit and in the design review. The physical hold and slew repair on
the routed block (`make eco`) is a scripted stage of the flow and changes no
RTL.

The files of the release 1.1 ECO, which the head's layout no longer needs, stay
in `eco/1_1/` outside the build and CI: the RTL patch, its design file and
sign-off configuration (`tme_1_1.toml`), its make files and its three scripts.
They run at commit 82b34d9, where they sit at `eco/1_1/`, `eco/eco.mk`,
`flow/eco_1_1.mk`, `flow/scripts/` and `signoff/`; `make signoff-1.1` there
rebuilds release 1.1.

## Targets and results

Every figure below comes from release 1.2: the sign-off command's figures,
the project's checks and the flow and ECO figures from its release run (run
record "Release run of 475f853"), unless a row names another run. The same
layout gave the same figures in the runs of the records "Layout of the
port-rule change" and "Timing models on resistive port wires".

| Target | Required | Measured | Source |
|---|---|---|---|
| Placed instances | about 50,000 | 55,808 placed cells after the ECO (45,561 logic cells by sign-off's count); 50,070 cells and 5,254 taps at placement | sign-off `size`, `placement`; flow placement report |
| Outline | 2:1 at 52% starting utilization | 286.20 x 143.10 um die, 52.1% starting utilization in the floorplan database | sign-off figures; `make signoff-targets` |
| Setup and hold (func and shift, SS/TT/FF) | no negative slack | setup +53.9 ps at func SS; hold +8.6 ps at FF, +18.4 at TT, +31.0 at SS in both modes | sign-off `slack` |
| Clock slew and port skew | 60 ps at TT; 5% of the period at port registers | 59.5 ps; port skew 34.2 ps worst (limit 58.8 ps) | sign-off `clocks` |
| Insertion delay at SS | 350 ps core, 420 ps `cfg_clk` | `clk` 294.1 ps at the latest register, `cfg_clk` 323.2 ps (186.2 and 205.5 ps at FF) | `make signoff-targets` |
| SLVT share | at most 35% of cells | 10.4% (5,744 of 55,482 cells) | `make signoff-targets` |
| Strap share of tracks | at most a fifth on M4 to M7 | M4 0%, M5 8.7%, M6 11.7%, M7 15.9% | `make signoff-targets` |
| Static IR drop | at most 3% per rail | VDD 2.30% (16.1 mV), VSS 2.26% (15.8 mV); SRAM power is an estimate | sign-off `ir` |
| Power | recorded | 56.77 mW at TT on the workload run, 44.35 mW of it in the SRAMs | sign-off `power` |
| DRC and LVS | no marker beyond stock classes; every pin traced | 0 and pass | sign-off `drc`, `lvs` |
| Router violations | none | 0 in the flow and 0 after the ECO | flow and ECO logs |
| Global-route overflow | none before detailed routing | 0 | flow report `grt` |
| Scan chains | eight, each within 10% of the mean | eight of 1,399 to 1,400 flops, each shifted through in simulation; every scan port on a `clk` register, the 593 `cfg_clk` flops in one segment between lockup latches | `make signoff-scan-shift`, `make signoff-targets` |
| No shape above M7 in the GDS | none | none (39 layers read) | `make signoff-targets` |
| PTE rate | 4 a cycle | 4.000 (`FIGURE pte_per_cycle`) | sign-off `bench` |
| Sweep | 64 cycles without reports | 64 (`FIGURE sweep_cycles`) | sign-off `bench` |
| Mutants | at least 85%, 70% in control logic | 30 of 30, 20 of 20 in control logic | sign-off `mutants` |
| Timing models | within 5 ps of the flat block | each pair of late and early models: setup within 0.79 ps, input hold 2.62 ps, output hold 0.25 ps | `make check-views` |
| Hold cells | at most 1,500 | 3,495: listed miss | `make signoff-targets` |
| `clk` spread at SS, routed | at most 45 ps | 96.6 ps (best 88.3 ps in the build of e2ed958): listed miss | `make signoff-targets` |
| Scan hop wire against the stitched order | at most 1.5 times | 2.50 times (best 2.42 times in the first full build of the 1.2 flow): listed miss | `make signoff-targets` |
| CI time | aim of 20 minutes | 685 s on a clean clone of d8c38b4, beside two flow runs; 1,647 s on a clean clone of a09b936, run alone | run records "Tests for a floating scan_out and a bound compare" and "Timing models on resistive port wires" |

SRAM timing rests on typical-only views derated by 10%, so every SRAM path
figure is an estimate.

## Open items and known weaknesses

Each timing model comes as a pair, a late model for setup and an early model
for hold, which you read with `read_liberty -max` and `-min` (integration
notes, Timing models). Its clock-to-output tables are timed at the ports, so
that a resistive port wire keeps its delay and slew. The rows of
`signoff/pending` are the three listed misses above.

Release 1.1 (the bad-opcode interrupt) is an ECO on the released block: its
RTL patch, bench and reference model pass, and `make eco-1.1` adds 19 cells,
removes, moves and resizes none, and reroutes 95 nets with 0 router
violations. The figures below come from its release run (run record "Release
run of 82b34d9"); the new register as a sink of the `cfg_clk` tree is the one
change that `frozen` allows under `except`.

| Figure | 1.0.1 | 1.1 |
|---|---|---|
| Cells added, removed, moved, resized | | 19, 0, 0, 0 |
| Nets rerouted | | 95 (goal at most 590) |
| Setup at func SS | +46.8 ps | +46.9 ps |
| Hold at FF, func and shift | +6.1 ps | +6.1 ps |
| Static drop VDD, DRC, LVS | 2.31%, 0, pass | 2.31%, 0, pass |
| Power at TT | 57.24 mW | 57.24 mW |
| Scan chains | 1,399 to 1,400 | 1,399 to 1,401 |
| Timing models, largest difference from flat (setup, input hold, output hold) | 1.3, 1.8, 0.7 ps | 1.3, 1.8, 0.6 ps |
| Bad-opcode ECO wall time | | 51 min 33 s at 4 threads (edit, hold, route, final) |

These weaknesses are known and not fixed:

- The released ECO of 1.0 and 1.1 destroys and reroutes every signal wire.
  The head's `make eco` keeps every wire that it does not change, but the
  router can stop on a kept pin for which it finds no access point
  (DRT-1231); make then starts the route again with that pin's net rerouted,
  at most five times, and each stop costs up to 25 minutes.
- The head's scan order makes the scan hop wire 2.50 times that of the
  stitched order: an order at 1.45 times needs about 1,900 more hold cells.
- The ECO's repair session loads both corners at once, which makes hold on
  `cfg_clk` pessimistic at FF there, a check that no sign-off mode sees, and
  counts the port budgets from another register than sign-off. The hold step
  at FF alone that follows it repairs only up to the slack that the repair
  session reached, and it cannot guard setup at SS, which the routed ECO's
  timing session then checks.
- The head's clock slew at TT is 59.5 ps against the 60 ps limit (sign-off
  `clocks`), because the leaf buffers may take 40 ps of slew at SS.
- The bench builds `tme` with `RANGES_PER_PASS` at 1 only, so the core-reset
  case of `tex_inv_valid` does not run with 4 ranges a pass, and the `bounds`
  run checks range slot 0 alone.
- Only the `bounds` run checks that no tag outside a range is invalidated. It
  fills a quiet engine and checks the sweep's compares in every lane. In the
  other runs the reference model takes every invalidate as allowed, and no run
  times a fill outside the bounds inside a pass, so a fault in the compares of
  fills taken during a pass can pass every run (a 28-bit lower-bound compare
  there did).
- The four-state run of the final netlist fails a floating `scan_out` bit but
  not an unknown one, since the chain ends drive it and a flop without reset
  may read x in function mode.
- The head's layout holds 3,495 hold cells, most of them at SRAM pins, at
  ports and on scan hops at a leaf change (run record "Layout of the
  port-rule change").
- The port wire of `wr_data[211]` detours about 150 um on M2 and M3 from its
  driver to its pin (5,282 ohm, as the global route laid it), so at FF its
  slew at the pin is 193 ps with the SDC's 5 fF load. Its timing model carries
  that delay and slew.
- The timing models lump each input's port wire onto the pin that the top's
  driver sees. Input by input at func FF they read setup up to 2.2 ps
  pessimistic and hold up to 2.1 ps optimistic against the flat block (run
  record "Timing models on resistive port wires").
- The SRAM views are typical only, so SRAM timing, power and drop are
  estimates.

CI met its 20 minute aim at 82b34d9 with 137 s to spare, on a run that shared
the machine with two flow runs (run record "CI time on a clean clone, run
alone", section "Six steps, at 82b34d9"). At a09b936 a clean clone with an
empty HOME, run alone on the machine, passed 5 of 5 steps in 1,647 s, over the
aim: the flow through global placement took 854 s and the checks' bad inputs
642 s (run record "Timing models on resistive port wires"). At d8c38b4 a clean
clone with HOME unset passed 5 of 5 in 685 s beside two flow runs, with the
flow through global placement at 395 s (run record "Tests for a floating
scan_out and a bound compare"). Every flow stage ran faster in that session than
in earlier ones, so the two figures do not compare directly.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants under sign-off and the four-state simulation, beside the flow through global placement, the floorplan check and early sign-off on that database, and the project checks on their bad inputs; each step prints its verdict and time |
| `make bench` | the testbench alone (Verilator), ten runs, each with `+release=1.1` |
| `make model` | the two Murphi models (needs the Debian package `rumur`, which the target installs); `make model-faults` runs their fault variants, each of which must fail |
| `make platform synth floorplan place cts route finish` | the seven-layer platform and the flow stages to GDS, each rerun when the content of its inputs changes |
| `make eco` | the hold and slew repair on the routed block at SS and FF (`flow/scripts/eco.tcl`), which reroutes only the nets that it changes (`flow/scripts/eco_reroute.tcl`), then a hold repair at FF alone on the routed ECO, timed as sign-off times that corner (`flow/scripts/eco_hold.tcl`), with its own incremental route: the flow variant `eco`, with its database, netlist, parasitics and GDS |
| `make views` | the hand-off views from the ECO's database: GDS, abstract LEF, six pairs of late and early Liberty models, netlist, SPEF and integration SDC; `make views-commit` copies the LEF and the models to `views/` and `views/early/` |
| `make signoff` | every stage to GDS, the ECO and the views, then the sign-off command in both modes and beside it the project's own checks (four-state simulation of the final netlist, scan shift through every chain, the targets that sign-off does not measure, the view checks and their bad inputs, the layout checks' bad inputs); `SIGNOFF_FLAGS=--record` adds the run to `runs/signoff.csv` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

The design is flat, so there is no hierarchy to time flat.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also needs OpenROAD with the OpenROAD
flow scripts and their asap7 platform (`$FLOW_HOME`), Yosys, Verilator,
Icarus Verilog, KLayout, rumur and ImageMagick (for the picture).

## Documents

The plan, interface, protocol models, integration notes, review table and
release notes are in `doc/` (reStructuredText). Run records are in `runs/`.
