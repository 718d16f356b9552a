# ---------------------------------------------------------------------------
# mask_checks.mk    Own checks of the release 1.4 ECO layouts
# ---------------------------------------------------------------------------

# Release 1.4 adds spare cell groups and four scan flops to each routed
# start layout. The checks below read an ECO layout folder beside its start
# layout folder. Spare flops stand apart from the chains, the 15 clk chains
# must stay within one flop of each other, the utilization counts the
# start's grid-stage cells with the ECO's additions and removals, and every
# row site must lie within reach of a complete spare group.

SPARE_LEFS  = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SPARE_REACH ?= 200

# The must-fail copy loses the spares of the die's south-west quarter, whose
# middle then lies over 500 um from any group
SPARE_DROP_REGION ?= 0 0 1459.5 1122.5

# Scan trace and shift on the ECO layout, and the trace's must-fail copies;
# $(1): ECO folder
mask_scan = $(MAKE) --no-print-directory CHECKS=$(1)/checks SCAN_LAYOUT=$(1)/final/$(DESIGN).odb check-scan check-scan-bad

# Floorplan and scan targets with the ECO's utilization; $(1): ECO folder,
# $(2): start folder
mask_floorplan = $(call recover_floorplan,$(1),$(RFI_UTILIZATION) START_LAYOUT=$(2)/final/$(DESIGN).def)

# The same check on a copy with one flop off its chain, and on one with
# cells added to one point over the limit, must fail for that reason
MASK_FLOORPLAN_FAULTS := unstitch_flop:scan_chains add_area:utilization_limit

mask_floorplan_bad = $(foreach fault,$(MASK_FLOORPLAN_FAULTS), \
	  name=$(word 1,$(subst :, ,$(fault))); log=$(1)/final/check_floorplan_$$name.log; \
	  if $(RFI_UTILIZATION) START_LAYOUT=$(2)/final/$(DESIGN).def CHECK_CORRUPT=$$name RESULTS_DIR=$(abspath $(1)) CHECK_STAGE=final \
	       $(call LAYOUT_COMMAND,$$log) scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	    echo "floorplan check passed a copy with $$name"; exit 1; \
	  elif grep -q '^MISS  $(word 2,$(subst :, ,$(fault))) ' $$log; then \
	    grep -E '^(note  corrupt|MISS)' $$log; echo "floorplan check failed the copy with $$name, as it must"; \
	  else echo "floorplan check gave no $(word 2,$(subst :, ,$(fault))) miss on the copy with $$name, see $$log"; exit 1; fi; \
	)

# Reach of the spare groups, and its must-fail copy; $(1): ECO folder
mask_spare_reach = python3 scripts/spare_reach.py $(1)/final/$(DESIGN).def --lef $(SPARE_LEFS) --limit $(SPARE_REACH) \
	| tee $(1)/final/spare_reach.log

mask_spare_reach_bad = log=$(1)/final/spare_reach_bad.log; \
	if python3 scripts/spare_reach.py $(1)/final/$(DESIGN).def --lef $(SPARE_LEFS) --limit $(SPARE_REACH) \
	     --drop-region $(SPARE_DROP_REGION) > $$log 2>&1; then \
	  echo "spare reach passed a copy without the spares of $(SPARE_DROP_REGION)"; exit 1; \
	elif grep -q 'SPARE REACH FAIL: [0-9]* groups, a site' $$log; then \
	  grep -E '^(note  corrupt|largest|SPARE)' $$log; echo "spare reach failed the copy without the spares of $(SPARE_DROP_REGION), as it must"; \
	else echo "spare reach gave no distance verdict on the copy without spares, see $$log"; exit 1; fi

# Every check of an ECO layout; $(1): ECO folder, $(2): start folder
define mask_checks
	@test -f $(1)/final/$(DESIGN).odb -a -f $(1)/final/$(DESIGN).def || { echo "mask checks: no ECO layout in $(1)/final"; exit 1; }
	@test -f $(2)/final/$(DESIGN).def || { echo "mask checks: no start layout in $(2)/final"; exit 1; }
	$(call mask_scan,$(1))
	$(call mask_floorplan,$(1),$(2))
	@$(call mask_floorplan_bad,$(1),$(2))
	$(call mask_spare_reach,$(1))
	@$(call mask_spare_reach_bad,$(1))
endef

.PHONY: mask-checks mask-checks-rfi mask-checks-150

# Any ECO folder against its start folder
MASK_CHECKS_ECO   ?=
MASK_CHECKS_START ?=

mask-checks:
	@test -n "$(MASK_CHECKS_ECO)" -a -n "$(MASK_CHECKS_START)" || { echo "mask checks: set MASK_CHECKS_ECO and MASK_CHECKS_START"; exit 1; }
	$(call mask_checks,$(MASK_CHECKS_ECO),$(MASK_CHECKS_START))

mask-checks-rfi:
	$(call mask_checks,build/spol_rfi_mask_eco,$(RECOVER_RFI))

mask-checks-150:
	$(call mask_checks,build/spol_150_mask_eco,$(GRADE_BUILD))
