# Malbork-CSF

Malbork-CSF is the cube shadow-map filter of a GPU texture unit, built as one ASAP7 hard macro for
1.1 GHz. A lookup carries a light-to-fragment vector. The block selects the cube face, builds a 4x4
footprint of depth texels with bilinear weights, remaps taps that fall off the face onto the
neighbouring faces, compares each texel with the pass's reference depth and returns the weighted
fraction of lit texels as a 16-bit unorm shadow factor. A cache of 32 depth tiles sits in eight
256x64 SRAMs, and eight light descriptors are programmed over AXI4-Lite.

![placed layout, run 08](runs/r08_place_layout.png)

Placed layout of run 08: front end orange, tap generator brown, tags green, crossbar red, reduction
and result port purple, AXI grey, bank registers light blue, SRAMs dark blue, monitor keep-out
outlined in red.

The block is **not signed off**. Run 08 took the full-size design from synthesis through scan
stitching, clock trees, routing with no violation left by the router, fill and GDS, and
`make signoff` ran the whole `signoff` command and the project's own checks on it. The verdict is
SIGNOFF FAIL: setup at SS misses by 25.9 ps after extraction, the reset synchronizers miss hold by up
to 21.9 ps in scan shift, eight pins are over the slew limit, the power-grid stacks over the SRAMs
break two DRC rules, and the IR drop at the SRAMs is 52%. Every miss is listed in `signoff/pending`
with its figure and in the open items below. The RTL is frozen (see below).

## Targets and results

Run 08 is the RTL of commit "Clock gates read their own copy of the stall register" through the
flow of commit "Flow: setup repair after the tree at SS alone, more placement repair, routed
database kept"; its record is [runs/r08_closure.rst](runs/r08_closure.rst). The sign-off figures are
from `signoff run` in `make signoff` on that build, with the configuration of commit "Sign-off
configuration after run 08's first whole run".

| target | limit | measured | source |
|---|---|---|---|
| hit throughput, relative to one lookup per 16/lanes clocks | at most 1.0 | 1.0 (4,798 clocks for 2,399 intervals at 8 lanes) | sign-off bench, `+test=workload`, run 08 |
| latency, accepted to result valid, interior hit | 22 edges, 23 at 8 lanes | 23 | same |
| testbench on RTL, eleven runs | all pass | all pass, also with the RTL assertions checked (`make assertions`) | sign-off bench, run 08 |
| testbench on the synthesized and final netlists | all pass | 22 of 22 items | sign-off gatesim, run 08 |
| mutants, all modules / control logic | 85% / 70% | 27 of 30 / 18 of 20 | sign-off mutants, run 08 |
| coverage, lines / branches | 90% / 90% | 100% of 983 / 99.4% of 336 | sign-off coverage, run 08 |
| cells (planned about 50,000) | locked bar 100,000, synthesized up to 150,000 | 113,104 synthesized, 120,335 placed after the tree (8 lanes) | sign-off size, run 08 |
| setup at SS, placed, 909 ps with OCV and 27 ps uncertainty | WNS no worse than -45 ps (first milestone) | -1.2 ps (tags +16.5, crossbar +269.2) | run 08, report stage |
| setup at SS after the tree / after global routing | not negative | +1.1 / -44.7 ps | run 08 |
| setup at SS, extracted, func | not negative | **-25.9 ps**, 146 endpoints (tags -23.9, crossbar +229.7) | sign-off slack, run 08 |
| hold, extracted, func / shift | not negative | +2.7 ps at FF / **-21.9 ps** at SS (reset synchronizers) | same |
| slew, capacitance, fanout | Liberty's limits | **8 pins over** 320 ps at SS, up to 26 ps | sign-off electrical, run 08 |
| clock insertion and skew at SS | under 300 ps and 40 ps | clk 165.8 to 223.3 ps, **skew 57.5 ps**; aclk 274.6 to 280.9 ps, skew 6.3 ps | `check_clocks`, extracted, run 08 |
| SLVT share of cells | at most 32% | 7.5% of 120,335 | `check_layout`, run 08 |
| starting and final utilization | 46% | 46.30% placed, 47.84% final | `check_layout`, run 08 |
| keep-out, layers, pin sides | no cells or M1-M4 shapes; signals M1-M7, grid M8-M9 | all pass | `check_layout`, run 08 |
| global routing overflow | zero at 46% | 0, 17.64% of the resources | run 08 |
| detailed routing | no violation | 0 after eight passes | run 08, `drt.log` |
| DRC | no class of error beyond a stock block's | **645** markers in two classes (power stacks over the SRAMs) | sign-off drc, run 08 |
| LVS, routing, antennas, placement, macros, grid | pass | pass (antennas: the kit has no rules) | sign-off, run 08 |
| static IR drop, feed points at 40 um on M9 | at most 3% | **52.4%** at the SRAMs, 2.4% average | sign-off ir, run 08 |
| power on the workload | recorded | 68.1 mW (48.8 mW in the SRAMs) | sign-off power, run 08 |
| scan chains | 16, every chain delivers | 16 chains, longest 575, all pass | `scan_shift` on the final netlist, run 08 |
| die outline | 46% starting utilization, 1.25:1 | 236.925 x 189.540 um, 44,906.76 um2 | run 08 floorplan |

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
platform, KLayout with its Python module, Python 3, and, for `make model` only, Debian's `rumur` and a
C compiler.

| command | what it does |
|---|---|
| `make ci` | the landing checks (`scripts/ci.sh`): lock, design, bench, coverage and mutants; the four-state reset check; the RTL assertions; the vectors against the generator; the flow through placement; `signoff run --early` on the placed database; the floorplan and scan check; the IR-drop feed points against the grid |
| `make bench`, `make mutants`, `make assertions`, `make reset_x` | the function checks one at a time |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make synth floorplan scan pdn place resize report stitch cts grt drt eco final` | the flow stages, each from the previous stage's database in `build/flow`; a stage reruns when its scripts or settings change |
| `make views` | GDS, LEF, Liberty (one corner a session) and SPEF per corner, netlist and SDC by mode, into `build/views` |
| `make check_layout`, `make check_clocks`, `make scan_shift`, `make check_power_sources` | the project's own checks on the final database and netlist |
| `make signoff` | the flow to GDS, the whole `signoff` run and the own checks (`scripts/signoff.sh`); `RECORD=1` also writes `runs/signoff.csv`; about three hours from an empty `build/` |

`build/` holds every generated file and is never committed. Runs repeat exactly at a fixed thread
count, set by `THREADS` (8 by default); run 08 ran at 3 threads to the hold repair and at 12 from
global routing on.

## Open items

- The flow at the head of main carries the fixes for run 08's misses in the power grid, hold and
  slew repair and the setup margin after the tree (commit "Flow fixes for run 08's sign-off misses,
  not yet run through routing"). They were tried at their stages on run 08's databases; no routed
  run has used them yet, so every figure above is run 08's.
- Setup at SS after extraction misses by 25.9 ps (146 endpoints): placement and the tree stage met
  their targets (-1.2 and +1.1 ps), and routing cost the rest. A threshold-swap ECO on the routed
  database (`make eco`) reached +5.4 ps, but each swap removed the wires of the swapped cell's nets
  and routing them again started at 1.3 million violations, so the stage is out of the chain. The
  next run raises the margin of the setup repair after the tree to 30 ps.
- Hold in scan shift at the reset synchronizers' first stage (-21.9 ps at SS): the next run puts
  four buffers in front of each, tried on run 08's tree database.
- Slew: eight pins up to 26 ps over the limit on the extracted wires; the next run repairs with a
  15 ps margin after hold repair (tried on run 08's tree database: 42 buffers in 21 nets).
- DRC: the via stacks from the SRAMs' M4 supply pins to M9 are full width (M7 pads of 1.6 um, V6
  cuts 34 nm apart). The next run makes them one cut column wide, as in the core (grid built and
  connected on run 08's scan database).
- IR drop: 52% at the SRAMs, 2.4% on average; the cause is not settled (see the run record).
- Clock skew 57.5 ps at SS against 40 ps, between gated and ungated branches.
- The power grid has M1/M2 rails and M9 straps but no M8 straps: via stacks from the rails could
  not pass M8 straps at wide-metal spacing.
- `make signoff` has not yet run from a clean checkout: run 08 was built stage by stage in the
  working tree, and `make signoff` ran on that build with the flow up to date.
- The design came to about 113,000 cells against the planned 50,000, mostly in the front-end
  arithmetic (run 01).
- Survivors of the mutant run without a directed test yet: 7 and 106 in the tap generator, 24 in a
  stage-5 carry word (doc/verification.rst). A comment in `rtl/csf_crossbar.sv` still names the
  stage-14 registers for the select decode, which now uses stage 15.
