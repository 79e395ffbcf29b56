# ============================================================================
# eco.mk : ECO 1 on the routed top
# ============================================================================
# Kept for the record and outside the build and CI. It runs in the tree of
# commit fbdad51, whose root Makefile includes it after the top's stages.
# The base top is built by its own rules and read here as the ECO's start.
# The RTL, model and bench of ECO 1 are a patch applied to a copy under the
# ECO's folder.
ECO1_DIR      := $(BUILD)/eco1
ECO1_SRC      := $(ECO1_DIR)/src
ECO1_STAMPS   := $(ECO1_DIR)/stamps
ECO1_LOGS     := $(ECO1_DIR)/logs
ECO1_REPORTS  := $(ECO1_DIR)/reports
ECO1_PATCH    := eco/eco1.patch
ECO1_START    := $(BUILD)/$(TOP)/6_final.odb
ECO1_SETTINGS := $(TOP_SETTINGS)
ECO1_ENV      := $(TOP_ENV) RESULTS=$(ECO1_DIR) REPORTS=$(ECO1_REPORTS) ECO_START=$(ECO1_START)
ECO1_TREES    := rtl tb model tests

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The copy holds rtl/, tb/, model/ and tests/ with the patch applied. A hunk
# that does not apply exactly, without fuzz, stops make.
$(ECO1_STAMPS)/src.sha: FORCE
	@$(PYTHON) flow/stamp.py $@ "eco1" $(ECO1_PATCH) $(shell find $(ECO1_TREES) -type f -not -path '*/__pycache__/*')

$(ECO1_SRC)/patched: $(ECO1_STAMPS)/src.sha
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r $(ECO1_TREES) $(ECO1_SRC)/
	@find $(ECO1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@cd $(ECO1_SRC) && patch -p1 -F0 --batch --forward --no-backup-if-mismatch -r - \
	    < $(abspath $(ECO1_PATCH)) > patch.log 2>&1 || { cat patch.log; echo "eco1: the patch does not apply"; exit 1; }
	@sed -n 's/^patching file //p' $(ECO1_SRC)/patch.log > $@
	@echo "eco1: patched $$(tr '\n' ' ' < $@)"

eco1-src: $(ECO1_SRC)/patched

# ----------------------------------------------------------------------------
# Resynthesis of the patched top, the reference for equivalence
# ----------------------------------------------------------------------------
$(ECO1_STAMPS)/synth.sha: FORCE $(ECO1_SRC)/patched
	@$(PYTHON) flow/stamp.py $@ "$($(TOP)_SETTINGS) | $(CLOCK_PERIOD_PS) | $(KEEP_$(TOP))" \
	    $(ECO1_STAMPS)/src.sha flow/synth/synth.tcl flow/synth/abc_delay.script $(PLATFORM_STAMP)

$(ECO1_DIR)/1_synth.v: $(ECO1_STAMPS)/synth.sha
	@mkdir -p $(ECO1_REPORTS) $(ECO1_LOGS)
	@echo "synthesis of the patched $(TOP), log $(ECO1_LOGS)/1_synth.log"
	@rtl="$$($(PYTHON) flow/rtl_files.py $(ECO1_SRC)/rtl $(TOP))" || exit 1; \
	DESIGN=$(TOP) OUTPUT=$@ REPORTS=$(ECO1_REPORTS) RTL="$$rtl" \
	    BLACKBOXES="$(BLACKBOXES_$(TOP))" KEEP_MODULES="$(KEEP_$(TOP))" SYNTH_LIBERTY="$(SYNTH_LIB)" \
	    $(YOSYS) -q -l $(ECO1_LOGS)/1_synth.log -c flow/synth/synth.tcl > /dev/null \
	    || { tail -30 $(ECO1_LOGS)/1_synth.log; exit 1; }
	@$(PYTHON) scripts/slvt_share.py $@ --top $(TOP) --limit 100 | tee $(ECO1_REPORTS)/synth_cells.txt

eco1-synth: $(ECO1_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Gate edits and their route
# ----------------------------------------------------------------------------
# One session edits, places and routes. A route that stops or leaves
# violations is taken up again in new sessions, at most three.
ECO1_ROUTE_SESSIONS := 3

$(ECO1_STAMPS)/edit.sha: FORCE $(ECO1_START) $(PARTITION_LIBS)
	@$(PYTHON) flow/stamp.py $@ "$(ECO1_SETTINGS)" $(ECO1_START) $(PARTITION_LIBS) flow/common.tcl \
	    flow/top/views.tcl eco/edit.tcl eco/route.tcl

$(ECO1_DIR)/7_1_edit.odb: $(ECO1_STAMPS)/edit.sha
	@mkdir -p $(ECO1_REPORTS) $(ECO1_LOGS)
	@echo "7_1_edit of eco1, log $(ECO1_LOGS)/7_1_edit.log"
	@start=$$(date +%s); rm -f $(ECO1_DIR)/7_1_edit.route_state $(ECO1_DIR)/7_1_edit_work.odb; \
	env $(ECO1_ENV) ECO_OUTPUT=7_1_edit $(OPENROAD) eco/edit.tcl > $(ECO1_LOGS)/7_1_edit.log 2>&1 \
	    || { tail -40 $(ECO1_LOGS)/7_1_edit.log; exit 1; }; \
	! grep "^\[ERROR\|^Error: " $(ECO1_LOGS)/7_1_edit.log || exit 1; \
	for session in $$(seq 1 $(ECO1_ROUTE_SESSIONS)); do \
	    grep -q "^again" $(ECO1_DIR)/7_1_edit.route_state || break; \
	    log=$(ECO1_LOGS)/7_1_edit_again_$$session.log; echo "eco1: route again, log $$log"; \
	    env $(ECO1_ENV) ECO_OUTPUT=7_1_edit ECO_ROUTE_AGAIN=1 $(OPENROAD) eco/route.tcl > $$log 2>&1 \
	        || { tail -40 $$log; exit 1; }; \
	done; \
	grep -q "^done" $(ECO1_DIR)/7_1_edit.route_state || { echo "eco1: the route did not end clean"; exit 1; }; \
	echo "7_1_edit of eco1: $$(( $$(date +%s) - start )) s"
	@cat $(ECO1_REPORTS)/7_1_edit_cells.txt

# ----------------------------------------------------------------------------
# Setup check and repair on the extracted route
# ----------------------------------------------------------------------------
# Func and shift at SS, a session each: a miss gets one repair of the ECO's
# own cells and nets (every start cell is dont_touch), a route, and a second
# check that must pass. Without a miss the edited database passes unchanged.
# ECO1_SETUP_MARGIN (ps) and ECO1_SETUP_SCOPE serve the stage's test.
ECO1_SETUP_MARGIN := 0
ECO1_SETUP_SCOPE  := all
ECO1_SETUP_ENV     = ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO_SETUP_SCOPE=$(ECO1_SETUP_SCOPE) CORNERS=ss

$(ECO1_STAMPS)/setup.sha: FORCE $(ECO1_DIR)/7_1_edit.odb $(PARTITION_LIBS)
	@$(PYTHON) flow/stamp.py $@ "$(ECO1_SETTINGS) | $(ECO1_SETUP_ENV)" $(ECO1_DIR)/7_1_edit.odb $(PARTITION_LIBS) \
	    flow/common.tcl flow/top/views.tcl eco/setup.tcl eco/setup.py eco/route.tcl $($(TOP)_SDC)

$(ECO1_DIR)/7_1_setup.odb: $(ECO1_STAMPS)/setup.sha
	@mkdir -p $(ECO1_REPORTS) $(ECO1_LOGS)
	@echo "7_1_setup of eco1, log $(ECO1_LOGS)/7_1_setup.log"
	@start=$$(date +%s); \
	env $(ECO1_ENV) $(ECO1_SETUP_ENV) ECO_INPUT=7_1_edit ECO_OUTPUT=7_1_setup \
	    $(PYTHON) eco/setup.py > $(ECO1_LOGS)/7_1_setup.log 2>&1 || { tail -40 $(ECO1_LOGS)/7_1_setup.log; exit 1; }; \
	! grep "^\[ERROR\|^Error: " $(ECO1_LOGS)/7_1_setup.log || exit 1; \
	echo "7_1_setup of eco1: $$(( $$(date +%s) - start )) s"
	@cat $(ECO1_REPORTS)/7_1_setup_setup.txt

eco1-setup: $(ECO1_DIR)/7_1_setup.odb

# ----------------------------------------------------------------------------
# Timing repair on the extracted route
# ----------------------------------------------------------------------------
# The base top's hold ECO, one corner and mode a session, on the edited
# database: func at FF, then SS with slew repair, then shift at FF. A session
# without misses extracts, reports and changes nothing.
define eco1_stage
$$(ECO1_STAMPS)/$(4).sha: FORCE $$(ECO1_DIR)/$(3).odb $$(PARTITION_LIBS)
	@$$(PYTHON) flow/stamp.py $$@ "$$(ECO1_SETTINGS) | $(5)" $$(ECO1_DIR)/$(3).odb $$(PARTITION_LIBS) flow/common.tcl \
	    flow/top/views.tcl flow/partition/eco.tcl flow/partition/eco.py flow/clock_leaves.tcl $$($$(TOP)_SDC)

$$(ECO1_DIR)/$(4).odb: $$(ECO1_STAMPS)/$(4).sha
	@mkdir -p $$(ECO1_REPORTS) $$(ECO1_LOGS)
	@echo "$(4) of eco1, log $$(ECO1_LOGS)/$(4).log"
	@start=$$$$(date +%s); \
	env $$(ECO1_ENV) CORNERS=$(2) ECO_INPUT=$(3) ECO_OUTPUT=$(4) ECO_HOLD_MARGIN=5 ECO_MODES=$(1) $(5) \
	    $$(OPENROAD_PY) flow/partition/eco.py > $$(ECO1_LOGS)/$(4).log 2>&1 || { tail -40 $$(ECO1_LOGS)/$(4).log; exit 1; }; \
	! grep "^\[ERROR\|^Error: " $$(ECO1_LOGS)/$(4).log || exit 1; \
	echo "$(4) of eco1: $$$$(( $$$$(date +%s) - start )) s"
	@cat $$(ECO1_REPORTS)/$(4)_timing.txt
endef

$(eval $(call eco1_stage,func,ff,7_1_setup,7_2_eco))
$(eval $(call eco1_stage,func,ss,7_2_eco,7_3_eco,ECO_SLEW=1))
$(eval $(call eco1_stage,shift,ff,7_3_eco,7_4_eco))

# ----------------------------------------------------------------------------
# Fill, final database and timing of every mode and corner
# ----------------------------------------------------------------------------
# The scan chains are those of the base top, which the ECO leaves as they
# are. The scan shift simulation reads them beside the ECO's netlist.
$(ECO1_STAMPS)/final.sha: FORCE $(ECO1_DIR)/7_4_eco.odb $(PARTITION_LIBS)
	@$(PYTHON) flow/stamp.py $@ "$(ECO1_SETTINGS)" $(ECO1_DIR)/7_4_eco.odb $(PARTITION_LIBS) flow/common.tcl \
	    flow/top/views.tcl flow/top/final.tcl flow/partition/reports.tcl eco/report.tcl $($(TOP)_SDC) \
	    $(BUILD)/$(TOP)/scan_chains.json

# Each mode and corner is timed in a session of its own, all six at once.
ECO1_SESSIONS := func_ss func_tt func_ff shift_ss shift_tt shift_ff

$(ECO1_DIR)/6_final.odb: $(ECO1_STAMPS)/final.sha
	@echo "6_final of eco1, log $(ECO1_LOGS)/6_final.log"
	@env $(ECO1_ENV) FINAL_INPUT=7_4_eco $(OPENROAD) flow/top/final.tcl > $(ECO1_LOGS)/6_final.log 2>&1 \
	    || { tail -40 $(ECO1_LOGS)/6_final.log; exit 1; }
	@! grep "^\[ERROR\|^Error: " $(ECO1_LOGS)/6_final.log || exit 1
	@cp $(BUILD)/$(TOP)/scan_chains.json $(ECO1_DIR)/scan_chains.json
	@rm -f $(ECO1_REPORTS)/eco1_timing.txt $(ECO1_REPORTS)/eco1_timing_*.txt
	@for session in $(ECO1_SESSIONS); do \
	    log=$(ECO1_LOGS)/report_$$session.log; echo "eco1 timing, $$session, log $$log"; \
	    env $(ECO1_ENV) THREADS=2 MODE=$${session%_*} CORNERS=$${session#*_} \
	        $(subst -threads $(THREADS),-threads 2,$(OPENROAD)) eco/report.tcl > $$log 2>&1 & \
	done; wait
	@for session in $(ECO1_SESSIONS); do \
	    log=$(ECO1_LOGS)/report_$$session.log; \
	    ! grep "^\[ERROR\|^Error: " $$log || exit 1; \
	    test -s $(ECO1_REPORTS)/eco1_timing_$$session.txt || { tail -20 $$log; echo "eco1: no timing of $$session"; exit 1; }; \
	    cat $(ECO1_REPORTS)/eco1_timing_$$session.txt >> $(ECO1_REPORTS)/eco1_timing.txt; \
	done
	@cat $(ECO1_REPORTS)/eco1_timing.txt
	@! grep -q "MISS" $(ECO1_REPORTS)/eco1_timing.txt || { echo "eco1: a path misses after the repair"; exit 1; }

# ----------------------------------------------------------------------------
# GDS, pictures and views
# ----------------------------------------------------------------------------
$(ECO1_STAMPS)/gds.sha: FORCE $(ECO1_DIR)/6_final.odb $(PARTITION_GDS)
	@$(PYTHON) flow/stamp.py $@ "$(ECO1_SETTINGS)" $(ECO1_DIR)/6_final.def $(PARTITION_GDS) \
	    flow/top/stream.py flow/route_picture.py eco/picture.py $(PLATFORM_STAMP)

$(ECO1_DIR)/6_final.gds: $(ECO1_STAMPS)/gds.sha
	@echo "GDS of eco1, log $(ECO1_LOGS)/6_final_gds.log"
	@env $(ECO1_ENV) $(PYTHON) flow/top/stream.py $(ECO1_DIR)/6_final.def $@ $(TOP) $(PARTITION_GDS) \
	    > $(ECO1_LOGS)/6_final_gds.log 2>&1 || { cat $(ECO1_LOGS)/6_final_gds.log; exit 1; }
	@tail -1 $(ECO1_LOGS)/6_final_gds.log
	@env $(ECO1_ENV) $(PYTHON) flow/route_picture.py $(ECO1_DIR)/6_final.def $(ECO1_DIR)/$(TOP)_route.png \
	    $(PARTITION) $(PARTITION_GDS:.gds=.def) \
	    > $(ECO1_LOGS)/route_picture.log 2>&1 || { cat $(ECO1_LOGS)/route_picture.log; exit 1; }
	@env $(ECO1_ENV) $(PYTHON) eco/picture.py $@ $(ECO1_REPORTS)/7_1_edit_cells.txt \
	    $(ECO1_DIR)/eco1_cells.png > $(ECO1_LOGS)/eco_picture.log 2>&1 || { cat $(ECO1_LOGS)/eco_picture.log; exit 1; }

ECO1_VIEWS := $(ECO1_DIR)/views_final

$(ECO1_STAMPS)/views_final.sha: FORCE $(ECO1_DIR)/6_final.odb $(PARTITION_LIBS)
	@$(PYTHON) flow/stamp.py $@ "$(ECO1_SETTINGS)" $(ECO1_DIR)/6_final.odb $(ECO1_DIR)/6_final.spef $(PARTITION_LIBS) \
	    flow/common.tcl flow/views.tcl flow/top/views.tcl $($(TOP)_SDC)

$(ECO1_VIEWS)/$(TOP).lef $(foreach corner,ss ff tt,$(ECO1_VIEWS)/$(TOP)_$(corner).lib) &: $(ECO1_STAMPS)/views_final.sha
	@mkdir -p $(ECO1_VIEWS)
	@for corner in ss ff tt; do \
	    log=$(ECO1_LOGS)/views_final_$$corner.log; \
	    echo "views of eco1 at $$corner, log $$log"; \
	    env $(ECO1_ENV) CORNERS=$$corner VIEWS=$(ECO1_VIEWS) $(OPENROAD) flow/views.tcl > $$log 2>&1 \
	        || { tail -30 $$log; exit 1; }; \
	    ! grep "^\[ERROR\|^Error: " $$log || exit 1; \
	    test -s $(ECO1_VIEWS)/$(TOP)_$$corner.lib || { echo "views: no model at $$corner"; exit 1; }; \
	done

eco1-edit: $(ECO1_DIR)/7_1_edit.odb
eco1-route: $(ECO1_DIR)/6_final.odb
eco1-gds: $(ECO1_DIR)/6_final.gds
eco1-views: $(ECO1_VIEWS)/$(TOP).lef

.PHONY: eco1-src eco1-synth eco1-edit eco1-setup eco1-route eco1-gds eco1-views

# ----------------------------------------------------------------------------
# Pin order and abstract pins against the base top's views
# ----------------------------------------------------------------------------
# Read as they stand: the base's views are built by their own rule.
eco1-check-pins:
	@test -s $(ECO1_VIEWS)/$(TOP).pins -a -s $(TOP_VIEWS)/$(TOP).pins || { echo "eco1: a pin order file is missing"; exit 1; }
	@cmp $(ECO1_VIEWS)/$(TOP).pins $(TOP_VIEWS)/$(TOP).pins || { echo "eco1: the pin order differs from the base top's"; exit 1; }
	@diff <(sed -n '/^ *PIN /,/^ *END /p' $(ECO1_VIEWS)/$(TOP).lef) <(sed -n '/^ *PIN /,/^ *END /p' $(TOP_VIEWS)/$(TOP).lef) > /dev/null \
	    || { echo "eco1: the abstract's pins differ from the base top's"; exit 1; }
	@echo "eco1: pin order and abstract pins equal the base top's ($$(grep -c . $(TOP_VIEWS)/$(TOP).pins) lines)"

.PHONY: eco1-check-pins

# ----------------------------------------------------------------------------
# Floorplan check of the ECO's routed top, fill left out
# ----------------------------------------------------------------------------
eco1-check-floorplan: $(ECO1_DIR)/6_final.odb
	$(call floorplan_check,$(TOP),$<,$(ECO1_LOGS)/check_floorplan.log)

.PHONY: eco1-check-floorplan

# ----------------------------------------------------------------------------
# The patch step on a stale patch, which must stop
# ----------------------------------------------------------------------------
test-eco1-src:
	@! $(MAKE) --no-print-directory eco1-src ECO1_DIR=$(BUILD)/eco1_stale ECO1_PATCH=tests/cases/eco1/stale_hunk.patch \
	    > $(BUILD)/eco1_stale.log 2>&1 || { echo "eco1-src applied a stale patch, log $(BUILD)/eco1_stale.log"; exit 1; }
	@grep -q "the patch does not apply" $(BUILD)/eco1_stale.log \
	    || { echo "eco1-src failed on the stale patch for another reason, log $(BUILD)/eco1_stale.log"; exit 1; }
	@echo "test-eco1-src: the stale patch stopped the patch step, as it must"

.PHONY: test-eco1-src

# ----------------------------------------------------------------------------
# The setup stage on forced margins, on a copy of the edited database
# ----------------------------------------------------------------------------
# The edited top meets setup, so the test raises the margin on the paths
# through the ECO's cells, func at SS: to ECO1_TEST_REACHABLE ps, which the
# repair must reach, and to ECO1_TEST_UNREACHABLE ps, where the stage must
# stop. Read as it stands: the edit is built by its own rule.
ECO1_TEST_DIR         := $(BUILD)/eco1_setup_test
ECO1_TEST_REACHABLE   := 215
ECO1_TEST_UNREACHABLE := 400

test-eco1-setup:
	@test -s $(ECO1_DIR)/7_1_edit.odb || { echo "test-eco1-setup: no edited database $(ECO1_DIR)/7_1_edit.odb"; exit 1; }
	@rm -rf $(ECO1_TEST_DIR) && mkdir -p $(ECO1_TEST_DIR)/reports $(ECO1_TEST_DIR)/logs
	@cp $(ECO1_DIR)/7_1_edit.odb $(ECO1_TEST_DIR)/
	@echo "test-eco1-setup: margin $(ECO1_TEST_REACHABLE) ps, log $(ECO1_TEST_DIR)/reachable.log"
	@env $(ECO1_ENV) RESULTS=$(ECO1_TEST_DIR) REPORTS=$(ECO1_TEST_DIR)/reports CORNERS=ss ECO_SETUP_MODES=func \
	    ECO_SETUP_MARGIN=$(ECO1_TEST_REACHABLE) ECO_SETUP_SCOPE=eco1 ECO_INPUT=7_1_edit ECO_OUTPUT=reachable \
	    $(PYTHON) eco/setup.py > $(ECO1_TEST_DIR)/reachable.log 2>&1 \
	    || { tail -30 $(ECO1_TEST_DIR)/reachable.log; echo "test-eco1-setup: the repair did not reach $(ECO1_TEST_REACHABLE) ps"; exit 1; }
	@grep -q "^func  before miss" $(ECO1_TEST_DIR)/reports/reachable_setup.txt \
	    && grep -q "^func  after  met" $(ECO1_TEST_DIR)/reports/reachable_setup.txt \
	    || { echo "test-eco1-setup: the report shows no repair that met the margin"; exit 1; }
	@cat $(ECO1_TEST_DIR)/reports/reachable_setup.txt
	@echo "test-eco1-setup: margin $(ECO1_TEST_UNREACHABLE) ps, log $(ECO1_TEST_DIR)/unreachable.log"
	@! env $(ECO1_ENV) RESULTS=$(ECO1_TEST_DIR) REPORTS=$(ECO1_TEST_DIR)/reports CORNERS=ss ECO_SETUP_MODES=func \
	    ECO_SETUP_MARGIN=$(ECO1_TEST_UNREACHABLE) ECO_SETUP_SCOPE=eco1 ECO_INPUT=7_1_edit ECO_OUTPUT=unreachable \
	    $(PYTHON) eco/setup.py > $(ECO1_TEST_DIR)/unreachable.log 2>&1 \
	    || { echo "test-eco1-setup: the stage passed a margin that it cannot reach"; exit 1; }
	@grep -q "stay under $(ECO1_TEST_UNREACHABLE) ps after the repair\|the repair changed no cell" $(ECO1_TEST_DIR)/unreachable.log \
	    || { tail -20 $(ECO1_TEST_DIR)/unreachable.log; echo "test-eco1-setup: the stage failed for another reason"; exit 1; }
	@grep "^Error: " $(ECO1_TEST_DIR)/unreachable.log
	@echo "test-eco1-setup: the reachable margin was met and the unreachable one stopped the stage, as they must"

.PHONY: test-eco1-setup
