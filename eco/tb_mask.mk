# ---------------------------------------------------------------------------
# tb_mask.mk    Testbenches of the final revision with the stream mask
# ---------------------------------------------------------------------------

MASK_TB_DIR        := $(MASK_BUILD)/tb
MASK_TB            := $(MASK_TB_DIR)/spol_tb.sv
MASK_TB_PATCH      := eco/tb_mask.patch
MASK_RESET_BENCH   := $(MASK_TB_DIR)/spol_reset_check_tb.sv
MASK_RESET_PATCH   := eco/reset_check_mask.patch
MASK_GRADE_BUILD   := build/spol_150_mask

.PHONY: mask-bench-files mask-bench mask-grade-bench mask-reset-check-bad

# The design files of the masked revision and of its 150 MHz grade name the
# patched RTL and the patched testbench, so this target makes both
mask-bench-files: $(MASK_TB) $(MASK_RESET_BENCH) mask-rtl

# Both patches are applied to a fresh copy of the base testbench here, so
# that the copy does not rest on the final revision's build folder
$(MASK_TB): tb/spol_tb.sv $(RFI_TB_PATCH) $(MASK_TB_PATCH)
	rm -rf $(MASK_TB_DIR)
	mkdir -p $(MASK_TB_DIR)
	cp tb/spol_tb.sv $(MASK_TB_DIR)/
	patch -p1 --no-backup-if-mismatch --batch -d $(MASK_BUILD) < $(RFI_TB_PATCH)
	patch -p1 --no-backup-if-mismatch --batch -d $(MASK_BUILD) < $(MASK_TB_PATCH)

# The four-state reset check reads the new ID and the reset mask
$(MASK_RESET_BENCH): tb/spol_reset_check_tb.sv eco/reset_check.patch $(MASK_RESET_PATCH) $(MASK_TB)
	cp tb/spol_reset_check_tb.sv $@
	patch -p1 --no-backup-if-mismatch --batch -d $(MASK_BUILD) < eco/reset_check.patch
	patch -p1 --no-backup-if-mismatch --batch -d $(MASK_BUILD) < $(MASK_RESET_PATCH)

# Lock, design, testbench, coverage and mutants, at 130 MHz and at the
# grade's 150 MHz
mask-bench: mask-bench-files
	signoff run signoff/spol_rfi_mask.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(MASK_BUILD)/bench

mask-grade-bench: mask-bench-files
	signoff run signoff/spol_150_mask.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(MASK_GRADE_BUILD)/bench

# The patched reset check must fail on the final revision's RTL, which
# answers the ID of release 1.2
MASK_RESET_BAD := $(MASK_BUILD)/bench_reset_bad

mask-reset-check-bad: $(MASK_RESET_BENCH) $(RFI_LIST)
	@if $(MAKE) --no-print-directory check-reset RESET_BENCH=$(MASK_RESET_BENCH) CHECKS=$(MASK_RESET_BAD) \
	      RTL_FILES="$$(tr '\n' ' ' < $(RFI_LIST))" > /dev/null 2>&1; then \
	  echo "mask reset check passed on the RTL without the mask, and must fail"; exit 1; \
	fi
	@grep -q 'read of 2010 gave 53504c02' $(MASK_RESET_BAD)/reset/rtl.log || \
	  { echo "mask reset check failed on the RTL without the mask, but not at ID; see $(MASK_RESET_BAD)/reset/rtl.log"; exit 1; }
	@echo "mask reset check failed on the RTL without the mask at ID, as it must"
