# ============================================================================
# flow.mk
# Implementation stages of the lane and the top level
# ============================================================================

# Each stage keeps a stamp with the hash of everything it reads. The stamp is
# rewritten only when that hash changes, so a stage is redone when the
# content of its inputs changes and never for a date alone.

FLOW_NUM_CORES ?= 4
LANE_DIR       ?= build/pdu_lane
TOP_DIR        ?= build/guthrie_pdu
SIGNOFF        ?= signoff
# The flow's own make runs one job at a time: under make -j its goals
# (synthesis's canonicalize and yosys steps) would run side by side
ORFS_MAKE       = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_NUM_CORES)
FLOW_COMMON     = flow/load.tcl flow/tracks.tcl flow/spare_count.tcl

LANE_RTL    = rtl/pdu_lane.v $(wildcard rtl/lane_*.v) rtl/clock_gate.v
LANE_INPUTS = flow/pdu_lane/config.mk constraints/pdu_lane.sdc $(FLOW_COMMON)
LANE_RUN    = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/pdu_lane/config.mk \
              WORK_HOME=$(abspath $(LANE_DIR))/orfs LEVEL_DIR=$(abspath $(LANE_DIR))
LANE_VIEWS  = $(LANE_DIR)/views/pdu_lane.lef $(LANE_DIR)/views/pdu_lane_slow.lib \
              $(LANE_DIR)/views/pdu_lane_fast.lib $(LANE_DIR)/views/pdu_lane_typ.lib

LANE_FINAL  = $(LANE_DIR)/final.odb $(LANE_DIR)/final.v $(LANE_DIR)/final.gds \
              $(LANE_DIR)/parasitics/slow.spef $(LANE_DIR)/parasitics/fast.spef \
              $(LANE_DIR)/parasitics/typ.spef

# The views come from the routed lane when the goals include the full flow
# or the lane's sign-off, or when the routed lane is there already, and from
# the placed lane otherwise (CI)
LANE_ROUTED_GOALS = flow lane-final lane-signoff signoff top-cts top-global-route \
                    top-detail-route top-eco top-final top-picture \
                    signoff-lane-run signoff-top-run signoff-lane-release \
                    signoff-top-release signoff-checks views views-check spares-check \
                    revision-flip antenna-check signoff-antenna
LANE_VIEW_STAGE  ?= $(if $(or $(filter $(LANE_ROUTED_GOALS),$(MAKECMDGOALS)),$(wildcard $(LANE_DIR)/final.odb)),final,detail_place)

TOP_RTL     = $(wildcard rtl/*.v)
TOP_INPUTS  = flow/guthrie_pdu/config.mk constraints/guthrie_pdu.sdc $(FLOW_COMMON) $(LANE_VIEWS)
TOP_RUN     = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/guthrie_pdu/config.mk \
              WORK_HOME=$(abspath $(TOP_DIR))/orfs LEVEL_DIR=$(abspath $(TOP_DIR)) \
              LANE_VIEWS=$(abspath $(LANE_DIR))/views
# Detailed routing of the top level runs on more threads
TOP_ROUTE_CORES ?= 8
TOP_ROUTE_RUN = $(ORFS_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) DESIGN_CONFIG=$(CURDIR)/flow/guthrie_pdu/config.mk \
              WORK_HOME=$(abspath $(TOP_DIR))/orfs LEVEL_DIR=$(abspath $(TOP_DIR)) \
              LANE_VIEWS=$(abspath $(LANE_DIR))/views

.PHONY: FORCE
FORCE:

# $(call stamp,STAMP,INPUTS): rewrite STAMP only when the inputs' hash moves
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call stage,RUN,DIR,NAME,SCRIPT,INPUTS): one openroad stage writing DIR/NAME.odb
define stage
$(call stamp,$(2)/$(3).stamp,$(4) $(5))
$(2)/$(3).odb: $(2)/$(3).stamp
	$$($(1)) RUN_SCRIPT=$(CURDIR)/$(4) RUN_LOG_NAME_STEM=$(3) run > $(2)/$(3).log 2>&1 \
	    || { tail -20 $(2)/$(3).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

$(eval $(call stamp,$(LANE_DIR)/synth.stamp,$(LANE_RTL) $(LANE_INPUTS)))
$(LANE_DIR)/synth.v: $(LANE_DIR)/synth.stamp
	$(LANE_RUN) do-yosys-canonicalize do-yosys > $(LANE_DIR)/synth.log 2>&1 \
	    || { tail -20 $(LANE_DIR)/synth.log; exit 1; }
	cp $(LANE_DIR)/orfs/results/ihp-sg13g2/pdu_lane/base/1_2_yosys.v $@
	cp $(LANE_DIR)/orfs/reports/ihp-sg13g2/pdu_lane/base/synth_stat.txt $(LANE_DIR)/synth_stat.txt

$(eval $(call stage,LANE_RUN,$(LANE_DIR),floorplan,flow/pdu_lane/floorplan.tcl,$(LANE_DIR)/synth.v $(LANE_INPUTS)))
$(eval $(call stage,LANE_RUN,$(LANE_DIR),scan,flow/scan.tcl,$(LANE_DIR)/floorplan.odb $(LANE_INPUTS)))
$(eval $(call stage,LANE_RUN,$(LANE_DIR),pdn,flow/pdu_lane/pdn.tcl,$(LANE_DIR)/scan.odb $(LANE_INPUTS)))
$(eval $(call stage,LANE_RUN,$(LANE_DIR),global_place,flow/place.tcl,$(LANE_DIR)/pdn.odb flow/scan_chains.tcl flow/spares.tcl $(LANE_INPUTS)))
$(eval $(call stage,LANE_RUN,$(LANE_DIR),detail_place,flow/detail.tcl,$(LANE_DIR)/global_place.odb $(LANE_INPUTS)))

$(eval $(call stage,LANE_RUN,$(LANE_DIR),cts,flow/cts.tcl,$(LANE_DIR)/detail_place.odb flow/macro_clocks.tcl $(LANE_INPUTS)))
$(eval $(call stage,LANE_RUN,$(LANE_DIR),global_route,flow/global_route.tcl,$(LANE_DIR)/cts.odb flow/incremental.tcl $(LANE_INPUTS)))
$(eval $(call stage,LANE_RUN,$(LANE_DIR),detail_route,flow/detail_route.tcl,$(LANE_DIR)/global_route.odb flow/incremental.tcl $(LANE_INPUTS)))

# Final database, DEF, netlist and parasitics, then the GDS streamed from
# the DEF by the flow's KLayout script
$(eval $(call stamp,$(LANE_DIR)/final.stamp,$(LANE_DIR)/detail_route.odb flow/final.tcl $(LANE_INPUTS)))
$(LANE_FINAL) &: $(LANE_DIR)/final.stamp
	$(LANE_RUN) RUN_SCRIPT=$(CURDIR)/flow/final.tcl RUN_LOG_NAME_STEM=final run > $(LANE_DIR)/final.log 2>&1 \
	    || { tail -20 $(LANE_DIR)/final.log; exit 1; }
	grep '^routed ' $(LANE_DIR)/final.log
	$(LANE_RUN) do-gds > $(LANE_DIR)/gds.log 2>&1 || { tail -20 $(LANE_DIR)/gds.log; exit 1; }
	cp $(LANE_DIR)/orfs/results/ihp-sg13g2/pdu_lane/base/6_final.gds $(LANE_DIR)/final.gds

# One session a corner, so each view has its own corner's delays. CI takes
# the views from the placed lane, with a clock tree built in the session,
# and make flow from the routed lane with its extracted parasitics.
$(eval $(call stamp,$(LANE_DIR)/views.stamp,$(LANE_DIR)/$(LANE_VIEW_STAGE).odb flow/pdu_lane/abstract.tcl $(LANE_INPUTS)))
$(LANE_VIEWS) &: $(LANE_DIR)/views.stamp
	for corner in slow fast typ; do \
	    $(LANE_RUN) VIEW_CORNER=$$corner VIEW_STAGE=$(LANE_VIEW_STAGE) RUN_SCRIPT=$(CURDIR)/flow/pdu_lane/abstract.tcl \
	        RUN_LOG_NAME_STEM=abstract_$$corner run > $(LANE_DIR)/abstract_$$corner.log 2>&1 \
	        || { tail -20 $(LANE_DIR)/abstract_$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

$(eval $(call stamp,$(TOP_DIR)/synth.stamp,$(TOP_RTL) $(TOP_INPUTS)))
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	$(TOP_RUN) do-yosys-canonicalize do-yosys > $(TOP_DIR)/synth.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/synth.log; exit 1; }
	cp $(TOP_DIR)/orfs/results/ihp-sg13g2/guthrie_pdu/base/1_2_yosys.v $@
	cp $(TOP_DIR)/orfs/reports/ihp-sg13g2/guthrie_pdu/base/synth_stat.txt $(TOP_DIR)/synth_stat.txt

$(eval $(call stage,TOP_RUN,$(TOP_DIR),floorplan,flow/guthrie_pdu/floorplan.tcl,$(TOP_DIR)/synth.v flow/guthrie_pdu/pins.txt $(TOP_INPUTS)))
$(eval $(call stage,TOP_RUN,$(TOP_DIR),scan,flow/scan.tcl,$(TOP_DIR)/floorplan.odb $(TOP_INPUTS)))
$(eval $(call stage,TOP_RUN,$(TOP_DIR),pdn,flow/guthrie_pdu/pdn.tcl,$(TOP_DIR)/scan.odb $(TOP_INPUTS)))
$(eval $(call stage,TOP_RUN,$(TOP_DIR),global_place,flow/place.tcl,$(TOP_DIR)/pdn.odb flow/scan_chains.tcl flow/spares.tcl $(TOP_INPUTS)))
$(eval $(call stage,TOP_RUN,$(TOP_DIR),detail_place,flow/detail.tcl,$(TOP_DIR)/global_place.odb $(TOP_INPUTS)))
$(eval $(call stage,TOP_RUN,$(TOP_DIR),cts,flow/cts.tcl,$(TOP_DIR)/detail_place.odb flow/macro_clocks.tcl flow/gate_clocks.tcl flow/clock_trunk.tcl flow/wire_rc.tcl $(TOP_INPUTS)))
# Repair at global route on the global routes' parasitics, with locked
# legalization (flow/global_route.tcl says why)
TOP_GRT_RUN = $(TOP_RUN) GRT_REPAIR_ESTIMATE=routes
$(eval $(call stage,TOP_GRT_RUN,$(TOP_DIR),global_route,flow/global_route.tcl,$(TOP_DIR)/cts.odb flow/incremental.tcl flow/macro_diodes.tcl flow/wire_rc.tcl $(TOP_INPUTS)))
$(eval $(call stage,TOP_ROUTE_RUN,$(TOP_DIR),detail_route,flow/detail_route.tcl,$(TOP_DIR)/global_route.odb flow/incremental.tcl $(TOP_INPUTS)))

# Repair on the extracted routed top, rerouted incrementally
$(eval $(call stage,TOP_ROUTE_RUN,$(TOP_DIR),eco,flow/eco.tcl,$(TOP_DIR)/detail_route.odb flow/incremental.tcl flow/macro_diodes.tcl flow/cut_spacing.tcl flow/macro_clocks.tcl $(TOP_INPUTS)))

TOP_FINAL = $(TOP_DIR)/final.odb $(TOP_DIR)/final.v $(TOP_DIR)/final.gds \
            $(TOP_DIR)/parasitics/slow.spef $(TOP_DIR)/parasitics/fast.spef \
            $(TOP_DIR)/parasitics/typ.spef

$(eval $(call stamp,$(TOP_DIR)/final.stamp,$(TOP_DIR)/eco.odb flow/final.tcl $(TOP_INPUTS)))
$(TOP_FINAL) &: $(TOP_DIR)/final.stamp
	$(TOP_RUN) FINAL_INPUT=eco RUN_SCRIPT=$(CURDIR)/flow/final.tcl RUN_LOG_NAME_STEM=final run > $(TOP_DIR)/final.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/final.log; exit 1; }
	grep '^routed ' $(TOP_DIR)/final.log
	$(TOP_RUN) do-gds > $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	cp $(TOP_DIR)/orfs/results/ihp-sg13g2/guthrie_pdu/base/6_final.gds $(TOP_DIR)/final.gds

# ----------------------------------------------------------------------------
# Placed timing and checks
# ----------------------------------------------------------------------------

# $(call timing,RUN,DIR,MODES): worst slack per mode at the slow corner
define timing
$(call stamp,$(2)/timing.stamp,$(2)/detail_place.odb flow/timing.tcl)
$(2)/timing.txt: $(2)/timing.stamp
	rm -f $$@.new
	for mode in $(3); do \
	    $$($(1)) SIGNOFF_MODE=$$$$mode RUN_SCRIPT=$(CURDIR)/flow/timing.tcl \
	        RUN_LOG_NAME_STEM=timing_$$$$mode run > $(2)/timing_$$$$mode.log 2>&1 \
	        || { tail -20 $(2)/timing_$$$$mode.log; exit 1; }; \
	    grep '^timing ' $(2)/timing_$$$$mode.log >> $$@.new; \
	done
	mv $$@.new $$@
	cat $$@
endef

$(eval $(call timing,LANE_RUN,$(LANE_DIR),func shift))
$(eval $(call timing,TOP_RUN,$(TOP_DIR),func sw_off shift))

# $(call check,TARGET,RUN,DIR,MODES): unconstrained endpoints, unmatched
# constraints, illegal macros and unconnected supplies after global placement
define check
$(1): $(3)/global_place.odb
	for mode in $(4); do \
	    $$($(2)) SIGNOFF_MODE=$$$$mode CHECK_INPUT=$(abspath $(3))/global_place.odb \
	        RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$$$mode run \
	        > $(3)/check_placed_$$$$mode.log 2>&1 || { tail -30 $(3)/check_placed_$$$$mode.log; exit 1; }; \
	    grep '^check' $(3)/check_placed_$$$$mode.log; \
	done
endef

$(eval $(call check,lane-check,LANE_RUN,$(LANE_DIR),func shift))
$(eval $(call check,top-check,TOP_RUN,$(TOP_DIR),func sw_off shift))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: lane-synth lane-floorplan lane-scan lane-pdn lane-place lane-detail lane-timing lane-abstract
.PHONY: lane-cts lane-global-route lane-detail-route lane-final lane-signoff lane-picture
.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-detail top-timing
.PHONY: top-cts top-global-route top-detail-route top-eco top-final top-picture signoff
.PHONY: lane-check top-check check-floorplan check-floorplan-detail lane-early top-early ci-flow flow

lane-synth:     $(LANE_DIR)/synth.v
lane-floorplan: $(LANE_DIR)/floorplan.odb
lane-scan:      $(LANE_DIR)/scan.odb
lane-pdn:       $(LANE_DIR)/pdn.odb
lane-place:     $(LANE_DIR)/global_place.odb
lane-detail:    $(LANE_DIR)/detail_place.odb
lane-timing:    $(LANE_DIR)/timing.txt
lane-abstract:  $(LANE_VIEWS)
lane-cts:       $(LANE_DIR)/cts.odb
lane-global-route: $(LANE_DIR)/global_route.odb
lane-detail-route: $(LANE_DIR)/detail_route.odb
lane-final:     $(LANE_FINAL) $(LANE_VIEWS)

top-synth:      $(TOP_DIR)/synth.v
top-floorplan:  $(TOP_DIR)/floorplan.odb
top-scan:       $(TOP_DIR)/scan.odb
top-pdn:        $(TOP_DIR)/pdn.odb
top-place:      $(TOP_DIR)/global_place.odb
top-detail:     $(TOP_DIR)/detail_place.odb
top-timing:     $(TOP_DIR)/timing.txt
top-cts:        $(TOP_DIR)/cts.odb
top-global-route: $(TOP_DIR)/global_route.odb
top-detail-route: $(TOP_DIR)/detail_route.odb
top-eco:        $(TOP_DIR)/eco.odb
top-final:      $(TOP_FINAL)

# $(call floorplan_check,TARGET,STAGE): the floorplan and scan targets, on the
# global placement (CI) or the detailed one
define floorplan_check
$(1): $(TOP_DIR)/$(2).odb $(LANE_DIR)/detail_place.odb
	$$(TOP_RUN) CHECK_INPUT=$(abspath $(TOP_DIR))/$(2).odb LANE_DB=$(abspath $(LANE_DIR))/detail_place.odb \
	    RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$(2) run \
	    > $(TOP_DIR)/check_floorplan_$(2).log 2>&1 \
	    || { grep '^check' $(TOP_DIR)/check_floorplan_$(2).log; exit 1; }
	grep '^check' $(TOP_DIR)/check_floorplan_$(2).log
endef

$(eval $(call floorplan_check,check-floorplan,global_place))
$(eval $(call floorplan_check,check-floorplan-detail,detail_place))

lane-early: $(LANE_DIR)/global_place.odb
	$(SIGNOFF) run signoff/pdu_lane.toml --early $(LANE_DIR)/global_place.odb

top-early: $(TOP_DIR)/global_place.odb
	$(SIGNOFF) run signoff/guthrie_pdu.toml --early $(TOP_DIR)/global_place.odb

# The ECO's close-cut search on drawn cases (the script says which)
.PHONY: cut-spacing-selftest
cut-spacing-selftest:
	mkdir -p $(TOP_DIR)
	$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/scripts/cut_spacing_selftest.tcl RUN_LOG_NAME_STEM=cut_spacing_selftest run \
	    > $(TOP_DIR)/cut_spacing_selftest.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/cut_spacing_selftest.log; exit 1; }
	grep '^cut spacing selftest' $(TOP_DIR)/cut_spacing_selftest.log

# CI: the lane to its views, the top through global placement, then the
# checks and both levels' early sign-off
ci-flow: lane-check top-check check-floorplan lane-early top-early cut-spacing-selftest

flow: lane-timing lane-final top-timing check-floorplan-detail top-final

# Every level from a clean checkout to GDS, the sign-off command on each,
# and the project's own checks on both levels' final databases. Its misses
# are the closure work, so every part runs and the target fails at the end.
# The sign-off command writes its figures to runs/signoff.csv in one run
# (SIGNOFF_RECORD) and applies the release bars, which compare the figures
# with that record, in a run of its own. With make -j 2, the lane's runs go
# on beside the top's flow; the top's runs read the lane's recorded run, so
# they follow it.
TOP_SIGNOFF_DIR ?= build/signoff/guthrie_pdu
SIGNOFF_RECORD  ?= --record
SIGNOFF_CORES   ?= 8

.PHONY: signoff-lane-run signoff-top-run signoff-lane-release signoff-top-release signoff-checks signoff-antenna

signoff-lane-run: lane-final $(LANE_VIEWS)
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/pdu_lane.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(LANE_SIGNOFF_DIR); \
	    echo $$? > build/signoff/pdu_lane.status

signoff-top-run: top-final signoff-lane-run
	$(SIGNOFF) run signoff/guthrie_pdu.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(TOP_SIGNOFF_DIR); \
	    echo $$? > build/signoff/guthrie_pdu.status

signoff-lane-release: signoff-lane-run
	$(SIGNOFF) run signoff/pdu_lane.toml --release -j $(SIGNOFF_CORES) --out build/signoff/release_pdu_lane; \
	    echo $$? > build/signoff/release_pdu_lane.status

signoff-top-release: signoff-top-run
	$(SIGNOFF) run signoff/guthrie_pdu.toml --release -j $(SIGNOFF_CORES) --out build/signoff/release_guthrie_pdu; \
	    echo $$? > build/signoff/release_guthrie_pdu.status

# sta reads the netlists and parasitics that the sign-off runs wrote
signoff-checks: signoff-top-run
	status=0; \
	$(MAKE) -j 1 --no-print-directory -k views-check views-check-selftest || status=1; \
	$(MAKE) -j 1 --no-print-directory -k sim sta spares-check \
	    SIM_LANE_DB=$(LANE_DIR)/final.odb SIM_TOP_DB=$(TOP_DIR)/final.odb \
	    STA_LANE_FILES=$(LANE_SIGNOFF_DIR) STA_TOP_FILES=$(TOP_SIGNOFF_DIR) \
	    STA_LANE_SIGNOFF=$(LANE_SIGNOFF_DIR) STA_TOP_SIGNOFF=$(TOP_SIGNOFF_DIR) \
	    STA_LANE_DATABASE=$(LANE_DIR)/final.odb STA_TOP_DATABASE=$(TOP_DIR)/final.odb || status=1; \
	echo $$status > build/signoff/checks.status

# The GDS antenna check reads only the layouts, so it runs beside the
# sign-off runs
signoff-antenna: lane-final top-final
	@mkdir -p build/signoff
	$(MAKE) -j 1 --no-print-directory antenna-check; echo $$? > build/signoff/antenna.status

signoff: signoff-lane-release signoff-top-release signoff-checks signoff-antenna
	@status=0; \
	for run in pdu_lane guthrie_pdu release_pdu_lane release_guthrie_pdu checks antenna; do \
	    [ "$$(cat build/signoff/$$run.status)" = 0 ] || { echo "signoff: $$run did not pass"; status=1; }; \
	done; \
	exit $$status

# The lane's whole sign-off run on its routed database, every check, mode
# and corner. The top's run looks for it in the command's own default
# folder, which it keeps.
LANE_SIGNOFF_DIR ?= build/signoff/pdu_lane

lane-signoff: $(LANE_FINAL) $(LANE_VIEWS)
	$(SIGNOFF) run signoff/pdu_lane.toml -j $(FLOW_NUM_CORES) --out $(LANE_SIGNOFF_DIR)

# The routed top at 800 pixels with routing, grid, blockages and fill
# hidden, so that lanes, SRAM rows, street cells and columns show
top-picture: $(TOP_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen DATABASE=$(TOP_DIR)/final.odb PICTURE=$(CURDIR)/runs/guthrie_pdu_layout.png PICTURE_WIDTH=800 \
	    PICTURE_HIDE='Nets/* Blockages/* Misc/Instances/Names {Instances/Physical/Fill cell}' PICTURE_PALETTE=1 \
	    openroad -exit -threads $(FLOW_NUM_CORES) scripts/layout_picture.tcl > $(TOP_DIR)/picture.log 2>&1

lane-picture: $(LANE_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen DATABASE=$(LANE_DIR)/final.odb PICTURE=$(CURDIR)/runs/pdu_lane_routed.png PICTURE_WIDTH=300 \
	    openroad -exit -threads $(FLOW_NUM_CORES) scripts/layout_picture.tcl > $(LANE_DIR)/picture.log 2>&1
