# ============================================================================
# handoff.mk : hand-off views of the block
# ============================================================================
# Included at the end of the root Makefile, whose levels, tools and exported
# library lists it uses. The views are written from the routed databases as
# they stand, after sign-off, and are not rebuilt here.
HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_TOP       ?= $(BUILD)/$(TOP)
HANDOFF_PARTITION ?= $(BUILD)/$(PARTITION)
HANDOFF_SIGNOFF   ?= $(BUILD)/signoff/$(TOP)
HANDOFF_LOGS      := $(HANDOFF_DIR)/logs
HANDOFF_VIEWS     := $(HANDOFF_PARTITION)/views_final
HANDOFF_CORNERS   := ss tt ff
HANDOFF_MODES     := func shift
HANDOFF_STEPS     := layout gds netlist spef liberty sdc check manifest

HANDOFF_ENV := $($(TOP)_ENV) RESULTS=$(HANDOFF_TOP) REPORTS=$(HANDOFF_LOGS) \
               EXTRA_LEF=$(HANDOFF_VIEWS)/$(PARTITION).lef EXTRA_LIB= \
               PARTITION_VIEWS=$(HANDOFF_VIEWS) HANDOFF_DIR=$(HANDOFF_DIR)

# One OpenROAD session with its log: handoff_session LOG SETTINGS SCRIPT
define handoff_session
env $(HANDOFF_ENV) $(2) $(OPENROAD) $(3) > $(1) 2>&1 || { tail -30 $(1); exit 1; }; \
! grep "^\[ERROR" $(1) || exit 1
endef

# ----------------------------------------------------------------------------
# Hand-off run
# ----------------------------------------------------------------------------
# The folder is emptied first, so that the manifest lists this run's files
# alone. Each step is timed.
.PHONY: handoff $(foreach step,$(HANDOFF_STEPS),handoff-$(step)) test-handoff

handoff:
	@case "$(abspath $(HANDOFF_DIR))/" in "$(abspath $(BUILD))"/?*) ;; \
	    *) echo "handoff: HANDOFF_DIR $(HANDOFF_DIR) is not a folder under $(BUILD)"; exit 1;; esac
	@for source in $(abspath $(HANDOFF_TOP) $(HANDOFF_PARTITION) $(HANDOFF_SIGNOFF)); do \
	    case "$$source/" in "$(abspath $(HANDOFF_DIR))"/*) \
	        echo "handoff: HANDOFF_DIR $(HANDOFF_DIR) holds the input $$source"; exit 1;; esac; \
	done
	@test -f $(PLATFORM_DONE) || { echo "handoff: no platform under $(PLATFORM_DIR), run make platform"; exit 1; }
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_LOGS)
	@begin=$$(date +%s); \
	for step in $(HANDOFF_STEPS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory handoff-$$step || { echo "handoff: $$step failed"; exit 1; }; \
	    echo "handoff $$step: $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_LOGS)/times.txt; \
	done; \
	echo "handoff: $(HANDOFF_DIR), $$(( $$(date +%s) - begin )) s" | tee -a $(HANDOFF_LOGS)/times.txt

# ----------------------------------------------------------------------------
# Abstract and pin order
# ----------------------------------------------------------------------------
handoff-layout:
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff abstract and pin order, log $(HANDOFF_LOGS)/layout.log"
	@$(OPENROAD_PY) flow/handoff/layout_views.py $(HANDOFF_TOP)/6_final.odb $(TOP) $(HANDOFF_DIR) \
	    > $(HANDOFF_LOGS)/layout.log 2>&1 || { tail -30 $(HANDOFF_LOGS)/layout.log; exit 1; }
	@! grep "^\[ERROR" $(HANDOFF_LOGS)/layout.log || exit 1
	@grep "^layout_views:" $(HANDOFF_LOGS)/layout.log

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The top's GDS normally holds the partition's routed layout already. The
# script merges it when it does not.
handoff-gds:
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff GDS, log $(HANDOFF_LOGS)/gds.log"
	@$(PYTHON) flow/handoff/gds.py $(HANDOFF_TOP)/6_final.gds $(HANDOFF_PARTITION)/6_final.gds $(TOP) \
	    $(HANDOFF_DIR)/$(TOP).gds > $(HANDOFF_LOGS)/gds.log 2>&1 || { cat $(HANDOFF_LOGS)/gds.log; exit 1; }
	@cat $(HANDOFF_LOGS)/gds.log

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The top's netlist instantiates the partition, whose netlist goes beside it.
handoff-netlist:
	@test -s $(HANDOFF_TOP)/6_final.v -a -s $(HANDOFF_PARTITION)/6_final.v \
	    || { echo "handoff: no final netlist in $(HANDOFF_TOP) or $(HANDOFF_PARTITION)"; exit 1; }
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(HANDOFF_PARTITION)/6_final.v $(HANDOFF_DIR)/$(PARTITION).v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The final stage writes one SPEF. The hand-off takes the sign-off run's SPEF
# of each corner instead, once the run is shown to have judged this database.
# The kit has one set of extraction rules, so the three files are alike.
handoff-spef:
	@mkdir -p $(HANDOFF_LOGS)
	@$(PYTHON) flow/handoff/parasitics.py $(HANDOFF_SIGNOFF) $(HANDOFF_TOP)/6_final.odb $(TOP) $(HANDOFF_DIR) \
	    | tee $(HANDOFF_LOGS)/spef.log

# ----------------------------------------------------------------------------
# Timing models, one session a corner
# ----------------------------------------------------------------------------
handoff-liberty:
	@mkdir -p $(HANDOFF_LOGS)
	@for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_LOGS)/liberty_$$corner.log; \
	    echo "handoff model at $$corner, log $$log"; \
	    $(call handoff_session,$$log,CORNERS=$$corner,flow/handoff/liberty.tcl); \
	    test -s $(HANDOFF_DIR)/$(TOP)_$$corner.lib || { echo "handoff: no model at $$corner"; exit 1; }; \
	    grep "^handoff model" $$log; \
	done

# ----------------------------------------------------------------------------
# Constraints, one session a mode
# ----------------------------------------------------------------------------
# The port budgets are resolved against the clock arrivals of the sign-off
# corner of setup.
HANDOFF_SDC_CORNER := ss

handoff-sdc:
	@mkdir -p $(HANDOFF_LOGS)
	@for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_LOGS)/sdc_$$mode.log; \
	    echo "handoff constraints of $$mode, log $$log"; \
	    $(call handoff_session,$$log,CORNERS=$(HANDOFF_SDC_CORNER) MODE=$$mode,flow/handoff/constraints.tcl); \
	    test -s $(HANDOFF_DIR)/$(TOP).$$mode.sdc || { echo "handoff: no constraints of $$mode"; exit 1; }; \
	    grep "^handoff constraints" $$log; \
	done

# ----------------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------------
# Each check must exit 0 and print its PASS line. All run before the verdict,
# so that one run shows every miss: handoff_check NAME COMMAND
define handoff_check
$(2) > $(HANDOFF_LOGS)/check_$(1).log 2>&1; code=$$?; \
grep -E "^(FAIL|note|HANDOFF|abstract |model |west:|east:|pin order:|gds )" $(HANDOFF_LOGS)/check_$(1).log; \
[ $$code -eq 0 ] && grep -q "^HANDOFF .* PASS" $(HANDOFF_LOGS)/check_$(1).log \
    || { echo "handoff: $(1) check failed, log $(HANDOFF_LOGS)/check_$(1).log"; status=1; }
endef

handoff-check:
	@mkdir -p $(HANDOFF_LOGS)
	@status=0; \
	$(call handoff_check,abstract,$(OPENROAD_PY) scripts/handoff_check_abstract.py \
	    $(HANDOFF_TOP)/6_final.odb $(HANDOFF_DIR)/$(TOP).lef); \
	$(call handoff_check,liberty,$(PYTHON) scripts/handoff_check_liberty.py $(HANDOFF_DIR)/$(TOP).lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)); \
	$(call handoff_check,pins,$(PYTHON) scripts/handoff_check_pins.py $(HANDOFF_DIR)/$(TOP).pins \
	    --abstract $(HANDOFF_DIR)/$(TOP).lef); \
	$(call handoff_check,gds,$(PYTHON) scripts/handoff_check_gds.py $(HANDOFF_DIR)/$(TOP).gds \
	    $(HANDOFF_PARTITION)/6_final.gds $(HANDOFF_DIR)/$(TOP).lef); \
	exit $$status

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
HANDOFF_FILES := $(TOP).gds $(TOP).lef $(TOP).pins $(TOP).v $(PARTITION).v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(TOP).$(mode).sdc)

handoff-manifest:
	@$(PYTHON) scripts/handoff_manifest.py write $(HANDOFF_DIR) \
	    --source "top database=$(HANDOFF_TOP)/6_final.odb" \
	    --source "partition stream=$(HANDOFF_PARTITION)/6_final.gds" \
	    --source "sign-off report=$(HANDOFF_SIGNOFF)/report.json" \
	    --note "SPEF: the sign-off run's parasitics of each corner, alike since the kit has one set of rules" \
	    --note "Liberty: functional constraints without driving cells, AXI4-Lite budgets on clk" \
	    --note "SDC: written at $(HANDOFF_SDC_CORNER) on the routed SPEF, port budgets against clock pins" \
	    --note "GDS: $(firstword $(MACROS)) and $(lastword $(MACROS)) are empty cells, since the kit has no layout for them"
	@$(PYTHON) scripts/handoff_manifest.py check $(HANDOFF_DIR) --expect $(HANDOFF_FILES)

# ----------------------------------------------------------------------------
# Checks on planted inputs
# ----------------------------------------------------------------------------
# Every check above must pass its good case and fail each bad one. Only the
# checks run, on small inputs written by the case script.
HANDOFF_CASES ?= $(BUILD)/handoff_cases

test-handoff:
	@OPENROAD_PY="$(OPENROAD_PY)" $(PYTHON) tests/cases/handoff/cases.py $(HANDOFF_CASES) \
	    $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

# ----------------------------------------------------------------------------
# Pins against release 1.2
# ----------------------------------------------------------------------------
# The top's abstract pins and pin order, and the partition's, must equal those
# of release 1.2, whose digests are kept in tests/cases/pins.
PIN_REFERENCE := tests/cases/pins/release_1_2.txt
PIN_CASE      := tests/cases/pins/moved_pin

check-release-pins:
	$(PYTHON) scripts/pin_digest.py --against $(PIN_REFERENCE) \
	    top_lef=lef:$(HANDOFF_DIR)/$(TOP).lef top_pins=pins:$(HANDOFF_DIR)/$(TOP).pins \
	    partition_lef=lef:$(HANDOFF_VIEWS)/$(PARTITION).lef partition_pins=pins:$(HANDOFF_VIEWS)/$(PARTITION).pins

test-check-release-pins:
	@! $(PYTHON) scripts/pin_digest.py --against $(PIN_REFERENCE) \
	    top_lef=lef:$(PIN_CASE).lef top_pins=pins:$(PIN_CASE).pins \
	    partition_lef=lef:$(PIN_CASE).lef partition_pins=pins:$(PIN_CASE).pins > $(BUILD)/pin_case.log 2>&1 \
	    || { echo "pin_digest.py passed a moved pin"; exit 1; }
	@test $$(grep -c "^FAIL" $(BUILD)/pin_case.log) -eq 4 || { cat $(BUILD)/pin_case.log; exit 1; }
	@echo "test-check-release-pins: the moved pin failed all four digests, as it must"

.PHONY: check-release-pins test-check-release-pins

# ----------------------------------------------------------------------------
# Spare and revision cell tables of the integration notes
# ----------------------------------------------------------------------------
# Written from the spare stage reports of both levels; RUN names the run.
spare-table:
	@test -n "$(RUN)" || { echo "spare-table: name the run, e.g. RUN=R24"; exit 1; }
	$(PYTHON) scripts/spare_table.py --partition $(BUILD)/$(PARTITION)/reports/spares.txt \
	    --top $(TOP_BUILD)/reports/spares.txt --run $(RUN) --output doc/spare_cells.rst

.PHONY: spare-table
