# ============================================================================
# spares.mk
# Spare cell check, its self-test and the revision flip
# ============================================================================

# Planned spare groups per level and the ID revision that the ties hold
SPARES_LANE_GROUPS ?= 3
SPARES_TOP_GROUPS  ?= 30
SPARES_REVISION    ?= 0x01

.PHONY: spares-check spares-selftest revision-flip

# $(call spare_check,RUN,DATABASE,GROUPS,LOG,SETTINGS,REVISION): the check
# on one database, failing with its reasons
define spare_check
$($(1)) CHECK_INPUT=$(abspath $(2)) SPARE_GROUPS=$(3) SPARE_REVISION=$(or $(6),$(SPARES_REVISION)) $(5) \
    RUN_SCRIPT=$(CURDIR)/scripts/check_spares.tcl RUN_LOG_NAME_STEM=check_spares run > $(4) 2>&1
endef

# ----------------------------------------------------------------------------
# Final databases
# ----------------------------------------------------------------------------

spares-check: $(LANE_DIR)/final.odb $(TOP_DIR)/final.odb
	@status=0; \
	$(call spare_check,LANE_RUN,$(LANE_DIR)/final.odb,$(SPARES_LANE_GROUPS),$(LANE_DIR)/check_spares.log) || status=1; \
	grep '^spares' $(LANE_DIR)/check_spares.log || { tail -20 $(LANE_DIR)/check_spares.log; status=1; }; \
	$(call spare_check,TOP_RUN,$(TOP_DIR)/final.odb,$(SPARES_TOP_GROUPS),$(TOP_DIR)/check_spares.log) || status=1; \
	grep '^spares' $(TOP_DIR)/check_spares.log || { tail -20 $(TOP_DIR)/check_spares.log; status=1; }; \
	exit $$status

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The check on each level's placed database, which must pass, and on
# copies with one fault each (tests/cases/spares/cases.txt: level, case,
# the reason that the check must give), which must fail for that reason.
# CI places the top globally only, so the rules that hold after detailed
# placement are left out there (SPARES_SELFTEST_STAGE=global_place) and the
# moved revision tie is tried only on detail_place.
SPARES_SELFTEST_STAGE ?= global_place
SPARES_CASES           = tests/cases/spares
SPARES_SELFTEST_DIR    = $(TOP_DIR)/spares_selftest
spares_placement       = $(if $(filter global_place,$(SPARES_SELFTEST_STAGE)),SPARE_PLACEMENT=global)

spares-selftest: $(LANE_DIR)/$(SPARES_SELFTEST_STAGE).odb $(TOP_DIR)/$(SPARES_SELFTEST_STAGE).odb \
                 $(SPARES_CASES)/break.tcl $(SPARES_CASES)/cases.txt scripts/check_spares.tcl
	@mkdir -p $(SPARES_SELFTEST_DIR)
	@rm -f $(SPARES_SELFTEST_DIR)/*
	@status=0; \
	passes() { \
	    if [ $$1 = 0 ]; then grep '^spares' $$log | tail -1; \
	    else echo "spares-selftest: the check failed on $$copy"; grep '^spares' $$log; status=1; fi; \
	}; \
	fails() { \
	    if [ $$1 = 0 ]; then echo "spares-selftest: the check passed $$copy"; status=1; \
	    elif grep -q "^spares FAIL .*$$reason" $$log; then echo "spares-selftest: $$copy: $$(grep -m1 "^spares FAIL .*$$reason" $$log)"; \
	    else echo "spares-selftest: $$copy fails, but not with '$$reason'"; grep '^spares' $$log; status=1; fi; \
	}; \
	copy=lane; log=$(SPARES_SELFTEST_DIR)/lane.log; \
	$(call spare_check,LANE_RUN,$(LANE_DIR)/$(SPARES_SELFTEST_STAGE).odb,$(SPARES_LANE_GROUPS),$$log,$(spares_placement)); \
	passes $$?; \
	copy=top; log=$(SPARES_SELFTEST_DIR)/top.log; \
	$(call spare_check,TOP_RUN,$(TOP_DIR)/$(SPARES_SELFTEST_STAGE).odb,$(SPARES_TOP_GROUPS),$$log,$(spares_placement)); \
	passes $$?; \
	copy=top_plan; log=$(SPARES_SELFTEST_DIR)/top_plan.log; reason="spare group spare_g$(SPARES_TOP_GROUPS): missing"; \
	$(call spare_check,TOP_RUN,$(TOP_DIR)/$(SPARES_SELFTEST_STAGE).odb,$$(($(SPARES_TOP_GROUPS) + 1)),$$log,$(spares_placement)); \
	fails $$?; \
	while read -r level case reason; do \
	    if [ $$level = placed ]; then \
	        if [ -n "$(spares_placement)" ]; then \
	            echo "spares-selftest: $$case not tried, the placement rules are off at $(SPARES_SELFTEST_STAGE)"; continue; \
	        fi; \
	        level=top; \
	    fi; \
	    if [ $$level = lane ]; then dir=$(LANE_DIR); run="$(LANE_RUN)"; groups=$(SPARES_LANE_GROUPS); \
	    else dir=$(TOP_DIR); run="$(TOP_RUN)"; groups=$(SPARES_TOP_GROUPS); fi; \
	    copy=$${level}_$$case; log=$(SPARES_SELFTEST_DIR)/$$copy.log; \
	    SPARE_DATABASE=$$dir/$(SPARES_SELFTEST_STAGE).odb SPARE_CASE=$$case SPARE_COPY=$(abspath $(SPARES_SELFTEST_DIR))/$$copy.odb \
	        openroad -no_init -no_splash -exit $(SPARES_CASES)/break.tcl > $(SPARES_SELFTEST_DIR)/$${copy}_break.log 2>&1 < /dev/null \
	        || { echo "spares-selftest: no copy $$copy"; tail -5 $(SPARES_SELFTEST_DIR)/$${copy}_break.log; status=1; continue; }; \
	    $$run CHECK_INPUT=$(abspath $(SPARES_SELFTEST_DIR))/$$copy.odb SPARE_GROUPS=$$groups SPARE_REVISION=$(SPARES_REVISION) \
	        $(spares_placement) RUN_SCRIPT=$(CURDIR)/scripts/check_spares.tcl RUN_LOG_NAME_STEM=spares_$$copy run \
	        > $$log 2>&1 < /dev/null; \
	    fails $$?; \
	    if [ $$case = revision_value ]; then \
	        copy=top_revision_0x05; log=$(SPARES_SELFTEST_DIR)/$$copy.log; \
	        $$run CHECK_INPUT=$(abspath $(SPARES_SELFTEST_DIR))/top_revision_value.odb SPARE_GROUPS=$$groups SPARE_REVISION=0x05 \
	            $(spares_placement) RUN_SCRIPT=$(CURDIR)/scripts/check_spares.tcl RUN_LOG_NAME_STEM=spares_$$copy run \
	            > $$log 2>&1 < /dev/null; \
	        passes $$?; \
	    fi; \
	done < $(SPARES_CASES)/cases.txt; \
	[ $$status = 0 ] && echo "spares-selftest: PASS"; exit $$status

# ----------------------------------------------------------------------------
# Revision flip
# ----------------------------------------------------------------------------

# One revision bit flipped on a copy of the routed top by moving one
# connection, the spare check on the copy with the new revision, and the
# reset simulation reading the ID from the netlists after and before.
# REVISION_SETTINGS=FLIP_UNROUTED=1 allows a placed database, where nothing
# is routed.
REVISION_DIR      ?= $(TOP_DIR)/revision_flip
REVISION_INPUT    ?= $(TOP_DIR)/final.odb
REVISION_LANE_DB  ?= $(LANE_DIR)/final.odb
REVISION_BIT      ?= 1
REVISION_SETTINGS ?=
revision_flipped   = $(shell printf 0x%02x $$(( $(SPARES_REVISION) ^ (1 << $(REVISION_BIT)) )))
revision_id        = 475001$(shell printf %02x $$(( $(1) )))

revision-flip: export SIM_DIR := $(SIM_DIR)
revision-flip: export SIM_SECONDS := $(SIM_SECONDS)
revision-flip: export SIM_MODELS := $(SIM_MODELS)
revision-flip: export SIM_LANE_NETLIST := $(REVISION_DIR)/pdu_lane.v

revision-flip: $(REVISION_INPUT) $(REVISION_LANE_DB) $(SIM_DIR)/sg13g2_stdcell.v \
               scripts/revision_flip.tcl scripts/check_spares.tcl scripts/sim/reset_tb.v
	mkdir -p $(REVISION_DIR)
	rm -f $(REVISION_DIR)/flipped.* $(REVISION_DIR)/report.txt $(SIM_DIR)/revision_flipped.log $(SIM_DIR)/revision_base.log
	$(TOP_ROUTE_RUN) FLIP_INPUT=$(abspath $(REVISION_INPUT)) FLIP_BIT=$(REVISION_BIT) \
	    FLIP_OUTPUT=$(abspath $(REVISION_DIR))/flipped.odb FLIP_NETLIST=$(abspath $(REVISION_DIR))/flipped.v \
	    FLIP_BASE_NETLIST=$(abspath $(REVISION_DIR))/base.v FLIP_REPORT=$(abspath $(REVISION_DIR))/report.txt \
	    $(REVISION_SETTINGS) RUN_SCRIPT=$(CURDIR)/scripts/revision_flip.tcl RUN_LOG_NAME_STEM=revision_flip run \
	    > $(REVISION_DIR)/revision_flip.log 2>&1 \
	    || { grep '^revision flip' $(REVISION_DIR)/revision_flip.log || tail -20 $(REVISION_DIR)/revision_flip.log; exit 1; }
	grep '^revision flip' $(REVISION_DIR)/revision_flip.log
	@lines=$$(diff $(REVISION_DIR)/base.v $(REVISION_DIR)/flipped.v | grep -c '^[<>]'); \
	if [ $$lines -ne 2 ]; then echo "revision-flip: the netlists differ in $$lines lines, not in the moved pin alone"; exit 1; fi; \
	echo "revision-flip: the netlists differ in one pin:$$(diff $(REVISION_DIR)/base.v $(REVISION_DIR)/flipped.v | grep '^>')"
	$(call spare_check,TOP_RUN,$(REVISION_DIR)/flipped.odb,$(SPARES_TOP_GROUPS),$(REVISION_DIR)/check_spares.log,,$(revision_flipped)) \
	    || { grep '^spares' $(REVISION_DIR)/check_spares.log || tail -20 $(REVISION_DIR)/check_spares.log; exit 1; }
	grep '^spares' $(REVISION_DIR)/check_spares.log
	SIM_DATABASE=$(REVISION_LANE_DB) SIM_NETLIST=$(REVISION_DIR)/pdu_lane.v $(SIM_OPENROAD) scripts/sim/write_netlist.tcl \
	    > $(REVISION_DIR)/pdu_lane_netlist.log 2>&1 || { tail -5 $(REVISION_DIR)/pdu_lane_netlist.log; exit 1; }
	SIM_TOP_NETLIST=$(REVISION_DIR)/flipped.v scripts/sim/run_sim.sh revision_flipped \
	    scripts/sim/reset_tb.v RESET +id=$(call revision_id,$(revision_flipped))
	SIM_TOP_NETLIST=$(REVISION_DIR)/base.v scripts/sim/run_sim.sh revision_base \
	    scripts/sim/reset_tb.v RESET +id=$(call revision_id,$(SPARES_REVISION))
	grep -H '^ID read' $(SIM_DIR)/revision_flipped.log $(SIM_DIR)/revision_base.log
