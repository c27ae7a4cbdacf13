# Khulna-IME build

FLOW_HOME ?= /opt/orfs/flow
RUN ?= main
NUM_CORES ?= 8

WORK := $(CURDIR)/build/flow/$(RUN)
RESULTS := $(WORK)/results/asap7/ime/base
RTL := $(wildcard rtl/*.sv)
SDC := constraints/ime.sdc
LIBRARY := flow/setup.tcl flow/scan.tcl

# Cells the flow never picks
# The platform's list is overwritten here because the platform sets it with '='. DFFHQx4 has no scan twin,
# so synthesis must not use it. The SDFH cells are left free, since after the swap the resizer sizes them,
# and synthesis can't map a plain flip-flop to them.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: bench synth outline views floorplan sources global_place place cts route gds eco signoff ci early check clean FORCE

# Content stamps
# A stage depends on a stamp of its sources and settings, which is written again only when their content
# changes. A fresh checkout of the same files then starts no stage again, whatever the files' dates.
STAMPS := $(WORK)/stamps
SOURCES_synth := $(RTL) $(SDC) flow/config.mk
SETTINGS_synth := $(DONT_USE) lanes $(LANES)
SOURCES_floorplan := flow/outline.mk flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl $(LIBRARY)
SOURCES_global_place := flow/place.tcl flow/pins.tcl $(LIBRARY)
SOURCES_cts := flow/clock.tcl flow/clock_repair.tcl flow/clock_balance.tcl $(LIBRARY)
SOURCES_route := flow/global_route_pre.tcl flow/global_route_post.tcl $(LIBRARY)

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SOURCES_$*); echo 'settings: $(SETTINGS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: sources of $* changed"; fi

# Macro views for sign-off
VIEWS := build/views/fakeregfile_128x64.lib build/views/fakeram7_256x32.lib

views: $(VIEWS)

build/views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_views.tcl
	tclsh scripts/macro_views.tcl $< $@

# Testbench
bench: $(VIEWS)
	signoff run signoff/ime.toml --only lock,design,bench

# Clock gates closed in the idle stretch of every run
# The check reads the gate enables by hierarchy, so it runs on the RTL only, in a build folder of its own.
.PHONY: gates
gates:
	IME_BENCH_TOP=ime_gate_tb IME_BENCH_BUILD=build/tb_gates tb/run_bench.sh

# Synthesis
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@awk '/design hierarchy/ { whole = 1 } whole && /cells$$/ { print "synth: " $$1 " cells, " $$2 " um2 with macros"; exit }' \
		$(WORK)/reports/asap7/ime/base/synth_stat.txt

# Outline from the synthesized area
outline: $(RESULTS)/1_synth.odb
	IME_SYNTH_ODB=$(RESULTS)/1_synth.odb IME_OUTLINE=$(CURDIR)/flow/outline.mk openroad -exit -no_init flow/outline.tcl

# Floorplan, macros, pins, power grid and scan swap
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

# Supply feed points for signoff/ime.toml
sources: $(RESULTS)/2_floorplan.odb
	IME_ODB=$< openroad -exit -no_init scripts/power_sources.tcl

# Global placement and scan stitching
global_place: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/global_place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree and repair
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) do-cts

# Routing
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS) do-route

# Final database and layout
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

# Hand-off views for the modem top
# They are written from the final database of the run's ECO 2, the run that make signoff signs off, as it
# stands, so that an edit elsewhere does not start the flow again. RUN=main_eco or RUN=main_eco1 names release
# 1.1's or 1.2's database instead. The released run main_eco2 writes to build/handoff, any other to a folder of
# its own.
.PHONY: handoff
HANDOFF_RUN := $(if $(filter %_eco %_eco1 %_eco2,$(RUN)),$(RUN),$(RUN)_eco2)
HANDOFF ?= build/$(if $(filter main_eco2,$(HANDOFF_RUN)),handoff,handoff_$(HANDOFF_RUN))
FINAL := $(CURDIR)/build/flow/$(HANDOFF_RUN)/results/asap7/ime/base/6_final
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/ime,.gds .lef .v _ss.lib _ff.lib _ss_min.lib _ff_min.lib _ss.spef _ff.spef _func.sdc _power.txt)
VIEW_SESSION = IME_FINAL=$(FINAL) IME_HANDOFF=$(abspath $(HANDOFF)) FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_init -no_splash -threads 1

handoff: $(HANDOFF_VIEWS) $(VIEWS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views of $(FINAL).odb in $(HANDOFF)"
	status=0; \
	$${PYTHON_EXE:-python3} scripts/handoff_check.py $(HANDOFF) || status=1; \
	IME_MODEL_OUT=build/model_check_$(HANDOFF_RUN) scripts/model_check.sh $(HANDOFF) || status=1; \
	exit $$status

$(FINAL).odb:
	@echo "handoff: no final database $@, run make signoff RUN=$(patsubst %_eco,%,$(patsubst %_eco1,%,$(patsubst %_eco2,%,$(HANDOFF_RUN)))) first"; exit 1

# Refuse a layout older than the database, which an edit of 6_final.odb after make gds leaves behind
$(HANDOFF)/ime.gds: $(FINAL).odb
	@test $(FINAL).gds -nt $(FINAL).odb || { echo "handoff: $(FINAL).gds is older than its database, run make signoff RUN=$(patsubst %_eco,%,$(patsubst %_eco1,%,$(patsubst %_eco2,%,$(HANDOFF_RUN))))"; exit 1; }
	@mkdir -p $(@D)
	cp $(FINAL).gds $@
	@echo "handoff: wrote $@"

$(HANDOFF)/ime.lef $(HANDOFF)/ime.v $(HANDOFF)/ime_power.txt &: $(FINAL).odb flow/views.tcl flow/views_abstract.tcl
	$(VIEW_SESSION) flow/views_abstract.tcl

# Each corner in a session of its own
$(HANDOFF)/ime_%.lib $(HANDOFF)/ime_%_min.lib $(HANDOFF)/ime_%.spef: $(FINAL).odb $(SDC) $(VIEWS) flow/views.tcl flow/views_corner.tcl
	IME_CORNER=$* $(VIEW_SESSION) flow/views_corner.tcl

$(HANDOFF)/ime_func.sdc: $(HANDOFF)/ime_ss.spef $(HANDOFF)/ime_ff.spef $(SDC) flow/views.tcl flow/views_sdc.tcl
	$(VIEW_SESSION) flow/views_sdc.tcl

# Placement and routing pictures of the final database
# The script reads the database as it stands and fails if it is missing, so that make does not start the flow.
.PHONY: pictures
pictures:
	$${PYTHON_EXE:-python3} scripts/picture.py $(RESULTS)/6_final.odb --scratch build/pictures/$(RUN) \
		--placement doc/images/placement.png --routing doc/images/routing.png

# ECO round on the routed database
# The round reads the run's routed database with sign-off's SPEF of it (ECO_SPEF, the parasitics folder of a
# sign-off run on that run), applies ECO_EDITS, and writes the result as the routed database of the run
# $(RUN)_eco, which it then finishes to GDS. Sign-off reads that run with -D run=$(RUN)_eco.
ECO_EDITS ?= flow/eco_repair.tcl
ECO_SPEF ?= build/checks/parasitics_$(RUN)
ECO_RUN := $(RUN)_eco
ECO_WORK := $(CURDIR)/build/flow/$(ECO_RUN)
ECO_RESULTS := $(ECO_WORK)/results/asap7/ime/base
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# Sign-off's SPEF of the run, named by the flow's corners
.PHONY: eco_spef
eco_spef: $(ECO_SPEF)/slow.spef

$(ECO_SPEF)/slow.spef: $(RESULTS)/6_final.gds $(VIEWS)
	signoff run signoff/ime.toml -D run=$(RUN) -j $(NUM_CORES) --only parasitics --out $(ECO_SPEF)
	cp $(ECO_SPEF)/parasitics/FF.spef $(ECO_SPEF)/fast.spef
	cp $(ECO_SPEF)/parasitics/SS.spef $(ECO_SPEF)/slow.spef

SOURCES_eco := $(ECO_EDITS) flow/eco_vt.tcl flow/eco.tcl $(LIBRARY)
SETTINGS_eco := $(ECO_EDITS)
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(ECO_SPEF)/slow.spef $(STAMPS)/eco.sha
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)/logs/asap7/ime/base $(ECO_WORK)/reports/asap7/ime/base
	cp $(RESULTS)/1_synth.sdc $(RESULTS)/1_2_yosys.v $(RESULTS)/2_floorplan.odb $(RESULTS)/5_route.sdc $(ECO_RESULTS)/
	IME_ECO_ODB=$(RESULTS)/5_route.odb IME_ECO_EDITS=$(abspath $(ECO_EDITS)) IME_ECO_SPEF_DIR=$(abspath $(ECO_SPEF)) \
		IME_ECO_OUT=$(ECO_RESULTS)/5_route.odb $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS_ECO) do-finish
	$(ORFS_ECO) do-gds

# Sign-off from a clean checkout
# make signoff builds the run to GDS, extracts it with sign-off's rules and runs the ECO round on it (release
# 1.1's layout), applies ECO 1 to that database (release 1.2's) and ECO 2 to the result, and signs off ECO 2's
# layout with its own configuration and the project's scripts, which is release 1.3. Releases 1.1 and 1.2 were
# signed off by make signoff-run RUN=main_eco and make signoff-eco1, at the commits that the README names. Every
# stage runs at SIGNOFF_CORES threads whatever NUM_CORES says, because the placer, the tree builder and the
# router give the same result again only at the same count. make final is another name for it.
SIGNOFF_CORES := 8

.PHONY: final signoff-run
signoff final:
	$(MAKE) eco RUN=$(RUN) NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) eco1 RUN=$(RUN) NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) eco2 RUN=$(RUN) NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) signoff-eco2 RUN=$(RUN) NUM_CORES=$(SIGNOFF_CORES)

# Sign-off of one run as it stands
# The project's own scripts run after the command whatever it found, and the recipe fails if any of them
# fails. Its first line names no $(MAKE), so that make -n only prints it.
# SIGNOFF_ARGS passes options such as --record or --release to the command.
# An ECO run has no earlier stages of its own, so it is signed off as make eco left it, and the floorplan
# check reads the placed database of the run that the ECO round started from.
SIGNOFF_NEEDS := $(if $(filter %_eco,$(RUN)),,$(RESULTS)/6_final.gds)
signoff-run: $(SIGNOFF_NEEDS) $(VIEWS)
	status=0; \
	signoff run signoff/ime.toml -D run=$(RUN) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	scripts/xcheck.sh $(RESULTS)/6_final.v || status=1; \
	scripts/scan_shift.sh $(RESULTS)/6_final.v || status=1; \
	scripts/targets.sh $(RESULTS)/6_final.odb || status=1; \
	scripts/exceptions.sh $(RESULTS)/6_final.odb || status=1; \
	IME_BENCH_TOP=ime_gate_tb IME_BENCH_BUILD=build/tb_gates tb/run_bench.sh || status=1; \
	exit $$status
	$(MAKE) check RUN=$(patsubst %_eco,%,$(RUN))

# Constraints and taps on the placed database
# Both take the placed database as it stands, so that an edit elsewhere does not start the flow again.
early: $(VIEWS)
	@test -f $(RESULTS)/3_3_place_gp.odb || { echo "early: no placed database, run make global_place"; exit 1; }
	signoff run signoff/ime.toml -D run=$(RUN) --early $(RESULTS)/3_3_place_gp.odb

# Floorplan and scan targets on the placed database
check:
	@test -f $(RESULTS)/3_3_place_gp.odb || { echo "check: no placed database, run make global_place"; exit 1; }
	IME_PLACED_ODB=$(RESULTS)/3_3_place_gp.odb openroad -exit -no_init scripts/check_floorplan.tcl

# Scan shift through every chain of the final netlist
.PHONY: scan check-targets
scan:
	scripts/scan_shift.sh $(RESULTS)/6_final.v

# Targets that sign-off does not measure, on the final database
check-targets: $(VIEWS)
	scripts/targets.sh $(RESULTS)/6_final.odb

# Continuous integration
ci: $(VIEWS)
	signoff run signoff/ime.toml --only lock,design,bench,coverage,mutants -j 8
	$(MAKE) gates
	$(MAKE) ci-eco2
	$(MAKE) global_place
	$(MAKE) early
	$(MAKE) check

clean:
	rm -rf $(WORK)

# ECO 1: a count of clamped accumulator adds
# Release 1.1's sources stay as they are, so that make builds its database. The patches in eco/ apply to a copy
# of the sources under build/eco1/src, which has its own synthesis with the frozen flow's settings. Sign-off
# reads the copy through build/eco1/design.json, whose paths count from the project's root. The copy's tests
# folder is a link to the project's, where the patched bench finds its cases.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/model.patch) $(wildcard eco/tb.patch)
ECO1_STAMPS := $(ECO1)/stamps
SOURCES_eco1_src := $(ECO1_PATCHES) eco/design.py $(RTL) $(wildcard model/*.py) $(wildcard tb/*.sv tb/*.sh tb/models/*) \
	design.json $(SDC) $(wildcard flow/*.mk flow/*.tcl)

$(ECO1_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SOURCES_$*); echo 'settings: $(SETTINGS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: sources of $* changed"; fi

.PHONY: eco1-src
eco1-src: $(ECO1)/design.json

$(ECO1)/design.json: $(ECO1_STAMPS)/eco1_src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb constraints flow design.json $(ECO1_SRC)/
	ln -s $(CURDIR)/tests $(ECO1_SRC)/tests
	for patch in $(ECO1_PATCHES); do echo "eco1: applying $$patch"; patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	$${PYTHON_EXE:-python3} eco/design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $@

# Synthesis of the patched copy
ECO1_SYNTH_WORK := $(CURDIR)/build/flow/eco1_synth
ECO1_SYNTH := $(ECO1_SYNTH_WORK)/results/asap7/ime/base/1_2_yosys.v

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): $(ECO1)/design.json
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO1_SRC)/flow/config.mk \
		WORK_HOME=$(ECO1_SYNTH_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' do-yosys-canonicalize do-yosys

# ECO 1 on release 1.1's final database
# The stage reads the final database of the ECO round, run $(RUN)_eco, with sign-off's SPEF of it, finds the
# accumulate loop's saturation selects in its netlist, and writes the changed layout as run $(RUN)_eco1, which
# it then finishes to GDS. Sign-off reads that run through signoff/ime_eco1.toml.
ECO1_RUN := $(RUN)_eco1
ECO1_WORK := $(CURDIR)/build/flow/$(ECO1_RUN)
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/ime/base
ECO1_SPEF := build/checks/parasitics_$(ECO_RUN)
ORFS_ECO1 = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO1_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
SOURCES_eco1 := eco/eco1.tcl eco/eco1_logic.tcl eco/clamp_nets.py $(LIBRARY)

# Sign-off's SPEF of release 1.1's final database
$(ECO1_SPEF)/slow.spef: $(ECO_RESULTS)/6_final.gds $(VIEWS)
	signoff run signoff/ime.toml -D run=$(ECO_RUN) -j $(NUM_CORES) --only parasitics --out $(ECO1_SPEF)
	cp $(ECO1_SPEF)/parasitics/FF.spef $(ECO1_SPEF)/fast.spef
	cp $(ECO1_SPEF)/parasitics/SS.spef $(ECO1_SPEF)/slow.spef

.PHONY: eco1
eco1: $(ECO1_RESULTS)/6_final.gds $(ECO1_SYNTH)

$(ECO1_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds $(ECO1_SPEF)/slow.spef $(ECO1_STAMPS)/eco1.sha
	rm -rf $(ECO1_WORK)
	mkdir -p $(ECO1_RESULTS) $(ECO1_WORK)/logs/asap7/ime/base $(ECO1_WORK)/reports/asap7/ime/base
	$${PYTHON_EXE:-python3} eco/clamp_nets.py $(ECO_RESULTS)/6_final.v --output $(ECO1_RESULTS)/clamp_nets.tcl
	cp $(ECO_RESULTS)/1_synth.sdc $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/2_floorplan.odb $(ECO_RESULTS)/5_route.sdc $(ECO1_RESULTS)/
	IME_ECO1_ODB=$(ECO_RESULTS)/6_final.odb IME_ECO1_CLAMP=$(ECO1_RESULTS)/clamp_nets.tcl \
		IME_ECO1_SPEF_DIR=$(abspath $(ECO1_SPEF)) IME_ECO1_OUT_DIR=$(ECO1_RESULTS) \
		$(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=5_4_eco1
	$(ORFS_ECO1) do-finish
	$(ORFS_ECO1) do-gds

# Sign-off of ECO 1 as it stands
# As for release 1.1, the project's scripts run after the command whatever it found. The floorplan check reads
# the placed database of run $(RUN), as for release 1.1, and the chains of the ECO's final database, which
# hold the new flip-flops. The clock gate bench runs in the patched copy.
.PHONY: signoff-eco1
signoff-eco1: $(ECO1)/design.json $(VIEWS)
	status=0; \
	signoff run signoff/ime_eco1.toml -D run=$(ECO1_RUN) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	scripts/xcheck.sh $(ECO1_RESULTS)/6_final.v || status=1; \
	scripts/scan_shift.sh $(ECO1_RESULTS)/6_final.v || status=1; \
	scripts/targets.sh $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/2_floorplan.odb build/signoff/ime_eco1/parasitics/SS.spef || status=1; \
	scripts/exceptions.sh $(ECO1_RESULTS)/6_final.odb || status=1; \
	(cd $(ECO1_SRC) && IME_BENCH_TOP=ime_gate_tb IME_BENCH_BUILD=build/tb_gates tb/run_bench.sh) || status=1; \
	IME_PLACED_ODB=$(RESULTS)/3_3_place_gp.odb IME_CHAINS_ODB=$(ECO1_RESULTS)/6_final.odb \
		openroad -exit -no_init scripts/check_floorplan.tcl || status=1; \
	eco/count_hold.sh || status=1; \
	exit $$status

# ECO 1's checks for continuous integration
# The patched copy's bench, mutants and clock gate bench, and the count's hold at 0xFFFF.
.PHONY: ci-eco1
ci-eco1: $(ECO1)/design.json $(VIEWS)
	signoff run signoff/ime_eco1.toml --only lock,design,bench,mutants -j 8
	cd $(ECO1_SRC) && IME_BENCH_TOP=ime_gate_tb IME_BENCH_BUILD=build/tb_gates tb/run_bench.sh
	eco/count_hold.sh

# ECO 2: re_ready falls with a release request
# The patched copy under build/eco2/src takes ECO 1's patches and then ECO 2's, and has its own synthesis with
# the frozen flow's settings. Sign-off reads it through build/eco2/design.json.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco2/rtl.patch eco2/tb.patch
ECO2_STAMPS := $(ECO2)/stamps
SOURCES_eco2_src := $(ECO2_PATCHES) eco/design.py $(RTL) $(wildcard model/*.py) $(wildcard tb/*.sv tb/*.sh tb/models/*) \
	design.json $(SDC) $(wildcard flow/*.mk flow/*.tcl)

$(ECO2_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SOURCES_$*); echo 'settings: $(SETTINGS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: sources of $* changed"; fi

.PHONY: eco2-src
eco2-src: $(ECO2)/design.json

$(ECO2)/design.json: $(ECO2_STAMPS)/eco2_src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl model tb constraints flow design.json $(ECO2_SRC)/
	ln -s $(CURDIR)/tests $(ECO2_SRC)/tests
	for patch in $(ECO2_PATCHES); do echo "eco2: applying $$patch"; patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	$${PYTHON_EXE:-python3} eco/design.py $(ECO2_SRC)/design.json $(ECO2_SRC) > $@

# Synthesis of the patched copy
ECO2_SYNTH_WORK := $(CURDIR)/build/flow/eco2_synth
ECO2_SYNTH := $(ECO2_SYNTH_WORK)/results/asap7/ime/base/1_2_yosys.v

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH)

$(ECO2_SYNTH): $(ECO2)/design.json
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO2_SRC)/flow/config.mk \
		WORK_HOME=$(ECO2_SYNTH_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' do-yosys-canonicalize do-yosys

# ECO 2 on release 1.2's final database
# The stage reads the final database of run $(RUN)_eco1 with sign-off's SPEF of it, adds the gate ahead of the
# ready flip-flop, and writes the changed layout as run $(RUN)_eco2, which it then finishes to GDS. Sign-off
# reads that run through signoff/ime_eco2.toml.
ECO2_RUN := $(RUN)_eco2
ECO2_WORK := $(CURDIR)/build/flow/$(ECO2_RUN)
ECO2_RESULTS := $(ECO2_WORK)/results/asap7/ime/base
ECO2_SPEF := build/checks/parasitics_$(ECO1_RUN)
ORFS_ECO2 = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO2_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
SOURCES_eco2 := eco2/eco2.tcl $(LIBRARY)

# Sign-off's SPEF of release 1.2's final database
$(ECO2_SPEF)/slow.spef: $(ECO1_RESULTS)/6_final.gds $(ECO1)/design.json $(VIEWS)
	signoff run signoff/ime_eco1.toml -D run=$(ECO1_RUN) -j $(NUM_CORES) --only parasitics --out $(ECO2_SPEF)
	cp $(ECO2_SPEF)/parasitics/FF.spef $(ECO2_SPEF)/fast.spef
	cp $(ECO2_SPEF)/parasitics/SS.spef $(ECO2_SPEF)/slow.spef

.PHONY: eco2
eco2: $(ECO2_RESULTS)/6_final.gds $(ECO2_SYNTH)

$(ECO2_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.gds $(ECO2_SPEF)/slow.spef $(ECO2_STAMPS)/eco2.sha
	rm -rf $(ECO2_WORK)
	mkdir -p $(ECO2_RESULTS) $(ECO2_WORK)/logs/asap7/ime/base $(ECO2_WORK)/reports/asap7/ime/base
	cp $(ECO1_RESULTS)/1_synth.sdc $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/2_floorplan.odb $(ECO1_RESULTS)/5_route.sdc $(ECO2_RESULTS)/
	IME_ECO2_ODB=$(ECO1_RESULTS)/6_final.odb IME_ECO2_SPEF_DIR=$(abspath $(ECO2_SPEF)) IME_ECO2_OUT_DIR=$(ECO2_RESULTS) \
		$(ORFS_ECO2) run RUN_SCRIPT=$(CURDIR)/eco2/eco2.tcl RUN_LOG_NAME_STEM=5_4_eco2
	$(ORFS_ECO2) do-finish
	$(ORFS_ECO2) do-gds

# Sign-off of ECO 2 as it stands
# As for the earlier releases, the project's scripts run after the command whatever it found. The floorplan
# check reads the placed database of run $(RUN) and the chains of the ECO's final database. The clock gate
# bench, which also checks that no beat is taken while the buffer is held for a drain, and the count's hold
# run in the patched copy.
.PHONY: signoff-eco2
signoff-eco2: $(ECO2)/design.json $(VIEWS)
	status=0; \
	signoff run signoff/ime_eco2.toml -D run=$(ECO2_RUN) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	scripts/xcheck.sh $(ECO2_RESULTS)/6_final.v || status=1; \
	scripts/scan_shift.sh $(ECO2_RESULTS)/6_final.v || status=1; \
	scripts/targets.sh $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/2_floorplan.odb build/signoff/ime_eco2/parasitics/SS.spef || status=1; \
	scripts/exceptions.sh $(ECO2_RESULTS)/6_final.odb || status=1; \
	(cd $(ECO2_SRC) && IME_BENCH_TOP=ime_gate_tb IME_BENCH_BUILD=build/tb_gates tb/run_bench.sh) || status=1; \
	IME_PLACED_ODB=$(RESULTS)/3_3_place_gp.odb IME_CHAINS_ODB=$(ECO2_RESULTS)/6_final.odb \
		openroad -exit -no_init scripts/check_floorplan.tcl || status=1; \
	IME_COUNT_SRC=$(ECO2_SRC) eco/count_hold.sh || status=1; \
	exit $$status

# ECO 2's checks for continuous integration
# The patched copy's bench, mutants and clock gate bench, and the count's hold at 0xFFFF.
.PHONY: ci-eco2
ci-eco2: $(ECO2)/design.json $(VIEWS)
	signoff run signoff/ime_eco2.toml --only lock,design,bench,mutants -j 8
	cd $(ECO2_SRC) && IME_BENCH_TOP=ime_gate_tb IME_BENCH_BUILD=build/tb_gates tb/run_bench.sh
	IME_COUNT_SRC=$(ECO2_SRC) eco/count_hold.sh
