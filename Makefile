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
include formal/formal.mk
include flow/flow.mk
include scripts/sim.mk
include scripts/sta.mk
include scripts/views.mk
include scripts/power.mk
include scripts/spares.mk
include scripts/antenna.mk
include scripts/mutant_cases.mk

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/bench_$$level || exit 1; \
	done

MUTANT_LEVELS ?= $(LEVELS)

mutants:
	for level in $(MUTANT_LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only mutants,coverage -j 6 --out build/signoff/mutants_$$level || exit 1; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: bench mutants mutant-cases formal ci-flow views-fit-selftest power-selftest spares-selftest antenna-selftest

clean:
	rm -rf build/*

# ----------------------------------------------------------------------------
# Layout pictures for the README and run records
# ----------------------------------------------------------------------------

.PHONY: pictures

pictures: $(TOP_DIR)/detail_place.odb $(LANE_DIR)/detail_place.odb
	QT_QPA_PLATFORM=offscreen DATABASE=$(TOP_DIR)/detail_place.odb PICTURE=$(CURDIR)/runs/guthrie_pdu_placed.png \
	    openroad -exit scripts/layout_picture.tcl > build/pictures.log 2>&1
	QT_QPA_PLATFORM=offscreen DATABASE=$(LANE_DIR)/detail_place.odb PICTURE=$(CURDIR)/runs/pdu_lane_placed.png \
	    openroad -exit scripts/layout_picture.tcl >> build/pictures.log 2>&1
