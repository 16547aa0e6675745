# Top level: tile views, synthesis and layout through detailed placement

TOP := build/dpd_top
export TOP_VIEWS := $(TOP)/views
TOP_FLOW := $(KIT_FLOW) flow/top/config.tcl flow/top/procs.tcl
TOP_MODE_SDCS := constraints/dpd_top.shift.sdc
LEVELS += top
ALL += synth-top place-top
CI += ci-top

# top sources; the tile enters synthesis and layout by its views alone
TOP_FILES ?= $(or $(shell python3 scripts/design_files.py designs/dpd_top.json), \
  $(shell python3 scripts/design_files.py design.json), rtl/dpd_pkg.sv $(filter-out rtl/dpd_pkg.sv,$(sort $(wildcard rtl/*.sv))))
TOP_SYNTH_FILES := $(filter-out $(filter-out rtl/dpd_pkg.sv rtl/clock_gate.sv,$(TILE_FILES)),$(TOP_FILES))
TOP_MACRO_LIBS = $(shell tclsh flow/top/files.tcl liberty SS)

# tile views, one corner a session, from the tile's placed database
TILE_DB ?= $(TILE)/dpl/dpl.odb
TILE_VIEWS := $(TOP)/views/dpd_tile.lef $(foreach corner,ss tt ff,$(TOP)/views/dpd_tile_$(corner).lib)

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
$(TOP)/synth/stamp: $(TOP)/views/dpd_tile.lef FORCE
	@scripts/stamp.sh $@ $(TOP_SYNTH_FILES) $(TOP)/views/dpd_tile_ss.lib $(SYNTHESIS_SCRIPT) \
	  flow/common/kit.tcl constraints/dpd_top.func.sdc $(SIGNOFF_SDC) -- "$(SYNTHESIS_VERSION)"

$(TOP)/synth/dpd_top.v: $(TOP)/synth/stamp
	@echo "== dpd_top synthesis"
	@rm -rf $(@D)/stages $(@D)/dpd_top.sdc
	@printf '%s\n' $(TOP_SYNTH_FILES) > $(@D)/files.f
	SYNTH_TOP=dpd_top SYNTH_FILE_LIST=$(@D)/files.f SYNTH_SDC=constraints/dpd_top.func.sdc \
	  SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	  $(SYNTHESIS) $(SYNTHESIS_SCRIPT) 2>&1 | tee $(@D)/log.txt

synth-top: $(TOP)/synth/dpd_top.v

# top layout stages: $(1) stage, $(2) checkpoint of the stage before
define top_stage
$(TOP)/$(1)/stamp: $(2) FORCE
	@scripts/stamp.sh $$@ $(2) $(TOP)/synth/dpd_top.sdc $(TOP_MODE_SDCS) flow/top/$(1).tcl $(TOP_FLOW) \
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

place-top: dpl-top

# floorplan and scan targets of the placed top
check-floorplan-top: $(TOP)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
	@echo "== dpd_top floorplan check after $(CHECK_STAGE)"
	CHECK_DEF=$(TOP)/$(CHECK_STAGE)/$(CHECK_STAGE).def CHECK_CONFIG=scripts/check_floorplan_top.tcl \
	  openroad $(CHECK_FLOORPLAN_ARGS)

# sign-off's early checks of constraints and taps on the placed top
early-top: $(TOP)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
	@echo "== dpd_top early sign-off after $(CHECK_STAGE)"
	signoff run signoff/dpd_top.toml --early $(TOP)/$(CHECK_STAGE)/$(CHECK_STAGE).def

# picture of the placed top
picture-top: $(TOP)/dpl/dpl.odb
	PICTURE_DEF=$(TOP)/dpl/dpl.def PICTURE_PNG=$(TOP)/dpl/dpl.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/top/picture.tcl

# continuous integration of the top: the flow through global placement and
# its floorplan check
ci-top:
	$(MAKE) gpl-top
	$(MAKE) check-floorplan-top check-floorplan-top-bad CHECK_STAGE=gpl

.PHONY: views-top synth-top place-top check-floorplan-top early-top picture-top ci-top

# the top's check on deliberately wrong settings must fail
check-floorplan-top-bad: $(TOP)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
	@echo "== top floorplan check on wrong settings, expected to fail"
	@if CHECK_DEF=$(TOP)/$(CHECK_STAGE)/$(CHECK_STAGE).def \
	  CHECK_CONFIG=tests/cases/floorplan_wrong_top.tcl openroad $(CHECK_FLOORPLAN_ARGS); then \
	  echo "FAIL: the top floorplan check passed wrong settings"; exit 1; \
	else echo "PASS: the top floorplan check refused wrong settings"; fi

.PHONY: check-floorplan-top-bad
