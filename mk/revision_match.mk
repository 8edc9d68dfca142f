# Revision B's final netlists against revision A's

REVISION_MATCH = python3 scripts/revision_match.py
REVISION_MATCH_OUT := $(BUILD)/revision_match
BREAK_NETLIST = python3 tests/cases/break_netlist.py

.PHONY: revision-match revision-match-decoder revision-match-highland revision-match-refuse

# Prove each level of B equal to the same level of A, register by register, with scan_en at 0
revision-match-decoder: $(BUILD)/decoder_a/7_eco.v $(BUILD)/decoder_b/7_eco.v
	$(REVISION_MATCH) --revision-a $(BUILD)/decoder_a/7_eco.v --revision-b $(BUILD)/decoder_b/7_eco.v \
	  --out $(REVISION_MATCH_OUT)/decoder

# The partitions stay black boxes at the top, with their pins compared as cut points
revision-match-highland: $(BUILD)/highland_a/7_eco.v $(BUILD)/highland_b/7_eco.v $(BUILD)/decoder_a/7_eco.v
	$(REVISION_MATCH) --revision-a $(BUILD)/highland_a/7_eco.v --revision-b $(BUILD)/highland_b/7_eco.v \
	  --block $(BUILD)/decoder_a/7_eco.v --out $(REVISION_MATCH_OUT)/highland

revision-match: revision-match-decoder revision-match-highland

# See the proof refuse a B partition with one gate's function changed, one with a register renamed, and one with a
# register turned from a rising-edge to a falling-edge scan flop
revision-match-refuse: $(BUILD)/decoder_a/7_eco.v $(BUILD)/decoder_b/7_eco.v
	@rm -rf $(REVISION_MATCH_OUT)/refuse
	@mkdir -p $(REVISION_MATCH_OUT)/refuse
	$(BREAK_NETLIST) change-gate $(BUILD)/decoder_b/7_eco.v $(REVISION_MATCH_OUT)/refuse/changed_gate.v
	@if $(REVISION_MATCH) --revision-a $(BUILD)/decoder_a/7_eco.v \
	  --revision-b $(REVISION_MATCH_OUT)/refuse/changed_gate.v --out $(REVISION_MATCH_OUT)/refuse/changed_gate \
	  > $(REVISION_MATCH_OUT)/refuse/changed_gate.log 2>&1; then echo "changed gate: the proof passed"; exit 1; fi
	@grep -E 'FAIL  .* [1-9][0-9]* unproven' $(REVISION_MATCH_OUT)/refuse/changed_gate.log || \
	  { tail -5 $(REVISION_MATCH_OUT)/refuse/changed_gate.log; echo "changed gate: refused for another reason"; exit 1; }
	@grep 'unproven:' $(REVISION_MATCH_OUT)/refuse/changed_gate.log | head -4
	$(BREAK_NETLIST) rename-register $(BUILD)/decoder_b/7_eco.v $(REVISION_MATCH_OUT)/refuse/renamed_register.v
	@if $(REVISION_MATCH) --revision-a $(BUILD)/decoder_a/7_eco.v \
	  --revision-b $(REVISION_MATCH_OUT)/refuse/renamed_register.v --out $(REVISION_MATCH_OUT)/refuse/renamed_register \
	  > $(REVISION_MATCH_OUT)/refuse/renamed_register.log 2>&1; then echo "renamed register: the proof passed"; exit 1; fi
	@grep -E 'FAIL  (every state element|revision B adds)' $(REVISION_MATCH_OUT)/refuse/renamed_register.log || \
	  { tail -5 $(REVISION_MATCH_OUT)/refuse/renamed_register.log; echo "renamed register: refused for another reason"; \
	  exit 1; }
	$(BREAK_NETLIST) change-register $(BUILD)/decoder_b/7_eco.v $(REVISION_MATCH_OUT)/refuse/changed_register.v
	@if $(REVISION_MATCH) --revision-a $(BUILD)/decoder_a/7_eco.v \
	  --revision-b $(REVISION_MATCH_OUT)/refuse/changed_register.v --out $(REVISION_MATCH_OUT)/refuse/changed_register \
	  > $(REVISION_MATCH_OUT)/refuse/changed_register.log 2>&1; then echo "changed register: the proof passed"; exit 1; fi
	@grep -E 'FAIL  matched state elements keep their function' $(REVISION_MATCH_OUT)/refuse/changed_register.log || \
	  { tail -5 $(REVISION_MATCH_OUT)/refuse/changed_register.log; echo "changed register: refused for another reason"; \
	  exit 1; }
	@echo "revision-match-refuse: every broken netlist refused"
