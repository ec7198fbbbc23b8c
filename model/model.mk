# ============================================================================
# model.mk
# Murphi model checks of the command sequencer
# ============================================================================

MODEL_BUILD   := build/model
MODEL_SECONDS := 300
RUMUR_FLAGS   := --threads 4 --deadlock-detection stuck --set-capacity 1073741824

.PHONY: model model-faults

# --------------------------------------------------------------------------
# Correct models: each must explore its whole state space without an error.
# The stall run drops dma_command_ready at will, with a 2-entry FIFO.
# --------------------------------------------------------------------------

model:
	mkdir -p $(MODEL_BUILD)
	cp model/sequencer_messages.m model/sequencer_pipeline.m $(MODEL_BUILD)/
	sed -e 's/^  FIFO_DEPTH  : 8;/  FIFO_DEPTH  : 2;/' \
	    -e 's/^  READY_DROPS : false;.*/  READY_DROPS : true;/' \
	    model/sequencer_pipeline.m > $(MODEL_BUILD)/sequencer_pipeline_stalls.m
	grep -q '^  READY_DROPS : true;' $(MODEL_BUILD)/sequencer_pipeline_stalls.m
	for name in sequencer_messages sequencer_pipeline sequencer_pipeline_stalls; do \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m > /dev/null || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 "State Space Explored" $(MODEL_BUILD)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "MODEL FAIL $$name (exit $$status, see $(MODEL_BUILD)/$$name.log)"; exit 1; \
	  fi; \
	  echo "MODEL PASS $$name"; \
	done

# --------------------------------------------------------------------------
# Wrong rules: each edit of model/faults.tsv must be caught by its property
# --------------------------------------------------------------------------

model-faults:
	mkdir -p $(MODEL_BUILD)/faults
	while IFS='	' read -r fault name script expect; do \
	  case "$$fault" in ''|'#'*) continue ;; esac; \
	  out=$(MODEL_BUILD)/faults/$$fault; \
	  sed -e "$$script" model/$$name.m > $$out.m || exit 1; \
	  if cmp -s model/$$name.m $$out.m; then echo "FAULT NOT APPLIED $$fault"; exit 1; fi; \
	  rumur $(RUMUR_FLAGS) --output $$out.c $$out.m > /dev/null || exit 1; \
	  cc -O2 -mcx16 -o $$out $$out.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $$out > $$out.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qF "$$expect" $$out.log; then \
	    echo "FAULT MISSED $$fault (exit $$status, see $$out.log)"; exit 1; \
	  fi; \
	  echo "FAULT CAUGHT $$fault: $$expect"; \
	done < model/faults.tsv
