# ============================================================================
# sim.mk
# Gate-level scan, reset and domain-off simulations
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Chain lengths and clamp nets are read from the databases even when the
# netlists are given directly, so both must come from the same run.
LANE_DIR         ?= build/pdu_lane
TOP_DIR          ?= build/guthrie_pdu
SIM_DIR          ?= build/sim
SIM_SECONDS      ?= 300
SIM_LANE_DB      ?= $(LANE_DIR)/detail_place.odb
SIM_TOP_DB       ?= $(TOP_DIR)/detail_place.odb
SIM_LANE_NETLIST ?= $(SIM_DIR)/pdu_lane.v
SIM_TOP_NETLIST  ?= $(SIM_DIR)/guthrie_pdu.v

SIM_OPENROAD = openroad -no_init -exit -threads 4
SIM_CELLS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAMS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS   = $(SIM_DIR)/sg13g2_stdcell.v $(SIM_CELLS)/sg13g2_udp.v \
               $(SIM_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(SIM_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(SIM_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(SIM_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SIM_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_INPUTS   = $(SIM_TOP_NETLIST) $(SIM_LANE_NETLIST) $(SIM_DIR)/sg13g2_stdcell.v \
               scripts/sim/run_sim.sh scripts/sim/pdu_source.v

.PHONY: sim sim-scan sim-reset sim-domain-off sim-faults

# Settings that scripts/sim/run_sim.sh reads
sim-scan sim-reset sim-domain-off sim-faults: export SIM_DIR := $(SIM_DIR)
sim-scan sim-reset sim-domain-off sim-faults: export SIM_SECONDS := $(SIM_SECONDS)
sim-scan sim-reset sim-domain-off sim-faults: export SIM_LANE_NETLIST := $(SIM_LANE_NETLIST)
sim-scan sim-reset sim-domain-off sim-faults: export SIM_MODELS := $(SIM_MODELS)

sim: sim-scan sim-reset sim-domain-off

# ----------------------------------------------------------------------------
# Cell models and netlists
# ----------------------------------------------------------------------------

# IHP's flop models change Q in the same time step as the clock edge, so
# behind a clock tree Icarus can clock a flop after its data has already
# moved. A copy in the build folder gives Q a delay of 0.1 ns.
$(SIM_DIR)/sg13g2_stdcell.v: $(SIM_CELLS)/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' $< > $@
	test $$(grep -c 'buf #(0.1) (Q' $@) -eq $$(grep -c 'buf (Q' $<)

$(SIM_DIR)/pdu_lane.v: $(SIM_LANE_DB) scripts/sim/write_netlist.tcl
	mkdir -p $(@D)
	SIM_DATABASE=$< SIM_NETLIST=$@ $(SIM_OPENROAD) scripts/sim/write_netlist.tcl \
	    > $(SIM_DIR)/pdu_lane_netlist.log 2>&1 || { tail -5 $(SIM_DIR)/pdu_lane_netlist.log; exit 1; }

$(SIM_DIR)/guthrie_pdu.v: $(SIM_TOP_DB) scripts/sim/write_netlist.tcl
	mkdir -p $(@D)
	SIM_DATABASE=$< SIM_NETLIST=$@ $(SIM_OPENROAD) scripts/sim/write_netlist.tcl \
	    > $(SIM_DIR)/guthrie_pdu_netlist.log 2>&1 || { tail -5 $(SIM_DIR)/guthrie_pdu_netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

$(SIM_DIR)/lane_lengths.hex: $(SIM_LANE_DB) scripts/sim/scan_lengths.tcl
	mkdir -p $(@D)
	rm -f $@
	SIM_DATABASE=$< SIM_CHAINS=4 SIM_LENGTHS=$@ $(SIM_OPENROAD) scripts/sim/scan_lengths.tcl \
	    > $(SIM_DIR)/lane_lengths.log 2>&1 || { tail -5 $(SIM_DIR)/lane_lengths.log; exit 1; }

$(SIM_DIR)/top_lengths.hex: $(SIM_TOP_DB) $(SIM_DIR)/lane_lengths.hex scripts/sim/scan_lengths.tcl
	rm -f $@
	SIM_DATABASE=$< SIM_CHAINS=31 SIM_LANE_LENGTHS=$(SIM_DIR)/lane_lengths.hex SIM_LENGTHS=$@ \
	    $(SIM_OPENROAD) scripts/sim/scan_lengths.tcl \
	    > $(SIM_DIR)/top_lengths.log 2>&1 || { tail -5 $(SIM_DIR)/top_lengths.log; exit 1; }

sim-scan: $(SIM_INPUTS) $(SIM_DIR)/top_lengths.hex scripts/sim/scan_shift_tb.v
	grep '^scan flops' $(SIM_DIR)/lane_lengths.log $(SIM_DIR)/top_lengths.log
	SIM_TOP_NETLIST=$(SIM_TOP_NETLIST) scripts/sim/run_sim.sh scan_shift \
	    scripts/sim/scan_shift_tb.v SCAN +lengths=$(SIM_DIR)/top_lengths.hex

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

sim-reset: $(SIM_INPUTS) scripts/sim/reset_tb.v
	SIM_TOP_NETLIST=$(SIM_TOP_NETLIST) scripts/sim/run_sim.sh reset \
	    scripts/sim/reset_tb.v RESET

# ----------------------------------------------------------------------------
# Lanes 2 and 3 off, then on
# ----------------------------------------------------------------------------

$(SIM_DIR)/clamp_nets.vh: $(SIM_TOP_DB) scripts/sim/clamp_nets.tcl
	mkdir -p $(@D)
	rm -f $@
	SIM_DATABASE=$< SIM_CLAMP_NETS=$@ $(SIM_OPENROAD) scripts/sim/clamp_nets.tcl \
	    > $(SIM_DIR)/clamp_nets.log 2>&1 || { tail -5 $(SIM_DIR)/clamp_nets.log; exit 1; }

sim-domain-off: $(SIM_INPUTS) $(SIM_DIR)/clamp_nets.vh scripts/sim/domain_off_tb.v
	grep -E '^(u_lane|clamp outputs)' $(SIM_DIR)/clamp_nets.log
	SIM_TOP_NETLIST=$(SIM_TOP_NETLIST) scripts/sim/run_sim.sh domain_off \
	    scripts/sim/domain_off_tb.v DOMAIN

# ----------------------------------------------------------------------------
# Each simulation on a netlist with a known fault must fail
# ----------------------------------------------------------------------------

$(SIM_DIR)/fault_%.v: $(SIM_TOP_DB) scripts/sim/fault.tcl
	mkdir -p $(@D)
	rm -f $@
	SIM_FAULT=$* SIM_DATABASE=$< SIM_NETLIST=$@ SIM_FAULT_DATABASE=$(SIM_DIR)/fault_$*.odb \
	    $(SIM_OPENROAD) scripts/sim/fault.tcl \
	    > $(SIM_DIR)/fault_$*.log 2>&1 || { tail -5 $(SIM_DIR)/fault_$*.log; exit 1; }
	grep '^fault' $(SIM_DIR)/fault_$*.log

sim-faults: $(SIM_INPUTS) $(SIM_DIR)/top_lengths.hex $(SIM_DIR)/clamp_nets.vh \
            $(SIM_DIR)/fault_chain.v $(SIM_DIR)/fault_reset.v $(SIM_DIR)/fault_clamp.v \
            $(SIM_DIR)/fault_bypass.v
	SIM_DATABASE=$(SIM_DIR)/fault_chain.odb SIM_CHAINS=31 SIM_LANE_LENGTHS=$(SIM_DIR)/lane_lengths.hex \
	    SIM_LENGTHS=$(SIM_DIR)/fault_lengths.hex $(SIM_OPENROAD) scripts/sim/scan_lengths.tcl \
	    > $(SIM_DIR)/fault_lengths.log 2>&1; test $$? -ne 0
	grep '^Error: .*scan_lengths: chain 20 ' $(SIM_DIR)/fault_lengths.log
	SIM_DATABASE=$(SIM_DIR)/fault_bypass.odb SIM_CLAMP_NETS=$(SIM_DIR)/fault_clamp_nets.vh \
	    $(SIM_OPENROAD) scripts/sim/clamp_nets.tcl > $(SIM_DIR)/fault_clamp_nets.log 2>&1; test $$? -ne 0
	grep '^Error: .*clamp_nets: u_lane2/desc_valid reaches' $(SIM_DIR)/fault_clamp_nets.log
	SIM_TOP_NETLIST=$(SIM_DIR)/fault_chain.v SIM_EXPECT=FAIL scripts/sim/run_sim.sh \
	    scan_shift_fault scripts/sim/scan_shift_tb.v SCAN +lengths=$(SIM_DIR)/top_lengths.hex
	SIM_TOP_NETLIST=$(SIM_DIR)/fault_reset.v SIM_EXPECT=FAIL scripts/sim/run_sim.sh \
	    reset_fault scripts/sim/reset_tb.v RESET
	SIM_TOP_NETLIST=$(SIM_DIR)/fault_clamp.v SIM_EXPECT=FAIL scripts/sim/run_sim.sh \
	    domain_off_fault scripts/sim/domain_off_tb.v DOMAIN
