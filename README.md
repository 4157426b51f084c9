# Malbork-CSF

Malbork-CSF is the cube shadow-map filter of a GPU texture unit, built as one ASAP7 hard macro for
1.1 GHz. A lookup carries a light-to-fragment vector. The block selects the cube face, builds a 4x4
footprint of depth texels with bilinear weights, remaps taps that fall off the face onto the
neighbouring faces, compares each texel with the pass's reference depth and returns the weighted
fraction of lit texels as a 16-bit unorm shadow factor. A cache of 32 depth tiles sits in eight
256x64 SRAMs, and eight light descriptors are programmed over AXI4-Lite.

![placed layout, run 07](runs/r07_place_layout.png)

Placed layout of run 07: front end orange, tap generator brown, tags green, crossbar red, reduction
and result port purple, AXI grey, bank registers light blue, SRAMs dark blue, monitor keep-out
outlined in red.

The block is **not signed off**. The RTL, its testbench, the reference model and the cache
protocol models are complete, and `signoff run --only lock,design,bench,coverage,mutants` passes.
The flow runs from synthesis through placement, scan stitching, clock trees and global routing
through the project's own stages. Detailed routing of run 07 was still converging when this
version was committed, so there is no routed GDS and the whole sign-off run has not been made yet.
Setup timing at SS after the clock tree is not closed. The open items are listed below and in the
run records.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| hit throughput, relative to one lookup per 16/lanes clocks | at most 1.0 | 1.0 (4,798 clocks for 2,399 intervals at 8 lanes) | bench, `+test=workload`, commit of run 05 |
| latency, accepted to result valid, interior hit | 22 edges, 23 at 8 lanes | 23 | same |
| testbench on RTL, eleven runs | all pass | all pass, also with the RTL assertions checked (`make assertions`) | `signoff run --only lock,design,bench,coverage,mutants` |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 | same run |
| coverage, lines / branches | 90% / 90% | 100% of 977 / 99.4% of 334 | same run |
| cells (planned about 50,000) | locked bar 100,000, synthesized up to 150,000 | 114,025 synthesized, 115,989 placed, 121,936 after the tree (8 lanes) | [runs/r07_routed.rst](runs/r07_routed.rst) |
| setup at SS, placed, 909 ps with OCV and 27 ps uncertainty | WNS no worse than -45 ps (first milestone) | -54.8 ps (tags -16.9, crossbar +223.9); **open** | run 07 |
| setup at SS after the tree | not negative | -325.6 ps at the stage clock gate enables (tags -56.9, crossbar +205.1); **open** | run 07 |
| setup at SS after global routing | not negative | -348.8 ps (tags -87.7, crossbar +201.8, aclk -43.0); **open** | run 07 |
| hold at FF after the tree / after global routing | not negative | +8.0 / +5.9 ps worst | run 07 |
| clock insertion and skew at SS | under 300 ps and 40 ps | tree stage: clk 281 to 340 ps, skew 59 ps; `check_clocks` on the tree database: 304 to 436 ps, skew 132 ps; **open** | run 07 |
| SLVT share of cells | at most 32% | 3.5% placed, 3.3% after the tree | run 07 |
| starting utilization | 46% | 46.39% at placement (core 232.90 x 185.49 um, die 237.265 x 189.812 um) | run 07 |
| global routing overflow | zero at 46% | 0, 17.8% of the resources | run 07 |
| detailed routing, DRC, LVS, IR drop, power, sign-off in both modes | the specification's limits | not reached: detailed routing of run 07 unfinished | [runs/runs.rst](runs/runs.rst) |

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
| `signoff/` | the sign-off configuration, the locked limits and the IR-drop feed points |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools and nothing from elsewhere: `signoff` (the sign-off command),
Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, KLayout with its Python module, Python 3, and, for `make model` only, Debian's `rumur` and a
C compiler.

| command | what it does |
|---|---|
| `make ci` | the landing checks (`scripts/ci.sh`): lock, design, bench, coverage and mutants; the four-state reset check; the RTL assertions; the vectors against the generator; the flow through placement; `signoff run --early` on the placed database; the floorplan and scan check; the IR-drop feed points against the grid |
| `make bench`, `make mutants`, `make assertions`, `make reset_x` | the function checks one at a time |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make synth floorplan scan pdn place resize report stitch cts grt drt final` | the flow stages, each from the previous stage's database in `build/flow`; a stage reruns when its scripts or settings change |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC by mode, into `build/views` |
| `make check_layout`, `make check_clocks`, `make scan_shift` | the project's own checks on the final database and netlist |
| `make signoff` | the flow to GDS, the whole `signoff` run and the own checks (`scripts/signoff.sh`), hours |

`build/` holds every generated file and is never committed. Runs repeat exactly at a fixed thread
count, set by `THREADS` (8 by default).

## Open items

- Detailed routing: runs 05 and 06 stopped on SRAM pins that could not be reached (power stacks
  walling the pin channels, then mirrored SRAM pins off the M4 tracks). Both are fixed in the flow.
  Run 07 passed pin access and was converging (19,247 violations after the first pass, 2,561 after
  the second) when this version was committed. The GDS, the hand-off views, the whole `signoff`
  run in both modes, `make signoff` from a clean checkout and the own checks on the final database
  (`check_layout`, `scan_shift`) are therefore still to be run.
- Setup at SS after the clock tree: the enables of the eleven stage clock gates miss by up to
  326 ps, because the gates open near the root (an ICG takes 264 ps from CLK to GCLK at SS) and the
  enable of the stall flop runs through a ladder of buffers. The tag cycle misses by 57 ps. Setup
  repair after the tree at both corners did not finish a move in ten minutes; at SS alone two
  passes took 640 s and brought the worst slack from -312.6 to -142.9 ps (run 05 database, a
  trial outside the flow).
- The placed WNS of -54.8 ps misses the first milestone's bar of -45 ps by 9.8 ps.
- Clock insertion and skew at SS are over the plan's budget of 300 ps and 40 ps. The tree stage's
  own report (mean of early and late arrival) and `check_clocks` (OCV removed, extreme pins) differ
  in their skew figures (59 ps against 132 ps); the cause has not been looked into.
- The design came to about 114,000 cells against the planned 50,000, mostly in the front-end
  arithmetic (run 01, run 05).
- The power grid has M1/M2 rails and M9 straps but no M8 straps: via stacks from the rails could
  not pass M8 straps at wide-metal spacing.
- Survivors of the mutant run without a directed test yet: 7 and 106 in the tap generator, 24 in a
  stage-5 carry word (doc/verification.rst). A comment in `rtl/csf_crossbar.sv` still names the
  stage-14 registers for the select decode, which now uses stage 15.
- RTL freeze is not declared.
