# ============================================================================
# eco.mk
# Release 1.3 functional ECO on the routed top
# ============================================================================

ECO_DIR     ?= build/guthrie_pdu_eco
ECO_SOURCE   = $(ECO_DIR)/source
ECO_RTL      = $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
ECO_BENCH    = $(ECO_SOURCE)/tb/guthrie_pdu_tb.sv $(ECO_SOURCE)/tb/pdu_reference.sv

# ----------------------------------------------------------------------------
# Patched copies of the RTL and the testbench
# ----------------------------------------------------------------------------

# $(call patched,NAME,FOLDER,FILES,PATCH,OUTPUTS): copy FOLDER and apply
# PATCH. git apply takes no fuzz, so a patch that no longer fits stops the
# build. The ceiling keeps git from treating the checkout as the target.
define patched
$(call stamp,$(ECO_DIR)/$(1).stamp,$(3) $(4))
$(5) &: $(ECO_DIR)/$(1).stamp
	rm -rf $(ECO_SOURCE)/$(2)
	mkdir -p $(ECO_SOURCE)
	cp -r $(2) $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && GIT_CEILING_DIRECTORIES=$(CURDIR) git apply -v -p1 $(CURDIR)/$(4)
	touch $(5)
endef

$(eval $(call patched,rtl,rtl,$(TOP_RTL),eco/rtl.patch,$(ECO_RTL)))
$(eval $(call patched,tb,tb,tb/guthrie_pdu_tb.sv tb/pdu_reference.sv,eco/tb.patch,$(ECO_BENCH)))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL with the frozen settings
# ----------------------------------------------------------------------------

ECO_RUN = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/guthrie_pdu/config.mk \
          TOP_VERILOG="$(abspath $(ECO_RTL))" \
          WORK_HOME=$(abspath $(ECO_DIR))/orfs LEVEL_DIR=$(abspath $(ECO_DIR)) \
          LANE_VIEWS=$(abspath $(LANE_DIR))/views

$(eval $(call stamp,$(ECO_DIR)/synth.stamp,$(ECO_RTL) flow/guthrie_pdu/config.mk constraints/guthrie_pdu.sdc))
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	$(ECO_RUN) do-yosys-canonicalize do-yosys > $(ECO_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	cp $(ECO_DIR)/orfs/results/ihp-sg13g2/guthrie_pdu/base/1_2_yosys.v $@
	cp $(ECO_DIR)/orfs/reports/ihp-sg13g2/guthrie_pdu/base/synth_stat.txt $(ECO_DIR)/synth_stat.txt

.PHONY: eco-source eco-synth
eco-source: $(ECO_RTL) $(ECO_BENCH)
eco-synth:  $(ECO_DIR)/synth.v

# ----------------------------------------------------------------------------
# Patch, route and final views on the rebuilt routed top
# ----------------------------------------------------------------------------

ECO_FLOW_RUN  = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/guthrie_pdu/config.mk \
                WORK_HOME=$(abspath $(ECO_DIR))/orfs LEVEL_DIR=$(abspath $(ECO_DIR)) \
                BASE_DIR=$(abspath $(TOP_DIR)) LANE_VIEWS=$(abspath $(LANE_DIR))/views
ECO_ROUTE_RUN = $(ECO_FLOW_RUN) NUM_CORES=$(TOP_ROUTE_CORES)
ECO_INPUTS    = flow/guthrie_pdu/config.mk constraints/guthrie_pdu.sdc $(FLOW_COMMON) flow/incremental.tcl \
                flow/guthrie_pdu_eco/wires.tcl

$(eval $(call stage,ECO_FLOW_RUN,$(ECO_DIR),patch,flow/guthrie_pdu_eco/patch.tcl,$(TOP_DIR)/final.odb $(ECO_DIR)/synth.v $(ECO_INPUTS)))

.PHONY: eco-patch
eco-patch: $(ECO_DIR)/patch.odb
$(eval $(call stage,ECO_ROUTE_RUN,$(ECO_DIR),route,flow/guthrie_pdu_eco/route.tcl,$(ECO_DIR)/patch.odb flow/guthrie_pdu_eco/patch_timing.tcl $(ECO_INPUTS)))

.PHONY: eco-route
eco-route: $(ECO_DIR)/route.odb

# Final database, netlist, parasitics and GDS, by the base's final stage
ECO_FINAL = $(ECO_DIR)/final.odb $(ECO_DIR)/final.v $(ECO_DIR)/final.gds \
            $(ECO_DIR)/parasitics/slow.spef $(ECO_DIR)/parasitics/fast.spef \
            $(ECO_DIR)/parasitics/typ.spef

$(eval $(call stamp,$(ECO_DIR)/final.stamp,$(ECO_DIR)/route.odb flow/final.tcl $(ECO_INPUTS)))
$(ECO_FINAL) &: $(ECO_DIR)/final.stamp
	$(ECO_FLOW_RUN) FINAL_INPUT=route RUN_SCRIPT=$(CURDIR)/flow/final.tcl RUN_LOG_NAME_STEM=final run > $(ECO_DIR)/final.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/final.log; exit 1; }
	grep '^routed ' $(ECO_DIR)/final.log
	$(ECO_FLOW_RUN) do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	cp $(ECO_DIR)/orfs/results/ihp-sg13g2/guthrie_pdu/base/6_final.gds $(ECO_DIR)/final.gds

.PHONY: eco-final
eco-final: $(ECO_FINAL)

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

# The run's own record of the cells it removed and the new clock sinks
# stands in for the committed one, which is the release run's
ECO_SIGNOFF_DIR ?= build/signoff/guthrie_pdu_eco
ECO_FROZEN       = -D frozen_record=$(ECO_DIR)/frozen.toml

.PHONY: signoff-eco-run signoff-eco-release

signoff-eco-run: eco-final eco-source signoff-lane-run
	$(SIGNOFF) run signoff/guthrie_pdu_eco.toml $(ECO_FROZEN) $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_DIR); \
	    echo $$? > build/signoff/guthrie_pdu_eco.status

signoff-eco-release: signoff-eco-run
	$(SIGNOFF) run signoff/guthrie_pdu_eco.toml $(ECO_FROZEN) --release -j $(SIGNOFF_CORES) --out build/signoff/release_guthrie_pdu_eco; \
	    echo $$? > build/signoff/release_guthrie_pdu_eco.status


# Constraints of the patched top on its synthesized netlist, in CI
.PHONY: eco-early
eco-early: $(ECO_DIR)/synth.v $(LANE_VIEWS)
	$(SIGNOFF) run signoff/guthrie_pdu_eco.toml --early $(ECO_DIR)/synth.v
