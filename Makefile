# ============================================================================
# Makefile : implementation flow of the reference builder
# ============================================================================
SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS        ?= 4
BUILD          ?= build
PYTHON         ?= $(or $(PYTHON_EXE),python3)
YOSYS          ?= yosys
OPENROAD       ?= openroad -no_init -threads $(THREADS) -exit
OPENROAD_PY    ?= openroad -no_init -threads $(THREADS) -python -exit

include flow/flow.mk

# ============================================================================
# Levels
# ============================================================================
PARTITION      := ref_partition
TOP            := ref_builder
LEVELS         := $(PARTITION) $(TOP)

RTL_$(PARTITION)        := $(shell $(PYTHON) flow/rtl_files.py rtl $(PARTITION))
BLACKBOXES_$(PARTITION) :=
KEEP_$(PARTITION)       := ref_bank* ref_lane* write_crossbar* lane_gather* tile_control* partition_input* partition_output*
TOP_LAYER_$(PARTITION)  := M6
FLOORPLAN_FILES         := flow/partition/floorplan.py flow/partition/macros.py flow/partition/pins.py

# The top keeps the partition as a box. Slang still parses the partition's
# files for its ports, so they are read too.
RTL_$(TOP)              := $(shell $(PYTHON) flow/rtl_files.py rtl $(TOP))
BLACKBOXES_$(TOP)       := $(PARTITION)
KEEP_$(TOP)             := axi_lite_slave* control_registers* histogram* input_stage* output_stage* tile_tables* clock_divider*
TOP_LAYER_$(TOP)        := M7

.PHONY: all platform ci-flow test-checks check-withdrawn check-slvt FORCE
all: platform $(foreach level,$(LEVELS),$(level)-place) check-withdrawn check-slvt

FORCE:

# ============================================================================
# Platform
# ============================================================================
PLATFORM_STAMP := $(BUILD)/platform/stamps/platform.sha
PLATFORM_DONE  := $(BUILD)/platform/asap7.done

$(PLATFORM_STAMP): FORCE
	@$(PYTHON) flow/stamp.py $@ "$(FLOW_HOME)" flow/platform.py $(KIT_DIR)/config.mk

$(PLATFORM_DONE): $(PLATFORM_STAMP)
	@mkdir -p $(BUILD)/platform
	$(PYTHON) flow/platform.py $(PLATFORM_DIR) > $(BUILD)/platform/platform.log 2>&1 || (cat $(BUILD)/platform/platform.log; exit 1)
	@cp $< $@

platform: $(PLATFORM_DONE)

# ============================================================================
# Stages of one level
# ============================================================================
# Each stage saves a database and a stamp, the hash of every file and
# setting that it reads. A stage is redone when that content changes.
define level_rules
$(1)_DIR      := $(BUILD)/$(1)
$(1)_STAMPS   := $(BUILD)/$(1)/stamps
$(1)_ENV      := LEVEL=$(1) RESULTS=$(BUILD)/$(1) REPORTS=$(BUILD)/$(1)/reports \
                 TOP_LAYER=$(TOP_LAYER_$(1)) CHAINS=8 FIRST_CHAIN=0 EXTRA_LEF= EXTRA_LIB= \
                 SDC_FUNC=$(SDC_DIR)/$(1).func.sdc SDC_SHIFT=$(SDC_DIR)/$(1).shift.sdc
$(1)_SDC      := $(SDC_DIR)/$(1).func.sdc $(SDC_DIR)/$(1).shift.sdc $(wildcard $(SDC_DIR)/$(1).common.sdc)
$(1)_SETTINGS := $(VT_LIST) | $(DONT_USE_CELLS) | $(CORNERS) | $(TOP_LAYER_$(1))

# synthesis
$$($(1)_STAMPS)/synth.sha: FORCE $(PLATFORM_DONE)
	@$(PYTHON) flow/stamp.py $$@ "$$($(1)_SETTINGS) | $(CLOCK_PERIOD_PS) | $(KEEP_$(1))" \
	    $(RTL_$(1)) flow/synth/synth.tcl flow/synth/abc_delay.script $(PLATFORM_STAMP)

$$($(1)_DIR)/1_synth.v: $$($(1)_STAMPS)/synth.sha
	@test -n "$(RTL_$(1))" || (echo "no RTL found for $(1) under rtl/"; exit 1)
	@mkdir -p $$($(1)_DIR)/reports $$($(1)_DIR)/logs
	@echo "synthesis of $(1), log $$($(1)_DIR)/logs/1_synth.log"
	@DESIGN=$(1) OUTPUT=$$@ REPORTS=$$($(1)_DIR)/reports RTL="$(RTL_$(1))" \
	    BLACKBOXES="$(BLACKBOXES_$(1))" KEEP_MODULES="$(KEEP_$(1))" SYNTH_LIBERTY="$(SYNTH_LIB)" \
	    $(YOSYS) -q -l $$($(1)_DIR)/logs/1_synth.log -c flow/synth/synth.tcl > /dev/null \
	    || (tail -30 $$($(1)_DIR)/logs/1_synth.log; exit 1)
	@$(PYTHON) scripts/slvt_share.py $$@ --top $(1) --limit 100 | tee $$($(1)_DIR)/reports/synth_cells.txt

$(1)-synth: $$($(1)_DIR)/1_synth.v

.PHONY: $(1)-synth clean-$(1)
clean-$(1):
	rm -rf $$($(1)_DIR)
endef

# The partition's physical stages. The top's come from flow/top/top.mk.
define partition_rules
# floorplan
$$($(1)_STAMPS)/floorplan.sha: FORCE $$($(1)_DIR)/1_synth.v
	@$(PYTHON) flow/stamp.py $$@ "$$($(1)_SETTINGS)" $$($(1)_DIR)/1_synth.v flow/common.tcl \
	    $(FLOORPLAN_FILES) flow/partition/odb_tools.py

$$($(1)_DIR)/2_1_floorplan.odb: $$($(1)_STAMPS)/floorplan.sha
	$$(call run_stage,$(1),2_1_floorplan,flow/partition/floorplan)

# scan flops
$$($(1)_STAMPS)/swap.sha: FORCE $$($(1)_DIR)/2_1_floorplan.odb
	@$(PYTHON) flow/stamp.py $$@ "$$($(1)_SETTINGS)" $$($(1)_DIR)/2_1_floorplan.odb flow/common.tcl \
	    flow/partition/scan_swap.py flow/partition/scan.py flow/partition/odb_tools.py

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_STAMPS)/swap.sha
	$$(call run_stage,$(1),2_floorplan,flow/partition/scan_swap)

# power grid
$$($(1)_STAMPS)/pdn.sha: FORCE $$($(1)_DIR)/2_floorplan.odb
	@$(PYTHON) flow/stamp.py $$@ "$$($(1)_SETTINGS)" $$($(1)_DIR)/2_floorplan.odb flow/common.tcl \
	    flow/partition/pdn.tcl

$$($(1)_DIR)/3_pdn.odb: $$($(1)_STAMPS)/pdn.sha
	$$(call run_stage,$(1),3_pdn,flow/partition/pdn)

# spare cells
$$($(1)_STAMPS)/spares.sha: FORCE $$($(1)_DIR)/3_pdn.odb
	@$(PYTHON) flow/stamp.py $$@ "$$($(1)_SETTINGS)" $$($(1)_DIR)/3_pdn.odb flow/common.tcl \
	    flow/partition/spares.py flow/partition/spare_cells.py flow/partition/macros.py \
	    flow/partition/scan.py flow/partition/odb_tools.py

$$($(1)_DIR)/3_1_spares.odb: $$($(1)_STAMPS)/spares.sha
	$$(call run_stage,$(1),3_1_spares,flow/partition/spares)
	@sed -n '/^zone/,/^clock sinks/p' $$($(1)_DIR)/reports/spares.txt

# global placement
$$($(1)_STAMPS)/global.sha: FORCE $$($(1)_DIR)/3_1_spares.odb
	@$(PYTHON) flow/stamp.py $$@ "$$($(1)_SETTINGS)" $$($(1)_DIR)/3_1_spares.odb flow/common.tcl \
	    flow/partition/global_place.tcl $$($(1)_SDC)

$$($(1)_DIR)/4_1_global.odb: $$($(1)_STAMPS)/global.sha
	$$(call run_stage,$(1),4_1_global,flow/partition/global_place)

# scan chains
$$($(1)_STAMPS)/scan.sha: FORCE $$($(1)_DIR)/4_1_global.odb
	@$(PYTHON) flow/stamp.py $$@ "$$($(1)_SETTINGS)" $$($(1)_DIR)/4_1_global.odb flow/common.tcl \
	    flow/partition/scan_stitch.py flow/partition/scan.py flow/partition/odb_tools.py

$$($(1)_DIR)/4_2_scan.odb: $$($(1)_STAMPS)/scan.sha
	$$(call run_stage,$(1),4_2_scan,flow/partition/scan_stitch)

# repair and detailed placement
$$($(1)_STAMPS)/place.sha: FORCE $$($(1)_DIR)/4_2_scan.odb
	@$(PYTHON) flow/stamp.py $$@ "$$($(1)_SETTINGS)" $$($(1)_DIR)/4_2_scan.odb flow/common.tcl \
	    flow/partition/detail_place.tcl flow/partition/picture.py $$($(1)_SDC)

$$($(1)_DIR)/4_place.odb: $$($(1)_STAMPS)/place.sha
	$$(call run_stage,$(1),4_place,flow/partition/detail_place)
	@$(PYTHON) scripts/slvt_share.py $$($(1)_DIR)/4_place.v --top $(1) | tee $$($(1)_DIR)/reports/place_cells.txt
	@$(PYTHON) flow/partition/picture.py $$($(1)_DIR)/4_place.def $$($(1)_DIR)/$(1)_place.png \
	    > $$($(1)_DIR)/logs/picture.log 2>&1 || (cat $$($(1)_DIR)/logs/picture.log; exit 1)

# clock tree and repair on it
$$($(1)_STAMPS)/cts.sha: FORCE $$($(1)_DIR)/4_place.odb
	@$(PYTHON) flow/stamp.py $$@ "$$($(1)_SETTINGS)" $$($(1)_DIR)/4_place.odb flow/common.tcl \
	    flow/partition/clock_tree.tcl flow/clock_leaves.tcl flow/partition/reports.tcl $$($(1)_SDC)

$$($(1)_DIR)/5_cts.odb: $$($(1)_STAMPS)/cts.sha
	$$(call run_stage,$(1),5_cts,flow/partition/clock_tree)
	@$(PYTHON) scripts/slvt_share.py $$($(1)_DIR)/5_cts.v --top $(1) | tee $$($(1)_DIR)/reports/cts_cells.txt

# global route and repair on its parasitics
$$($(1)_STAMPS)/global_route.sha: FORCE $$($(1)_DIR)/5_cts.odb
	@$(PYTHON) flow/stamp.py $$@ "$$($(1)_SETTINGS)" $$($(1)_DIR)/5_cts.odb flow/common.tcl \
	    flow/partition/global_route.tcl flow/partition/reports.tcl $$($(1)_SDC)

$$($(1)_DIR)/6_1_global_route.odb: $$($(1)_STAMPS)/global_route.sha
	$$(call run_stage,$(1),6_1_global_route,flow/partition/global_route)
	@sed -n '/Final congestion report/,/^Total/p' $$($(1)_DIR)/logs/6_1_global_route.log | tail -11 \
	    | tee $$($(1)_DIR)/reports/route_congestion.txt

# detailed route
$$($(1)_STAMPS)/detail_route.sha: FORCE $$($(1)_DIR)/6_1_global_route.odb
	@$(PYTHON) flow/stamp.py $$@ "$$($(1)_SETTINGS)" $$($(1)_DIR)/6_1_global_route.odb flow/common.tcl \
	    flow/partition/detail_route.tcl

$$($(1)_DIR)/6_2_detail_route.odb: $$($(1)_STAMPS)/detail_route.sha
	$$(call run_stage,$(1),6_2_detail_route,flow/partition/detail_route)
	@grep "Total wire length =\|Total number of vias\|Number of violations" $$($(1)_DIR)/logs/6_2_detail_route.log | tail -3

# hold buffers on the routed database
$$($(1)_STAMPS)/eco.sha: FORCE $$($(1)_DIR)/6_2_detail_route.odb
	@$(PYTHON) flow/stamp.py $$@ "$$($(1)_SETTINGS)" $$($(1)_DIR)/6_2_detail_route.odb flow/common.tcl \
	    flow/partition/eco.tcl flow/partition/eco.py flow/clock_leaves.tcl $$($(1)_SDC)

$$($(1)_DIR)/6_3_eco.odb: $$($(1)_STAMPS)/eco.sha
	$$(call run_stage,$(1),6_3_eco,flow/partition/eco)
	@cat $$($(1)_DIR)/reports/eco_timing.txt

# fill, final database, netlist and routed timing
$$($(1)_STAMPS)/final.sha: FORCE $$($(1)_DIR)/6_3_eco.odb
	@$(PYTHON) flow/stamp.py $$@ "$$($(1)_SETTINGS)" $$($(1)_DIR)/6_3_eco.odb flow/common.tcl \
	    flow/partition/final.tcl flow/partition/reports.tcl $$($(1)_SDC)

$$($(1)_DIR)/6_final.odb: $$($(1)_STAMPS)/final.sha
	$$(call run_stage,$(1),6_final,flow/partition/final)
	@$(PYTHON) scripts/slvt_share.py $$($(1)_DIR)/6_final.v --top $(1) | tee $$($(1)_DIR)/reports/final_cells.txt
	@cat $$($(1)_DIR)/reports/final_timing.txt | head -$$(words $(CORNERS))

# GDS and layout picture
$$($(1)_STAMPS)/gds.sha: FORCE $$($(1)_DIR)/6_final.odb
	@$(PYTHON) flow/stamp.py $$@ "$$($(1)_SETTINGS)" $$($(1)_DIR)/6_final.def \
	    flow/partition/stream.py flow/route_picture.py $(PLATFORM_STAMP)

$$($(1)_DIR)/6_final.gds: $$($(1)_STAMPS)/gds.sha
	@echo "GDS of $(1), log $$($(1)_DIR)/logs/6_final_gds.log"
	@$(PYTHON) flow/partition/stream.py $$($(1)_DIR)/6_final.def $$@ $(1) > $$($(1)_DIR)/logs/6_final_gds.log 2>&1 \
	    || { cat $$($(1)_DIR)/logs/6_final_gds.log; exit 1; }
	@tail -1 $$($(1)_DIR)/logs/6_final_gds.log
	@env $$($(1)_ENV) $(PYTHON) flow/route_picture.py $$($(1)_DIR)/6_final.def $$($(1)_DIR)/$(1)_route.png \
	    > $$($(1)_DIR)/logs/route_picture.log 2>&1 || { cat $$($(1)_DIR)/logs/route_picture.log; exit 1; }

# abstract and timing models of the routed level, one session a corner
$(1)_VIEWS := $$($(1)_DIR)/views_final
$$($(1)_STAMPS)/views_final.sha: FORCE $$($(1)_DIR)/6_final.odb
	@$(PYTHON) flow/stamp.py $$@ "$$($(1)_SETTINGS)" $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.spef flow/common.tcl \
	    flow/views.tcl $$($(1)_SDC)

$$($(1)_VIEWS)/$(1).lef $$(foreach corner,ss ff tt,$$($(1)_VIEWS)/$(1)_$$(corner).lib) &: $$($(1)_STAMPS)/views_final.sha
	@mkdir -p $$($(1)_VIEWS) $$($(1)_DIR)/logs
	@for corner in ss ff tt; do \
	    echo "views of $(1) at $$$$corner, log $$($(1)_DIR)/logs/views_final_$$$$corner.log"; \
	    env $$($(1)_ENV) CORNERS=$$$$corner VIEWS=$$($(1)_VIEWS) $(OPENROAD) flow/views.tcl \
	        > $$($(1)_DIR)/logs/views_final_$$$$corner.log 2>&1 || { tail -30 $$($(1)_DIR)/logs/views_final_$$$$corner.log; exit 1; }; \
	    ! grep "^\[ERROR" $$($(1)_DIR)/logs/views_final_$$$$corner.log || exit 1; \
	    test -s $$($(1)_VIEWS)/$(1)_$$$$corner.lib || { echo "views: no model at $$$$corner"; exit 1; }; \
	    cat $$($(1)_DIR)/reports/views_final_$$$$corner.txt; \
	done

$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-pdn: $$($(1)_DIR)/3_pdn.odb
$(1)-spares: $$($(1)_DIR)/3_1_spares.odb
$(1)-place: $$($(1)_DIR)/4_place.odb
$(1)-cts: $$($(1)_DIR)/5_cts.odb
$(1)-eco: $$($(1)_DIR)/6_3_eco.odb
$(1)-route: $$($(1)_DIR)/6_final.odb
$(1)-gds: $$($(1)_DIR)/6_final.gds
$(1)-views: $$($(1)_VIEWS)/$(1).lef

# trial global route for congestion, no database kept
$(1)-congestion: $$($(1)_DIR)/4_place.odb
	@echo "congestion of $(1), log $$($(1)_DIR)/logs/congestion.log"
	@env $$($(1)_ENV) $(OPENROAD) flow/partition/congestion.tcl > $$($(1)_DIR)/logs/congestion.log 2>&1 \
	    || (tail -30 $$($(1)_DIR)/logs/congestion.log; exit 1)
	@sed -n '/Final congestion report/,/^Total/p' $$($(1)_DIR)/logs/congestion.log | tee $$($(1)_DIR)/reports/congestion.txt

.PHONY: $(1)-floorplan $(1)-pdn $(1)-spares $(1)-place $(1)-congestion $(1)-cts $(1)-eco $(1)-route $(1)-gds $(1)-views
endef

# Runs one stage script, Tcl or Python, with its log under build/LEVEL/logs.
define run_stage
	@mkdir -p $($(1)_DIR)/reports $($(1)_DIR)/logs
	@echo "$(2) of $(1), log $($(1)_DIR)/logs/$(2).log"
	@test -f $(3).tcl -o -f $(3).py || (echo "$(3).tcl is missing: the stage $(2) of $(1) has no script"; exit 1)
	@start=$$(date +%s); \
	if [ -f $(3).py ]; then command="$(OPENROAD_PY) $(3).py"; else command="$(OPENROAD) $(3).tcl"; fi; \
	env $($(1)_ENV) $$command > $($(1)_DIR)/logs/$(2).log 2>&1 \
	    || (tail -40 $($(1)_DIR)/logs/$(2).log; exit 1); \
	grep -q "^\[ERROR\|^Error: " $($(1)_DIR)/logs/$(2).log && { grep "^\[ERROR\|^Error: " $($(1)_DIR)/logs/$(2).log; exit 1; }; \
	test -f $($(1)_DIR)/$(2).odb || { echo "$(2) of $(1) wrote no database"; exit 1; }; \
	echo "$(2) of $(1): $$(( $$(date +%s) - start )) s"
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(eval $(call partition_rules,$(PARTITION)))

# ============================================================================
# Top stages
# ============================================================================
ifneq ($(wildcard flow/top/top.mk),)
include flow/top/top.mk
else
$(BUILD)/$(TOP)/2_floorplan.odb $(BUILD)/$(TOP)/3_pdn.odb $(BUILD)/$(TOP)/4_place.odb:
	@echo "flow/top/top.mk is missing: the stages of $(TOP) after synthesis have no scripts"; exit 1
endif

$(TOP)-floorplan: $(BUILD)/$(TOP)/2_floorplan.odb
$(TOP)-pdn: $(BUILD)/$(TOP)/3_pdn.odb
$(TOP)-place: $(BUILD)/$(TOP)/4_place.odb
.PHONY: $(TOP)-floorplan $(TOP)-pdn $(TOP)-place

# ============================================================================
# Checks
# ============================================================================
CHECKED_NETLISTS = $(foreach level,$(LEVELS),$(wildcard $(BUILD)/$(level)/1_synth.v $(BUILD)/$(level)/4_place.v $(BUILD)/$(level)/*.odb))

check-withdrawn: $(PLATFORM_DONE) $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)
	$(PYTHON) scripts/check_withdrawn_macro.py $(PLATFORM_DIR) $(KIT_DIR)/config.mk $(CHECKED_NETLISTS)

check-slvt: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)
	@for level in $(LEVELS); do \
	    for design in $(BUILD)/$$level/1_synth.v $(wildcard $(BUILD)/$$level/4_place.v); do \
	        [ -f $$design ] || continue; echo "$$design"; \
	        $(PYTHON) scripts/slvt_share.py $$design --top $$level || exit 1; \
	    done; \
	done

# Each check must fail on its bad input.
test-checks:
	@! $(PYTHON) scripts/check_withdrawn_macro.py tests/cases/withdrawn_macro/macros.list \
	    || (echo "check_withdrawn_macro.py passed a bad input"; exit 1)
	@! $(PYTHON) scripts/slvt_share.py tests/cases/slvt_share/over_limit.v \
	    || (echo "slvt_share.py passed a bad input"; exit 1)
	@echo "test-checks: both checks failed on their bad inputs, as they must"

# ============================================================================
# CI: the partition through placement, with its sanity checks
# ============================================================================
ci-flow: $(BUILD)/$(PARTITION)/4_place.odb test-checks
	@for mode in func shift; do \
	    log=$(BUILD)/$(PARTITION)/logs/ci_checks_$$mode.log; \
	    env $($(PARTITION)_ENV) MODE=$$mode $(OPENROAD_PY) flow/partition/checks.py > $$log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|    )" $$log; \
	    grep -q "^CHECKS PASS" $$log && [ $$status -eq 0 ] || { echo "ci-flow: $$mode checks failed, log $$log"; tail -5 $$log; exit 1; }; \
	done
	$(PYTHON) scripts/check_withdrawn_macro.py $(PLATFORM_DIR) $(BUILD)/$(PARTITION)/1_synth.v \
	    $(BUILD)/$(PARTITION)/4_place.v $(BUILD)/$(PARTITION)/4_place.odb
	$(PYTHON) scripts/slvt_share.py $(BUILD)/$(PARTITION)/4_place.v --top $(PARTITION)

.PHONY: clean
clean:
	rm -rf $(BUILD)/platform $(foreach level,$(LEVELS),$(BUILD)/$(level))

# ============================================================================
# Continuous integration
# ============================================================================
.PHONY: ci compare
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

compare:
	$(PYTHON) scripts/compare_model.py

# ============================================================================
# Flat timing and netlist latency
# ============================================================================
include flow/checks.mk
include flow/exit.mk
include flow/handoff.mk
include flow/bumps.mk
