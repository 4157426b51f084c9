# Malbork-CSF

Malbork-CSF is the cube shadow-map filter of a GPU texture unit, built as one ASAP7 hard macro for
1.1 GHz. A lookup carries a light-to-fragment vector. The block selects the cube face, builds a 4x4
footprint of depth texels with bilinear weights, remaps taps that fall off the face onto the
neighbouring faces, compares each texel with the pass's reference depth and returns the weighted
fraction of lit texels as a 16-bit unorm shadow factor. A cache of 32 depth tiles sits in eight
256x64 SRAMs, and eight light descriptors are programmed over AXI4-Lite.

![routed block, run 12](runs/r12_routed_layout.png)

The routed block of run 12, the database of release 1.0, on M3 to M9: the M9 strap pairs run north
to south, and the eight SRAMs stand in two rows of four.

Release 1.1 holds both variants (section Release 1.1). Release 1.0, the 8-lane block, is **signed
off** (run 12), and its database, rebuilt from an empty build folder at release 1.1's scripts (run
20), passes `signoff run --release` with run 12's figures. The 16-lane derivative `malbork_csf_x16` passes the sign-off command from a clean checkout
(run 19: SIGNOFF PASS, and SIGNOFF PASS with `--release`), and one of the project's own checks stays
open on it: `check_clocks` on clk's insertion at SS, 309.7 ps against the 300 ps budget, after three
attempts (section The 16-lane derivative). Run 12 ran `make signoff THREADS=12 RECORD=1` from a clean checkout of
main at commit "Power grid: a strap pair at each end of the row regions that a pad reaches, pending
list emptied", beside the locked limits and with an empty build folder: synthesis, scan, the power
grid, placement, clock trees, routing with no violation, the ECO (clock trim and threshold swaps) on
the routed database, fill, GDS, the whole `signoff` command and every own script, in one pass. The
command gave SIGNOFF PASS with 28 checks passed and nothing pending, and every own script passed
(record [runs/r12_clean_signoff.rst](runs/r12_clean_signoff.rst)). The RTL is frozen (see below).

## Targets and results

Every figure below comes from run 12 at commit "Power grid: a strap pair at each end of the row
regions that a pad reaches, pending list emptied" unless its row names another source.

| target | limit | measured | source |
|---|---|---|---|
| hit throughput, relative to one lookup per 16/lanes clocks | at most 1.0 | 1.0 (4,798 clocks for 2,399 intervals at 8 lanes) | sign-off bench, `+test=workload` |
| latency, accepted to result valid, interior hit | 22 edges, 23 at 8 lanes | 23 | same |
| testbench on RTL, eleven runs | all pass | all pass; also with the RTL assertions checked (`make assertions`, in CI) | sign-off bench |
| testbench on the synthesized and final netlists | all pass | all pass | sign-off gatesim |
| mutants, all modules / control logic | 85% / 70% | 28 of 30 / 18 of 20; survivors 7, 99 and 106 proved equivalent, 14 not equivalent (see open items) | sign-off mutants; `make mutant_proofs` |
| coverage, lines / branches | 90% / 90% | 100% of 983 / 99.4% of 336 | sign-off coverage |
| cells (planned about 50,000) | locked bar 100,000, synthesized up to 150,000 | 113,104 synthesized, 120,920 placed after the tree (8 lanes) | sign-off size |
| setup at SS, placed, 909 ps with OCV and 27 ps uncertainty | WNS no worse than -45 ps (first milestone) | -0.8 ps | `resize.log` |
| setup at SS after the tree and its repair / after global routing / before the ECO | not negative | -0.8 / -42.5 / -36.8 ps | stage logs |
| setup, extracted, func and shift, SS / TT / FF | not negative | +8.4 / +135.8 / +193.6 ps in func; shift over +2.28 ns | sign-off slack |
| hold, extracted, func and shift, SS / TT / FF | not negative | +12.3 / +6.9 / +2.2 ps, both modes | same |
| slew, capacitance, fanout | Liberty's limits | pass | sign-off electrical |
| clock insertion and skew at SS, late arrival, no derates | under 300 ps and 40 ps | clk 264.9 to 291.8 ps, skew 26.9 ps; aclk 271.0 to 287.0 ps, skew 16.0 ps | `check_clocks` on the SPEF views |
| SLVT share of cells | at most 32% | 8.82% of 120,920 | `check_layout` |
| starting and final utilization | 46% | 46.30% placed, 48.15% final | `check_layout` |
| keep-out, layers, pin sides | no cells or M1-M4 shapes; signals M1-M7, grid M8-M9 | all pass | `check_layout` |
| global routing overflow | zero at 46% | 0 | `grt.log` |
| detailed routing | no violation | 0 (51 minutes at 12 threads) | `drt.log` |
| DRC | no class of error beyond a stock block's | 0 beyond a stock block's | sign-off drc |
| LVS, routing, antennas, placement, macros, grid, lock | pass | pass (antennas: the kit has no rules) | sign-off |
| die area | at most 44,907 um2 (locked goal) | 236.925 x 189.540 um, 44,906.76 um2 | sign-off goals |
| static IR drop, one bump for each rail on a 40 um grid | at most 3% | 2.37% VDD, 2.37% VSS (16.6 mV each; run 11: 3.026% / 2.52%) | sign-off ir |
| power on the workload | recorded | 70.1 mW (48.8 mW in the SRAMs, 8.2 mW in the clock network) | sign-off power |
| views read back (`make check_views`) | within 5 ps of flat timing | all pass at SS, TT and FF in both modes; Liberty setup within 0.00 ps and clock-to-output within 1.62 ps (`fill_req_tile[18]` at SS) of flat timing | `check_views` in run 13, on run 12's database |
| scan chains | 16, every chain delivers | 16 chains, longest 575, all pass | `scan_shift` on the final netlist |

Timing through the SRAMs, their power and the static drop rest on the SRAM model, which has typical
timing only and no layout, so those figures are estimates.

## Release 1.0

Release 1.0 is the commit "Release 1.0: run 12's database signed off, its views read back"
(5d0b31f729005f0ef22d6e768fecee0015b419e1) on main. The repository carries no tag for it, so it is
checked out by its hash (`git checkout 5d0b31f`), or found by its message with
`git log -F --grep "Release 1.0: run 12"`. Its database is run 12's, built by
`make signoff` at commit "Power grid: a strap pair at each end of the row regions that a pad
reaches, pending list emptied" (SIGNOFF PASS, every own script passing). Between that commit and
the release only the view scripts, the views' read-back, the synthesis copy rule of `flow/flow.mk`
(which keeps an unchanged netlist's date), `scripts/layout_image.py` and the documents changed, so
`make signoff` at the release rebuilds the same database.

| item | result |
|---|---|
| `make signoff`, run 12 | SIGNOFF PASS, 28 passed; reset_x, flow, signoff, power_sources, check_layout, check_clocks, scan_shift, views: 8 of 8 passed; 8,433 s at 12 threads |
| `signoff run signoff/malbork_csf.toml --release` on run 12's build | SIGNOFF PASS, 29 passed (the record item among them, against run 12's `runs/signoff.csv`); not applicable: frozen, antenna, rebuilt, levels, faults |
| `make views` at the release, from run 12's `final.odb` | GDS, LEF (580 signal pins, VDD and VSS on 19 M9 straps each, M1 to M7 obstructed except the keep-out on M1 to M4, M8 only the grid's shapes), Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, SDC for func and shift at each corner, the scan chain list |
| `make check_views` on those views | all checks pass at SS, TT and FF in both modes; Liberty setup within 0.00 ps and clock-to-output within 1.62 ps of flat timing (`fill_req_tile[18]`); `make check_views_selftest` fails on a LEF without `fill_data[17]` and a Liberty 20 ps off, as it must |
| `make signoff` at the release scripts on a copy of run 12's `build/flow` (run 13, [runs/r13_release_signoff.rst](runs/r13_release_signoff.rst)) | signed off: 9 of 9 steps passed, `check_views` among them; SIGNOFF PASS, 29 passed; synthesis reran with the same netlist and no later stage ran; 3,861 s |
| the derivative's scripts on run 12's database (a copy of its `build/flow`, run 17's record) | `make final` at commit "Derivative: feed points regenerated from the turned grid; ECO takes the driver of any pin at 300 ps of slew or more to SLVT" (d6ef533) reran synthesis, the grid and the ECO, whose scripts had changed, and gave run 12's `synth.v`, `pdn.odb`, `eco.odb` and `final.odb` byte for byte; the GDS differs only in its time stamps |
| `make views check_views` at commit "Merge main into s8-views" (a615030) on that database | all checks pass at SS, TT and FF in both modes: Liberty setup and hold within 0.00 ps, clock-to-output within 0.12 ps of flat timing; cell, module and GDS cell names as in `flow/release_view_names.txt`. The Liberty's output tables are now measured on the parasitics, so they differ from the released ones; every other view is byte for byte the same, the SPEF but for its date |
| `signoff run signoff/malbork_csf.toml --release` at a615030 on that database | SIGNOFF PASS, 29 passed, the record item against run 12's figures among them |
| the derivative's grid and tree changes (commit cd98da3) for 8 lanes | the flow to the tree step at 3 threads at d6ef533 and at cd98da3 gave the same `synth.v`, `pdn.odb`, `resize.odb`, `stitch.odb` and `cts_tree.odb` byte for byte (`place.odb` differs in two instances' records, which the repair's legalization removes; run 18's record). The scripts of later stages, and the ECO's port hold step of the following commits, act only at 16 lanes. Run 12's build was lost with the machine that held it, so release 1.0's database was not rebuilt at these commits |
| run 20: release 1.0's database rebuilt from an empty build folder at commit 3eb848a (the scripts of release 1.1), `make final THREADS=12` ([runs/r20_release_rebuild.rst](runs/r20_release_rebuild.rst)) | the flow 5,931 s of work; the congestion picture of global routing byte for byte run 12's, detailed routing's violation counts (12,888, 2,058, 0) and the ECO's report (14 clock cells trimmed, 942 swaps, clk setup +8.4 ps at SS, hold +2.2 ps at FF) as run 12's. `signoff run signoff/malbork_csf.toml --release` on it: **SIGNOFF PASS**, 29 passed, the record item against run 12's figures among them (setup +8.416 ps, hold +2.185 ps, 70.12 mW, drop 2.374% / 2.369%). The own steps of `make signoff` were not rerun on it |
| `.ci/run` on a fresh clone, empty HOME | 8 of 8 steps passed in 16 min 27 s (987 s, THREADS=8) at the release commit, against the 20-minute aim (17 min 45 s at commit "README: signed off at run 12, release 1.0 section with the --release verdict and the views read back") |

The views are described in the integration notes, section Hand-off views. They are built in
`build/views` and are not committed.

## Release 1.1

Release 1.1 holds both variants at one set of scripts: release 1.0's 8-lane block `malbork_csf`
and the 16-lane derivative `malbork_csf_x16`. It is the commit "Release 1.1: malbork_csf and
malbork_csf_x16, both rebuilt from an empty build folder at one set of scripts"
(3079d847a28c5264273e0363a11d51fdf4e2c173) on main. No tag marks it, so it is checked out by its hash
(`git checkout 3079d84`) or found with `git log -F --grep "Release 1.1:"`. Both variants were built from an empty build
folder at the scripts of commit "ECO at 16 lanes, port hold step: endpoints under the 2 ps hold
floor, the capture register's faster twin as a last candidate" (7eb9a69), through a clone of commit
3eb848a, after which only documents, records and the pending list changed. After release 1.1,
main carries one change of the derivative's tree step (16 lanes only), the fourth attempt at
clk's insertion, judged to global routing in run 21 and not yet in a full run.

| item | `malbork_csf` (8 lanes, release 1.0) | `malbork_csf_x16` (16 lanes) |
|---|---|---|
| clean build | run 20: `make final THREADS=12` from an empty build folder, 5,931 s of work; the same database as run 12's by every figure compared ([runs/r20_release_rebuild.rst](runs/r20_release_rebuild.rst)) | run 19: `make signoff LANES=16 THREADS=12 RECORD=1` from an empty build folder, 11,787 s; its databases byte for byte those of run 18's second pass ([runs/r19_x16_clean_signoff.rst](runs/r19_x16_clean_signoff.rst)) |
| `signoff run` | run 12: SIGNOFF PASS, 28 passed | run 19: SIGNOFF PASS, 28 passed (record written, not compared) |
| `signoff run ... --release` | run 20: **SIGNOFF PASS**, 29 passed, none of the command's checks open | run 19: **SIGNOFF PASS**, 29 passed, none of the command's checks open (the own `check_clocks` is not one of them) |
| own steps | run 12 (every own step passing); run 20 ran the flow and the release check only | 8 of 9 passed; `check_clocks` open on clk's insertion at SS, 309.7 ps against 300 ps (`signoff/pending`) |
| views and their read-back | run 13 and the row of a615030 above | run 19: all checks pass at SS, TT and FF in both modes under `malbork_csf_x16`; setup and hold within 0.00 ps, clock-to-output within 0.20 ps |
| closed | everything in the section Targets and results | everything in the derivative's table but clk's insertion |
| open | nothing of the sign-off; the weaknesses under Open items | clk's insertion at SS; thin margins (hold +0.75 ps at FF, setup +4.0 ps at SS); the weaknesses under Open items |
| `.ci/run` on a fresh clone of the release commit, empty HOME | 9 of 9 steps passed in 18 min 1 s (1,081 s, THREADS=8) | the same run: the derivative's lock, design and bench among its steps (54 s) |


## The 16-lane derivative

`malbork_csf_x16` is the same design at 16 tap lanes, the planned lane count, which takes one
interior lookup per clock on cache hits. The macro `CSF_TAP_LANES` sets the top's lane count, and
`make ... LANES=16` builds the derivative into `build/x16` under `signoff/malbork_csf_x16.toml`,
which includes the locked limits of that name. Release 1.0 builds as before. Run 19, `make signoff
LANES=16 THREADS=12 RECORD=1` from a clean checkout with an empty build folder at the scripts of
release 1.1, gave **SIGNOFF PASS** (28 passed) and `signoff run signoff/malbork_csf_x16.toml
--release` on its build gave **SIGNOFF PASS**, 29 passed, the record item among them. Of the project's own steps, 8 of 9 passed;
`check_clocks` is open on clk's insertion budget at SS (309.7 ps against 300 ps), listed in
`signoff/pending` with its cause after three attempts, so `scripts/signoff.sh` ends "not signed
off". Every other target of the derivative is met.

Figures come from run 19 at commit "README: .ci/run at 8302373, 9 of 9 in 19 min 49 s" (3eb848a),
whose scripts are those of commit "ECO at 16 lanes, port hold step: endpoints under the 2 ps hold
floor, the capture register's faster twin as a last candidate" (7eb9a69), unless the row names
another source (record [runs/r19_x16_clean_signoff.rst](runs/r19_x16_clean_signoff.rst)). Run 19's
databases are byte for byte those of run 18's second pass (record
[runs/r18_x16_closure.rst](runs/r18_x16_closure.rst)), which had given the same figures on a copy
of run 18's routed database.

![derivative, final database, run 19](runs/r19_final_units.png)

The derivative's final database of run 19, the units coloured, the SRAMs, the keep-out and both
regions outlined (`make unit_map LANES=16 UNIT_MAP_STAGE=final`).

| target | limit | measured | source |
|---|---|---|---|
| lanes, as the bench reads them from the block | at least 16 | 16 | sign-off goals |
| hit throughput, relative to one lookup per 16/lanes clocks | at most 1.0 | 1.0 (2,399 clocks for 2,399 intervals) | sign-off bench, `+test=workload` |
| latency, accepted to result valid, interior hit | 22 edges | 22 | same |
| testbench on RTL, on the synthesized and final netlists | all pass | all pass; the RTL assertions pass in all eleven runs (`make assertions LANES=16`) | sign-off bench and gatesim |
| mutants, all modules / control logic | 85% / 70% | 28 of 30 / 18 of 20; survivors 7, 99 and 106 proved equivalent, 14 not equivalent, as for release 1.0 | sign-off mutants; `make mutant_proofs LANES=16` (verification document) |
| cells (planned about 50,000) | locked bar 100,000, at most 150,000 | 124,780 synthesized, 133,398 after the tree and the ECO | sign-off size, `check_layout` |
| die area | at most 48,295 um2 (locked goal) | 245.700 x 196.560 um, 48,294.79 um2 (core 241.380 x 192.240 um) | sign-off goals |
| crossbar and tags regions | in the middle band, clear of the keep-out's halo | crossbar x = -29.1 to +10.0 um over the band, tags east of it and north of the keep-out | `regions.log` |
| setup, extracted, func and shift, SS / TT / FF | not negative | +4.0 / +118.1 / +171.2 ps in func (run 18's first pass, before the ECO's port hold step: +3.6 / +117.9 / +169.3 ps); shift over +2.20 ns | sign-off slack |
| hold, extracted, func and shift, SS / TT / FF | not negative | +10.2 / +6.3 / +0.75 ps, both modes, the worst at FF a bank's write data into its SRAM (run 18's first pass, before the ECO's port hold step: -2.84 ps at FF, `scan_in[11]` to the scan input of `u_front_end/u_project/s8_depth[0][36]`) | same |
| slew, capacitance, fanout | Liberty's limits | pass: worst slew 298.9 ps of 320 ps (run 17: 323.1 ps) | sign-off electrical |
| clock insertion and skew at SS, late arrival, no derates | under 300 ps and 40 ps | **fails insertion on clk**: 278.5 to 309.7 ps, skew 31.2 ps, the latest sink bank 0's SRAM clock pin; aclk 282.0 to 299.2 ps, skew 17.2 ps, passes | `check_clocks` |
| SLVT share of cells | at most 32% | 9.68% of 133,398 | `check_layout` |
| starting and final utilization | 46% | 46.15% placed, 48.25% final | `check_layout` |
| keep-out, layers, pin sides | no cells or M1-M4 shapes; signals M1-M7, grid M8-M9 | all pass | `check_layout` |
| global routing overflow | zero at 46% | 0 | `grt.log` |
| detailed routing | no violation | 0 (63 minutes at 12 threads, 40.5 GB peak of 47) | `drt.log` |
| DRC, LVS, routing, placement, macros, grid, lock | pass | pass | sign-off |
| static IR drop | at most 3% | 2.5719% VDD (18.0 mV), 2.8187% VSS (19.7 mV); run 17: 3.084% VDD | sign-off ir |
| power on the workload | recorded | 74.69 mW (48.82 mW in the SRAMs, 11.82 mW in the clock network; run 16: 76.1 and 13.2 mW) | sign-off power |
| views read back (`make check_views LANES=16`) | within 5 ps of flat timing | all pass at SS, TT and FF in both modes, under the cell name `malbork_csf_x16`: setup and hold within 0.00 ps, clock-to-output within 0.20 ps (`fill_req_tile[9]` fall at SS); no netlist module and no differing GDS cell shares a name with release 1.0's views | `check_views` |
| scan chains | 16, every chain delivers | 16 chains, all deliver | `scan_shift` |

Closed for the derivative: function at 16 lanes with its goals, the outline, the regions, placed
timing, setup and hold after extraction at every corner, slew and load, the static drop on both
rails, aclk's insertion, routing, DRC, LVS, the views and their read-back, all from one clean run
(run 19). Open, in `signoff/pending` with its figure and cause: clk's insertion at SS, best figure
309.7 ps (runs 17 to 19), after three attempts: bank 0's SRAM clock pin stands 33.9 um from the
nearest leaf buffer and its clock arrives 10 ps after the latest register, with every cell above it
already at SLVT, so the ECO's trim has nothing left to move. A fourth attempt is in the tree step's
script after release 1.1 (16 lanes only) and has not been in a full run: an SRAM clock that still
comes after the latest register moves its buffer to the upper tree buffer's input net, beside that
buffer. On run 19's placement it put banks 0 and 1 at 339.8 and 329.4 ps against the registers'
mean of 340.3 ps at the tree step, the latest register 1.1 ps later, and global routing kept
overflow 0 with setup as good or better in every group, clk hold at FF 4.8 ps worse (run 21,
[runs/r21_x16_sram_clock_trial.rst](runs/r21_x16_sram_clock_trial.rst)). The next clean
`make signoff LANES=16` decides it. For release 1.0 nothing of the sign-off is open (section
Open items).

`.ci/run` on a fresh clone of release 1.1 (3079d84) with an empty HOME: 9 of 9 steps passed in 18
min 1 s at THREADS=8, the derivative's lock, design and bench among them (54 s), beside a trial of
the derivative's tree step at 12 threads for part of the time. Earlier, at commit "Pending: the
derivative's hold rows removed" (8302373), 19 min 49 s at THREADS=4. At commit 0646933, with the
derivative's tree-step change of run 21, 9 of 9 in 16 min 16 s at THREADS=8.

## RTL freeze

The RTL is frozen at the commit "Clock gates read their own copy of the stall register" (see the
specification, section RTL freeze). Run 08's misses are answered by the flow, not by the RTL. From
that commit on, an RTL change needs a reason from a report, a review or a failing test, named in
its commit. The die outline held from here on is 236.925 x 189.540 um, 44,906.76 um2 (core
232.578 x 185.220 um), from run 08's floorplan at 46% starting utilization.

One RTL change followed the freeze, for the derivative: the default of the top's `TAP_LANES` now
comes from the macro `CSF_TAP_LANES` (8 when it is not defined), in commit "Derivative
malbork_csf_x16: lane count from the macro CSF_TAP_LANES, LANES=16 builds into build/x16". The
reason is the design review's finding that the lane count never reached the RTL, so every tool built
8 lanes for the derivative (design review, R11). Release 1.0's synthesized netlist is byte for byte
the same after it (run 14).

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
| `make ci` | the landing checks (`scripts/ci.sh`). For the 8-lane block: lock, design, bench, coverage and mutants; the four-state reset check; the RTL assertions; the vectors against the generator; the flow through placement; `signoff run --early` on the placed database; the floorplan and scan check; the IR-drop feed points against the grid. For the 16-lane derivative `malbork_csf_x16`: lock, design and bench only, not its flow; its goals are judged in `make signoff LANES=16`, since the die-area goal needs a layout |
| `make bench`, `make mutants`, `make assertions`, `make reset_x` | the function checks one at a time |
| `make model` | both Murphi models (outside CI, about two minutes) |
| `make mutant_proofs`, `make mutant_compare` | the formal proofs of surviving mutants 7, 99 and 106, and the port comparison of mutant 14 (outside CI, about ten minutes) |
| `make vectors` | regenerates `tests/cases` from the reference model |
| `make synth floorplan scan pdn place resize report stitch cts grt drt eco final` | the flow stages, each from the previous stage's database in `build/flow` (`build/x16` with `LANES=16`); a stage reruns when its scripts or settings change |
| `make views` | GDS, LEF, Liberty (one corner a session) and SPEF per corner, netlist, and SDC by mode and corner, into `build/views` |
| `make check_views` | the views read back: the cell name in every view, module and GDS cell names against release 1.0's views, pins alike in LEF, Liberty and netlist and on their planned edges, both SDC modes on a wrapper of the block, Liberty setup, hold and clock-to-output figures within 5 ps of flat timing at each corner |
| `make check_layout`, `make check_clocks`, `make scan_shift`, `make check_power_sources` | the project's own checks on the final database and netlist |
| `make unit_map` | where each unit lies: the cells coloured by unit (`scripts/unit_map.py`) and each unit's cell count, area, central 90% box and centroid (`scripts/unit_map.tcl`), from the database `UNIT_MAP_ODB` (only read), by default that of `UNIT_MAP_STAGE` (`place`), into `reports/` of the build folder; `UNIT_MAP_STAGE=final` also draws the fillers and decaps, outlines the SRAMs and counts the ECO's swapped cells by group; `LANES=16` for the derivative |
| `make signoff` | the flow to GDS, the whole `signoff` run and the own checks (`scripts/signoff.sh`); `RECORD=1` also writes `runs/signoff.csv`; `LANES=16` for the derivative, whose own steps are listed in `signoff/pending` with the suffix `_x16`; measured times below |

| `make signoff THREADS=12` | build folder at the start | total | flow | detailed routing |
|---|---|---|---|---|
| release 1.0, run 12 | empty | 8,433 s | 5,855 s | 3,065 s, 36.0 GB peak |
| release 1.0, run 13 | a copy of run 12's `build/flow` | 3,861 s | 213 s, synthesis only | not run |
| derivative, run 16 (`LANES=16`) | empty | 13,672 s | 9,229 s | 5,081 s, 41.0 GB peak |
| derivative, run 18 (`LANES=16`) | empty | 10,061 s | 6,054 s | 3,353 s, 41.0 GB peak |
| derivative, run 19 (`LANES=16`) | empty | 11,787 s | 7,204 s | 3,766 s, 40.5 GB peak |
| release 1.0, run 20 (`make final`, then `--release`) | empty | flow and `--release` only | 5,931 s | 2,862 s, 36.4 GB peak |

A clean `make signoff THREADS=12` of release 1.0 at commit "Grid trials: end pairs named as the fourth
change to the grid" (08e05fe) took 12,755 s, with 4,688 s in detailed routing, and gave every figure
equal to run 12's.

`build/` holds every generated file and is never committed. Runs repeat exactly at a fixed thread
count, set by `THREADS` (8 by default); runs 10 to 12 ran at 12. The ECO stage sits between detailed
routing and the final stage.

## Open items

For release 1.0 nothing of the sign-off is open; the derivative's open items are listed in its
section above and in `signoff/pending`. These weaknesses remain for both:

- Mutant 14 survives and is not equivalent: in the reset_core run it changes `res_data` at edges
  where `res_valid` is low, which no run checks. Mutants 7, 99 and 106 are proved equivalent by SBY,
  7 and 106 under the coordinate bound of a lookup that is not null, which is assumed from the
  specification and not proved on the front end (verification document, section Coverage and
  mutants).
- Hold at FF closes by +2.2 ps and setup at SS by +8.4 ps, the ECO's own target. The derivative has
  less: run 16 gave +2.1 ps of hold at FF, run 17 +0.3 ps, run 18 missed by 2.84 ps on one
  input-port path, and run 19, with the ECO's port hold step, holds +0.75 ps at FF with setup at SS
  +4.0 ps, under the ECO's own +8 ps target. A block-level integration with its own derates has
  little room (integration notes, section Hand-off views).
- At 16 lanes the tags group loses 71 ps of setup at SS between the repair and extraction (runs 18 and 19;
  92 ps in run 17), and the ECO then takes about 3,300 cells to SLVT to close it. In run 17 the worst
  path before the ECO ran through a chain of weak buffers that broadcasts the pass key across the
  tags region; the cause is not fixed.
- The Liberty views hold nominal delays, as the model writer sets the constraints' derates aside, and
  `make check_views` compares setup, hold and clock-to-output figures against flat timing without
  derates.
- The design came to about 113,000 cells against the planned 50,000, mostly in the front-end
  arithmetic (run 01); the derivative to about 125,000.
- The bench prints the latency and interval figures that the goals read only from the RTL run; on
  the netlists the runs pass but those figures are not compared.
