# Malbork-CSF

Malbork-CSF is the cube shadow-map filter of a GPU texture unit, built as one ASAP7 hard macro for
1.1 GHz. A lookup carries a light-to-fragment vector. The block selects the cube face, builds a 4x4
footprint of depth texels with bilinear weights, and remaps taps that fall off the face onto the
neighbouring faces. It compares each texel with the pass's reference depth and returns the weighted
fraction of lit texels as a 16-bit unorm shadow factor. A cache of 32 depth tiles sits in eight
256x64 SRAMs, and eight light descriptors are programmed over AXI4-Lite.

The block comes in two variants, both signed off in release 1.2: `malbork_csf` with 8 tap lanes
(run 12, rebuilt in run 20) and `malbork_csf_x16` with 16, which takes one interior lookup per clock
on cache hits (run 28).

A third level, `malbork_csf_x16c`, is `malbork_csf_x16`'s netlist in a die of 39,935 um2, 17%
smaller, at 56% starting utilization; `make ... LANES=16 OUTLINE=compact` builds it into
`build/x16c`. It is not signed off: its clean run, run 30, stopped in detailed routing (see Closed
and open).

![routed derivative, run 28](runs/r28_routed_layout.png)

The derivative's routed block of run 28 on M3 to M9.

## Targets and results

The 8-lane figures come from run 12 at commit 55ffe95; run 20 rebuilt its database from an empty
build folder with the same figures.
The 16-lane figures come from run 28, a clean `make signoff LANES=16` at commit 692e079. Timing
through the SRAMs, their power and the static drop rest on the SRAM model, which has typical timing
only and no layout, so those figures are estimates.

| target | limit | `malbork_csf`, run 12 | `malbork_csf_x16`, run 28 |
|---|---|---|---|
| tap lanes | at least 16 for the derivative | 8 | 16 |
| hit throughput, relative to one lookup per 16/lanes clocks | at most 1.0 | 1.0 | 1.0 |
| latency, accepted to result valid, interior hit | 22 edges, 23 at 8 lanes | 23 | 22 |
| testbench on RTL and on both netlists | all pass | all pass | all pass |
| mutants, all modules / control logic | 85% / 70% | 28 of 30 / 18 of 20 | 28 of 30 / 18 of 20 |
| coverage, lines / branches | 90% / 90% | 100% / 99.4% | 100% / 99.4% |
| cells (planned about 50,000) | locked bar 100,000, at most 150,000 | 113,104 synthesized, 120,920 final | 124,776 synthesized, 134,803 final |
| die area | at most 44,907 / 48,295 um2 | 44,906.76 um2 | 48,294.79 um2 |
| setup at SS, placed / global routing | no worse than -45 ps placed | -0.8 / -42.5 ps | -30.4 / -53.0 ps |
| setup, extracted, SS / TT / FF | not negative | +8.4 / +135.8 / +193.6 ps | +8.2 / +121.7 / +180.3 ps |
| hold, extracted, both modes, SS / TT / FF | not negative | +12.3 / +6.9 / +2.2 ps | +15.9 / +10.3 / +2.3 ps |
| slew, capacitance, fanout | Liberty's limits | pass | pass, worst slew 299.5 of 320 ps |
| clock insertion and skew at SS | under 300 ps and 40 ps | clk 264.9 to 291.8 ps, skew 26.9 ps; aclk 271.0 to 287.0 ps, skew 16.0 ps | clk 265.3 to 292.0 ps, skew 26.7 ps; aclk 279.5 to 294.4 ps, skew 14.8 ps |
| SLVT share of cells | at most 32% | 8.82% | 9.71% |
| utilization, placed / final | 46% at the start | 46.30% / 48.15% | 46.23% / 48.30% |
| keep-out, layers, pin sides, overflow | as specified, zero overflow | pass | pass |
| detailed routing, DRC, LVS, grid | no violation | pass | pass |
| static IR drop, VDD / VSS | at most 3% | 2.37% / 2.37% | 2.74% / 2.43% |
| power on the workload, total / clock network | recorded | 70.1 / 8.2 mW | 70.1 / 7.2 mW |
| views read back against flat timing | within 5 ps | within 1.62 ps (run 13) | within 0.23 ps |
| scan chains | 16, every chain delivers | 16, longest 575 flops | 16, longest 611 flops |

The derivative's full table, the release records and the per-run detail are in
[runs/releases.rst](runs/releases.rst) and [runs/runs.rst](runs/runs.rst).

## Closed and open

`malbork_csf`: every target is closed by one clean `make signoff` (run 12, SIGNOFF PASS with every
project step passing). Its database, rebuilt at later scripts, passes `signoff run --release` with
run 12's figures (run 20, and again for release 1.2 at commit 630c79f).

`malbork_csf_x16`: every target is closed by one clean `make signoff LANES=16` at commit 692e079
(run 28, SIGNOFF PASS with all nine project steps passing), and its build passes `signoff run
--release` at commit 630c79f, after which only documents changed. Release 1.1 had left clk's insertion at SS open (309.7 ps) and setup
under the ECO's target (+4.0 ps). The upper clock nets on three-track wires and the pass key register
copies closed both (runs 24 and 25), and a 20 ps hold margin at the tree step closed hold at FF, which
runs 25 and 26 missed by 4.1 and 0.79 ps (runs 26 to 28). Two causes are reduced but not removed.
The tags group still reads -21.7 ps at global routing, and the ECO still takes 2,442 cells to SLVT,
most of them in the clk group's front-end arithmetic, whose worst paths carry about 50 ps of skew
between launch and capture. Setup at SS closes at +8.2 ps, the ECO's target, and hold at FF at
+2.3 ps.

`malbork_csf_x16c`, open: the level, its outline of 223.425 x
178.740 um, the pair centres set from the bump columns and the grid with two strap pairs under each
pad and M8 ties from every unfed strap are built, and `make ci` checks its lock, design, netlist
(byte for byte `malbork_csf_x16`'s), floorplan (56.04% placed) and feed points. Run 29's trials
took the placement to global routing with overflow 0 and read a hold margin of 18 ps for the tree
step. Run 30, the clean run at commit c0bb9ad, had its detailed routing killed by the out-of-memory
killer when two release checks ran beside it, was started again and stopped by hand in detailed routing, so no
sign-off, view or project step has run on the compact level. At global routing it read the clk
group at -69.9 ps at SS, 17 ps under run 28, and -3.3 ps of hold at FF. Still to do: one clean
`make signoff LANES=16 OUTLINE=compact` run alone, `--release` on it, and release 1.3. The released
levels' databases are unchanged at these scripts (runs 29 and 30).

Weaknesses that remain in both signed-off variants:

- Mutant 14 survives and is not equivalent. It changes `res_data` while `res_valid` is low, which no
  run checks. Mutants 7, 99 and 106 are proved equivalent by SBY, 7 and 106 under the coordinate
  bound of a lookup that is not null, which is assumed from the specification and not proved on the
  front end (verification document, section Coverage and mutants).
- Both variants close hold at FF by about +2 ps and setup at SS at about the ECO's +8 ps target. An
  integration with its own derates has little room (integration notes, section Hand-off views).
- The Liberty views hold nominal delays, and `make check_views` compares them with flat timing
  without derates.
- The design has about 113,000 cells at 8 lanes and 125,000 at 16 against the planned 50,000,
  mostly in the front-end arithmetic (run 01).
- The latency and interval figures come only from the RTL run. On the netlists the runs pass, but
  those figures are not compared.

## Commands

| command | what it does | measured |
|---|---|---|
| `.ci/run` | installs make, Python 3 and docutils, then runs `make ci` | 1,136 s at THREADS=8 at commit c0bb9ad (14 of 14), on a fresh clone with an empty HOME |
| `make ci` | lock, design, bench, coverage, mutants, reset check, RTL assertions, vectors, the flow through placement with `signoff run --early`, floorplan, scan and feed-point checks at 8 lanes; lock, design and bench at 16; lock, design, flow to placement, netlist, floorplan and feed-point checks of the compact level | |
| `make bench`, `make mutants`, `make assertions`, `make reset_x` | the function checks one at a time | |
| `make model` | both Murphi models of the cache's ordering and replay rules | about 2 min |
| `make mutant_proofs`, `make mutant_compare` | proofs of mutants 7, 99 and 106, the port comparison of mutant 14 | about 10 min |
| `make vectors` | regenerates `tests/cases` from the reference model | |
| `make synth floorplan scan pdn place resize report stitch cts grt drt eco final` | the flow stages into `build/flow` (`build/x16` with `LANES=16`, `build/x16c` with `LANES=16 OUTLINE=compact`); a stage reruns when the content of its scripts or settings changes | |
| `make views`, `make check_views` | the hand-off views into `build/views`, and their read-back against flat timing | |
| `make check_layout`, `make check_clocks`, `make scan_shift`, `make check_power_sources`, `make check_netlist`, `make unit_map`, `make eco_groups` | the project's own checks and reports on the final database | |
| `make signoff THREADS=12` | the flow to GDS, the whole `signoff` run and the project's steps; `RECORD=1` writes `runs/signoff.csv` | 8,433 s (run 12) |
| `make signoff LANES=16 THREADS=12` | the same for the derivative, detailed routing at 8 threads | 10,734 s (run 28), 5,430 s of it in detailed routing at 39.2 GB peak |
| `make signoff LANES=16 OUTLINE=compact THREADS=12` | the same for the compact derivative; its detailed routing peaks near 36 GB at 8 threads, so it must run alone | not finished (run 30) |

`build/` holds every generated file and is not committed.

## Releases

No tag marks a release, so each is checked out by its hash or found by its message with
`git log -F --grep`.

| release | commit | variants |
|---|---|---|
| 1.0 | "Release 1.0: run 12's database signed off, its views read back" (5d0b31f729005f0ef22d6e768fecee0015b419e1) | `malbork_csf`, run 12 |
| 1.1 | "Release 1.1: malbork_csf and malbork_csf_x16, both rebuilt from an empty build folder at one set of scripts" (3079d847a28c5264273e0363a11d51fdf4e2c173) | both, runs 19 and 20, with clk's insertion at 16 lanes open |
| 1.2 | "Release 1.2: malbork_csf and malbork_csf_x16 signed off, the derivative from a clean run at every project step" (958125c799e68779f8a9efa53a5587d38fa34973) | both, runs 20 and 28 |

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

The RTL is frozen at the commit "Clock gates read their own copy of the stall register" (specification,
section RTL freeze). The one change since takes the lane count from the macro `CSF_TAP_LANES` and
leaves release 1.0's netlist unchanged (run 14).
