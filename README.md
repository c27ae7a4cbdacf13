# Khulna-IME

Khulna-IME is the LTE CSI interference measurement engine of a four-carrier handset modem. It takes the CSI-IM
and NZP CSI-RS resource elements of one carrier at a time from the FFT, subtracts the reconstructed neighbor CRS
or the serving channel times the pilot, sums the 2x2 covariance of the residual per carrier, CSI process and
subband in saturating 36-bit accumulators, filters it over subframes, and reports the SINR of both serving ports
in signed Q7.8 dB. It is one flat ASAP7 block (`ime`) at 1105.92 MHz with eight SRAM macros. The specification
is in doc/spec.rst and doc/interface.rst.

![Placement of run main_eco, cells colored by unit](doc/images/placement.png)

![Signal routing of run main_eco on M2 to M7](doc/images/routing.png)

Both pictures are drawn by `make pictures RUN=main_eco` (scripts/picture.py) from the final database of the
release run `main_eco`. The placement shows each macro outlined and named, the standard cells colored by unit and the pins
by edge, and the routing shows the signal wires by layer.

The block has one covariance lane (`LANES` = 1) and takes one RE per cycle. The RTL was frozen at commit
a067131, and flow/outline.mk holds the outline derived from that netlist, a 181.44 x 120.96 um die
(21,947 um2), which the locked limits hold as a goal. Two RTL changes followed the freeze (see below).

**Release 1.0.** The plain `make signoff SIGNOFF_ARGS=--record` in a clean clone with an empty build folder
ended SIGNOFF PASS for run `main_eco`, with 28 checks passed and none failed in both modes at both corners
(frozen, antenna, rebuilt, levels, faults and record had nothing to judge), and every project script passed:
scripts/xcheck.sh, scripts/scan_shift.sh, scripts/targets.sh, scripts/exceptions.sh, the clock gate bench and
scripts/check_floorplan.tcl. `signoff run signoff/ime.toml --release` on the same run ended SIGNOFF PASS with
29 checks and nothing open. runs/signoff.csv holds the figures, and no item is pending. The figures are those of
commit 29d46ac, whose flow the run used (see What was run). Later commits change only documents and reports.

## Targets and results

Every figure comes from the release run `main_eco` (commit 29d46ac, built by the plain `make signoff` in a
clean clone) and the sign-off command on it, except where another source is named. The run records "Release
1.0" and "Release 1.0: timing and static drop by class" in runs/ describe it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| REs per cycle, workload | at least 1.0 | 1.0101 | bench, `+test=workload` |
| Cycles per SINR pair | at most 8.0 | 8.0 | bench, `+test=workload` |
| Bit-exact against the model | all runs | 12 of 12 runs pass | signoff bench |
| Unit clock gates closed when idle | all | 26 of 26 gates closed in the idle stretch of 11 runs | `make gates` |
| Line and branch coverage | 90% | 99.29% of lines, 98.07% of branches | signoff coverage |
| Mutants caught | 85% of all, 70% in control | 28 of 30, 18 of 20 (survivors listed below) | signoff mutants |
| Setup at SS 0.63 V 100 C, 904.2 ps | slack at least 0 | +19.4 ps | signoff slack |
| Hold at SS, TT and FF | slack at least 0 | +6.1 ps at FF (+19.9 ps at SS, +13.5 ps at TT) | signoff slack |
| Slew, capacitance | Liberty limits | no pin over | signoff electrical |
| Clock slew | at most 60 ps at TT | 39.0 ps | signoff clocks |
| `clk` register skew at SS | at most 50 ps | 40.8 ps (319.8 to 360.6 ps) | scripts/targets.sh |
| `clk` macro clock pins at SS | 30 to 80 ps after the registers' mean, at most 30 ps apart | 39.4 to 60.2 ps, 20.8 ps apart | scripts/targets.sh |
| Cells | at most 100,000 | 71,444 at synthesis | signoff size |
| Die | at most 21,947 um2 | 21,947 um2 (181.44 x 120.96 um) | signoff goals |
| SLVT share | at most 35% | 18.2% | scripts/targets.sh |
| Starting utilization | 56% | 56.1% | scripts/targets.sh |
| Gate-level simulation, synthesized and final netlist | all runs | 24 of 24 | signoff gatesim |
| Equivalence, crossings, constraints, exceptions | pass | pass | signoff |
| DRC | no class beyond a stock block's | pass | signoff drc |
| LVS and routing | clean | pass | signoff lvs, routing |
| Power at the workload (estimate, 2.5 mW a macro) | recorded | 38.0 mW (21.1 mW in the macros), against 42.7 mW before the four units were gated | signoff power |
| Static IR drop (estimate, 2.5 mW a macro) | at most 3% per rail | 2.70% VSS, 1.79% VDD | signoff ir |
| Scan shift through every chain | all chains | 8 of 8 chains pass | scripts/scan_shift.sh |
| No unknown control output after reset | none | none | scripts/xcheck.sh |
| Timing exceptions cover only what they name | all | 6 of 6 in each mode | scripts/exceptions.sh |
| Floorplan and scan targets | all | 84 passed, 0 failed | scripts/check_floorplan.tcl |
| Hand-off models against flat timing | within 5 ps | 12 port groups at SS and at FF, within 0.1 ps | scripts/model_check.sh |

Throughput, coverage and mutants are independent of the layout.

### Changes after freeze

The RTL was frozen at a067131. These changes followed:

| Commit | Change | Reason |
|---|---|---|
| 0fd02d1 | With one lane the accumulate stage holds the first RE's products until the second's arrive and writes the set once a beat | the one-lane RTL clamped each RE on its own, where the specification clamps a beat's sum once; the saturation run's new beats of opposite signs fail on a067131 |
| 64a4227 | `ime_sinr`, `ime_gold`, `ime_residual` and `ime_cov_lane` each sit behind their own `ime_clock_gate`, opened by their valid or busy state and the synchronized reset; records and cycle counts are unchanged | review finding: the specification's Clock gating and the requirement of clock gating throughout; about 2,500 of the 3,147 ungated compute register clock pins sat in these four units |

## Known weaknesses

- The register skew of `clk` meets its 50 ps with 9.2 ps to spare. Most registers now sit behind unit
  gates, so only 584 stay on the ungated tree, which is sparse. Its synchronizers in `u_cdc` and
  `u_reset_sync` arrive last and set the skew. The tree builder also hung one of them (`u_cdc/copy_req`) on a
  trunk 87 um from its driver, which the ECO round moves to a leaf.
- The macro clock gates meet their window through the tree stage's choice of net and up to three BUFx4 delay
  buffers each, measured on placement parasitics. The window is judged again on the extraction by
  scripts/targets.sh.
- Hold at FF has 6.1 ps of slack. The ECO round times with sign-off's SPEF of the run before it, so wires that it
  reroutes are timed with their old parasitics, and its hold margin of 15 ps covers that.
- Four mutants survive. 23 (`u_ce_buf.fetch_previous` stuck at 0) changes only when the filter's reads get the
  serving macro, which the specification leaves free. 31 (`read_pointer[0]` stuck at 0 in the snapshot FIFO's
  wrap test) can never differ, since the pointer never reaches 5, though the proof did not finish. 92
  (`set_rb_count` loaded outside SEALED) and 106 (`u_ce_buf.lines_loaded` stuck at 1) change nothing visible,
  by the reasoning in the run record "Third pass". No test answers them.
- Timing on paths through the macros rests on the macros' typical-only views, and macro power on the stated
  2.5 mW per macro, so every power and IR figure is an estimate. The VSS rail has 42 feed points against 54 on
  VDD under the assumed bumps, and its drop peaks in the north-west corner, far from any VSS bump.
- The hand-off models are measured with the drivers and loads of the port budgets. With a stronger driver on
  every input, they read up to 11.2 ps more output hold slack than flat timing at SS (run record "Timing
  models against flat timing"). No parent design has timed the block from them.
- The SS and FF SPEF hand-off views are the same extraction, since the platform has one set of extraction
  rules.
- Until commit 91bd1a2 the clock scripts read sign-off's SPEF with its divider set, which left every tree net
  behind a clock gate unannotated. The clock figures of earlier records were read so, and the run record
  "Clock tree: where the compute clock spreads" gives them again.

## Tools

The project needs the sign-off command `signoff` installed on the machine; only its SIGNOFF PASS counts as
signed off. It also uses OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module ($PYTHON_EXE), and Python 3.

## Use

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run signoff/ime.toml --only lock,design,bench,coverage,mutants`, the clock gate bench, the
flow through global placement, `signoff run --early` on the placed database and scripts/check_floorplan.tcl.
The other targets:

| Target | Does |
|---|---|
| `make signoff` | the release from a clean checkout: run `main` to GDS, sign-off's extraction of it, the ECO round, and the sign-off of the ECO run `main_eco` with every project script, all at 8 threads (about 2.5 hours); `make final` is the same |
| `make signoff-run RUN=NAME` | the sign-off command and the project's scripts on a run as it stands; `SIGNOFF_ARGS` passes `--record` or `--release` |
| `make bench`, `make gates` | the testbench through sign-off, and the clock gate bench |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `gds` | the flow stage by stage, each saving its database under build/flow/main |
| `make eco_spef`, `make eco` | sign-off's extraction of `main` and the ECO round on it, which writes run `main_eco` |
| `make synth RUN=lanes2 LANES=2` | the two-lane variant, for the run record "Size by unit" |
| `make handoff` | the hand-off views of `main_eco` in build/handoff, then scripts/handoff_check.py and scripts/model_check.sh on them |
| `make pictures` | the placement and routing pictures in doc/images from the run's final database |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

Each stage depends on a stamp of its sources' content, so a fresh checkout of the same files starts no stage
again. The clock gate bench reads the gate enables inside the design, so it can't be part of the sign-off
testbench, which also runs on the netlists. It fails a run in which any of 26 clock gates opens during the
300 idle cycles at its end. The workload run has no such stretch, because its whole activity gives the power,
and the two status gates are left out, since the status is sent continuously.

## What was run

The release was built in a clean clone with an empty build folder, linked outside the clone, by
`make signoff SIGNOFF_ARGS=--record` at commit 36fb9ec (8 threads). It synthesized RTL 64a4227 to 71,452
cells and took run `main` to GDS with 0 router violations and no global-route overflow. Sign-off's extraction
of `main` met the clock targets before any ECO (register skew 46.6 ps, macro clock pins 39.2 to 59.9 ps after
the registers' mean). The ECO round and its sign-off then ran three times in the same clone and folder, since
sign-off of the first two ECO runs failed:

| Commit | ECO round | Sign-off of `main_eco` |
|---|---|---|
| 36fb9ec | slew, setup and hold repair with 8 ps of hold margin | clock slew 72.1 ps at TT at `u_cdc/copy_req`, which the tree builder hung on a trunk 87 um from its driver |
| 17563a5 | moves that register to a leaf 13 um away | hold at FF -0.14 ps at one macro input, after the trunk was rerouted |
| 29d46ac | hold margin 15 ps | SIGNOFF PASS with 28 checks, and every project script passed |

The later commits change only flow/eco_repair.tcl among the flow's sources, so make redid only the ECO round
and the sign-off each time, by the stage stamps. A second clean build from an empty folder at the final commit
was not run. `signoff run signoff/ime.toml --release` ran on the same run, and it ended SIGNOFF PASS with 29 checks and nothing open, and `make handoff`
wrote the views from it, and scripts/handoff_check.py (31 items) and scripts/model_check.sh (12 groups at each corner) passed on them. CI (`.ci/run`, empty HOME) passed on a fresh clone of e7c7fa2 in
14 minutes.

The run records "Release 1.0", "Release 1.0: timing and static drop by class", "Timing models against flat
timing", "Clock tree: where the compute clock spreads", "Timing exceptions: what each one covers" and "Size by
unit" in runs/ give the details. scripts/path_classes.tcl, scripts/ir_peaks.py, scripts/clock_spread.tcl and
scripts/pin_spans.tcl are reports for those records and check nothing.
