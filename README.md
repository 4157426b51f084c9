# Malbork-CSF

Malbork-CSF is the cube shadow-map filter of a GPU texture unit, built as one ASAP7 hard macro for
1.1 GHz. A lookup carries a light-to-fragment vector. The block selects the cube face, builds a 4x4
footprint of depth texels with bilinear weights, and remaps taps that fall off the face onto the
neighbouring faces. It compares each texel with the pass's reference depth and returns the weighted
fraction of lit texels as a 16-bit unorm shadow factor. A cache of 32 depth tiles sits in eight
256x64 SRAMs, and eight light descriptors are programmed over AXI4-Lite. The block comes in two
variants: `malbork_csf` with 8 tap lanes, which is signed off (run 12), and `malbork_csf_x16` with
16. Release 1.1's derivative (run 19) passes the sign-off command with one of the project's clock
checks open. Main's derivative (runs 25 and 26) closes that check and setup at SS, and misses hold
at FF by 0.8 ps, so it is not signed off.

![routed block, run 12](runs/r12_routed_layout.png)

The routed block of run 12, release 1.0's database, on M3 to M9.

## Targets and results

The 8-lane figures come from run 12 at commit 55ffe95. The 16-lane figures are main's: run 25, a
clean run at commit 581fcca, up to detailed routing, and run 26 at commit 4a2df59 (its ECO rerun on
run 25's routed database) from the ECO on, unless a cell names another run. Release 1.1's 16-lane
figures (run 19) are in [runs/releases.rst](runs/releases.rst). Timing through the SRAMs, their
power and the static drop rest on the SRAM model, which has typical timing only and no layout, so
those figures are estimates.

| target | limit | `malbork_csf`, run 12 | `malbork_csf_x16`, runs 25 and 26 |
|---|---|---|---|
| tap lanes | at least 16 for the derivative | 8 | 16 |
| hit throughput, relative to one lookup per 16/lanes clocks | at most 1.0 | 1.0 (4,798 clocks for 2,399 intervals) | 1.0 (2,399 clocks for 2,399 intervals) |
| latency, accepted to result valid, interior hit | 22 edges, 23 at 8 lanes | 23 | 22 |
| testbench, eleven runs on RTL, and on both netlists | all pass | all pass, also with the RTL assertions | the same (run 26) |
| mutants, all modules / control logic | 85% / 70% | 28 of 30 / 18 of 20 | 28 of 30 / 18 of 20 |
| coverage, lines / branches | 90% / 90% | 100% of 983 / 99.4% of 336 | pass (run 26) |
| cells (planned about 50,000) | locked bar 100,000, at most 150,000 | 113,104 synthesized, 120,920 after the tree | 124,780 synthesized, 131,965 after the tree and the ECO |
| die area | at most 44,907 / 48,295 um2 (locked goals) | 236.925 x 189.540 um, 44,906.76 um2 | 245.700 x 196.560 um, 48,294.79 um2 |
| setup at SS, placed, after global routing, before the ECO | WNS no worse than -45 ps placed (first milestone) | -0.8 / -42.5 / -36.8 ps | -30.4 / -53.0 / -30.0 ps (run 25); tags -21.8 at global routing |
| setup, extracted, func at SS / TT / FF, and shift | not negative | +8.4 / +135.8 / +193.6 ps, shift over +2.28 ns | +7.9 / +120.0 / +178.6 ps, shift over +2.20 ns (run 26; run 25: +8.2 at SS) |
| hold, extracted, both modes, SS / TT / FF | not negative | +12.3 / +6.9 / +2.2 ps | +8.1 / +5.3 / **-0.79 ps, fails** (run 26: `scan_in[4]`, 2 endpoints; run 25: -4.1 ps, 10) |
| slew, capacitance, fanout | Liberty's limits | pass | pass, worst slew 297.2 ps of 320 ps |
| clock insertion and skew at SS, late arrival, no derates | under 300 ps and 40 ps | clk 264.9 to 291.8 ps, skew 26.9 ps; aclk 271.0 to 287.0 ps, skew 16.0 ps | clk 261.6 to 291.9 ps, skew 30.3 ps; aclk 279.8 to 295.1 ps, skew 15.3 ps (run 26; run 25: clk 264.4 to 291.9 ps) |
| SLVT share of cells | at most 32% | 8.82% of 120,920 | 10.07% of 131,965 |
| utilization, placed / final | 46% at the start | 46.30% / 48.15% | 46.23% / 47.86% |
| keep-out, layers, pin sides | no cells or M1-M4 shapes in the keep-out; signals M1-M7, grid M8-M9 | pass | pass |
| global routing overflow | zero at 46% | 0 | 0 |
| detailed routing | no violation | 0 (51 minutes at 12 threads) | 0 (99 minutes at 8 threads, run 25) |
| DRC | no class of error beyond a stock block's | 0 beyond a stock block's | 0 beyond a stock block's |
| LVS, routing, antennas, placement, macros, grid, lock | pass | pass (the kit has no antenna rules) | pass |
| static IR drop, one bump for each rail on a 40 um grid | at most 3% | 2.37% VDD, 2.37% VSS (16.6 mV each) | 2.7096% VDD (19.0 mV), 2.5187% VSS (17.6 mV) |
| power on the workload, total / SRAMs / clock network | recorded | 70.1 / 48.8 / 8.2 mW | 69.99 / 48.82 / 7.21 mW |
| views read back (`make check_views`) | within 5 ps of flat timing | all pass; clock-to-output within 1.62 ps (run 13, fd5e84a) | all pass; clock-to-output within 0.23 ps (run 26) |
| scan chains | 16, every chain delivers | 16, longest 575 flops, all deliver | 16, longest 611 flops, all deliver |

## Closed and open

For `malbork_csf` every target is closed, from one clean `make signoff` (run 12: SIGNOFF PASS, 28
passed, all of the project's scripts passing). Its database, rebuilt at the scripts of release 1.1, passes
`signoff run --release` with run 12's figures (run 20). Nothing of the sign-off is open.

Release 1.1 signs off `malbork_csf_x16` with the command (run 19: SIGNOFF PASS, also with
`--release`), with clk's insertion at SS open (309.7 ps against 300 ps). Main carries the fifth
attempt at that insertion and the pass key register copies, and a wider hold step in the ECO. On
main:

- clk's insertion at SS is closed: 261.6 to 291.9 ps, skew 30.3 ps (run 26; run 25, the clean run:
  264.4 to 291.9 ps). The upper clock nets on three-track wires routed clean, the ECO's trim changed
  105 clock cells (run 19: 1,029), and the tree has 366 leaf delay buffers (944) for 7.21 mW of clock
  power (11.82 mW).
- The pass key copies took the key's broadcast off the tags group's worst paths: the group reads
  -26.7 ps extracted before the ECO (run 19: -85.7), and the ECO took 2,647 cells to SLVT (3,334),
  247 of them for the tags group (582). Setup at SS is +8.2 ps in run 25 and +7.9 ps in run 26. The
  group is still -21.8 ps at global routing, and the clk group's arithmetic still takes 2,325 of the
  swaps.
- **Hold at FF fails**: -4.1 ps in run 25, -0.79 ps in run 26 at one scan-in path (`scan_in[4]`),
  whose cells are at their last threshold, so the swap-only ECO cannot mend it. Such paths lose 16
  to 26 ps of hold between the tree step's estimate and extraction, more than the repair's 12 ps
  margin: the register tree's wide upper nets and the data wires come out faster than estimated
  (run 26's record). Main now repairs the derivative's hold at the tree step with 20 ps, which at
  global routing took 6,475 hold buffers (3,637) and left setup as it was (run 27); no routed run
  has judged it. Release 1.2 is therefore not cut; the next clean run decides it.

These weaknesses remain:

- Mutant 14 survives and is not equivalent. It changes `res_data` while `res_valid` is low, which no
  run checks. Mutants 7, 99 and 106 are proved equivalent by SBY, 7 and 106 under the coordinate bound
  of a lookup that is not null, which is assumed from the specification and not proved on the front
  end (verification document, section Coverage and mutants).
- The 8-lane block closes hold at FF by +2.2 ps and setup at SS by +8.4 ps, the ECO's target. An
  integration with its own derates has little room (integration notes, section Hand-off views).
- At 16 lanes the ECO still takes about 2,600 cells to SLVT (runs 25 and 26), most of them in the
  clk group, whose worst paths before the ECO carry about 50 ps of skew between launch and capture.
- The Liberty views hold nominal delays, and `make check_views` compares them with flat timing
  without derates (integration notes, section Hand-off views).
- The design has about 113,000 cells at 8 lanes and 125,000 at 16 against the planned 50,000,
  mostly in the front-end arithmetic (run 01).
- The latency and interval figures that the goals read come only from the RTL run. On the netlists
  the runs pass, but those figures are not compared.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | installs make, Python 3 and docutils, then runs `make ci` |
| `make ci` | the landing checks (`scripts/ci.sh`). At 8 lanes: lock, design, bench, coverage, mutants, the four-state reset check, the RTL assertions, the vectors against the generator, the flow through placement, `signoff run --early` on it, and the floorplan, scan and IR-drop feed-point checks. At 16 lanes only lock, design and bench, not the flow, since the die-area goal needs a layout and is judged in `make signoff LANES=16` |
| `make bench`, `make mutants`, `make assertions`, `make reset_x` | the function checks one at a time |
| `make model` | both Murphi models of the cache's ordering and replay rules (outside CI, about two minutes) |
| `make mutant_proofs`, `make mutant_compare` | proofs of mutants 7, 99 and 106, and the port comparison of mutant 14 (outside CI, about ten minutes) |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make synth floorplan scan pdn place resize report stitch cts grt drt eco final` | the flow stages in `build/flow` (`build/x16` with `LANES=16`); a stage reruns when its scripts or settings change |
| `make views`, `make check_views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) into `build/views`, and their read-back against flat timing |
| `make check_layout`, `make check_clocks`, `make scan_shift`, `make check_power_sources` | the project's own checks on the final database and netlist |
| `make unit_map` | the cells coloured by unit, with each unit's cell count, area and box (`UNIT_MAP_STAGE=final` for the final database) |
| `make signoff`, `make signoff LANES=16` | the flow to GDS, the whole `signoff` run and the project's checks (`scripts/signoff.sh`); `RECORD=1` also writes `runs/signoff.csv`; the derivative's steps take the suffix `_x16` in `signoff/pending` |

`build/` holds all generated files and is not committed. Measured times of `make signoff
THREADS=12`, from an empty build folder unless stated:

| variant and run | total | flow | detailed routing |
|---|---|---|---|
| 8 lanes, run 12 | 8,433 s | 5,855 s | 3,065 s, 36.0 GB peak |
| 8 lanes, run 13, on a copy of run 12's `build/flow` | 3,861 s | 213 s, synthesis only | not run |
| 8 lanes, at 08e05fe | 12,755 s | not recorded | 4,688 s |
| 8 lanes, run 20, `make final` and `--release` only | - | 5,931 s | 2,862 s, 36.4 GB peak |
| 16 lanes, run 16 | 13,672 s | 9,229 s | 5,081 s, 41.0 GB peak |
| 16 lanes, run 18 | 10,061 s | 6,054 s | 3,353 s, 41.0 GB peak |
| 16 lanes, run 19 | 11,787 s | 7,204 s | 3,766 s, 40.5 GB peak |
| 16 lanes, run 23, stopped in detailed routing | - | - | stopped after 7,919 s, 42.4 GB peak |
| 16 lanes, run 25, detailed routing at 8 threads | 11,402 s | 8,725 s | 5,922 s, 38.8 GB peak |

`.ci/run` on a fresh clone with an empty HOME passed 9 of 9 steps in 18 min 1 s at release 1.1
(THREADS=8) and in 16 min 16 s at commit 0646933, against the 20-minute aim. At commit d559a3f it
passed 9 of 9 in 18 min 54 s at THREADS=3, beside run 24 at 12 threads, and at commit 2f78263 in
9 min (539 s) at THREADS=8, beside a read-only timing session.

## Releases

No tag marks a release, so each is checked out by its hash.

| release | commit | variants |
|---|---|---|
| 1.0 | "Release 1.0: run 12's database signed off, its views read back" (5d0b31f729005f0ef22d6e768fecee0015b419e1) | `malbork_csf`, run 12's database |
| 1.1 | "Release 1.1: malbork_csf and malbork_csf_x16, both rebuilt from an empty build folder at one set of scripts" (3079d847a28c5264273e0363a11d51fdf4e2c173) | both, runs 19 and 20 |

Since release 1.1, main carries changes to the derivative's placement, tree step, hold repair and
ECO (runs 21 to 27), which only the derivative reads: release 1.0's tree step, hold repair and ECO
at main's scripts give run 20's databases byte for byte (the records of runs 22, 27 and 26). The
derivative's clean run (run 25) and the ECO's rerun (run 26) do not sign off, and the hold margin
of run 27 has no routed run, so release 1.2 is not cut. The release records, the derivative's full
table and the landing times are in [runs/releases.rst](runs/releases.rst). Each run has a row in
[runs/runs.rst](runs/runs.rst) and a record beside it.

## Tools

The project needs the installed tools and nothing from elsewhere.

| tool | use |
|---|---|
| `signoff` | the installed sign-off command, configured in `signoff/` |
| Verilator | lint and the RTL assertions |
| Icarus Verilog | the four-state reset check and the scan shift simulation |
| Yosys with `read_slang` | synthesis |
| OpenROAD and OpenROAD-flow-scripts, ASAP7 platform | the flow stages after synthesis |
| KLayout with its Python module | the GDS and the layout pictures |
| Python 3 | the reference model, the vectors and the pictures |
| Debian's `rumur` and a C compiler | `make model` only |
| SBY with Z3 and Yices | `make mutant_proofs` only |

The RTL is frozen at the commit "Clock gates read their own copy of the stall register" (see the
specification, section RTL freeze). The one change since, for the derivative, takes the lane count
from the macro `CSF_TAP_LANES` and leaves release 1.0's netlist unchanged (run 14).
