# Timing models of the top against its final layout

# The final folders and the models are variables, so that the check can read
# an exported run. It never rebuilds a layout.
MODELS := build/models
MODEL_TILE_FINAL ?= $(TILE)/final
MODEL_TOP_FINAL ?= $(TOP)/final
MODEL_TOP_SDC ?= $(MODEL_TOP_FINAL)/../synth/dpd_top.sdc
MODEL_LIBERTY_DIR ?= $(MODEL_TOP_FINAL)
MODEL_TOLERANCE ?= 3
MODEL_THREADS ?= 4
MODEL_CHECK := $(MODELS)/check

# layout files of the flat sessions
MODEL_LAYOUT_FILES := $(MODEL_TILE_FINAL)/final.v $(MODEL_TOP_FINAL)/dpd_top.v \
  $(foreach corner,ss ff,$(MODEL_TILE_FINAL)/final_$(corner).spef $(MODEL_TOP_FINAL)/dpd_top_$(corner).spef)
MODEL_LAYOUT_ENV = LAYOUT_TILE_NETLIST=$(MODEL_TILE_FINAL)/final.v LAYOUT_TOP_NETLIST=$(MODEL_TOP_FINAL)/dpd_top.v \
  LAYOUT_TILE_SPEF_SS=$(MODEL_TILE_FINAL)/final_ss.spef LAYOUT_TILE_SPEF_FF=$(MODEL_TILE_FINAL)/final_ff.spef \
  LAYOUT_TOP_SPEF_SS=$(MODEL_TOP_FINAL)/dpd_top_ss.spef LAYOUT_TOP_SPEF_FF=$(MODEL_TOP_FINAL)/dpd_top_ff.spef \
  LAYOUT_CLOCK_TREE=1
MODEL_CHECK_SCRIPTS := scripts/model_check_budgets.tcl scripts/read_layout.tcl flow/top/config.tcl

# time the model at one corner: $(1) corner, $(2) model, $(3) output folder
MODEL_SESSION = $(call LOGGED,MODEL_CORNER=$(1) MODEL_LIBERTY=$(2) MODEL_ARRIVALS=$(MODEL_CHECK)/flat-$(1)/arrivals.txt \
  MODEL_OUT=$(3) sta -no_splash -threads $(MODEL_THREADS) -exit scripts/model_check.tcl,$(3).log,^model check\|^FAIL)

# compare the model's slacks with the layout's: $(1) model slacks
MODEL_COMPARE = python3 scripts/model_check_compare.py --tolerance $(MODEL_TOLERANCE) \
  --flat $(foreach corner,SS FF,$(MODEL_CHECK)/flat-$(corner)/slacks.txt) --model $(1)

# port groups on the flat layout, one corner a session
define model_flat
$(MODEL_CHECK)/flat-$(1)/stamp: FORCE
	@scripts/stamp.sh $$@ $(MODEL_LAYOUT_FILES) $(MODEL_CHECK_SCRIPTS) scripts/model_check_flat.tcl

$(MODEL_CHECK)/flat-$(1)/slacks.txt: $(MODEL_CHECK)/flat-$(1)/stamp
	@echo "== port budgets of the flat layout at $(1)"
	@rm -f $$@
	@$$(call LOGGED,$(MODEL_LAYOUT_ENV) MODEL_CORNER=$(1) MODEL_OUT=$$(@D) \
	  sta -no_splash -threads $(MODEL_THREADS) -exit scripts/model_check_flat.tcl,$$(@D).log,^model check\|^layout: [a-z]\|^FAIL)
endef
$(foreach corner,SS FF,$(eval $(call model_flat,$(corner))))

timing-model-flat: $(foreach corner,SS FF,$(MODEL_CHECK)/flat-$(corner)/slacks.txt)

# port groups on the models and the comparison
timing-model-check: timing-model-flat
	@echo "== port budgets of the models in $(MODEL_LIBERTY_DIR)"
	@$(call MODEL_SESSION,SS,$(MODEL_LIBERTY_DIR)/dpd_top_ss.lib,$(MODEL_CHECK)/model-SS)
	@$(call MODEL_SESSION,FF,$(MODEL_LIBERTY_DIR)/dpd_top_ff.lib,$(MODEL_CHECK)/model-FF)
	@$(call MODEL_COMPARE,$(MODEL_CHECK)/model-SS/slacks.txt $(MODEL_CHECK)/model-FF/slacks.txt) \
	  --table $(MODEL_CHECK)/table.txt

# the slow model with every out_data delay 20 ps shorter
timing-model-check-bad: $(MODEL_CHECK)/flat-SS/slacks.txt $(MODEL_CHECK)/flat-FF/slacks.txt
	@mkdir -p $(MODELS)/bad
	@python3 scripts/model_check_break.py $(MODEL_LIBERTY_DIR)/dpd_top_ss.lib $(MODELS)/bad/dpd_top_ss.lib \
	  --pins 'out_data[*]' --shift -20
	@$(call MODEL_SESSION,FF,$(MODEL_LIBERTY_DIR)/dpd_top_ff.lib,$(MODELS)/bad/model-FF)
	$(call EXPECT_FAILURE,model check with faster outputs,($(call MODEL_SESSION,SS,$(MODELS)/bad/dpd_top_ss.lib,$(MODELS)/bad/broken-SS)) \
	  && $(call MODEL_COMPARE,$(MODELS)/bad/broken-SS/slacks.txt $(MODELS)/bad/model-FF/slacks.txt),kinder than the layout)

# write both models afresh from the final top with the flow's script
# The final database is no prerequisite, so that make never rebuilds the top
# for this target.
timing-model-write:
	@echo "== timing models of $(MODEL_TOP_FINAL) into $(MODELS)/written"
	@test -f $(MODEL_TOP_FINAL)/final.odb || { echo "FAIL: no final database in $(MODEL_TOP_FINAL)"; exit 1; }
	@mkdir -p $(MODELS)/written
	for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  MODEL_CORNER=$$corner MODEL_SPEF=$(MODEL_TOP_FINAL)/dpd_top_$$lower.spef STAGE_IN=$(MODEL_TOP_FINAL)/final.odb \
	    STAGE_OUT=$(MODELS)/written STAGE_SDC=$(MODEL_TOP_SDC) TOP_VIEWS=$(MODEL_TILE_FINAL) \
	    TOP_TILE_LEF=$(MODEL_TILE_FINAL)/final.lef $(PNR) flow/top/model.tcl > $(MODELS)/written/log_model_$$corner.txt 2>&1 \
	    || { tail -n 20 $(MODELS)/written/log_model_$$corner.txt; exit 1; }; \
	  grep '^model:' $(MODELS)/written/log_model_$$corner.txt; \
	done

.PHONY: timing-model-check timing-model-flat timing-model-check-bad timing-model-write
