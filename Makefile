# ---------------------------------------------------------------------------
# Makefile    Build flow of spol, from RTL to sign-off
# ---------------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
DESIGN  := spol
BUILD   := build/$(DESIGN)
STAMPS  := $(BUILD)/stamps
CONFIG  := signoff/$(DESIGN).toml

include tools/tools.mk
include tools/checks.mk
include tools/noise.mk

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC  := constraints/$(DESIGN)_func.sdc

# The layout scripts take their folders and thread count from the environment
export RESULTS_DIR := $(CURDIR)/$(BUILD)
export NUM_CORES   := $(THREADS)

# A release's own layout settings (flow/config.tcl); empty for 1.0 and 1.1
FLOW_SETTINGS_FILE ?=
export FLOW_SETTINGS_FILE

.PHONY: ci all synth floorplan floorplan-def pdn place signoff-base clock-tree correlation cts route eco final views signoff bench early trial \
        check-tools model-test check-floorplan check-floorplan-bad picture readme-picture power-sources layout-checks clean FORCE

all: final views

# Final revision: the RFI blanking patch on a copy of the RTL
include eco/rfi.mk
include eco/flow.mk
include eco/tb.mk

# ---------------------------------------------------------------------------
# Stamps
# ---------------------------------------------------------------------------

# A stage is run again when the content of its inputs changes, not their
# dates. Each stage depends on a stamp that holds a digest of its input files
# and settings, and the stamp is rewritten only when that digest differs.
digest = { $(foreach file,$(1),if [ -f $(file) ]; then sha256sum $(file); else echo "absent $(file)"; fi;) echo "$(2)"; } | sha256sum | cut -d' ' -f1

define refresh
	@mkdir -p $(@D)
	@$(call digest,$(1),$(2)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(basename $(@F)): inputs changed"; fi
endef

# A layout stage reads the common settings, its own script, the other
# scripts that it sources from flow/ and the functional constraints
sourced     = $(if $(wildcard $(1)),$(shell sed -n 's|^ *source *\$$flow_dir/\([A-Za-z0-9_]*\.tcl\).*|flow/\1|p' $(1)))
flow_inputs = flow/config.tcl flow/$(1).tcl $(call sourced,flow/$(1).tcl) $(FUNC_SDC) /opt/signoff/sdc.tcl $(FLOW_SETTINGS_FILE) $(FLOW_SETTINGS_INPUTS)

# Files that a release's settings file reads in turn (the grade's reads
# release 1.2's); empty for releases 1.0 to 1.2
FLOW_SETTINGS_INPUTS ?=

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_NETLIST := $(BUILD)/1_synth/$(DESIGN).v

synth: $(SYNTH_NETLIST)

# Synthesis reads the functional constraints unless SYNTH_SDC names others
SYNTH_SDC ?= $(FUNC_SDC)

$(STAMPS)/synth.sha256: FORCE
	$(call refresh,design.json $(RTL_FILES) $(SYNTH_SDC) /opt/signoff/sdc.tcl tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(PDK_ROOT))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(@D)
	$(call SYNTH_COMMAND,$(@D)) $(SYNTH_SDC) $(RTL_FILES) 2> $(@D)/synth.log || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

# Trial synthesis at another data width, on a copy of the RTL
WIDTH ?= 16
TRIAL := $(BUILD)/trial/w$(WIDTH)

trial:
	@rm -rf $(TRIAL) && mkdir -p $(TRIAL)/rtl
	cp $(RTL_FILES) $(TRIAL)/rtl/
	sed -i 's/\(DATA_WIDTH *= *\)[0-9]\+/\1$(WIDTH)/' $(TRIAL)/rtl/$(DESIGN)_pkg.sv
	grep -q 'DATA_WIDTH = $(WIDTH);' $(TRIAL)/rtl/$(DESIGN)_pkg.sv
	$(call SYNTH_COMMAND,$(TRIAL)) $(FUNC_SDC) $(addprefix $(TRIAL)/rtl/,$(notdir $(RTL_FILES))) 2> $(TRIAL)/synth.log
	@cat $(TRIAL)/summary.txt

# Equivalence of the synthesized and layout netlists with the RTL
include tools/equiv.mk

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

LAYOUT_SETTINGS = $(LAYOUT_VERSION) $(PDK_ROOT)

# $(1) names the stage's script in flow/
run_stage = mkdir -p $(@D) && $(call LAYOUT_COMMAND,$(@D)/$(1).log) flow/$(1).tcl

FLOORPLAN_DB := $(BUILD)/2_floorplan/$(DESIGN).odb
PDN_DB       := $(BUILD)/3_pdn/$(DESIGN).odb
PLACE_DB     := $(BUILD)/4_place/$(DESIGN).odb
CTS_DB       := $(BUILD)/5_cts/$(DESIGN).odb
ROUTE_DB     := $(BUILD)/6_route/$(DESIGN).odb
ECO_DB       := $(BUILD)/7_eco/$(DESIGN).odb
FINAL_DB     := $(BUILD)/final/$(DESIGN).odb
FINAL_GDS    := $(BUILD)/final/$(DESIGN).gds
ROUTE_SPEF   := $(BUILD)/6_route/$(DESIGN)_slow.spef
FINAL_SPEF   := $(BUILD)/final/$(DESIGN)_slow.spef

floorplan: $(FLOORPLAN_DB)
pdn:       $(PDN_DB)
place:     $(PLACE_DB)
cts:       $(CTS_DB)
route:     $(ROUTE_DB)
eco:       $(ECO_DB)
final:     $(FINAL_GDS) $(FINAL_SPEF)

# A later revision takes its floorplan and grid from FROZEN_FLOORPLAN, a
# DEF written from the base's gridded database, in place of the scripts
# that made them
FLOORPLAN_SCRIPT ?= floorplan
PDN_SCRIPT       ?= pdn
FROZEN_FLOORPLAN ?=
export FROZEN_FLOORPLAN

$(STAMPS)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call refresh,$(SYNTH_NETLIST) $(FROZEN_FLOORPLAN) $(call flow_inputs,$(FLOORPLAN_SCRIPT)),$(LAYOUT_SETTINGS))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha256
	$(call run_stage,$(FLOORPLAN_SCRIPT))

$(STAMPS)/pdn.sha256: $(FLOORPLAN_DB) FORCE
	$(call refresh,$(FLOORPLAN_DB) $(call flow_inputs,$(PDN_SCRIPT)),$(LAYOUT_SETTINGS))

$(PDN_DB): $(STAMPS)/pdn.sha256
	$(call run_stage,$(PDN_SCRIPT))

# Floorplan DEF of the base for the final revision: outline, rows, pins,
# macros and grid, without cells or signal nets
FLOORPLAN_DEF := $(BUILD)/3_pdn/$(DESIGN)_floorplan.def

floorplan-def: $(FLOORPLAN_DEF)

$(STAMPS)/floorplan_def.sha256: $(PDN_DB) FORCE
	$(call refresh,$(PDN_DB) $(call flow_inputs,floorplan_export),$(LAYOUT_SETTINGS))

$(FLOORPLAN_DEF): $(STAMPS)/floorplan_def.sha256
	$(call run_stage,floorplan_export)

$(STAMPS)/place.sha256: $(PDN_DB) FORCE
	$(call refresh,$(PDN_DB) $(call flow_inputs,place),$(LAYOUT_SETTINGS))

$(PLACE_DB): $(STAMPS)/place.sha256
	$(call run_stage,place)

$(PLACE_DB:.odb=.def): $(PLACE_DB)

$(STAMPS)/cts.sha256: $(PLACE_DB) FORCE
	$(call refresh,$(PLACE_DB) $(call flow_inputs,cts),$(LAYOUT_SETTINGS))

$(CTS_DB): $(STAMPS)/cts.sha256
	$(call run_stage,cts)

$(STAMPS)/route.sha256: $(CTS_DB) FORCE
	$(call refresh,$(CTS_DB) $(call flow_inputs,route),$(LAYOUT_SETTINGS))

$(ROUTE_DB): $(STAMPS)/route.sha256
	$(call run_stage,route)

# Extraction and timing of the routed stages run in OpenROAD, as at
# sign-off: one extraction, scaled for each corner
OPENROAD ?= openroad
extracted_timing = mkdir -p $(@D) && EXTRACT_STAGE=$(1) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) -log $(@D)/extracted_timing.log flow/extracted_timing.tcl \
	> /dev/null

$(STAMPS)/route_rc.sha256: $(ROUTE_DB) FORCE
	$(call refresh,$(ROUTE_DB:.odb=.def) $(call flow_inputs,extracted_timing),$(shell $(OPENROAD) -version))

$(ROUTE_SPEF): $(STAMPS)/route_rc.sha256
	$(call extracted_timing,6_route)

# The ECO works on those parasitics, or on sign-off's own where ECO_SPEF_SLOW
# and ECO_SPEF_FAST name them
ECO_SPEF_SLOW ?= $(ROUTE_SPEF)
ECO_SPEF_FAST ?= $(ROUTE_SPEF:_slow.spef=_fast.spef)
export ECO_SPEF_SLOW ECO_SPEF_FAST

$(STAMPS)/eco.sha256: $(ROUTE_DB) $(ROUTE_SPEF) FORCE
	$(call refresh,$(ROUTE_DB) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) $(call flow_inputs,eco),$(LAYOUT_SETTINGS) $(ECO_METAL_ONLY))

$(ECO_DB): $(STAMPS)/eco.sha256
	$(call run_stage,eco)

$(STAMPS)/final.sha256: $(ECO_DB) FORCE
	$(call refresh,$(ECO_DB) $(call flow_inputs,finish),$(LAYOUT_SETTINGS))

$(FINAL_DB): $(STAMPS)/final.sha256
	$(call run_stage,finish)

$(STAMPS)/final_rc.sha256: $(FINAL_DB) FORCE
	$(call refresh,$(FINAL_DB:.odb=.def) $(call flow_inputs,extracted_timing),$(shell $(OPENROAD) -version))

$(FINAL_SPEF): $(STAMPS)/final_rc.sha256
	$(call extracted_timing,final)

# GDS: the final DEF merged with the kit's cell and SRAM layouts
$(STAMPS)/gds.sha256: $(FINAL_DB) FORCE
	$(call refresh,$(FINAL_DB:.odb=.def) flow/gds.py,$(shell klayout -v))

$(FINAL_GDS): $(STAMPS)/gds.sha256
	klayout -zz -r flow/gds.py -rd results=$(RESULTS_DIR) > $(@D)/gds.log 2>&1

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

include views.mk
include holdcells.mk
include tests/formal/formal.mk
include eco/metal_eco.mk
include eco/recover.mk
include eco/spol_150.mk
include eco/mask.mk
include eco/tb_mask.mk
include eco/stream_power.mk
include eco/flag.mk
include eco/tb_flag.mk
include eco/relayout.mk
include eco/macro_reset.mk

# The ECOs of releases 1.4 and 1.5 (eco/mask_eco.mk, eco/mask_checks.mk,
# eco/flag_eco.mk, eco/flag_checks.mk and eco/flag_grade.mk) worked on
# layouts of the RTL before release 1.6 and are not part of this build.
# They run at commit d23b55f.

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check-tools:
	$(TOOLS_CHECK)

model-test:
	python3 model/$(DESIGN)_model.py --self-test

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/bench

# Placement, macros, grid, routing, antennas, constraints and slack of the
# final layout, by the sign-off command's own checks
LAYOUT_CHECKS := placement,macros,grid,routing,antenna,sdc,constrained,exceptions,slack,electrical,clocks

layout-checks: $(FINAL_DB)
	signoff run $(CONFIG) -j $(THREADS) --only $(LAYOUT_CHECKS) --out $(BUILD)/layout_checks

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Steps run side by side, each in a make of its own with a pinned thread
# count, and each runs even when another failed. The last line counts them.
CI_STEPS := check-tools model-test formal bench flag-bench final layout-checks early check-floorplan \
            check-floorplan-bad equiv equiv-layout
CI_LOGS  := build/ci
CI_JOBS  := $(addprefix ci-,$(CI_STEPS))

.PHONY: $(CI_JOBS)

# Threads of each step. No more than 15 are busy at any time, because final,
# flag-bench, bench and the quick steps start together (6 + 4 + 3 + 2), and
# layout-checks and the short layout steps take the place of final and the
# quick steps (6 + 2).
CI_THREADS.check-tools         := 2
CI_THREADS.model-test          := 2
CI_THREADS.formal              := 2
CI_THREADS.bench               := 3
CI_THREADS.flag-bench          := 4
CI_THREADS.final               := 6
CI_THREADS.layout-checks       := 6
CI_THREADS.early               := 2
CI_THREADS.check-floorplan     := 2
CI_THREADS.check-floorplan-bad := 2
CI_THREADS.equiv               := 2
CI_THREADS.equiv-layout        := 2

# Order of the steps. A step waits only for those that CI_STEPS holds.
ci_steps = $(addprefix ci-,$(filter $(1),$(CI_STEPS)))

ci-model-test:          | $(call ci_steps,check-tools)
ci-formal:              | $(call ci_steps,model-test)
ci-layout-checks:       | $(call ci_steps,final)
ci-early:               | $(call ci_steps,final formal)
ci-check-floorplan:     | $(call ci_steps,final early)
ci-check-floorplan-bad: | $(call ci_steps,final check-floorplan)
ci-equiv:               | $(call ci_steps,final check-floorplan-bad)
ci-equiv-layout:        | $(call ci_steps,final equiv)

# Steps that read the base layout. Every stage stamp is refreshed on each
# make, so two of them must never make the layout's files at once. Once
# final has passed, they take its netlist, placement and final database as
# made (-o) and run side by side. Otherwise each makes its own inputs, one
# at a time under a lock, so that none reads a layout left from an earlier run.
CI_LAYOUT_STEPS := early check-floorplan check-floorplan-bad layout-checks equiv equiv-layout
CI_LAYOUT_MADE  := $(addprefix -o ,$(SYNTH_NETLIST) $(PLACE_DB) $(PLACE_DB:.odb=.def) $(FINAL_DB))
CI_LAYOUT_READ   = if grep -q '^passed' $(CI_LOGS)/final.status 2> /dev/null; then command="$$command $(CI_LAYOUT_MADE)"; \
                   else command="flock $(CI_LOGS)/layout.lock $$command $(CI_LAYOUT_INPUT.$*)"; fi;

# equiv-layout has only the netlist as its prerequisite, so it is given the
# final database to make first
CI_LAYOUT_INPUT.equiv-layout := $(FINAL_DB)

# Every thread count of a step's make is pinned, two where the table has
# none. The layout netlist of equiv-layout is the one that layout-checks reads.
ci_threads  = $(or $(CI_THREADS.$(1)),2)
CI_SETTINGS = THREADS=$(1) FORMAL_THREADS=$(1) EQUIV_THREADS=$(1) CHECK_THREADS=$(1) EQUIV_LAYOUT_DB=$(FINAL_DB)

# A step's make runs one job at a time, so it gets no job slots of the
# scheduler's
CI_FLAGS = $(filter-out -j% --jobserver-auth=% --jobserver-fds=%,$(MAKEFLAGS))

$(CI_JOBS): ci-%:
	@mkdir -p $(CI_LOGS); log=$(CI_LOGS)/$*.log; start=$$(date +%s); \
	command="$(MAKE) --no-print-directory $(call CI_SETTINGS,$(call ci_threads,$*))"; \
	$(if $(filter $*,$(CI_LAYOUT_STEPS)),$(CI_LAYOUT_READ)) \
	echo "=== $*: started, $(call ci_threads,$*) threads"; \
	echo "$$command $*" > $$log; \
	if MAKEFLAGS="$(CI_FLAGS)" $$command $* >> $$log 2>&1; then verdict=passed; else verdict=FAILED; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$verdict $$seconds" > $(CI_LOGS)/$*.status; \
	echo "=== $*: $$verdict after $$seconds s"

# Logs of the failed steps, then a verdict a step and the count
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS); \
	$(MAKE) --no-print-directory -j $(words $(CI_JOBS)) $(CI_JOBS) || echo "=== scheduler ended with an error"; \
	passed=0; failed=0; table=""; \
	for step in $(CI_STEPS); do \
	  verdict=FAILED; seconds=0; \
	  [ -f $(CI_LOGS)/$$step.status ] && read verdict seconds < $(CI_LOGS)/$$step.status; \
	  if [ "$$verdict" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== log of $$step ($(CI_LOGS)/$$step.log)"; cat $(CI_LOGS)/$$step.log 2> /dev/null || true; fi; \
	  table="$$table$$(printf '%-7s %-20s %5d s' $$verdict $$step $$seconds)\n"; \
	done; \
	printf "$$table"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Constraints and taps on the placed design, or on the netlist until the
# placement script exists
EARLY_INPUT ?= $(if $(wildcard flow/place.tcl),$(PLACE_DB:.odb=.def),$(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	signoff run $(CONFIG) -j $(THREADS) --early $(EARLY_INPUT) --out $(BUILD)/early

# The project's own sign-off scripts run after the sign-off command
SIGNOFF_SCRIPTS := $(MAKE) check-reset check-reset-netlist check-scan check-clock-slew check-clock-slew-bad \
                   check-floorplan correlation clock-tree SCAN_LAYOUT=$(FINAL_DB)

# Feed points of the drop check where the chip's TopMetal2 straps cross
power-sources: $(FINAL_DB)
	python3 scripts/power_sources.py $(FINAL_DB:.odb=.def) signoff/$(DESIGN)_power.toml

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

# Release 1.6 from one checkout: the base, the final revision and its
# 150 MHz grade, each laid out from its RTL in the base's floorplan DEF.
# The layouts, views and benches are built first in one make, the three
# sign-off commands then run SIGNOFF_JOBS at a time at SIGNOFF_THREADS
# each, and the project's scripts follow for each. Every part runs even
# when another failed. On the 47 GB machine the kernel killed one of three
# commands side by side, and later one of two, so they run one at a time
# unless SIGNOFF_JOBS says otherwise.
SIGNOFF_LAYOUTS := recover-final recover-views recover-power-sources rfi-relayout-final rfi-relayout-views \
                   grade-relayout-final grade-relayout-views flag-bench-files
SIGNOFF_PARTS   := recover rfi-relayout grade-relayout
SIGNOFF_JOBS    ?= 1
SIGNOFF_THREADS ?= 8

# $(1): layouts, $(2): parts, $(3): the line of a pass
define signoff_release
	@status=0; \
	$(MAKE) --no-print-directory $(1) || status=1; \
	if [ $$status -eq 0 ]; then \
	  $(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) THREADS=$(SIGNOFF_THREADS) \
	    $(addprefix signoff-command-,$(2)) || status=1; \
	  for part in $(2); do $(MAKE) --no-print-directory signoff-scripts-$$part || status=1; done; \
	fi; \
	if [ $$status -eq 0 ]; then echo "$(3)"; else echo "sign-off failed, see above"; fi; \
	exit $$status
endef

signoff:
	$(call signoff_release,$(SIGNOFF_LAYOUTS),$(SIGNOFF_PARTS),all three layouts signed off)

# Release 1.0 of the base, laid out with the flow's first settings, as CI
# builds it
signoff-base: final power-sources views
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF_SCRIPTS)

# Utilization, keep-outs, pin sides, macro orientation, chains and routing
# layers of the placed design against the floorplan and scan targets. The
# base's targets that signoff/pending lists as open (rows floorplan_base_*)
# are reported as open.
BASE_FLOORPLAN_OPEN := $(shell sed -n 's/^floorplan_base_\([a-z_]*\) .*/\1/p' signoff/pending)

check-floorplan: $(PLACE_DB)
	CHECK_OPEN="$(BASE_FLOORPLAN_OPEN)" $(call LAYOUT_COMMAND,$(BUILD)/4_place/check_floorplan.log) scripts/check_floorplan.tcl

# The same check on a copy with one macro rotated must fail
check-floorplan-bad: $(PLACE_DB)
	@if CHECK_CORRUPT=rotate_macro $(call LAYOUT_COMMAND,$(BUILD)/4_place/check_floorplan_bad.log) scripts/check_floorplan.tcl > /dev/null; then \
	  echo "floorplan check passed a rotated macro"; exit 1; \
	else echo "floorplan check failed the rotated macro, as it must"; fi

# Levels, gates and arrivals of the clk tree on the final layout, at the
# slow and fast corners with the final stage's parasitics
clock-tree: $(FINAL_SPEF)
	for corner in slow fast; do \
	  TREE_LAYOUT=$(abspath $(FINAL_DB)) TREE_CORNER=$$corner TREE_SPEF=$(abspath $(BUILD))/final/$(DESIGN)_$$corner.spef \
	  TREE_REPORT=$(abspath $(BUILD))/final/clock_tree_$$corner.rpt \
	    $(call LAYOUT_COMMAND,$(BUILD)/final/clock_tree_$$corner.log) scripts/clock_tree.tcl | grep 'CLOCK TREE' || exit 1; \
	done

# The flow's own slack at the worst endpoints against the sign-off run's
SIGNOFF_TIMING ?= build/signoff/$(DESIGN)/timing/func

correlation:
	python3 scripts/correlate_slack.py --flow $(BUILD)/final --signoff $(SIGNOFF_TIMING) \
	  --limit 0.030 | tee $(BUILD)/final/correlation.txt

# Layout picture of a stage, the placed design unless told otherwise
PICTURE_STAGE ?= 4_place

picture:
	test -f $(BUILD)/$(PICTURE_STAGE)/$(DESIGN).def
	PICTURE_STAGE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# The README's picture: the routed base, 640 pixels wide in 64 colours
readme-picture:
	$(MAKE) picture PICTURE_STAGE=final
	convert $(BUILD)/final/$(DESIGN).png -resize 640x -colors 64 doc/images/spol_routed.png

clean:
	rm -rf $(BUILD)/[0-9]_* $(BUILD)/final $(VIEWS_DIR) $(BUILD)/trial $(BUILD)/early $(STAMPS)

FORCE:
