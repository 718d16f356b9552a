# ---------------------------------------------------------------------------
# mask_eco.mk    Release 1.4: the mask ECO on both routed layouts
# ---------------------------------------------------------------------------

# Each ECO starts from nothing but the final database and parasitics of its
# start layout: the final revision's release 1.2 layout at 7.692 ns and
# the 150 MHz grade's release 1.3 layout at 6.666 ns.
MASK_ECO_RFI   := build/$(DESIGN)_rfi_mask_eco
MASK_ECO_GRADE := build/$(DESIGN)_150_mask_eco

# $(1): target, $(2): start folder, $(3): ECO folder, $(4): the start's
# prerequisite, $(5): constraints, $(6): settings file
define mask_eco_layout
$(3)/mask_eco/spare_plan.tcl: $(4) scripts/spare_plan.py
	mkdir -p $$(@D)
	python3 scripts/spare_plan.py $(2)/final/$(DESIGN).def $$@ --lef $(RFI_FROZEN_LEFS) $$(SPARE_LEFS) | tee $$(@D)/spare_plan.log

$(3)/stamps/mask_eco.sha256: $(4) $(MASK_PATCH_TCL) $(3)/mask_eco/spare_plan.tcl FORCE
	$$(call refresh,$(2)/final/$(DESIGN).odb $(2)/final/$(DESIGN)_slow.spef $(2)/final/$(DESIGN)_fast.spef \
	  $(MASK_PATCH_TCL) $(3)/mask_eco/spare_plan.tcl flow/config.tcl flow/mask_eco.tcl $(5) $(6) $(RECOVER_SETTINGS) \
	  /opt/signoff/sdc.tcl,$$(LAYOUT_SETTINGS))

$(3)/final/$(DESIGN).odb: $(3)/stamps/mask_eco.sha256
	mkdir -p $(3)/mask_eco
	MASK_ECO_SOURCE=$(abspath $(2))/final/$(DESIGN).odb \
	MASK_ECO_SPEF_SLOW=$(abspath $(2))/final/$(DESIGN)_slow.spef \
	MASK_ECO_SPEF_FAST=$(abspath $(2))/final/$(DESIGN)_fast.spef \
	MASK_ECO_PATCH=$(abspath $(MASK_PATCH_TCL)) MASK_SPARE_PLAN=$(abspath $(3))/mask_eco/spare_plan.tcl \
	SDC_FILE=$(abspath $(5)) FLOW_SETTINGS_FILE=$(6) RESULTS_DIR=$(abspath $(3)) \
	  $$(call LAYOUT_COMMAND,$(3)/mask_eco/mask_eco.log) flow/mask_eco.tcl > /dev/null \
	  || { grep -h 'Error\|ERROR' $(3)/mask_eco/mask_eco.log | tail -5; exit 1; }
	@grep -h '^mask eco' $(3)/mask_eco/mask_eco.log

$(3)/final/$(DESIGN)_slow.spef: $(3)/final/$(DESIGN).odb
	SDC_FILE=$(abspath $(5)) RESULTS_DIR=$(abspath $(3)) EXTRACT_STAGE=final \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	  -log $(3)/final/extracted_timing.log flow/extracted_timing.tcl > /dev/null
	@grep -h '^functional' $(3)/final/extracted_timing.log

$(3)/final/$(DESIGN).gds: $(3)/final/$(DESIGN).odb
	klayout -zz -r flow/gds.py -rd results=$(abspath $(3)) > $(3)/final/gds.log 2>&1

$(1): $(3)/final/$(DESIGN)_slow.spef $(3)/final/$(DESIGN).gds
endef

.PHONY: mask-eco-rfi mask-eco-grade

$(eval $(call mask_eco_layout,mask-eco-rfi,$(RECOVER_RFI),$(MASK_ECO_RFI),rfi-recover-final,$(RFI_SDC),$(RECOVER_SETTINGS)))
$(eval $(call mask_eco_layout,mask-eco-grade,$(GRADE_BUILD),$(MASK_ECO_GRADE),grade-final,$(GRADE_SDC),$(GRADE_SETTINGS)))

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# The view rules run in the ECO's folder, with its database and parasitics
# given as made (-o)
mask_views = $(MAKE) --no-print-directory BUILD=$(abspath $(1)) RESULTS_DIR=$(abspath $(1)) VIEW_SHIFT_SDC=$(METAL_ECO_SDC) \
             -o $(abspath $(1))/final/$(DESIGN).odb -o $(abspath $(1))/final/$(DESIGN)_slow.spef views views-check

.PHONY: mask-views-rfi mask-views-grade

mask-views-rfi: mask-eco-rfi
	$(call mask_views,$(MASK_ECO_RFI))

mask-views-grade: mask-eco-grade
	SDC_FILE=$(abspath $(GRADE_SDC)) $(call mask_views,$(MASK_ECO_GRADE)) FUNC_SDC=$(GRADE_SDC) \
	  FLOW_SETTINGS_FILE=$(GRADE_SETTINGS) FLOW_SETTINGS_INPUTS=$(RECOVER_SETTINGS)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Before the command runs, the feed points are taken from the ECO's DEF
# and the frozen check's exceptions are compared with the ECO's own list of
# changes. After it, every project script runs on the ECO layout: reset on
# RTL and netlist, clock edges, flow against sign-off, scan trace and shift,
# floorplan with the ECO's utilization, spare reach, shift and capture,
# macros and grid against the start, hold cells, the noise estimate, and
# the frozen check on a copy with one unlisted start cell moved.
# $(1): configuration, $(2): ECO folder, $(3): start folder, $(4): sign-off
# run, $(5): functional constraints
define mask_signoff_command
	python3 scripts/power_sources.py $(2)/final/$(DESIGN).def signoff/$(4)_power.toml --window stream_start_ns stream_end_ns
	python3 scripts/frozen_except.py $(2)/mask_eco/changes.txt --config $(1)
	signoff run $(1) -j $(THREADS) $(SIGNOFF_FLAGS)
endef

define mask_signoff_scripts
	SDC_FILE=$(abspath $(5)) $(call METAL_ECO_CHECKS,$(MASK_BUILD),$(2),$(4)) RESET_BENCH=$(MASK_RESET_BENCH) \
	  RTL_FILES="$(MASK_SOURCES)" CLOCK_SLEW_MODES="func:$(5) shift:$(METAL_ECO_SDC)" CLOCK_SLEW_BAD_MODE=func:$(5) \
	  check-reset check-reset-netlist check-clock-slew check-clock-slew-bad
	python3 scripts/correlate_slack.py --flow $(2)/final --signoff build/signoff/$(4)/timing/func \
	  --limit 0.030 | tee $(2)/final/correlation.txt
	$(call mask_checks,$(2),$(3))
	$(call shift_timing,$(2),build/signoff/$(4)/parasitics,$(2)/final)
	@$(call shift_timing_bad,$(2),build/signoff/$(4)/parasitics,$(2)/final)
	@$(call recover_frozen,$(2),$(3))
	@$(call recover_frozen_bad,$(2),$(3))
	SDC_FILE=$(abspath $(5)) $(call recover_hold_cells,$(2),$(4))
	@SDC_FILE=$(abspath $(5)) $(call recover_noise,$(2),$(METAL_ECO_RFI))
	@$(call mask_frozen_bad,$(1),$(2))
endef

.PHONY: mask-signoff-rfi mask-signoff-grade signoff-command-mask-rfi signoff-command-mask-grade \
        signoff-scripts-mask-rfi signoff-scripts-mask-grade

mask-signoff-rfi: mask-eco-rfi mask-views-rfi mask-bench-files rfi-metal-eco
	$(MAKE) --no-print-directory signoff-command-mask-rfi
	$(MAKE) --no-print-directory signoff-scripts-mask-rfi

mask-signoff-grade: mask-eco-grade mask-views-grade mask-bench-files rfi-metal-eco
	$(MAKE) --no-print-directory signoff-command-mask-grade
	$(MAKE) --no-print-directory signoff-scripts-mask-grade

# The same steps without their prerequisites, for a make that has built
# every layout first and runs the commands side by side. The layout
# scripts read the functional constraints from SDC_FILE.
signoff-command-mask-rfi signoff-scripts-mask-rfi: export SDC_FILE := $(abspath $(RFI_SDC))
signoff-command-mask-grade signoff-scripts-mask-grade: export SDC_FILE := $(abspath $(GRADE_SDC))

signoff-command-mask-rfi:
	$(call mask_signoff_command,signoff/$(DESIGN)_rfi_mask.toml,$(MASK_ECO_RFI),$(RECOVER_RFI),$(DESIGN)_rfi_mask,$(RFI_SDC))

signoff-command-mask-grade:
	$(call mask_signoff_command,signoff/$(DESIGN)_150_mask.toml,$(MASK_ECO_GRADE),$(GRADE_BUILD),$(DESIGN)_150_mask,$(GRADE_SDC))

signoff-scripts-mask-rfi:
	$(call mask_signoff_scripts,signoff/$(DESIGN)_rfi_mask.toml,$(MASK_ECO_RFI),$(RECOVER_RFI),$(DESIGN)_rfi_mask,$(RFI_SDC))

signoff-scripts-mask-grade:
	$(call mask_signoff_scripts,signoff/$(DESIGN)_150_mask.toml,$(MASK_ECO_GRADE),$(GRADE_BUILD),$(DESIGN)_150_mask,$(GRADE_SDC))

# ---------------------------------------------------------------------------
# Frozen check on a must-fail copy
# ---------------------------------------------------------------------------

# The sign-off command's frozen check on a copy of an ECO layout with one
# start cell that the exceptions do not list moved by one site must fail
# on placement. $(1): configuration, $(2): ECO folder
mask_frozen_bad = mkdir -p $(2)/frozen_bad && \
	python3 scripts/frozen_bad.py $(1) $(2)/final/$(DESIGN).def $(2)/frozen_bad && \
	if signoff run $(2)/frozen_bad/frozen_bad.toml -j $(THREADS) --only frozen --out $(2)/frozen_bad/run \
	     > $(2)/frozen_bad/run.log 2>&1; then \
	  echo "frozen check passed a copy with a start cell moved"; exit 1; \
	elif grep -q 'fail placement: 1 change' $(2)/frozen_bad/run.log; then \
	  grep 'fail placement' $(2)/frozen_bad/run.log; echo "frozen check failed the copy with a start cell moved, as it must"; \
	else echo "frozen check failed the copy for another reason, see $(2)/frozen_bad/run.log"; exit 1; fi

.PHONY: mask-frozen-bad-rfi mask-frozen-bad-grade

mask-frozen-bad-rfi:
	@$(call mask_frozen_bad,signoff/$(DESIGN)_rfi_mask.toml,$(MASK_ECO_RFI))

mask-frozen-bad-grade:
	@$(call mask_frozen_bad,signoff/$(DESIGN)_150_mask.toml,$(MASK_ECO_GRADE))
