# ============================================================================
# formal.mk
# Unbounded proofs with SymbiYosys
# ============================================================================

FORMAL_BUILD   := build/formal
FORMAL_SECONDS := 900

.PHONY: formal

# drain_uncounted: what the drain engine writes without a trigger never
# reaches a drain request (proof), and its fault ends in a counterexample
# (fault, which sby passes only on FAIL). A time-out, an error or an
# undecided proof fails the target.
formal:
	mkdir -p $(FORMAL_BUILD)
	for task in proof fault; do \
	  timeout $(FORMAL_SECONDS) sby -f -d $(FORMAL_BUILD)/drain_uncounted_$$task \
	      formal/drain_uncounted.sby $$task > $(FORMAL_BUILD)/drain_uncounted_$$task.log 2>&1; \
	  status=$$?; \
	  grep -E 'summary: +(engine_0|failed assertion)|DONE' $(FORMAL_BUILD)/drain_uncounted_$$task.log; \
	  case $$task in proof) expect='DONE (PASS, rc=0)' ;; fault) expect='DONE (FAIL, rc=0)' ;; esac; \
	  if [ $$status -ne 0 ] || ! grep -qF "$$expect" $(FORMAL_BUILD)/drain_uncounted_$$task.log; then \
	    echo "FORMAL FAIL drain_uncounted $$task (exit $$status, see $(FORMAL_BUILD)/drain_uncounted_$$task.log)"; exit 1; \
	  fi; \
	  echo "FORMAL PASS drain_uncounted $$task"; \
	done
