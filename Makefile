# Moretonbay-DPD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: FORCE all lint bench ci ci-early model-check lock-design-bench lock-design-bench-top lock-design-bench-tile ci-tile early-tile drop-tile check-floorplan check-floorplan-bad picture-tile record

export THREADS ?= 4
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

KIT_SS_LIBS := $(shell tclsh flow/common/kit_files.tcl liberty SS)
KIT_DONT_USE := $(shell tclsh flow/common/kit_files.tcl dont_use)
KIT_FLOW := flow/common/kit.tcl flow/common/stage.tcl flow/common/scan.tcl
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# levels that the common targets visit, what make builds and what CI runs;
# flow/top.mk adds the top
LEVELS := tile
ALL := synth-tile place-tile equivalence-tile check-floorplan drop-tile
LINT := lint-tile
CI := ci-tile

# tile sources, from the design description once it exists
TILE := build/dpd_tile
TILE_FILES ?= $(or $(shell python3 scripts/design_files.py designs/dpd_tile.json), \
  rtl/dpd_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/dpd_tile.sv)
TILE_FLOW := $(KIT_FLOW) flow/tile/config.tcl
TILE_MODE_SDCS := constraints/dpd_tile.shift.sdc

# The tile is mapped for 555 ps (414 ps of setup uncertainty in place of 28)
# so that every lane stage, the shifter's included, keeps about the same slack
# at 941 ps; at the real period the adder stages shrink to zero slack while the
# shifter stage keeps 360 ps, and the stages then miss the 50 ps balance.
TILE_SYNTH_SETUP_UNCERTAINTY := clk 414

# stages that equivalence and the floorplan check take, last placed by default
EQ_STAGE ?= dpl
CHECK_STAGE ?= dpl
CHECK_FLOORPLAN_ARGS = -exit -no_splash scripts/check_floorplan.tcl

-include flow/top.mk
-include scripts/checks.mk
-include scripts/boundary.mk
-include scripts/notes.mk
-include scripts/models.mk
-include scripts/trace.mk
-include flow/handoff.mk

all: $(ALL)

# lint
lint: $(LINT)

lint-tile:
	@echo "== dpd_tile lint"
	$(call LINT_RTL,dpd_tile,tb/models/ICGx1_ASAP7_75t_L.sv,$(TILE_FILES))

# main testbench in the simulator
BENCH_DESIGN ?= design.json
bench:
	@echo "== bench of $(BENCH_DESIGN)"
	@mkdir -p build/bench
	$(BENCH) $(BENCH_DESIGN) $(wildcard tb/models/*.sv)

# top unit bench, and its tables case on RTL whose layer gates miss the reset term
.PHONY: top-unit top-unit-reset-bad
top-unit:
	@echo "== top unit bench"
	JOBS=$(THREADS) tb/top_unit/run.sh

top-unit-reset-bad:
	@echo "== top unit tables case on a broken register file"
	JOBS=$(THREADS) tb/top_unit/run.sh --reset-bad

# register polarity after synthesis: $(1) mapped netlist, $(2) netlist, $(3) patterns of registers kept as written
# Synthesis keeps each register's polarity on the kit's QN-only flip-flops,
# which leaves an inverter behind many of them. The pass stores the
# complement where that saves an inverter, and swaps gates for their duals.
POLARITY_LIBS = $(foreach lib,$(KIT_SS_LIBS),$(if $(findstring _LVT_,$(lib)),$(lib)))
REGISTER_POLARITY = python3 scripts/register_polarity.py $(1) $(2) $(addprefix --liberty ,$(POLARITY_LIBS)) \
  $(addprefix --dont-use ,$(KIT_DONT_USE)) $(addprefix --keep ,$(3)) --max-slvt 25 \
  --record $(dir $(2))inverted_registers.txt --summary $(dir $(2))polarity.txt

# tile synthesis
$(TILE)/synth/stamp: FORCE
	@scripts/stamp.sh $@ $(TILE_FILES) $(SYNTHESIS_SCRIPT) flow/common/kit.tcl scripts/register_polarity.py \
	  constraints/dpd_tile.func.sdc $(SIGNOFF_SDC) -- "$(SYNTHESIS_VERSION) $(TILE_SYNTH_SETUP_UNCERTAINTY)"

$(TILE)/synth/dpd_tile.v: $(TILE)/synth/stamp
	@echo "== dpd_tile synthesis"
	@rm -rf $(@D)/stages $(@D)/dpd_tile.sdc $(@D)/mapped
	@printf '%s\n' $(TILE_FILES) > $(@D)/files.f
	SYNTH_TOP=dpd_tile SYNTH_FILE_LIST=$(@D)/files.f SYNTH_SDC=constraints/dpd_tile.func.sdc \
	  SYNTH_SETUP_UNCERTAINTY="$(TILE_SYNTH_SETUP_UNCERTAINTY)" \
	  SYNTH_OUT=$(@D)/mapped SYNTH_THREADS=$(THREADS) $(SYNTHESIS) $(SYNTHESIS_SCRIPT) 2>&1 | tee $(@D)/log.txt
	mv $(@D)/mapped/dpd_tile.sdc $(@D)/mapped/stages $(@D)/
	$(call REGISTER_POLARITY,$(@D)/mapped/dpd_tile.v,$@) 2>&1 | tee $(@D)/polarity_log.txt

synth-tile: $(TILE)/synth/dpd_tile.v

# tile layout stages: $(1) stage, $(2) checkpoint of the stage before,
# $(3) further inputs of the stage
define tile_stage
$(TILE)/$(1)/stamp: $(2) FORCE
	@scripts/stamp.sh $$@ $(2) $(TILE)/synth/dpd_tile.sdc $(TILE_MODE_SDCS) flow/tile/$(1).tcl \
	  $(TILE_FLOW) $(3) -- "$(PNR_VERSION)"

$(TILE)/$(1)/$(1).odb: $(TILE)/$(1)/stamp
	@echo "== dpd_tile $(1)"
	@rm -f $$(@D)/$(1).def
	STAGE_IN=$(2) STAGE_OUT=$$(@D) STAGE_SDC=$(TILE)/synth/dpd_tile.sdc STAGE_MODE_SDCS="$(TILE_MODE_SDCS)" \
	  $(PNR) flow/tile/$(1).tcl 2>&1 | tee $$(@D)/log.txt

$(1)-tile: $(TILE)/$(1)/$(1).odb
.PHONY: $(1)-tile
endef
$(eval $(call tile_stage,floorplan,$(TILE)/synth/dpd_tile.v))
$(eval $(call tile_stage,pins,$(TILE)/floorplan/floorplan.odb))
$(eval $(call tile_stage,pdn,$(TILE)/pins/pins.odb))
$(eval $(call tile_stage,scan,$(TILE)/pdn/pdn.odb))
$(eval $(call tile_stage,gpl,$(TILE)/scan/scan.odb))
$(eval $(call tile_stage,dpl,$(TILE)/gpl/gpl.odb))

place-tile: dpl-tile

# tile clock tree and routing
TILE_BACK := flow/tile/procs.tcl $(PNR_HOOKS) $(SIGNOFF_SDC)
$(eval $(call tile_stage,cts,$(TILE)/dpl/dpl.odb,$(TILE_BACK)))
$(eval $(call tile_stage,grt,$(TILE)/cts/cts.odb,$(TILE_BACK)))
$(eval $(call tile_stage,drt,$(TILE)/grt/grt.odb,$(TILE_BACK)))

route-tile: drt-tile
.PHONY: route-tile

# timing ECO on the routed tile, from the routed stage's extraction
$(eval $(call tile_stage,eco,$(TILE)/drt/drt.odb,$(TILE_BACK)))

# final database, netlist, parasitics, abstract, timing views and GDS
# Each corner's timing view is written in a session of its own.
KIT_GDS_DIR := $(FLOW_HOME)/platforms/asap7/gds
KIT_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
TILE_FINAL := flow/tile/final.tcl flow/tile/views.tcl flow/tile/gds.py

$(TILE)/final/stamp: $(TILE)/eco/eco.odb FORCE
	@scripts/stamp.sh $@ $(TILE)/eco/eco.odb $(TILE)/synth/dpd_tile.sdc $(TILE_FINAL) $(TILE_FLOW) \
	  $(TILE_BACK) -- "$(PNR_VERSION)" "$$(klayout -v)"

$(TILE)/final/final.odb: $(TILE)/final/stamp
	@echo "== dpd_tile final views"
	@rm -f $(@D)/final.def $(@D)/final.gds
	STAGE_IN=$(TILE)/eco/eco.odb STAGE_OUT=$(@D) STAGE_SDC=$(TILE)/synth/dpd_tile.sdc \
	  $(PNR) flow/tile/final.tcl 2>&1 | tee $(@D)/log.txt
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner STAGE_OUT=$(@D) STAGE_SDC=$(TILE)/synth/dpd_tile.sdc \
	    $(PNR) flow/tile/views.tcl 2>&1 | tee $(@D)/log_views_$$corner.txt; \
	done
	klayout -zz -r flow/tile/gds.py -rd def_path=$(@D)/final.def -rd gds_path=$(@D)/final.gds \
	  -rd lyt_path=$(KIT_LYT) -rd lef_list="$$(tclsh flow/common/kit_files.tcl lef)" \
	  -rd cell_dir=$(KIT_GDS_DIR) 2>&1 | tee $(@D)/log_gds.txt

# tile abstract for the hand-off, from the final stage's abstract with its
# supply straps opened
$(TILE)/abstract/stamp: $(TILE)/final/final.odb FORCE
	@scripts/stamp.sh $@ $(TILE)/final/final.odb $(TILE)/final/final.lef flow/tile/abstract.tcl flow/common/abstract.tcl \
	  $(KIT_FLOW) -- "$(PNR_VERSION)"

$(TILE)/final/dpd_tile.lef: $(TILE)/abstract/stamp
	@echo "== dpd_tile abstract for the hand-off"
	STAGE_IN=$(TILE)/final/final.odb STAGE_OUT=$(@D) $(PNR) flow/tile/abstract.tcl 2>&1 | tee $(@D)/log_abstract.txt

abstract-tile: $(TILE)/final/dpd_tile.lef

final-tile: $(TILE)/final/final.odb $(TILE)/final/dpd_tile.lef

# picture of the routed tile for doc/, reduced to 16 colours
picture-routed-tile: $(TILE)/final/final.odb
	PICTURE_DEF=$(TILE)/final/final.def PICTURE_PNG=$(TILE)/final/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/tile/picture.tcl
	magick $(TILE)/final/final.png -filter Box -resize 50% -colors 16 \
	  -set comment "Generated by make picture-routed-tile from the routed tile" PNG8:doc/dpd_tile_routed.png

# supply feed points of the final tile for sign-off's drop analysis
sources-tile: $(TILE)/final/final.odb
	tclsh flow/tile/sources.tcl $(TILE)/final/final.def signoff/dpd_tile.sources.toml

# whole sign-off run of the final tile; RECORD=1 renews its row of
# runs/signoff.csv
signoff-tile: $(TILE)/final/final.odb
	tclsh flow/tile/sources.tcl $(TILE)/final/final.def signoff/dpd_tile.sources.toml check
	signoff run signoff/dpd_tile.toml -j $(THREADS) --out build/signoff/tile-full $(if $(RECORD),--record)

.PHONY: abstract-tile final-tile picture-routed-tile sources-tile signoff-tile scan-form-bad

# static drop estimate of the placed tile, reported only
$(TILE)/drop/stamp: $(TILE)/dpl/dpl.odb FORCE
	@scripts/stamp.sh $@ $(TILE)/dpl/dpl.odb $(TILE)/synth/dpd_tile.sdc flow/tile/drop.tcl $(TILE_FLOW) \
	  -- "$(PNR_VERSION)"

$(TILE)/drop/drop.txt: $(TILE)/drop/stamp
	@echo "== dpd_tile static drop estimate"
	STAGE_IN=$(TILE)/dpl/dpl.odb STAGE_OUT=$(@D) STAGE_SDC=$(TILE)/synth/dpd_tile.sdc \
	  $(PNR) flow/tile/drop.tcl 2>&1 | tee $(@D)/log.txt

drop-tile: $(TILE)/drop/drop.txt

# equivalence of the last netlist of the flow to the RTL
$(TILE)/equivalence/$(EQ_STAGE)/stamp: $(TILE)/$(EQ_STAGE)/$(EQ_STAGE).odb FORCE
	@scripts/stamp.sh $@ $(TILE)/$(EQ_STAGE)/dpd_tile.v $(TILE_FILES) $(EQUIVALENCE) \
	  -- "$(EQUIVALENCE_VERSION)"

$(TILE)/equivalence/$(EQ_STAGE)/passed: $(TILE)/equivalence/$(EQ_STAGE)/stamp
	@echo "== dpd_tile equivalence after $(EQ_STAGE)"
	@rm -f $@
	EQ_TOP=dpd_tile EQ_FILE_LIST=$(TILE)/synth/files.f EQ_NETLIST=$(TILE)/$(EQ_STAGE)/dpd_tile.v \
	  EQ_HINTS=$(TILE)/synth/stages EQ_DIR=$(@D)/work EQ_LIBS="$(KIT_SS_LIBS)" EQ_CLOCKS=clk \
	  EQ_CONSTANTS=scan_en=0 EQ_REMOVE_PORTS=scan_out EQ_THREADS=$(THREADS) EQ_WALL_S=900 \
	  $(EQUIVALENCE)
	@touch $@

equivalence-tile: $(TILE)/equivalence/$(EQ_STAGE)/passed

# floorplan and scan targets of the placed design

check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

check-floorplan-tile: $(TILE)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
	@echo "== dpd_tile floorplan check after $(CHECK_STAGE)"
	CHECK_DEF=$(TILE)/$(CHECK_STAGE)/$(CHECK_STAGE).def CHECK_CONFIG=flow/tile/config.tcl \
	  openroad $(CHECK_FLOORPLAN_ARGS)

# the same check on deliberately wrong settings must fail
check-floorplan-bad: $(TILE)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
	@echo "== floorplan check on wrong settings, expected to fail"
	@if CHECK_DEF=$(TILE)/$(CHECK_STAGE)/$(CHECK_STAGE).def \
	  CHECK_CONFIG=tests/cases/floorplan_wrong_config.tcl openroad $(CHECK_FLOORPLAN_ARGS); then \
	  echo "FAIL: the floorplan check passed wrong settings"; exit 1; \
	else echo "PASS: the floorplan check refused wrong settings"; fi

# the scan stages' check that every flop has its scan form, run on the
# tile's supply grid before its flops are swapped, must fail
scan-form-bad: $(TILE)/pdn/pdn.odb
	$(call EXPECT_FAILURE,scan form check,STAGE_IN=$(TILE)/pdn/pdn.odb $(PNR) flow/common/scan_bad.tcl,flops are left without their scan form)

# sign-off's early checks of constraints and taps on the placed tile
early-tile: $(TILE)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
	@echo "== dpd_tile early sign-off after $(CHECK_STAGE)"
	signoff run signoff/dpd_tile.toml --early $(TILE)/$(CHECK_STAGE)/$(CHECK_STAGE).def -j $(THREADS)

# continuous integration in three lanes side by side, each part's output in
# build/ci/PART.log
# The lanes' threads add up to the machine's 15 cores. The top's sign-off
# checks, the longest part, take 7, and each other lane takes THREADS (4).
# The flow lane keeps its order because each part reads the layouts of the
# part before.
ci: export SIGNOFF_JOBS_TOP = 7
ci: export SIGNOFF_JOBS_TILE = $(THREADS)
ci:
	MAKE="$(MAKE)" scripts/run_parts.sh --side-by-side build/ci lock-design-bench-top \
	  "model-check ci-gates lock-design-bench-tile" "$(CI) ci-early"

# sign-off's early checks on what CI placed
ci-early:
	$(MAKE) early-tile early-top CHECK_STAGE=gpl

# self-checks of the reference model and its committed vectors
model-check:
	python3 model/test_model.py

# sign-off's design, bench, coverage and mutant checks at both levels
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 12
SIGNOFF_JOBS_TOP ?= $(SIGNOFF_JOBS)
SIGNOFF_JOBS_TILE ?= $(SIGNOFF_JOBS)
lock-design-bench: lock-design-bench-top lock-design-bench-tile

lock-design-bench-top:
	signoff run signoff/dpd_top.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS_TOP) --out build/signoff/ci-top-function

lock-design-bench-tile:
	signoff run signoff/dpd_tile.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS_TILE) --out build/signoff/ci-tile-function

# continuous integration of the tile: the flow through global placement,
# its floorplan check, the scan form check on a broken input and its
# equivalence to the RTL
ci-tile:
	$(MAKE) gpl-tile
	$(MAKE) check-floorplan-tile check-floorplan-bad CHECK_STAGE=gpl
	$(MAKE) scan-form-bad
	$(MAKE) equivalence-tile EQ_STAGE=gpl

# picture of a placed tile
picture-tile: $(TILE)/dpl/dpl.odb
	PICTURE_DEF=$(TILE)/dpl/dpl.def PICTURE_PNG=$(TILE)/dpl/dpl.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/tile/picture.tcl

# record a run of a level in runs/runs.csv: make record RUN=name LEVEL=tile STAGE=dpl,
# with BUILD=folder and COMMIT=id for a run built in an exported tree
BUILD ?= build
record:
	python3 scripts/record_run.py --run $(RUN) --level $(LEVEL) --stage $(STAGE) \
	  --figures $(BUILD)/dpd_$(LEVEL)/$(STAGE)/figures.txt --table runs/runs.csv $(if $(COMMIT),--commit $(COMMIT))
