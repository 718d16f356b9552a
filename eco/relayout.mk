# ---------------------------------------------------------------------------
# relayout.mk    Release 1.6: final revision and grade laid out again
# ---------------------------------------------------------------------------

# Release 1.6 lays out the final revision with the status bits, and its
# 150 MHz grade, from their RTL copy, in the base's floorplan DEF: the same
# outline, rows, pins, pin order, macro placement and supply grid as every
# earlier layout. The final revision takes the settings of release 1.2
# (flow/recover.tcl), the grade those of release 1.3 (flow/spol_150.tcl).
# The grade's netlist is the final revision's, synthesized with its
# constraints.
RELAYOUT_RFI   := build/$(DESIGN)_rfi_relayout
RELAYOUT_GRADE := build/$(DESIGN)_150_relayout

RFI_RELAYOUT_MAKE   = $(call recover_make,$(RELAYOUT_RFI)) RTL_FILES="$(FLAG_SOURCES)"
GRADE_RELAYOUT_MAKE = $(call grade_make,$(RELAYOUT_GRADE)) RTL_FILES="$(FLAG_SOURCES)" SYNTH_SDC=$(RFI_SDC)

.PHONY: rfi-relayout-final grade-relayout-final

rfi-relayout-final: $(FLAG_LIST) $(BASE_FLOORPLAN)
	$(RFI_RELAYOUT_MAKE) final

grade-relayout-final: $(FLAG_LIST) $(BASE_FLOORPLAN)
	$(GRADE_RELAYOUT_MAKE) final

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

.PHONY: rfi-relayout-views grade-relayout-views

rfi-relayout-views: rfi-relayout-final
	$(RFI_RELAYOUT_MAKE) VIEW_SHIFT_SDC=$(METAL_ECO_SDC) views views-check

grade-relayout-views: grade-relayout-final
	$(GRADE_RELAYOUT_MAKE) VIEW_SHIFT_SDC=$(METAL_ECO_SDC) views views-check

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# Macros, pins, outline and grid of a layout against the base's floorplan
# DEF, from which every layout starts; $(1): layout folder
relayout_frozen = test -f $(BASE_FLOORPLAN) || { echo "frozen check: no floorplan DEF at $(BASE_FLOORPLAN)"; exit 1; }; \
	python3 scripts/check_frozen.py $(BASE_FLOORPLAN) $(1)/final/$(DESIGN).def --lef $(RFI_FROZEN_LEFS) \
	  | tee $(1)/final/check_frozen.log

# The same check on copies with a macro moved, two pins swapped or a strap
# moved must fail
relayout_frozen_bad = for fault in move_macro swap_pins move_strap; do \
	  if python3 scripts/check_frozen.py $(BASE_FLOORPLAN) $(1)/final/$(DESIGN).def --lef $(RFI_FROZEN_LEFS) \
	       --corrupt $$fault > $(1)/final/check_frozen_$$fault.log; then \
	    echo "frozen check passed a copy with $$fault"; exit 1; \
	  else echo "frozen check failed the copy with $$fault, as it must"; fi; \
	done

# No net that the router's estimate flags. The check failed on both
# revisions' release 1.1 layouts, which no longer build from this RTL
# (runs signoff_05 and signoff_06), so it has no must-fail copy here.
relayout_noise = $(call metal_eco_noise,$(1),$(1),after) && \
	if $(call recover_noise_none,$(1)); then echo "noise estimate: no net flagged on $(1)"; \
	else echo "noise estimate: nets flagged on $(1)"; exit 1; fi

# Coefficient memories reached from no register with an asynchronous clear
# or set, in the synthesized and the layout netlist; $(1): layout folder
relayout_macro_reset = $(call macro_reset_check,$(1)/1_synth/$(DESIGN).v,$(1)/checks/macro_reset/synth.log) && \
	$(call macro_reset_check,$(1)/checks/scan/$(DESIGN).v,$(1)/checks/macro_reset/layout.log) && \
	$(call macro_reset_bad,$(1)/1_synth/$(DESIGN).v,$(1)/checks/macro_reset/synth_bad.log)

# $(1): layout folder, $(2): sign-off run, $(3): functional constraints,
# $(4): layout settings, $(5): RTL files, $(6): reset bench
define relayout_scripts
	SDC_FILE=$(abspath $(3)) $(call METAL_ECO_CHECKS,$(1),$(1),$(2)) RESET_BENCH=$(6) RTL_FILES="$(5)" \
	  CLOCK_SLEW_MODES="func:$(3) shift:$(METAL_ECO_SDC)" CLOCK_SLEW_BAD_MODE=func:$(3) \
	  check-reset check-reset-netlist check-scan check-scan-bad check-clock-slew check-clock-slew-bad
	@$(call relayout_macro_reset,$(1))
	python3 scripts/correlate_slack.py --flow $(1)/final --signoff build/signoff/$(2)/timing/func \
	  --limit 0.030 | tee $(1)/final/correlation.txt
	SDC_FILE=$(abspath $(3)) $(call recover_floorplan,$(1),$(RFI_UTILIZATION))
	$(call shift_timing,$(1),build/signoff/$(2)/parasitics,$(1)/final)
	@$(call shift_timing_bad,$(1),build/signoff/$(2)/parasitics,$(1)/final)
	@$(call relayout_frozen,$(1))
	@$(call relayout_frozen_bad,$(1))
	SDC_FILE=$(abspath $(3)) $(MAKE) --no-print-directory hold-cells FLOW_SETTINGS_FILE=$(4) \
	  HOLD_LAYOUT=$(1)/final/$(DESIGN).odb HOLD_SPEF=build/signoff/$(2)/parasitics/fast_1p32V_m40C.spef \
	  HOLD_REPORT=$(1)/final/hold_cells.rpt
	@SDC_FILE=$(abspath $(3)) $(call relayout_noise,$(1))
endef

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The feed points come from the layout's own DEF before each command
.PHONY: signoff-command-rfi-relayout signoff-command-grade-relayout signoff-scripts-rfi-relayout signoff-scripts-grade-relayout \
        rfi-relayout-signoff grade-relayout-signoff

signoff-command-rfi-relayout signoff-scripts-rfi-relayout: export SDC_FILE := $(abspath $(RFI_SDC))
signoff-command-grade-relayout signoff-scripts-grade-relayout: export SDC_FILE := $(abspath $(GRADE_SDC))

signoff-command-rfi-relayout:
	python3 scripts/power_sources.py $(RELAYOUT_RFI)/final/$(DESIGN).def signoff/$(DESIGN)_rfi_relayout_power.toml \
	  --window stream_start_ns stream_end_ns
	signoff run signoff/$(DESIGN)_rfi_relayout.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-command-grade-relayout:
	python3 scripts/power_sources.py $(RELAYOUT_GRADE)/final/$(DESIGN).def signoff/$(DESIGN)_150_relayout_power.toml \
	  --window stream_start_ns stream_end_ns
	signoff run signoff/$(DESIGN)_150_relayout.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-scripts-rfi-relayout:
	$(call relayout_scripts,$(RELAYOUT_RFI),$(DESIGN)_rfi_relayout,$(RFI_SDC),$(RECOVER_SETTINGS),$(FLAG_SOURCES),$(FLAG_RESET_BENCH))

signoff-scripts-grade-relayout:
	$(call relayout_scripts,$(RELAYOUT_GRADE),$(DESIGN)_150_relayout,$(GRADE_SDC),$(GRADE_SETTINGS),$(FLAG_SOURCES),$(FLAG_RESET_BENCH))

rfi-relayout-signoff: rfi-relayout-views flag-bench-files
	$(MAKE) --no-print-directory signoff-command-rfi-relayout
	$(MAKE) --no-print-directory signoff-scripts-rfi-relayout

grade-relayout-signoff: grade-relayout-views flag-bench-files
	$(MAKE) --no-print-directory signoff-command-grade-relayout
	$(MAKE) --no-print-directory signoff-scripts-grade-relayout

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

# The final revision's routed layout, 640 pixels wide in 64 colours, for
# the README
.PHONY: rfi-relayout-picture

rfi-relayout-picture: rfi-relayout-final
	$(MAKE) --no-print-directory picture BUILD=$(RELAYOUT_RFI) RESULTS_DIR=$(abspath $(RELAYOUT_RFI)) PICTURE_STAGE=final
	convert $(RELAYOUT_RFI)/final/$(DESIGN).png -resize 640x -colors 64 doc/images/spol_rfi_relayout.png

# ---------------------------------------------------------------------------
# Port register skew for the integration notes
# ---------------------------------------------------------------------------

# Mean clock arrival and the arrival at the port registers of each layout,
# at each corner, with the parasitics of its sign-off run
.PHONY: relayout-port-skew

relayout-port-skew:
	$(call recover_port_skew,$(RECOVER_BASE),$(DESIGN)_recover)
	$(call recover_port_skew,$(RELAYOUT_RFI),$(DESIGN)_rfi_relayout)
	export SDC_FILE=$(abspath $(GRADE_SDC)); $(call recover_port_skew,$(RELAYOUT_GRADE),$(DESIGN)_150_relayout)
