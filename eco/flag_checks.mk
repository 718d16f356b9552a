# ---------------------------------------------------------------------------
# flag_checks.mk    Own checks of the release 1.5 metal-only ECO layouts
# ---------------------------------------------------------------------------

# Release 1.5 rewires spare cells of each release 1.4 layout into the four
# status bits and their logic, and adds, removes, moves or resizes no cell.
# The checks read an ECO layout folder, its start layout folder and the
# ECO's list of taken spares (flag_eco/spares.json). A used spare flop is a
# functional flop and must be on a clk chain, while an unused one stands
# apart as in release 1.4.

# Release 1.4 left the clk chains within one flop of each other. A spread
# of 2 may be set here once a run has recorded why.
FLAG_SCAN_BALANCE ?= 1

FLAG_SPARE_LEFS = $(SPARE_LEFS) $(RFI_FROZEN_LEFS)

# Start layouts for the floorplan check, the first with its grid stage;
# $(2): start folder, $(3): the start's own start, when the start has no
# grid stage of its own
flag_starts = START_LAYOUT="$(if $(3),$(3)/final/$(DESIGN).def )$(2)/final/$(DESIGN).def"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Trace, shift and the trace's must-fail copies; $(1): ECO folder
flag_scan = $(MAKE) --no-print-directory CHECKS=$(1)/checks SCAN_LAYOUT=$(1)/final/$(DESIGN).odb \
	SCAN_BALANCE=$(FLAG_SCAN_BALANCE) check-scan check-scan-bad

# The trace must also fail on a copy with a used spare flop off its chain.
# A layout without a used spare flop cannot give that copy, and fails.
flag_scan_bad = log=$(1)/checks/scan/chains_unstitch_spare.log; \
	if python3 scripts/scan_chains.py --netlist $(1)/checks/scan/$(DESIGN).v --liberty $(TYPICAL_LIB) \
	     --balance $(FLAG_SCAN_BALANCE) --lengths $(1)/checks/scan/chains_unstitch_spare.txt \
	     --corrupt unstitch_spare > $$log 2>&1; then \
	  echo "scan trace passed a copy with a used spare flop off its chain"; exit 1; \
	elif grep -q 'SCAN CHAINS FAIL' $$log && grep -q 'used spare flop .* is on no chain' $$log; then \
	  grep -E '^(note|ERROR)' $$log; echo "scan trace failed the copy with a used spare flop off its chain, as it must"; \
	else grep -E '^ERROR' $$log; echo "scan trace gave no verdict on the copy with a used spare flop off its chain, see $$log"; exit 1; fi

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# $(1): ECO folder, $(2): start folder, $(3): the start's own start
flag_floorplan = $(call recover_floorplan,$(1),$(RFI_UTILIZATION) $(call flag_starts,$(1),$(2),$(3)))

# Copies with a flop off its chain, with a used spare flop off its chain,
# and with cells added to one point over the limit must each fail for
# that reason
FLAG_FLOORPLAN_FAULTS := unstitch_flop:scan_chains unstitch_spare:scan_chains add_area:utilization_limit

flag_floorplan_bad = $(foreach fault,$(FLAG_FLOORPLAN_FAULTS), \
	  name=$(word 1,$(subst :, ,$(fault))); log=$(1)/final/check_floorplan_$$name.log; \
	  if $(RFI_UTILIZATION) $(call flag_starts,$(1),$(2),$(3)) CHECK_CORRUPT=$$name RESULTS_DIR=$(abspath $(1)) CHECK_STAGE=final \
	       $(call LAYOUT_COMMAND,$$log) scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	    echo "floorplan check passed a copy with $$name"; exit 1; \
	  elif grep -q '^MISS  $(word 2,$(subst :, ,$(fault))) ' $$log; then \
	    grep -E '^(note  corrupt|MISS)' $$log; echo "floorplan check failed the copy with $$name, as it must"; \
	  else grep -E '^MISS' $$log; \
	    echo "floorplan check gave no $(word 2,$(subst :, ,$(fault))) miss on the copy with $$name, see $$log"; exit 1; fi; \
	)

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------

# The reach of the groups as laid, which a metal-only ECO keeps, comes
# from the release 1.4 check. The spare report gives the reach of the
# spares that the ECO left untaken.
# $(1): ECO folder, $(2): start folder
flag_spare_use = python3 scripts/spare_use.py $(2)/final/$(DESIGN).def $(1)/final/$(DESIGN).def \
	$(1)/flag_eco/spares.json --lef $(FLAG_SPARE_LEFS) | tee $(1)/final/spare_use.log

# A copy with a taken spare's input back on its tie, and one with an
# unlisted spare rewired, must each fail for that reason
FLAG_SPARE_FAULTS := keep_tie:keeps.input.*on.tie.net change_spare:not.listed.as.taken

flag_spare_use_bad = $(foreach fault,$(FLAG_SPARE_FAULTS), \
	  name=$(word 1,$(subst :, ,$(fault))); log=$(1)/final/spare_use_$$name.log; \
	  if python3 scripts/spare_use.py $(2)/final/$(DESIGN).def $(1)/final/$(DESIGN).def $(1)/flag_eco/spares.json \
	       --lef $(FLAG_SPARE_LEFS) --corrupt $$name > $$log 2>&1; then \
	    echo "spare report passed a copy with $$name"; exit 1; \
	  elif grep -q 'SPARE USE FAIL' $$log && grep -q '$(word 2,$(subst :, ,$(fault)))' $$log; then \
	    grep -E '^(note|ERROR)' $$log; echo "spare report failed the copy with $$name, as it must"; \
	  else grep -E '^ERROR' $$log; echo "spare report gave no verdict on the copy with $$name, see $$log"; exit 1; fi; \
	)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Every check of an ECO layout; $(1): ECO folder, $(2): start folder,
# $(3): the start's own start, when the start has no grid stage
define flag_checks
	@test -f $(1)/final/$(DESIGN).odb -a -f $(1)/final/$(DESIGN).def || { echo "flag checks: no ECO layout in $(1)/final"; exit 1; }
	@test -f $(1)/flag_eco/spares.json || { echo "flag checks: no list of taken spares at $(1)/flag_eco/spares.json"; exit 1; }
	@test -f $(2)/final/$(DESIGN).def || { echo "flag checks: no start layout in $(2)/final"; exit 1; }
	$(if $(3),@test -f $(3)/final/$(DESIGN).def || { echo "flag checks: no first start layout in $(3)/final"; exit 1; })
	$(call flag_scan,$(1))
	@$(call flag_scan_bad,$(1))
	$(call flag_floorplan,$(1),$(2),$(3))
	@$(call flag_floorplan_bad,$(1),$(2),$(3))
	$(call mask_spare_reach,$(1))
	@$(call mask_spare_reach_bad,$(1))
	$(call flag_spare_use,$(1),$(2))
	@$(call flag_spare_use_bad,$(1),$(2))
endef

.PHONY: flag-checks flag-checks-rfi flag-checks-150 flag-checks-dev

# Any ECO folder against its start folder
FLAG_CHECKS_ECO   ?=
FLAG_CHECKS_START ?=
FLAG_CHECKS_FIRST ?=

flag-checks:
	@test -n "$(FLAG_CHECKS_ECO)" -a -n "$(FLAG_CHECKS_START)" || { echo "flag checks: set FLAG_CHECKS_ECO and FLAG_CHECKS_START"; exit 1; }
	$(call flag_checks,$(FLAG_CHECKS_ECO),$(FLAG_CHECKS_START),$(FLAG_CHECKS_FIRST))

flag-checks-rfi:
	$(call flag_checks,build/$(DESIGN)_rfi_flag_eco,$(MASK_ECO_RFI),$(RECOVER_RFI))

flag-checks-150:
	$(call flag_checks,build/$(DESIGN)_150_flag_eco,$(MASK_ECO_GRADE),$(GRADE_BUILD))

# A copy of the final revision's mask layout with one spare group rewired
# by hand stands in for an ECO layout, so that every check and must-fail
# copy runs before the release 1.5 layouts exist
FLAG_CHECKS_DEV := build/checks_dev

flag-checks-dev:
	@test -f $(MASK_ECO_RFI)/final/$(DESIGN).odb || { echo "flag checks: no mask layout in $(MASK_ECO_RFI)/final"; exit 1; }
	mkdir -p $(FLAG_CHECKS_DEV)
	FLAG_DEV_START=$(abspath $(MASK_ECO_RFI)) FLAG_DEV_OUT=$(abspath $(FLAG_CHECKS_DEV)) \
	  $(call LAYOUT_COMMAND,$(FLAG_CHECKS_DEV)/dev_layout.log) tests/cases/flag_checks/dev_layout.tcl > /dev/null
	@grep -h '^dev layout' $(FLAG_CHECKS_DEV)/dev_layout.log
	$(call flag_checks,$(FLAG_CHECKS_DEV),$(MASK_ECO_RFI),$(RECOVER_RFI))
