# ---------------------------------------------------------------------------
# tb_flag.mk    Testbenches of the final revision with the status bits
# ---------------------------------------------------------------------------

FLAG_TB_DIR        := $(FLAG_BUILD)/tb
FLAG_TB            := $(FLAG_TB_DIR)/spol_tb.sv
FLAG_TB_PATCH      := eco/tb_flag.patch
FLAG_RESET_BENCH   := $(FLAG_TB_DIR)/spol_reset_check_tb.sv
FLAG_RESET_PATCH   := eco/reset_check_flag.patch
FLAG_GRADE_BUILD   := build/spol_150_flag

.PHONY: flag-bench-files flag-bench flag-grade-bench flag-reset-check-bad

# The design files of release 1.5 and of its 150 MHz grade name the patched
# RTL and the patched testbench, so this target makes both
flag-bench-files: $(FLAG_TB) $(FLAG_RESET_BENCH) flag-rtl

# All three patches go onto a fresh copy of the base testbench
$(FLAG_TB): tb/spol_tb.sv $(RFI_TB_PATCH) $(MASK_TB_PATCH) $(FLAG_TB_PATCH)
	rm -rf $(FLAG_TB_DIR)
	mkdir -p $(FLAG_TB_DIR)
	cp tb/spol_tb.sv $(FLAG_TB_DIR)/
	patch -p1 --no-backup-if-mismatch --batch -d $(FLAG_BUILD) < $(RFI_TB_PATCH)
	patch -p1 --no-backup-if-mismatch --batch -d $(FLAG_BUILD) < $(MASK_TB_PATCH)
	patch -p1 --no-backup-if-mismatch --batch -d $(FLAG_BUILD) < $(FLAG_TB_PATCH)

# The four-state reset check reads the ID of release 1.5
$(FLAG_RESET_BENCH): tb/spol_reset_check_tb.sv eco/reset_check.patch $(MASK_RESET_PATCH) $(FLAG_RESET_PATCH) $(FLAG_TB)
	cp tb/spol_reset_check_tb.sv $@
	patch -p1 --no-backup-if-mismatch --batch -d $(FLAG_BUILD) < eco/reset_check.patch
	patch -p1 --no-backup-if-mismatch --batch -d $(FLAG_BUILD) < $(MASK_RESET_PATCH)
	patch -p1 --no-backup-if-mismatch --batch -d $(FLAG_BUILD) < $(FLAG_RESET_PATCH)

# Lock, design, testbench, coverage and mutants, at 130 MHz and at the
# grade's 150 MHz
flag-bench: flag-bench-files
	signoff run signoff/spol_rfi_relayout.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(FLAG_BUILD)/bench

flag-grade-bench: flag-bench-files
	signoff run signoff/spol_150_relayout.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(FLAG_GRADE_BUILD)/bench

# The patched reset check must fail on the release 1.4 RTL, which answers
# the ID of the stream mask
FLAG_RESET_BAD := $(FLAG_BUILD)/bench_reset_bad

flag-reset-check-bad: $(FLAG_RESET_BENCH) $(MASK_LIST)
	@if $(MAKE) --no-print-directory check-reset RESET_BENCH=$(FLAG_RESET_BENCH) CHECKS=$(FLAG_RESET_BAD) \
	      RTL_FILES="$$(tr '\n' ' ' < $(MASK_LIST))" > /dev/null 2>&1; then \
	  echo "release 1.5 reset check passed on the release 1.4 RTL, and must fail"; exit 1; \
	fi
	@grep -q 'read of 2010 gave 53504c03' $(FLAG_RESET_BAD)/reset/rtl.log || \
	  { echo "release 1.5 reset check failed on the release 1.4 RTL, but not at ID; see $(FLAG_RESET_BAD)/reset/rtl.log"; exit 1; }
	@echo "release 1.5 reset check failed on the release 1.4 RTL at ID, as it must"
