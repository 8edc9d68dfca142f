# Formal proofs of the mutants that no bench run can reach

FORMAL ?= $(BUILD)/formal
FORMAL_PROOFS := lane_reset snapshot_hold staged_first
SBY ?= sby

.PHONY: formal formal-refuse

# Fail on a proof that does not end in PASS, undecided or crashed ones too
formal:
	@mkdir -p $(FORMAL)
	@for proof in $(FORMAL_PROOFS); do \
	  echo "formal: $$proof"; \
	  timeout 1800 $(SBY) -f -d $(FORMAL)/$$proof formal/$$proof.sby proof > $(FORMAL)/$$proof.log 2>&1; \
	  status=$$(cat $(FORMAL)/$$proof/status 2>/dev/null); \
	  echo "formal: $$proof $${status:-no status}"; \
	  case "$$status" in PASS*) ;; *) exit 1 ;; esac; \
	done

# Fail unless each bad input gives a counterexample, which an error does not
formal-refuse:
	@mkdir -p $(FORMAL)
	@for proof in $(FORMAL_PROOFS); do \
	  echo "formal-refuse: $$proof"; \
	  timeout 1800 $(SBY) -f -d $(FORMAL)/$$proof.refuse formal/$$proof.sby refuse > $(FORMAL)/$$proof.refuse.log 2>&1; \
	  status=$$(cat $(FORMAL)/$$proof.refuse/status 2>/dev/null); \
	  echo "formal-refuse: $$proof $${status:-no status}"; \
	  case "$$status" in FAIL*) ;; *) exit 1 ;; esac; \
	done

test: formal formal-refuse
