# ---------------------------------------------------------------------------
# mask.mk    Release 1.4: the per-stream detector mask of the final revision
# ---------------------------------------------------------------------------

# The mask is a patch on a copy of the final revision's RTL copy, so that
# the final revision's RTL, and every layout built from it, stay unchanged.
MASK_BUILD   := build/spol_rfi_mask
MASK_RTL     := $(MASK_BUILD)/rtl
MASK_LIST    := $(MASK_BUILD)/files.txt
MASK_PATCH   := eco/mask.patch
MASK_SOURCES := $(addprefix $(MASK_RTL)/,$(notdir $(RFI_FILES)))

.PHONY: mask-rtl mask-lint

mask-rtl: $(MASK_LIST)

# The copy is made afresh, so that the patch always meets the final
# revision's files
$(MASK_LIST): $(RFI_LIST) $(MASK_PATCH)
	rm -rf $(MASK_RTL)
	mkdir -p $(MASK_RTL)
	cp $$(cat $(RFI_LIST)) $(MASK_RTL)/
	patch -p1 --no-backup-if-mismatch --batch -d $(MASK_BUILD) < $(MASK_PATCH)
	printf '%s\n' $(MASK_SOURCES) > $@

mask-lint: $(MASK_LIST) $(RFI_LINT_CELLS)
	mkdir -p $(MASK_BUILD)/lint
	$(VERILATOR) --lint-only -Wall --top-module spol eco/rfi_lint.vlt $(RFI_LINT_CELLS) $$(cat $(MASK_LIST)) \
	  > $(MASK_BUILD)/lint/lint.log 2>&1 || { grep -E '^%' $(MASK_BUILD)/lint/lint.log; exit 1; }
	@echo "lint of the masked final revision RTL: no findings"

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The same script, constraints and settings as the final revision's
# netlist, which both start layouts carry. The ECO copies the changed
# registers' cones from this netlist into each routed database.
MASK_NETLIST := $(MASK_BUILD)/1_synth/spol.v

.PHONY: mask-synth

mask-synth: $(MASK_NETLIST)

$(MASK_NETLIST): $(MASK_LIST) $(RFI_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call SYNTH_COMMAND,$(@D)) $(RFI_SDC) $$(cat $(MASK_LIST)) 2> $(@D)/synth.log || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.txt

# ---------------------------------------------------------------------------
# Functional patch
# ---------------------------------------------------------------------------

# The registers whose next state the mask changes: the read data of
# RFI_CONTROL and ID, and the detector's frame flag, earlier-frame flag and
# accept. The four mask registers are new. Logic that the start netlist
# already has is taken from it; the equivalence check of each ECO netlist
# with MASK_NETLIST proves that no other register changed.
MASK_REGISTERS := 'u_ctrl.response_rdata[[][0-4]]$$*' 'u_rfi.frame_flagged$$*' 'u_rfi.earlier_flagged[[]0]$$*' \
                  'u_rfi.accept$$*'
MASK_START_NETLIST := build/$(DESIGN)_rfi_recover/1_synth/$(DESIGN).v
MASK_PATCH_TCL     := $(MASK_BUILD)/eco/patch.tcl
MASK_LIBERTY        = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib)

.PHONY: mask-patch

mask-patch: $(MASK_PATCH_TCL)

$(MASK_PATCH_TCL): $(MASK_NETLIST) scripts/eco_cones.py eco/mask.mk
	test -f $(MASK_START_NETLIST) || { echo "mask patch: no start netlist at $(MASK_START_NETLIST); run make rfi-recover-final"; exit 1; }
	mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(MASK_START_NETLIST) --new $(MASK_NETLIST) --liberty $(MASK_LIBERTY) \
	  --registers $(MASK_REGISTERS) --out $(@D)/patch.json --tcl $@ | tee $(@D)/patch.log
