# ---------------------------------------------------------------------------
# recover.mk    Layout of the base with the release 1.2 settings
# ---------------------------------------------------------------------------

# The base is laid out from its RTL in the floorplan, pins, macro placement
# and grid of its own floorplan DEF, with the layout settings of
# flow/recover.tcl, which release 1.2 introduced. This is the base's
# release layout. The final revision's target here lays out its release 1.2
# RTL, without the mask and status patches; release 1.6 lays out the final
# revision in eco/relayout.mk.

RECOVER_SETTINGS := $(CURDIR)/flow/recover.tcl
RECOVER_BASE     := build/$(DESIGN)_recover
RECOVER_RFI      := build/$(DESIGN)_rfi_recover

# $(1): build folder, then the rest of the command line
recover_make = $(MAKE) --no-print-directory BUILD=$(abspath $(1)) RESULTS_DIR=$(abspath $(1)) \
               FLOW_SETTINGS_FILE=$(RECOVER_SETTINGS) \
               FLOORPLAN_SCRIPT=floorplan_frozen PDN_SCRIPT=pdn_frozen FROZEN_FLOORPLAN=$(abspath $(BASE_FLOORPLAN)) \
               ECO_SPEF_SLOW=$(abspath $(1))/6_route/$(DESIGN)_slow.spef ECO_SPEF_FAST=$(abspath $(1))/6_route/$(DESIGN)_fast.spef

RECOVER_MAKE     = $(call recover_make,$(RECOVER_BASE))
RFI_RECOVER_MAKE = $(call recover_make,$(RECOVER_RFI)) RTL_FILES="$(RFI_SOURCES)"

.PHONY: recover-final rfi-recover-final recover-views rfi-recover-views

recover-final: $(BASE_FLOORPLAN)
	$(RECOVER_MAKE) final

rfi-recover-final: $(RFI_LIST) $(BASE_FLOORPLAN)
	$(RFI_RECOVER_MAKE) final

recover-views: recover-final
	$(RECOVER_MAKE) VIEW_SHIFT_SDC=$(METAL_ECO_SDC) views views-check

rfi-recover-views: rfi-recover-final
	$(RFI_RECOVER_MAKE) VIEW_SHIFT_SDC=$(METAL_ECO_SDC) views views-check

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# Macros, pins, outline and grid of a 1.2 layout against its revision's
# release 1.1 layout; $(1): 1.2 folder, $(2): 1.1 folder
recover_frozen = test -f $(2)/final/$(DESIGN).def || { echo "frozen check: no release 1.1 layout at $(2)"; exit 1; }; \
	python3 scripts/check_frozen.py $(2)/final/$(DESIGN).def $(1)/final/$(DESIGN).def --lef $(RFI_FROZEN_LEFS) \
	  | tee $(1)/final/check_frozen.log

# The same check on copies with a macro moved, two pins swapped or a strap
# moved must fail
recover_frozen_bad = for fault in move_macro swap_pins move_strap; do \
	  if python3 scripts/check_frozen.py $(2)/final/$(DESIGN).def $(1)/final/$(DESIGN).def --lef $(RFI_FROZEN_LEFS) \
	       --corrupt $$fault > $(1)/final/check_frozen_$$fault.log; then \
	    echo "frozen check passed a copy with $$fault"; exit 1; \
	  else echo "frozen check failed the copy with $$fault, as it must"; fi; \
	done

# Utilization and the other floorplan targets on the layout's own grid DEF;
# $(2) sets the utilization band
recover_floorplan = $(2) RESULTS_DIR=$(abspath $(1)) CHECK_STAGE=final \
	$(call LAYOUT_COMMAND,$(1)/final/check_floorplan.log) scripts/check_floorplan.tcl

# No net that the router's estimate flags, on the 1.2 layout; the same check
# on the release 1.1 layout, which has one, must fail. $(1): layout folder
recover_noise_none = grep -qx 'flagged 0' $(1)/noise_after/noise.txt

recover_noise = $(call metal_eco_noise,$(1),$(1),after) && \
	if $(call recover_noise_none,$(1)); then echo "noise estimate: no net flagged on $(1)"; \
	else echo "noise estimate: nets flagged on $(1)"; exit 1; fi && \
	$(call metal_eco_noise,$(2),$(2),after) && \
	if $(call recover_noise_none,$(2)); then echo "noise check passed release 1.1 ($(2)), which has a flagged net"; exit 1; \
	else echo "noise check failed release 1.1 ($(2)), as it must"; fi

# Hold cells by endpoint class on the 1.2 layout, with the fast parasitics of
# its sign-off run
recover_hold_cells = $(MAKE) --no-print-directory hold-cells FLOW_SETTINGS_FILE=$(RECOVER_SETTINGS) HOLD_LAYOUT=$(1)/final/$(DESIGN).odb \
	HOLD_SPEF=build/signoff/$(2)/parasitics/fast_1p32V_m40C.spef HOLD_REPORT=$(1)/final/hold_cells.rpt

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

.PHONY: recover-signoff rfi-recover-signoff

recover-signoff: recover-final recover-views recover-power-sources
	signoff run signoff/$(DESIGN)_recover.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(RECOVER_SCRIPTS)

# Feed points of the drop check from the layout's own DEF
.PHONY: recover-power-sources

recover-power-sources: recover-final
	python3 scripts/power_sources.py $(RECOVER_BASE)/final/$(DESIGN).def signoff/$(DESIGN)_power.toml

# The same steps without their prerequisites, for a make that has built
# every layout first and runs the commands side by side
.PHONY: signoff-command-recover signoff-scripts-recover

signoff-command-recover:
	signoff run signoff/$(DESIGN)_recover.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-scripts-recover:
	$(RECOVER_SCRIPTS)

define RECOVER_SCRIPTS
	$(call METAL_ECO_CHECKS,$(RECOVER_BASE),$(RECOVER_BASE),$(DESIGN)_recover) \
	  check-reset check-reset-netlist check-scan check-scan-bad check-clock-slew check-clock-slew-bad
	@$(call relayout_macro_reset,$(RECOVER_BASE))
	python3 scripts/correlate_slack.py --flow $(RECOVER_BASE)/final --signoff build/signoff/$(DESIGN)_recover/timing/func \
	  --limit 0.030 | tee $(RECOVER_BASE)/final/correlation.txt
	$(call recover_floorplan,$(RECOVER_BASE),CHECK_OPEN="$(BASE_FLOORPLAN_OPEN)")
	$(call shift_timing,$(RECOVER_BASE),build/signoff/$(DESIGN)_recover/parasitics,$(RECOVER_BASE)/final)
	@$(call shift_timing_bad,$(RECOVER_BASE),build/signoff/$(DESIGN)_recover/parasitics,$(RECOVER_BASE)/final)
	@$(call relayout_frozen,$(RECOVER_BASE))
	@$(call relayout_frozen_bad,$(RECOVER_BASE))
	$(call recover_hold_cells,$(RECOVER_BASE),$(DESIGN)_recover)
	@$(call relayout_noise,$(RECOVER_BASE))
endef

rfi-recover-signoff: rfi-recover-final rfi-recover-views rfi-bench-files rfi-metal-eco
	@$(RFI_POWER_SOURCES)
	signoff run signoff/$(DESIGN)_rfi_recover.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(call METAL_ECO_CHECKS,$(RECOVER_RFI),$(RECOVER_RFI),$(DESIGN)_rfi_recover) RESET_BENCH=$(RFI_RESET_BENCH) \
	  RTL_FILES="$(RFI_SOURCES)" check-reset check-reset-netlist check-scan check-clock-slew
	python3 scripts/correlate_slack.py --flow $(RECOVER_RFI)/final --signoff build/signoff/$(DESIGN)_rfi_recover/timing/func \
	  --limit 0.030 | tee $(RECOVER_RFI)/final/correlation.txt
	$(call recover_floorplan,$(RECOVER_RFI),$(RFI_UTILIZATION))
	$(call shift_timing,$(RECOVER_RFI),build/signoff/$(DESIGN)_rfi_recover/parasitics,$(RECOVER_RFI)/final)
	@$(call recover_frozen,$(RECOVER_RFI),$(METAL_ECO_RFI))
	@$(call recover_frozen_bad,$(RECOVER_RFI),$(METAL_ECO_RFI))
	$(call recover_hold_cells,$(RECOVER_RFI),$(DESIGN)_rfi_recover)
	@$(call recover_noise,$(RECOVER_RFI),$(METAL_ECO_RFI))

# ---------------------------------------------------------------------------
# Port register skew for the integration notes
# ---------------------------------------------------------------------------

# Clock arrival at the registers behind the sample, result and AXI4-Lite
# ports of each 1.2 layout, at each corner, with the parasitics of its
# sign-off run; $(1): layout folder, $(2): sign-off run
recover_port_skew = for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  name=$${corner%%:*}; \
	  PORT_SKEW_LAYOUT=$(1)/final/$(DESIGN).def PORT_SKEW_SPEF=build/signoff/$(2)/parasitics/$${corner\#*:}.spef \
	  PORT_SKEW_CORNER=$$name PORT_SKEW_REPORT=$(1)/final/port_skew_$$name.rpt \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(1)/final/port_skew_$$name.log \
	    scripts/port_skew.tcl > /dev/null 2>&1 || { grep -h 'PORT SKEW FAIL' $(1)/final/port_skew_$$name.log; exit 1; }; \
	  cat $(1)/final/port_skew_$$name.rpt; \
	done

.PHONY: recover-port-skew

recover-port-skew:
	$(call recover_port_skew,$(RECOVER_BASE),$(DESIGN)_recover)
	$(call recover_port_skew,$(RECOVER_RFI),$(DESIGN)_rfi_recover)
