# Malbork-CSF

Malbork-CSF is the cube shadow-map filter of a GPU texture unit, built as one ASAP7 hard macro for
1.1 GHz. A lookup carries a light-to-fragment vector. The block selects the cube face, builds a 4x4
footprint of depth texels with bilinear weights, and remaps taps that fall off the face onto the
neighbouring faces. It compares each texel with the pass's reference depth and returns the weighted
fraction of lit texels as a 16-bit unorm shadow factor. A cache of 32 depth tiles sits in eight
256x64 SRAMs, and eight light descriptors are programmed over AXI4-Lite.

The block comes in two variants: `malbork_csf` with 8 tap lanes and `malbork_csf_x16` with 16,
which takes one interior lookup per clock on cache hits. Release 1.2.1 signs off both on main's
RTL (runs 32 and 34). It differs from release 1.2 in the tag stage: an invalidate spares the tiles
that a parked pass holds, because invalidating writes that followed one another could hold a parked
pass, and every lookup behind it, for as long as they went on (design review, row L7;
specification, section Invalidation).

A third level, `malbork_csf_x16c`, is `malbork_csf_x16`'s netlist in a die of 39,935 um2, 17%
smaller, at 56% starting utilization; `make ... LANES=16 OUTLINE=compact` builds it into
`build/x16c`. It is not signed off (Closed and open).

![routed derivative, run 34](runs/r34_routed_layout.png)

The derivative's routed block of run 34 (release 1.2.1) on M3 to M9.

## Targets and results

Both columns come from main's RTL, which has the tag stage of commit b0e4711. The 8-lane figures
come from run 32, a clean `make signoff THREADS=12` resumed at the ECO at commit 7b7db78. The 16-lane
figures come from run 34, a clean `make signoff LANES=16` at commit e21b678. Earlier releases'
figures are in
[runs/releases.rst](runs/releases.rst). Timing through the SRAMs, their power and the static drop
rest on the SRAM model, which has typical timing only and no layout, so those figures are
estimates.

| target | limit | `malbork_csf`, run 32 | `malbork_csf_x16`, run 34 |
|---|---|---|---|
| tap lanes | at least 16 for the derivative | 8 | 16 |
| hit throughput, relative to one lookup per 16/lanes clocks | at most 1.0 | 1.0 | 1.0 |
| latency, accepted to result valid, interior hit | 22 edges, 23 at 8 lanes | 23 | 22 |
| testbench on RTL and on both netlists, twelve runs | all pass | all pass | all pass |
| mutants, all modules / control logic | 85% / 70% | 28 of 30 / 18 of 20 | 28 of 30 / 18 of 20 |
| coverage, lines / branches | 90% / 90% | 100% / 99.4% | 100% / 99.4% |
| cells (planned about 50,000) | locked bar 100,000, at most 150,000 | 112,916 synthesized, 120,358 final | 124,807 synthesized, 137,487 final |
| die area | at most 44,907 / 48,295 um2 | 44,906.76 um2 | 48,294.79 um2 |
| setup at SS, global routing | recorded | -48.3 ps | -73.3 ps |
| setup, extracted, SS / TT / FF | not negative | +8.1 / +123.4 / +180.8 ps | +7.8 / +131.0 / +187.3 ps |
| hold, extracted, both modes, SS / TT / FF | not negative | +14.0 / +7.5 / +1.0 ps | +12.3 / +5.6 / +2.3 ps |
| slew, capacitance, fanout | Liberty's limits | pass | pass |
| clock insertion and skew at SS | under 300 ps and 40 ps | clk 260.5 to 291.8 ps, skew 31.3 ps; aclk 273.6 to 285.3 ps, skew 11.7 ps | clk 262.9 to 293.2 ps, skew 30.3 ps; aclk 279.0 to 295.1 ps, skew 16.2 ps |
| SLVT share of cells | at most 32% | 9.39% | 11.48% |
| utilization, placed / final | 46% at the start | 46.25% / 48.10% | 46.26% / 48.73% |
| keep-out, layers, pin sides, overflow | as specified, zero overflow | pass | pass |
| detailed routing, DRC, LVS, grid | no violation | pass | pass |
| static IR drop, VDD / VSS | at most 3% | 2.36% / 2.24% | 2.31% / 2.38% |
| power on the workload, total / clock network | recorded | 70.6 / 8.7 mW | 70.9 / 7.7 mW |
| views read back against flat timing | within 5 ps | within 0.07 ps | within 0.16 ps |
| scan chains | 16, every chain delivers | 16, longest 577 flops | 16, longest 613 flops |

The release records and the per-run detail are in [runs/releases.rst](runs/releases.rst) and
[runs/runs.rst](runs/runs.rst).

## Closed and open

`malbork_csf`: every target is closed on main's RTL by run 32 (SIGNOFF PASS, 28 passed, all nine
project steps passing, check_views on a rerun after its name rule stopped holding the level to its
own release 1.0 views). Its detailed routing ran at b0e4711 and its ECO and sign-off at 7b7db78, which
runs the ECO's hold step at 8 lanes too, after the first ECO stopped on its guard with fast hold at
-0.1 ps. Hold at FF closes at +1.0 ps (run 12: +2.2 ps) and setup at SS at +8.1 ps.

`malbork_csf_x16`: every target is closed on main's RTL by run 34 (SIGNOFF PASS, 29 passed with the
record item, on its build at commit b975aed, and all nine project steps passing). The tree step now
buffers the outputs of aclk registers whose paths into clk registers stay under a launch margin
(commit 1ccdf9d), which took hold at FF from -3.9 ps in run 31 to +2.3 ps. Setup at SS closes at +7.8 ps, 0.2 ps under the
ECO's own target. The ECO takes 5,986 cells to SLVT (run 28: 2,442), because the tags group reads
-31.4 ps and the clk group -73.3 ps at global routing. Run 34's own sign-off step failed only on the
pending row of run 31's miss, which nothing failed under any more; the row was then removed.

`malbork_csf_x16c`, open: the level, its outline of 223.425 x 178.740 um, the pair centres set from
the bump columns and the grid with two strap pairs under each pad and M8 ties from every unfed strap
are built, and `make ci` checks its lock, design, netlist (byte for byte `malbork_csf_x16`'s, now
main's), floorplan and feed points. Runs 29 and 30 laid out the netlist before the tag stage's
change; run 30, its clean run, was stopped in detailed routing, so no sign-off, view or project step
has run on the compact level.

Weaknesses that remain:

- Mutant 14 survives and is not equivalent. It changes `res_data` while `res_valid` is low, which no
  run checks. Mutants 7, 99 and 106 are proved equivalent by SBY, 7 and 106 under the coordinate
  bound of a lookup that is not null, which is assumed from the specification and not proved on the
  front end (verification document, section Coverage and mutants).
- Hold at FF closes by a few picoseconds where it closes, and setup at SS at about the ECO's +8 ps
  target. An integration with its own derates has little room (integration notes, section Hand-off
  views).
- The Liberty views hold nominal delays, and `make check_views` compares them with flat timing
  without derates.
- The design has about 113,000 cells at 8 lanes and 125,000 at 16 against the planned 50,000,
  mostly in the front-end arithmetic (run 01).
- The latency and interval figures come only from the RTL run. On the netlists the runs pass, but
  those figures are not compared.
- The bench's starvation run uses a four-tile pass, because its L1 model accepts tile requests at
  random and a two-tile pass can slip through one gap between invalidates (verification document,
  section Runs).

## Commands

| command | what it does | measured |
|---|---|---|
| `.ci/run` | installs make, Python 3 and docutils, then runs `make ci` | 921 s at THREADS=8 at commit d84b877 (14 of 14), on a fresh clone with an empty HOME |
| `make ci` | lock, design, bench, coverage, mutants, reset check, RTL assertions, vectors, the flow through placement with `signoff run --early`, floorplan, scan and feed-point checks at 8 lanes; lock, design and bench at 16; lock, design, flow to placement, netlist, floorplan and feed-point checks of the compact level | |
| `make bench`, `make mutants`, `make assertions`, `make reset_x` | the function checks one at a time | |
| `make model` | both Murphi models of the cache's ordering and replay rules | about 2 min |
| `make mutant_proofs`, `make mutant_compare` | proofs of mutants 7, 99 and 106, the port comparison of mutant 14 | about 10 min |
| `make vectors` | regenerates `tests/cases` from the reference model | |
| `make synth floorplan scan pdn place resize report stitch cts grt drt eco final` | the flow stages into `build/flow` (`build/x16` with `LANES=16`, `build/x16c` with `LANES=16 OUTLINE=compact`); a stage reruns when the content of its scripts or settings changes | |
| `make views`, `make check_views` | the hand-off views into `build/views`, and their read-back against flat timing | |
| `make check_layout`, `make check_clocks`, `make scan_shift`, `make check_power_sources`, `make check_netlist`, `make unit_map`, `make eco_groups` | the project's own checks and reports on the final database | |
| `make signoff THREADS=12` | the flow to GDS, the whole `signoff` run and the project's steps; `RECORD=1` writes `runs/signoff.csv` | 8,433 s (run 12) |
| `make signoff LANES=16 THREADS=12` | the same for the derivative, detailed routing at 8 threads | 11,817 s (run 34), 5,896 s of it in detailed routing at 38.7 GB peak; 10,734 s (run 28) and 13,614 s (run 31) |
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
| 1.2.1 | "Release 1.2.1: malbork_csf and malbork_csf_x16 signed off on the tag stage's spared entries, runs 32 and 34" (5cf52b8244091deef48262c5e400797f58dc26f9) | both on main's RTL, runs 32 and 34 |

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
section RTL freeze). Two changes followed: the lane count from the macro `CSF_TAP_LANES`, which left
release 1.0's netlist unchanged (run 14), and the tag stage's spared entries (commit b0e4711), for the
bench run `+test=invalidate_stream`, which failed before it.
