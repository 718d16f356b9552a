# ---------------------------------------------------------------------------
# spol_150.mk    The 150 MHz grade of the final revision
# ---------------------------------------------------------------------------

# The grade is the final revision with its clocks at 150 MHz (clk) and
# 75 MHz (aclk). It is laid out in the final revision's release 1.2
# footprint: the same floorplan DEF of the base as the final revision's
# layout started from, so outline, rows, pins, pin order, macro placement
# and supply grid are those of that layout, which the frozen checks confirm.

GRADE_SDC      := constraints/spol_150_func.sdc
GRADE_SETTINGS := $(CURDIR)/flow/spol_150.tcl
GRADE_RELEASED := build/spol_rfi_recover/1_synth/spol.v

# $(1): build folder, then the rest of the command line. The layout stages
# read the grade's constraints, in their digests (FUNC_SDC) and in the
# scripts (SDC_FILE).
grade_make = SDC_FILE=$(abspath $(GRADE_SDC)) $(MAKE) --no-print-directory BUILD=$(abspath $(1)) RESULTS_DIR=$(abspath $(1)) \
             FUNC_SDC=$(GRADE_SDC) FLOW_SETTINGS_FILE=$(GRADE_SETTINGS) FLOW_SETTINGS_INPUTS=$(RECOVER_SETTINGS) \
             FLOORPLAN_SCRIPT=floorplan_frozen PDN_SCRIPT=pdn_frozen FROZEN_FLOORPLAN=$(abspath $(BASE_FLOORPLAN)) \
             ECO_SPEF_SLOW=$(abspath $(1))/6_route/$(DESIGN)_slow.spef ECO_SPEF_FAST=$(abspath $(1))/6_route/$(DESIGN)_fast.spef

# ---------------------------------------------------------------------------
# Trial: the released netlist at the grade's clock
# ---------------------------------------------------------------------------

# The final revision's release 1.2 netlist, placed in the frozen floorplan
# with the grade's constraints and layout settings: scan flops, clock gates,
# derates and uncertainty as in the layout. Its failing paths, by unit and
# by logic depth, choose the RTL cuts. The netlist is copied and not
# synthesized again (-o keeps make from rebuilding it).
GRADE_TRIAL       := build/spol_150_trial
GRADE_TRIAL_STAGE ?= place

.PHONY: grade-trial grade-trial-paths

grade-trial: $(BASE_FLOORPLAN)
	test -f $(GRADE_RELEASED) || { echo "grade trial: no released netlist at $(GRADE_RELEASED); run make rfi-recover-final"; exit 1; }
	mkdir -p $(GRADE_TRIAL)/1_synth
	cmp -s $(GRADE_RELEASED) $(GRADE_TRIAL)/1_synth/$(DESIGN).v || cp $(GRADE_RELEASED) $(GRADE_TRIAL)/1_synth/$(DESIGN).v
	$(call grade_make,$(GRADE_TRIAL)) RTL_FILES="$(RFI_SOURCES)" -o $(abspath $(GRADE_TRIAL))/1_synth/$(DESIGN).v $(GRADE_TRIAL_STAGE)

# Failing paths of a placed grade layout by unit and by logic depth;
# GRADE_PATHS_STAGE names the stage
GRADE_PATHS_STAGE ?= 4_place
GRADE_PATHS_DIR   ?= $(GRADE_TRIAL)

grade-trial-paths:
	PATHS_LAYOUT=$(abspath $(GRADE_PATHS_DIR))/$(GRADE_PATHS_STAGE)/$(DESIGN).odb PATHS_SDC=$(abspath $(GRADE_SDC)) \
	PATHS_REPORT=$(abspath $(GRADE_PATHS_DIR))/$(GRADE_PATHS_STAGE)/failing_paths.rpt \
	  $(call LAYOUT_COMMAND,$(GRADE_PATHS_DIR)/$(GRADE_PATHS_STAGE)/failing_paths.log) scripts/failing_paths.tcl
	cat $(GRADE_PATHS_DIR)/$(GRADE_PATHS_STAGE)/failing_paths.rpt

# ---------------------------------------------------------------------------
# The grade's layout
# ---------------------------------------------------------------------------

# The grade's netlist is synthesized from the final revision's RTL copy
# with the final revision's constraints, so it equals that revision's
# netlist. Synthesis at 6.666 ns added 5,656 cells (55.96% utilization at
# placement against 53.67%) and placed no better after the clock tree
# (run spol_150_trial), so the layout's repair meets the grade's clock.
GRADE_BUILD   := build/spol_150
GRADE_SOURCES  = $(RFI_SOURCES)
GRADE_MAKE     = $(call grade_make,$(GRADE_BUILD)) RTL_FILES="$(GRADE_SOURCES)" SYNTH_SDC=$(RFI_SDC)

.PHONY: grade-bench grade-synth grade-place grade-cts grade-route grade-final

# Lock, design, testbench at the grade's period, coverage and mutants
grade-bench: rfi-bench-files
	signoff run signoff/spol_150.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(GRADE_BUILD)/bench

grade-synth: $(RFI_LIST)
	$(GRADE_MAKE) synth

grade-place grade-cts grade-route grade-final: grade-%: $(RFI_LIST) $(BASE_FLOORPLAN)
	$(GRADE_MAKE) $*

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

.PHONY: grade-views

grade-views: grade-final
	$(GRADE_MAKE) VIEW_SHIFT_SDC=$(METAL_ECO_SDC) views views-check

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The sign-off configuration names the final revision's release 1.2 layout
# as its frozen start, and the noise estimate's must-fail run reads the
# final revision's release 1.1 layout, so both are built first.
GRADE_POWER    := signoff/spol_150_power.toml
GRADE_RUN      := build/signoff/spol_150
GRADE_CHECKS    = $(call METAL_ECO_CHECKS,$(GRADE_BUILD),$(GRADE_BUILD),spol_150) \
                  RESET_BENCH=$(RFI_RESET_BENCH) RTL_FILES="$(RFI_SOURCES)" \
                  CLOCK_SLEW_MODES="func:$(GRADE_SDC) shift:$(METAL_ECO_SDC)" CLOCK_SLEW_BAD_MODE=func:$(GRADE_SDC)

.PHONY: grade-signoff signoff-150

grade-signoff: grade-final grade-views rfi-bench-files rfi-recover-final rfi-metal-eco
	python3 scripts/power_sources.py $(GRADE_BUILD)/final/$(DESIGN).def $(GRADE_POWER)
	signoff run signoff/spol_150.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	SDC_FILE=$(abspath $(GRADE_SDC)) $(GRADE_CHECKS) \
	  check-reset check-reset-netlist check-scan check-clock-slew check-clock-slew-bad
	python3 scripts/correlate_slack.py --flow $(GRADE_BUILD)/final --signoff $(GRADE_RUN)/timing/func \
	  --limit 0.030 | tee $(GRADE_BUILD)/final/correlation.txt
	SDC_FILE=$(abspath $(GRADE_SDC)) $(call recover_floorplan,$(GRADE_BUILD),$(RFI_UTILIZATION))
	$(call shift_timing,$(GRADE_BUILD),$(GRADE_RUN)/parasitics,$(GRADE_BUILD)/final)
	@$(call shift_timing_bad,$(GRADE_BUILD),$(GRADE_RUN)/parasitics,$(GRADE_BUILD)/final)
	@$(call recover_frozen,$(GRADE_BUILD),$(RECOVER_RFI))
	@$(call recover_frozen_bad,$(GRADE_BUILD),$(RECOVER_RFI))
	SDC_FILE=$(abspath $(GRADE_SDC)) $(MAKE) --no-print-directory hold-cells FLOW_SETTINGS_FILE=$(GRADE_SETTINGS) \
	  HOLD_LAYOUT=$(GRADE_BUILD)/final/$(DESIGN).odb HOLD_SPEF=$(GRADE_RUN)/parasitics/fast_1p32V_m40C.spef \
	  HOLD_REPORT=$(GRADE_BUILD)/final/hold_cells.rpt
	@SDC_FILE=$(abspath $(GRADE_SDC)) $(call recover_noise,$(GRADE_BUILD),$(METAL_ECO_RFI))

signoff-150: grade-signoff
	@echo "the 150 MHz grade signed off"

# Clock arrival at the port registers of the grade's layout
.PHONY: grade-port-skew

grade-port-skew:
	export SDC_FILE=$(abspath $(GRADE_SDC)); $(call recover_port_skew,$(GRADE_BUILD),spol_150)

# Clock arrival, edge, levels and read and input slack of the 512-word
# SRAMs at slow, with the sign-off run's parasitics
.PHONY: grade-sram-schedule

grade-sram-schedule:
	SDC_FILE=$(abspath $(GRADE_SDC)) SCHEDULE_LAYOUT=$(abspath $(GRADE_BUILD))/final/$(DESIGN).def \
	SCHEDULE_SPEF=$(abspath $(GRADE_RUN))/parasitics/slow_1p08V_125C.spef \
	SCHEDULE_REPORT=$(abspath $(GRADE_BUILD))/final/sram_schedule.rpt \
	  $(call LAYOUT_COMMAND,$(GRADE_BUILD)/final/sram_schedule.log) scripts/sram_schedule.tcl > /dev/null \
	  || { grep -h 'SRAM SCHEDULE FAIL\|Error\|ERROR' $(GRADE_BUILD)/final/sram_schedule.log; exit 1; }
	cat $(GRADE_BUILD)/final/sram_schedule.rpt
