# Layout and timing checks of the final levels

STA ?= sta
LAYOUT_LEVELS := decoder_a decoder_b highland_a highland_b
LAYOUT_REFUSE := $(BUILD)/layout_refuse

# Check commands
UTILIZATION = $(OPENROAD) -python -exit scripts/utilization.py
VT_SHARE = $(OPENROAD) -python -exit scripts/vt_share.py
CLOCK_TREE = $(OPENROAD) -no_init -exit -threads 1 scripts/clock_tree.tcl
PIN_MATCH = $(OPENROAD) -python -exit scripts/pin_match.py
FLAT_TIMING = $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl
BREAK_LAYOUT = $(OPENROAD) -python -exit tests/cases/break_layout.py

# Tool banners and the kit's Liberty warnings, left out of the console
LAYOUT_NOISE := -e 'STA-1212' -e 'Warning 1212' -e 'Warning 198' -e '^OpenROAD ' -e '^Features included' \
  -e '^This program is licensed' -e '^Components of this program' -e 'ORD-0039' -e 'ORD-0030'

# Run a check with its log and show the log without the noise: $(1) log, $(2) command
define layout_logged
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; grep -v $(LAYOUT_NOISE) $(1); exit $$status
endef

# Run a check on a broken input and require its refusal: $(1) log, $(2) message that names the fault, $(3) command
define layout_refused
	@mkdir -p $(dir $(1))
	@if $(3) > $(1) 2>&1; then echo "$(1): the broken input passed"; exit 1; fi
	@grep -q -e '$(2)' $(1) || { grep -v $(LAYOUT_NOISE) $(1) | tail -20; echo "$(1): refused without '$(2)'"; exit 1; }
	@grep -e '$(2)' $(1)
endef

# Checks of one level: $(1) level
define layout_level_checks
.PHONY: utilization-$(1) vt-share-$(1) clock-tree-$(1)
utilization-$(1):
	$$(call layout_logged,$(BUILD)/$(1)/logs/utilization.log,$(UTILIZATION) --level $(1) \
	  --database $(BUILD)/$(1)/7_eco.odb)

vt-share-$(1):
	$$(call layout_logged,$(BUILD)/$(1)/logs/vt_share.log,$(VT_SHARE) --level $(1) \
	  --database $(BUILD)/$(1)/7_eco.odb)

# The verdict of both corners' runs, each read from its log: the pass line or the check failed
clock-tree-$(1): $(BUILD)/$(1)/logs/clock_tree_slow.log $(BUILD)/$(1)/logs/clock_tree_fast.log
	@status=0; for log in $$^; do \
	  grep -v $(LAYOUT_NOISE) $$$$log; \
	  grep -q '^pass  clock tree of $(1) at ' $$$$log || status=1; \
	done; exit $$$$status
endef

# One corner's run of a level's clock check: $(1) level, $(2) corner, $(3) the partition's run that it reads. The
# report is written whatever the verdict, since the top's check reads the partition's mean latency from it; the
# verdict stays in the log, which clock-tree-LEVEL reads.
define clock_tree_corner
$(BUILD)/$(1)/logs/clock_tree_$(2).log: $(BUILD)/$(1)/7_eco.odb scripts/clock_tree.tcl $(3)
	@mkdir -p $$(@D)
	@rm -f $(BUILD)/$(1)/clock_tree_$(2).rpt
	-@LEVEL=$(1) CORNER=$(2) BUILD=$(BUILD) $(CLOCK_TREE) > $$@ 2>&1
	@test -f $(BUILD)/$(1)/clock_tree_$(2).rpt || { grep -v $(LAYOUT_NOISE) $$@ | tail -5; rm -f $$@; \
	  echo "clock tree of $(1) at $(2): no report written"; exit 1; }
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level_checks,$(level))))
$(foreach corner,slow fast,\
  $(foreach revision,a b,\
    $(eval $(call clock_tree_corner,decoder_$(revision),$(corner),))\
    $(eval $(call clock_tree_corner,highland_$(revision),$(corner),$(BUILD)/decoder_$(revision)/logs/clock_tree_$(corner).log))))

# Revision B's kept pins against revision A
.PHONY: pin-match
pin-match:
	$(call layout_logged,$(BUILD)/decoder_b/logs/pin_match.log,$(PIN_MATCH) \
	  --revision-a $(BUILD)/decoder_a/7_eco.odb --revision-b $(BUILD)/decoder_b/7_eco.odb)
	$(call layout_logged,$(BUILD)/highland_b/logs/pin_match.log,$(PIN_MATCH) \
	  --revision-a $(BUILD)/highland_a/7_eco.odb --revision-b $(BUILD)/highland_b/7_eco.odb)

# Flat timing of one revision, one session for each mode and corner: $(1) revision, $(2) mode, $(3) corner
define flat_timing_session
.PHONY: flat-timing-$(1)-$(2)-$(3)
flat-timing-$(1)-$(2)-$(3):
	$$(call layout_logged,$(BUILD)/highland_$(1)/logs/flat_timing_$(2)_$(3).log,\
	  REVISION=$(1) MODE=$(2) CORNER=$(3) BUILD=$(BUILD) $(FLAT_TIMING))
endef

$(foreach revision,a b,$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(eval $(call flat_timing_session,$(revision),$(mode),$(corner))))))

.PHONY: flat-timing-a flat-timing-b
flat-timing-a: flat-timing-a-func-slow flat-timing-a-func-fast flat-timing-a-shift-slow flat-timing-a-shift-fast
flat-timing-b: flat-timing-b-func-slow flat-timing-b-func-fast flat-timing-b-shift-slow flat-timing-b-shift-fast

.PHONY: layout-checks
layout-checks: $(foreach level,$(LAYOUT_LEVELS),utilization-$(level) vt-share-$(level) clock-tree-$(level)) \
  pin-match flat-timing-a flat-timing-b

# See every check refuse a broken copy of revision A's partition, or a broken constraint file
.PHONY: layout-checks-refuse
layout-checks-refuse:
	@echo "Utilization: half the logic removed"
	@mkdir -p $(LAYOUT_REFUSE)/decoder_a
	$(BREAK_LAYOUT) remove-cells $(BUILD)/decoder_a/7_eco.odb $(LAYOUT_REFUSE)/removed_cells.odb \
	  > $(LAYOUT_REFUSE)/removed_cells.edit.log 2>&1
	$(call layout_refused,$(LAYOUT_REFUSE)/utilization.log,FAIL  decoder_a utilization,\
	  $(UTILIZATION) --level decoder_a --database $(LAYOUT_REFUSE)/removed_cells.odb)

	@echo "SLVT share: every LVT cell swapped to SLVT"
	$(BREAK_LAYOUT) swap-slvt $(BUILD)/decoder_a/7_eco.odb $(LAYOUT_REFUSE)/slvt.odb \
	  > $(LAYOUT_REFUSE)/slvt.edit.log 2>&1
	$(call layout_refused,$(LAYOUT_REFUSE)/vt_share.log,FAIL  decoder_a SLVT share,\
	  $(VT_SHARE) --level decoder_a --database $(LAYOUT_REFUSE)/slvt.odb)

	@echo "Clock tree: one branch behind a hold buffer"
	$(BREAK_LAYOUT) slow-clock $(BUILD)/decoder_a/7_eco.odb $(LAYOUT_REFUSE)/decoder_a/7_eco.odb \
	  > $(LAYOUT_REFUSE)/slow_clock.edit.log 2>&1
	ln -sf $(abspath $(BUILD)/decoder_a/7_eco.spef) $(LAYOUT_REFUSE)/decoder_a/7_eco.spef
	$(call layout_refused,$(LAYOUT_REFUSE)/clock_tree.log,FAIL  clk skew,\
	  LEVEL=decoder_a CORNER=slow BUILD=$(LAYOUT_REFUSE) $(CLOCK_TREE))

	@echo "Pin match: one pin moved by two tracks"
	$(BREAK_LAYOUT) move-pin $(BUILD)/decoder_a/7_eco.odb $(LAYOUT_REFUSE)/moved_pin.odb \
	  > $(LAYOUT_REFUSE)/moved_pin.edit.log 2>&1
	$(call layout_refused,$(LAYOUT_REFUSE)/pin_match.log,FAIL  .* pins keep layer and coordinates,\
	  $(PIN_MATCH) --revision-a $(BUILD)/decoder_a/7_eco.odb --revision-b $(LAYOUT_REFUSE)/moved_pin.odb)

	@echo "Pin match: one PMA flag moved along revision B's north edge"
	$(BREAK_LAYOUT) move-flag $(BUILD)/highland_b/7_eco.odb $(LAYOUT_REFUSE)/moved_flag.odb \
	  > $(LAYOUT_REFUSE)/moved_flag.edit.log 2>&1
	$(call layout_refused,$(LAYOUT_REFUSE)/pin_match_flag.log,FAIL  .* north pins keep layer and x,\
	  $(PIN_MATCH) --revision-a $(BUILD)/highland_a/7_eco.odb --revision-b $(LAYOUT_REFUSE)/moved_flag.odb)

	@echo "Flat timing: setup uncertainty over the period"
	$(call layout_refused,$(LAYOUT_REFUSE)/flat_timing.log,FAIL  setup slack,\
	  REVISION=a MODE=func CORNER=slow BUILD=$(BUILD) SDC=tests/cases/flat_timing_tight.sdc $(FLAT_TIMING))
	@echo "layout-checks-refuse: every broken input refused"
