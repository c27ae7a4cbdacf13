# Khulna-IME

Khulna-IME is the LTE CSI interference measurement engine of a four-carrier handset modem. It takes the CSI-IM
and NZP CSI-RS resource elements of one carrier at a time from the FFT, subtracts the reconstructed neighbor CRS
or the serving channel times the pilot, sums the 2x2 covariance of the residual per carrier, CSI process and
subband in saturating 36-bit accumulators, filters it over subframes, and reports the SINR of both serving ports
in signed Q7.8 dB. It is one flat ASAP7 block (`ime`) at 1105.92 MHz with eight SRAM macros. The specification
is in doc/spec.rst and doc/interface.rst.

![Placement of run main_eco2, cells colored by unit](doc/images/placement.png)

![Signal routing of run main_eco2 on M2 to M7](doc/images/routing.png)

Both pictures are drawn by `make pictures RUN=main_eco2` (scripts/picture.py) from the final database of
release 1.3's run `main_eco2`. The placement shows each macro outlined and named, the standard cells colored by
unit and the pins by edge, and the routing shows the signal wires by layer.

The block has one covariance lane (`LANES` = 1) and takes one RE per cycle. The RTL was frozen at commit
a067131, and flow/outline.mk holds the outline derived from that netlist, a 181.44 x 120.96 um die
(21,947 um2), which the locked limits hold as a goal. Two RTL changes followed the freeze (see below).

**Release 1.3** (commit db39dbd, flow of cc7c8a9) is the signed-off release. It is release 1.2's layout
with ECO 2: `re_ready` falls at the edge at which a release request sets `releasing`, so that a beat taken as a
release drains passes through the pipeline and the set that it closes is reported, where release 1.2 lost that beat
and that set. The RTL and bench changes are patches in eco2/ that make applies after ECO 1's to a copy under
build/eco2/src, and eco2/eco2.tcl adds one AND2 ahead of the ready flip-flop's D on release 1.2's final database,
which gives run `main_eco2`. In this checkout, with a build folder that started empty, `make signoff-eco2
SIGNOFF_ARGS=--record` signed off `main_eco2` under signoff/ime_eco2.toml (SIGNOFF PASS, 29 checks, goals 12 of
12), and every project script passed on it. `signoff run signoff/ime_eco2.toml --release` on the same run ended
SIGNOFF PASS with 30 checks and nothing open, the record check passing against runs/signoff.csv. `make handoff`
wrote the views of `main_eco2` and passed both of its checks. Two earlier ECO 2 runs failed their slack goals by
0.004 ps and 0.003 ps, because the router went on to rewire clock tree nets. The run record "Release 1.3: ECO 2,
re_ready falls with a release request" gives the steps, the tool's lines and the figures.

**Release 1.2** (commit d2f2abb, flow of 911a6dd) was signed off before it. It is release 1.1's layout with ECO 1:
ERRORS[31:16] counts the beats whose add into their covariance set clamped, and nothing else at the ports and
registers changes. The ECO keeps release 1.1's RTL and scripts, so that `make` still builds release 1.1's
database. The RTL, model and bench changes are patches in eco/ that make applies to a copy under build/eco1/src,
and eco/eco1.tcl makes the change on release 1.1's final database, which gives run `main_eco1`. In a clean
clone with an empty build folder, `make signoff SIGNOFF_ARGS=--record` built release 1.1's database and signed
it off under signoff/ime.toml (SIGNOFF PASS, 28 checks), and its ECO 1 half (`make eco1` and
`make signoff-eco1 SIGNOFF_ARGS=--record`) applied ECO 1 with the flow of commit 911a6dd and signed off
`main_eco1` under signoff/ime_eco1.toml (SIGNOFF PASS, 29 checks, goals 11 of 11). Every project script passed
on both databases, though the two halves ran as separate commands (see What was run). `signoff run signoff/ime_eco1.toml --release` on the same run ended SIGNOFF PASS with 30 checks and nothing open.
`make handoff` wrote the views of `main_eco1` and passed both of its checks. The run record "Release 1.2: ECO 1,
a count of clamped accumulator adds" gives the steps, the tool's lines and the figures.

**Release 1.1** (commit 545a26f) was signed off before it. Its run `main_eco` was built by the plain
`make signoff SIGNOFF_ARGS=--record` in a clean clone with an empty build folder, with the flow of commit
1bdb02d (the clone started at 0eb588b, see What was run), and ended SIGNOFF PASS with 28 checks passed and none
failed in both modes at both corners, the goals of 9,900 um2 of cell area and 37.5 mW of power met. Every
project script passed: scripts/xcheck.sh, scripts/scan_shift.sh, scripts/targets.sh, scripts/exceptions.sh,
the clock gate bench and scripts/check_floorplan.tcl. `signoff run signoff/ime.toml --release` on the same run
ended SIGNOFF PASS with 29 checks and nothing open, and `make handoff` passed both of its checks. runs/signoff.csv holds its figures. Release 1.1 keeps the function,
the RTL and the targets of release 1.0, and wins back area and power: the scan chains follow the clock tree,
shift paths get their own hold margins, and SLVT cells with setup slack become LVT in the ECO round (run record
"Release 1.1").

**Release 1.0** (commit 3b27063) was signed off the same way, with the flow of commit 29d46ac.

## Releases

| Release | Commit | Setup at SS | Hold at FF | Power | Cell area | Hold buffers | SLVT | Rebuild |
|---|---|---|---|---|---|---|---|---|
| 1.0 | 3b27063 | +19.4 ps | +6.1 ps | 38.04 mW | 10,203 um2 | 7,692 | 18.2% | `git checkout 3b27063`, then `make signoff` |
| 1.1 | 545a26f (flow 1bdb02d) | +6.5 ps | +3.2 ps | 37.15 mW | 9,792 um2 | 1,486 | 1.9% | `git checkout 545a26f`, then `make signoff` |
| 1.2 | commit d2f2abb, flow of 911a6dd | +12.5 ps | +10.0 ps | 37.17 mW | 9,830 um2 | 1,505 | 1.9% | `git checkout d2f2abb`, then `make signoff` (builds 1.1, then 1.2) |
| 1.3 | commit db39dbd, flow of cc7c8a9 | +12.461 ps | +10.034 ps | 37.17 mW | 9,830 um2 | 1,505 | 1.9% | `git checkout db39dbd`, then `make signoff` (builds 1.1's and 1.2's layouts, then 1.3) |

A rebuild needs a clean clone with an empty build folder, linked outside the clone, and takes about 2.5 hours at
8 threads for release 1.1 and about 3.7 hours for both. The rows of 1.0 and 1.1 come from sign-off of each release's
run `main_eco`, the row of 1.2 from sign-off of `main_eco1`, with the hold buffers and the SLVT share from
scripts/targets.sh. At commit 911a6dd, `make signoff` builds release 1.1 as its first half, and its
run `main_eco` equals release 1.1's byte for byte.

### ECO 2, 1.2 against 1.3

| Figure | Release 1.2 `main_eco1` | Release 1.3 `main_eco2` | Source |
|---|---|---|---|
| Cells added, removed, resized, moved | | 1, 0, 0, 0 | signoff frozen |
| Nets routed again | | 13 (3 of them the gate's) | signoff frozen |
| Setup slack at SS, func | +12.461 ps | +12.461 ps | signoff slack, goals |
| Hold slack at FF, SS and TT, func | +10.034 ps, +29.4 ps, +17.2 ps | +10.034 ps, +29.9 ps, +17.2 ps | signoff slack, goals |
| Slack at `u_re_in/re_ready`'s D, setup and hold | +333.17 ps, +42.54 ps | +303.35 ps, +55.79 ps | the ECO session, sign-off's SPEF of `main_eco1` and its own extraction |
| Workload power (estimate) | 37.174 mW | 37.174 mW | signoff power |
| Standard-cell area | 9,830.1 um2 | 9,830.2 um2 | signoff goals |
| Wire length | 342,533 um | 342,579 um | signoff routing |
| Static IR drop, VSS and VDD | 2.63%, 1.77% | 2.63%, 1.77% | signoff ir |
| `clk` register skew, macro clock pins after the mean at SS | 37.5 ps, 43.5 to 71.8 ps | 37.6 ps, 43.5 to 71.8 ps (register arrivals as in 1.2) | scripts/targets.sh |
| Line and branch coverage, mutants | 99.29%, 98.09%, 28 of 30 and 18 of 20 | 99.29%, 98.31%, 28 of 30 and 18 of 20 | signoff coverage, mutants |

### ECO 1, 1.1 against 1.2

| Figure | Release 1.1 `main_eco` | Release 1.2 `main_eco1` | Source |
|---|---|---|---|
| Cells added, removed, resized, moved | | 265, 0, 13, 0 | signoff frozen |
| Nets routed again | | 550 | signoff frozen |
| Flip-flops | 8,761 | 8,810 | signoff size |
| Setup slack at SS, func | +6.5 ps | +12.5 ps | signoff slack |
| Hold slack at FF, SS and TT, func | +3.2 ps, +24.9 ps, +11.8 ps | +10.0 ps, +29.4 ps, +17.2 ps | signoff slack |
| Accumulate loop slack at SS | +107.5 ps | +109.9 ps | the ECO session, sign-off's extraction of each |
| Workload power (estimate) | 37.15 mW | 37.17 mW | signoff power |
| Standard-cell area | 9,792 um2 | 9,830 um2 | signoff goals |
| Wire length | 339,691 um | 342,533 um | signoff routing |
| Static IR drop, worst rail | 2.63% | 2.63% | signoff ir |
| Hold buffers, SLVT share | 1,486, 1.9% | 1,505, 1.9% (1,376 cells) | scripts/targets.sh |
| `clk` register skew, macro clock pins after the mean at SS | 37.3 ps, 43.3 to 71.8 ps (28.6 apart) | 37.5 ps, 43.5 to 71.8 ps (28.4 apart) | scripts/targets.sh |

ECO 1 added 245 cells of its own (49 scan flip-flops), 19 hold buffers and one repeater, against a bound of
352 (the specification's ECO 1). Its session read +12.46 ps of setup and +10.03 ps of hold after its route and
12 SLVT swaps, the same as sign-off.

### Recovery, 1.0 against 1.1

| Figure | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|
| Hold buffers | 7,692 (6,413 named at the top level) | 1,486 (1,386 of them HB4xp67) | scripts/targets.sh |
| Standard-cell area | 10,203 um2 | 9,792 um2 | signoff goals |
| Standard-cell leakage at TT | 0.208 mW, 0.167 mW of it in SLVT | 0.069 mW, 0.014 mW of it in SLVT | scripts/leakage_by_vt.tcl |
| Leakage with the macros | 1.239 mW | 1.100 mW | signoff power |
| Workload power (estimate) | 38.04 mW | 37.15 mW | signoff power |
| Setup slack at SS | +19.4 ps | +6.5 ps | signoff slack |
| Hold slack at FF | +6.1 ps | +3.2 ps | signoff slack |
| SLVT share | 18.2% | 1.9% | scripts/targets.sh |

## Targets and results

Every figure comes from release 1.3's run `main_eco2` (What was run) and the sign-off command on it under
signoff/ime_eco2.toml, which runs the bench, coverage and mutants on the patched copy, except where another
source is named. The run record "Release 1.3: ECO 2, re_ready falls with a release request" in runs/ describes
it, "Release 1.2: ECO 1, a count of clamped accumulator adds" the figures of release 1.2, and "Release 1.1" those
of release 1.1.

| Target | Specification | Measured | Source |
|---|---|---|---|
| REs per cycle, workload | at least 1.0 | 1.0101 | bench, `+test=workload` |
| Cycles per SINR pair | at most 8.0 | 8.0 | bench, `+test=workload` |
| Bit-exact against the model | all runs | 12 of 12 runs pass, ERRORS[31:16] exact, release sweep in `reset_compute` | signoff bench |
| Unit clock gates closed when idle | all | 26 of 26 gates closed in the idle stretch of 11 runs | the patched copy's clock gate bench |
| Line and branch coverage | 90% | 99.29% of lines, 98.31% of branches | signoff coverage |
| Mutants caught | 85% of all, 70% in control | 28 of 30, 18 of 20 (survivors listed below) | signoff mutants |
| Setup at SS 0.63 V 100 C, 904.2 ps | slack at least 0, and at least release 1.2's +12.461 ps | +12.461 ps | signoff slack, goals |
| Hold at SS, TT and FF | slack at least 0, and at least release 1.2's +10.034 ps at FF and +29 ps at SS | +10.034 ps at FF (+29.9 ps at SS, +17.2 ps at TT) | signoff slack, goals |
| Slew, capacitance | Liberty limits | no pin over | signoff electrical |
| Clock slew | at most 60 ps at TT | 22.9 ps | signoff clocks |
| `clk` register skew at SS | at most 50 ps | 37.6 ps (320.5 to 358.0 ps) | scripts/targets.sh |
| `clk` macro clock pins at SS | 30 to 80 ps after the registers' mean, at most 30 ps apart | 43.5 to 71.8 ps, 28.4 ps apart | scripts/targets.sh |
| Cells | at most 100,000 | 71,368 at synthesis of the patched copy | signoff size |
| Die | at most 21,947 um2 | 21,947 um2 (181.44 x 120.96 um) | signoff goals |
| SLVT share | at most 35% | 1.9% | scripts/targets.sh |
| Starting utilization | 56% | 56.1% | scripts/targets.sh |
| Gate-level simulation, synthesized and final netlist | all runs | 24 of 24 | signoff gatesim |
| Equivalence, crossings, constraints, exceptions | pass | pass | signoff |
| DRC | no class beyond a stock block's | pass | signoff drc |
| LVS and routing | clean | pass | signoff lvs, routing |
| Power at the workload (estimate, 2.5 mW a macro) | at most 37.25 mW (goal of release 1.3) | 37.17 mW | signoff power, goals |
| Standard-cell area | at most 9,832 um2 (goal of release 1.3) | 9,830.2 um2 | signoff goals |
| Hold buffers in the final netlist | at most 2,000 | 1,505 | scripts/targets.sh |
| Static IR drop (estimate, 2.5 mW a macro) | at most 3% per rail | 2.63% VSS, 1.77% VDD | signoff ir |
| Scan shift through every chain | all chains | 8 of 8 chains pass | scripts/scan_shift.sh |
| No unknown control output after reset | none | none | scripts/xcheck.sh |
| Timing exceptions cover only what they name | all | 6 of 6 in each mode | scripts/exceptions.sh |
| Floorplan and scan targets | all | 84 passed, 0 failed | scripts/check_floorplan.tcl |
| Hand-off models against flat timing | within 5 ps | 12 port groups at SS and at FF, within 0.05 ps | scripts/model_check.sh |

Throughput, coverage and mutants are independent of the layout.

### Changes after freeze

The RTL was frozen at a067131. These changes followed:

| Commit | Change | Reason |
|---|---|---|
| 0fd02d1 | With one lane the accumulate stage holds the first RE's products until the second's arrive and writes the set once a beat | the one-lane RTL clamped each RE on its own, where the specification clamps a beat's sum once; the saturation run's new beats of opposite signs fail on a067131 |
| 64a4227 | `ime_sinr`, `ime_gold`, `ime_residual` and `ime_cov_lane` each sit behind their own `ime_clock_gate`, opened by their valid or busy state and the synchronized reset; records and cycle counts are unchanged | review finding: the specification's Clock gating and the requirement of clock gating throughout; about 2,500 of the 3,147 ungated compute register clock pins sat in these four units |
| eco/ (release 1.2) | ECO 1: ERRORS[31:16] counts the beats whose add into their set clamped, as patches in eco/ applied to a copy of the frozen RTL, model and bench, and a script on release 1.1's database | a late change of the interface; release 1.1's RTL and scripts stay as they are, so that `make` builds its database |
| eco2/ (release 1.3) | ECO 2: `re_ready` falls at the edge at which a release request sets `releasing`, as patches in eco2/ applied after ECO 1's, and one gate added by a script on release 1.2's database | in release 1.2 a beat taken in the cycle after a release reached the compute domain was lost with the set that it closed; the bench run `reset_compute` fails on release 1.2's copy |

## Known weaknesses

- ECO 2's detailed route ends after its third pass and leaves the 62 places of release 1.2 where a clock net is
  closer to a supply strap or a neighbour than its CTS non-default rule asks (61 against VDD or VSS). Sign-off
  checks the LEF's spacing and passes them. The stage stops on any other violation left. Two runs that let the
  router clear them rewired clock tree nets and lost 0.004 ps of setup and 0.003 ps of hold, under the goals.
- Release 1.2 loses a beat that the port takes at the 5th `clk` edge after `cfg_ack` of a release rises,
  together with the set that the beat closes. Release 1.3 mends it.
- ECO 2's sweep releases a READY buffer 60 cycles after its last beat, with the input empty. The release in the
  first cycle of READY has no directed case. The clock gate bench's check that no beat is taken while the buffer
  is held for a drain runs in every run and would fail on it, but no run was shown to meet that case, so it rests
  on the argument in the specification's ECO 2. Two lanes ran only in a scratch copy.
- Release 1.3's databases were built in this checkout, whose build folder started empty, by `make eco1` at
  da5d3e6 and `make eco2` at cc7c8a9, and the plain `make signoff` has not run in one piece at the release
  commit (What was run).
- Release 1.2's signed-off databases were built by two halves of `make signoff` (release 1.1's at 9860239, ECO
  1's at 911a6dd) in one clone that started with an empty build folder. The plain `make signoff` then ran in
  one piece at 68efa56 on those built stages, and passed, but no clone has run it from an empty build folder at
  the release commit (What was run).
- ECO 1 takes the clamp from eight nets of release 1.1's netlist that eco/clamp_nets.py picks by simulation
  (8,192 vectors, every one agreeing). Sign-off's `equiv` proves the result, but a rebuild whose netlist
  differs would need the script to find its nets again, and it stops if it finds none.
- No sign-off mutant of the draw lands in ECO 1's logic. Faults planted by hand in a scratch copy were each
  caught by a run, which is not a project check.
- ECO 1's compute chains are no longer within one flip-flop of each other: 1,156 to 1,173 flip-flops, against
  1,156 or 1,157 in release 1.1 (the specification's Scan).
- ECO 1's session times the routed block with its own extraction, which reorders the wires of the database in
  memory. The stage writes the routed database before extracting and applies its Vt swaps to a copy, so the
  released database never holds the reordered wires. A script that extracts before it writes would lose the
  router's patch rectangles, as a trial did.

- The register skew of `clk` meets its 50 ps with 12.7 ps to spare. Most registers now sit behind unit
  gates, so only 584 stay on the ungated tree, which is sparse. Its synchronizers in `u_cdc` and
  `u_reset_sync` arrive last and set the skew. The tree builder also hung one of them (`u_cdc/copy_req`) on a
  trunk 87 um from its driver, which the ECO round moves to a leaf.
- The macro clock gates meet their window through the tree stage's choice of net and up to three BUFx4 delay
  buffers each, measured on placement parasitics. The window is judged again on the extraction by
  scripts/targets.sh. In release 1.1 the macro clock pins spread over 28.6 ps against the limit of 30 ps.
- Hold at FF has 3.2 ps of slack in release 1.1. The ECO round times with sign-off's SPEF of the run before it,
  and then routes every net again, so all wires differ from the ones it timed. Its hold margin is 15 ps on
  functional paths and 10 ps on shift paths. In release 1.1 the round moved endpoints that it left unbuffered by
  up to 6.2 ps (scan inputs), 3.9 ps (D pins) and 4.2 ps (macro inputs).
- Setup at SS has 6.5 ps of slack in release 1.1. The ECO round's Vt swap keeps 20 ps in its own session, and
  sign-off read 13.6 ps less on the new wires, more than the 12 ps that the swap margin allows for. Sign-off's
  worst path runs from `u_re_in/lane_type` through a repeater with 61 loads into
  `g_lane[0].u_residual/out_e[12]`. The round's full route put one of those loads at the far end of the net,
  and its wire delay rose from 3.6 to 22.1 ps at SS. The same final netlist with run `main`'s parasitics reads
  21.2 ps on the path, so the wires took the slack, not the Vt swap. The round does not repair setup after its
  route.
- The tree stage's functional hold repair stops short of its 15 ps at some macro inputs (RSZ-0064), and its
  shift pass brings them to 5 ps. The ECO round repairs them on the extracted wires.
- The ECO round routes every signal net again in detail, about 20 minutes more than an incremental route. An
  incremental route stopped on DRT-1231 where a wire of run `main` ends on a flip-flop's M2 pin stub across the
  edge of a routing window from the pin's access point (run record "Release 1.1"). Other pins of that kind
  were not counted.
- Some tree nets of `clk` are wire-bound at their far loads (up to 94 ps of slew at SS and 91 ps at FF at a leaf
  buffer input in release 1.0). No limit covers those pins. A repeater step that fixed them was tried and left
  out, because it cost register skew and macro window margin (run record "Clock tree: where the compute clock
  spreads").
- Four mutants survive. 23 (`u_ce_buf.fetch_previous` stuck at 0) changes only when the filter's reads get the
  serving macro, which the specification leaves free. 31 (`read_pointer[0]` stuck at 0 in the snapshot FIFO's
  wrap test) can never differ, since the pointer never reaches 5, though the proof did not finish. 92
  (`set_rb_count` loaded outside SEALED) and 106 (`u_ce_buf.lines_loaded` stuck at 1) change nothing visible,
  by the reasoning in the run record "Third pass". No test answers them.
- Timing on paths through the macros rests on the macros' typical-only views, and macro power on the stated
  2.5 mW per macro, so every power and IR figure is an estimate. The VSS rail has 42 feed points against 54 on
  VDD under the assumed bumps, and its drop peaks in the north-west corner, far from any VSS bump.
- The driver probe of the hand-off models (below) was not repeated on release 1.2's views. Their model check
  against flat timing was, within 0.05 ps at SS and at FF.
- The hand-off models are measured with the drivers and loads of the port budgets. With a stronger driver on
  every input, they read up to 10.6 ps more output hold slack than flat timing at SS in release 1.1 (11.2 ps
  in release 1.0, run record "Timing models against flat timing"). No parent design has timed the block from them.
- The SS and FF SPEF hand-off views are the same extraction, since the platform has one set of extraction
  rules.
- Until commit 91bd1a2 the clock scripts read sign-off's SPEF with its divider set, which left every tree net
  behind a clock gate unannotated. The clock figures of earlier records were read so, and the run record
  "Clock tree: where the compute clock spreads" gives them again.

## Tools

The project needs the sign-off command `signoff` installed on the machine; only its SIGNOFF PASS counts as
signed off. It also uses OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module ($PYTHON_EXE), Python 3 and patch.

## Use

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run signoff/ime.toml --only lock,design,bench,coverage,mutants`, the clock gate bench, the
checks of release 1.3's patched copy (`signoff run signoff/ime_eco2.toml --only lock,design,bench,mutants`, the
patched clock gate bench and eco/count_hold.sh on that copy), the flow through global placement,
`signoff run --early` on the placed database and scripts/check_floorplan.tcl. The other targets:

| Target | Does |
|---|---|
| `make signoff` | release 1.3 from a clean checkout: run `main` to GDS, sign-off's extraction of it and the ECO round (run `main_eco`, release 1.1's layout), ECO 1 on that database (run `main_eco1`, release 1.2's), ECO 2 on that one (run `main_eco2`), and the sign-off of `main_eco2` under signoff/ime_eco2.toml with every project script, all at 8 threads; `make final` is the same |
| `make signoff-run RUN=NAME` | the sign-off command and the project's scripts on a run as it stands; `SIGNOFF_ARGS` passes `--record` or `--release` |
| `make bench`, `make gates` | the testbench through sign-off, and the clock gate bench |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `gds` | the flow stage by stage, each saving its database under build/flow/main |
| `make eco_spef`, `make eco` | sign-off's extraction of `main` and the ECO round on it, which writes run `main_eco` |
| `make eco1-src`, `make eco1-synth` | the patched copy of the sources in build/eco1/src (the patches in eco/), and its synthesis with the frozen flow's settings |
| `make eco1` | ECO 1 on the final database of `main_eco` (eco/eco1.tcl), which writes run `main_eco1` |
| `make signoff-eco1` | the sign-off command under signoff/ime_eco1.toml and the project's scripts on run `main_eco1` as it stands (release 1.2's sign-off, outside `make signoff` since release 1.3) |
| `make ci-eco1` | release 1.2's checks of its patched copy, outside `make ci` since release 1.3 |
| `make eco2-src`, `make eco2-synth` | the copy of the sources with ECO 1's and ECO 2's patches in build/eco2/src, and its synthesis |
| `make eco2` | ECO 2 on the final database of `main_eco1` (eco2/eco2.tcl), which writes run `main_eco2` |
| `make signoff-eco2` | the sign-off command under signoff/ime_eco2.toml and the project's scripts on run `main_eco2` as it stands |
| `eco/count_hold.sh` | the unit run of ECO 1's count up to 0xFFFF and its hold there, on build/eco1/src or on the copy that `IME_COUNT_SRC` names; `eco/count_hold.sh eco/count_wrap.patch` must fail |
| `make synth RUN=lanes2 LANES=2` | the two-lane variant, for the run record "Size by unit" |
| `make handoff` | the hand-off views of `main_eco2` in build/handoff, then scripts/handoff_check.py and scripts/model_check.sh on them; `RUN=main_eco1` or `RUN=main_eco` writes release 1.2's or 1.1's |
| `make pictures` | the placement and routing pictures in doc/images from the run's final database |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

Each stage depends on a stamp of its sources' content, so a fresh checkout of the same files starts no stage
again. The clock gate bench reads the gate enables inside the design, so it can't be part of the sign-off
testbench, which also runs on the netlists. It fails a run in which any of 26 clock gates opens during the
300 idle cycles at its end. The workload run has no such stretch, because its whole activity gives the power,
and the two status gates are left out, since the status is sent continuously.

## What was run

Release 1.3 was built in this checkout with a build folder that started empty, at 8 threads throughout. `make eco1`
ran there at commit da5d3e6 and built run `main` to GDS, sign-off's extraction, the ECO round (`main_eco`) and ECO
1 (`main_eco1`). Their inputs are the same at the release commit, so their content stamps leave them as they are,
and their stage logs read release 1.2's figures (ECO 1 added 265 cells and ended at +12.46 ps of setup and +10.03
ps of hold). `make eco2` then ran ECO 2 three times. The runs at 6b345e0 and d177168 let the router clear the clock
nets' rule spacing, and `make signoff-eco2 SIGNOFF_ARGS=--record` after each ended SIGNOFF FAIL on the slack goals
alone (28 checks passed). A trial of the route ended after three passes, outside the flow, passed sign-off, and
became commit cc7c8a9. At that commit `make eco2` gave databases equal to the trial's byte for byte, and `make
signoff-eco2 SIGNOFF_ARGS=--record` ended SIGNOFF PASS with 29 checks and the goals 12 of 12. scripts/xcheck.sh,
scripts/scan_shift.sh (8 of 8 chains), scripts/targets.sh, scripts/exceptions.sh, the patched copy's clock gate
bench (0 failed, no beat taken while the buffer was held), scripts/check_floorplan.tcl (84 passed, 0 failed) and
eco/count_hold.sh passed on it. `signoff run signoff/ime_eco2.toml --release` on the same run ended SIGNOFF PASS
with 30 checks, the record check passing. `make handoff` wrote the views of `main_eco2`, and
scripts/handoff_check.py (0 failed) and scripts/model_check.sh (12 port groups at SS and at FF, every model within
0.05 ps of flat timing) passed on them. The plain `make signoff` has not run in one piece at the release commit. A
rehearsal of CI (.ci/run with an empty HOME, in a fresh clone of commit 6b345e0, whose CI inputs equal the release
commit's) ended with exit code 0.

Release 1.2 was built in a clean clone with an empty build folder, at 8 threads throughout. The plain
`make signoff` started there at commit c19e5c0, which builds release 1.1, and stopped (by hand, at the end of
release 1.1's ECO round) before its sign-off. Its databases of `main` and `main_eco` equalled the earlier release
clones' byte for byte (6_final.odb of each). The clone was then brought to commit cf0063c, and
`make signoff SIGNOFF_ARGS=--record` signed off release 1.1 (SIGNOFF PASS, 28 checks, and every project script)
and ran ECO 1. The ECO's route was changed at 9860239 and the run started again from `make signoff`: release 1.1
signed off again (SIGNOFF PASS, 28 checks, every project script passed), and ECO 1's sign-off failed LVS (the run
record gives the cause). At commit 911a6dd, which changes only eco/eco1.tcl, `make eco1` and
`make signoff-eco1 SIGNOFF_ARGS=--record` ran ECO 1's half of `make signoff` again in the same clone:
ECO 1's sign-off ended SIGNOFF PASS with 29 checks and the goals (11 of 11), and scripts/xcheck.sh,
scripts/scan_shift.sh, scripts/targets.sh, scripts/exceptions.sh, the patched copy's clock gate bench,
scripts/check_floorplan.tcl (84 passed, 0 failed) and eco/count_hold.sh passed on it. `signoff run signoff/ime_eco1.toml --release` on the same run ended SIGNOFF PASS with 30 checks, the record check passing against runs/signoff.csv.
`make handoff` wrote its views, and scripts/handoff_check.py (0 failed) and scripts/model_check.sh (every model
within 0.05 ps of flat timing at SS and at FF) passed on them. The plain `make signoff` has therefore not run in one piece at the release commit, and release
1.1's half of it last ran at 9860239, whose sources for it equal the release commit's. Then, at 68efa56, whose
build inputs equal d2f2abb's, the plain `make signoff` ran in one piece in the same clone: its stages were up to
date by their stamps, release 1.1 ended SIGNOFF PASS with 29 checks (the record check passing), ECO 1's
`main_eco1` SIGNOFF PASS with 30 checks (the record check passing), and every project script passed on both.

Release 1.1 was built in a clean clone with an empty build folder. `make eco_spef RUN=main` started there at
commit 0eb588b. While run `main` was routed, commit 1bdb02d, which changes only flow/eco.tcl, was pulled into
the clone, and `make signoff SIGNOFF_ARGS=--record` then ran the ECO round, the sign-off and every project
script, and started no earlier stage again by the stage stamps. The clone ran at 8 threads throughout.
`signoff run signoff/ime.toml --release` ran on the same run, and `make handoff` wrote its views, and
scripts/handoff_check.py (0 failed) and scripts/model_check.sh (12 port groups at SS and at FF, every model
within 0.05 ps of flat timing) passed on them.

A second clean clone at the release commit 545a26f, with an empty build folder, then ran the plain
`make signoff` at 8 threads. Its databases equalled the release run's byte for byte at every stage read:
3_place.odb, 4_cts.odb, 5_1_grt.odb, 5_route.odb, 6_final.odb, 6_final.v and 6_final.def of run `main`, and
5_route.odb, 6_final.odb, 6_final.v and 6_final.def of `main_eco`. Its ECO round logged the same violation
counts pass by pass and the same Vt swap. The GDS files of `main` have the same size and differ in 1,446 bytes,
of which the first are the library header's time stamp, and the rest were not examined. That run's sign-off
ended SIGNOFF PASS with 29 checks, its figures within the record's bounds of runs/signoff.csv, and
scripts/xcheck.sh passed. Its other project scripts were still running when this was written.

Release 1.0 was built in a clean clone with an empty build folder at commit 36fb9ec, and its ECO round and
sign-off ran again at 17563a5 and 29d46ac by the stage stamps, until SIGNOFF PASS (run record "Release 1.0").

The first release-1.1 run, at commit 9b76a89, reached GDS with 0 router violations, but its ECO round stopped
four times:

| Commit | ECO round | Result |
|---|---|---|
| 48bfc81 | Vt swap ahead of the detailed route | stopped by hand, since the same round on the first run had stopped on DRT-1231 at `u_accum/accumulator[1][5]$_DFFE_PP_/SI` |
| a22a5a0 | a free site beside each moved cell | the same DRT-1231 |
| 59ac77f | Vt swap after the detailed route, and a second route of that cell's nets | the same DRT-1231, then a full second route that ended with 191 violations |
| 1d7a757 | every net of a cell whose master the round changes is routed again, as in release 1.0 | the same DRT-1231 |

The round of 1d7a757 was then run again outside the flow on that run's database, stopped just before the
detailed route, to read the pin and the wire. The full route of commit 1bdb02d on that database ended with 0
violations. The earlier stops in the slew split (5e673f8, 75f4c7d, 4a60999) were found on a first run of the
same flow in another folder. Commit fcfea6c changed the chain order so that no chain ends on a handshake bus
register, after scripts/check_floorplan.tcl failed the first run's chain 7 on `u_cdc/status_copy[31]`. In
the release run that script passed with 84 items.

The run records "Release 1.1", "Release 1.0: where the hold buffers go", "Release 1.0", "Release 1.0: timing and
static drop by class", "Timing models against flat timing", "Clock tree: where the compute clock spreads",
"Timing exceptions: what each one covers" and "Size by unit" in runs/ give the details.
scripts/hold_buffers.tcl, scripts/hold_drift.tcl, scripts/leakage_by_vt.tcl, scripts/path_classes.tcl,
scripts/ir_peaks.py, scripts/clock_spread.tcl and scripts/pin_spans.tcl are reports for those records and check
nothing.
