# ============================================================================
# sta.mk
# Flat timing, utilization, clock skew and IR drop across levels
# ============================================================================

# Each level's files are laid out as a sign-off run leaves them
# (layout/final.v, parasitics/CORNER.spef, report.json), and the checks read
# the final databases and sign-off runs of both levels. A placed level is
# exported with estimated parasitics instead, for timing and skew only:
#   make -k sta-timing sta-skew STA_LANE_FILES=build/sta/placed/pdu_lane \
#       STA_TOP_FILES=build/sta/placed/guthrie_pdu \
#       STA_LANE_DATABASE=build/pdu_lane/detail_place.odb STA_TOP_DATABASE=build/guthrie_pdu/detail_place.odb

STA_DIR        ?= build/sta
STA_THREADS    := 4
STA_PLATFORM   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
STA_SRAM_LIBS  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
STA_SRAMS      := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
STA_SDC        ?= constraints/guthrie_pdu.sdc
STA_LANE_SDC   ?= constraints/pdu_lane.sdc
STA_MODES      := func sw_off shift
STA_LANE_MODES := func shift

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

LANE_DIR ?= build/pdu_lane
TOP_DIR  ?= build/guthrie_pdu

STA_LANE_DATABASE ?= $(LANE_DIR)/final.odb
STA_TOP_DATABASE  ?= $(TOP_DIR)/final.odb

STA_LANE_FILES ?= build/signoff/pdu_lane
STA_TOP_FILES  ?= build/signoff/guthrie_pdu
STA_LANE_VIEWS ?= $(LANE_DIR)/views

STA_LANE_NETLIST ?= $(STA_LANE_FILES)/layout/final.v
STA_TOP_NETLIST  ?= $(STA_TOP_FILES)/layout/final.v
STA_LANE_SPEF    ?= slow    $(STA_LANE_FILES)/parasitics/slow_1p08V_125C.spef \
                    fast    $(STA_LANE_FILES)/parasitics/fast_1p32V_m40C.spef \
                    typical $(STA_LANE_FILES)/parasitics/typ_1p20V_25C.spef
STA_TOP_SPEF     ?= slow    $(STA_TOP_FILES)/parasitics/slow_1p08V_125C.spef \
                    fast    $(STA_TOP_FILES)/parasitics/fast_1p32V_m40C.spef \
                    typical $(STA_TOP_FILES)/parasitics/typ_1p20V_25C.spef

# Sign-off runs whose ir figures are added and whose port offsets are read
STA_LANE_SIGNOFF ?= $(STA_LANE_FILES)
STA_TOP_SIGNOFF  ?= $(STA_TOP_FILES)

# $(call sta_libraries,CELL_CORNER,SRAM_CORNER): one corner's Liberty files
sta_libraries = $(STA_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
                $(foreach sram,$(STA_SRAMS),$(STA_SRAM_LIBS)/$(sram)_$(2).lib)

# The kit's SRAMs have no fast view at -40 C, so the fast corner takes -55 C
STA_LIBERTY = slow    {$(call sta_libraries,slow_1p08V_125C,slow_1p08V_125C)} \
              fast    {$(call sta_libraries,fast_1p32V_m40C,fast_1p32V_m55C)} \
              typical {$(call sta_libraries,typ_1p20V_25C,typ_1p20V_25C)}

# The top alone takes the lanes from their timing models
STA_TOP_LIBERTY = slow    {$(call sta_libraries,slow_1p08V_125C,slow_1p08V_125C) $(STA_LANE_VIEWS)/pdu_lane_slow.lib} \
                  fast    {$(call sta_libraries,fast_1p32V_m40C,fast_1p32V_m55C) $(STA_LANE_VIEWS)/pdu_lane_fast.lib} \
                  typical {$(call sta_libraries,typ_1p20V_25C,typ_1p20V_25C) $(STA_LANE_VIEWS)/pdu_lane_typ.lib}

STA_FLAT_ENV = STA_LIBERTY="$(strip $(STA_LIBERTY))" STA_SDC=$(STA_SDC) \
               STA_LANE_NETLIST=$(STA_LANE_NETLIST) STA_TOP_NETLIST=$(STA_TOP_NETLIST) \
               STA_LANE_SPEF="$(strip $(STA_LANE_SPEF))" STA_TOP_SPEF="$(strip $(STA_TOP_SPEF))"
STA_FLAT_INPUTS = $(STA_LANE_NETLIST) $(STA_TOP_NETLIST) \
                  $(filter %.spef,$(STA_LANE_SPEF) $(STA_TOP_SPEF))

STA_LANE_ENV = STA_LEVEL=pdu_lane STA_LIBERTY="$(strip $(STA_LIBERTY))" STA_SDC=$(STA_LANE_SDC) \
               STA_NETLIST=$(STA_LANE_NETLIST) STA_SPEF="$(strip $(STA_LANE_SPEF))"
STA_TOP_ENV  = STA_LEVEL=guthrie_pdu STA_LIBERTY="$(strip $(STA_TOP_LIBERTY))" STA_SDC=$(STA_SDC) \
               STA_NETLIST=$(STA_TOP_NETLIST) STA_SPEF="$(strip $(STA_TOP_SPEF))"

# Margins of layout revision B (Guthrie-PDU Specification, section 15)
STA_LIMIT_PCT := 90
STA_OFFSET_NS := 0.400

# ----------------------------------------------------------------------------
# Placed levels
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal, and sign-off scales the
# capacitance by 12% for max and min RC
STA_CAPACITANCE_SCALES := slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88 typ_1p20V_25C 1
STA_SPEF_CORNERS       := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C

# The export follows the database's content and never rebuilds the flow, so
# these checks run on whatever the build folder holds.
define sta_export
$(STA_DIR)/placed/$(1).stamp: FORCE
	@mkdir -p $$(@D)
	@test -f $(2) || { echo "sta: no placed database $(2)"; exit 1; }
	@sha256sum $(2) scripts/sta/export.tcl | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(STA_DIR)/placed/$(1)/layout/final.v $(foreach corner,$(STA_SPEF_CORNERS),$(STA_DIR)/placed/$(1)/parasitics/$(corner).spef) &: \
        $(STA_DIR)/placed/$(1).stamp
	STA_DATABASE=$(2) STA_OUT=$(STA_DIR)/placed/$(1) STA_PLATFORM=$(STA_PLATFORM) \
	STA_UNITS_LIBERTY=$(STA_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	STA_CAPACITANCE_SCALES="$(STA_CAPACITANCE_SCALES)" \
	    openroad -threads $(STA_THREADS) -no_init -no_splash -exit scripts/sta/export.tcl \
	    > $(STA_DIR)/export_$(1).log 2>&1 || { tail -5 $(STA_DIR)/export_$(1).log; exit 1; }
endef

$(eval $(call sta_export,pdu_lane,$(STA_LANE_DATABASE)))
$(eval $(call sta_export,guthrie_pdu,$(STA_TOP_DATABASE)))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: sta sta-timing sta-skew sta-limits sta-offset sta-utilization sta-ir ir-maps FORCE
FORCE:

sta-timing: $(STA_FLAT_INPUTS)
	@mkdir -p $(STA_DIR)
	@status=0; \
	for mode in $(STA_MODES); do \
	    $(STA_FLAT_ENV) SIGNOFF_MODE=$$mode STA_REPORT=$(STA_DIR)/timing_$$mode.rpt \
	        sta -threads $(STA_THREADS) -no_init -no_splash -exit scripts/sta/timing.tcl \
	        > $(STA_DIR)/timing_$$mode.log 2>&1 || status=1; \
	    grep -E '^(sta |Error)' $(STA_DIR)/timing_$$mode.log || { echo "sta timing $$mode: no result"; status=1; }; \
	done; \
	exit $$status

# Insertion delay and skew are the same in func and sw_off, and shift runs
# on the same tree
sta-skew: $(STA_FLAT_INPUTS)
	@mkdir -p $(STA_DIR)
	@$(STA_FLAT_ENV) SIGNOFF_MODE=func \
	    sta -threads $(STA_THREADS) -no_init -no_splash -exit scripts/sta/skew.tcl \
	    > $(STA_DIR)/skew.log 2>&1; status=$$?; \
	grep -E '^(sta |Error)' $(STA_DIR)/skew.log || status=1; \
	exit $$status

# $(call sta_limits,LEVEL,ENVIRONMENT,MODES): one level's sessions, which
# clear status on a failure and leave the others to run
sta_limits = for mode in $(3); do \
                 $(2) SIGNOFF_MODE=$$mode STA_LIMIT_PCT=$(STA_LIMIT_PCT) STA_REPORT=$(STA_DIR)/limits_$(1)_$$mode.rpt \
                     sta -threads $(STA_THREADS) -no_init -no_splash -exit scripts/sta/limits.tcl \
                     > $(STA_DIR)/limits_$(1)_$$mode.log 2>&1 || status=1; \
                 grep -E '^(sta |Error)' $(STA_DIR)/limits_$(1)_$$mode.log \
                     || { echo "sta limits $(1) $$mode: no result"; status=1; }; \
             done

# Load and slew of each level alone against the libraries' limits, in every
# mode, so that the SRAMs' and the lane model's own pin limits apply. The
# lane's views are left out of the prerequisites, since they are the flow's
# targets and a check never rebuilds the flow.
sta-limits: $(STA_FLAT_INPUTS)
	@mkdir -p $(STA_DIR)
	@status=0; \
	$(call sta_limits,pdu_lane,$(STA_LANE_ENV),$(STA_LANE_MODES)); \
	$(call sta_limits,guthrie_pdu,$(STA_TOP_ENV),$(STA_MODES)); \
	exit $$status

sta-offset:
	@STA_LANE_SIGNOFF=$(STA_LANE_SIGNOFF) STA_TOP_SIGNOFF=$(STA_TOP_SIGNOFF) STA_OFFSET_NS=$(STA_OFFSET_NS) \
	    tclsh scripts/sta/offset.tcl

sta-utilization:
	@mkdir -p $(STA_DIR)
	@STA_LANE_DATABASE=$(STA_LANE_DATABASE) STA_TOP_DATABASE=$(STA_TOP_DATABASE) \
	    openroad -threads $(STA_THREADS) -no_init -no_splash -exit scripts/sta/utilization.tcl \
	    > $(STA_DIR)/utilization.log 2>&1; status=$$?; \
	grep -E '^(sta |Error|\[ERROR)' $(STA_DIR)/utilization.log || status=1; \
	exit $$status

sta-ir:
	@STA_LANE_SIGNOFF=$(STA_LANE_SIGNOFF) STA_TOP_SIGNOFF=$(STA_TOP_SIGNOFF) tclsh scripts/sta/ir.tcl

# Drop maps of the three rails in runs/, from both sign-off runs' voltage
# files at 1.25 times the workload's power, labelled with IR_RUN
IR_RUN ?= latest

ir-maps:
	klayout -zz -r scripts/ir_maps.py -rd top=$(STA_TOP_SIGNOFF) -rd lane=$(STA_LANE_SIGNOFF) \
	    -rd output=runs -rd run=$(IR_RUN)

# With -k every check runs, and the target fails when any of them does
sta: sta-timing sta-skew sta-limits sta-offset sta-utilization sta-ir
