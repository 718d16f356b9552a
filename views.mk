# ---------------------------------------------------------------------------
# views.mk    Hand-off views of the final layout
# ---------------------------------------------------------------------------

VIEWS_DIR    := $(BUILD)/views
VIEWS_WORK   := $(VIEWS_DIR)/work
VIEW_MODES   := func shift
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SHIFT_SDC ?= constraints/$(DESIGN)_shift.sdc
VIEW_SDCS    := $(FUNC_SDC) $(VIEW_SHIFT_SDC)
export VIEW_SHIFT_SDC

VIEW_SPEFS  := $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.spef)
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_$(mode)_%.lib))
VIEW_FILES  := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEW_SPEFS) \
               $(VIEW_MODES:%=$(VIEWS_DIR)/$(DESIGN)_%.sdc) $(VIEW_MODELS)

.PHONY: views-check views-check-bad

views: $(VIEW_FILES)

$(STAMPS)/views.sha256: $(FINAL_DB) $(FINAL_SPEF) FORCE
	$(call refresh,$(FINAL_DB) $(FINAL_DB:.odb=.def) $(FINAL_SPEF) $(call flow_inputs,views) $(VIEW_SDCS),$(LAYOUT_SETTINGS))

# ---------------------------------------------------------------------------
# Parasitics, abstract and netlist
# ---------------------------------------------------------------------------

# The final stage's OpenROAD extraction, one scaled file a corner, which is
# the one that sign-off times with
$(VIEW_SPEFS) &: $(STAMPS)/views.sha256
	mkdir -p $(VIEWS_WORK)
	cp $(BUILD)/final/$(DESIGN)_slow.spef $(VIEWS_DIR)/$(DESIGN)_slow_1p08V_125C.spef
	cp $(BUILD)/final/$(DESIGN)_typ.spef  $(VIEWS_DIR)/$(DESIGN)_typ_1p20V_25C.spef
	cp $(BUILD)/final/$(DESIGN)_fast.spef $(VIEWS_DIR)/$(DESIGN)_fast_1p32V_m40C.spef

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(STAMPS)/views.sha256
	mkdir -p $(VIEWS_WORK)
	VIEW_STEP=abstract $(call LAYOUT_COMMAND,$(VIEWS_WORK)/abstract.log) flow/views.tcl > /dev/null

# ---------------------------------------------------------------------------
# Constraints and timing models
# ---------------------------------------------------------------------------

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEW_SPEFS)
	VIEW_STEP=sdc VIEW_MODE=$* $(call LAYOUT_COMMAND,$(VIEWS_WORK)/sdc_$*.log) flow/views.tcl > /dev/null

# Each mode and corner in a session of its own. The session fails where the
# model lacks an arc that the flat timing has, and prints the counts.
view_mode   = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))

$(VIEW_MODELS): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_SPEFS)
	VIEW_STEP=model VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	  $(call LAYOUT_COMMAND,$(VIEWS_WORK)/model_$*.log) flow/views.tcl > /dev/null \
	  || { grep -h '^MISS\|^Error' $(VIEWS_WORK)/model_$*.log; exit 1; }
	@grep -h '^model ' $(VIEWS_WORK)/model_$*.log

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------

# The abstract and each model are read into a chip that holds one spol at
# the origin. Ports are compared with the flat timing at the slow and the
# fast corner, and the abstract's pins with the final DEF. The netlist,
# SPEF and SDC are read into a block of their own.
VIEW_CHECKS := $(foreach mode,$(VIEW_MODES),$(mode):slow_1p08V_125C $(mode):fast_1p32V_m40C)

# $(1): script, $(2): mode, $(3): corner, $(4): log
read_views = VIEW_MODE=$(2) VIEW_CORNER=$(3) $(call LAYOUT_COMMAND,$(4)) scripts/$(1).tcl > /dev/null

views-check: $(VIEW_FILES)
	@failed=0; \
	for check in $(VIEW_CHECKS); do \
	  mode=$${check%%:*}; corner=$${check#*:}; \
	  for script in read_views read_views_block; do \
	    log=$(VIEWS_WORK)/$${script}_$${mode}_$$corner.log; \
	    $(call read_views,$$script,$$mode,$$corner,$$log) || failed=1; \
	    grep -h '^VIEWS' $$log || { echo "VIEWS $$check FAIL: no verdict, see $$log"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# The read-back must fail with the slow model read in place of the fast one,
# and with one pin of the abstract moved
views-check-bad: $(VIEW_FILES)
	@for fault in slow_model move_pin; do \
	  if VIEW_CORRUPT=$$fault $(call read_views,read_views,func,fast_1p32V_m40C,$(VIEWS_WORK)/read_views_$$fault.log); then \
	    echo "read-back passed the views with $$fault"; exit 1; \
	  else grep -h '^VIEWS' $(VIEWS_WORK)/read_views_$$fault.log; echo "read-back failed the views with $$fault, as it must"; fi; \
	done
