# Scan shift and four-state simulations

SIM_CHECKS ?= $(BUILD)/sim_checks
DECODER_A_NETLIST ?= $(BUILD)/decoder_a/7_eco.v
HIGHLAND_A_NETLIST ?= $(BUILD)/highland_a/7_eco.v
SCAN_FLUSH = python3 scripts/scan_flush.py --threads $(THREADS)

.PHONY: scan-flush-decoder_a scan-flush-highland_a four-state sim-checks-refuse

# The ECO stage writes the netlist beside its database
$(BUILD)/%/7_eco.v: $(BUILD)/%/7_eco.odb
	@test -s $@ || { echo "$@ was not written with $<"; exit 1; }

# Shift a pattern through every chain of each level's final netlist
scan-flush-decoder_a: $(DECODER_A_NETLIST)
	$(SCAN_FLUSH) --top decoder --chains 4 --out $(SIM_CHECKS)/scan_decoder_a $(DECODER_A_NETLIST)

scan-flush-highland_a: $(HIGHLAND_A_NETLIST) $(DECODER_A_NETLIST)
	$(SCAN_FLUSH) --top highland --chains 20 --out $(SIM_CHECKS)/scan_highland_a $(HIGHLAND_A_NETLIST) \
	  $(DECODER_A_NETLIST)

# Hold every control output of the top to known values after the minimum resets
four-state:
	scripts/four_state.sh --out $(SIM_CHECKS)/four_state

# See both checks refuse a bad input: a decoder chain cut at one link, and the PMA flags left without reset
sim-checks-refuse: $(DECODER_A_NETLIST)
	@rm -rf $(SIM_CHECKS)/refuse
	@mkdir -p $(SIM_CHECKS)/refuse
	python3 tests/scan/break_link.py $(DECODER_A_NETLIST) $(SIM_CHECKS)/refuse/decoder_broken.v
	! $(SCAN_FLUSH) --top decoder --chains 4 --out $(SIM_CHECKS)/refuse/scan $(SIM_CHECKS)/refuse/decoder_broken.v \
	  > $(SIM_CHECKS)/refuse/scan_flush.log 2>&1
	@grep -E 'FAIL.*(never repeats|chains broken)' $(SIM_CHECKS)/refuse/scan_flush.log || \
	  { tail -5 $(SIM_CHECKS)/refuse/scan_flush.log; echo "scan_flush failed for another reason"; exit 1; }
	@echo "scan_flush: broken chain refused"
	cp -r rtl $(SIM_CHECKS)/refuse/rtl
	sed -i -f tests/cases/four_state_pma_flag_no_reset.sed $(SIM_CHECKS)/refuse/rtl/top_pma_flags.sv
	@! cmp -s rtl/top_pma_flags.sv $(SIM_CHECKS)/refuse/rtl/top_pma_flags.sv || \
	  { echo "tests/cases/four_state_pma_flag_no_reset.sed no longer changes rtl/top_pma_flags.sv"; exit 1; }
	! scripts/four_state.sh --rtl $(SIM_CHECKS)/refuse/rtl --out $(SIM_CHECKS)/refuse/four_state \
	  > $(SIM_CHECKS)/refuse/four_state.log 2>&1
	@grep -E 'pma_flag unknown|FAIL, [0-9]+ samples' $(SIM_CHECKS)/refuse/four_state.log || \
	  { tail -5 $(SIM_CHECKS)/refuse/four_state.log; echo "four_state failed for another reason"; exit 1; }
	@echo "four_state: register without reset refused"
