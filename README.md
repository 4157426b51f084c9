# Malbork-CSF

Malbork-CSF is the cube shadow-map filter of a GPU texture unit, built as one ASAP7 hard macro for
1.1 GHz. A lookup carries a light-to-fragment vector. The block selects the cube face, builds a 4x4
footprint of depth texels with bilinear weights, remaps taps that fall off the face onto the
neighbouring faces, compares each texel with the pass's reference depth and returns the weighted
fraction of lit texels as a 16-bit unorm shadow factor. A cache of 32 depth tiles sits in eight
256x64 SRAMs, and eight light descriptors are programmed over AXI4-Lite.

![placed layout, run 10](runs/r08_place_layout.png)

Placed layout of run 10, identical to run 08's: front end orange, tap generator brown, tags green, crossbar red, reduction
and result port purple, AXI grey, bank registers light blue, SRAMs dark blue, monitor keep-out
outlined in red.

The block is **not signed off**. Run 10 ran `make signoff` from a clean checkout: synthesis, scan,
the power grid, placement, clock trees, routing with no violation, a threshold-swap ECO on the routed
database, fill, GDS, the whole `signoff` command and the project's own checks. Its verdict is
SIGNOFF OPEN: every check of the command passes but static IR drop, which is 3.53% on VDD and 3.05%
on VSS against 3% (cells in the channels between the SRAMs). Of the project's own checks only the
clock skew misses (57.5 ps against 40 ps). Both are listed in `signoff/pending` and under open items
below. The RTL is frozen (see below).

## Targets and results

Run 10 is `make signoff THREADS=12 RECORD=1` on a fresh clone of main; its record is
[runs/r10_clean_signoff.rst](runs/r10_clean_signoff.rst). Its first pass, at commit "ECO: take back
the swaps of paths that fall under the hold floor; grid documents", gave SIGNOFF FAIL because the
ECO stage wrote its database after an extraction that rewrites the routed wires. The figures below
are from the second pass in the same checkout, after commit "ECO: extraction in a session of its
own; pending list after run 10's first pass", which redid the ECO stage and everything after it.

| target | limit | measured | source |
|---|---|---|---|
| hit throughput, relative to one lookup per 16/lanes clocks | at most 1.0 | 1.0 (4,798 clocks for 2,399 intervals at 8 lanes) | sign-off bench, `+test=workload`, run 10 |
| latency, accepted to result valid, interior hit | 22 edges, 23 at 8 lanes | 23 | same |
| testbench on RTL, eleven runs | all pass | all pass; also with the RTL assertions checked (`make assertions`, in CI) | sign-off bench, run 10 |
| testbench on the synthesized and final netlists | all pass | 22 of 22 items | sign-off gatesim, run 10 |
| mutants, all modules / control logic | 85% / 70% | 28 of 30 / 18 of 20 | sign-off mutants, run 10 |
| coverage, lines / branches | 90% / 90% | 100% of 983 / 99.4% of 336 | sign-off coverage, run 10 |
| cells (planned about 50,000) | locked bar 100,000, synthesized up to 150,000 | 113,104 synthesized, 120,518 placed after the tree (8 lanes) | sign-off size, run 10 |
| setup at SS, placed, 909 ps with OCV and 27 ps uncertainty | WNS no worse than -45 ps (first milestone) | -1.2 ps (tags +16.5, crossbar +269.2) | `report.tcl` on run 10's repaired database (as run 08) |
| setup at SS after the tree / after global routing / before the ECO | not negative | +3.1 / -44.0 / -27.7 ps | run 10 |
| setup, extracted, func and shift, SS / TT / FF | not negative | +9.3 / +137.6 / +196.1 ps | sign-off slack, run 10 |
| hold, extracted, func and shift, SS / TT / FF | not negative | +10.5 / +7.2 / +2.2 ps | same |
| slew, capacitance, fanout | Liberty's limits | pass | sign-off electrical, run 10 |
| clock insertion and skew at SS | under 300 ps and 40 ps | clk 165.8 to 223.3 ps, **skew 57.5 ps**; aclk 274.6 to 280.9 ps, skew 6.3 ps | `check_clocks`, extracted, run 10 |
| SLVT share of cells | at most 32% | 9.43% of 120,518 | `check_layout`, run 10 |
| starting and final utilization | 46% | 46.30% placed, 47.89% final | `check_layout`, run 10 |
| keep-out, layers, pin sides | no cells or M1-M4 shapes; signals M1-M7, grid M8-M9 | all pass (the grid uses M9 only, see open items) | `check_layout`, run 10 |
| global routing overflow | zero at 46% | 0, 17.57% of the resources | run 10 |
| detailed routing | no violation | 0 (73 minutes at 12 threads) | run 10, `drt.log` |
| DRC | no class of error beyond a stock block's | 0 beyond a stock block's | sign-off drc, run 10 |
| LVS, routing, antennas, placement, macros, grid | pass | pass (antennas: the kit has no rules) | sign-off, run 10 |
| static IR drop, one bump for each rail on a 40 um grid | at most 3% | **3.53%** VDD, **3.05%** VSS (run 08: 52%) | sign-off ir, run 10 |
| power on the workload | recorded | 68.2 mW (48.8 mW in the SRAMs) | sign-off power, run 10 |
| scan chains | 16, every chain delivers | 16 chains, longest 575, all pass | `scan_shift` on the final netlist, run 10 |
| die outline | 46% starting utilization, 1.25:1 | 236.925 x 189.540 um, 44,906.76 um2 | run 08 floorplan, held |

## RTL freeze

The RTL is frozen at the commit "Clock gates read their own copy of the stall register" (see the
specification, section RTL freeze). Run 08's misses are answered by the flow, not by the RTL. From
that commit on, an RTL change needs a reason from a report, a review or a failing test, named in
its commit. The die outline held from here on is 236.925 x 189.540 um, 44,906.76 um2 (core
232.578 x 185.220 um), from run 08's floorplan at 46% starting utilization.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `malbork_csf` is the top |
| `tb/` | the self-checking testbench and the behavioural SRAM and clock-gate models |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/cases/` | command files written by `model/gen_vectors.py` (generated, committed) |
| `tests/scan/`, `tests/xprop/` | the scan shift and four-state reset testbenches |
| `formal/` | the two Murphi models of the cache's ordering and replay rules |
| `flow/` | synthesis settings, constraints by mode, and the Tcl stages of the flow |
| `scripts/` | the project's own checks and the landing and sign-off scripts |
| `signoff/` | the sign-off configuration, the locked limits, the IR-drop feed points and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | the table of runs, a record of each run that decided something, `signoff.csv` |

## Tools

The project needs the installed tools and nothing from elsewhere: `signoff` (the sign-off command),
Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, KLayout with its Python module, Python 3, for `make model` only Debian's `rumur` and a C
compiler, and for `make mutant_proofs` only SBY with Z3 and Yices.

| command | what it does |
|---|---|
| `make ci` | the landing checks (`scripts/ci.sh`): lock, design, bench, coverage and mutants; the four-state reset check; the RTL assertions; the vectors against the generator; the flow through placement; `signoff run --early` on the placed database; the floorplan and scan check; the IR-drop feed points against the grid |
| `make bench`, `make mutants`, `make assertions`, `make reset_x` | the function checks one at a time |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make mutant_proofs`, `make mutant_compare` | the formal proofs of surviving mutants 7, 99 and 106, and the port comparison of mutant 14 (outside CI, about ten minutes) |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make synth floorplan scan pdn place resize report stitch cts grt drt eco final` | the flow stages, each from the previous stage's database in `build/flow`; a stage reruns when its scripts or settings change |
| `make views` | GDS, LEF, Liberty (one corner a session) and SPEF per corner, netlist and SDC by mode, into `build/views` |
| `make check_layout`, `make check_clocks`, `make scan_shift`, `make check_power_sources` | the project's own checks on the final database and netlist |
| `make signoff` | the flow to GDS, the whole `signoff` run and the own checks (`scripts/signoff.sh`); `RECORD=1` also writes `runs/signoff.csv`; about three hours from an empty `build/` |

`build/` holds every generated file and is never committed. Runs repeat exactly at a fixed thread
count, set by `THREADS` (8 by default); run 10 ran at 12. The ECO stage sits between detailed
routing and the final stage.

## Open items

- Static IR drop: 3.53% on VDD and 3.05% on VSS against 3%. The grid places an M9 strap pair under a
  bump over every SRAM (the SRAMs are now at about 2.2%, from 52% in run 08), but the channels
  between the SRAMs lie between bump columns, and their straps are fed only through the rows above
  and below the SRAM rows. The worst pins are cells in those channels, and the west edge, fed
  through one strap under its bump, is close behind.
- The grid has no M8: the rule deck keeps a long M8 shape 1 um from every other M8 shape, and the
  rail stacks under each strap stand 0.54 um apart. The plan's M8 straps would have spread the
  channels' current.
- Clock skew 57.5 ps at SS against 40 ps, between gated and ungated branches. A probe that delays
  the early leaf nets (run 10's record) narrowed the estimated spread from 59 to 40 ps; it is not
  in the flow yet.
- Run 10's first pass from the clean checkout failed on routing, DRC and LVS because of the ECO
  stage's extraction; the passing figures are from the second pass in the same checkout, after the
  fix. A single clean pass at the head of main has not been run.
- The design came to about 113,000 cells against the planned 50,000, mostly in the front-end
  arithmetic (run 01).
- Mutant 14 survives and is not equivalent: in the reset_core run it changes `res_data` at edges
  where `res_valid` is low, which no run checks. Mutants 7, 99 and 106 are proved equivalent by SBY,
  7 and 106 under the coordinate bound of a lookup that is not null (verification document, section
  Coverage and mutants).
