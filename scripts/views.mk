# ============================================================================
# views.mk
# Hand-off views of both levels and their checks
# ============================================================================

# The views are written from each level's final database, GDS, netlist and
# parasitics, named below. These rules only read those files (with the
# default paths, flow.mk's rules bring them up to date), so the views of
# another run are written by naming its files:
#   make views VIEWS_TOP_DB=RUN/top/final.odb VIEWS_TOP_GDS=RUN/top/final.gds \
#       VIEWS_TOP_NETLIST=RUN/top/final.v VIEWS_TOP_PARASITICS=RUN/top/parasitics \
#       VIEWS_LANE_DB=RUN/lane/final.odb (and the lane's GDS, netlist and parasitics) VIEWS_DIR=OUT

VIEWS_DIR      ?= build/views
VIEWS_WORK      = $(VIEWS_DIR)/work
VIEWS_THREADS  ?= 4
VIEWS_OPENROAD  = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_STA       = sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_LEVELS   := pdu_lane guthrie_pdu
VIEWS_CORNERS  := slow typ fast

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

VIEWS_TOP_DB          ?= $(TOP_DIR)/final.odb
VIEWS_TOP_GDS         ?= $(TOP_DIR)/final.gds
VIEWS_TOP_NETLIST     ?= $(TOP_DIR)/final.v
VIEWS_TOP_PARASITICS  ?= $(TOP_DIR)/parasitics
VIEWS_LANE_DB         ?= $(LANE_DIR)/final.odb
VIEWS_LANE_GDS        ?= $(LANE_DIR)/final.gds
VIEWS_LANE_NETLIST    ?= $(LANE_DIR)/final.v
VIEWS_LANE_PARASITICS ?= $(LANE_DIR)/parasitics

views_db_guthrie_pdu          = $(VIEWS_TOP_DB)
views_gds_guthrie_pdu         = $(VIEWS_TOP_GDS)
views_netlist_guthrie_pdu     = $(VIEWS_TOP_NETLIST)
views_parasitics_guthrie_pdu  = $(VIEWS_TOP_PARASITICS)
views_db_pdu_lane             = $(VIEWS_LANE_DB)
views_gds_pdu_lane            = $(VIEWS_LANE_GDS)
views_netlist_pdu_lane        = $(VIEWS_LANE_NETLIST)
views_parasitics_pdu_lane     = $(VIEWS_LANE_PARASITICS)

# Modes as sign-off runs them (the lane has no switched domain)
views_modes_guthrie_pdu := func sw_off shift
views_modes_pdu_lane    := func shift

# Macros whose layouts the top's GDS must hold
views_macros_guthrie_pdu = $(foreach sram,$(STA_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(sram).gds) \
                           $(VIEWS_LANE_GDS)
views_macros_pdu_lane    =

# Layers that the abstract blocks: the lane routes and straps up to Metal5,
# the top adds its grid on TopMetal1 and TopMetal2
views_layers_pdu_lane    := Metal1 Metal2 Metal3 Metal4 Metal5
views_layers_guthrie_pdu := $(views_layers_pdu_lane) TopMetal1 TopMetal2

# Kit libraries per corner (the SRAMs' fast view is at -55 C, see sta.mk)
views_liberty_slow = $(call sta_libraries,slow_1p08V_125C,slow_1p08V_125C)
views_liberty_typ  = $(call sta_libraries,typ_1p20V_25C,typ_1p20V_25C)
views_liberty_fast = $(call sta_libraries,fast_1p32V_m40C,fast_1p32V_m55C)

# The top is timed with the lane's own models of the same corner
views_lane_models_guthrie_pdu = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pdu_lane/pdu_lane_$(corner).lib)
views_lane_models_pdu_lane    =
views_lane_model_guthrie_pdu  = $(VIEWS_DIR)/pdu_lane/pdu_lane_$(1).lib
views_lane_model_pdu_lane     =

# $(call views_liberty,LEVEL,CORNER): every library that a level's session reads
views_liberty = $(views_liberty_$(2)) $(call views_lane_model_$(1),$(2))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

VIEWS_FILES = $(foreach level,$(VIEWS_LEVELS), \
                  $(addprefix $(VIEWS_DIR)/$(level)/$(level), .gds .lef .v _power.v \
                      $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
                      $(foreach mode,$(views_modes_$(level)),_$(mode).sdc))) \
              $(VIEWS_DIR)/guthrie_pdu/guthrie_pdu.upf

# $(call views_level,LEVEL): abstract, netlists, GDS and parasitics
define views_level
$(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_power.v $(VIEWS_WORK)/$(1).def &: \
        $(views_db_$(1)) scripts/views/write_views.tcl
	@mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)
	VIEWS_LEVEL=$(1) VIEWS_DATABASE=$(views_db_$(1)) VIEWS_OUT=$(VIEWS_DIR)/$(1) VIEWS_DEF=$(VIEWS_WORK)/$(1).def \
	    $(VIEWS_OPENROAD) scripts/views/write_views.tcl > $(VIEWS_WORK)/$(1)_views.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$(1)_views.log; exit 1; }

$(VIEWS_DIR)/$(1)/$(1).gds: $(views_gds_$(1)) $(views_macros_$(1)) scripts/views/merge_gds.py
	@mkdir -p $$(@D)
	klayout -zz -r scripts/views/merge_gds.py -rd input=$$< -rd output=$$@ -rd macros="$(views_macros_$(1))"

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef): $(VIEWS_DIR)/$(1)/$(1)_%.spef: $(views_parasitics_$(1))/%.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# $(call views_model_slacks,LEVEL,CORNER,MODEL,CONDITION,GROUPS,ARCS):
# timing through a model, worst slack per group and, with ARCS, per port
views_model_slacks = \
	mkdir -p $(VIEWS_WORK); \
	SIGNOFF_MODE=func VIEWS_SIDE=model VIEWS_LEVEL=$(1) VIEWS_CORNER=$(2) VIEWS_LIBERTY="$(views_liberty_$(2))" \
	VIEWS_SDC=constraints/$(1).sdc VIEWS_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v VIEWS_MODEL=$(3) VIEWS_CONDITION=$(4) \
	VIEWS_GROUPS="$(views_groups_$(1))" VIEWS_RESULT=$(5) $(if $(6),VIEWS_ARCS=$(6) $(views_transitions)) \
	    $(VIEWS_STA) scripts/views/port_slacks.tcl > $(basename $(5))_check.log 2>&1 \
	    || { tail -20 $(basename $(5))_check.log; exit 1; }

# Input transitions (ns) of the fitted model's tables: the data inputs' at
# the first clock transition, and the clock ports' at the reference input
# transition (the fit takes the two as independent)
VIEWS_TRANSITIONS          := 0.02 0.1 0.3 0.6 1.0
VIEWS_CLOCK_TRANSITIONS    := 0.02 0.15 0.4
VIEWS_TRANSITION_REFERENCE := 0.1
# rst_n resets both clock domains of the top, so its slacks are also taken
# by capture clock
VIEWS_CLOCKED_INPUTS       := rst_n
views_transitions = VIEWS_TRANSITIONS="$(VIEWS_TRANSITIONS)" VIEWS_CLOCK_TRANSITIONS="$(VIEWS_CLOCK_TRANSITIONS)" \
                    VIEWS_TRANSITION_REFERENCE=$(VIEWS_TRANSITION_REFERENCE) VIEWS_CLOCKED_INPUTS="$(VIEWS_CLOCKED_INPUTS)"

# $(call views_model,LEVEL,CORNER): Liberty model in func, one corner a
# session: write_timing_model's model, its slack per port and edge without
# drivers, and the model fitted to flat timing's (fit_model.py)
define views_model
$(VIEWS_WORK)/$(1)_$(2)_written.lib: $(views_db_$(1)) $(views_parasitics_$(1))/$(2).spef constraints/$(1).sdc \
        scripts/views/timing_model.tcl $(call views_lane_model_$(1),$(2))
	@mkdir -p $(VIEWS_WORK)
	SIGNOFF_MODE=func VIEWS_LEVEL=$(1) VIEWS_CORNER=$(2) VIEWS_DATABASE=$(views_db_$(1)) \
	VIEWS_LIBERTY="$(call views_liberty,$(1),$(2))" VIEWS_SDC=constraints/$(1).sdc \
	VIEWS_SPEF=$(views_parasitics_$(1))/$(2).spef VIEWS_OUT=$$@ \
	    $(VIEWS_OPENROAD) scripts/views/timing_model.tcl > $(VIEWS_WORK)/$(1)_$(2)_model.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$(1)_$(2)_model.log; exit 1; }

$(VIEWS_WORK)/$(1)_$(2)_written_arcs.txt: $(VIEWS_WORK)/$(1)_$(2)_written.lib $(VIEWS_DIR)/$(1)/$(1).v \
        constraints/$(1).sdc scripts/views/port_slacks.tcl scripts/views/port_budgets.sdc
	$(call views_model_slacks,$(1),$(2),$(VIEWS_WORK)/$(1)_$(2)_written.lib,transitions,$(VIEWS_WORK)/$(1)_$(2)_written.txt,$(VIEWS_WORK)/$(1)_$(2)_written_arcs.txt)

$(VIEWS_DIR)/$(1)/$(1)_$(2).lib: $(VIEWS_WORK)/$(1)_$(2)_written.lib $(VIEWS_WORK)/$(1)_$(2)_written_arcs.txt \
        $(VIEWS_WORK)/$(1)_$(2)_flat_arcs.txt scripts/views/fit_model.py
	@mkdir -p $$(@D)
	python3 scripts/views/fit_model.py $$(word 1,$$^) $$(word 2,$$^) $$(word 3,$$^) $$@ --label "$(1) $(2)"
endef

# $(call views_sdc,LEVEL,MODE): constraints of one mode as the timer holds them
define views_sdc
$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc: $(views_db_$(1)) $(foreach corner,$(VIEWS_CORNERS),$(views_parasitics_$(1))/$(corner).spef) \
        constraints/$(1).sdc scripts/views/write_sdc.tcl $(views_lane_models_$(1))
	@mkdir -p $$(@D) $(VIEWS_WORK)
	SIGNOFF_MODE=$(2) VIEWS_LEVEL=$(1) VIEWS_DATABASE=$(views_db_$(1)) VIEWS_SDC=constraints/$(1).sdc \
	VIEWS_LIBERTY="$(foreach corner,$(VIEWS_CORNERS),$(corner) {$(call views_liberty,$(1),$(corner))})" \
	VIEWS_SPEF="$(foreach corner,$(VIEWS_CORNERS),$(corner) $(views_parasitics_$(1))/$(corner).spef)" \
	VIEWS_OUT=$$@ $(VIEWS_OPENROAD) scripts/views/write_sdc.tcl > $(VIEWS_WORK)/$(1)_$(2)_sdc.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$(1)_$(2)_sdc.log; exit 1; }
endef

$(foreach level,$(VIEWS_LEVELS), \
    $(eval $(call views_level,$(level))) \
    $(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(level),$(corner)))) \
    $(foreach mode,$(views_modes_$(level)),$(eval $(call views_sdc,$(level),$(mode)))))

$(VIEWS_DIR)/guthrie_pdu/guthrie_pdu.upf: power/guthrie_pdu.upf
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The abstract against the routed DEF: every pin's name, layer, edge and
# rectangle and every supply tap within 0.005 um, and the blocked layers
define views_check_lef
views-check-lef-$(1): $(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_WORK)/$(1).def scripts/views/check_lef.py
	python3 scripts/views/check_lef.py $(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_WORK)/$(1).def --layers $(views_layers_$(1))
endef

# Port groups of the model check, as the constraints group the ports
views_groups_guthrie_pdu := tcp_rx* tcp_r2t_* dma_* apb_* pm_*
views_groups_pdu_lane    := rx_* desc_* rst_n *_enable restart idle resync *_error

# The model's port slacks must stay within 50 ps of flat timing at the same
# corner. That is the flow's hold and setup repair margin and the hold
# uncertainty, so a larger error could turn a chip's passing port path into
# a failing one. VIEWS_FLAT_CORNER compares every model with another
# corner's flat timing instead, which must fail.
VIEWS_MODEL_TOLERANCE := 0.050
VIEWS_FLAT_CORNER     ?=

# Conditions of the model check: the constraints' drivers and loads, and a
# small driver on every input with 0.1 pF on every output. The model is
# fitted in a third, without drivers, which the check does not use.
VIEWS_CONDITIONS     := budgets loaded
views_suffix_budgets :=
views_suffix_loaded  := _loaded
views_suffix_transitions := _transitions

# $(call views_port_slacks,LEVEL,CORNER,CONDITION): flat timing from the
# level's own netlists and parasitics (the top's through scripts/sta/flat.tcl),
# with slack per port for the fit in condition transitions, and timing
# through the fitted model, both in func
define views_port_slacks
$(VIEWS_WORK)/$(1)_$(2)_flat$(views_suffix_$(3)).txt $(if $(filter transitions,$(3)),$(VIEWS_WORK)/$(1)_$(2)_flat_arcs.txt) &: \
        $(views_netlist_$(1)) $(views_parasitics_$(1))/$(2).spef \
        $(VIEWS_LANE_NETLIST) $(VIEWS_LANE_PARASITICS)/$(2).spef constraints/$(1).sdc \
        scripts/views/port_slacks.tcl scripts/views/port_budgets.sdc scripts/sta/flat.tcl
	@mkdir -p $(VIEWS_WORK)
	SIGNOFF_MODE=func VIEWS_SIDE=flat VIEWS_LEVEL=$(1) VIEWS_CORNER=$(2) VIEWS_LIBERTY="$(views_liberty_$(2))" \
	VIEWS_SDC=constraints/$(1).sdc VIEWS_NETLIST=$(views_netlist_$(1)) VIEWS_SPEF=$(views_parasitics_$(1))/$(2).spef \
	VIEWS_CONDITION=$(3) VIEWS_GROUPS="$(views_groups_$(1))" VIEWS_RESULT=$(VIEWS_WORK)/$(1)_$(2)_flat$(views_suffix_$(3)).txt \
	$(if $(filter transitions,$(3)),VIEWS_ARCS=$(VIEWS_WORK)/$(1)_$(2)_flat_arcs.txt $(views_transitions)) \
	STA_LIBERTY="$(2) {$(views_liberty_$(2))}" STA_LANE_NETLIST=$(VIEWS_LANE_NETLIST) STA_TOP_NETLIST=$(VIEWS_TOP_NETLIST) \
	STA_LANE_SPEF="$(2) $(VIEWS_LANE_PARASITICS)/$(2).spef" STA_TOP_SPEF="$(2) $(VIEWS_TOP_PARASITICS)/$(2).spef" \
	    $(VIEWS_STA) scripts/views/port_slacks.tcl > $(VIEWS_WORK)/$(1)_$(2)_flat$(views_suffix_$(3)).log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$(1)_$(2)_flat$(views_suffix_$(3)).log; exit 1; }

$(VIEWS_WORK)/$(1)_$(2)_model$(views_suffix_$(3)).txt: $(VIEWS_DIR)/$(1)/$(1)_$(2).lib $(VIEWS_DIR)/$(1)/$(1).v \
        constraints/$(1).sdc scripts/views/port_slacks.tcl scripts/views/port_budgets.sdc
	$(call views_model_slacks,$(1),$(2),$(VIEWS_DIR)/$(1)/$(1)_$(2).lib,$(3),$(VIEWS_WORK)/$(1)_$(2)_model$(views_suffix_$(3)).txt)
endef

# $(call views_check_model,LEVEL,CORNER): both conditions against flat
# timing at the same corner, or at VIEWS_FLAT_CORNER
define views_check_model
views-check-model-$(1)-$(2): $(foreach condition,$(VIEWS_CONDITIONS), \
        $(VIEWS_WORK)/$(1)_$(2)_model$(views_suffix_$(condition)).txt \
        $(VIEWS_WORK)/$(1)_$(or $(VIEWS_FLAT_CORNER),$(2))_flat$(views_suffix_$(condition)).txt) \
        scripts/views/check_model.py
	status=0; \
	$(foreach condition,$(VIEWS_CONDITIONS),python3 scripts/views/check_model.py \
	    $(VIEWS_WORK)/$(1)_$(2)_model$(views_suffix_$(condition)).txt \
	    $(VIEWS_WORK)/$(1)_$(or $(VIEWS_FLAT_CORNER),$(2))_flat$(views_suffix_$(condition)).txt \
	    --label "$(1) $(2) model, $(or $(VIEWS_FLAT_CORNER),$(2)) flat, $(condition)" \
	    --groups $(foreach group,$(views_groups_$(1)),'$(group)') --tolerance $(VIEWS_MODEL_TOLERANCE) || status=1;) \
	exit $$$$status
endef

$(foreach level,$(VIEWS_LEVELS), \
    $(eval $(call views_check_lef,$(level))) \
    $(foreach corner,$(VIEWS_CORNERS), \
        $(eval $(call views_check_model,$(level),$(corner))) \
        $(foreach condition,$(VIEWS_CONDITIONS) transitions,$(eval $(call views_port_slacks,$(level),$(corner),$(condition))))))

# ----------------------------------------------------------------------------
# Checks seen to fail
# ----------------------------------------------------------------------------

# Each check must fail on a bad input, which is made here: the top's
# abstract with its clk pin moved by 0.48 um, and the slow model against
# the fast corner's flat timing. The target fails if either check passes.
VIEWS_MOVED_PIN ?= clk

views-check-selftest: $(VIEWS_DIR)/guthrie_pdu/guthrie_pdu.lef $(VIEWS_WORK)/guthrie_pdu.def \
        $(VIEWS_WORK)/guthrie_pdu_slow_model.txt $(VIEWS_WORK)/guthrie_pdu_fast_flat.txt
	awk '/^  PIN $(VIEWS_MOVED_PIN)$$/ { inside = 1 } \
	     inside && $$1 == "RECT" && !moved { $$2 += 0.48; $$4 += 0.48; $$0 = "        " $$0; moved = 1 } \
	     { print }' $< > $(VIEWS_WORK)/guthrie_pdu_moved.lef
	! cmp -s $< $(VIEWS_WORK)/guthrie_pdu_moved.lef
	python3 scripts/views/check_lef.py $(VIEWS_WORK)/guthrie_pdu_moved.lef $(VIEWS_WORK)/guthrie_pdu.def \
	    --layers $(views_layers_guthrie_pdu) > $(VIEWS_WORK)/selftest_lef.txt || true
	cat $(VIEWS_WORK)/selftest_lef.txt
	grep -q '^views lef guthrie_pdu: pin $(VIEWS_MOVED_PIN): LEF shape' $(VIEWS_WORK)/selftest_lef.txt
	grep -q '^views lef guthrie_pdu: FAIL' $(VIEWS_WORK)/selftest_lef.txt
	$(MAKE) --no-print-directory views-check-model-guthrie_pdu-slow VIEWS_FLAT_CORNER=fast \
	    > $(VIEWS_WORK)/selftest_model.txt 2>&1 || true
	cat $(VIEWS_WORK)/selftest_model.txt
	grep -q '^views model guthrie_pdu slow model, fast flat, budgets: FAIL' $(VIEWS_WORK)/selftest_model.txt
	@echo "views selftest: both checks fail on their bad inputs"

# The fit on a cut-down model (tests/cases/fit_model, values worked by hand
# in the comments below), and on flat slacks where one input has no path at
# one transition, which must fail and write nothing. No tool but Python.
VIEWS_FIT_CASES := tests/cases/fit_model
VIEWS_FIT_OUT   := build/views-fit-selftest

views-fit-selftest: scripts/views/fit_model.py
	rm -rf $(VIEWS_FIT_OUT) && mkdir -p $(VIEWS_FIT_OUT)
	python3 scripts/views/fit_model.py $(VIEWS_FIT_CASES)/written.lib $(VIEWS_FIT_CASES)/model.txt \
	    $(VIEWS_FIT_CASES)/flat.txt $(VIEWS_FIT_OUT)/fitted.lib --label selftest
	# din setup rise, rows by data transition (0.1, 0.5 ns), columns by clock
	# transition (0.02, 0.4 ns): 1.0 + (3.0 - 2.9) and 1.0 + (3.0 - 2.7) at
	# 0.02 ns, and each moved by (3.0 - 3.0) - (3.0 - 2.9) at 0.4 ns
	grep -A1 'values("1.10000, 1.00000",' $(VIEWS_FIT_OUT)/fitted.lib | grep -q '"1.30000, 1.20000");'
	# din hold fall: 0.2 + (-0.6 + 0.55) and 0.2 + (-0.6 + 0.5), each moved
	# by (-0.6 + 0.65) - (-0.6 + 0.55)
	grep -A1 'values("0.15000, 0.25000",' $(VIEWS_FIT_OUT)/fitted.lib | grep -q '"0.10000, 0.20000");'
	# dout late rise, rows by clock transition: 3.0 + (1.0 - 0.9), 3.0 + (1.0 - 0.8)
	grep -A1 'values("3.10000, 3.60000",' $(VIEWS_FIT_OUT)/fitted.lib | grep -q '"3.20000, 3.70000");'
	# dout early rise, when test_mode is low: 3.0 + (1.0 - 2.0), 3.0 + (1.1 - 2.0)
	grep -A5 'when : "!test_mode"' $(VIEWS_FIT_OUT)/fitted.lib | grep -A1 'values("2.00000, 2.50000",' \
	    | grep -q '"2.10000, 2.60000");'
	[ "$$(grep -c 'timing_type : rising_edge' $(VIEWS_FIT_OUT)/fitted.lib)" = 2 ]
	! python3 scripts/views/fit_model.py $(VIEWS_FIT_CASES)/written.lib $(VIEWS_FIT_CASES)/model.txt \
	    $(VIEWS_FIT_CASES)/flat_one_side.txt $(VIEWS_FIT_OUT)/bad.lib --label selftest \
	    > $(VIEWS_FIT_OUT)/bad.txt
	cat $(VIEWS_FIT_OUT)/bad.txt
	grep -q 'din 0.5:0.02 max rise: a path on the model side only' $(VIEWS_FIT_OUT)/bad.txt
	[ ! -e $(VIEWS_FIT_OUT)/bad.lib ]
	@echo "views fit selftest: fitted values as worked by hand, and the one-sided path fails"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: views views-check views-check-lef views-check-model views-check-selftest views-fit-selftest
.PHONY: $(foreach level,$(VIEWS_LEVELS),views-check-lef-$(level) \
            $(foreach corner,$(VIEWS_CORNERS),views-check-model-$(level)-$(corner)))

views: $(VIEWS_FILES)

views-check-lef: $(foreach level,$(VIEWS_LEVELS),views-check-lef-$(level))

views-check-model: $(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),views-check-model-$(level)-$(corner)))

# With -k every check runs, and the target fails when any of them does
views-check: views-check-lef views-check-model
