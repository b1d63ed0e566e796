# Narbonne-TME

Narbonne-TME (block `tme`) is the tile-mapping update engine of a GPU's
memory-management partition. It applies batched MAP and UNMAP commands for
64 KB tiles to the page tables, four PTEs a cycle, invalidates the 16 texture
translation caches by virtual range with a 2,048-entry shadow-tag store that
it sweeps in 64 cycles, and orders both against sampling with fences. It is
closed as one flat block on ASAP7 with a seven-layer stack (M1 to M7) at
850 MHz, with ten SRAM macros.

![Routed tme, 286.2 x 143.1 um](doc/images/tme_routed.png)

The block is **not signed off**. The RTL, testbench, protocol models, scan
stitching, clock tree, routing and GDS are in place, and one whole sign-off run
in both modes has been made on the routed block: 23 checks pass (among them
bench, gatesim, equivalence, crossings, routing, DRC and LVS) and the misses
(hold, clock slew and port skew, a few slews, static IR drop) stand in
`signoff/pending` with their figures.

RTL freeze is declared at commit 4b8b093, the last change to `rtl/`. The whole
sign-off run called for no RTL change, coverage runs in CI (above 90% of lines
and branches), and every open miss is physical. From here an RTL or test change
goes in as a patch under `eco/` that make applies to a copy. The outline is
fixed with it: a 286.20 x 143.10 um die (40,955 um2, ratio 2:1) and a
284.04 x 140.94 um core at 52.0% starting utilization from the synthesized
area.

## Targets and results

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Placed instances | about 50,000 | 49,758 cells and 5,229 taps | runs/trial_synthesis.rst | 4b8b093 |
| `RANGES_PER_PASS` | 1 to 4, nearest 50,000 cells | 1 | runs/trial_synthesis.rst | 4b8b093 |
| Setup at SS after placement (ideal clocks) | WNS no worse than about -60 ps | +43.3 ps, TNS 0 | runs/trial_synthesis.rst | 4b8b093 |
| Outline | 2:1 at 52% starting utilization | 286.20 x 143.10 um die, 51.97% at floorplan | `make check-floorplan` | 4b8b093 |
| PTE rate | 4 a cycle | 4.000 (`FIGURE pte_per_cycle`) | `signoff --only lock,design,bench` | 4b8b093 |
| Sweep | 64 cycles without reports | 64 (`FIGURE sweep_cycles`) | `signoff --only lock,design,bench` | 4b8b093 |
| SLVT share | at most 35% of cells | 7.2% in the routed block (`make check-targets`) | runs/first_signoff.rst | 7de9883 |
| Strap share of tracks | at most a fifth on M4 to M7 | M4 0%, M5 6.1%, M6 14.0%, M7 11.9% | `make check-floorplan` | 4b8b093 |
| Setup and hold, sign-off (func and shift, SS/TT/FF) | no negative slack | setup +19.5 ps at func SS; hold -13.1 ps (SS), -42.0 (TT), -60.4 (FF) in func, down to -60.4 in shift (missed) | runs/first_signoff.rst | 7de9883 |
| Insertion delay at SS | 350 ps core, 420 ps `cfg_clk` | mean arrival 299 ps `clk`, 374 ps `cfg_clk` (sign-off); latest core register 357.5 ps (flow report, missed by 7.5 ps) | runs/first_signoff.rst, runs/first_routed_pass.rst | 7de9883 |
| Clock slew and port skew | 60 ps at TT; 5% of the period at port registers | 85.2 ps on 64 pins; 65.8 ps (missed) | runs/first_signoff.rst | 7de9883 |
| Static IR drop | at most 3% per rail | VDD 3.28%, VSS 4.15% (missed; SRAM power is an estimate) | runs/first_signoff.rst | 7de9883 |
| DRC and LVS | no marker beyond stock classes; every pin traced | 0 and pass | runs/first_signoff.rst | 7de9883 |
| Router violations | none | 0 | runs/first_routed_pass.rst | 41947e5 |
| Insertion delay at SS, clock tree stage | 350 ps core, 420 ps `cfg_clk` | core 255 to 341 ps, `cfg_clk` 379 to 387 ps | runs/full_pass_aligned_macros.rst | 41947e5 |
| Global-route overflow | none before detailed routing | 0 | runs/full_pass_aligned_macros.rst | 41947e5 |
| Scan chains | eight, each within 10% of the mean | eight of 1,399 to 1,400 flops; every scan port on a `clk` register | `make check-targets` on the clock-tree database | 41947e5 |
| No shape above M7 in the GDS | none | none (`gds: no shape above M7`) | runs/first_routed_pass.rst | 41947e5 |

SRAM timing rests on typical-only views derated by 10%, so every SRAM path
figure is an estimate.

The project's own checks on the routed block (commit 7de9883): the four-state
simulation of the final netlist shows no unknown control output after reset,
the scan shift passes all eight chains, and the targets check passes all but
its two insertion-delay items, whose `cfg_clk` figure disagrees with sign-off's
and is listed as suspect in `signoff/pending`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants under sign-off, the flow through placement, the floorplan check, early sign-off on the placed database, the four-state simulation and the project checks on their bad inputs |
| `make bench` | the testbench alone (Verilator), eight runs |
| `make model` | the two Murphi models (needs the Debian package `rumur`, which the target installs) |
| `make platform synth floorplan place cts route finish` | the seven-layer platform and the flow stages to GDS, each rerun when the content of its inputs changes |
| `make signoff` | every stage to GDS, then the sign-off command in both modes and the project's own checks (four-state simulation of the final netlist, scan shift through every chain, the targets that sign-off does not measure) |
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
