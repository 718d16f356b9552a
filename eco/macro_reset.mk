# ---------------------------------------------------------------------------
# macro_reset.mk    Reset check of the coefficient memory write pins
# ---------------------------------------------------------------------------

# The window and calibration macros keep their contents through a reset. A
# reset that clears a register behind their address, data or mask pins
# while a write is at the pins could write part of a word elsewhere. The
# trace holds the run state at STOPPED, its reset value, because a write
# takes place only while the block is stopped.
MACRO_RESET_MASTER  := RM_IHPSG13_1P_512x64_c2_bm_bist
MACRO_RESET_HOLD    := u_ctrl.state[*=0
MACRO_RESET_LIBERTY  = $(TYPICAL_LIB) \
                       $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib)

macro_reset_trace = python3 scripts/macro_reset.py --netlist $(1) --master $(MACRO_RESET_MASTER) \
	$(foreach lib,$(MACRO_RESET_LIBERTY),--liberty $(lib))

# Passes on exit 0 with the verdict line, so a crash or a missing verdict
# fails; $(1): netlist, $(2): log
macro_reset_check = { mkdir -p $(dir $(2)); status=0; \
	$(call macro_reset_trace,$(1)) --hold '$(MACRO_RESET_HOLD)' > $(2) 2>&1 || status=$$?; \
	grep -E '^(hold|ASYNC|MACRO RESET)' $(2) | head -60; \
	[ $$status -eq 0 ] && grep -q '^MACRO RESET PASS' $(2) || \
	  { echo "macro reset check failed with exit $$status, see $(2)"; exit 1; }; }

# Without the hold the run state reaches the address pins through the
# select of the address mux, and its clear must fail the check
MACRO_RESET_BAD_LINE := ^ASYNC +u_ctrl\.state\[[^ ]* .*/A_ADDR\[

macro_reset_bad = { mkdir -p $(dir $(2)); \
	if $(call macro_reset_trace,$(1)) > $(2) 2>&1; then \
	  echo "macro reset check passed $(1) without the run state held"; exit 1; \
	elif grep -qE '$(MACRO_RESET_BAD_LINE)' $(2) && grep -q '^MACRO RESET FAIL: [0-9]* of' $(2); then \
	  grep -E '$(MACRO_RESET_BAD_LINE)' $(2) | cut -c1-160; grep '^MACRO RESET' $(2); \
	  echo "macro reset check failed $(1) without the run state held, as it must"; \
	else grep '^MACRO RESET' $(2); \
	  echo "macro reset check gave no run state verdict on $(1) without the hold, see $(2)"; exit 1; fi; }

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: check-macro-reset

MACRO_RESET_NETLIST ?= build/$(DESIGN)/1_synth/$(DESIGN).v

check-macro-reset:
	@$(call macro_reset_check,$(MACRO_RESET_NETLIST),$(CHECKS)/macro_reset/check.log)
	@$(call macro_reset_bad,$(MACRO_RESET_NETLIST),$(CHECKS)/macro_reset/bad.log)
