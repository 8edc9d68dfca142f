# Hand-off views and their checks

HANDOFF := $(BUILD)/handoff
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_REFUSE := $(BUILD)/handoff_refuse
HANDOFF_RUN ?=
STA ?= sta
HANDOFF_FILES := highland.gds highland.lef highland_slow.lib highland_fast.lib highland_typical.lib \
  highland_func.sdc highland_shift.sdc highland.v decoder.v highland.spef decoder.spef
VIEWS_CHECK = $(PYTHON_EXE) scripts/handoff_check.py
PORT_TIMING = $(STA) -no_init -no_splash -exit scripts/handoff_ports.tcl
SDC_ALONE = $(STA) -no_init -no_splash -exit scripts/handoff_sdc.tcl

# The top's supplies leave on its M8 and M9 straps, and every signal layer below is blocked
STRAP_LAYERS := M8 M9
BLOCKAGE_LAYERS := M1 M2 M3 M4 M5 M6 M7

# The model, placed in a wrapper, and the flat layout are timed alike. They differ only in how the partitions load
# the top's nets, a Liberty pin in place of the partition's netlist and parasitics, which moves a port's figure by
# well under a picosecond. The ports of the partitions' own scan chains reach registers through the partition's
# model, whose checks are scalars taken with a sharp edge at its pins, so the slow edges of the top's scan wires
# are lost there (42 ps on scan_in[13] of revision A, whose wire reaches the partition at 287 ps of slew). These
# ports carry data only in scan shift, at 10 ns, so they are held to 1% of that period instead.
MODEL_MARGIN_PS := 2
SCAN_MARGIN_PS := 100
SCAN_PORTS := scan_in scan_out

# Hand-off of one revision: $(1) revision
define handoff_rules
$(BUILD)/highland_$(1)/views/highland_%.sdc: $(BUILD)/highland_$(1)/7_eco.odb flow/views.tcl constraints/highland.sdc \
  constraints/highland_%.sdc
	@mkdir -p $$(@D)
	$$(call run_stage,highland_$(1),views,highland,VIEW=sdc_$$* VIEW_STAGE=7_eco,views_sdc_$$*)

.PHONY: handoff-$(1)
handoff-$(1): $(BUILD)/highland_$(1)/7_eco.gds $$(highland_$(1)_VIEWS) $(BUILD)/highland_$(1)/views/highland_func.sdc \
  $(BUILD)/highland_$(1)/views/highland_shift.sdc $(BUILD)/decoder_$(1)/7_eco.odb
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/highland_$(1)/7_eco.gds $(HANDOFF)/$(1)/highland.gds
	cp $$(highland_$(1)_VIEWS) $(BUILD)/highland_$(1)/views/highland_func.sdc \
	  $(BUILD)/highland_$(1)/views/highland_shift.sdc $(HANDOFF)/$(1)/
	cp $(BUILD)/highland_$(1)/7_eco.v $(HANDOFF)/$(1)/highland.v
	cp $(BUILD)/highland_$(1)/7_eco.spef $(HANDOFF)/$(1)/highland.spef
	cp $(BUILD)/decoder_$(1)/7_eco.v $(HANDOFF)/$(1)/decoder.v
	cp $(BUILD)/decoder_$(1)/7_eco.spef $(HANDOFF)/$(1)/decoder.spef
	$(PYTHON_EXE) scripts/handoff_listing.py --revision $(1) --folder $(HANDOFF)/$(1) --run "$(HANDOFF_RUN)" \
	  --files $(HANDOFF_FILES) --levels highland_$(1) decoder_$(1) --signoff $(BUILD)/signoff --status $(SIGNOFF_STATUS)
	@echo "handoff-$(1): views in $(HANDOFF)/$(1)"

# Pins of the routed database, and flat timing of the ports at SS
$(HANDOFF_CHECK)/$(1)/database_pins.json: $(BUILD)/highland_$(1)/7_eco.odb scripts/handoff_check.py
	@mkdir -p $$(@D)
	$(OPENROAD) -python -exit scripts/handoff_check.py odb-pins --database $$< --strap-layers $(STRAP_LAYERS) \
	  --output $$@ > $(HANDOFF_CHECK)/$(1)/database_pins.log 2>&1 || { tail -5 $(HANDOFF_CHECK)/$(1)/database_pins.log; exit 1; }
	@grep -e '^Database' -e FAIL $(HANDOFF_CHECK)/$(1)/database_pins.log

$(HANDOFF_CHECK)/$(1)/flat_ports.txt: $(BUILD)/highland_$(1)/7_eco.v $(BUILD)/highland_$(1)/7_eco.spef \
  $(BUILD)/decoder_$(1)/7_eco.v $(BUILD)/decoder_$(1)/7_eco.spef scripts/handoff_ports.tcl
	$$(call port_timing,$(1),flat,,$$@)

$(HANDOFF_CHECK)/$(1)/model_ports.txt: $(BUILD)/highland_$(1)/views/highland_slow.lib scripts/handoff_ports.tcl
	$$(call port_timing,$(1),model,$$<,$$@)

# The views against the layout: the LEF's pins against the GDS and the database, the SS model against flat timing
.PHONY: handoff-check-$(1)
handoff-check-$(1): handoff-$(1) $(HANDOFF_CHECK)/$(1)/database_pins.json $(HANDOFF_CHECK)/$(1)/flat_ports.txt \
  $(HANDOFF_CHECK)/$(1)/model_ports.txt
	$(VIEWS_CHECK) pins --lef $(HANDOFF)/$(1)/highland.lef --gds $(HANDOFF)/$(1)/highland.gds \
	  --layer-map $(KLAYOUT_TECH) --odb-pins $(HANDOFF_CHECK)/$(1)/database_pins.json \
	  --strap-layers $(STRAP_LAYERS) --blockage-layers $(BLOCKAGE_LAYERS) > $(HANDOFF_CHECK)/$(1)/pins.log; \
	  status=$$$$?; cat $(HANDOFF_CHECK)/$(1)/pins.log; exit $$$$status
	cmp -s $(HANDOFF)/$(1)/highland_slow.lib $(BUILD)/highland_$(1)/views/highland_slow.lib
	$(VIEWS_CHECK) timing --model $(HANDOFF_CHECK)/$(1)/model_ports.txt --flat $(HANDOFF_CHECK)/$(1)/flat_ports.txt \
	  --margin $(MODEL_MARGIN_PS) --scan-ports $(SCAN_PORTS) --scan-margin $(SCAN_MARGIN_PS) \
	  > $(HANDOFF_CHECK)/$(1)/timing.log; status=$$$$?; cat $(HANDOFF_CHECK)/$(1)/timing.log; exit $$$$status
	$$(call handoff_sdc_check,$(1),func)
	$$(call handoff_sdc_check,$(1),shift)
	@echo "handoff-check-$(1): views agree with the layout"
endef

# Port timing of one view: $(1) revision, $(2) flat or model, $(3) the model's Liberty, $(4) output
define port_timing
	@mkdir -p $(dir $(4))
	@echo "handoff-check-$(1): $(2) port timing started"
	@REVISION=$(1) VIEW=$(2) MODEL=$(3) BUILD=$(BUILD) OUTPUT=$(4).new $(PORT_TIMING) > $(basename $(4)).log 2>&1 || \
	  { grep -v -e 'Warning 1212' -e 'Warning 198' $(basename $(4)).log | tail -5; exit 1; }
	@mv $(4).new $(4)
	@grep -e '^Port' -e '^Linked' -e '^Wrote' $(basename $(4)).log
endef

# Read one mode's hand-off SDC alone on the top's netlist: $(1) revision, $(2) mode
define handoff_sdc_check
	@REVISION=$(1) MODE=$(2) HANDOFF=$(HANDOFF)/$(1) BUILD=$(BUILD) $(SDC_ALONE) > $(HANDOFF_CHECK)/$(1)/sdc_$(2).log 2>&1 || \
	  { grep -v -e 'Warning 1212' -e 'Warning 198' $(HANDOFF_CHECK)/$(1)/sdc_$(2).log | tail -5; exit 1; }
	@grep -e '^pass' $(HANDOFF_CHECK)/$(1)/sdc_$(2).log
endef
$(eval $(call handoff_rules,a))
$(eval $(call handoff_rules,b))

# See both checks refuse a broken view of revision A
.PHONY: handoff-check-refuse
handoff-check-refuse: $(HANDOFF_CHECK)/a/database_pins.json $(HANDOFF_CHECK)/a/flat_ports.txt \
  $(BUILD)/highland_a/views/highland.lef $(BUILD)/highland_a/views/highland_slow.lib
	@mkdir -p $(HANDOFF_REFUSE)
	@echo "Pins: one pin of the LEF moved by two tracks"
	$(PYTHON_EXE) tests/cases/break_views.py move-pin $(BUILD)/highland_a/views/highland.lef \
	  $(HANDOFF_REFUSE)/moved_pin.lef
	@if $(VIEWS_CHECK) pins --lef $(HANDOFF_REFUSE)/moved_pin.lef --gds $(BUILD)/highland_a/7_eco.gds \
	  --layer-map $(KLAYOUT_TECH) --odb-pins $(HANDOFF_CHECK)/a/database_pins.json --strap-layers $(STRAP_LAYERS) \
	  --blockage-layers $(BLOCKAGE_LAYERS) > $(HANDOFF_REFUSE)/pins.log 2>&1; then \
	  echo "handoff-check-refuse: the moved pin passed"; exit 1; fi
	@grep -q "^FAIL  LEF pins keep the GDS's layer and rectangle" $(HANDOFF_REFUSE)/pins.log || \
	  { tail -5 $(HANDOFF_REFUSE)/pins.log; echo "handoff-check-refuse: refused for another reason"; exit 1; }
	@grep '^FAIL' $(HANDOFF_REFUSE)/pins.log

	@echo "Timing: one setup arc of the SS model 20 ps late"
	$(PYTHON_EXE) tests/cases/break_views.py shift-arc $(BUILD)/highland_a/views/highland_slow.lib \
	  $(HANDOFF_REFUSE)/shifted_arc.lib
	$(call port_timing,a,model,$(HANDOFF_REFUSE)/shifted_arc.lib,$(HANDOFF_REFUSE)/shifted_arc_ports.txt)
	@if $(VIEWS_CHECK) timing --model $(HANDOFF_REFUSE)/shifted_arc_ports.txt --flat $(HANDOFF_CHECK)/a/flat_ports.txt \
	  --margin $(MODEL_MARGIN_PS) --scan-ports $(SCAN_PORTS) --scan-margin $(SCAN_MARGIN_PS) \
	  > $(HANDOFF_REFUSE)/timing.log 2>&1; then echo "handoff-check-refuse: the shifted arc passed"; exit 1; fi
	@grep -q "^FAIL  setup of .* other ports" $(HANDOFF_REFUSE)/timing.log || \
	  { tail -5 $(HANDOFF_REFUSE)/timing.log; echo "handoff-check-refuse: refused for another reason"; exit 1; }
	@grep '^FAIL' $(HANDOFF_REFUSE)/timing.log
	@echo "handoff-check-refuse: both broken views refused"

# Tables of the integration notes, from the routed databases, sign-off reports and models of the named runs
.PHONY: integration-tables
integration-tables: $(foreach revision,a b,$(BUILD)/highland_$(revision)/views/highland_slow.lib \
  $(BUILD)/highland_$(revision)/views/highland_fast.lib)
	@if [ -z "$(RUN_A)" ] || [ -z "$(RUN_B)" ] || [ -z "$(PARTITION_RUN_A)" ] || [ -z "$(PARTITION_RUN_B)" ]; then \
	  echo "integration-tables: name the runs as RUN_A, RUN_B, PARTITION_RUN_A and PARTITION_RUN_B"; exit 1; fi
	$(OPENROAD) -python -exit scripts/integration_tables.py --build $(BUILD) --run-a $(RUN_A) --run-b $(RUN_B) \
	  --partition-run-a $(PARTITION_RUN_A) --partition-run-b $(PARTITION_RUN_B) --output doc/integration_tables.inc
