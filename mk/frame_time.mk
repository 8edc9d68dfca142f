# Frame time of each revision's final netlists under sustained load

VERILATOR ?= verilator
FRAME_TIME_OUT := $(BUILD)/frame_time
FRAME_TIME_LIMIT ?= 3600
FRAME_TIME_RUN := $(shell grep -m1 -e '+test=workload' tests/bench/runs.txt)
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LOGIC_LIBERTY := $(foreach flavour,L SL R,$(foreach group,AO_$(flavour)VT_SS_nldm_211120 \
  INVBUF_$(flavour)VT_SS_nldm_220122 OA_$(flavour)VT_SS_nldm_211120 SIMPLE_$(flavour)VT_SS_nldm_211120,\
  $(KIT_LIBERTY)/asap7sc7p5t_$(group).lib.gz))
PHYSICAL_CELLS := TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
# The scan flops in every drive strength, since the last ECO stage sizes up some of them
GATE_MODELS := $(FRAME_TIME_OUT)/cells.v $(sort $(wildcard tests/models/SDFHx*_ASAP7_75t_L.sv)) tests/models/ICGx1_ASAP7_75t_R.sv \
  $(sort $(wildcard rtl/macros/*.sv))

# Write the logic cells' models from the kit's Liberty files, and empty modules for the physical cells. The kit's
# own Verilog models cover RVT only and hold sequential UDP tables, which Verilator does not support.
$(FRAME_TIME_OUT)/cells.v: $(KIT_LOGIC_LIBERTY)
	@mkdir -p $(@D)
	@echo "frame-time: writing the cell models from the kit's Liberty files"
	@$(YOSYS) -q -l $(FRAME_TIME_OUT)/cells.log \
	  -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new" > /dev/null
	@for flavour in L SL R; do for cell in $(PHYSICAL_CELLS); do \
	  printf 'module %s_ASAP7_75t_%s;\nendmodule\n\n' $$cell $$flavour; done; done >> $@.new
	@mv $@.new $@

# Build the top-level testbench on one revision's netlists, the partition's netlist in each of the four places
define frame_time_rules
$(FRAME_TIME_OUT)/$(1)/obj/highland_tb: $(BUILD)/highland_$(1)/7_eco.v $(BUILD)/decoder_$(1)/7_eco.v \
  $(GATE_MODELS) tb/highland_tb.sv
	@mkdir -p $(FRAME_TIME_OUT)/$(1)
	@echo "frame-time-$(1): building highland_tb on the netlists"; start=$$$$(date +%s); \
	$(VERILATOR) --binary --timing --build-jobs $(THREADS) --verilate-jobs $(THREADS) \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module highland_tb \
	  --Mdir $(FRAME_TIME_OUT)/$(1)/obj -o highland_tb $(GATE_MODELS) $(BUILD)/decoder_$(1)/7_eco.v \
	  $(BUILD)/highland_$(1)/7_eco.v tb/highland_tb.sv > $(FRAME_TIME_OUT)/$(1)/build.log 2>&1 || \
	  { grep -m 5 '%Error' $(FRAME_TIME_OUT)/$(1)/build.log; echo "build failed, see $(FRAME_TIME_OUT)/$(1)/build.log"; \
	  exit 1; }; \
	echo "frame-time-$(1): built in $$$$(( $$$$(date +%s) - start )) s"

# Run the workload line of the bench's runs, with scan_en held at 0 by the testbench
.PHONY: frame-time-$(1)
frame-time-$(1): $(FRAME_TIME_OUT)/$(1)/obj/highland_tb
	@echo "frame-time-$(1): $(FRAME_TIME_RUN) on $(BUILD)/highland_$(1)/7_eco.v"; start=$$$$(date +%s); \
	timeout $(FRAME_TIME_LIMIT) $$< $(FRAME_TIME_RUN) +period_ns=1.0 > $(FRAME_TIME_OUT)/$(1)/workload.log 2>&1; \
	code=$$$$?; echo "frame-time-$(1): ran in $$$$(( $$$$(date +%s) - start )) s"; \
	grep '^FIGURE' $(FRAME_TIME_OUT)/$(1)/workload.log; \
	verdict=$$$$(grep -E '^BENCH (PASS|FAIL)' $(FRAME_TIME_OUT)/$(1)/workload.log | tail -1); \
	if [ "$$$$verdict" != "BENCH PASS" ] || [ $$$$code -ne 0 ]; then \
	  grep -m 5 'ERROR' $(FRAME_TIME_OUT)/$(1)/workload.log; \
	  echo "frame-time-$(1): $$$${verdict:-no verdict} (exit $$$$code)"; exit 1; fi; \
	echo "frame-time-$(1): $$$$verdict"
endef

$(eval $(call frame_time_rules,a))
$(eval $(call frame_time_rules,b))

.PHONY: frame-time
frame-time: frame-time-a frame-time-b
