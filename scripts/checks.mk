# Own sign-off checks

# Each check reads the layout that CHECK_LAYOUT names: the placed stage (dpl)
# until the final stage exists, then final. TILE_LAYOUT and TOP_LAYOUT set
# the two levels apart. Every input is a variable, so a check can be pointed
# at other files, and no check rebuilds a layout.
CHECKS := build/checks
CHECK_LAYOUT ?= dpl
TILE_LAYOUT ?= $(CHECK_LAYOUT)
TOP_LAYOUT ?= $(CHECK_LAYOUT)
CHECK_THREADS ?= 2
SIMULATE ?= tools/simulate.sh
SRAM_LIBS := $(foreach name,fakeram_256x128 fakeram_256x64 fakeram7_2048x39,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
SRAM_MODELS := $(wildcard tb/models/fakeram*.sv)
CELL_MODELS := $(wildcard tb/models/*.sv)

# layout files of both levels
# A final layout has its extracted parasitics and a clock tree. A placed one
# gets parasitics estimated from its placement and ideal clocks.
TILE_CHECK_DEF ?= $(TILE)/$(TILE_LAYOUT)/$(TILE_LAYOUT).def
TOP_CHECK_DEF ?= $(TOP)/$(TOP_LAYOUT)/$(TOP_LAYOUT).def
ifeq ($(TILE_LAYOUT),final)
TILE_CHECK_NETLIST ?= $(TILE)/final/final.v
TILE_CHECK_SPEF_SS ?= $(TILE)/final/final_ss.spef
TILE_CHECK_SPEF_FF ?= $(TILE)/final/final_ff.spef
TILE_CHECK_SPEF_TT ?= $(TILE)/final/final_tt.spef
TILE_CLOCK_TREE ?= 1
else
TILE_CHECK_NETLIST ?= $(TILE)/$(TILE_LAYOUT)/dpd_tile.v
TILE_CHECK_SPEF_SS ?= $(CHECKS)/parasitics/dpd_tile.spef
TILE_CHECK_SPEF_FF ?= $(TILE_CHECK_SPEF_SS)
TILE_CHECK_SPEF_TT ?= $(TILE_CHECK_SPEF_SS)
TILE_CLOCK_TREE ?= 0
endif
ifeq ($(TOP_LAYOUT),final)
TOP_CHECK_NETLIST ?= $(TOP)/final/dpd_top.v
TOP_CHECK_SPEF_SS ?= $(TOP)/final/dpd_top_ss.spef
TOP_CHECK_SPEF_FF ?= $(TOP)/final/dpd_top_ff.spef
TOP_CHECK_SPEF_TT ?= $(firstword $(wildcard $(TOP)/final/dpd_top_tt.spef) $(TOP_CHECK_SPEF_SS))
TOP_CLOCK_TREE ?= 1
else
TOP_CHECK_NETLIST ?= $(TOP)/$(TOP_LAYOUT)/dpd_top.v
TOP_CHECK_SPEF_SS ?= $(CHECKS)/parasitics/dpd_top.spef
TOP_CHECK_SPEF_FF ?= $(TOP_CHECK_SPEF_SS)
TOP_CHECK_SPEF_TT ?= $(TOP_CHECK_SPEF_SS)
TOP_CLOCK_TREE ?= 0
endif
TILE_LAYOUT_FILES := $(TILE_CHECK_NETLIST) $(TILE_CHECK_SPEF_SS) $(TILE_CHECK_SPEF_FF)
TOP_LAYOUT_FILES := $(TILE_LAYOUT_FILES) $(TOP_CHECK_NETLIST) $(TOP_CHECK_SPEF_SS) $(TOP_CHECK_SPEF_FF)

# environment of the timer scripts that read a layout: $(1) clock tree, 1 or 0
LAYOUT_ENV = LAYOUT_TILE_NETLIST=$(TILE_CHECK_NETLIST) LAYOUT_TOP_NETLIST=$(TOP_CHECK_NETLIST) \
  LAYOUT_TILE_SPEF_SS=$(TILE_CHECK_SPEF_SS) LAYOUT_TILE_SPEF_FF=$(TILE_CHECK_SPEF_FF) \
  LAYOUT_TILE_SPEF_TT=$(TILE_CHECK_SPEF_TT) LAYOUT_TOP_SPEF_SS=$(TOP_CHECK_SPEF_SS) \
  LAYOUT_TOP_SPEF_FF=$(TOP_CHECK_SPEF_FF) LAYOUT_TOP_SPEF_TT=$(TOP_CHECK_SPEF_TT) LAYOUT_CLOCK_TREE=$(1)

# run an open tool into a log, print its lines that match, keep its status:
# $(1) command, $(2) log, $(3) pattern of the lines to print
LOGGED = status=0; $(1) > $(2) 2>&1 || status=$$?; grep -e '$(3)' $(2) || true; exit $$status

# estimate parasitics of a placed level
# A placed layout has no extraction, so its wires are estimated from the
# placement and written as SPEF for the timer.
$(CHECKS)/parasitics/dpd_tile.spef: $(TILE_CHECK_DEF)
	@echo "== parasitics of $< from the placement"
	@mkdir -p $(@D)
	@$(call LOGGED,PARASITICS_DEF=$< PARASITICS_LEFS="" PARASITICS_SPEF=$@ \
	  openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/estimate_parasitics.tcl,$(@D)/dpd_tile.log,^parasitics)

$(CHECKS)/parasitics/dpd_top.spef: $(TOP_CHECK_DEF)
	@echo "== parasitics of $< from the placement"
	@mkdir -p $(@D)
	@$(call LOGGED,PARASITICS_DEF=$< PARASITICS_LEFS="$(shell tclsh flow/top/files.tcl lef)" PARASITICS_SPEF=$@ \
	  openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/estimate_parasitics.tcl,$(@D)/dpd_top.log,^parasitics)

# run a check that must fail on its own verdict, not on a crash:
# $(1) what, $(2) command, $(3) pattern of the verdict
define EXPECT_FAILURE
	@echo "== $(1) on a broken input, expected to fail"
	@status=0; output=$$( ( $(2) ) 2>&1 ) || status=$$?; echo "$$output"; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q -e '$(3)'; then echo "PASS: $(1) refused the broken input"; \
	else echo "FAIL: $(1) did not refuse the broken input by its verdict"; exit 1; fi
endef

# scan shift through every chain of both levels
SCAN_SHIFT = THREADS=$(CHECK_THREADS) python3 scripts/scan_shift.py --liberty $(KIT_SS_LIBS) --simulate $(SIMULATE)

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: $(TILE_CHECK_NETLIST)
	@echo "== scan shift of $(TILE_CHECK_NETLIST)"
	@$(SCAN_SHIFT) --top dpd_tile --bench tests/scan/scan_shift_tile_tb.sv --netlist $(TILE_CHECK_NETLIST) \
	  --out $(CHECKS)/scan-shift/tile

scan-shift-top: $(TILE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	@echo "== scan shift of $(TOP_CHECK_NETLIST) over its tiles"
	@$(SCAN_SHIFT) --top dpd_top --bench tests/scan/scan_shift_top_tb.sv --netlist $(TILE_CHECK_NETLIST) \
	  --netlist $(TOP_CHECK_NETLIST) --models $(SRAM_MODELS) --out $(CHECKS)/scan-shift/top

# the tile with one flop taken off its chain, and with a chain cut
scan-shift-bad: $(TILE_CHECK_NETLIST)
	@mkdir -p $(CHECKS)/scan-shift-bad
	@python3 scripts/break_scan_chain.py $(TILE_CHECK_NETLIST) $(CHECKS)/scan-shift-bad/skip.v --top dpd_tile --mode skip
	@python3 scripts/break_scan_chain.py $(TILE_CHECK_NETLIST) $(CHECKS)/scan-shift-bad/cut.v --top dpd_tile --mode cut
	$(call EXPECT_FAILURE,scan shift with a flop off its chain,$(SCAN_SHIFT) --top dpd_tile \
	  --bench tests/scan/scan_shift_tile_tb.sv --netlist $(CHECKS)/scan-shift-bad/skip.v --out $(CHECKS)/scan-shift-bad/skip,scan shift: FAILED)
	$(call EXPECT_FAILURE,scan shift with a cut chain,$(SCAN_SHIFT) --top dpd_tile \
	  --bench tests/scan/scan_shift_tile_tb.sv --netlist $(CHECKS)/scan-shift-bad/cut.v --out $(CHECKS)/scan-shift-bad/cut,scan shift: FAILED)

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-bad

# four-state reset of the top RTL
FOUR_STATE = THREADS=$(CHECK_THREADS) $(SIMULATE) four_state_tb $(addprefix --lib ,$(CELL_MODELS)) $(TOP_FILES) \
  tests/four_state/four_state_tb.sv

four-state:
	@echo "== four-state reset of the top RTL"
	@mkdir -p $(CHECKS)/four-state
	@$(FOUR_STATE) 2>&1 | tee $(CHECKS)/four-state/log.txt
	@grep -qx "FOUR-STATE PASS" $(CHECKS)/four-state/log.txt

# the same bench with the compute reset left out
four-state-bad:
	@mkdir -p $(CHECKS)/four-state-bad
	$(call EXPECT_FAILURE,four-state check without the compute reset,$(FOUR_STATE) +compute_reset_cycles=0 \
	  > $(CHECKS)/four-state-bad/log.txt 2>&1; grep "^four-state\|^FOUR-STATE" $(CHECKS)/four-state-bad/log.txt; \
	  grep -qx "FOUR-STATE PASS" $(CHECKS)/four-state-bad/log.txt,^FOUR-STATE FAIL)

.PHONY: four-state four-state-bad

# flat timing of the top over its tiles, setup at SS and hold at FF in each mode
# time one mode at one corner: $(1) mode, $(2) corner, $(3) constraints, $(4) output folder
FLAT_TIMING = $(call LOGGED,$(call LAYOUT_ENV,$(TOP_CLOCK_TREE)) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_OUT=$(4) \
  sta -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl,$(4).log,^flat timing\|^layout: [a-z]\|^FAIL)

FLAT_PARTS := $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-$(mode)-$(corner)))

define flat_part
flat-timing-$(1)-$(2): $$(TOP_LAYOUT_FILES)
	@echo "== flat timing of $(1) at $(2)"
	@mkdir -p $(CHECKS)/flat-timing
	@$$(call FLAT_TIMING,$(1),$(2),constraints/dpd_top.$(1).sdc,$(CHECKS)/flat-timing/$(1)-$(2))

.PHONY: flat-timing-$(1)-$(2)
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call flat_part,$(mode),$(corner)))))

flat-timing:
	MAKE="$(MAKE)" scripts/run_parts.sh $(FLAT_PARTS)

# functional constraints with 450 ps more setup uncertainty
flat-timing-bad: $(TOP_LAYOUT_FILES)
	@mkdir -p $(CHECKS)/flat-timing-bad
	$(call EXPECT_FAILURE,flat timing with 450 ps more setup uncertainty,$(call FLAT_TIMING,func,SS,tests/cases/checks/flat_timing_fast_clock.sdc,$(CHECKS)/flat-timing-bad/func-SS),MISSED)

.PHONY: flat-timing flat-timing-bad

# latency over every bench run, from sign-off's bench logs when LATENCY_LOGS
# names their folder, else from a run of the bench
LATENCY_LOGS ?=
latency:
	@echo "== latency over every bench run"
	@THREADS=$(CHECK_THREADS) python3 scripts/check_latency.py $(if $(LATENCY_LOGS),--logs $(LATENCY_LOGS), \
	  --logs $(CHECKS)/latency --simulate $(SIMULATE) --models $(CELL_MODELS))

# logs with a latency over the limit and a run without its figure
latency-bad:
	$(call EXPECT_FAILURE,latency check,python3 scripts/check_latency.py --logs tests/cases/checks/latency_logs,latency: FAILED)

.PHONY: latency latency-bad

# register fanout through buffers and inverters at both levels
fanout: fanout-tile fanout-top

fanout-tile: $(TILE_CHECK_NETLIST)
	@echo "== fanout of the registers on clk in $(TILE_CHECK_NETLIST)"
	@mkdir -p $(CHECKS)/fanout
	@python3 scripts/check_fanout.py --top dpd_tile --netlist $(TILE_CHECK_NETLIST) --liberty $(KIT_SS_LIBS) \
	  --report $(CHECKS)/fanout/tile.txt

fanout-top: $(TILE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	@echo "== fanout of the registers on clk in $(TOP_CHECK_NETLIST) over its tiles"
	@mkdir -p $(CHECKS)/fanout
	@python3 scripts/check_fanout.py --top dpd_top --netlist $(TILE_CHECK_NETLIST) --netlist $(TOP_CHECK_NETLIST) \
	  --liberty $(KIT_SS_LIBS) $(SRAM_LIBS) --report $(CHECKS)/fanout/top.txt

# a register with 33 loads behind a buffer and an inverter
fanout-bad:
	$(call EXPECT_FAILURE,fanout check,python3 scripts/check_fanout.py --top fanout_overload \
	  --netlist tests/cases/checks/fanout_overload.v --liberty $(KIT_SS_LIBS),fanout: FAILED)

.PHONY: fanout fanout-tile fanout-top fanout-bad

# lane stage balance of the tile at SS: $(1) constraints, $(2) output folder
STAGE_BALANCE = $(call LOGGED,$(call LAYOUT_ENV,$(TILE_CLOCK_TREE)) BALANCE_SDC=$(1) BALANCE_OUT=$(2) \
  sta -no_splash -threads $(CHECK_THREADS) -exit scripts/check_stage_balance.tcl,$(2).log,^stage balance\|^  )

stage-balance: $(TILE_LAYOUT_FILES)
	@echo "== lane stage balance of $(TILE_CHECK_NETLIST)"
	@mkdir -p $(CHECKS)/stage-balance
	@$(call STAGE_BALANCE,constraints/dpd_tile.func.sdc,$(CHECKS)/stage-balance/tile)

# functional constraints that take 200 ps from the accumulate stage
stage-balance-bad: $(TILE_LAYOUT_FILES)
	@mkdir -p $(CHECKS)/stage-balance-bad
	$(call EXPECT_FAILURE,stage balance,$(call STAGE_BALANCE,tests/cases/checks/stage_balance_slow_accumulate.sdc,$(CHECKS)/stage-balance-bad/tile),stage balance: FAILED)

.PHONY: stage-balance stage-balance-bad

# utilization on the real outline, the L, notch, channels, pin sides and
# threshold mix: $(1) DEF, $(2) settings, $(3) log
FLOORPLAN = $(call LOGGED,CHECK_DEF=$(1) CHECK_CONFIG=$(2) openroad -exit -no_splash scripts/check_floorplan.tcl,$(3),^ \|^floorplan)

utilization-outline: $(TILE_CHECK_DEF) $(TOP_CHECK_DEF)
	@echo "== utilization and outline of both levels"
	@mkdir -p $(CHECKS)/utilization-outline
	@status=0; ($(call FLOORPLAN,$(TILE_CHECK_DEF),flow/tile/config.tcl,$(CHECKS)/utilization-outline/tile.log)) \
	  || status=1; ($(call FLOORPLAN,$(TOP_CHECK_DEF),scripts/check_floorplan_top.tcl,$(CHECKS)/utilization-outline/top.log)) \
	  || status=1; exit $$status

# the top with its die drawn as the bounding box and one tile turned away from the spine
utilization-outline-bad: $(TOP_CHECK_DEF)
	@mkdir -p $(CHECKS)/utilization-outline-bad
	@python3 scripts/break_outline.py $(TOP_CHECK_DEF) $(CHECKS)/utilization-outline-bad/top.def
	$(call EXPECT_FAILURE,outline check,$(call FLOORPLAN,$(CHECKS)/utilization-outline-bad/top.def,scripts/check_floorplan_top.tcl,$(CHECKS)/utilization-outline-bad/top.log),item(s) missed)

.PHONY: utilization-outline utilization-outline-bad

# clock-path slew against the constraints' limit, where one is set
# measure one level in one mode at one corner: $(1) level, $(2) constraints, $(3) corner, $(4) output folder
CLOCK_SLEW = $(call LOGGED,$(call LAYOUT_ENV,$(if $(filter top,$(1)),$(TOP_CLOCK_TREE),$(TILE_CLOCK_TREE))) SLEW_LEVEL=$(1) SLEW_SDC=$(2) SLEW_CORNER=$(3) SLEW_OUT=$(4) \
  sta -no_splash -threads $(CHECK_THREADS) -exit scripts/check_clock_slew.tcl,$(4).log,^clock slew\|^  )
SLEW_LIMITED := $(shell grep -l -e "set_max_transition.*-clock_path" constraints/*.sdc 2>/dev/null)
SLEW_CORNERS := SS TT FF
SLEW_PARTS := $(foreach sdc,$(SLEW_LIMITED),$(foreach corner,$(SLEW_CORNERS),clock-slew-$(basename $(notdir $(sdc)))-$(corner)))

define slew_part
clock-slew-$(basename $(notdir $(2)))-$(3): $$(if $$(filter top,$(1)),$$(TOP_LAYOUT_FILES),$$(TILE_LAYOUT_FILES))
	@echo "== clock-path slew of $(2) at $(3)"
	@mkdir -p $(CHECKS)/clock-slew
	@$$(call CLOCK_SLEW,$(1),$(2),$(3),$(CHECKS)/clock-slew/$(basename $(notdir $(2)))-$(3))

.PHONY: clock-slew-$(basename $(notdir $(2)))-$(3)
endef
$(foreach sdc,$(SLEW_LIMITED),$(foreach corner,$(SLEW_CORNERS),$(eval $(call slew_part,$(if $(findstring dpd_top,$(sdc)),top,tile),$(sdc),$(corner)))))

# Every mode's constraint file of both levels must set the limit.
SLEW_MODES := $(wildcard constraints/dpd_*.sdc)
clock-slew:
ifneq ($(sort $(SLEW_LIMITED)),$(sort $(SLEW_MODES)))
	@echo "clock slew: no clock-path limit in $(filter-out $(SLEW_LIMITED),$(SLEW_MODES))"
	@echo "clock slew: FAILED"
	@exit 1
else
	MAKE="$(MAKE)" scripts/run_parts.sh $(SLEW_PARTS)
endif

# the tile with a clock-path limit of 1 ps, and with no limit
clock-slew-bad: $(TILE_LAYOUT_FILES)
	@mkdir -p $(CHECKS)/clock-slew-bad
	$(call EXPECT_FAILURE,clock slew,$(call CLOCK_SLEW,tile,tests/cases/checks/clock_slew_limit.sdc,SS,$(CHECKS)/clock-slew-bad/tile-func-SS),clock slew: FAILED)
	$(call EXPECT_FAILURE,clock slew without a limit,$(call CLOCK_SLEW,tile,tests/cases/checks/clock_slew_no_limit.sdc,SS,$(CHECKS)/clock-slew-bad/tile-no-limit-SS),clock slew: FAILED)

.PHONY: clock-slew clock-slew-bad

# every check at both levels, each run whatever the others gave
own-checks:
	MAKE="$(MAKE)" scripts/run_parts.sh scan-shift four-state flat-timing boundary-timing timing-model-check \
	  latency fanout stage-balance utilization-outline clock-slew

# every check on its broken input, each of which must fail
own-checks-bad:
	MAKE="$(MAKE)" scripts/run_parts.sh scan-shift-bad four-state-bad flat-timing-bad boundary-timing-bad \
	  timing-model-check-bad latency-bad fanout-bad stage-balance-bad utilization-outline-bad clock-slew-bad

.PHONY: own-checks own-checks-bad

# rebuild both levels to GDS, run sign-off on each, then the own checks on
# the final layouts
# The latency check reads the bench logs of the top's sign-off run.
signoff: export CHECK_LAYOUT = final
signoff: export CHECK_THREADS = 4
signoff: export LATENCY_LOGS = build/signoff/top-full/bench
signoff:
	$(MAKE) final-tile final-top
	MAKE="$(MAKE)" scripts/run_parts.sh signoff-tile signoff-top own-checks

.PHONY: signoff

# worst slack into and out of each memory on the flat final top, reported only
memory-paths: $(TOP_LAYOUT_FILES)
	@mkdir -p $(CHECKS)/memory-paths
	@for corner in SS FF; do \
	  $(call LAYOUT_ENV,$(TOP_CLOCK_TREE)) FLAT_CORNER=$$corner FLAT_SDC=constraints/dpd_top.func.sdc \
	    sta -no_splash -threads $(CHECK_THREADS) -exit scripts/memory_paths.tcl > $(CHECKS)/memory-paths/$$corner.log 2>&1; \
	  grep "^memory paths:" $(CHECKS)/memory-paths/$$corner.log || exit 1; \
	done

.PHONY: memory-paths
