# Khulna-IME

Khulna-IME is the LTE CSI interference measurement engine of a four-carrier handset modem. It takes the CSI-IM
and NZP CSI-RS resource elements of one carrier at a time from the FFT, subtracts the reconstructed neighbor CRS
or the serving channel times the pilot, sums the 2x2 covariance of the residual per carrier, CSI process and
subband in saturating 36-bit accumulators, filters it over subframes, and reports the SINR of both serving ports
in signed Q7.8 dB. It is one flat ASAP7 block (`ime`) at 1105.92 MHz with eight SRAM macros. The specification
is in doc/spec.rst and doc/interface.rst.

![Layout of run main_eco at M2 to M7](doc/images/layout.png)

The picture is drawn by scripts/picture.py from the GDS of run `main_eco` (RTL commit 5748676). The upright
lines are the M7 supply straps; the two blocks along the top edge are the estimate and filter-state macros.

**The block is signed off.** `signoff run signoff/ime.toml -D run=main_eco --record` on run `main_eco` ended
SIGNOFF PASS, with 28 checks passed and none failed; frozen, antenna, rebuilt, levels, faults and record had
nothing to judge. No item is pending. A release run on commit 8fd4723 (`signoff run signoff/ime.toml -D
run=main_eco --release`) then ended SIGNOFF PASS with 29 checks passed, the record among them (20 of 20
figures within their bounds of the recorded values). The sign-off run read the files of the commit that records its figures
in runs/signoff.csv; the layout was built from the RTL of commit 5748676, which no later commit changes.

`make final RUN=main NUM_CORES=8` then rebuilt the layout from commit db1b5a0 on a new machine with an empty
build folder, in 2 hours 44 minutes, and its sign-off ended SIGNOFF PASS with 29 checks, every recorded figure
the same (the run record "Clean rebuild of the signed-off layout" in runs/). A release run on commit f45ed7a
ended SIGNOFF PASS with 29 checks.

## One lane

The block now has one covariance lane (`LANES` = 1), the count nearer the size estimate at trial synthesis,
and takes one RE per cycle. The RTL was frozen for it at commit a067131, and flow/outline.mk holds the outline
derived from that netlist: a 181.44 x 120.96 um die (21,947 um2) and a 179.28 x 118.80 um core (the run record
"One lane: freeze, outline and layout" in runs/). The figures in the table below are still those of the
two-lane layout `main_eco` until the one-lane layout is signed off.

## Targets and results

All figures come from run `main_eco` (an ECO round on run `main`, a clean synthesis of RTL commit 5748676 to
GDS) and the sign-off command on it, except where another run is named. The run record "Third pass" in runs/
describes the runs, and runs/signoff.csv holds the recorded figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| REs per cycle, workload | at least 2.0 | 2.0 | bench, `+test=workload` |
| Cycles per SINR pair | at most 8.0 | 8.0 | bench, `+test=workload` |
| Bit-exact against the model | all runs | 12 of 12 runs pass | signoff bench |
| Line and branch coverage | 90% | 99.3% of lines, 98.2% of branches | signoff coverage |
| Mutants caught | 85% of all, 70% in control | 29 of 30, 17 of 20 (survivors 25, 92, 104 and 106, listed below) | signoff mutants |
| Setup at SS 0.63 V 100 C, 904.2 ps | slack at least 0 | +12.1 ps | signoff slack |
| Hold at SS, TT and FF | slack at least 0 | +8.1 ps (FF) | signoff slack |
| Slew, capacitance | Liberty limits | no pin over (worst slew 0.286 ns of 0.32) | signoff electrical |
| Clock slew | at most 60 ps | 52.2 ps | signoff clocks |
| Cells | at most 100,000 | 82,968 at synthesis | signoff size |
| SLVT share | at most 35% | 21.2% | scripts/targets.sh |
| Starting utilization | 56% | 55.9% | scripts/targets.sh |
| Outline | 3:2 | 181.44 x 120.96 um die, 179.28 x 118.80 um core (one lane, from RTL freeze a067131) | flow/outline.mk |
| Gate-level simulation, synthesized and final netlist | all runs | 24 of 24 | signoff gatesim |
| Equivalence with the synthesized netlist, crossings, clocks, constraints | pass | pass | signoff |
| Final netlist against the RTL | pass | pass; 9,192 of 9,400 registers proved, no difference in 64 random runs | signoff rtl |
| DRC | no class beyond a stock block's | pass | signoff drc |
| LVS and routing | clean | pass | signoff lvs, routing |
| Power at the workload | recorded | 43.3 mW (21.0 mW in the macros) | signoff power |
| Static IR drop | at most 3% per rail | 2.17% VSS, 1.33% VDD | signoff ir |
| Scan shift through every chain | all chains | 8 of 8 chains pass | scripts/scan_shift.sh |
| No unknown control output after reset | none | none | scripts/xcheck.sh |

Throughput, coverage and mutants are independent of the layout. The RTL was frozen at commit 70ff096, with
`LANES` = 2 (the run record "Trial synthesis" explains why the block is about 83,000 cells rather than the
planned 50,000). Three changes followed, each for a report or a failing test:

| Commit | Change | Reason |
|---|---|---|
| 24349d8 | The covariance lanes keep each stage-1 row in a register of its own | sign-off's RTL comparison found registers with no partner in the RTL |
| 8821d29 | The reciprocal seed is looked up into a register of its own, and the snapshot FIFO's entries are packed arrays | the RTL comparison's random runs failed on unnamed copies of the table's and the FIFO's address registers |
| 5748676 | Beats held in the input during a release are sorted against the released set before the buffer opens | a bench variant of the release, which offers beats as the command is written, failed the replay |

## Known weaknesses

- Four mutants survive, and no bench test answers them: 25 (`u_ce_buf.fetch_previous` stuck at 0) changes only
  when the filter's reads get the serving macro, which the specification leaves free; 92 (`set_rb_count` loaded
  outside SEALED) and 106 (`u_ce_buf.lines_loaded` stuck at 1) change nothing visible after the release fix,
  by the reasoning in the run record; 104 (`!copy_ack` inverted in `u_cdc.config_taken`) moves the clear of
  STATUS pending by one `cfg_clk` cycle, which the specification does not fix. An assertion in the RTL would
  show 104; none was added.
- Timing on paths through the macros rests on the macros' typical-only views, and macro power on the stated
  2.5 mW per macro, as the sign-off notes say.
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
| `make signoff` | the whole sign-off, then scripts/xcheck.sh, scripts/scan_shift.sh and scripts/targets.sh |
| `make final` | from a clean checkout: `make gds`, `make eco_spef`, `make eco`, then `make signoff` on the ECO run (`main_eco`) |
| `make handoff` | GDS, LEF, netlist, Liberty for SS and FF, SPEF, functional SDC and the SRAM power assumption in build/handoff, then scripts/handoff_check.py on them |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

## What was run

Run `main` is a clean synthesis of commit 5748676 to GDS (`make gds`, about 1 hour 43 minutes on 8 threads,
most of it in detailed routing). Sign-off on it passed setup (+7.6 ps) and hold (+4.7 ps) and failed slew on
one scan-enable net of 58 loads and the RTL comparison's register item, which the `[[retimed]]` entry for
`u_re_in.s1_j` then settled. `make eco_spef RUN=main` and `make eco RUN=main` ran the ECO round (flow/eco.tcl
with flow/eco_repair.tcl, timed with sign-off's SPEF), which split that net, repaired setup and hold, rerouted
to 0 violations and wrote run `main_eco` in 35 minutes. `make signoff RUN=main_eco` runs the sign-off command
and the project's scripts on it. The hand-off views come from `make handoff RUN=main_eco`. The run record
"Third pass" in runs/ has the details.
