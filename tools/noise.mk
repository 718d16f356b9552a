# ---------------------------------------------------------------------------
# noise.mk    Router's coupling estimate of a routed layout
# ---------------------------------------------------------------------------

.PHONY: noise-estimate noise-driver-probe

# The router's design repair flags nets ahead of set and reset pins that
# switching neighbours could move by more than it allows, and names the worst
# with its share of the supply. Each run hides the nets already named, so
# the list in $(NOISE_DIR)/noise.txt holds every flagged net and its figure.
# A run that ends without the repair's table fails.
NOISE_LAYOUT    ?= $(FINAL_DB)
NOISE_SPEF_SLOW ?= $(FINAL_SPEF)
NOISE_SPEF_FAST ?= $(FINAL_SPEF:_slow.spef=_fast.spef)
NOISE_DIR       ?= $(BUILD)/noise
NOISE_WARNING   := RSZ-9971

noise-estimate:
	@mkdir -p $(NOISE_DIR)
	@hidden=""; : > $(NOISE_DIR)/noise.txt; \
	for round in $$(seq 1 20); do \
	  log=$(NOISE_DIR)/noise_$$round.log; \
	  NOISE_LAYOUT=$(abspath $(NOISE_LAYOUT)) NOISE_SPEF_SLOW=$(abspath $(NOISE_SPEF_SLOW)) \
	  NOISE_SPEF_FAST=$(abspath $(NOISE_SPEF_FAST)) NOISE_HIDDEN="$$hidden" \
	    $(call LAYOUT_COMMAND,$$log) tools/noise_estimate.tcl > /dev/null 2>&1 || { echo "noise estimate: run $$round failed, see $$log"; exit 1; }; \
	  grep -q 'noise estimate: done' $$log || { echo "noise estimate: run $$round ended early, see $$log"; exit 1; }; \
	  line=$$(grep '$(NOISE_WARNING)' $$log | tail -1 || true); \
	  if [ -z "$$line" ]; then break; fi; \
	  net=$$(echo "$$line" | sed -n 's/.* pins: \([^ ]*\) may move by \([0-9.]*\) .*/\1 \2/p'); \
	  [ -n "$$net" ] || { echo "noise estimate: unparsed line in $$log: $$line"; exit 1; }; \
	  if [ $$round -eq 1 ]; then echo "$$line" | sed -n 's/.*could flip \([0-9]*\) net.*/flagged \1/p' >> $(NOISE_DIR)/noise.txt; fi; \
	  echo "net $$net" >> $(NOISE_DIR)/noise.txt; \
	  hidden="$$hidden $${net%% *}"; \
	done; \
	grep -q '^flagged' $(NOISE_DIR)/noise.txt || echo "flagged 0" >> $(NOISE_DIR)/noise.txt; \
	sed 's/^/noise estimate: /' $(NOISE_DIR)/noise.txt

# The estimate again with the driver of NOISE_PROBE_NET swapped for
# NOISE_PROBE_MASTER; the log holds the repair's lines before and after
NOISE_PROBE_MASTER ?= sg13g2_buf_16

noise-driver-probe:
	@mkdir -p $(NOISE_DIR)
	NOISE_LAYOUT=$(abspath $(NOISE_LAYOUT)) NOISE_SPEF_SLOW=$(abspath $(NOISE_SPEF_SLOW)) \
	NOISE_SPEF_FAST=$(abspath $(NOISE_SPEF_FAST)) NOISE_PROBE_NET=$(NOISE_PROBE_NET) NOISE_PROBE_MASTER=$(NOISE_PROBE_MASTER) \
	  $(call LAYOUT_COMMAND,$(NOISE_DIR)/probe.log) tools/noise_driver_probe.tcl > /dev/null 2>&1
	@grep -q 'noise probe: done' $(NOISE_DIR)/probe.log || { echo "noise probe: ended early, see $(NOISE_DIR)/probe.log"; exit 1; }
	@grep -h '$(NOISE_WARNING)\|noise probe' $(NOISE_DIR)/probe.log
