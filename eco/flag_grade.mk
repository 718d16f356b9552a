# ---------------------------------------------------------------------------
# flag_grade.mk    Release 1.5 of the 150 MHz grade, placement frozen
# ---------------------------------------------------------------------------

# No metal-only change from the spare cells closed at the grade's 6.666 ns
# (run flag_eco_01), so the grade takes the status bits by the method of
# release 1.4: the changed registers' cones are copied from the patched
# RTL's netlist, their cells placed in free sites with every start cell
# locked, and the touched nets routed again. The spare groups of release
# 1.4 stay as they are and none is added.
FLAG_GRADE_DIR   := $(FLAG_ECO_GRADE)/frozen
FLAG_GRADE_PATCH := $(FLAG_GRADE_DIR)/patch.tcl
FLAG_GRADE_PLAN  := $(FLAG_GRADE_DIR)/spare_plan.tcl

$(FLAG_GRADE_PATCH): $(FLAG_NETLIST) $(MASK_NETLIST) scripts/eco_cones.py eco/flag_grade.mk
	mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(MASK_NETLIST) --new $(FLAG_NETLIST) --liberty $(MASK_LIBERTY) \
	  --registers $(FLAG_REGISTERS) --out $(@D)/patch.json --tcl $@ | tee $(@D)/patch.log

$(FLAG_GRADE_PLAN): eco/flag_grade.mk
	mkdir -p $(@D)
	printf '# Written by eco/flag_grade.mk: no spare groups are added\nset spare_anchors {}\n' > $@

$(FLAG_ECO_GRADE)/stamps/flag_eco.sha256: mask-eco-grade $(FLAG_GRADE_PATCH) $(FLAG_GRADE_PLAN) FORCE
	$(call refresh,$(MASK_ECO_GRADE)/final/$(DESIGN).odb $(MASK_ECO_GRADE)/final/$(DESIGN)_slow.spef \
	  $(MASK_ECO_GRADE)/final/$(DESIGN)_fast.spef $(FLAG_GRADE_PATCH) $(FLAG_GRADE_PLAN) flow/config.tcl \
	  flow/flag_frozen.tcl $(GRADE_SDC) $(GRADE_SETTINGS) $(RECOVER_SETTINGS) /opt/signoff/sdc.tcl,$(LAYOUT_SETTINGS))

$(FLAG_ECO_GRADE)/final/$(DESIGN).odb: $(FLAG_ECO_GRADE)/stamps/flag_eco.sha256
	mkdir -p $(FLAG_ECO_GRADE)/flag_eco
	MASK_ECO_SOURCE=$(abspath $(MASK_ECO_GRADE))/final/$(DESIGN).odb \
	MASK_ECO_SPEF_SLOW=$(abspath $(MASK_ECO_GRADE))/final/$(DESIGN)_slow.spef \
	MASK_ECO_SPEF_FAST=$(abspath $(MASK_ECO_GRADE))/final/$(DESIGN)_fast.spef \
	MASK_ECO_PATCH=$(abspath $(FLAG_GRADE_PATCH)) MASK_SPARE_PLAN=$(abspath $(FLAG_GRADE_PLAN)) \
	SDC_FILE=$(abspath $(GRADE_SDC)) FLOW_SETTINGS_FILE=$(GRADE_SETTINGS) RESULTS_DIR=$(abspath $(FLAG_ECO_GRADE)) \
	  $(call LAYOUT_COMMAND,$(FLAG_ECO_GRADE)/flag_eco/flag_eco.log) flow/flag_frozen.tcl > /dev/null \
	  || { grep -h 'Error\|ERROR' $(FLAG_ECO_GRADE)/flag_eco/flag_eco.log | tail -5; exit 1; }
	@grep -h '^flag eco' $(FLAG_ECO_GRADE)/flag_eco/flag_eco.log | tail -3

$(FLAG_ECO_GRADE)/final/$(DESIGN)_slow.spef: $(FLAG_ECO_GRADE)/final/$(DESIGN).odb
	SDC_FILE=$(abspath $(GRADE_SDC)) RESULTS_DIR=$(abspath $(FLAG_ECO_GRADE)) EXTRACT_STAGE=final \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	  -log $(FLAG_ECO_GRADE)/final/extracted_timing.log flow/extracted_timing.tcl > /dev/null
	@grep -h '^functional' $(FLAG_ECO_GRADE)/final/extracted_timing.log

$(FLAG_ECO_GRADE)/final/$(DESIGN).gds: $(FLAG_ECO_GRADE)/final/$(DESIGN).odb
	klayout -zz -r flow/gds.py -rd results=$(abspath $(FLAG_ECO_GRADE)) > $(FLAG_ECO_GRADE)/final/gds.log 2>&1

.PHONY: flag-eco-grade

flag-eco-grade: $(FLAG_ECO_GRADE)/final/$(DESIGN)_slow.spef $(FLAG_ECO_GRADE)/final/$(DESIGN).gds

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# Those of release 1.4 on the grade's layout: scan trace and shift with
# the spare flops apart, floorplan and utilization counted from the grade's
# grid stage through both ECOs, and spare reach, each with its must-fail
# copies. No spare cell is taken, so there is no spare use report.
# $(1): ECO folder, $(2): start folder, $(3): the start's own start
FLAG_GRADE_FLOORPLAN_FAULTS := unstitch_flop:scan_chains add_area:utilization_limit

flag_grade_floorplan_bad = $(foreach fault,$(FLAG_GRADE_FLOORPLAN_FAULTS), \
	  name=$(word 1,$(subst :, ,$(fault))); log=$(1)/final/check_floorplan_$$name.log; \
	  if $(RFI_UTILIZATION) $(call flag_starts,$(1),$(2),$(3)) CHECK_CORRUPT=$$name RESULTS_DIR=$(abspath $(1)) CHECK_STAGE=final \
	       $(call LAYOUT_COMMAND,$$log) scripts/check_floorplan.tcl > /dev/null 2>&1; then \
	    echo "floorplan check passed a copy with $$name"; exit 1; \
	  elif grep -q '^MISS  $(word 2,$(subst :, ,$(fault))) ' $$log; then \
	    grep -E '^(note  corrupt|MISS)' $$log; echo "floorplan check failed the copy with $$name, as it must"; \
	  else echo "floorplan check gave no $(word 2,$(subst :, ,$(fault))) miss on the copy with $$name, see $$log"; exit 1; fi; \
	)

define flag_grade_checks
	@test -f $(1)/final/$(DESIGN).odb -a -f $(1)/final/$(DESIGN).def || { echo "flag checks: no ECO layout in $(1)/final"; exit 1; }
	$(call mask_scan,$(1))
	$(call flag_floorplan,$(1),$(2),$(3))
	@$(call flag_grade_floorplan_bad,$(1),$(2),$(3))
	$(call mask_spare_reach,$(1))
	@$(call mask_spare_reach_bad,$(1))
endef

.PHONY: flag-checks-grade

flag-checks-grade:
	$(call flag_grade_checks,$(FLAG_ECO_GRADE),$(MASK_ECO_GRADE),$(GRADE_BUILD))
