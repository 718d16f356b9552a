# ---------------------------------------------------------------------------
# stream_power.mk    Power and drop over the stream window
# ---------------------------------------------------------------------------

# The workload run loads the memories over the bus for most of its window.
# These targets take power and drop only between the two figures that bound
# its stream, which is the block's mission mode.
STREAM_WINDOW := stream_start_ns stream_end_ns
STREAM_BUILD  := build/stream_power
STREAM_POWER  := signoff/$(DESIGN)_stream_power.toml
STREAM_DEF    := $(RECOVER_BASE)/final/$(DESIGN).def

.PHONY: stream-power-base stream-macro-power

# ---------------------------------------------------------------------------
# Base revision, release 1.2
# ---------------------------------------------------------------------------

# The base layout is made first. With STREAM_LAYOUT empty, the DEF
# already in its folder is taken as it stands.
STREAM_LAYOUT ?= recover-final

# The feed points follow the layout's DEF, so the file is written again
# whenever the DEF's content changes
$(STREAM_BUILD)/stamps/stream_power.sha256: $(STREAM_LAYOUT) FORCE
	@test -f $(STREAM_DEF) || { echo "no layout at $(STREAM_DEF)"; exit 1; }
	$(call refresh,$(STREAM_DEF) scripts/power_sources.py,$(STREAM_WINDOW))

$(STREAM_POWER): $(STREAM_BUILD)/stamps/stream_power.sha256
	python3 scripts/power_sources.py $(STREAM_DEF) $@ --window $(STREAM_WINDOW)

stream-power-base: $(STREAM_POWER)
	signoff run signoff/$(DESIGN)_recover_stream.toml -j $(THREADS) --only power,ir --out $(STREAM_BUILD)/base

# ---------------------------------------------------------------------------
# Macros from their access rates
# ---------------------------------------------------------------------------

# The power check's run folder, its layout netlist and the window that its
# activity must have been counted over. The clock period is read from the
# run's own command line.
POWER_RUN     ?= $(STREAM_BUILD)/base
POWER_NETLIST ?= $(RECOVER_BASE)/final/$(DESIGN).v
POWER_WINDOW  ?= $(STREAM_WINDOW)
POWER_BAD     := tests/cases/macro_power_bad

# The swapped window and the case without a read enable must fail
stream-macro-power:
	@test -f $(POWER_RUN)/activity/run.log.cmd || { echo "no power check run in $(POWER_RUN)"; exit 1; }
	@period=$$(sed -n 's/.*+period_ns=\([0-9.]*\).*/\1/p' $(POWER_RUN)/activity/run.log.cmd); \
	test -n "$$period" || { echo "no clock period on the command line of $(POWER_RUN)"; exit 1; }; \
	python3 scripts/power_groups.py $(POWER_RUN) | tee $(POWER_RUN)_groups.txt; \
	python3 scripts/macro_power.py $(POWER_RUN)/activity/activity.tcl $(POWER_NETLIST) --period $$period \
	  --instances $(POWER_RUN)/power/instances.tsv --window $(POWER_WINDOW) --differ 5 | tee $(POWER_RUN)_macros.txt; \
	python3 scripts/clock_gate_activity.py $(POWER_RUN)/activity/activity.tcl $(POWER_NETLIST) \
	  --instances $(POWER_RUN)/power/instances.tsv --window $(POWER_WINDOW) > $(POWER_RUN)_gates.txt; \
	tail -8 $(POWER_RUN)_gates.txt; \
	if python3 scripts/macro_power.py $(POWER_RUN)/activity/activity.tcl $(POWER_NETLIST) --period $$period \
	     --window $(word 2,$(POWER_WINDOW)) $(word 1,$(POWER_WINDOW)) > /dev/null; then \
	  echo "macro estimate accepted a window that its activity was not counted over"; exit 1; \
	else echo "macro estimate failed the swapped window, as it must"; fi; \
	if python3 scripts/clock_gate_activity.py $(POWER_RUN)/activity/activity.tcl $(POWER_NETLIST) \
	     --window $(word 2,$(POWER_WINDOW)) $(word 1,$(POWER_WINDOW)) > /dev/null; then \
	  echo "gate activity accepted a window that its activity was not counted over"; exit 1; \
	else echo "gate activity failed the swapped window, as it must"; fi; \
	if python3 scripts/macro_power.py $(POWER_BAD)/activity.tcl $(POWER_BAD)/netlist.v --period $$period > /dev/null; then \
	  echo "macro estimate passed $(POWER_BAD)"; exit 1; \
	else echo "macro estimate failed $(POWER_BAD), as it must"; fi

# ---------------------------------------------------------------------------
# Mask layouts over the whole workload
# ---------------------------------------------------------------------------

# The mask configurations take power over the stream. Their duty-cycled
# figure comes from copies that include the feed points without a window.
# $(1): configuration, $(2): power file without a window, $(3): run folder
workload_power = mkdir -p $(3) && \
	sed 's|signoff/[a-z0-9_]*_mask_power.toml|$(2)|' $(1) > $(3)/workload.toml && \
	signoff run $(3)/workload.toml -j $(THREADS) --only power,ir --out $(3)/run

.PHONY: workload-power-mask

workload-power-mask:
	$(call workload_power,signoff/$(DESIGN)_rfi_mask.toml,signoff/$(DESIGN)_rfi_power.toml,$(STREAM_BUILD)/rfi_mask_workload)
	$(call workload_power,signoff/$(DESIGN)_150_mask.toml,signoff/$(DESIGN)_150_power.toml,$(STREAM_BUILD)/grade_mask_workload)
