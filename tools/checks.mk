# ---------------------------------------------------------------------------
# checks.mk    Command lines of the project's own checks
# ---------------------------------------------------------------------------

POPPY     ?= poppy
VERILATOR ?= verilator
YOSYS     ?= yosys
LAYPNR    ?= laypnr

CHECKS        := build/checks
CHECK_THREADS ?= 2

KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS  := $(KIT)/sg13g2_stdcell/verilog
SRAM_MODELS  := $(KIT)/sg13g2_sram/verilog
TYPICAL_LIB  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
                RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_SOURCES := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(foreach master,$(SRAM_MASTERS),$(SRAM_MODELS)/$(master).v)

.PHONY: check-reset check-reset-netlist check-scan check-scan-bad check-clock-slew check-clock-slew-bad

# Runs command $(1) into log $(2) and prints the lines that match $(4). The
# step passes only on exit 0 with a line that matches $(3), so a crash or a
# missing verdict fails.
define run_check
	@mkdir -p $(dir $(2))
	@status=0; $(1) > $(2) 2>&1 || status=$$?; \
	grep -E '$(4)' $(2) | head -60 || true; \
	[ $$status -eq 0 ] && grep -q '$(3)' $(2) || { echo "failed with exit $$status, see $(2)"; exit 1; }
endef

CHECK_LINES := ^(ERROR|%Error|%Fatal)|CHECK|SCAN|^chain

# ---------------------------------------------------------------------------
# Four-state reset check
# ---------------------------------------------------------------------------

# The simulator runs four-state from unknown registers and memories. Cells
# and SRAMs take the kit's models without timing.
RESET_RTL     = $(RTL_FILES)
RESET_NETLIST = build/spol/1_synth/spol.v
RESET_SEED   ?= 1
RESET_BENCH  ?= tb/spol_reset_check_tb.sv
RESET_SIM     = $(POPPY) sim --threads 1 --seed $(RESET_SEED) -nospecify +define+FUNCTIONAL \
                $(SRAM_SOURCES) $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v \
                $(1) $(RESET_BENCH) --top spol_reset_check_tb

check-reset:
	$(call run_check,$(call RESET_SIM,$(RESET_RTL)),$(CHECKS)/reset/rtl.log,RESET CHECK PASS,$(CHECK_LINES))

check-reset-netlist:
	@test -f $(RESET_NETLIST) || { echo "RESET CHECK FAIL: no netlist at $(RESET_NETLIST)"; exit 1; }
	$(call run_check,$(call RESET_SIM,$(RESET_NETLIST)),$(CHECKS)/reset/netlist.log,RESET CHECK PASS,$(CHECK_LINES))

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------

# The placed layout's netlist is written afresh from its database. Cells are
# read from the kit's Liberty, but for the clock gate, which has no function
# there and has its own model in tb/models.
SCAN_LAYOUT  ?= build/spol/4_place/spol.odb
SCAN_NETLIST ?= $(CHECKS)/scan/spol.v
SCAN_SEED    ?= 1
SCAN_BALANCE ?= 1

# Written afresh on every run, so that it never stands for another layout.
# The layout is not a prerequisite, because make would then run the flow.
.PHONY: $(CHECKS)/scan/spol.v
$(CHECKS)/scan/spol.v:
	@test -f $(SCAN_LAYOUT) || { echo "SCAN CHAINS FAIL: no layout at $(SCAN_LAYOUT)"; exit 1; }
	@mkdir -p $(@D)
	@echo 'read_db $(abspath $(SCAN_LAYOUT)); write_verilog $(abspath $@)' > $(@D)/export.tcl
	$(LAYPNR) -exit -no_init -no_splash -threads 1 -log $(@D)/export.log $(@D)/export.tcl > /dev/null

$(CHECKS)/cells/cells.v: $(TYPICAL_LIB)
	@mkdir -p $(@D)
	$(YOSYS) -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@'

SCAN_TRACE = python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --liberty $(TYPICAL_LIB) --balance $(SCAN_BALANCE) \
             --lengths $(CHECKS)/scan/chains.txt --order $(CHECKS)/scan/order.txt
SCAN_BUILD = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
             -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --x-initial unique --x-assign unique +define+FUNCTIONAL \
             --top-module spol_scan_shift_tb --Mdir $(CHECKS)/scan/obj -o shift \
             -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) \
             $(CHECKS)/cells/cells.v tb/models/sg13g2_slgcp_1.v $(SRAM_SOURCES) $(SCAN_NETLIST) tb/spol_scan_shift_tb.sv
SCAN_RUN   = $(CHECKS)/scan/obj/shift +chains=$(CHECKS)/scan/chains.txt \
             +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED)

# The build passes on the simulator's closing report, which it prints only
# when every step succeeded
check-scan: $(SCAN_NETLIST) $(CHECKS)/cells/cells.v
	$(call run_check,$(SCAN_TRACE),$(CHECKS)/scan/chains.log,SCAN CHAINS PASS,.)
	$(call run_check,$(SCAN_BUILD),$(CHECKS)/scan/build.log,V e r i l a t i o n,^%Error)
	$(call run_check,$(SCAN_RUN),$(CHECKS)/scan/shift.log,SCAN SHIFT PASS,$(CHECK_LINES))

# The trace must fail on a copy with one flop off its chain, and on one with
# a flop moved to another chain of its clock, each for its own reason. The
# copies write their lengths apart, so the shift keeps the good ones.
SCAN_FAULTS := unstitch:is.on.no.chain move_flop:differ.by

check-scan-bad: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS)/scan
	@$(foreach fault,$(SCAN_FAULTS), \
	  name=$(word 1,$(subst :, ,$(fault))); log=$(CHECKS)/scan/chains_$$name.log; \
	  if python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --liberty $(TYPICAL_LIB) --balance $(SCAN_BALANCE) \
	       --lengths $(CHECKS)/scan/chains_$$name.txt --corrupt $$name > $$log 2>&1; then \
	    echo "scan trace passed a copy with $$name"; exit 1; \
	  elif grep -q 'SCAN CHAINS FAIL' $$log && grep -q '$(word 2,$(subst :, ,$(fault)))' $$log; then \
	    grep -E '^(note|ERROR)' $$log; echo "scan trace failed the copy with $$name, as it must"; \
	  else echo "scan trace gave no verdict on the copy with $$name, see $$log"; exit 1; fi; \
	)

# ---------------------------------------------------------------------------
# Clock-tree slew
# ---------------------------------------------------------------------------

# One session a corner and mode, on the final layout with the parasitics
# that the sign-off run extracted. CLOCK_SLEW_SPEF=estimate develops the
# check on a placed layout with ideal clocks instead.
CLOCK_SLEW_LAYOUT  ?= build/spol/final/spol.def
CLOCK_SLEW_SPEF    ?= build/signoff/spol/parasitics
CLOCK_SLEW_CORNERS ?= slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
CLOCK_SLEW_MODES   ?= func:constraints/spol_func.sdc shift:constraints/spol_shift.sdc
CLOCK_SLEW_SCALE   ?= 1.0

clock_slew_spef = $(if $(filter estimate,$(CLOCK_SLEW_SPEF)),estimate,$(abspath $(CLOCK_SLEW_SPEF))/$(1).spef)

check-clock-slew:
	@test -f $(CLOCK_SLEW_LAYOUT) || { echo "CLOCK SLEW FAIL: no layout at $(CLOCK_SLEW_LAYOUT)"; exit 1; }
	@mkdir -p $(CHECKS)/clock_slew
	@failed=0; \
	$(foreach corner,$(CLOCK_SLEW_CORNERS),$(foreach mode,$(CLOCK_SLEW_MODES), \
	  name=$(word 1,$(subst :, ,$(mode)))_$(word 1,$(subst :, ,$(corner))); \
	  CLOCK_SLEW_LAYOUT=$(abspath $(CLOCK_SLEW_LAYOUT)) \
	  CLOCK_SLEW_CORNER=$(word 1,$(subst :, ,$(corner))) \
	  CLOCK_SLEW_MODE=$(word 1,$(subst :, ,$(mode))) \
	  CLOCK_SLEW_SDC=$(abspath $(word 2,$(subst :, ,$(mode)))) \
	  CLOCK_SLEW_SPEF=$(call clock_slew_spef,$(word 2,$(subst :, ,$(corner)))) \
	  CLOCK_SLEW_REPORT=$(abspath $(CHECKS))/clock_slew/$$name.rpt NUM_CORES=$(CHECK_THREADS) \
	  CLOCK_SLEW_SCALE=$(CLOCK_SLEW_SCALE) \
	  $(LAYPNR) -exit -no_init -no_splash -threads $(CHECK_THREADS) -log $(CHECKS)/clock_slew/$$name.log \
	    scripts/clock_slew.tcl > /dev/null 2>&1 || failed=1; \
	  grep -h 'CLOCK SLEW' $(CHECKS)/clock_slew/$$name.log || { echo "CLOCK SLEW $$name FAIL: no verdict, see $(CHECKS)/clock_slew/$$name.log"; failed=1; }; \
	)) \
	exit $$failed

# The same check with every limit at half its value must fail on the slow
# corner of the functional mode
CLOCK_SLEW_BAD_MODE ?= func:constraints/spol_func.sdc

check-clock-slew-bad:
	@if $(MAKE) --no-print-directory check-clock-slew CLOCK_SLEW_SCALE=0.5 CHECKS=$(CHECKS)/clock_slew_bad \
	    CLOCK_SLEW_CORNERS=slow:slow_1p08V_125C CLOCK_SLEW_MODES=$(CLOCK_SLEW_BAD_MODE) > /dev/null 2>&1; then \
	  echo "clock slew check passed limits at half their value"; exit 1; \
	else echo "clock slew check failed limits at half their value, as it must"; fi
