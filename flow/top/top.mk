# ============================================================================
# top.mk : top-level stages and the partition's placed views
# ============================================================================
# Included by the root Makefile after its level rules, whose variables,
# environments and tools it uses.

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# Until the partition is routed, the top is placed with an abstract and
# timing models written here from the partition's placed database (estimates).
# VIEWS_DIR = $(BUILD)/$(PARTITION)/views_final takes the routed views.
PLACED_VIEWS    := $(BUILD)/$(PARTITION)
PLACED_LEF      := $(PLACED_VIEWS)/$(PARTITION).lef
PLACED_LIBS     := $(foreach corner,ss ff tt,$(PLACED_VIEWS)/$(PARTITION)_$(corner).lib)

$($(PARTITION)_STAMPS)/views_placed.sha: FORCE $($(PARTITION)_DIR)/4_place.odb
	@$(PYTHON) flow/stamp.py $@ "$($(PARTITION)_SETTINGS)" $($(PARTITION)_DIR)/4_place.odb flow/common.tcl \
	    flow/top/partition_views.tcl $(SDC_DIR)/$(PARTITION).func.sdc $(SDC_DIR)/$(PARTITION).common.sdc

# One session a corner, so that each model holds its own corner's arcs alone.
$(PLACED_LEF) $(PLACED_LIBS) &: $($(PARTITION)_STAMPS)/views_placed.sha
	@mkdir -p $($(PARTITION)_DIR)/reports $($(PARTITION)_DIR)/logs
	@for corner in ss ff tt; do \
	    log=$($(PARTITION)_DIR)/logs/views_placed_$$corner.log; \
	    echo "placed views of $(PARTITION) at $$corner, log $$log"; \
	    env $($(PARTITION)_ENV) CORNERS=$$corner VIEWS=$(PLACED_VIEWS) $(OPENROAD) flow/top/partition_views.tcl \
	        > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	    ! grep "^\[ERROR\|^Error: " $$log || exit 1; \
	    test -s $(PLACED_VIEWS)/$(PARTITION)_$$corner.lib || { echo "views: no model at $$corner"; exit 1; }; \
	    cat $($(PARTITION)_DIR)/reports/views_placed_$$corner.txt; \
	done
	@test -s $(PLACED_LEF) || { echo "views: no abstract $(PLACED_LEF)"; exit 1; }

$(PARTITION)-placed-views: $(PLACED_LEF) $(PLACED_LIBS)

# ----------------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------------
# The stages and databases are named as at the partition, whose scan swap
# script serves the top too. TOP_BUILD may point elsewhere for a trial.
VIEWS_DIR       ?= $(BUILD)/$(PARTITION)/views_final
PARTITION_LEF   := $(VIEWS_DIR)/$(PARTITION).lef
PARTITION_LIBS  := $(foreach corner,ss ff tt,$(VIEWS_DIR)/$(PARTITION)_$(corner).lib)
TOP_BUILD       ?= $($(TOP)_DIR)
TOP_STAMPS      := $(TOP_BUILD)/stamps
TOP_LOGS        := $(TOP_BUILD)/logs
TOP_REPORTS     := $(TOP_BUILD)/reports
TOP_SETTINGS    := $($(TOP)_SETTINGS) | $(TAP_CELL)
TOP_ODB_TOOLS   := flow/partition/odb_tools.py flow/partition/scan.py
TOP_ENV         := $($(TOP)_ENV) RESULTS=$(TOP_BUILD) REPORTS=$(TOP_REPORTS) CHAINS=4 FIRST_CHAIN=32 \
                   EXTRA_LEF=$(PARTITION_LEF) EXTRA_LIB= PARTITION_VIEWS=$(VIEWS_DIR)

# Runs one top stage, Tcl or Python, with its log under the top's build folder.
define top_stage
	@mkdir -p $(TOP_REPORTS) $(TOP_LOGS)
	@echo "$(1) of $(TOP), log $(TOP_LOGS)/$(1).log"
	@start=$$(date +%s); \
	if [ -f $(2).py ]; then command="$(OPENROAD_PY) $(2).py"; else command="$(OPENROAD) $(2).tcl"; fi; \
	env $(TOP_ENV) $(3) $$command > $(TOP_LOGS)/$(1).log 2>&1 || { tail -40 $(TOP_LOGS)/$(1).log; exit 1; }; \
	! grep "^\[ERROR\|^Error: " $(TOP_LOGS)/$(1).log || exit 1; \
	test -f $(TOP_BUILD)/$(1).odb || { echo "$(1) of $(TOP) wrote no database"; exit 1; }; \
	echo "$(1) of $(TOP): $$(( $$(date +%s) - start )) s"
endef

# floorplan, macros, rows, taps and pins
$(TOP_STAMPS)/floorplan.sha: FORCE $(TOP_BUILD)/1_synth.v $(PARTITION_LEF)
	@$(PYTHON) flow/stamp.py $@ "$(TOP_SETTINGS)" $(TOP_BUILD)/1_synth.v $(PARTITION_LEF) flow/common.tcl \
	    flow/top/floorplan.py flow/top/macros.py flow/top/pins.py flow/top/regions.py $(TOP_ODB_TOOLS)

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	$(call top_stage,2_1_floorplan,flow/top/floorplan)

# scan flops
$(TOP_STAMPS)/swap.sha: FORCE $(TOP_BUILD)/2_1_floorplan.odb
	@$(PYTHON) flow/stamp.py $@ "$(TOP_SETTINGS)" $(TOP_BUILD)/2_1_floorplan.odb flow/common.tcl \
	    flow/partition/scan_swap.py $(TOP_ODB_TOOLS)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/swap.sha
	$(call top_stage,2_floorplan,flow/partition/scan_swap)

# power grid
$(TOP_STAMPS)/pdn.sha: FORCE $(TOP_BUILD)/2_floorplan.odb
	@$(PYTHON) flow/stamp.py $@ "$(TOP_SETTINGS)" $(TOP_BUILD)/2_floorplan.odb flow/common.tcl \
	    flow/top/pdn.tcl

$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMPS)/pdn.sha
	$(call top_stage,3_pdn,flow/top/pdn)

# spare cells and revision cells
$(TOP_STAMPS)/spares.sha: FORCE $(TOP_BUILD)/3_pdn.odb
	@$(PYTHON) flow/stamp.py $@ "$(TOP_SETTINGS)" $(TOP_BUILD)/3_pdn.odb flow/common.tcl \
	    flow/top/spares.py flow/top/regions.py flow/top/macros.py flow/partition/spare_cells.py $(TOP_ODB_TOOLS)

$(TOP_BUILD)/3_1_spares.odb: $(TOP_STAMPS)/spares.sha
	$(call top_stage,3_1_spares,flow/top/spares)
	@sed -n '/^zone/,/^clock sinks/p' $(TOP_REPORTS)/spares.txt

# timing-driven global placement
$(TOP_STAMPS)/global.sha: FORCE $(TOP_BUILD)/3_1_spares.odb $(PARTITION_LIBS)
	@$(PYTHON) flow/stamp.py $@ "$(TOP_SETTINGS)" $(TOP_BUILD)/3_1_spares.odb $(PARTITION_LIBS) flow/common.tcl \
	    flow/top/views.tcl flow/top/global_place.tcl $($(TOP)_SDC)

$(TOP_BUILD)/4_1_global.odb: $(TOP_STAMPS)/global.sha
	$(call top_stage,4_1_global,flow/top/global_place)

# scan chains of the top's own flops and the scan enable tree
$(TOP_STAMPS)/scan.sha: FORCE $(TOP_BUILD)/4_1_global.odb
	@$(PYTHON) flow/stamp.py $@ "$(TOP_SETTINGS)" $(TOP_BUILD)/4_1_global.odb flow/common.tcl \
	    flow/top/scan_stitch.py flow/top/regions.py $(TOP_ODB_TOOLS)

$(TOP_BUILD)/4_2_scan.odb: $(TOP_STAMPS)/scan.sha
	$(call top_stage,4_2_scan,flow/top/scan_stitch)

# repair, detailed placement, reports and picture
$(TOP_STAMPS)/place.sha: FORCE $(TOP_BUILD)/4_2_scan.odb $(PARTITION_LIBS)
	@$(PYTHON) flow/stamp.py $@ "$(TOP_SETTINGS)" $(TOP_BUILD)/4_2_scan.odb $(PARTITION_LIBS) flow/common.tcl \
	    flow/top/views.tcl flow/top/detail_place.py flow/top/regions.py flow/top/picture.py \
	    $($(TOP)_SDC) $(TOP_ODB_TOOLS)

$(TOP_BUILD)/4_place.odb: $(TOP_STAMPS)/place.sha
	$(call top_stage,4_place,flow/top/detail_place)
	@head -2 $(TOP_REPORTS)/place_timing.txt
	@cat $(TOP_REPORTS)/place_regions.txt
	@$(PYTHON) flow/top/picture.py $(TOP_BUILD)/4_place.def $(PARTITION_LEF) $(TOP_BUILD)/$(TOP)_place.png \
	    > $(TOP_LOGS)/picture.log 2>&1 || { cat $(TOP_LOGS)/picture.log; exit 1; }

# clock tree, branch balance and setup repair on the tree
$(TOP_STAMPS)/tree.sha: FORCE $(TOP_BUILD)/4_place.odb $(PARTITION_LIBS)
	@$(PYTHON) flow/stamp.py $@ "$(TOP_SETTINGS)" $(TOP_BUILD)/4_place.odb $(PARTITION_LIBS) flow/common.tcl \
	    flow/top/views.tcl flow/top/clock_wires.tcl flow/top/clock_tree.tcl flow/clock_leaves.tcl \
	    flow/partition/reports.tcl \
	    $($(TOP)_SDC)

$(TOP_BUILD)/5_1_tree.odb: $(TOP_STAMPS)/tree.sha
	$(call top_stage,5_1_tree,flow/top/clock_tree)
	@grep "^after" $(TOP_REPORTS)/cts_timing.txt
	@grep "^after setup repair" $(TOP_REPORTS)/cts_balance.txt

# hold repair, one corner and mode a session, the fast corner first and func
# before shift: hold_stage MODE CORNER INPUT OUTPUT
define hold_stage
$$(TOP_STAMPS)/hold_$(1)_$(2).sha: FORCE $$(TOP_BUILD)/$(3).odb $$(PARTITION_LIBS)
	@$$(PYTHON) flow/stamp.py $$@ "$$(TOP_SETTINGS)" $$(TOP_BUILD)/$(3).odb $$(PARTITION_LIBS) flow/common.tcl \
	    flow/top/views.tcl flow/top/clock_wires.tcl flow/top/hold.tcl flow/partition/reports.tcl $$($$(TOP)_SDC)

$$(TOP_BUILD)/$(4).odb: $$(TOP_STAMPS)/hold_$(1)_$(2).sha
	$$(call top_stage,$(4),flow/top/hold,HOLD_MODE=$(1) CORNERS=$(2) HOLD_INPUT=$(3) HOLD_OUTPUT=$(4))
	@grep "hold repair" $$(TOP_REPORTS)/hold_timing_$(1)_$(2).txt
endef

$(eval $(call hold_stage,func,ff,5_1_tree,5_2_hold))
$(eval $(call hold_stage,func,ss,5_2_hold,5_3_hold))
$(eval $(call hold_stage,shift,ff,5_3_hold,5_4_hold))
$(eval $(call hold_stage,shift,ss,5_4_hold,5_cts))

# global route and repair on its parasitics
$(TOP_STAMPS)/global_route.sha: FORCE $(TOP_BUILD)/5_cts.odb $(PARTITION_LIBS)
	@$(PYTHON) flow/stamp.py $@ "$(TOP_SETTINGS)" $(TOP_BUILD)/5_cts.odb $(PARTITION_LIBS) flow/common.tcl \
	    flow/top/views.tcl flow/top/clock_wires.tcl flow/top/global_route.tcl flow/partition/reports.tcl \
	    $($(TOP)_SDC)

$(TOP_BUILD)/6_1_global_route.odb: $(TOP_STAMPS)/global_route.sha
	$(call top_stage,6_1_global_route,flow/top/global_route)
	@sed -n '/Final congestion report/,/^Total/p' $(TOP_LOGS)/6_1_global_route.log | tail -11 \
	    | tee $(TOP_REPORTS)/route_congestion.txt
	@grep "^global route\|^after route" $(TOP_REPORTS)/route_timing.txt

# detailed route
$(TOP_STAMPS)/detail_route.sha: FORCE $(TOP_BUILD)/6_1_global_route.odb
	@$(PYTHON) flow/stamp.py $@ "$(TOP_SETTINGS)" $(TOP_BUILD)/6_1_global_route.odb $(PARTITION_LEF) flow/common.tcl \
	    flow/top/detail_route.tcl

$(TOP_BUILD)/6_2_detail_route.odb: $(TOP_STAMPS)/detail_route.sha
	$(call top_stage,6_2_detail_route,flow/top/detail_route)
	@grep "Total wire length =\|Total number of vias\|Number of violations" $(TOP_LOGS)/6_2_detail_route.log | tail -3

# hold ECO on the routed top, one corner and mode a session, since with both
# corners loaded aclk takes the slow corner's latency up to the divider at the
# fast one too, and the top's shift constraints cannot follow func in one
# session: func at FF, then SS, then shift at FF, where the routed top of run
# R10 missed hold on the AXI inputs (SS passed by 7.2 ps). The SS session
# also repairs slew on the extracted route, where the 0.32 ns limit binds,
# and setup by sizing to 10 ps:
# eco_stage MODE CORNER INPUT OUTPUT [SETTINGS]
define eco_stage
$$(TOP_STAMPS)/eco_$(1)_$(2).sha: FORCE $$(TOP_BUILD)/$(3).odb $$(PARTITION_LIBS)
	@$$(PYTHON) flow/stamp.py $$@ "$$(TOP_SETTINGS) | $(5)" $$(TOP_BUILD)/$(3).odb $$(PARTITION_LIBS) flow/common.tcl \
	    flow/top/views.tcl flow/partition/eco.tcl flow/partition/eco.py flow/clock_leaves.tcl $$($$(TOP)_SDC)

$$(TOP_BUILD)/$(4).odb: $$(TOP_STAMPS)/eco_$(1)_$(2).sha
	$$(call top_stage,$(4),flow/partition/eco,CORNERS=$(2) ECO_INPUT=$(3) ECO_OUTPUT=$(4) ECO_HOLD_MARGIN=5 ECO_MODES=$(1) $(5))
	@cat $$(TOP_REPORTS)/$(4)_timing.txt
endef

$(eval $(call eco_stage,func,ff,6_2_detail_route,6_3_eco))
$(eval $(call eco_stage,func,ss,6_3_eco,6_4_eco,ECO_SLEW=1 ECO_SETUP_MARGIN=10))
$(eval $(call eco_stage,shift,ff,6_4_eco,6_5_eco))

# fill, final database, netlist, DEF and routed timing
$(TOP_STAMPS)/final.sha: FORCE $(TOP_BUILD)/6_5_eco.odb $(PARTITION_LIBS)
	@$(PYTHON) flow/stamp.py $@ "$(TOP_SETTINGS)" $(TOP_BUILD)/6_5_eco.odb $(PARTITION_LIBS) flow/common.tcl \
	    flow/top/views.tcl flow/top/final.tcl flow/partition/reports.tcl $($(TOP)_SDC)

$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/final.sha
	$(call top_stage,6_final,flow/top/final,FINAL_INPUT=6_5_eco)
	@grep "^routed" $(TOP_REPORTS)/final_timing.txt

# GDS with the partition's layout merged in, and the layout picture
PARTITION_GDS   ?= $(BUILD)/$(PARTITION)/6_final.gds

$(TOP_STAMPS)/gds.sha: FORCE $(TOP_BUILD)/6_final.odb $(PARTITION_GDS)
	@$(PYTHON) flow/stamp.py $@ "$(TOP_SETTINGS)" $(TOP_BUILD)/6_final.def $(PARTITION_GDS) \
	    flow/top/stream.py flow/route_picture.py $(PLATFORM_STAMP)

$(TOP_BUILD)/6_final.gds: $(TOP_STAMPS)/gds.sha
	@echo "GDS of $(TOP), log $(TOP_LOGS)/6_final_gds.log"
	@env $(TOP_ENV) $(PYTHON) flow/top/stream.py $(TOP_BUILD)/6_final.def $@ $(TOP) $(PARTITION_GDS) \
	    > $(TOP_LOGS)/6_final_gds.log 2>&1 || { cat $(TOP_LOGS)/6_final_gds.log; exit 1; }
	@tail -1 $(TOP_LOGS)/6_final_gds.log
	@env $(TOP_ENV) $(PYTHON) flow/route_picture.py $(TOP_BUILD)/6_final.def $(TOP_BUILD)/$(TOP)_route.png \
	    $(PARTITION) $(PARTITION_GDS:.gds=.def) \
	    > $(TOP_LOGS)/route_picture.log 2>&1 || { cat $(TOP_LOGS)/route_picture.log; exit 1; }

# Hand-off views of the block, one corner a session: abstract, timing
# models, constraints and pin order, beside the GDS, netlist and SPEF
TOP_VIEWS       := $(TOP_BUILD)/views_final

$(TOP_STAMPS)/views_final.sha: FORCE $(TOP_BUILD)/6_final.odb $(PARTITION_LIBS)
	@$(PYTHON) flow/stamp.py $@ "$(TOP_SETTINGS)" $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(PARTITION_LIBS) flow/common.tcl \
	    flow/views.tcl flow/top/views.tcl $($(TOP)_SDC)

$(TOP_VIEWS)/$(TOP).lef $(foreach corner,ss ff tt,$(TOP_VIEWS)/$(TOP)_$(corner).lib) &: $(TOP_STAMPS)/views_final.sha
	@mkdir -p $(TOP_VIEWS)
	@for corner in ss ff tt; do \
	    log=$(TOP_LOGS)/views_final_$$corner.log; \
	    echo "views of $(TOP) at $$corner, log $$log"; \
	    env $(TOP_ENV) CORNERS=$$corner VIEWS=$(TOP_VIEWS) $(OPENROAD) flow/views.tcl > $$log 2>&1 \
	        || { tail -30 $$log; exit 1; }; \
	    ! grep "^\[ERROR\|^Error: " $$log || exit 1; \
	    test -s $(TOP_VIEWS)/$(TOP)_$$corner.lib || { echo "views: no model at $$corner"; exit 1; }; \
	    cat $(TOP_REPORTS)/views_final_$$corner.txt; \
	done
	@test -s $(TOP_VIEWS)/$(TOP).lef -a -s $(TOP_VIEWS)/$(TOP).pins -a -s $(TOP_VIEWS)/$(TOP).sdc \
	    || { echo "views: abstract, pin order or constraints missing"; exit 1; }

$(TOP)-spares: $(TOP_BUILD)/3_1_spares.odb
$(TOP)-tree: $(TOP_BUILD)/5_1_tree.odb
$(TOP)-cts: $(TOP_BUILD)/5_cts.odb
$(TOP)-global-route: $(TOP_BUILD)/6_1_global_route.odb
$(TOP)-eco: $(TOP_BUILD)/6_5_eco.odb
$(TOP)-route: $(TOP_BUILD)/6_final.odb
$(TOP)-gds: $(TOP_BUILD)/6_final.gds
$(TOP)-views: $(TOP_VIEWS)/$(TOP).lef

.PHONY: $(TOP)-spares $(TOP)-tree $(TOP)-cts $(TOP)-global-route $(TOP)-eco $(TOP)-route $(TOP)-gds $(TOP)-views

# ----------------------------------------------------------------------------
# Floorplan checks of both levels
# ----------------------------------------------------------------------------
# scripts/check_floorplan.py holds a placed level to the floorplan and scan
# targets. Each level also has a bad case, a copy of its database damaged by
# tests/cases/check_floorplan/damage.py, on which the check must fail on
# every item that the case lists.
define floorplan_check
	@mkdir -p $(dir $(3))
	@env TOP_LAYER=$(TOP_LAYER_$(1)) $(OPENROAD_PY) scripts/check_floorplan.py $(1) $(2) > $(3) 2>&1; \
	status=$$?; grep -E "^(FAIL|FLOORPLAN)" $(3); \
	grep -q "^FLOORPLAN PASS" $(3) && [ $$status -eq 0 ] || { echo "log $(3)"; exit 1; }
endef

define floorplan_case
	@mkdir -p $(dir $(3))
	@$(OPENROAD_PY) tests/cases/check_floorplan/damage.py $(1) $(2) $(3).odb > $(3).damage.log 2>&1 \
	    || { tail -20 $(3).damage.log; exit 1; }
	@! env TOP_LAYER=$(TOP_LAYER_$(1)) $(OPENROAD_PY) scripts/check_floorplan.py $(1) $(3).odb > $(3).log 2>&1 \
	    || { echo "check_floorplan.py passed the bad $(1) floorplan"; exit 1; }
	@grep "^FLOORPLAN FAIL" $(3).log
	@while read -r item; do \
	    grep -q "^FAIL $$item:" $(3).log || { echo "check_floorplan.py missed $$item on the bad $(1)"; exit 1; }; \
	done < tests/cases/check_floorplan/$(1).failures
	@echo "check_floorplan.py failed the bad $(1) floorplan on every listed item"
endef

check-floorplan-partition: $($(PARTITION)_DIR)/4_place.odb
	$(call floorplan_check,$(PARTITION),$<,$($(PARTITION)_DIR)/logs/check_floorplan.log)

check-floorplan-top: $(TOP_BUILD)/4_place.odb
	$(call floorplan_check,$(TOP),$<,$(TOP_LOGS)/check_floorplan.log)

# The same checks on the routed databases, read as they stand: spares and
# revision cells must come through every repair and ECO as placed.
check-floorplan-final:
	$(call floorplan_check,$(PARTITION),$($(PARTITION)_DIR)/6_final.odb,$($(PARTITION)_DIR)/logs/check_floorplan_final.log)
	$(call floorplan_check,$(TOP),$(TOP_BUILD)/6_final.odb,$(TOP_LOGS)/check_floorplan_final.log)

test-check-floorplan: $($(PARTITION)_DIR)/4_place.odb
	$(call floorplan_case,$(PARTITION),$<,$(BUILD)/check_floorplan/$(PARTITION)/bad)

test-check-floorplan-top: $(TOP_BUILD)/4_place.odb
	$(call floorplan_case,$(TOP),$<,$(BUILD)/check_floorplan/$(TOP)/bad)

.PHONY: $(PARTITION)-placed-views check-floorplan-partition check-floorplan-top check-floorplan-final
.PHONY: test-check-floorplan test-check-floorplan-top
