# Port traces against a release, and workload activity

REFERENCE_COMMIT ?= b954870
TRACE_SIMULATE ?= $(BENCH_RUN)
TRACE_JOBS ?= 4
TRACE_MODELS := $(wildcard tb/models/*.sv)
TRACE = python3 scripts/compare_traces.py --simulate $(TRACE_SIMULATE) --models $(TRACE_MODELS) \
  --jobs $(TRACE_JOBS)

# every bench run on the current RTL and on the reference's, output ports cycle for cycle
trace-compare:
	@echo "== port traces against $(REFERENCE_COMMIT)"
	@$(TRACE) --reference $(REFERENCE_COMMIT) --out build/trace/compare

# the current RTL with out_valid[0] one cycle late must differ from the
# committed RTL, so that nothing but the delay makes the difference
trace-compare-bad:
	@echo "== port traces with out_valid[0] one cycle late, expected to differ"
	@mkdir -p build/trace/compare-bad
	@status=0; $(TRACE) --reference HEAD --out build/trace/compare-bad --delay-valid \
	  2>&1 | tee build/trace/compare-bad/log.txt || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^trace compare: FAILED, the traces of" build/trace/compare-bad/log.txt \
	  && ! grep -q "gave no trace" build/trace/compare-bad/log.txt; then \
	  echo "PASS: the trace compare refused the delayed output"; \
	else echo "FAIL: the trace compare did not refuse the delayed output by its verdict"; exit 1; fi

# SRAM enables and register loads of the run that gives power
workload-activity:
	@echo "== enable and load activity of the workload run"
	@python3 scripts/workload_activity.py --simulate $(TRACE_SIMULATE) --models $(TRACE_MODELS) \
	  --out build/trace/activity

# the same run with its stream window's end left out of the log
workload-activity-bad:
	@mkdir -p build/trace/activity-bad
	$(call EXPECT_FAILURE,workload activity without the end of the stream window,python3 scripts/workload_activity.py \
	  --simulate $(TRACE_SIMULATE) --models $(TRACE_MODELS) --out build/trace/activity-bad \
	  --drop-figure workload_end_ns,the run printed no stream window)

.PHONY: trace-compare trace-compare-bad workload-activity workload-activity-bad

# Clock gates of the top's units against the same RTL with those gates open
GATE = python3 scripts/gate_check.py --simulate $(TRACE_SIMULATE) --models $(TRACE_MODELS) --jobs $(TRACE_JOBS)

# every bench run, the state of the top's units at each clk edge with the gates working and open
gate-check:
	@echo "== state of the top's units with their clock gates open"
	@$(GATE) --out build/gate/check

# the FIFO entry gate enabled by push alone must show a difference in the FIFO entries
gate-check-bad:
	@echo "== gate check with the FIFO entry gate enabled by push alone, expected to differ"
	@mkdir -p build/gate/check-bad
	@status=0; $(GATE) --out build/gate/check-bad --narrow-gate 2>&1 | tee build/gate/check-bad/log.txt || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^gate check: FAILED, the state of" build/gate/check-bad/log.txt \
	  && ! grep -q "gave no dumps" build/gate/check-bad/log.txt \
	  && grep -qs "^u_output_stage\.g_antenna\[[0-9]\]\.u_fifo\.entry " build/gate/check-bad/differences/*.txt; then \
	  echo "PASS: the gate check refused the narrowed gate"; \
	else echo "FAIL: the gate check did not refuse the narrowed gate by a difference in the FIFO entries"; exit 1; fi

.PHONY: gate-check gate-check-bad

# continuous integration of the top's clock gates: the gate check and the
# tables case of the top unit bench, each with its broken input
ci-gates:
	$(MAKE) gate-check gate-check-bad top-unit top-unit-reset-bad

.PHONY: ci-gates
