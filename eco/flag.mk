# ---------------------------------------------------------------------------
# flag.mk    Release 1.5: flagged-stream status bits of the final revision
# ---------------------------------------------------------------------------

# The status bits are a patch on the copy that carries the mask patch. The
# result is the final revision's RTL, which its layout and the grade's
# take (eco/relayout.mk).
FLAG_BUILD   := build/spol_rfi_flag
FLAG_RTL     := $(FLAG_BUILD)/rtl
FLAG_LIST    := $(FLAG_BUILD)/files.txt
FLAG_PATCH   := eco/flag.patch
FLAG_SOURCES := $(addprefix $(FLAG_RTL)/,$(notdir $(RFI_FILES)))

.PHONY: flag-rtl flag-lint

flag-rtl: $(FLAG_LIST)

$(FLAG_LIST): $(MASK_LIST) $(FLAG_PATCH)
	rm -rf $(FLAG_RTL)
	mkdir -p $(FLAG_RTL)
	cp $$(cat $(MASK_LIST)) $(FLAG_RTL)/
	patch -p1 --no-backup-if-mismatch --batch -d $(FLAG_BUILD) < $(FLAG_PATCH)
	printf '%s\n' $(FLAG_SOURCES) > $@

flag-lint: $(FLAG_LIST) $(RFI_LINT_CELLS)
	mkdir -p $(FLAG_BUILD)/lint
	$(VERILATOR) --lint-only -Wall --top-module spol eco/rfi_lint.vlt $(RFI_LINT_CELLS) $$(cat $(FLAG_LIST)) \
	  > $(FLAG_BUILD)/lint/lint.log 2>&1 || { grep -E '^%' $(FLAG_BUILD)/lint/lint.log; exit 1; }
	@echo "lint of the final revision RTL with status bits: no findings"

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The final revision's script, constraints and settings, for a trial count
# apart from the layouts, which synthesize in their own folders
FLAG_NETLIST := $(FLAG_BUILD)/1_synth/spol.v

.PHONY: flag-synth

flag-synth: $(FLAG_NETLIST)

$(FLAG_NETLIST): $(FLAG_LIST) $(RFI_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call SYNTH_COMMAND,$(@D)) $(RFI_SDC) $$(cat $(FLAG_LIST)) 2> $(@D)/synth.log || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt
