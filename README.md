# Khulna-IME

Khulna-IME is the LTE CSI interference measurement engine of a four-carrier handset modem. It takes the CSI-IM
and NZP CSI-RS resource elements of one carrier at a time from the FFT, subtracts the reconstructed neighbor CRS
or the serving channel times the pilot, sums the 2x2 covariance of the residual per carrier, CSI process and
subband in saturating 36-bit accumulators, filters it over subframes, and reports the SINR of both serving ports
in signed Q7.8 dB. It is one flat ASAP7 block (`ime`) at 1105.92 MHz with eight SRAM macros. The specification
is in doc/spec.rst and doc/interface.rst.

![Placement of run main_eco, cells colored by unit](doc/images/placement.png)

![Signal routing of run main_eco on M2 to M7](doc/images/routing.png)

Both pictures are drawn by `make pictures RUN=main_eco` (scripts/picture.py) from the final database of run
`main_eco`. The placement shows each macro outlined and named, the standard cells colored by unit and the pins
by edge, and the routing shows the signal wires by layer.

The block has one covariance lane (`LANES` = 1), the count nearer the size estimate at trial synthesis, and
takes one RE per cycle. The RTL was frozen for it at commit a067131, and flow/outline.mk holds the outline
derived from that netlist, a 181.44 x 120.96 um die (21,947 um2), which sign-off holds as a goal. The two-lane
layout of the earlier runs (the run records "Third pass" and "Clean rebuild of the signed-off layout") is a
record of that variant and is not the release.

**Sign-off.** `make signoff RUN=main_eco SIGNOFF_ARGS=--record` on run `main_eco` (an ECO round on run
`main`, a clean synthesis of RTL commit 0fd02d1 to GDS) ended SIGNOFF PASS, with 28 checks passed and none
failed in both modes at both corners; frozen, antenna, rebuilt, levels, faults and record had nothing to judge.
runs/signoff.csv holds its figures. The project's scripts passed: scripts/xcheck.sh, scripts/scan_shift.sh,
scripts/targets.sh (the clock targets among them) and scripts/exceptions.sh. No item is pending.

## Targets and results

All figures come from run `main_eco` and the sign-off command on it, except where another source is named.
The run record "One lane: freeze, outline and layout" in runs/ describes the runs.

| Target | Specification | Measured | Source |
|---|---|---|---|
| REs per cycle, workload | at least 1.0 | 1.0101 | bench, `+test=workload` |
| Cycles per SINR pair | at most 8.0 | 8.0 | bench, `+test=workload` |
| Bit-exact against the model | all runs | 12 of 12 runs pass | signoff bench |
| Line and branch coverage | 90% | 99.3% of lines, 98.3% of branches | signoff coverage |
| Mutants caught | 85% of all, 70% in control | 28 of 30, 18 of 20 (survivors 23, 32, 92 and 106, listed below) | signoff mutants |
| Setup at SS 0.63 V 100 C, 904.2 ps | slack at least 0 | +13.4 ps | signoff slack |
| Hold at SS, TT and FF | slack at least 0 | +2.9 ps (FF) | signoff slack |
| Slew, capacitance | Liberty limits | no pin over (worst slew 0.279 ns of 0.32) | signoff electrical |
| Clock slew | at most 60 ps at TT | 38.4 ps | signoff clocks |
| `clk` register skew at SS | at most 50 ps | 49.0 ps (291.6 to 340.6 ps) | scripts/targets.sh |
| `clk` macro clock pins at SS | 30 to 80 ps after the registers' mean, at most 30 ps apart | 56.9 to 78.2 ps, 21.3 ps apart | scripts/targets.sh |
| Cells | at most 100,000 | 71,454 at synthesis | signoff size |
| Die | 181.44 x 120.96 um, 21,947 um2 | 21,947 um2 | signoff goals |
| SLVT share | at most 35% | 17.6% | scripts/targets.sh |
| Starting utilization | 56% | 56.1% | scripts/targets.sh |
| Gate-level simulation, synthesized and final netlist | all runs | 24 of 24 | signoff gatesim |
| Equivalence with the synthesized netlist, crossings, clocks, constraints | pass | pass | signoff |
| Final netlist against the RTL | pass | pass; 8,687 of 8,883 registers proved, no difference in 64 random runs | signoff rtl |
| DRC | no class beyond a stock block's | pass | signoff drc |
| LVS and routing | clean | pass | signoff lvs, routing |
| Power at the workload (estimate, 2.5 mW a macro) | recorded | 42.7 mW (21.1 mW in the macros) | signoff power |
| Static IR drop (estimate, 2.5 mW a macro) | at most 3% per rail | 2.90% VSS, 1.84% VDD | signoff ir |
| Scan shift through every chain | all chains | 8 of 8 chains pass | scripts/scan_shift.sh |
| No unknown control output after reset | none | none | scripts/xcheck.sh |
| Timing exceptions cover only what they name | all | 6 of 6 in each mode | scripts/exceptions.sh |

Throughput, coverage and mutants are independent of the layout.

### Changes after freeze

The RTL was frozen at a067131. These changes followed:

| Commit | Change | Reason |
|---|---|---|
| 0fd02d1 | With one lane the accumulate stage holds the first RE's products until the second's arrive and writes the set once a beat | the one-lane RTL clamped each RE on its own, where the specification clamps a beat's sum once; the saturation run's new beats of opposite signs fail on a067131 |
| 64a4227 | `ime_sinr`, `ime_gold`, `ime_residual` and `ime_cov_lane` each sit behind their own `ime_clock_gate`, opened by their valid or busy state and the synchronized reset; records and cycle counts are unchanged | review finding: the specification's Clock gating and the requirement of clock gating throughout; about 2,500 of the 3,147 ungated compute register clock pins sat in these four units |

## Known weaknesses

- The macro clock pins of `clk` meet their 80 ps offset with 1.8 ps to spare, only after the ECO round gave
  their gates ICGx5 and ICGx8DC cells and took out the leaf buffers. The gates still hang on register leaves
  when the tree is built, so a new tree must be checked again.
- The register skew of `clk` meets its 50 ps with 1.0 ps to spare, hold at FF has 2.9 ps, and the VSS drop meets
  its 3% with 0.1% to spare.
  Both would move with a new floorplan or another bump pattern.
- Four mutants survive. 23 (`u_ce_buf.fetch_previous` stuck at 0) changes only when the filter's reads get the
  serving macro, which the specification leaves free. 32 (`read_pointer[0]` stuck at 0 in the snapshot FIFO's
  wrap test) can never differ, since the pointer never reaches 5, though the proof did not finish. 92
  (`set_rb_count` loaded outside SEALED) and 106 (`u_ce_buf.lines_loaded` stuck at 1) change nothing visible,
  by the reasoning in the run record "Third pass". No test answers them.
- Timing on paths through the macros rests on the macros' typical-only views, and macro power on the stated
  2.5 mW per macro, so every power and IR figure is an estimate.
- The SS and FF SPEF hand-off views are the same extraction, since the platform has one set of extraction
  rules.
- The hand-off views are checked for their names, pins, areas and outlines (scripts/handoff_check.py) and for
  clock arcs at each corner, but no parent design has timed the block from its timing models.

## Tools

The project needs the sign-off command `signoff` installed on the machine; only its SIGNOFF PASS counts as
signed off. It also uses OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module ($PYTHON_EXE), and Python 3.

## Use

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run signoff/ime.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement, `signoff run --early` on the placed database and scripts/check_floorplan.tcl. The other targets:

| Target | Does |
|---|---|
| `make bench` | the testbench through sign-off |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `gds` | the flow stage by stage, each saving its database under build/flow/main |
| `make signoff` | the whole sign-off, then scripts/xcheck.sh, scripts/scan_shift.sh, scripts/targets.sh and scripts/exceptions.sh |
| `make final` | from a clean checkout: `make gds`, `make eco_spef`, `make eco`, then `make signoff` on the ECO run (`main_eco`) |
| `make handoff` | GDS, LEF, netlist, Liberty for SS and FF, SPEF, functional SDC and the SRAM power assumption in build/handoff, then scripts/handoff_check.py on them |
| `make pictures` | the placement and routing pictures in doc/images from the run's final database |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

The clock gate check reads the gate enables inside the design, so it can't be part of the sign-off testbench,
which also runs on the netlists. Run it with `IME_BENCH_TOP=ime_gate_tb tb/run_bench.sh`. It repeats the
testbench's runs and fails a run in which any of 26 clock gates opens during the 300 idle cycles at its end.
The workload run has no such stretch, because its whole activity gives the power. The two status gates are left
out, since the status is sent continuously.

## What was run

Run `main` is a clean synthesis of commit 0fd02d1 to GDS (`make gds RUN=main NUM_CORES=8`), with the
floorplan, clock tree and gate balance of the run record "One lane: freeze, outline and layout". Detailed
routing ended with 0 violations. Sign-off's timing of `main` missed setup by 9.0 ps on 38 endpoints and slew on
53 pins, all behind two high-fanout nets of `u_cdc`, and hold by 0.24 ps at one macro input. `make eco_spef
RUN=main` and `make eco RUN=main` ran the ECO round (flow/eco.tcl with flow/eco_repair.tcl and
flow/eco_clock.tcl, timed with sign-off's SPEF), which split those nets, repaired setup and hold, rerouted to 0
violations and wrote run `main_eco`. `make signoff RUN=main_eco` runs the sign-off command and the project's
scripts on it, and `make handoff RUN=main_eco` writes the hand-off views, which scripts/handoff_check.py passed
(23 items) on the database of the second ECO round. They were not written again for the third. The run records "Clock tree: where the compute clock spreads", "Timing exceptions: what each one
covers" and "Size by unit" in runs/ give the clock tree, the exceptions and the size by unit.
