# ---------------------------------------------------------------------------
# flag_eco.mk    Release 1.5: the status ECO on both mask layouts
# ---------------------------------------------------------------------------

# Each ECO starts from nothing but the final database, netlist and
# parasitics of its release 1.4 layout, and uses its spare cells alone.
FLAG_ECO_RFI   := build/$(DESIGN)_rfi_flag_eco
FLAG_ECO_GRADE := build/$(DESIGN)_150_flag_eco
FLAG_METAL_GRADE := build/$(DESIGN)_150_flag_metal

# Registers whose next state the status bits change: the read data bits of
# STATUS[11:8] and of the ID's low byte, and the four new bits. The start
# nets that may be reused lie in the register block's cones.
FLAG_REGISTERS := 'u_ctrl.response_rdata[[]0]$$*' 'u_ctrl.response_rdata[[]1]$$*' 'u_ctrl.response_rdata[[]2]$$*' \
                  'u_ctrl.response_rdata[[]8]$$*' 'u_ctrl.response_rdata[[]9]$$*' 'u_ctrl.response_rdata[[]10]$$*' \
                  'u_ctrl.response_rdata[[]11]$$*' 'u_ctrl.stream_flagged[[]*'
FLAG_REGION    := 'u_ctrl.*'

# A patch joins a register's cone where its estimated slack stays above
# this margin; the wires to the spare cells take the rest
FLAG_PATCH_MARGIN := 0.3
FLAG_PATCH_STAGE  := 0.6

# $(1): target, $(2): start folder, $(3): ECO folder, $(4): the start's
# target, $(5): constraints, $(6): settings file
define flag_eco_layout
$(3)/stamps/flag_timing.sha256: $(4) FORCE
	$$(call refresh,$(2)/final/$(DESIGN).odb $(2)/final/$(DESIGN)_slow.spef $(2)/final/$(DESIGN)_fast.spef \
	  flow/config.tcl flow/flag_timing.tcl $(5) $(6) $(RECOVER_SETTINGS) /opt/signoff/sdc.tcl,$$(LAYOUT_SETTINGS))

$(3)/flag_eco/start_timing.tsv: $(3)/stamps/flag_timing.sha256
	mkdir -p $$(@D)
	FLAG_ECO_SOURCE=$(abspath $(2))/final/$(DESIGN).odb \
	FLAG_ECO_SPEF_SLOW=$(abspath $(2))/final/$(DESIGN)_slow.spef \
	FLAG_ECO_SPEF_FAST=$(abspath $(2))/final/$(DESIGN)_fast.spef FLAG_ECO_TIMING=$(abspath $$@) \
	SDC_FILE=$(abspath $(5)) FLOW_SETTINGS_FILE=$(6) RESULTS_DIR=$(abspath $(3)) \
	  $$(call LAYOUT_COMMAND,$$(@D)/flag_timing.log) flow/flag_timing.tcl > /dev/null
	@grep -h '^flag timing' $$(@D)/flag_timing.log

$(3)/flag_eco/diff.json: $(4) $(3)/flag_eco/start_timing.tsv $(FLAG_NETLIST) scripts/eco_spares.py scripts/eco_cones.py
	mkdir -p $$(@D)
	python3 scripts/eco_spares.py --old $(2)/final/$(DESIGN).v --new $(FLAG_NETLIST) --liberty $$(MASK_LIBERTY) \
	  --registers $$(FLAG_REGISTERS) --region $$(FLAG_REGION) --timing $(3)/flag_eco/start_timing.tsv \
	  --margin $$(FLAG_PATCH_MARGIN) --stage $$(FLAG_PATCH_STAGE) --out $$@ --tcl $$(@D)/diff.tcl | tee $$(@D)/diff.log

$(3)/stamps/flag_eco.sha256: $(4) $(3)/flag_eco/diff.json FORCE
	$$(call refresh,$(2)/final/$(DESIGN).odb $(2)/final/$(DESIGN)_slow.spef $(2)/final/$(DESIGN)_fast.spef \
	  $(3)/flag_eco/diff.tcl flow/config.tcl flow/flag_eco.tcl $(5) $(6) $(RECOVER_SETTINGS) \
	  /opt/signoff/sdc.tcl,$$(LAYOUT_SETTINGS) $$(FLAG_ECO_SETTINGS))

$(3)/final/$(DESIGN).odb: $(3)/stamps/flag_eco.sha256
	mkdir -p $(3)/flag_eco
	FLAG_ECO_SOURCE=$(abspath $(2))/final/$(DESIGN).odb \
	FLAG_ECO_SPEF_SLOW=$(abspath $(2))/final/$(DESIGN)_slow.spef \
	FLAG_ECO_SPEF_FAST=$(abspath $(2))/final/$(DESIGN)_fast.spef \
	FLAG_ECO_DIFF=$(abspath $(3))/flag_eco/diff.tcl $$(FLAG_ECO_SETTINGS) \
	SDC_FILE=$(abspath $(5)) FLOW_SETTINGS_FILE=$(6) RESULTS_DIR=$(abspath $(3)) \
	  $$(call LAYOUT_COMMAND,$(3)/flag_eco/flag_eco.log) flow/flag_eco.tcl > /dev/null \
	  || { grep -h 'Error\|ERROR' $(3)/flag_eco/flag_eco.log | tail -5; exit 1; }
	@grep -h '^flag eco' $(3)/flag_eco/flag_eco.log | tail -4

$(3)/final/$(DESIGN)_slow.spef: $(3)/final/$(DESIGN).odb
	SDC_FILE=$(abspath $(5)) RESULTS_DIR=$(abspath $(3)) EXTRACT_STAGE=final \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) \
	  -log $(3)/final/extracted_timing.log flow/extracted_timing.tcl > /dev/null
	@grep -h '^functional' $(3)/final/extracted_timing.log

$(3)/final/$(DESIGN).gds: $(3)/final/$(DESIGN).odb
	klayout -zz -r flow/gds.py -rd results=$(abspath $(3)) > $(3)/final/gds.log 2>&1

$(1): $(3)/final/$(DESIGN)_slow.spef $(3)/final/$(DESIGN).gds
endef

# Settings of a trial, such as FLAG_ECO_SIDE=detector, reach the script
# and its stamp. The grade's 6.666 ns period takes repeaters on every net
# that a spare cell drives over 0.8 ns of slew, not 1.2 ns.
FLAG_ECO_SETTINGS ?=
$(FLAG_METAL_GRADE)/stamps/flag_eco.sha256 $(FLAG_METAL_GRADE)/final/$(DESIGN).odb: FLAG_ECO_SETTINGS += FLAG_ECO_SLEW_TARGET=0.8

.PHONY: flag-eco-rfi flag-metal-grade

$(eval $(call flag_eco_layout,flag-eco-rfi,$(MASK_ECO_RFI),$(FLAG_ECO_RFI),mask-eco-rfi,$(RFI_SDC),$(RECOVER_SETTINGS)))

# The grade's metal-only ECO, kept as a target for its record (run
# flag_eco_01); the release takes the placement-frozen one of
# eco/flag_grade.mk
$(eval $(call flag_eco_layout,flag-metal-grade,$(MASK_ECO_GRADE),$(FLAG_METAL_GRADE),mask-eco-grade,$(GRADE_SDC),$(GRADE_SETTINGS)))

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

.PHONY: flag-views-rfi flag-views-grade

flag-views-rfi: flag-eco-rfi
	$(call mask_views,$(FLAG_ECO_RFI))

flag-views-grade: flag-eco-grade
	SDC_FILE=$(abspath $(GRADE_SDC)) $(call mask_views,$(FLAG_ECO_GRADE)) FUNC_SDC=$(GRADE_SDC) \
	  FLOW_SETTINGS_FILE=$(GRADE_SETTINGS) FLOW_SETTINGS_INPUTS=$(RECOVER_SETTINGS)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# As for release 1.4: the feed points come from the ECO's DEF and the
# frozen check's exceptions from the ECO's list of changes before the
# command; every project script runs on the ECO layout after it.
# $(1): configuration, $(2): ECO folder, $(3): start folder, $(4): sign-off
# run, $(5): functional constraints, $(6): the start's own start, which
# holds the grid stage, $(7): the own checks, $(8): the frozen item that a
# start cell moved by one site fails
define flag_signoff_command
	python3 scripts/power_sources.py $(2)/final/$(DESIGN).def signoff/$(4)_power.toml --window stream_start_ns stream_end_ns
	python3 scripts/frozen_except.py $(2)/flag_eco/changes.txt --config $(1) --spares ""
	signoff run $(1) -j $(THREADS) $(SIGNOFF_FLAGS)
endef

define flag_signoff_scripts
	SDC_FILE=$(abspath $(5)) $(call METAL_ECO_CHECKS,$(FLAG_BUILD),$(2),$(4)) RESET_BENCH=$(FLAG_RESET_BENCH) \
	  RTL_FILES="$(FLAG_SOURCES)" CLOCK_SLEW_MODES="func:$(5) shift:$(METAL_ECO_SDC)" CLOCK_SLEW_BAD_MODE=func:$(5) \
	  check-reset check-reset-netlist check-clock-slew check-clock-slew-bad
	python3 scripts/correlate_slack.py --flow $(2)/final --signoff build/signoff/$(4)/timing/func \
	  --limit 0.030 | tee $(2)/final/correlation.txt
	$(call $(7),$(2),$(3),$(6))
	$(call shift_timing,$(2),build/signoff/$(4)/parasitics,$(2)/final)
	@$(call shift_timing_bad,$(2),build/signoff/$(4)/parasitics,$(2)/final)
	@$(call recover_frozen,$(2),$(3))
	@$(call recover_frozen_bad,$(2),$(3))
	SDC_FILE=$(abspath $(5)) $(call recover_hold_cells,$(2),$(4))
	@SDC_FILE=$(abspath $(5)) $(call recover_noise,$(2),$(METAL_ECO_RFI))
	@$(call flag_frozen_bad,$(1),$(2),$(8))
endef

.PHONY: flag-signoff-rfi flag-signoff-grade signoff-command-flag-rfi signoff-command-flag-grade \
        signoff-scripts-flag-rfi signoff-scripts-flag-grade

flag-signoff-rfi: flag-eco-rfi flag-views-rfi flag-bench-files rfi-metal-eco
	$(MAKE) --no-print-directory signoff-command-flag-rfi
	$(MAKE) --no-print-directory signoff-scripts-flag-rfi

flag-signoff-grade: flag-eco-grade flag-views-grade flag-bench-files rfi-metal-eco
	$(MAKE) --no-print-directory signoff-command-flag-grade
	$(MAKE) --no-print-directory signoff-scripts-flag-grade

signoff-command-flag-rfi signoff-scripts-flag-rfi: export SDC_FILE := $(abspath $(RFI_SDC))
signoff-command-flag-grade signoff-scripts-flag-grade: export SDC_FILE := $(abspath $(GRADE_SDC))

signoff-command-flag-rfi:
	$(call flag_signoff_command,signoff/$(DESIGN)_rfi_flag.toml,$(FLAG_ECO_RFI),$(MASK_ECO_RFI),$(DESIGN)_rfi_flag,$(RFI_SDC))

signoff-command-flag-grade:
	$(call flag_signoff_command,signoff/$(DESIGN)_150_flag.toml,$(FLAG_ECO_GRADE),$(MASK_ECO_GRADE),$(DESIGN)_150_flag,$(GRADE_SDC))

signoff-scripts-flag-rfi:
	$(call flag_signoff_scripts,signoff/$(DESIGN)_rfi_flag.toml,$(FLAG_ECO_RFI),$(MASK_ECO_RFI),$(DESIGN)_rfi_flag,$(RFI_SDC),$(RECOVER_RFI),flag_checks,base_layers)

signoff-scripts-flag-grade:
	$(call flag_signoff_scripts,signoff/$(DESIGN)_150_flag.toml,$(FLAG_ECO_GRADE),$(MASK_ECO_GRADE),$(DESIGN)_150_flag,$(GRADE_SDC),$(GRADE_BUILD),flag_grade_checks,placement)

# ---------------------------------------------------------------------------
# Frozen check on a must-fail copy
# ---------------------------------------------------------------------------

# A copy of an ECO layout with one start cell moved by one site must fail
# the sign-off command's frozen check on the base layers, or on placement
# for the placement-frozen grade. $(1): configuration, $(2): ECO folder,
# $(3): the item
flag_frozen_bad = mkdir -p $(2)/frozen_bad && \
	python3 scripts/frozen_bad.py $(1) $(2)/final/$(DESIGN).def $(2)/frozen_bad && \
	if signoff run $(2)/frozen_bad/frozen_bad.toml -j $(THREADS) --only frozen --out $(2)/frozen_bad/run \
	     > $(2)/frozen_bad/run.log 2>&1; then \
	  echo "frozen check passed a copy with a start cell moved"; exit 1; \
	elif grep -q 'fail $(3)' $(2)/frozen_bad/run.log; then \
	  grep 'fail $(3)' $(2)/frozen_bad/run.log; echo "frozen check failed the copy with a start cell moved, as it must"; \
	else echo "frozen check failed the copy for another reason, see $(2)/frozen_bad/run.log"; exit 1; fi

.PHONY: flag-frozen-bad-rfi flag-frozen-bad-grade

flag-frozen-bad-rfi:
	@$(call flag_frozen_bad,signoff/$(DESIGN)_rfi_flag.toml,$(FLAG_ECO_RFI),base_layers)

flag-frozen-bad-grade:
	@$(call flag_frozen_bad,signoff/$(DESIGN)_150_flag.toml,$(FLAG_ECO_GRADE),placement)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

# The final revision's release 1.5 layout with the ECO's nets highlighted,
# 640 pixels wide in 64 colours, for the README
.PHONY: flag-picture

flag-picture: flag-eco-rfi
	RESULTS_DIR=$(abspath $(FLAG_ECO_RFI)) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_eco.tcl
	convert $(FLAG_ECO_RFI)/final/$(DESIGN)_eco.png -resize 640x -colors 64 doc/images/spol_rfi_flag_eco.png
