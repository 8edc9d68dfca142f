# Highland-LDPC physical flow

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
BUILD := build
export FLOW_HOME

DECODER_RTL := rtl/decoder_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) rtl/decoder.sv \
  $(sort $(wildcard rtl/decoder_[a-z]*.sv))
HIGHLAND_RTL := $(DECODER_RTL) $(sort $(wildcard rtl/top_*.sv)) rtl/highland.sv
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

.PHONY: all synth floorplan place views ci-place check clean FORCE
all: place

# Record a stage's inputs; the file changes, and the stage runs again, only when their content does
define record_inputs
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(1)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Run one stage script with its log: level, script, block, environment, log name
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1) $(or $(5),$(2)): started"; start=$$(date +%s); \
	LEVEL=$(1) BLOCK=$(3) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) $(4) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/$(1)/logs/$(or $(5),$(2)).log flow/lib/stage.tcl \
	  > $(BUILD)/$(1)/logs/$(or $(5),$(2)).out 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(or $(5),$(2)).out; exit 1; }; \
	grep -E '^(Floorplan|Scan|Timing|Cells|Constraints|Macros|Supplies|Placement|IR|Power)' \
	  $(BUILD)/$(1)/logs/$(or $(5),$(2)).out || true; \
	echo "$(1) $(or $(5),$(2)): done in $$(( $$(date +%s) - start )) s"
endef

# One stage on a database: $(1) level, $(2) block, $(3) output name, $(4) script, $(5) input database, $(6) more
# inputs, $(7) environment, $(8) log name (the script's by default). The database is dated when the stage ends, since
# a stage that takes its input over unchanged copies it with the input's date.
define odb_stage
$(BUILD)/$(1)/$(3).inputs: $(BUILD)/$(1)/$(5) flow/$(4).tcl $(6) $(FLOW_LIB) \
  $$(wildcard flow/$(2)/*.tcl) $$(wildcard constraints/$(2)*.sdc) FORCE
	$$(call record_inputs,$(7))

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/$(3).inputs
	$$(call run_stage,$(1),$(4),$(2),$(7),$(8))
	@test -s $$@ || { echo "$(1) $(3): the stage did not write $$@"; exit 1; }
	@touch $$@
endef

KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
KIT_GDS := $(foreach flavour,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
PYTHON_EXE ?= python3

# Synthesis of a revision A level from the RTL: $(1) level, $(2) block, $(3) RTL
define synth_rules
$(BUILD)/$(1)/1_synth.inputs: $(3) flow/synth.tcl flow/lib/platform.tcl flow/$(2)/setup.tcl FORCE
	$$(call record_inputs,$(3))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.inputs
	@echo "$(1) synth: started"; start=$$$$(date +%s); \
	LEVEL=$(1) BLOCK=$(2) OUTPUT=$$@ RTL_FILES="$(3)" $(YOSYS) -q -l $(BUILD)/$(1)/logs/synth.log -c flow/synth.tcl \
	  > $(BUILD)/$(1)/logs/synth.out 2>&1 || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }; \
	grep -A3 "Chip area" $(BUILD)/$(1)/1_synth.stat.txt | head -3; \
	echo "$(1) synth: done in $$$$(( $$$$(date +%s) - start )) s"
endef

# Revision B takes revision A's netlist: $(1) level, $(2) revision A level
define netlist_copy_rules
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(2)/1_synth.v
	@mkdir -p $$(@D)/logs
	cmp -s $$< $$@ || cp $$< $$@
endef

# Stages of one level: $(1) level, $(2) block, $(3) more floorplan inputs, $(4) views of hardened blocks, which
# every stage reads and so records among its inputs, $(5) their LEFs, $(6) their GDS. Every level ends on the last ECO stage's two rounds of repair on the ECO stage's
# extracted layout and a route clean-up of the few violations that they leave; 7_eco is the sign-off database.
define level_rules
$(BUILD)/$(1)/2_floorplan.inputs: $(BUILD)/$(1)/1_synth.v $(3) $(4) flow/floorplan.tcl $(FLOW_LIB) \
  $$(wildcard flow/$(2)/*.tcl) $$(wildcard constraints/$(2)*.sdc) FORCE
	$$(call record_inputs,)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.inputs
	$$(call run_stage,$(1),floorplan,$(2))

$(BUILD)/$(1)/3_place.inputs: $(BUILD)/$(1)/2_floorplan.odb flow/place.tcl $(4) $(FLOW_LIB) \
  $$(wildcard flow/$(2)/*.tcl) $$(wildcard constraints/$(2)*.sdc) FORCE
	$$(call record_inputs,)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.inputs
	$$(call run_stage,$(1),place,$(2))

$(call odb_stage,$(1),$(2),4_cts,cts,3_place.odb,$(4))
$(call odb_stage,$(1),$(2),5_1_grt,groute,4_cts.odb,$(4))
$(call odb_stage,$(1),$(2),5_2_route,droute,5_1_grt.odb,$(4))
$(call odb_stage,$(1),$(2),6_final,final,5_2_route.odb,$(4))
$(call odb_stage,$(1),$(2),6_eco,eco,6_final.odb,flow/eco_procs.tcl $(4),ECO_OUTPUT=6_eco)
$(call odb_stage,$(1),$(2),7_1_eco,last_eco,6_eco.odb,flow/eco_procs.tcl $(4),ECO_ROUND=1,last_eco_1)
$(call odb_stage,$(1),$(2),7_2_eco,last_eco,7_1_eco.odb,flow/eco_procs.tcl $(4),ECO_ROUND=2,last_eco_2)
$(call odb_stage,$(1),$(2),7_eco,route_clean,7_2_eco.odb,flow/eco_procs.tcl $(4),,route_clean)

# Stream the repaired layout out with the cells' layouts; the SRAM models have none
$(BUILD)/$(1)/7_eco.gds: $(BUILD)/$(1)/7_eco.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BUILD)/$(1)/klayout.lyt --reference-dir $(BUILD)/$(1) \
	  --lef-files $(KIT_LEFS) $(5)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(2) -rd in_def=$(BUILD)/$(1)/7_eco.def \
	  -rd in_files="$(KIT_GDS) $(6)" -rd seal_file="" -rd out_file=$$@ -rd tech_file=$(BUILD)/$(1)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/gds.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/logs/gds.log; rm -f $$@; exit 1; }
	@echo "$(1) gds: written"

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-groute $(1)-route $(1)-final $(1)-eco $(1)-gds
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb
$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(1)-groute: $(BUILD)/$(1)/5_1_grt.odb
$(1)-route: $(BUILD)/$(1)/5_2_route.odb
$(1)-final: $(BUILD)/$(1)/6_final.odb
$(1)-eco: $(BUILD)/$(1)/7_eco.odb
$(1)-gds: $(BUILD)/$(1)/7_eco.gds
endef

# Abstract and timing views of a level, one corner a session: $(1) level, $(2) block, $(3) source stage
define view_rules
$(BUILD)/$(1)/views/$(2).lef: $(BUILD)/$(1)/$(3).odb flow/views.tcl
	@mkdir -p $$(@D)
	$$(call run_stage,$(1),views,$(2),VIEW=lef VIEW_STAGE=$(3),views_lef)

$(BUILD)/$(1)/views/$(2)_%.lib: $(BUILD)/$(1)/$(3).odb flow/views.tcl constraints/$(2).sdc
	@mkdir -p $$(@D)
	$$(call run_stage,$(1),views,$(2),VIEW=$$* VIEW_STAGE=$(3),views_$$*)

$(1)_VIEWS := $(BUILD)/$(1)/views/$(2).lef $(foreach corner,slow fast typical,$(BUILD)/$(1)/views/$(2)_$(corner).lib)
.PHONY: $(1)-views
$(1)-views: $$($(1)_VIEWS)
endef

# The partition's views come from its routed database; 3_place lets the top start early
DECODER_VIEW_STAGE ?= 7_eco
$(eval $(call view_rules,decoder_a,decoder,$(DECODER_VIEW_STAGE)))
$(eval $(call view_rules,decoder_b,decoder,$(DECODER_VIEW_STAGE)))
$(eval $(call view_rules,highland_a,highland,7_eco))
$(eval $(call view_rules,highland_b,highland,7_eco))
DECODER_VIEWS := $(decoder_a_VIEWS)

$(eval $(call synth_rules,decoder_a,decoder,$(DECODER_RTL)))
$(eval $(call synth_rules,highland_a,highland,$(HIGHLAND_RTL)))
$(eval $(call netlist_copy_rules,decoder_b,decoder_a))
$(eval $(call netlist_copy_rules,highland_b,highland_a))
$(eval $(call level_rules,decoder_a,decoder,,))
$(eval $(call level_rules,decoder_b,decoder,$(BUILD)/decoder_a/2_floorplan.odb,))
$(eval $(call level_rules,highland_a,highland,,$(decoder_a_VIEWS),$(BUILD)/decoder_a/views/decoder.lef,$(BUILD)/decoder_a/7_eco.gds))
$(eval $(call level_rules,highland_b,highland,$(BUILD)/highland_a/2_floorplan.odb,$(decoder_b_VIEWS),$(BUILD)/decoder_b/views/decoder.lef,$(BUILD)/decoder_b/7_eco.gds))

# The ECO stage records the partition's mean clock arrival, which the top's tree balances against
$(BUILD)/decoder_a/clock_latency.txt $(BUILD)/decoder_b/clock_latency.txt: %/clock_latency.txt: %/7_eco.odb ;
$(BUILD)/highland_a/4_cts.inputs: $(BUILD)/decoder_a/clock_latency.txt
$(BUILD)/highland_b/4_cts.inputs: $(BUILD)/decoder_b/clock_latency.txt

# Logic power of the partition, and the top's static drop at the floorplan
$(BUILD)/decoder_a/power.inputs: $(BUILD)/decoder_a/2_floorplan.odb flow/power.tcl $(FLOW_LIB) FORCE
	$(call record_inputs,)

$(BUILD)/decoder_a/power.txt: $(BUILD)/decoder_a/power.inputs
	$(call run_stage,decoder_a,power,decoder)

$(BUILD)/highland_a/2_ir.inputs: $(BUILD)/highland_a/2_floorplan.odb $(BUILD)/decoder_a/power.txt \
  $(DECODER_VIEWS) flow/ir.tcl $(FLOW_LIB) flow/highland/setup.tcl FORCE
	$(call record_inputs,)

$(BUILD)/highland_a/2_ir.rpt: $(BUILD)/highland_a/2_ir.inputs
	$(call run_stage,highland_a,ir,highland)

.PHONY: highland_a-ir
highland_a-ir: $(BUILD)/highland_a/2_ir.rpt

$(BUILD)/decoder_b/power.inputs: $(BUILD)/decoder_b/2_floorplan.odb flow/power.tcl $(FLOW_LIB) FORCE
	$(call record_inputs,)

$(BUILD)/decoder_b/power.txt: $(BUILD)/decoder_b/power.inputs
	$(call run_stage,decoder_b,power,decoder)

$(BUILD)/highland_b/2_ir.inputs: $(BUILD)/highland_b/2_floorplan.odb $(BUILD)/decoder_b/power.txt \
  $(decoder_b_VIEWS) flow/ir.tcl $(FLOW_LIB) flow/highland/setup.tcl FORCE
	$(call record_inputs,)

$(BUILD)/highland_b/2_ir.rpt: $(BUILD)/highland_b/2_ir.inputs
	$(call run_stage,highland_b,ir,highland)

.PHONY: highland_b-ir
highland_b-ir: $(BUILD)/highland_b/2_ir.rpt

# Sign-off of each level, partition before top; a level's verdict is kept so that the others still run
SIGNOFF_STATUS := $(BUILD)/signoff_status
SIGNOFF_ARGS ?= --record
define signoff_rules
.PHONY: signoff-$(1)
signoff-$(1): $(BUILD)/$(1)/7_eco.gds $(2)
	@mkdir -p $(SIGNOFF_STATUS)
	signoff run $(SIGNOFF_ARGS) signoff/$(1).toml > $(SIGNOFF_STATUS)/$(1).log 2>&1; echo $$$$? > $(SIGNOFF_STATUS)/$(1).rc
	@tail -1 $(SIGNOFF_STATUS)/$(1).log
endef
$(eval $(call signoff_rules,decoder_a,))
$(eval $(call signoff_rules,decoder_b,))
$(eval $(call signoff_rules,highland_a,signoff-decoder_a $(decoder_a_VIEWS) $(BUILD)/decoder_a/7_eco.gds))
$(eval $(call signoff_rules,highland_b,signoff-decoder_b $(decoder_b_VIEWS) $(BUILD)/decoder_b/7_eco.gds))

# Every level's sign-off and the project's own scripts from a clean checkout; make goes on past a failure, so that
# each level and script gives its verdict, and the target fails unless every level says SIGNOFF PASS. The scripts
# read the final databases by name and do not build them, so they run once every level's flow and sign-off is done.
SIGNOFF_LEVELS := decoder_a highland_a decoder_b highland_b
.PHONY: signoff
signoff:
	status=0; $(MAKE) -k $(addprefix signoff-,$(SIGNOFF_LEVELS)) || status=1; \
	$(MAKE) -k layout-checks scan-flush-decoder_a \
	  scan-flush-highland_a four-state sim-checks-refuse layout-checks-refuse revision-match revision-match-refuse \
	  frame-time handoff-check-a handoff-check-b handoff-check-refuse || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  tail -1 $(SIGNOFF_STATUS)/$$level.log 2>/dev/null || echo "$$level: no sign-off run"; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_STATUS)/$$level.log 2>/dev/null || status=1; \
	done; exit $$status

synth: decoder_a-synth highland_a-synth
floorplan: decoder_a-floorplan highland_a-floorplan highland_a-ir
place: decoder_a-place highland_a-place
views: $(DECODER_VIEWS)

# Flow through global placement of the partition, as CI runs it
ci-place: $(BUILD)/decoder_a/2_floorplan.odb
	$(call run_stage,decoder_a,place,decoder,STOP_AFTER=global,place_global)
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level decoder_a --stage global

# Hold the placed levels to the floorplan and scan targets, and see the check refuse a broken settings file
check: place
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level decoder_a
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level highland_a
	! $(OPENROAD) -python -exit scripts/check_floorplan.py --level decoder_a \
	  --settings tests/cases/floorplan_bad_settings.tcl > $(BUILD)/decoder_a/logs/check_bad_settings.log 2>&1
	@echo "check_floorplan: broken settings refused"

clean:
	rm -rf $(BUILD)/decoder_a $(BUILD)/highland_a $(BUILD)/decoder_b $(BUILD)/highland_b

include ci.mk

# The project's own sign-off scripts
include $(sort $(wildcard mk/*.mk))
