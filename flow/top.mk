# Top level: tile views, synthesis, layout, final views and sign-off

TOP := build/dpd_top
TOP_FLOW := $(KIT_FLOW) flow/top/config.tcl flow/top/procs.tcl $(PNR_HOOKS)
TOP_MODE_SDCS := constraints/dpd_top.shift.sdc
LEVELS += top
ALL += synth-top place-top final-top
CI += ci-top

# tile views: final takes the abstract, timing views and GDS of the tile's
# final stage; placed writes the first two here from the tile's placed
# database. The final ones are taken as soon as the tile's flow has
# written them, and always for a goal that ends in a final layout, so that
# a clean build of the top never rests on the placed tile.
TILE_FINAL_DIR := $(TILE)/final
FINAL_GOALS := final-top signoff signoff-top handoff route-top picture-routed-top
TILE_VIEWS_FROM ?= $(if $(or $(wildcard $(TILE_FINAL_DIR)/final.lef),$(filter $(FINAL_GOALS),$(MAKECMDGOALS))),final,placed)
TILE_VIEWS_FROM := $(TILE_VIEWS_FROM)
ifeq ($(TILE_VIEWS_FROM),final)
export TOP_VIEWS := $(TILE_FINAL_DIR)
export TOP_TILE_LEF := $(TILE_FINAL_DIR)/final.lef
export TOP_TILE_GDS := $(TILE_FINAL_DIR)/final.gds
else
export TOP_VIEWS := $(TOP)/views
export TOP_TILE_LEF := $(TOP)/views/dpd_tile.lef
export TOP_TILE_GDS :=
endif

# top sources; the tile enters synthesis and layout by its views alone
TOP_FILES ?= $(or $(shell python3 scripts/design_files.py designs/dpd_top.json), \
  $(shell python3 scripts/design_files.py design.json), rtl/dpd_pkg.sv $(filter-out rtl/dpd_pkg.sv,$(sort $(wildcard rtl/*.sv))))
TOP_SYNTH_FILES := $(filter-out $(filter-out rtl/dpd_pkg.sv rtl/clock_gate.sv,$(TILE_FILES)),$(TOP_FILES))
TOP_MACRO_LIBS = $(shell tclsh flow/top/files.tcl liberty SS)

# tile views, one corner a session, from the tile's placed database
TILE_DB ?= $(TILE)/dpl/dpl.odb
TILE_VIEWS := $(TOP_TILE_LEF) $(foreach corner,ss tt ff,$(TOP_VIEWS)/dpd_tile_$(corner).lib)

# the tile's final views come from its own final stage
ifeq ($(TILE_VIEWS_FROM),final)
$(TILE_VIEWS) $(TOP_TILE_GDS): final-tile ;
endif

$(TOP)/views/stamp: $(TILE_DB) FORCE
	@scripts/stamp.sh $@ $(TILE_DB) constraints/dpd_tile.func.sdc $(SIGNOFF_SDC) flow/top/views.tcl \
	  $(TOP_FLOW) -- "$(PNR_VERSION)"

$(TOP)/views/dpd_tile.lef: $(TOP)/views/stamp
	@echo "== dpd_tile views for the top"
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner TILE_DB=$(TILE_DB) TILE_SDC=constraints/dpd_tile.func.sdc \
	    $(PNR) flow/top/views.tcl 2>&1 | tee $(@D)/log_$$corner.txt; \
	done

views-top: $(TOP)/views/dpd_tile.lef

# top synthesis
# The synchronizers and the registers on both sides of the ring's crossings
# keep their polarity and the nets at their pins, so that every crossing keeps
# the structure that its scheme asks for.
TOP_KEPT_REGISTERS := u_reset_sync_* u_ring_node.*

$(TOP)/synth/stamp: $(TOP_TILE_LEF) FORCE
	@scripts/stamp.sh $@ $(TOP_SYNTH_FILES) $(TOP_VIEWS)/dpd_tile_ss.lib $(SYNTHESIS_SCRIPT) \
	  flow/common/kit.tcl scripts/register_polarity.py constraints/dpd_top.func.sdc $(SIGNOFF_SDC) \
	  -- "$(SYNTHESIS_VERSION) $(TOP_KEPT_REGISTERS)"

$(TOP)/synth/dpd_top.v: $(TOP)/synth/stamp
	@echo "== dpd_top synthesis"
	@rm -rf $(@D)/stages $(@D)/dpd_top.sdc $(@D)/mapped
	@printf '%s\n' $(TOP_SYNTH_FILES) > $(@D)/files.f
	SYNTH_TOP=dpd_top SYNTH_FILE_LIST=$(@D)/files.f SYNTH_SDC=constraints/dpd_top.func.sdc \
	  SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_OUT=$(@D)/mapped SYNTH_THREADS=$(THREADS) \
	  $(SYNTHESIS) $(SYNTHESIS_SCRIPT) 2>&1 | tee $(@D)/log.txt
	mv $(@D)/mapped/dpd_top.sdc $(@D)/mapped/stages $(@D)/
	$(call REGISTER_POLARITY,$(@D)/mapped/dpd_top.v,$@,$(TOP_KEPT_REGISTERS)) 2>&1 | tee $(@D)/polarity_log.txt

synth-top: $(TOP)/synth/dpd_top.v

# equivalence of the synthesized top to the RTL, tiles and memories compared at their pins
$(TOP)/equivalence/synth/stamp: $(TOP)/synth/dpd_top.v FORCE
	@scripts/stamp.sh $@ $(TOP)/synth/dpd_top.v $(TOP_SYNTH_FILES) $(EQUIVALENCE) -- "$(EQUIVALENCE_VERSION)"

$(TOP)/equivalence/synth/passed: $(TOP)/equivalence/synth/stamp
	@echo "== dpd_top equivalence after synthesis"
	@rm -f $@
	EQ_TOP=dpd_top EQ_FILE_LIST=$(TOP)/synth/files.f EQ_NETLIST=$(TOP)/synth/dpd_top.v \
	  EQ_HINTS=$(TOP)/synth/stages EQ_DIR=$(@D)/work EQ_LIBS="$(KIT_SS_LIBS) $(abspath $(TOP_MACRO_LIBS))" \
	  EQ_CLOCKS="clk ring_clk" EQ_CONSTANTS=scan_en=0 EQ_REMOVE_PORTS= EQ_THREADS=$(THREADS) EQ_WALL_S=900 \
	  $(EQUIVALENCE)
	@touch $@

equivalence-top: $(TOP)/equivalence/synth/passed

# top layout stages: $(1) stage, $(2) checkpoint of the stage before,
# $(3) further inputs of the stage
define top_stage
$(TOP)/$(1)/stamp: $(2) FORCE
	@scripts/stamp.sh $$@ $(2) $(TOP)/synth/dpd_top.sdc $(TOP_MODE_SDCS) flow/top/$(1).tcl $(TOP_FLOW) $(3) \
	  $(TILE_VIEWS) -- "$(PNR_VERSION)"

$(TOP)/$(1)/$(1).odb: $(TOP)/$(1)/stamp
	@echo "== dpd_top $(1)"
	@rm -f $$(@D)/$(1).def
	STAGE_IN=$(2) STAGE_OUT=$$(@D) STAGE_SDC=$(TOP)/synth/dpd_top.sdc STAGE_MODE_SDCS="$(TOP_MODE_SDCS)" \
	  SYNTH_NETLIST=$(TOP)/synth/dpd_top.v $(PNR) flow/top/$(1).tcl 2>&1 | tee $$(@D)/log.txt

$(1)-top: $(TOP)/$(1)/$(1).odb
.PHONY: $(1)-top
endef
$(eval $(call top_stage,floorplan,$(TOP)/synth/dpd_top.v))
$(eval $(call top_stage,pins,$(TOP)/floorplan/floorplan.odb))
$(eval $(call top_stage,pdn,$(TOP)/pins/pins.odb))
$(eval $(call top_stage,scan,$(TOP)/pdn/pdn.odb))
$(eval $(call top_stage,gpl,$(TOP)/scan/scan.odb))
$(eval $(call top_stage,dpl,$(TOP)/gpl/gpl.odb))
$(eval $(call top_stage,cts,$(TOP)/dpl/dpl.odb))
$(eval $(call top_stage,grt,$(TOP)/cts/cts.odb))
$(eval $(call top_stage,drt,$(TOP)/grt/grt.odb))
$(eval $(call top_stage,fill,$(TOP)/drt/drt.odb))
$(eval $(call top_stage,eco,$(TOP)/fill/fill.odb))
$(eval $(call top_stage,final,$(TOP)/eco/eco.odb,flow/common/abstract.tcl))

# the memory grid checks of the pdn stage on the grid of release 1.1
pdn-top-bad: $(TOP)/pins/pins.odb
	$(call EXPECT_FAILURE,memory M8 strap check,PDN_MEMORY_GRID_BAD=straps STAGE_IN=$< STAGE_OUT=$(TOP)/pdn-bad \
	  STAGE_SDC=$(TOP)/synth/dpd_top.sdc $(PNR) flow/top/pdn.tcl,memory straps without M8 above them)
	$(call EXPECT_FAILURE,memory stack check,PDN_MEMORY_GRID_BAD=cuts STAGE_IN=$< STAGE_OUT=$(TOP)/pdn-bad \
	  STAGE_SDC=$(TOP)/synth/dpd_top.sdc $(PNR) flow/top/pdn.tcl,memory stacks without every cut)

.PHONY: pdn-top-bad

place-top: dpl-top
route-top: fill-top

# timing models of the final top at SS and FF, one corner a session
TOP_MODELS := $(foreach corner,ss ff,$(TOP)/final/dpd_top_$(corner).lib)
$(TOP_MODELS): $(TOP)/final/final.odb flow/top/model.tcl
	@echo "== dpd_top timing models"
	for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  MODEL_CORNER=$$corner MODEL_SPEF=$(TOP)/final/dpd_top_$$lower.spef STAGE_IN=$(TOP)/final/final.odb \
	    STAGE_OUT=$(TOP)/final STAGE_SDC=$(TOP)/synth/dpd_top.sdc \
	    $(PNR) flow/top/model.tcl 2>&1 | tee $(TOP)/final/log_model_$$corner.txt; \
	done

# GDS of the final top, with the kit's cells and the tile's own layout
$(TOP)/final/gds.stamp: $(TOP)/final/final.odb FORCE
	@scripts/stamp.sh $@ $(TOP)/final/final.def flow/top/gds.py $(TOP_TILE_GDS) -- "$$(klayout -v)"

$(TOP)/final/dpd_top.gds: $(TOP)/final/gds.stamp
	@echo "== dpd_top GDS"
	python3 flow/top/gds.py --def $(TOP)/final/final.def --top dpd_top --out $@ \
	  --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $$(tclsh flow/common/kit_files.tcl lef) $$(tclsh flow/top/files.tcl lef) \
	  --gds $$(tclsh flow/top/files.tcl gds) --black-box $$(tclsh flow/top/files.tcl black_boxes) \
	  2>&1 | tee $(TOP)/final/log_gds.txt

final-top: $(TOP)/final/final.odb $(TOP_MODELS) $(TOP)/final/dpd_top.gds

# static drop estimate of the final top, fed at the bumps, reported only
$(TOP)/drop/drop.txt: $(TOP)/final/final.odb flow/top/drop.tcl
	@echo "== dpd_top static drop estimate"
	@mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$(@D) STAGE_SDC=$(TOP)/synth/dpd_top.sdc $(PNR) flow/top/drop.tcl 2>&1 | tee $(@D)/log.txt

drop-top: $(TOP)/drop/drop.txt

# feed points of the bumps, as TOML for the power table of signoff/dpd_top.toml
bumps-top: $(TOP)/final/final.odb
	BUMPS_OUT=$(TOP)/final/bumps.toml STAGE_IN=$< $(PNR) flow/top/bumps.tcl

# picture of the routed top, halved and cut to 16 colours for doc/
picture-routed-top: $(TOP)/final/final.odb
	PICTURE_DEF=$(TOP)/final/final.def PICTURE_PNG=$(TOP)/final/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/top/picture.tcl
	magick $(TOP)/final/final.png -filter Box -resize 50% -colors 16 \
	  -set comment "Generated by make picture-routed-top from the routed top" PNG8:doc/dpd_top_routed.png

# whole sign-off of the top, once its power sources are checked against
# the layout's bumps; the tile's own run must have passed first, and
# RECORD=1 writes the figures to runs/signoff.csv
SIGNOFF_TOP_JOBS ?= 4
signoff-top: final-top
	BUMPS_OUT=$(TOP)/final/bumps.toml BUMPS_CHECK=signoff/dpd_top.toml STAGE_IN=$(TOP)/final/final.odb \
	  $(PNR) flow/top/bumps.tcl
	signoff run signoff/dpd_top.toml -j $(SIGNOFF_TOP_JOBS) --out build/signoff/top-full $(if $(RECORD),--record)

.PHONY: route-top final-top drop-top bumps-top picture-routed-top signoff-top

# floorplan and scan targets of the placed top
check-floorplan-top: $(TOP)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
	@echo "== dpd_top floorplan check after $(CHECK_STAGE)"
	CHECK_DEF=$(TOP)/$(CHECK_STAGE)/$(CHECK_STAGE).def CHECK_CONFIG=scripts/check_floorplan_top.tcl \
	  openroad $(CHECK_FLOORPLAN_ARGS)

# sign-off's early checks of constraints and taps on the placed top
early-top: $(TOP)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
	@echo "== dpd_top early sign-off after $(CHECK_STAGE)"
	signoff run signoff/dpd_top.toml --early $(TOP)/$(CHECK_STAGE)/$(CHECK_STAGE).def -j $(THREADS)

# picture of the placed top, halved and cut to 16 colours for doc/
picture-top: $(TOP)/dpl/dpl.odb
	PICTURE_DEF=$(TOP)/dpl/dpl.def PICTURE_PNG=$(TOP)/dpl/dpl.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/top/picture.tcl
	magick $(TOP)/dpl/dpl.png -filter Box -resize 50% -colors 16 \
	  -set comment "Generated by make picture-top from the placed top" PNG8:doc/dpd_top_placed.png

# continuous integration of the top: the flow through global placement and
# its floorplan check
ci-top:
	$(MAKE) gpl-top
	$(MAKE) check-floorplan-top check-floorplan-top-bad pdn-top-bad CHECK_STAGE=gpl

.PHONY: views-top synth-top equivalence-top place-top check-floorplan-top early-top picture-top ci-top

# the top's check on deliberately wrong settings must fail
check-floorplan-top-bad: $(TOP)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
	@echo "== top floorplan check on wrong settings, expected to fail"
	@if CHECK_DEF=$(TOP)/$(CHECK_STAGE)/$(CHECK_STAGE).def \
	  CHECK_CONFIG=tests/cases/floorplan_wrong_top.tcl openroad $(CHECK_FLOORPLAN_ARGS); then \
	  echo "FAIL: the top floorplan check passed wrong settings"; exit 1; \
	else echo "PASS: the top floorplan check refused wrong settings"; fi

.PHONY: check-floorplan-top-bad

# hold buffers of the final top by endpoint class and by the stage that
# added them
hold-buffers-top: $(TOP)/final/final.odb
	@mkdir -p $(TOP)/hold
	STAGE_IN=$(TOP)/final/final.odb STAGE_SDC=$(TOP)/synth/dpd_top.sdc HOLD_OUT=$(TOP)/hold/classes.txt \
	  $(PNR) scripts/hold_buffers.tcl > $(TOP)/hold/log.txt 2>&1
	python3 scripts/hold_buffers.py --classes $(TOP)/hold/classes.txt \
	  $(foreach stage,cts grt drt eco,--stage $(stage)=$(TOP)/$(stage)/$(stage).def) --out $(TOP)/hold/table.txt

.PHONY: hold-buffers-top
