# ---------------------------------------------------------------------------
# metal_eco.mk    Metal-only ECO of both released revisions
# ---------------------------------------------------------------------------

# Release 1.1 rewires the reset nets of each release 1.0 layout and times
# shift and capture together. The 1.0 flow builds the start databases as
# before, and each ECO works in its own folder from a copy of nothing but
# their final database and parasitics.
METAL_ECO_SDC := constraints/$(DESIGN)_shift_capture.sdc

.PHONY: metal-eco rfi-metal-eco metal-eco-signoff rfi-metal-eco-signoff

# ---------------------------------------------------------------------------
# Layout, extraction and GDS
# ---------------------------------------------------------------------------

# $(1): prefix of the targets, $(2): release 1.0 build folder, $(3): ECO
# build folder, $(4): the 1.0 final database's prerequisite
define metal_eco_layout
$(3)/stamps/metal_eco.sha256: $(4) FORCE
	$$(call refresh,$(2)/final/$(DESIGN).odb $(2)/final/$(DESIGN)_slow.spef $(2)/final/$(DESIGN)_fast.spef \
	  flow/config.tcl flow/metal_eco.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl,$$(LAYOUT_SETTINGS))

$(3)/final/$(DESIGN).odb: $(3)/stamps/metal_eco.sha256
	mkdir -p $(3)/metal_eco
	METAL_ECO_SOURCE=$(abspath $(2))/final/$(DESIGN).odb \
	METAL_ECO_SPEF_SLOW=$(abspath $(2))/final/$(DESIGN)_slow.spef \
	METAL_ECO_SPEF_FAST=$(abspath $(2))/final/$(DESIGN)_fast.spef RESULTS_DIR=$(abspath $(3)) \
	  $$(call LAYOUT_COMMAND,$(3)/metal_eco/metal_eco.log) flow/metal_eco.tcl > /dev/null
	@grep -h '^metal eco' $(3)/metal_eco/metal_eco.log

$(3)/final/$(DESIGN)_slow.spef: $(3)/final/$(DESIGN).odb
	RESULTS_DIR=$(abspath $(3)) EXTRACT_STAGE=final $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	  -log $(3)/final/extracted_timing.log flow/extracted_timing.tcl > /dev/null
	@grep -h '^functional' $(3)/final/extracted_timing.log

$(3)/final/$(DESIGN).gds: $(3)/final/$(DESIGN).odb
	klayout -zz -r flow/gds.py -rd results=$(abspath $(3)) > $(3)/final/gds.log 2>&1

$(1): $(3)/final/$(DESIGN)_slow.spef $(3)/final/$(DESIGN).gds
endef

METAL_ECO_BASE := build/$(DESIGN)_metal_eco
METAL_ECO_RFI  := build/$(DESIGN)_rfi_metal_eco

$(eval $(call metal_eco_layout,metal-eco,$(BUILD),$(METAL_ECO_BASE),$(FINAL_GDS) $(FINAL_SPEF)))
$(eval $(call metal_eco_layout,rfi-metal-eco,$(RFI_BUILD),$(METAL_ECO_RFI),rfi-final))

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# The view rules of the base run in the ECO's folder. The ECO's database and
# parasitics are given as made (-o), so that make does not build them there.
metal_eco_views = $(MAKE) --no-print-directory BUILD=$(abspath $(1)) RESULTS_DIR=$(abspath $(1)) \
                  VIEW_SHIFT_SDC=$(METAL_ECO_SDC) -o $(abspath $(1))/final/$(DESIGN).odb \
                  -o $(abspath $(1))/final/$(DESIGN)_slow.spef views views-check

.PHONY: metal-eco-views rfi-metal-eco-views

metal-eco-views: metal-eco
	$(call metal_eco_views,$(METAL_ECO_BASE))

rfi-metal-eco-views: rfi-metal-eco
	$(call metal_eco_views,$(METAL_ECO_RFI))

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# Router's coupling estimate on the 1.0 layout and on the ECO's
metal_eco_noise = $(MAKE) --no-print-directory noise-estimate NOISE_LAYOUT=$(2)/final/$(DESIGN).odb \
                  NOISE_SPEF_SLOW=$(2)/final/$(DESIGN)_slow.spef NOISE_SPEF_FAST=$(2)/final/$(DESIGN)_fast.spef \
                  NOISE_DIR=$(1)/noise_$(3) RESULTS_DIR=$(abspath $(2))

# Shift and capture at slow and fast with the ECO's shift constraints, on
# the sign-off run's parasitics
shift_timing = for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  name=$${corner%%:*}; \
	  SHIFT_CORNER=$$name SHIFT_LAYOUT=$(1)/final/$(DESIGN).def SHIFT_SPEF=$(2)/$${corner\#*:}.spef \
	  SHIFT_SDC=$(METAL_ECO_SDC) SHIFT_REPORT=$(3)/shift_$$name.rpt \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(3)/shift_$$name.log scripts/shift_timing.tcl > /dev/null 2>&1; \
	  grep -h '^SHIFT' $(3)/shift_$$name.log || { echo "SHIFT $$name FAIL: no verdict, see $(3)/shift_$$name.log"; exit 1; }; \
	  grep -q "^SHIFT $$name PASS" $(3)/shift_$$name.log || exit 1; \
	done

# The same timing with 30 ns of setup uncertainty must fail
shift_timing_bad = if SHIFT_CORNER=slow SHIFT_LAYOUT=$(1)/final/$(DESIGN).def SHIFT_SPEF=$(2)/slow_1p08V_125C.spef \
	  SHIFT_SDC=$(METAL_ECO_SDC) SHIFT_REPORT=$(3)/shift_bad.rpt SHIFT_CORRUPT=uncertainty \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(3)/shift_bad.log scripts/shift_timing.tcl > /dev/null 2>&1; then \
	  echo "shift timing passed 30 ns of setup uncertainty"; exit 1; \
	else grep -h '^SHIFT' $(3)/shift_bad.log; echo "shift timing failed 30 ns of setup uncertainty, as it must"; fi

# The floorplan check reads the grid DEF of the layout's own folder
# and $(3) sets the utilization band
metal_eco_floorplan = mkdir -p $(2)/3_pdn && cp $(1)/3_pdn/$(DESIGN).def $(2)/3_pdn/$(DESIGN).def && \
	$(3) RESULTS_DIR=$(abspath $(2)) CHECK_STAGE=final $(call LAYOUT_COMMAND,$(2)/final/check_floorplan.log) \
	  scripts/check_floorplan.tcl

METAL_ECO_CHECKS = $(MAKE) --no-print-directory CHECKS=$(2)/checks RESULTS_DIR=$(abspath $(2)) \
                   SCAN_LAYOUT=$(2)/final/$(DESIGN).odb RESET_NETLIST=$(1)/1_synth/$(DESIGN).v \
                   CLOCK_SLEW_LAYOUT=$(2)/final/$(DESIGN).def CLOCK_SLEW_SPEF=build/signoff/$(3)/parasitics \
                   CLOCK_SLEW_MODES="func:constraints/$(DESIGN)_func.sdc shift:$(METAL_ECO_SDC)"

# Wiring, drivers and coupling of the reset nets on a layout, with the
# router's flagged nets named; the aggressors' edges come from the fast corner
FAST_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

reset_diagnosis = mkdir -p $(2) && \
	nets=$$(awk '/^net /{print $$2}' $(3) | paste -sd, -); \
	python3 scripts/reset_nets.py $(1)/final/$(DESIGN).def $(1)/final/$(DESIGN)_fast.spef --nets "$$nets" \
	  --aggressors $(2)/aggressors.txt > /dev/null && \
	AGGRESSOR_LAYOUT=$(1)/final/$(DESIGN).def AGGRESSOR_SPEF=$(1)/final/$(DESIGN)_fast.spef \
	AGGRESSOR_LIST=$(2)/aggressors.txt AGGRESSOR_EDGES=$(2)/edges.txt \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(2)/aggressors.log scripts/reset_aggressors.tcl > /dev/null && \
	python3 scripts/reset_nets.py $(1)/final/$(DESIGN).def $(1)/final/$(DESIGN)_fast.spef --nets "$$nets" \
	  --liberty $(FAST_CELL_LIB) --edges $(2)/edges.txt --csv $(2)/reset_nets.csv > $(2)/reset_nets.txt && \
	head -1 $(2)/reset_nets.txt

.PHONY: metal-eco-diagnosis

metal-eco-diagnosis: metal-eco rfi-metal-eco
	$(call metal_eco_noise,$(METAL_ECO_BASE),$(BUILD),before)
	$(call metal_eco_noise,$(METAL_ECO_RFI),$(RFI_BUILD),before)
	$(call reset_diagnosis,$(BUILD),$(METAL_ECO_BASE)/diagnosis,$(METAL_ECO_BASE)/noise_before/noise.txt)
	$(call reset_diagnosis,$(RFI_BUILD),$(METAL_ECO_RFI)/diagnosis,$(METAL_ECO_RFI)/noise_before/noise.txt)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

metal-eco-signoff: metal-eco metal-eco-views power-sources
	signoff run signoff/$(DESIGN)_metal_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(call METAL_ECO_CHECKS,$(BUILD),$(METAL_ECO_BASE),$(DESIGN)_metal_eco) \
	  check-reset check-reset-netlist check-scan check-clock-slew check-clock-slew-bad
	python3 scripts/correlate_slack.py --flow $(METAL_ECO_BASE)/final --signoff build/signoff/$(DESIGN)_metal_eco/timing/func \
	  --limit 0.030 | tee $(METAL_ECO_BASE)/final/correlation.txt
	$(call metal_eco_floorplan,$(BUILD),$(METAL_ECO_BASE))
	$(call shift_timing,$(METAL_ECO_BASE),build/signoff/$(DESIGN)_metal_eco/parasitics,$(METAL_ECO_BASE)/final)
	@$(call shift_timing_bad,$(METAL_ECO_BASE),build/signoff/$(DESIGN)_metal_eco/parasitics,$(METAL_ECO_BASE)/final)
	$(call metal_eco_noise,$(METAL_ECO_BASE),$(BUILD),before)
	$(call metal_eco_noise,$(METAL_ECO_BASE),$(METAL_ECO_BASE),after)

rfi-metal-eco-signoff: rfi-metal-eco rfi-metal-eco-views rfi-bench-files
	@$(RFI_POWER_SOURCES)
	signoff run signoff/$(DESIGN)_rfi_metal_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(call METAL_ECO_CHECKS,$(RFI_BUILD),$(METAL_ECO_RFI),$(DESIGN)_rfi_metal_eco) RESET_BENCH=$(RFI_RESET_BENCH) \
	  RTL_FILES="$(RFI_SOURCES)" check-reset check-reset-netlist check-scan check-clock-slew
	python3 scripts/correlate_slack.py --flow $(METAL_ECO_RFI)/final --signoff build/signoff/$(DESIGN)_rfi_metal_eco/timing/func \
	  --limit 0.030 | tee $(METAL_ECO_RFI)/final/correlation.txt
	$(call metal_eco_floorplan,$(RFI_BUILD),$(METAL_ECO_RFI),$(RFI_UTILIZATION))
	$(call shift_timing,$(METAL_ECO_RFI),build/signoff/$(DESIGN)_rfi_metal_eco/parasitics,$(METAL_ECO_RFI)/final)
	$(MAKE) --no-print-directory RFI_FINAL_DEF=$(METAL_ECO_RFI)/final/$(DESIGN).def RFI_BUILD=$(METAL_ECO_RFI) rfi-frozen-bad
	$(call metal_eco_noise,$(METAL_ECO_RFI),$(RFI_BUILD),before)
	$(call metal_eco_noise,$(METAL_ECO_RFI),$(METAL_ECO_RFI),after)
