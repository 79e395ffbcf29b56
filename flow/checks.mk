# ============================================================================
# checks.mk : flat timing, level skew, latency and sign-off
# ============================================================================
# Included at the end of the root Makefile, whose levels, tools and exported
# library lists it uses.

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------
# The routed files are read as they stand and are not rebuilt here. A missing
# file fails the run. FLAT_NO_TOP_SPEF = 1 times an unrouted top without its
# parasitics (for example FLAT_TOP_NETLIST = build/ref_builder/5_cts.v) and
# is for development only.
FLAT_DIR               ?= $(BUILD)/flat_timing
FLAT_TOP_DIR           ?= $(BUILD)/$(TOP)
FLAT_PARTITION_DIR     ?= $(BUILD)/$(PARTITION)
FLAT_TOP_NETLIST       ?= $(FLAT_TOP_DIR)/6_final.v
FLAT_TOP_SPEF          ?= $(FLAT_TOP_DIR)/6_final.spef
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_DIR)/6_final.v
FLAT_PARTITION_SPEF    ?= $(FLAT_PARTITION_DIR)/6_final.spef
FLAT_NO_TOP_SPEF       ?= 0
FLAT_THREADS           ?= 2
STA                    ?= sta -no_init -threads $(FLAT_THREADS) -exit
FLAT_SESSIONS          := func_ss func_ff shift_ss shift_ff

FLAT_ENV := TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
            PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
            NO_TOP_SPEF=$(FLAT_NO_TOP_SPEF) \
            SDC_FUNC=$(SDC_DIR)/$(TOP).func.sdc SDC_SHIFT=$(SDC_DIR)/$(TOP).shift.sdc
FLAT_READS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) \
              $(wildcard $(SDC_DIR)/$(TOP).*.sdc) /opt/signoff/sdc.tcl scripts/flat_timing.tcl \
              $(LIB_SS) $(LIB_FF) $(MACRO_LIB)

# One OpenSTA session: flat_session MODE CORNER REPORT LOG
flat_session = env $(FLAT_ENV) MODE=$(1) CORNER=$(2) REPORT=$(3) $(STA) scripts/flat_timing.tcl > $(4) 2>&1

# A session is redone only when the content of what it reads changes, so
# that level-skew reuses the sessions of flat-timing. A file that is missing
# is left to the session, which fails on it.
$(FLAT_DIR)/stamps/inputs.sha: FORCE
	@$(PYTHON) flow/stamp.py $@ "$(FLAT_ENV)" $(wildcard $(FLAT_READS))

# Each session has one corner loaded. It is measured once its report and
# sink file are written; its verdict stays in its log.
$(FLAT_DIR)/%.measured: $(FLAT_DIR)/stamps/inputs.sha
	@mkdir -p $(FLAT_DIR)/logs
	@echo "flat timing $(subst _, ,$*), log $(FLAT_DIR)/logs/$*.log"
	@$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_DIR)/$*.txt,$(FLAT_DIR)/logs/$*.log); \
	grep -q "^FLAT TIMING MEASURED" $(FLAT_DIR)/logs/$*.log || \
	    { grep "^FLAT TIMING FAIL" $(FLAT_DIR)/logs/$*.log || tail -5 $(FLAT_DIR)/logs/$*.log; \
	      echo "FLAT TIMING FAIL: $(subst _, ,$*) did not run to its end, log $(FLAT_DIR)/logs/$*.log"; exit 1; }
	@touch $@

FLAT_MEASURED := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).measured)

flat-timing: $(FLAT_MEASURED)
	@{ echo "Slack in ps. Ports: worst path from an input port and to an output port. Crossing hold: worst"; \
	  echo "top-to-partition and partition-to-top hold path. Budget: least partition input arrival against the"; \
	  echo "copy's reference (a set_input_delay -min that would cover every top-to-partition path). Time in s."; \
	  printf "%-6s %-6s %9s %7s %9s %7s %9s %9s %9s %9s %9s %9s %8s %6s\n" mode corner "setup" failing \
	      "hold" failing "in setup" "in hold" "out setup" "out hold" "top>part" "part>top" budget time; \
	  for session in $(FLAT_SESSIONS); do sed -n 's/^SUMMARY //p' $(FLAT_DIR)/logs/$$session.log; done; \
	  echo; echo "Paths across a level (ps, worst path to each endpoint)"; \
	  printf "%-8s %-6s %-6s %-4s %-24s %6s %9s %6s\n" CROSSING mode corner kind paths endpoints worst failing; \
	  for session in $(FLAT_SESSIONS); do grep "^CROSSING" $(FLAT_DIR)/logs/$$session.log; done; \
	} > $(FLAT_DIR)/summary.txt
	@cat $(FLAT_DIR)/summary.txt
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	    log=$(FLAT_DIR)/logs/$$session.log; \
	    grep "^FLAT TIMING FAIL" $$log; \
	    grep -q "^FLAT TIMING PASS" $$log || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "FLAT TIMING PASS: $(FLAT_SESSIONS)"; \
	exit $$status

# Each case under tests/cases/flat_timing must make the script fail with the
# message on its '# expect:' line. The cases run one at a time.
FLAT_CASES := $(wildcard tests/cases/flat_timing/*.env)

# One case session: flat_case CASE LOG
flat_case = env $(FLAT_ENV) MODE=func CORNER=ff REPORT=$(basename $(2)).txt \
            bash -c 'set -a; . "$$0"; set +a; exec $(STA) scripts/flat_timing.tcl' $(1) > $(2) 2>&1

test-flat-timing:
	@mkdir -p $(FLAT_DIR)/cases
	@[ -n "$(FLAT_CASES)" ] || { echo "no cases under tests/cases/flat_timing"; exit 1; }
	@status=0; \
	for case in $(FLAT_CASES); do \
	    name=$$(basename $$case .env); \
	    log=$(FLAT_DIR)/cases/$$name.log; \
	    echo "case $$name, log $$log"; \
	    $(call flat_case,$$case,$$log); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if grep -q "^FLAT TIMING PASS" $$log; then \
	        echo "flat_timing.tcl passed the bad case $$name, log $$log"; status=1; \
	    elif [ -z "$$expect" ] || ! grep "^FLAT TIMING FAIL" $$log | grep -q -- "$$expect"; then \
	        echo "flat_timing.tcl failed $$name without '$$expect', log $$log"; status=1; \
	    else \
	        grep "^FLAT TIMING FAIL" $$log | grep -- "$$expect" | head -1 | cut -c1-200; \
	    fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock skew and insertion delay across levels
# ----------------------------------------------------------------------------
# Judged on the clock sinks of the flat sessions, against the limits of each
# level.
LEVEL_SKEW_ARGS := --top-limits signoff/$(TOP).limits.toml --partition-limits signoff/$(PARTITION).limits.toml

level-skew: $(FLAT_MEASURED)
	@$(PYTHON) scripts/level_skew.py $(LEVEL_SKEW_ARGS) --out $(FLAT_DIR)/level_skew.txt \
	    $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).sinks.tsv)

# Each sink file under tests/cases/level_skew must fail with the message on
# its '# expect:' line, over the sessions on its '# sessions:' line. Each
# .env case there is a flat session on a bad input, whose sinks must fail
# in the same way.
LEVEL_SKEW_TABLES := $(wildcard tests/cases/level_skew/*.tsv)
LEVEL_SKEW_CASES  := $(wildcard tests/cases/level_skew/*.env)

test-level-skew:
	@mkdir -p $(FLAT_DIR)/cases
	@[ -n "$(LEVEL_SKEW_TABLES)" ] && [ -n "$(LEVEL_SKEW_CASES)" ] || { echo "no cases under tests/cases/level_skew"; exit 1; }
	@status=0; \
	for case in $(LEVEL_SKEW_TABLES) $(LEVEL_SKEW_CASES); do \
	    name=$$(basename $$case); name=$${name%.*}; \
	    log=$(FLAT_DIR)/cases/level_skew_$$name.log; \
	    sinks=$$case; sessions=$$(sed -n 's/^# sessions: //p' $$case); \
	    if [ "$${case##*.}" = env ]; then \
	        echo "case $$name, session log $(FLAT_DIR)/cases/$$name.log"; \
	        $(call flat_case,$$case,$(FLAT_DIR)/cases/$$name.log); \
	        grep -q "^FLAT TIMING MEASURED" $(FLAT_DIR)/cases/$$name.log || \
	            { echo "the session of $$name did not run to its end"; status=1; continue; }; \
	        sinks=$(FLAT_DIR)/cases/$$name.sinks.tsv; \
	    fi; \
	    $(PYTHON) scripts/level_skew.py $(LEVEL_SKEW_ARGS) --sessions "$$sessions" $$sinks > $$log 2>&1; \
	    code=$$?; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if [ $$code -eq 0 ]; then \
	        echo "level_skew.py passed the bad case $$name, log $$log"; status=1; \
	    elif [ -z "$$expect" ] || ! grep "^LEVEL SKEW FAIL" $$log | grep -q -- "$$expect"; then \
	        echo "level_skew.py failed $$name without '$$expect', log $$log"; status=1; \
	    else \
	        grep "^LEVEL SKEW FAIL" $$log | grep -- "$$expect" | head -1 | cut -c1-200; \
	    fi; \
	done; \
	exit $$status

.PHONY: flat-timing test-flat-timing level-skew test-level-skew

# ----------------------------------------------------------------------------
# Latency L on the synthesized netlists
# ----------------------------------------------------------------------------
LATENCY_DIR  := $(BUILD)/latency
LATENCY_JOBS ?= 3
LATENCY_ARGS := --top-netlist $(BUILD)/$(TOP)/1_synth.v --partition-netlist $(BUILD)/$(PARTITION)/1_synth.v \
                --out $(LATENCY_DIR) --jobs $(LATENCY_JOBS)

latency-netlist: $(BUILD)/$(TOP)/1_synth.v $(BUILD)/$(PARTITION)/1_synth.v
	$(PYTHON) scripts/latency_netlist.py $(LATENCY_ARGS)

test-latency-netlist: $(BUILD)/$(TOP)/1_synth.v $(BUILD)/$(PARTITION)/1_synth.v
	$(PYTHON) scripts/latency_netlist.py $(LATENCY_ARGS) --self-test

.PHONY: latency-netlist test-latency-netlist

# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------
# Both levels to GDS and views, the signoff command on each and the own
# checks. Only SIGNOFF PASS passes a level.
signoff:
	THREADS=$(THREADS) RECORD=$(RECORD) bash scripts/signoff.sh

.PHONY: signoff
