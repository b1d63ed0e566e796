# Narbonne-TME

Narbonne-TME (block `tme`) is the tile-mapping update engine of a GPU's
memory-management partition. It applies batched MAP and UNMAP commands for
64 KB tiles to the page tables, four PTEs a cycle, invalidates the 16 texture
translation caches by virtual range with a 2,048-entry shadow-tag store that
it sweeps in 64 cycles, and orders both against sampling with fences. It is
closed as one flat block on ASAP7 with a seven-layer stack (M1 to M7) at
850 MHz, with ten SRAM macros.

![Routed tme, 286.2 x 143.1 um](doc/images/tme_routed.png)

**Sign-off: SIGNOFF PASS** (29 passed) on the ECO block of a clean checkout of
245605b, with the configuration of 9dfae62, recorded in runs/signoff.csv
(runs/eco_signoff_245605b.rst): setup +46.8 ps and hold +6.1 ps at worst in
both modes, clock slew 43.9 ps, static drop 2.31% and 2.23%, DRC and LVS clean.
The project's own checks on that block pass but for one: the starting
utilization item of the targets check read the wrong folder and did not run
(listed in `signoff/pending`). The clean checkout did not run as one
`make signoff`: the ECO commits were pulled into it after its stages, which
did not rerun. Release 1.0 (`--release`) is not made.

RTL freeze is declared at commit 4b8b093, the last change to `rtl/`. The
outline is fixed with it: a 286.20 x 143.10 um die (40,955 um2, ratio 2:1) and
a 284.04 x 140.94 um core at 52.0% starting utilization from the synthesized
area. After freeze, a change asked for as an ECO goes in as a patch under
`eco/`, to be applied to a copy, so that the frozen RTL and scripts still
rebuild the database. No such change has been asked for, so neither `eco/` nor
a make rule that applies its patches exists yet. Any other RTL change after freeze needs a reason from a
report, a review or a failing test, named in its commit and in
`doc/design_review.rst`. The physical hold and slew repair on the routed block
(`make eco`) is a scripted stage of the flow and changes no RTL.

## Targets and results

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Placed instances | about 50,000 | 49,758 cells and 5,229 taps | runs/trial_synthesis.rst | 4b8b093 |
| `RANGES_PER_PASS` | 1 to 4, nearest 50,000 cells | 1 | runs/trial_synthesis.rst | 4b8b093 |
| Setup at SS after placement (ideal clocks) | WNS no worse than about -60 ps | +43.3 ps, TNS 0 | runs/trial_synthesis.rst | 4b8b093 |
| Outline | 2:1 at 52% starting utilization | 286.20 x 143.10 um die, 51.97% at floorplan | `make check-floorplan` | 4b8b093 |
| PTE rate | 4 a cycle | 4.000 (`FIGURE pte_per_cycle`) | `signoff --only lock,design,bench` | 4b8b093 |
| Sweep | 64 cycles without reports | 64 (`FIGURE sweep_cycles`) | `signoff --only lock,design,bench` | 4b8b093 |
| Strap share of tracks | at most a fifth on M4 to M7 | M4 0%, M5 6.1%, M6 14.0%, M7 11.9% | `make check-floorplan` | 4b8b093 |
| Setup and hold, sign-off of the ECO block (func and shift, SS/TT/FF) | no negative slack | setup +46.8 ps at func SS; hold +6.1 ps at FF, +20.3 at TT, +33.1 at SS in both modes | runs/eco_signoff_245605b.rst | cd11c98 (ECO) on 245605b |
| Insertion delay at SS, ECO block (own check) | 350 ps core, 420 ps `cfg_clk` | `clk` 241.3 / 272.1 / 332.8 ps (min / mean / max), `cfg_clk` 339.4 to 352.4 ps | runs/eco_signoff_245605b.rst | cd11c98 (ECO) on 245605b |
| SLVT share | at most 35% of cells | 8.9% (`make check-targets` on the ECO block) | runs/eco_signoff_245605b.rst | cd11c98 (ECO) on 245605b |
| Clock slew and port skew | 60 ps at TT; 5% of the period at port registers | 43.9 ps; port skew passes | runs/eco_signoff_245605b.rst | cd11c98 (ECO) on 245605b |
| Static IR drop | at most 3% per rail | VDD 2.31%, VSS 2.23% at sign-off of the ECO block (SRAM power is an estimate) | runs/eco_signoff_245605b.rst | cd11c98 (ECO) on 245605b |
| DRC and LVS | no marker beyond stock classes; every pin traced | 0 and pass | runs/eco_signoff_245605b.rst | cd11c98 (ECO) on 245605b |
| Router violations | none | 0 | runs/clean_checkout_245605b.rst | 245605b |
| Insertion delay at SS, clock tree stage | 350 ps core, 420 ps `cfg_clk` | core 243.1 to 315.0 ps, `cfg_clk` 346.2 to 357.0 ps | runs/clean_checkout_245605b.rst | 245605b |
| Global-route overflow | none before detailed routing | 0 | runs/clean_checkout_245605b.rst | 245605b |
| Scan chains | eight, each within 10% of the mean | eight of 1,399 to 1,400 flops; every scan port on a `clk` register | `make check-targets` on the clock-tree database | 41947e5 |
| No shape above M7 in the GDS | none | none (`gds: no shape above M7`) | runs/first_routed_pass.rst | 41947e5 |

SRAM timing rests on typical-only views derated by 10%, so every SRAM path
figure is an estimate.

The project's own checks on the routed block (commit 7de9883): the four-state
simulation of the final netlist shows no unknown control output after reset,
the scan shift passes all eight chains, and the targets check passed all but
its two insertion-delay items. The insertion-delay check has since been made
to measure the latest nominal arrival at every sink from the `clk` port
(runs/insertion_delay_check.rst), and has not yet run on the clean build.

CI (`.ci/run`, the test command `make ci`) passed 5 of 5 steps on clean clones
with an empty HOME, in 52 min 27 s and 26 min 57 s with flow runs beside it
(runs/clean_checkout_245605b.rst). It was not timed alone, and it is not shown
to meet the 20 minute aim.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants under sign-off and the four-state simulation, beside the flow through global placement, the floorplan check and early sign-off on that database, and the project checks on their bad inputs; each step prints its verdict and time |
| `make bench` | the testbench alone (Verilator), eight runs |
| `make model` | the two Murphi models (needs the Debian package `rumur`, which the target installs) |
| `make platform synth floorplan place cts route finish` | the seven-layer platform and the flow stages to GDS, each rerun when the content of its inputs changes |
| `make eco` | the hold and slew repair on the routed block (`flow/scripts/eco.tcl`): the flow variant `eco`, with its database, netlist, parasitics and GDS |
| `make views` | the hand-off views from the ECO's database: GDS, abstract LEF, six Liberty models, netlist, SPEF and integration SDC; `make views-commit` copies the LEF and Liberty models to `views/` |
| `make signoff` | every stage to GDS, the ECO and the views, then the sign-off command in both modes and the project's own checks (four-state simulation of the final netlist, scan shift through every chain, the targets that sign-off does not measure, the view checks); `SIGNOFF_FLAGS=--record` adds the run to `runs/signoff.csv` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

The design is flat, so there is no hierarchy to time flat.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also needs OpenROAD with the OpenROAD
flow scripts and their asap7 platform (`$FLOW_HOME`), Yosys, Verilator,
Icarus Verilog, KLayout, rumur and ImageMagick (for the picture).

## Documents

The plan, interface, protocol models, integration notes and review table are
in `doc/` (reStructuredText). Run records are in `runs/`.
