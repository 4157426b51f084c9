# Malbork-CSF

Malbork-CSF is the cube shadow-map filter of a GPU texture unit, built as one ASAP7 hard macro for
1.1 GHz. A lookup carries a light-to-fragment vector. The block selects the cube face, builds a 4x4
footprint of depth texels with bilinear weights, remaps taps that fall off the face onto the
neighbouring faces, compares each texel with the pass's reference depth and returns the weighted
fraction of lit texels as a 16-bit unorm shadow factor. A cache of 32 depth tiles sits in eight
256x64 SRAMs, and eight light descriptors are programmed over AXI4-Lite.

![placed layout, run 02](runs/r02_place_layout.png)

Placed layout of run 02: front end orange, tags green, crossbar red, reduction and result port purple,
AXI grey, bank registers light blue, SRAMs dark blue, monitor keep-out outlined in red.

The block is **not signed off**, and placed timing is not yet within the first milestone's bar. The RTL,
its testbench, the reference model and the cache protocol models are complete, `signoff run --only
lock,design,bench,coverage,mutants` passes, and the flow has been taken through placement and one
timing repair. The open items are listed below and in the run records; clock trees, routing and the
full sign-off run come after them.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| hit throughput, relative to one lookup per 16/lanes clocks | at most 1.0 | 1.0 (4,798 clocks for 2,399 intervals at 8 lanes) | bench, `+test=workload`, the commit that adds this README |
| latency, accepted to result valid, interior hit | 22 edges, 23 at 8 lanes | 21 | bench, `+test=workload`, the commit that adds this README |
| testbench on RTL, eleven runs | all pass | all pass | `signoff run ... --only lock,design,bench,mutants` |
| mutants, all modules / control logic | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | same run |
| coverage, lines / branches | 90% / 90% | 100% / 99.4% | `signoff run ... --only coverage` |
| cells (planned about 50,000) | locked bar 100,000, synthesized up to 150,000 | 88,879 synthesized, 89,995 placed, at 8 lanes (112,287 and 123,056 with the delay script at 8 and 16 lanes) | [runs/r01_trial_synthesis.rst](runs/r01_trial_synthesis.rst) |
| setup at SS, placed, 909 ps with OCV and 27 ps uncertainty | WNS no worse than -45 ps at this stage | -329 ps after one repair (tags -157, crossbar +400); **open** | [runs/r02_first_placement.rst](runs/r02_first_placement.rst) |
| SLVT share of cells | at most 32% | 32.9% after repair (31.0% placed); **open** | run 02 |
| starting utilization | 46% | 46.41% at placement (core 215.73 x 171.72 um) | run 02 |
| clocks, routing, IR drop, DRC, LVS, hold at FF, power | the specification's limits | not run yet | |

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `malbork_csf` is the top |
| `tb/` | the self-checking testbench and the behavioural SRAM and clock-gate models |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/cases/` | command files written by `model/gen_vectors.py` (generated, committed) |
| `formal/` | the two Murphi models of the cache's ordering and replay rules |
| `flow/` | synthesis settings, constraints by mode, and the Tcl stages of the flow |
| `scripts/` | the project's own checks and the landing script |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools and nothing from elsewhere: `signoff` (the sign-off command),
Verilator, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Python 3, and, for `make model` only, Debian's `rumur` and a C compiler.

| command | what it does |
|---|---|
| `make ci` | the landing checks (`scripts/ci.sh`): lock, design, bench and mutants; the vectors against the generator; synthesis, floorplan, scan flops, power grid and placement; `signoff run --early` on the placed database; the floorplan check |
| `make bench` | `signoff run signoff/malbork_csf.toml --only lock,design,bench` |
| `make mutants` | the same with mutants |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make synth floorplan scan pdn place report` | the flow stages, each from the previous stage's database in `build/flow` |
| `make early`, `make check_floorplan` | early sign-off and the floorplan and scan check on the placed database |
| `make signoff` | the whole sign-off run (needs the routed database, which is not built yet) |

On a clean clone with an empty HOME, `.ci/run` took 27 minutes on this machine: function checks 304 s,
synthesis through placement 1,142 s, early sign-off 175 s. The flow stage is most of it.

`build/` holds every generated file and is never committed. Runs repeat exactly at a fixed thread
count, set by `THREADS` (8 by default).

## Open items

- Placed setup at SS is -329 ps against the bar of -45 ps. The stage-5 products of the projection and
  the chip-enable path of the tag cycle are too deep; run 02 gives the paths and the planned changes.
- The SLVT share reached 32.9% in timing repair, over the limit of 32%.
- The design came to about 88,000 cells against the planned 50,000, because the front-end arithmetic
  is four times its estimate (run 01). The core is therefore 215.73 x 171.72 um at 46%.
- The power grid has M1/M2 rails and M9 straps but no M8 straps: via stacks from the rails could not
  pass M8 straps at wide-metal spacing. IR drop has not been computed.
- Shift-mode timing is not reported by the flow (OpenSTA passes no clock through a gate whose test
  enable is held at 1); the sign-off command times those registers itself.
- The flow's make rules follow file dates, so a fresh checkout rebuilds every stage.
- The testbench does not run the RTL's concurrent assertions (the sign-off build has no `--assert`),
  and no run makes an unaligned register access.
