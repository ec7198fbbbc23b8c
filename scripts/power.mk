# ============================================================================
# power.mk
# Register activity of the workload and the power breakdown
# ============================================================================

# power-activity: the workload run of the RTL in Verilator with a value
# dump, and each register group's changing edges and each clock gate's open
# edges (scripts/power/activity.py).
# power-breakdown: the sign-off run's power of each instance shared out by
# unit and register group, the clock tree's share by the sinks below it,
# with that activity beside it (scripts/power/breakdown.py), and the clock
# network's figures of the final database (scripts/power/clock_tree.py).

POWER_DIR      ?= build/power
POWER_SIGNOFF  ?= build/signoff/guthrie_pdu
POWER_DATABASE ?= $(TOP_DIR)/final.odb
POWER_SPEF     ?= $(TOP_DIR)/parasitics/typ.spef
POWER_SRAMS    := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
POWER_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
POWER_RTL       = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/guthrie_pdu.json'))['files']))")
POWER_CELLS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach sram,$(POWER_SRAMS),$(POWER_SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
POWER_LIBERTY   = $(POWER_CELLS) $(LANE_DIR)/views/pdu_lane_typ.lib

.PHONY: power-activity power-breakdown

power-activity:
	@mkdir -p $(POWER_DIR)
	yosys -q -l $(POWER_DIR)/rtl.log -p "$(foreach lib,$(POWER_CELLS),read_liberty -lib $(lib);) \
	    read_verilog -sv $(POWER_RTL); hierarchy -top guthrie_pdu; proc; opt_clean; \
	    write_json $(POWER_DIR)/rtl.json"
	verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -j 4 \
	    --top-module activity_top -Mdir $(POWER_DIR)/obj \
	    $(POWER_RTL) tb/pdu_reference.sv tb/guthrie_pdu_tb.sv \
	    scripts/power/activity_top.v scripts/power/clock_gate_cell.v scripts/power/tie_cells.v \
	    $(foreach sram,$(POWER_SRAMS),$(POWER_SRAM_DIR)/verilog/$(sram).v) \
	    $(POWER_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(POWER_SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    > $(POWER_DIR)/verilator.log 2>&1 || { tail -20 $(POWER_DIR)/verilator.log; exit 1; }
	cd $(POWER_DIR) && ./obj/Vactivity_top +test=workload > workload.log 2>&1
	grep -q "^BENCH PASS" $(POWER_DIR)/workload.log || { echo "power-activity: the workload run did not pass"; exit 1; }
	python3 scripts/power/activity.py --json $(POWER_DIR)/rtl.json --vcd $(POWER_DIR)/workload.vcd \
	    --scope activity_top.tb.dut --top guthrie_pdu --out $(POWER_DIR)/activity.tsv
	rm -f $(POWER_DIR)/workload.vcd

power-breakdown:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power/breakdown.py --instances $(POWER_SIGNOFF)/power/instances.tsv \
	    --netlist $(POWER_SIGNOFF)/layout/final.v $(if $(wildcard $(POWER_DIR)/activity.tsv),--activity $(POWER_DIR)/activity.tsv) \
	    --spare-groups $(SPARES_TOP_GROUPS) --units $(POWER_DIR)/units.tsv --groups $(POWER_DIR)/groups.tsv
	CLOCK_DATABASE=$(POWER_DATABASE) CLOCK_LIBERTY="$(POWER_LIBERTY)" CLOCK_SPEF=$(POWER_SPEF) \
	    CLOCK_REPORT=$(POWER_DIR)/clock_tree.tsv openroad -python -no_init -exit scripts/power/clock_tree.py \
	    > $(POWER_DIR)/clock_tree.log 2>&1 || { tail -5 $(POWER_DIR)/clock_tree.log; exit 1; }
	grep '^clock_tree:' $(POWER_DIR)/clock_tree.log

# The scripts on cut-down cases whose figures are worked by hand
# (tests/cases/power/README), and on a dump without one register and a
# netlist with one register unclocked, where each script must fail and
# write nothing
.PHONY: power-selftest
POWER_CASES := tests/cases/power

power-selftest:
	@mkdir -p $(POWER_DIR)/selftest
	@rm -f $(POWER_DIR)/selftest/*
	@yosys -q -p "read_verilog $(POWER_CASES)/tiny.v; hierarchy -top tiny; proc; opt_clean; write_json $(POWER_DIR)/selftest/tiny.json"
	@python3 scripts/power/activity.py --json $(POWER_DIR)/selftest/tiny.json --vcd $(POWER_CASES)/tiny.vcd \
	    --scope top.dut --top tiny --out $(POWER_DIR)/selftest/activity.tsv
	@python3 scripts/power/breakdown.py --instances $(POWER_CASES)/tiny_instances.tsv --netlist $(POWER_CASES)/tiny_final.v \
	    --activity $(POWER_DIR)/selftest/activity.tsv --clocks clk \
	    --units $(POWER_DIR)/selftest/units.tsv --groups $(POWER_DIR)/selftest/groups.tsv
	@status=0; \
	check() { grep -qP "$$2" $$1 || { echo "power-selftest: $$1 lacks '$$2'"; status=1; }; }; \
	check $(POWER_DIR)/selftest/activity.tsv '^# edges\t4$$'; \
	check $(POWER_DIR)/selftest/activity.tsv '^register\t-\ttiny\tcount\t4\tno\t75.000\t75.000\t25.0000$$'; \
	check $(POWER_DIR)/selftest/activity.tsv '^register\t-\ttiny\theld\t4\tyes\t25.000\t25.000\t12.5000$$'; \
	check $(POWER_DIR)/selftest/activity.tsv '^gate\tu_gate\tclock_gate\t-\t0\t-\t25.000\t'; \
	check $(POWER_DIR)/selftest/groups.tsv '^count\t\(top\)\t2\tno\t75.00\t0.100\t0.550\t0.650$$'; \
	check $(POWER_DIR)/selftest/groups.tsv '^held\t\(top\)\t1\tyes\t25.00\t0.010\t0.450\t0.460$$'; \
	check $(POWER_DIR)/selftest/units.tsv '^\(logic, by name\)\t0\t0\t0.000\t0.000\t0.020\t0.020$$'; \
	if python3 scripts/power/activity.py --json $(POWER_DIR)/selftest/tiny.json --vcd $(POWER_CASES)/tiny_missing.vcd \
	    --scope top.dut --top tiny --out $(POWER_DIR)/selftest/missing.tsv 2>/dev/null || [ -e $(POWER_DIR)/selftest/missing.tsv ]; then \
	    echo "power-selftest: activity.py passed a dump without a register"; status=1; fi; \
	if python3 scripts/power/breakdown.py --instances $(POWER_CASES)/tiny_instances.tsv --netlist $(POWER_CASES)/tiny_final_open.v \
	    --clocks clk --units $(POWER_DIR)/selftest/open_units.tsv --groups $(POWER_DIR)/selftest/open_groups.tsv 2>/dev/null \
	    || [ -e $(POWER_DIR)/selftest/open_groups.tsv ]; then \
	    echo "power-selftest: breakdown.py passed an unclocked register"; status=1; fi; \
	python3 scripts/power/breakdown.py --instances $(SPARES_CASES)/tiny_spares_instances.tsv \
	    --netlist $(SPARES_CASES)/tiny_spares_final.v --clocks clk --spare-groups 1 \
	    --units $(POWER_DIR)/selftest/spare_units.tsv --groups $(POWER_DIR)/selftest/spare_groups.tsv > /dev/null \
	    || { echo "power-selftest: breakdown.py failed on a planned spare group"; status=1; }; \
	if python3 scripts/power/breakdown.py --instances $(SPARES_CASES)/tiny_spares_instances.tsv \
	    --netlist $(SPARES_CASES)/tiny_spares_final.v --clocks clk --spare-groups 2 \
	    --units $(POWER_DIR)/selftest/spare2_units.tsv --groups $(POWER_DIR)/selftest/spare2_groups.tsv 2>/dev/null \
	    || [ -e $(POWER_DIR)/selftest/spare2_groups.tsv ]; then \
	    echo "power-selftest: breakdown.py passed a missing spare group"; status=1; fi; \
	if python3 scripts/power/breakdown.py --instances $(SPARES_CASES)/tiny_spares_instances.tsv \
	    --netlist $(SPARES_CASES)/tiny_spares_open.v --clocks clk --spare-groups 1 \
	    --units $(POWER_DIR)/selftest/tied_units.tsv --groups $(POWER_DIR)/selftest/tied_groups.tsv 2>/dev/null \
	    || [ -e $(POWER_DIR)/selftest/tied_groups.tsv ]; then \
	    echo "power-selftest: breakdown.py passed a tied clock outside the spares"; status=1; fi; \
	[ $$status = 0 ] && echo "power-selftest: PASS"; exit $$status
