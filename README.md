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

The block is **not signed off**. Run 11 ran `make signoff` from a clean checkout beside the locked
limits: synthesis, scan, the power grid, placement, clock trees, routing with no violation, the ECO
(clock trim and threshold swaps) on the routed database, fill, GDS, the whole `signoff` command and
the project's own checks. Every check of the command passes but static IR drop on VDD, which is
3.026% against 3% (21.2 mV, 0.2 mV over). VSS passes at 2.52%. The item is listed in
`signoff/pending` and under open items below, so the verdict is SIGNOFF OPEN. The RTL is frozen (see
below).

## Targets and results

Run 11 is `make signoff THREADS=12 RECORD=1` on a fresh clone of main; its record is
[runs/r11_clean_signoff.rst](runs/r11_clean_signoff.rst). Its one pass from synthesis, at commit
"Pending list emptied ahead of the clean run", gave SIGNOFF FAIL on the VDD drop, and its clk
insertion delay was 310 ps against 300 ps. The figures below are from the second `make signoff` in
the same checkout, after commit "ECO clock trim: the window ends at 292 ps at most, and a cell moves
unless one above it can", which redid the ECO stage and everything after it.

| target | limit | measured | source |
|---|---|---|---|
| hit throughput, relative to one lookup per 16/lanes clocks | at most 1.0 | 1.0 (4,798 clocks for 2,399 intervals at 8 lanes) | sign-off bench, `+test=workload`, run 11 |
| latency, accepted to result valid, interior hit | 22 edges, 23 at 8 lanes | 23 | same |
| testbench on RTL, eleven runs | all pass | all pass; also with the RTL assertions checked (`make assertions`, in CI) | sign-off bench, run 11 |
| testbench on the synthesized and final netlists | all pass | 22 of 22 items | sign-off gatesim, run 11 |
| mutants, all modules / control logic | 85% / 70% | 28 of 30 / 18 of 20; survivors 7, 99 and 106 proved equivalent, 14 not equivalent (see open items) | sign-off mutants, run 11; `make mutant_proofs` |
| coverage, lines / branches | 90% / 90% | 100% of 983 / 99.4% of 336 | sign-off coverage, run 11 |
| cells (planned about 50,000) | locked bar 100,000, synthesized up to 150,000 | 113,104 synthesized, 120,920 placed after the tree (8 lanes) | sign-off size, run 11 |
| setup at SS, placed, 909 ps with OCV and 27 ps uncertainty | WNS no worse than -45 ps (first milestone) | -0.8 ps | `resize.log`, run 11 (as runs 08 and 10) |
| setup at SS after the tree / after global routing / before the ECO | not negative | -0.8 / -42.5 / -41.0 ps | run 11 |
| setup, extracted, func and shift, SS / TT / FF | not negative | +8.7 / +135.1 / +192.3 ps in func; shift over +2.28 ns | sign-off slack, run 11 |
| hold, extracted, func and shift, SS / TT / FF | not negative | +11.5 / +7.0 / +2.0 ps, both modes | same |
| slew, capacitance, fanout | Liberty's limits | pass | sign-off electrical, run 11 |
| clock insertion and skew at SS, late arrival, no derates | under 300 ps and 40 ps | clk 265.0 to 291.7 ps, skew 26.7 ps; aclk 271.5 to 286.8 ps, skew 15.3 ps | `check_clocks` on the SPEF views, run 11 |
| SLVT share of cells | at most 32% | 8.99% of 120,920 | `check_layout`, run 11 |
| starting and final utilization | 46% | 46.30% placed, 48.15% final | `check_layout`, run 11 |
| keep-out, layers, pin sides | no cells or M1-M4 shapes; signals M1-M7, grid M8-M9 | all pass | `check_layout`, run 11 |
| global routing overflow | zero at 46% | 0 | run 11 |
| detailed routing | no violation | 0 (56 minutes at 12 threads) | run 11, `drt.log` |
| DRC | no class of error beyond a stock block's | 0 beyond a stock block's | sign-off drc, run 11 |
| LVS, routing, antennas, placement, macros, grid, lock | pass | pass (antennas: the kit has no rules) | sign-off, run 11 |
| die area | at most 44,907 um2 (locked goal) | 236.925 x 189.540 um, 44,906.76 um2 | sign-off goals, run 11 |
| static IR drop, one bump for each rail on a 40 um grid | at most 3% | **3.026%** VDD (21.2 mV), 2.52% VSS (run 10: 3.53% / 3.05%) | sign-off ir, run 11 |
| power on the workload | recorded | 70.1 mW (48.8 mW in the SRAMs, 8.2 mW in the clock network) | sign-off power, run 11 |
| scan chains | 16, every chain delivers | 16 chains, longest 575, all pass | `scan_shift` on the final netlist, run 11 |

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
| `make views` | GDS, LEF, Liberty (one corner a session) and SPEF per corner, netlist, and SDC by mode and corner, into `build/views` |
| `make check_views` | the views read back: pins alike in LEF, Liberty and netlist and on their planned edges, both SDC modes on a wrapper of the block, Liberty setup and clock-to-output figures within 5 ps of flat timing at each corner |
| `make check_layout`, `make check_clocks`, `make scan_shift`, `make check_power_sources` | the project's own checks on the final database and netlist |
| `make signoff` | the flow to GDS, the whole `signoff` run and the own checks (`scripts/signoff.sh`); `RECORD=1` also writes `runs/signoff.csv`; about three hours from an empty `build/` |

`build/` holds every generated file and is never committed. Runs repeat exactly at a fixed thread
count, set by `THREADS` (8 by default); runs 10 and 11 ran at 12. The ECO stage sits between detailed
routing and the final stage.

## Open items

- Static IR drop on VDD: 3.026% against 3% (21.2 mV at a clock buffer in the north centre, between
  the VDD straps at 145.2 and 159.8 um). The grid now has M8 ties from the channel straps to the SRAM
  straps and pairs under the edge bumps, which took VDD from 3.53% to 3.026% and VSS from 3.05% to
  2.52%. About half of the worst pin's drop is in the M1 and M2 rails between two straps, and run 11's
  clock tree draws 1.9 mW more than run 10's. Narrower strap gaps beside the centre bump columns are
  the next step, and need a new placement and route.
- Run 11's one pass from synthesis missed the clk insertion budget (310 ps at SS) and the VDD drop;
  the passing clock figures are from the second ECO in the same checkout. A single pass at the head
  of main has not been run with this ECO.
- `make signoff` rebuilds every stage after synthesis whenever synthesis reruns, because `synth.v`
  is rewritten by date even when its content is unchanged (run 11's record).
- Mutant 14 survives and is not equivalent: in the reset_core run it changes `res_data` at edges
  where `res_valid` is low, which no run checks. Mutants 7, 99 and 106 are proved equivalent by SBY,
  7 and 106 under the coordinate bound of a lookup that is not null, which is assumed from the
  specification and not proved on the front end (verification document, section Coverage and
  mutants).
- The design came to about 113,000 cells against the planned 50,000, mostly in the front-end
  arithmetic (run 01).
