# ============================================================================
# exit.mk : withdrawn macro, workload figures and instance count
# ============================================================================
# Included by the root Makefile beside checks.mk. The final files are read as
# they stand and are not rebuilt here, and a missing one fails the target.
# TOP_RESULTS and PARTITION_RESULTS may name the folders of an earlier run.
EXIT_DIR          ?= $(BUILD)/exit_checks
TOP_RESULTS       ?= $(BUILD)/$(TOP)
PARTITION_RESULTS ?= $(BUILD)/$(PARTITION)
HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF           ?= 0
PARTITION_COPIES  ?= 4
EXPECT_THROUGHPUT ?= 4
EXPECT_LATENCY    ?= 17
PLANNED_INSTANCES ?= 108000

# Runs the cases of a list, one a line: name | verdict | line | arguments.
# A FAIL case must exit non-zero and a PASS case zero, and the output must
# hold the line in both. run_cases COMMAND LIST WORK
define run_cases
	@mkdir -p $(3)
	@status=0; count=0; \
	while IFS='|' read -r name verdict expect arguments; do \
	    name=$$(echo $$name); verdict=$$(echo $$verdict); \
	    case "$$name" in ""|\#*) continue;; esac; \
	    expect=$$(echo "$$expect" | sed 's/^ *//; s/ *$$//'); \
	    arguments=$$(echo "$$arguments" | sed 's|@WORK@|$(3)|g; s|@TOP_RESULTS@|$(TOP_RESULTS)|g; s|@PARTITION_RESULTS@|$(PARTITION_RESULTS)|g'); \
	    log=$(3)/$$name.log; count=$$((count + 1)); \
	    $(1) $$arguments < /dev/null > $$log 2>&1; result=$$?; \
	    if [ "$$verdict" = FAIL ] && [ $$result -eq 0 ]; then \
	        echo "$$name: passed a bad input, log $$log"; status=1; \
	    elif [ "$$verdict" = PASS ] && [ $$result -ne 0 ]; then \
	        echo "$$name: failed a good input, log $$log"; status=1; \
	    elif ! grep -qF -- "$$expect" $$log; then \
	        echo "$$name: $$verdict without '$$expect', log $$log"; status=1; \
	    else \
	        echo "$$name: $$verdict as it must ($$(grep -F -m1 -- "$$expect" $$log | cut -c1-110))"; \
	    fi; \
	done < $(2); \
	[ $$count -gt 0 ] || { echo "no cases in $(2)"; exit 1; }; \
	exit $$status
endef

# ----------------------------------------------------------------------------
# Withdrawn macro
# ----------------------------------------------------------------------------
# Every netlist of both levels, the run-time platform and the hand-off. An
# absent hand-off is reported, and fails with HANDOFF=1.
WITHDRAWN_NETLISTS := $(foreach folder,$(PARTITION_RESULTS) $(TOP_RESULTS),$(folder)/1_synth.v $(folder)/6_final.v)

check-withdrawn-all:
	@mkdir -p $(EXIT_DIR)
	$(PYTHON) scripts/check_withdrawn_macro.py $(WITHDRAWN_NETLISTS) --platform $(PLATFORM_DIR) \
	    --handoff $(HANDOFF_DIR) $(if $(filter 1,$(HANDOFF)),--require-handoff) | tee $(EXIT_DIR)/withdrawn.txt

test-check-withdrawn-all:
	@mkdir -p $(EXIT_DIR)/withdrawn_cases
	@$(PYTHON) tests/cases/withdrawn_macro/handoffs.py $(EXIT_DIR)/withdrawn_cases
	$(call run_cases,$(PYTHON) scripts/check_withdrawn_macro.py,tests/cases/withdrawn_macro/cases.txt,$(EXIT_DIR)/withdrawn_cases)

# ----------------------------------------------------------------------------
# Throughput and latency on the RTL and the netlists
# ----------------------------------------------------------------------------
# The workload of the top bench, once on the RTL, once on the synthesized
# and once on the final netlists, each top with its partition's netlist for
# all four copies.
THROUGHPUT_ARGS = --top-final $(TOP_RESULTS)/6_final.v --partition-final $(PARTITION_RESULTS)/6_final.v \
                  --top-synth $(TOP_RESULTS)/1_synth.v --partition-synth $(PARTITION_RESULTS)/1_synth.v \
                  --copies $(PARTITION_COPIES) --jobs $(THREADS)

throughput-latency:
	@mkdir -p $(EXIT_DIR)
	$(PYTHON) scripts/throughput_latency.py $(THROUGHPUT_ARGS) --out $(EXIT_DIR)/throughput_latency \
	    --expect-throughput $(EXPECT_THROUGHPUT) --expect-latency $(EXPECT_LATENCY)

test-throughput-latency:
	$(call run_cases,$(PYTHON) scripts/throughput_latency.py $(THROUGHPUT_ARGS) --out $(EXIT_DIR)/throughput_cases,tests/cases/throughput_latency/cases.txt,$(EXIT_DIR)/throughput_cases)

# ----------------------------------------------------------------------------
# Placed instances
# ----------------------------------------------------------------------------
INSTANCE_ARGS = --partition $(PARTITION_RESULTS)/6_final.odb --top $(TOP_RESULTS)/6_final.odb \
                --copies $(PARTITION_COPIES) --planned $(PLANNED_INSTANCES)

instance-count:
	@mkdir -p $(EXIT_DIR)
	@$(OPENROAD_PY) scripts/instance_count.py $(INSTANCE_ARGS) < /dev/null > $(EXIT_DIR)/instance_count.log 2>&1; \
	status=$$?; sed -n '/^partition /,$$p' $(EXIT_DIR)/instance_count.log | tee $(EXIT_DIR)/instance_count.txt; \
	grep -q "^INSTANCE COUNT DONE" $(EXIT_DIR)/instance_count.log && [ $$status -eq 0 ] \
	    || { grep "INSTANCE COUNT FAIL" $(EXIT_DIR)/instance_count.log || tail -5 $(EXIT_DIR)/instance_count.log; exit 1; }

test-instance-count:
	$(call run_cases,$(OPENROAD_PY) scripts/instance_count.py $(INSTANCE_ARGS),tests/cases/instance_count/cases.txt,$(EXIT_DIR)/instance_cases)

.PHONY: check-withdrawn-all test-check-withdrawn-all throughput-latency test-throughput-latency
.PHONY: instance-count test-instance-count

# ----------------------------------------------------------------------------
# Survivor mutants
# ----------------------------------------------------------------------------
# Each recorded survivor has a proof that it changes no output of the block,
# beside a control change that must fail the same proof.
mutant-proofs:
	$(PYTHON) tests/cases/mutants/mutants.py prove --out $(EXIT_DIR)/mutants
	$(PYTHON) tests/cases/mutants/mutants.py structure port_read_enable --out $(EXIT_DIR)/mutants

.PHONY: mutant-proofs

# ----------------------------------------------------------------------------
# Buffer census
# ----------------------------------------------------------------------------
# Hold, port and repair buffers of each routed level by class and stage, at
# FF in both modes with the final SPEF and, where the sign-off has run, its
# slack. The routed databases are read as they stand and are not rebuilt.
CENSUS ?= $(BUILD)/census

# One level in both modes: census_level LEVEL ENVIRONMENT
define census_level
	@for mode in func shift; do \
	    log=$(CENSUS)/logs/$(1)_$$mode.log; \
	    echo "buffer census of $(1) in $$mode, log $$log"; \
	    env $(2) CORNERS=ff MODE=$$mode CENSUS=$(CENSUS) SIGNOFF_TIMING=$(BUILD)/signoff/$(1)/timing \
	        $(OPENROAD) scripts/buffer_census.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep "^census:" $$log | tail -1; \
	done
endef

buffer-census:
	@mkdir -p $(CENSUS)/logs
	$(call census_level,$(PARTITION),$($(PARTITION)_ENV))
	$(call census_level,$(TOP),$(TOP_ENV))
	@$(PYTHON) scripts/buffer_census.py $(CENSUS) $(PARTITION) $(TOP) --rst $(CENSUS)/summary.rst

.PHONY: buffer-census
