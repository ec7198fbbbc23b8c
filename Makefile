# ============================================================================
# Makefile
# Guthrie-PDU build, test and sign-off targets
# ============================================================================

SHELL    := /bin/bash
SIGNOFF  ?= signoff
LEVELS   := pdu_lane guthrie_pdu

.PHONY: all ci bench mutants clean

all: bench

include model/model.mk
include flow/flow.mk

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/bench_$$level || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only mutants -j 6 --out build/signoff/mutants_$$level || exit 1; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: bench mutants ci-flow

clean:
	rm -rf build/*
