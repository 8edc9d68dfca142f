# Continuous integration checks

CI_OUT := $(BUILD)/ci

.PHONY: test test-model test-flow test-signoff test-place test-early

test: test-model test-flow test-signoff test-place test-early
	@echo "test: every CI check passed"

# Check the reference model, its schedule and the case files
test-model:
	python3 model/run_checks.py

# Unit tests of the flow's own procedures
test-flow:
	tclsh tests/flow/report_parsers.tcl

# Lock, design, bench, mutants and coverage of the top, which holds every module; lock, design and bench of the
# partition
test-signoff:
	@mkdir -p $(CI_OUT)
	signoff run signoff/highland_a.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/highland_a
	signoff run signoff/decoder_a.toml --only lock,design,bench --out $(CI_OUT)/decoder_a

# Take the partition through global placement and hold it to the floorplan targets
test-place: ci-place
	! $(OPENROAD) -python -exit scripts/check_floorplan.py --level decoder_a --stage global \
	  --settings tests/cases/floorplan_bad_settings.tcl > $(BUILD)/decoder_a/logs/check_bad_settings.log 2>&1
	@echo "check_floorplan: broken settings refused"

# Hold every level's constraints to its limits: the placed partition, the others from synthesis
test-early: ci-place $(BUILD)/highland_a/1_synth.v
	signoff run signoff/decoder_a.toml --early $(BUILD)/decoder_a/3_1_global.odb --out $(CI_OUT)/decoder_a.early
	signoff run signoff/decoder_b.toml --early $(BUILD)/decoder_a/1_synth.v --out $(CI_OUT)/decoder_b.early
	signoff run signoff/highland_a.toml --early $(BUILD)/highland_a/1_synth.v --out $(CI_OUT)/highland_a.early
	signoff run signoff/highland_b.toml --early $(BUILD)/highland_a/1_synth.v --out $(CI_OUT)/highland_b.early
