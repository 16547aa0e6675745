# Boundary timing of the top, flat against the tile's views

# Each part times the top twice in one mode at one corner, flat over the
# tiles' netlists and over the tile's timing views, and compares the worst
# slack through every tile pin. A pin at which the views are kinder than flat
# timing by more than the tolerance fails the part.
TILE_CHECK_VIEWS ?= $(TILE)/final
BOUNDARY_CONSTRAINTS ?= constraints
BOUNDARY_TOLERANCE ?= 3
BOUNDARY := $(CHECKS)/boundary-timing

# time the top in one session: $(1) mode, $(2) corner, $(3) level (top or
# top_views), $(4) views folder, $(5) output folder
BOUNDARY_SESSION = $(call LOGGED,$(call LAYOUT_ENV,$(TOP_CLOCK_TREE)) LAYOUT_TILE_VIEWS=$(4) BOUNDARY_MODE=$(1) \
  BOUNDARY_CORNER=$(2) BOUNDARY_LEVEL=$(3) BOUNDARY_SDC=$(BOUNDARY_CONSTRAINTS)/dpd_top.$(1).sdc BOUNDARY_OUT=$(5) \
  sta -no_splash -threads $(CHECK_THREADS) -exit scripts/boundary_timing.tcl,$(5).log,^boundary timing\|^layout: [a-z]\|^FAIL)

# time both ways and compare: $(1) mode, $(2) corner, $(3) views folder, $(4) output folder
BOUNDARY_PART = ($(call BOUNDARY_SESSION,$(1),$(2),top,$(3),$(4)/flat)) && \
  ($(call BOUNDARY_SESSION,$(1),$(2),top_views,$(3),$(4)/views)) && \
  python3 scripts/boundary_compare.py --flat $(4)/flat --views $(4)/views --tolerance $(BOUNDARY_TOLERANCE) \
    --report $(4)/compare.txt

BOUNDARY_PARTS := $(foreach mode,func shift,$(foreach corner,SS FF,boundary-timing-$(mode)-$(corner)))

define boundary_part
boundary-timing-$(1)-$(2): $$(TOP_LAYOUT_FILES)
	@echo "== boundary timing of $(1) at $(2), flat against the views in $(TILE_CHECK_VIEWS)"
	@mkdir -p $(BOUNDARY)/$(1)-$(2)
	@$$(call BOUNDARY_PART,$(1),$(2),$(TILE_CHECK_VIEWS),$(BOUNDARY)/$(1)-$(2))

.PHONY: boundary-timing-$(1)-$(2)
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call boundary_part,$(mode),$(corner)))))

boundary-timing:
	MAKE="$(MAKE)" scripts/run_parts.sh $(BOUNDARY_PARTS)

# a copy of the slow view whose setup arc at sq_start is 20 ps kinder
BOUNDARY_BAD := $(CHECKS)/boundary-timing-bad
boundary-timing-bad: $(TOP_LAYOUT_FILES)
	@mkdir -p $(BOUNDARY_BAD)/views $(BOUNDARY_BAD)/func-SS
	python3 tests/cases/checks/boundary_kinder_view.py --pin sq_start --kinder 20 \
	  $(TILE_CHECK_VIEWS)/dpd_tile_ss.lib $(BOUNDARY_BAD)/views/dpd_tile_ss.lib
	$(call EXPECT_FAILURE,boundary timing with a view 20 ps kinder at sq_start,$(call BOUNDARY_PART,func,SS,$(BOUNDARY_BAD)/views,$(BOUNDARY_BAD)/func-SS),boundary timing: FAILED)

.PHONY: boundary-timing boundary-timing-bad
