# Hand-off views for chip integration

# make handoff builds both final levels and then runs handoff-views, which
# reads only the two final folders. Point HANDOFF_TILE_FINAL and
# HANDOFF_TOP_FINAL at another tree to take its views instead.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff-work
HANDOFF_TILE_FINAL ?= $(TILE)/final
HANDOFF_TOP_FINAL ?= $(TOP)/final
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_STA = sta -no_splash -threads $(HANDOFF_THREADS) -exit

# views and the final files that they are copied from
HANDOFF_COPIES := \
  dpd_top.gds=$(HANDOFF_TOP_FINAL)/dpd_top.gds \
  dpd_top.lef=$(HANDOFF_TOP_FINAL)/dpd_top.lef \
  dpd_top_ss.lib=$(HANDOFF_TOP_FINAL)/dpd_top_ss.lib \
  dpd_top_ff.lib=$(HANDOFF_TOP_FINAL)/dpd_top_ff.lib \
  dpd_top.v=$(HANDOFF_TOP_FINAL)/dpd_top.v \
  dpd_tile.gds=$(HANDOFF_TILE_FINAL)/final.gds \
  dpd_tile.lef=$(HANDOFF_TILE_FINAL)/dpd_tile.lef \
  dpd_tile_ss.lib=$(HANDOFF_TILE_FINAL)/dpd_tile_ss.lib \
  dpd_tile_ff.lib=$(HANDOFF_TILE_FINAL)/dpd_tile_ff.lib \
  dpd_tile.v=$(HANDOFF_TILE_FINAL)/final.v
# The kit has one set of RC rules, so each level's extraction is the same
# file at SS and FF, and one parasitics file a level is handed off.
HANDOFF_SPEFS := \
  dpd_top.spef=$(HANDOFF_TOP_FINAL)/dpd_top_ss.spef=$(HANDOFF_TOP_FINAL)/dpd_top_ff.spef \
  dpd_tile.spef=$(HANDOFF_TILE_FINAL)/final_ss.spef=$(HANDOFF_TILE_FINAL)/final_ff.spef
HANDOFF_LEVELS := tile top
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),dpd_$(level).$(mode).sdc))
HANDOFF_VIEWS := $(foreach copy,$(HANDOFF_COPIES) $(HANDOFF_SPEFS),$(firstword $(subst =, ,$(copy)))) $(HANDOFF_SDCS)

# copy one view: $(1) name in the hand-off, $(2) final file
# A view is copied only when its content changed, so that the constraints
# and their checks are not redone for an unchanged layout.
define handoff_copy
$(HANDOFF)/$(1): FORCE
	@test -s $(2) || { echo "handoff: FAILED, $(2) is missing or empty"; exit 1; }
	@mkdir -p $$(@D)
	@cmp -s $(2) $$@ || { cp $(2) $$@; echo "handoff: copied $(2) to $$@"; }
endef
$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(firstword $(subst =, ,$(copy))),$(lastword $(subst =, ,$(copy))))))

# copy one parasitics file that serves both corners: $(1) name in the
# hand-off, $(2) and $(3) the final files of SS and FF, which must be equal
define handoff_spef
$(HANDOFF)/$(1): FORCE
	@test -s $(2) && test -s $(3) || { echo "handoff: FAILED, $(2) or $(3) is missing or empty"; exit 1; }
	@cmp -s $(2) $(3) || { echo "handoff: FAILED, $(2) and $(3) differ, so one file can't serve both corners"; exit 1; }
	@mkdir -p $$(@D)
	@cmp -s $(2) $$@ || { cp $(2) $$@; echo "handoff: copied $(2) to $$@, which serves SS and FF"; }
endef
$(foreach copy,$(HANDOFF_SPEFS),$(eval $(call handoff_spef,$(word 1,$(subst =, ,$(copy))),$(word 2,$(subst =, ,$(copy))),$(word 3,$(subst =, ,$(copy))))))

# kit's sequential libraries with the clock gates freed for the timer
HANDOFF_KIT_LIBS := $(KIT_SS_LIBS) $(shell tclsh flow/common/kit_files.tcl liberty FF)
HANDOFF_KIT_SEQ := $(foreach lib,$(HANDOFF_KIT_LIBS),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
HANDOFF_LIBERTY := $(addprefix $(HANDOFF_WORK)/liberty/,$(notdir $(HANDOFF_KIT_SEQ)))

$(HANDOFF_LIBERTY): $(HANDOFF_WORK)/liberty/%.lib: $(dir $(firstword $(HANDOFF_KIT_SEQ)))%.lib scripts/handoff_liberty.tcl
	@tclsh scripts/handoff_liberty.tcl $< $@

# layout of each level as the timer reads it from the hand-off
HANDOFF_LAYOUT_tile := $(addprefix $(HANDOFF)/,dpd_tile.v dpd_tile.spef)
HANDOFF_LAYOUT_top := $(HANDOFF_LAYOUT_tile) $(addprefix $(HANDOFF)/,dpd_top.v dpd_top.spef)
HANDOFF_SCRIPTS := scripts/handoff_layout.tcl flow/common/kit.tcl flow/top/config.tcl $(HANDOFF_LIBERTY)
HANDOFF_ENV = HANDOFF_LIBERTY=$(HANDOFF_WORK)/liberty HANDOFF_TILE_NETLIST=$(HANDOFF)/dpd_tile.v \
  HANDOFF_TOP_NETLIST=$(HANDOFF)/dpd_top.v HANDOFF_TILE_SPEF_SS=$(HANDOFF)/dpd_tile.spef \
  HANDOFF_TILE_SPEF_FF=$(HANDOFF)/dpd_tile.spef HANDOFF_TOP_SPEF_SS=$(HANDOFF)/dpd_top.spef \
  HANDOFF_TOP_SPEF_FF=$(HANDOFF)/dpd_top.spef

# time one constraint file: $(1) level, $(2) mode, $(3) corner, $(4) constraints,
# $(5) figure file, $(6) figure file of the project's constraints, empty for those
HANDOFF_CHECK = $(call LOGGED,$(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
  HANDOFF_CHECK_SDC=$(4) HANDOFF_OUT=$(5) HANDOFF_REFERENCE=$(6) $(HANDOFF_STA) scripts/handoff_check.tcl,$(5).log,^handoff)

# constraints, resolved at each corner and merged, and their checks:
# $(1) level, $(2) mode
define handoff_level_mode
$(HANDOFF_WORK)/sdc/dpd_$(1).$(2).%.sdc: $$(HANDOFF_LAYOUT_$(1)) constraints/dpd_$(1).$(2).sdc $(SIGNOFF_SDC) \
  scripts/handoff_sdc.tcl $$(HANDOFF_SCRIPTS)
	@mkdir -p $$(@D)
	@$$(call LOGGED,$$(HANDOFF_ENV) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$$* \
	  HANDOFF_PROJECT_SDC=constraints/dpd_$(1).$(2).sdc HANDOFF_SDC=$$@ $$(HANDOFF_STA) scripts/handoff_sdc.tcl,$$@.log,^handoff)

$(HANDOFF)/dpd_$(1).$(2).sdc: $(HANDOFF_WORK)/sdc/dpd_$(1).$(2).SS.sdc $(HANDOFF_WORK)/sdc/dpd_$(1).$(2).FF.sdc \
  scripts/handoff_merge.tcl
	@tclsh scripts/handoff_merge.tcl $(1) $(2) $$(wordlist 1,2,$$^) constraints/dpd_$(1).$(2).sdc $$@

$(HANDOFF_WORK)/check/$(1)-$(2)-%.project: $$(HANDOFF_LAYOUT_$(1)) constraints/dpd_$(1).$(2).sdc $(SIGNOFF_SDC) \
  scripts/handoff_check.tcl $$(HANDOFF_SCRIPTS)
	@mkdir -p $$(@D)
	@$$(call HANDOFF_CHECK,$(1),$(2),$$*,constraints/dpd_$(1).$(2).sdc,$$@,)

$(HANDOFF_WORK)/check/$(1)-$(2)-%.handoff: $(HANDOFF)/dpd_$(1).$(2).sdc $(HANDOFF_WORK)/check/$(1)-$(2)-%.project
	@$$(call HANDOFF_CHECK,$(1),$(2),$$*,$(HANDOFF)/dpd_$(1).$(2).sdc,$$@,$(HANDOFF_WORK)/check/$(1)-$(2)-$$*.project)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_level_mode,$(level),$(mode)))))
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,SS FF,$(HANDOFF_WORK)/check/$(level)-$(mode)-$(corner).handoff)))
.SECONDARY: $(HANDOFF_CHECKS:.handoff=.project)

# supply pins of both abstracts against their obstructions
# A supply pin shape must not lie under an obstruction of its own layer or
# of the layer above it, from which the chip or the top reaches it.
HANDOFF_TECH_LEF := $(firstword $(shell tclsh flow/common/kit_files.tcl lef))
ABSTRACT_CHECK = python3 scripts/check_abstract.py --tech $(HANDOFF_TECH_LEF)
HANDOFF_ABSTRACTS := $(addprefix $(HANDOFF)/,dpd_top.lef dpd_tile.lef)

handoff-abstract: $(HANDOFF_ABSTRACTS)
	@echo "== supply pins of the abstracts in $(HANDOFF)"
	@$(ABSTRACT_CHECK) $(HANDOFF_ABSTRACTS)

# every view, the readback of the constraints, the abstracts' supply pins
# and the checksums
handoff-views: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) $(HANDOFF_CHECKS) handoff-abstract
	@echo "== hand-off views in $(HANDOFF)"
	@for check in $(HANDOFF_CHECKS); do \
	  printf 'handoff: %-16s %10s ps, project constraints %10s ps\n' $$(basename $$check .handoff) \
	    $$(cut -d' ' -f2 $$check) $$(cut -d' ' -f2 $${check%.handoff}.project); \
	done
	@cd $(HANDOFF) && for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: FAILED, $$view is missing or empty"; exit 1; }; \
	done
	@cd $(HANDOFF) && sha256sum $(HANDOFF_VIEWS) | tee SHA256SUMS

handoff: final-tile final-top
	$(MAKE) --no-print-directory handoff-views

# the readback on broken constraints: a file that names a register the
# layout lacks, and the tile's own with 20 ps more setup uncertainty
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_BAD_REFERENCE := $(HANDOFF_WORK)/check/tile-func-SS.project
HANDOFF_MISSING_SDC := tests/cases/checks/handoff_missing_register.sdc

handoff-bad: $(HANDOFF)/dpd_tile.func.sdc $(HANDOFF_BAD_REFERENCE)
	@mkdir -p $(HANDOFF_BAD)
	$(call EXPECT_FAILURE,hand-off readback of a missing register,$(call HANDOFF_CHECK,tile,func,SS,$(HANDOFF_MISSING_SDC),$(HANDOFF_BAD)/missing,$(HANDOFF_BAD_REFERENCE)),match nothing)
	@sed 's/^set_clock_uncertainty -setup 28.000 /set_clock_uncertainty -setup 48.000 /' \
	  $(HANDOFF)/dpd_tile.func.sdc > $(HANDOFF_BAD)/uncertainty.sdc
	@grep -q "^set_clock_uncertainty -setup 48.000 " $(HANDOFF_BAD)/uncertainty.sdc
	$(call EXPECT_FAILURE,hand-off readback with 20 ps more uncertainty,$(call HANDOFF_CHECK,tile,func,SS,$(HANDOFF_BAD)/uncertainty.sdc,$(HANDOFF_BAD)/uncertainty,$(HANDOFF_BAD_REFERENCE)),more than 1 ps)

# the abstract check on the top's abstract of release 1.1, rebuilt from the
# current one with M9 and the pad layer blocked over the whole L again, on
# the tile's final-stage abstract, whose M6 is blocked whole, on a missing
# file and on a line that it can't read
HANDOFF_ABSTRACT_BAD := $(HANDOFF_WORK)/abstract-bad

handoff-abstract-bad: $(HANDOFF)/dpd_top.lef $(HANDOFF_TILE_FINAL)/final.lef
	@mkdir -p $(HANDOFF_ABSTRACT_BAD)
	@awk '/^    LAYER (M9|Pad) ;$$/ { drop = 1; next } drop && /^     RECT/ { next } { drop = 0 } \
	  /^    LAYER M8 ;$$/ { copy = 1; print; next } copy && /^     RECT/ { rects = rects $$0 "\n"; print; next } \
	  copy { printf "    LAYER M9 ;\n%s    LAYER Pad ;\n%s", rects, rects; copy = 0 } { print }' \
	  $(HANDOFF)/dpd_top.lef > $(HANDOFF_ABSTRACT_BAD)/release-1.1.lef
	@grep -q '^    LAYER Pad ;$$' $(HANDOFF_ABSTRACT_BAD)/release-1.1.lef
	@sha256sum $(HANDOFF_ABSTRACT_BAD)/release-1.1.lef
	$(call EXPECT_FAILURE,abstract check on the top abstract of release 1.1,$(ABSTRACT_CHECK) \
	  $(HANDOFF_ABSTRACT_BAD)/release-1.1.lef,VDD shapes on M9 under Pad)
	$(call EXPECT_FAILURE,abstract check on the tile's final-stage abstract,$(ABSTRACT_CHECK) \
	  $(HANDOFF_TILE_FINAL)/final.lef,VDD shapes on M6 under M6)
	$(call EXPECT_FAILURE,abstract check on a missing abstract,$(ABSTRACT_CHECK) \
	  $(HANDOFF_ABSTRACT_BAD)/missing.lef,abstract check: FAILED)
	@sed '/^  OBS$$/a\    LAYER M9 SPACING 0.1 ;' $(HANDOFF)/dpd_top.lef > $(HANDOFF_ABSTRACT_BAD)/unread.lef
	$(call EXPECT_FAILURE,abstract check on an obstruction that it can't read,$(ABSTRACT_CHECK) \
	  $(HANDOFF_ABSTRACT_BAD)/unread.lef,unread line)

.PHONY: handoff handoff-views handoff-bad handoff-abstract handoff-abstract-bad
