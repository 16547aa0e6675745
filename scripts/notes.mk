# Integration notes from the final layouts

# NOTES_BUILD is the build folder whose final layouts and sign-off reports
# are read, and NOTES_RUN names the run in what is written into doc/. A run
# made in an exported tree is read from that tree's own build folder, for
# example NOTES_BUILD=build/dpd_top/runs/top-route-8/build.
NOTES := build/notes
NOTES_BUILD ?= build
NOTES_RUN ?=
NOTES_TILE_FINAL = $(NOTES_BUILD)/dpd_tile/final
NOTES_TOP_FINAL = $(NOTES_BUILD)/dpd_top/final
NOTES_TILE_REPORT = $(NOTES_BUILD)/signoff/tile-full/report.json
NOTES_TOP_REPORT = $(NOTES_BUILD)/signoff/top-full/report.json

# fail when a target that writes into doc/ has no run name, or when a file
# that a target reads is missing
# The final layouts are read where they lie and never rebuilt from here.
notes_run = $(if $(NOTES_RUN),,$(error NOTES_RUN must name the run whose layouts are read))
notes_need = for file in $(1); do test -s $$file || { echo "notes: $$file is missing"; exit 1; }; done

# static drop estimate of the final top fed on bump grids of each pitch
# Each pitch runs the top's own estimate in a folder of its own.
FEED_PITCHES ?= 30 60

define feed_drop
feed-drop-$(1):
	@echo "== drop estimate of $$(NOTES_TOP_FINAL) fed every $(1) um"
	@$$(call notes_need,$$(NOTES_TOP_FINAL)/final.odb $$(NOTES_TILE_FINAL)/final.lef)
	@mkdir -p $(NOTES)/drop$(1)
	@STAGE_IN=$$(NOTES_TOP_FINAL)/final.odb STAGE_OUT=$(NOTES)/drop$(1) \
	  STAGE_SDC=$$(NOTES_BUILD)/dpd_top/synth/dpd_top.sdc TOP_VIEWS=$$(NOTES_TILE_FINAL) \
	  TOP_TILE_LEF=$$(NOTES_TILE_FINAL)/final.lef DROP_BUMP_PITCH=$(1) \
	  $$(PNR) flow/top/drop.tcl > $(NOTES)/drop$(1)/log.txt 2>&1 || { tail -20 $(NOTES)/drop$(1)/log.txt; exit 1; }
	@grep -e '^drop: ' -e '^Total power' $(NOTES)/drop$(1)/log.txt

.PHONY: feed-drop-$(1)
endef
$(foreach pitch,$(FEED_PITCHES),$(eval $(call feed_drop,$(pitch))))

feed-drop: $(foreach pitch,$(FEED_PITCHES),feed-drop-$(pitch))
	@for pitch in $(FEED_PITCHES); do \
	  points="$$(cat $(NOTES)/drop$$pitch/sources_VDD.txt | wc -l) VDD and $$(cat $(NOTES)/drop$$pitch/sources_VSS.txt | wc -l) VSS"; \
	  echo "feed every $$pitch um, $$points points: $$(tr '\n' ' ' < $(NOTES)/drop$$pitch/drop.txt)"; done

.PHONY: feed-drop

# supply straps of both levels, written into the power table of the
# integration notes
NOTES_BLOCK_LEFS = $(shell TOP_TILE_LEF=$(NOTES_TILE_FINAL)/final.lef tclsh flow/top/files.tcl lef)
POWER_GRID_TABLE = python3 scripts/power_grid_table.py --lef $(NOTES_BLOCK_LEFS)

power-grid-table:
	$(notes_run)
	@echo "== supply straps of the final layouts in $(NOTES_BUILD)"
	@$(call notes_need,$(NOTES_TILE_FINAL)/final.def $(NOTES_TOP_FINAL)/final.def $(NOTES_BLOCK_LEFS))
	@$(POWER_GRID_TABLE) --run $(NOTES_RUN) --level dpd_tile $(NOTES_TILE_FINAL)/final.def \
	  --level dpd_top $(NOTES_TOP_FINAL)/final.def --into doc/integration.rst

# the table from a tile without its special nets, and from one with a wire
# that the table can't read
power-grid-table-bad:
	@$(call notes_need,$(NOTES_TILE_FINAL)/final.def)
	@mkdir -p $(NOTES)/bad
	@sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(NOTES_TILE_FINAL)/final.def > $(NOTES)/bad/no_straps.def
	@sed '0,/SHAPE STRIPE ( \([0-9]*\) \([0-9]*\) ) ( /s//SHAPE STRIPE ( \1 \2 ) ( \1 \2 ) ( /' \
	  $(NOTES_TILE_FINAL)/final.def > $(NOTES)/bad/bent_strap.def
	$(call EXPECT_FAILURE,power grid table without straps,$(POWER_GRID_TABLE) --run bad \
	  --level dpd_tile $(NOTES)/bad/no_straps.def,power grid: FAILED)
	$(call EXPECT_FAILURE,power grid table with a bent strap,$(POWER_GRID_TABLE) --run bad \
	  --level dpd_tile $(NOTES)/bad/bent_strap.def,power grid: FAILED)

.PHONY: power-grid-table power-grid-table-bad

# clock insertion delay of the final top over its tiles, with the latency
# of the top's timing model: $(1) corner
INSERTION_ENV = LAYOUT_TILE_NETLIST=$(NOTES_TILE_FINAL)/final.v LAYOUT_TOP_NETLIST=$(NOTES_TOP_FINAL)/dpd_top.v \
  LAYOUT_TILE_SPEF_SS=$(NOTES_TILE_FINAL)/final_ss.spef LAYOUT_TILE_SPEF_FF=$(NOTES_TILE_FINAL)/final_ff.spef \
  LAYOUT_TOP_SPEF_SS=$(NOTES_TOP_FINAL)/dpd_top_ss.spef LAYOUT_TOP_SPEF_FF=$(NOTES_TOP_FINAL)/dpd_top_ff.spef \
  LAYOUT_CLOCK_TREE=1 INSERTION_SDC=constraints/dpd_top.func.sdc

define insertion_part
clock-insertion-$(1):
	@echo "== clock insertion delay of $$(NOTES_TOP_FINAL) at $(1)"
	@$$(call notes_need,$$(NOTES_TILE_FINAL)/final.v $$(NOTES_TOP_FINAL)/dpd_top.v \
	  $$(NOTES_TILE_FINAL)/final_$(2).spef $$(NOTES_TOP_FINAL)/dpd_top_$(2).spef $$(NOTES_TOP_FINAL)/dpd_top_$(2).lib)
	@mkdir -p $(NOTES)/clock
	@$$(call LOGGED,$$(INSERTION_ENV) INSERTION_CORNER=$(1) INSERTION_MODEL=$$(NOTES_TOP_FINAL)/dpd_top_$(2).lib \
	  INSERTION_OUT=$(NOTES)/clock/$(1).txt $$(PNR) scripts/clock_insertion.tcl,$(NOTES)/clock/$(1).log,^clock insertion\|^FAIL\|^Error)

.PHONY: clock-insertion-$(1)
endef
$(eval $(call insertion_part,SS,ss))
$(eval $(call insertion_part,FF,ff))

clock-insertion: clock-insertion-SS clock-insertion-FF

.PHONY: clock-insertion

# scan chain lengths of both levels, from a shift through the final netlists
scan-lengths:
	@echo "== scan chain lengths of the final netlists in $(NOTES_BUILD)"
	@$(call notes_need,$(NOTES_TILE_FINAL)/final.v $(NOTES_TOP_FINAL)/dpd_top.v)
	@$(MAKE) --no-print-directory scan-shift-tile scan-shift-top CHECKS=$(NOTES)/scan \
	  TILE_CHECK_NETLIST=$(NOTES_TILE_FINAL)/final.v TOP_CHECK_NETLIST=$(NOTES_TOP_FINAL)/dpd_top.v

.PHONY: scan-lengths

# the clock insertion script on a top model without clock tree paths
clock-insertion-bad:
	@$(call notes_need,$(NOTES_TOP_FINAL)/dpd_top_ss.lib)
	@mkdir -p $(NOTES)/bad
	@sed 's/_clock_tree_path/_constraint_path/' $(NOTES_TOP_FINAL)/dpd_top_ss.lib > $(NOTES)/bad/no_tree_ss.lib
	$(call EXPECT_FAILURE,clock insertion with a model without tree paths,$(call LOGGED,$(INSERTION_ENV) \
	  INSERTION_CORNER=SS INSERTION_MODEL=$(NOTES)/bad/no_tree_ss.lib INSERTION_OUT=$(NOTES)/bad/clock_SS.txt \
	  $(PNR) scripts/clock_insertion.tcl,$(NOTES)/bad/clock_SS.log,^clock insertion: FAILED\|^FAIL\|^Error),no min_clock_tree_path table)

.PHONY: clock-insertion-bad

# area that the top's logic and blocks take of its outline
NOTES_TOP_LEFS = $(shell tclsh flow/common/kit_files.tcl lef) $(NOTES_BLOCK_LEFS)

notes-utilization:
	@echo "== area use of $(NOTES_TOP_FINAL)/final.def"
	@$(call notes_need,$(NOTES_TOP_FINAL)/final.def $(NOTES_TOP_LEFS))
	@python3 scripts/utilization.py --def $(NOTES_TOP_FINAL)/final.def --lef $(NOTES_TOP_LEFS)

# the tile with one cell of a master that no abstract holds
notes-utilization-bad:
	@$(call notes_need,$(NOTES_TILE_FINAL)/final.def)
	@mkdir -p $(NOTES)/bad
	@awk '/^COMPONENTS/ { inside = 1 } inside && /^ *- / && !done { $$3 = "NO_SUCH_CELL"; done = 1 } { print }' \
	  $(NOTES_TILE_FINAL)/final.def > $(NOTES)/bad/unknown_cell.def
	$(call EXPECT_FAILURE,area use with an unknown cell,python3 scripts/utilization.py \
	  --def $(NOTES)/bad/unknown_cell.def --lef $(NOTES_TOP_LEFS),no abstract for)

.PHONY: notes-utilization notes-utilization-bad

# pins and obstructions of both abstracts
NOTES_ABSTRACTS = $(NOTES_TILE_FINAL)/dpd_tile.lef $(NOTES_TOP_FINAL)/dpd_top.lef

abstract-summary:
	@echo "== abstracts in $(NOTES_BUILD)"
	@$(call notes_need,$(NOTES_ABSTRACTS))
	@python3 scripts/abstract_summary.py $(NOTES_ABSTRACTS)

# the top's abstract with its obstructions taken out
abstract-summary-bad:
	@$(call notes_need,$(NOTES_TOP_FINAL)/dpd_top.lef)
	@mkdir -p $(NOTES)/bad
	@sed '/^  OBS/,/^  END$$/d' $(NOTES_TOP_FINAL)/dpd_top.lef > $(NOTES)/bad/no_obstructions.lef
	$(call EXPECT_FAILURE,abstract summary without obstructions,python3 scripts/abstract_summary.py \
	  $(NOTES)/bad/no_obstructions.lef,abstract: FAILED)

.PHONY: abstract-summary abstract-summary-bad

# figures of the sign-off reports that the notes quote
NOTES_FIGURES := ir_drop_pct ir_drop_mv power_mw clock_arrival_clk_func_SS_ns clock_arrival_clk_func_FF_ns \
  clock_arrival_ring_clk_func_SS_ns clock_arrival_ring_clk_func_FF_ns clock_skew_ns port_skew_ns \
  setup_slack_ns hold_slack_ns die_width_um die_height_um

signoff-figures:
	@echo "== figures of $(NOTES_TOP_REPORT)"
	@$(call notes_need,$(NOTES_TOP_REPORT))
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); figures = report["figures"]; \
	  missing = [name for name in sys.argv[2:] if name not in figures]; \
	  print("verdict", report["verdict"]); [print(name, figures[name]) for name in sys.argv[2:] if name in figures]; \
	  sys.exit("notes: the report has no " + " ".join(missing) if missing else 0)' $(NOTES_TOP_REPORT) $(NOTES_FIGURES)
	@python3 -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["ir"]["items"]; \
	  [print(item["name"], item["status"], item["text"]) for item in items]; \
	  sys.exit(0 if len(items) == 2 else "notes: the report has no drop of each rail")' $(NOTES_TOP_REPORT)
	@echo "== drop of $(NOTES_TILE_REPORT)"
	@$(call notes_need,$(NOTES_TILE_REPORT))
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  print("verdict", report["verdict"]); print("ir_drop_pct", report["figures"]["ir_drop_pct"])' $(NOTES_TILE_REPORT)

.PHONY: signoff-figures

# power at the workload of both levels by part, from sign-off's instance
# tables
NOTES_TILE_SIGNOFF = $(NOTES_BUILD)/signoff/tile-full
NOTES_TOP_SIGNOFF = $(NOTES_BUILD)/signoff/top-full
POWER_BREAKDOWN = python3 scripts/power_breakdown.py

# Each tile of the top counts with the figure of the tile run that the top's
# run read, so the tile's report is taken from NOTES_TILE_SIGNOFF, which
# must name that run.
power-breakdown:
	@echo "== power of $(NOTES_TILE_SIGNOFF) by part"
	@$(call notes_need,$(NOTES_TILE_SIGNOFF)/report.json $(NOTES_TILE_SIGNOFF)/power/instances.tsv)
	@$(POWER_BREAKDOWN) --limits signoff/dpd_tile.limits.toml $(NOTES_TILE_SIGNOFF)
	@echo "== power of $(NOTES_TOP_SIGNOFF) by part"
	@$(call notes_need,$(NOTES_TOP_SIGNOFF)/report.json $(NOTES_TOP_SIGNOFF)/power/instances.tsv)
	@$(POWER_BREAKDOWN) --limits signoff/dpd_top.limits.toml --block dpd_tile=$(NOTES_TILE_SIGNOFF)/report.json \
	  $(NOTES_TOP_SIGNOFF)

# the top's report with its instance table cut short, and with a tile
# figure that the top's run did not count
power-breakdown-bad:
	@$(call notes_need,$(NOTES_TOP_SIGNOFF)/report.json $(NOTES_TOP_SIGNOFF)/power/instances.tsv \
	  $(NOTES_TILE_SIGNOFF)/report.json)
	@mkdir -p $(NOTES)/bad/truncated/power
	@cp $(NOTES_TOP_SIGNOFF)/report.json $(NOTES)/bad/truncated/report.json
	@head -c $$(( $$(stat -c %s $(NOTES_TOP_SIGNOFF)/power/instances.tsv) / 2 )) \
	  $(NOTES_TOP_SIGNOFF)/power/instances.tsv > $(NOTES)/bad/truncated/power/instances.tsv
	$(call EXPECT_FAILURE,power breakdown of a truncated instance table,$(POWER_BREAKDOWN) \
	  --limits signoff/dpd_top.limits.toml --block dpd_tile=$(NOTES_TILE_SIGNOFF)/report.json \
	  $(NOTES)/bad/truncated,power breakdown: FAILED)
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["power_mw"] *= 1.1; json.dump(report, open(sys.argv[2], "w"))' \
	  $(NOTES_TILE_SIGNOFF)/report.json $(NOTES)/bad/other_tile.json
	$(call EXPECT_FAILURE,power breakdown with a tile figure of another run,$(POWER_BREAKDOWN) \
	  --limits signoff/dpd_top.limits.toml --block dpd_tile=$(NOTES)/bad/other_tile.json \
	  $(NOTES_TOP_SIGNOFF),is not the one of this run)

.PHONY: power-breakdown power-breakdown-bad

# static drop of each rail, with its worst place, and the current at each
# feed: the tile's points summed by pin strap, the top's by bump
DROP_SUMMARY = python3 scripts/drop_summary.py
DROP_FILES = report.json $(foreach rail,VDD VSS,ir/$(rail).tcl ir/$(rail).voltage.csv ir/$(rail).current.csv)

drop-summary:
	@mkdir -p $(NOTES)/drop-summary
	@echo "== drop and feeds of $(NOTES_TILE_SIGNOFF)"
	@$(call notes_need,$(addprefix $(NOTES_TILE_SIGNOFF)/,$(DROP_FILES)))
	@$(DROP_SUMMARY) $(NOTES_TILE_SIGNOFF) --config signoff/dpd_tile.toml --feeds $(NOTES)/drop-summary/tile_feeds.tsv
	@echo "== drop and feeds of $(NOTES_TOP_SIGNOFF)"
	@$(call notes_need,$(addprefix $(NOTES_TOP_SIGNOFF)/,$(DROP_FILES) layout/final.def))
	@$(DROP_SUMMARY) $(NOTES_TOP_SIGNOFF) --config signoff/dpd_top.toml --bump-plan flow/top/config.tcl \
	  --feeds $(NOTES)/drop-summary/top_feeds.tsv

# the tile's run with its VDD current table cut at a line's end, cut in a
# line, with one current blanked, and with every current a tenth lower
DROP_BAD = $(NOTES)/bad/drop

drop-summary-bad:
	@$(call notes_need,$(addprefix $(NOTES_TILE_SIGNOFF)/,$(DROP_FILES)))
	@for case in short cut blank lower; do \
	  mkdir -p $(DROP_BAD)/$$case/ir; \
	  cp $(NOTES_TILE_SIGNOFF)/report.json $(DROP_BAD)/$$case/report.json; \
	  for file in VDD.tcl VDD.voltage.csv VSS.tcl VSS.voltage.csv VSS.current.csv; do \
	    ln -sf $(abspath $(NOTES_TILE_SIGNOFF))/ir/$$file $(DROP_BAD)/$$case/ir/$$file; done; done
	@head -n 200000 $(NOTES_TILE_SIGNOFF)/ir/VDD.current.csv > $(DROP_BAD)/short/ir/VDD.current.csv
	@head -c 9000000 $(NOTES_TILE_SIGNOFF)/ir/VDD.current.csv > $(DROP_BAD)/cut/ir/VDD.current.csv
	@sed '1000s/,[^,]*$$/,/' $(NOTES_TILE_SIGNOFF)/ir/VDD.current.csv > $(DROP_BAD)/blank/ir/VDD.current.csv
	@awk -F, -v OFS=, 'NR > 1 { $$7 = sprintf("%.4e", $$7 * 0.9) } { print }' \
	  $(NOTES_TILE_SIGNOFF)/ir/VDD.current.csv > $(DROP_BAD)/lower/ir/VDD.current.csv
	$(call EXPECT_FAILURE,drop summary of a current table cut at a line's end,$(DROP_SUMMARY) \
	  $(DROP_BAD)/short --config signoff/dpd_tile.toml,no grid node in the feed square)
	$(call EXPECT_FAILURE,drop summary of a current table cut in a line,$(DROP_SUMMARY) \
	  $(DROP_BAD)/cut --config signoff/dpd_tile.toml,VDD.current.csv line [0-9]* can.t be read)
	$(call EXPECT_FAILURE,drop summary with a blank current,$(DROP_SUMMARY) \
	  $(DROP_BAD)/blank --config signoff/dpd_tile.toml,VDD.current.csv line 1000 can.t be read)
	$(call EXPECT_FAILURE,drop summary with currents a tenth lower,$(DROP_SUMMARY) \
	  $(DROP_BAD)/lower --config signoff/dpd_tile.toml,the VDD feeds of .* carry)

.PHONY: drop-summary drop-summary-bad

# power by part, drop, feed currents and memory enables over the stream,
# beside the same over the whole run where one is named
# The stream's folders default to the build's own sign-off runs. The whole
# run's folders come from runs made before the limits took the window, so
# they are named by hand, and without them the tables hold the stream alone.
# With NOTES_RUN the tables are also written into POWER_RECORD_INTO, and
# POWER_WHOLE_RUN names the whole run there.
POWER_STREAM_TILE ?= $(NOTES_TILE_SIGNOFF)
POWER_STREAM_TOP ?= $(NOTES_TOP_SIGNOFF)
POWER_WHOLE_TILE ?=
POWER_WHOLE_TOP ?=
POWER_WHOLE_RUN ?=
POWER_RECORD_INTO ?= doc/integration.rst
POWER_RECORD = python3 scripts/power_record.py --activity build/trace/activity/workload_activity.json
POWER_RECORD_FILES = $(foreach folder,$(1),$(addprefix $(folder)/,$(DROP_FILES) power/instances.tsv layout/final.def))

POWER_WHOLE = $(POWER_WHOLE_TILE)$(POWER_WHOLE_TOP)

power-record: workload-activity
	$(if $(POWER_WHOLE),$(if $(and $(POWER_WHOLE_TILE),$(POWER_WHOLE_TOP)),,$(error POWER_WHOLE_TILE and POWER_WHOLE_TOP must both name the whole run's sign-off folders)))
	$(if $(POWER_WHOLE),$(if $(NOTES_RUN),$(if $(POWER_WHOLE_RUN),,$(error POWER_WHOLE_RUN must name the whole run written with NOTES_RUN))))
	$(if $(POWER_WHOLE),,$(if $(POWER_WHOLE_RUN),$(error POWER_WHOLE_RUN names a whole run without POWER_WHOLE_TILE and POWER_WHOLE_TOP)))
	@echo "== power record of $(POWER_STREAM_TOP)$(if $(POWER_WHOLE), beside $(POWER_WHOLE_TOP), over the stream alone)"
	@$(call notes_need,$(call POWER_RECORD_FILES,$(POWER_STREAM_TILE) $(POWER_STREAM_TOP) $(POWER_WHOLE_TILE) $(POWER_WHOLE_TOP)))
	@$(POWER_RECORD) --stream $(POWER_STREAM_TILE) $(POWER_STREAM_TOP) \
	  $(if $(POWER_WHOLE),--whole $(POWER_WHOLE_TILE) $(POWER_WHOLE_TOP)) --out $(NOTES)/power-record \
	  $(if $(NOTES_RUN),--stream-run $(NOTES_RUN) $(if $(POWER_WHOLE),--whole-run $(POWER_WHOLE_RUN)) \
	  --into $(POWER_RECORD_INTO))

# the record with the stream's runs given as the whole run
power-record-bad: workload-activity
	@$(call notes_need,$(call POWER_RECORD_FILES,$(POWER_STREAM_TILE) $(POWER_STREAM_TOP)))
	$(call EXPECT_FAILURE,power record with the stream as the whole run,$(POWER_RECORD) \
	  --stream $(POWER_STREAM_TILE) $(POWER_STREAM_TOP) --whole $(POWER_STREAM_TILE) $(POWER_STREAM_TOP) \
	  --out $(NOTES)/bad/power-record,report of dpd_tile averages)

.PHONY: power-record power-record-bad

# every figure of the notes, and every script of them on its broken input
notes:
	MAKE="$(MAKE)" scripts/run_parts.sh power-grid-table feed-drop clock-insertion scan-lengths \
	  notes-utilization abstract-summary signoff-figures power-breakdown drop-summary

notes-bad:
	MAKE="$(MAKE)" scripts/run_parts.sh power-grid-table-bad clock-insertion-bad notes-utilization-bad \
	  abstract-summary-bad power-breakdown-bad drop-summary-bad power-record-bad

.PHONY: notes notes-bad
