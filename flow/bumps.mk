# ============================================================================
# bumps.mk : bump feed points of the top's IR run
# ============================================================================
# Included by the root Makefile. The routed database is read as it stands and
# is not rebuilt here, and a missing one fails the target. BUMPS_ODB may name
# the database of an earlier run.
BUMPS_ODB       ?= $(BUILD)/$(TOP)/6_final.odb
BUMPS_DIR       ?= $(BUILD)/bumps
BUMPS_COMMITTED := signoff/$(TOP).bumps.toml
BUMPS_FRESH     := $(BUMPS_DIR)/$(TOP).bumps.toml

# bumps_generate DATABASE OUTPUT LOG
define bumps_generate
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	@$(OPENROAD_PY) flow/top/bumps.py $(1) $(2) > $(3) 2>&1 || { tail -3 $(3); exit 1; }
	@grep "^bumps:" $(3)
endef

# bumps_compare COMMITTED FRESH DIFF
bumps_compare = diff -u $(1) $(2) > $(3) \
    || { head -20 $(3); echo "bumps: $(1) differs from the layout, diff $(3)"; exit 1; }

# ----------------------------------------------------------------------------
# Committed feed points against the layout
# ----------------------------------------------------------------------------
# A layout change that moves the M9 straps changes the points, and the
# committed file must then be written anew and reviewed.
bump-sources:
	$(call bumps_generate,$(BUMPS_ODB),$(BUMPS_FRESH),$(BUMPS_DIR)/bumps.log)
	@$(call bumps_compare,$(BUMPS_COMMITTED),$(BUMPS_FRESH),$(BUMPS_DIR)/bumps.diff)
	@echo "bumps: $(BUMPS_COMMITTED) matches $(BUMPS_ODB)"

update-bump-sources:
	$(call bumps_generate,$(BUMPS_ODB),$(BUMPS_FRESH),$(BUMPS_DIR)/bumps.log)
	cp $(BUMPS_FRESH) $(BUMPS_COMMITTED)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The generator must stop on a bump with no strap of its net under its pad,
# and the comparison must fail on a committed file with one point moved.
BUMPS_CASES := $(BUMPS_DIR)/cases

test-bump-sources:
	$(call bumps_generate,$(BUMPS_ODB),$(BUMPS_FRESH),$(BUMPS_DIR)/bumps.log)
	@mkdir -p $(BUMPS_CASES)
	@rm -f $(BUMPS_CASES)/no_strap.toml
	@$(OPENROAD_PY) tests/cases/bumps/damage.py $(BUMPS_ODB) $(BUMPS_CASES)/no_strap.odb \
	    > $(BUMPS_CASES)/no_strap.damage.log 2>&1 || { tail -3 $(BUMPS_CASES)/no_strap.damage.log; exit 1; }
	@! $(OPENROAD_PY) flow/top/bumps.py $(BUMPS_CASES)/no_strap.odb $(BUMPS_CASES)/no_strap.toml \
	    > $(BUMPS_CASES)/no_strap.log 2>&1 || { echo "bumps.py passed a bump without straps"; exit 1; }
	@grep -q "^bumps: no VDD strap on M9 under the pad" $(BUMPS_CASES)/no_strap.log \
	    || { echo "bumps.py failed for another reason, log $(BUMPS_CASES)/no_strap.log"; exit 1; }
	@test ! -e $(BUMPS_CASES)/no_strap.toml || { echo "bumps.py wrote a file for the bad database"; exit 1; }
	@grep "^bumps:" $(BUMPS_CASES)/no_strap.log
	@rm -f $(BUMPS_CASES)/no_strap.odb
	@sed -f tests/cases/bumps/moved_point.sed $(BUMPS_FRESH) > $(BUMPS_CASES)/moved_point.toml
	@! ( $(call bumps_compare,$(BUMPS_CASES)/moved_point.toml,$(BUMPS_FRESH),$(BUMPS_CASES)/moved_point.diff) ) > $(BUMPS_CASES)/moved_point.log 2>&1 \
	    || { echo "the comparison passed a moved point"; exit 1; }
	@grep "^bumps:" $(BUMPS_CASES)/moved_point.log
	@echo "test-bump-sources: both bad inputs failed, as they must"

.PHONY: bump-sources update-bump-sources test-bump-sources
