# ============================================================================
# checks.mk : flat timing, netlist latency and the sign-off run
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
FLAT_TOP_NETLIST       ?= $(BUILD)/$(TOP)/6_final.v
FLAT_TOP_SPEF          ?= $(BUILD)/$(TOP)/6_final.spef
FLAT_PARTITION_NETLIST ?= $(BUILD)/$(PARTITION)/6_final.v
FLAT_PARTITION_SPEF    ?= $(BUILD)/$(PARTITION)/6_final.spef
FLAT_NO_TOP_SPEF       ?= 0
STA                    ?= sta -no_init -threads 1 -exit

FLAT_ENV := TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
            PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
            NO_TOP_SPEF=$(FLAT_NO_TOP_SPEF) \
            SDC_FUNC=$(SDC_DIR)/$(TOP).func.sdc SDC_SHIFT=$(SDC_DIR)/$(TOP).shift.sdc

# One OpenSTA session: flat_session MODE CORNER REPORT LOG
flat_session = env $(FLAT_ENV) MODE=$(1) CORNER=$(2) REPORT=$(3) $(STA) scripts/flat_timing.tcl > $(4) 2>&1

# Four sessions, two at a time, each with one corner loaded.
flat-timing:
	@mkdir -p $(FLAT_DIR)/logs
	@rm -f $(FLAT_DIR)/summary.txt $(foreach mode,func shift,$(foreach corner,ss ff,$(FLAT_DIR)/$(mode)_$(corner).txt))
	@status=0; \
	for mode in func shift; do \
	    pids=""; \
	    for corner in ss ff; do \
	        echo "flat timing $$mode $$corner, log $(FLAT_DIR)/logs/$${mode}_$$corner.log"; \
	        $(call flat_session,$$mode,$$corner,$(FLAT_DIR)/$${mode}_$$corner.txt,$(FLAT_DIR)/logs/$${mode}_$$corner.log) & \
	        pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	{ echo "Slack in ps, all paths and between registers only; run time in seconds"; \
	  printf "%-6s %-6s %9s %11s %7s %9s %10s %7s %9s %9s %6s\n" mode corner "setup WNS" "setup TNS" failing \
	      "hold WNS" "hold TNS" failing "reg setup" "reg hold" time; \
	  for mode in func shift; do \
	      for corner in ss ff; do \
	          log=$(FLAT_DIR)/logs/$${mode}_$$corner.log; \
	          grep -q "^FLAT TIMING DONE" $$log || { printf "%-6s %-6s failed, see %s\n" $$mode $$corner $$log; continue; }; \
	          sed -n 's/^SUMMARY //p' $$log; \
	      done; \
	  done; } > $(FLAT_DIR)/summary.txt; \
	cat $(FLAT_DIR)/summary.txt; \
	grep -h "^FLAT TIMING FAIL" $(FLAT_DIR)/logs/*.log; \
	exit $$status

# Each case under tests/cases/flat_timing must make the script fail with the
# message on its '# expect:' line.
FLAT_CASES := $(wildcard tests/cases/flat_timing/*.env)

test-flat-timing:
	@mkdir -p $(FLAT_DIR)/cases
	@status=0; pids=""; \
	for case in $(FLAT_CASES); do \
	    name=$$(basename $$case .env); \
	    env $(FLAT_ENV) MODE=func CORNER=ff REPORT=$(FLAT_DIR)/cases/$$name.txt \
	        bash -c 'set -a; . "$$0"; set +a; exec $(STA) scripts/flat_timing.tcl' $$case \
	        > $(FLAT_DIR)/cases/$$name.log 2>&1 & \
	    pids="$$pids $$!"; \
	    [ $$(echo $$pids | wc -w) -lt 2 ] || { wait $$pids; pids=""; }; \
	done; \
	wait; \
	[ -n "$(FLAT_CASES)" ] || { echo "no cases under tests/cases/flat_timing"; exit 1; }; \
	for case in $(FLAT_CASES); do \
	    name=$$(basename $$case .env); \
	    log=$(FLAT_DIR)/cases/$$name.log; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if grep -q "^FLAT TIMING DONE" $$log; then \
	        echo "flat_timing.tcl passed the bad case $$name, log $$log"; status=1; \
	    elif [ -z "$$expect" ] || ! grep "^FLAT TIMING FAIL" $$log | grep -q -- "$$expect"; then \
	        echo "flat_timing.tcl failed $$name without '$$expect', log $$log"; status=1; \
	    else \
	        grep "^FLAT TIMING FAIL" $$log | cut -c1-160; \
	    fi; \
	done; \
	exit $$status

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

.PHONY: flat-timing test-flat-timing latency-netlist test-latency-netlist

# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------
# Both levels to GDS and views, the signoff command on each and the own
# checks. Only SIGNOFF PASS passes a level.
signoff:
	THREADS=$(THREADS) bash scripts/signoff.sh

.PHONY: signoff
