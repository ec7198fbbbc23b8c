# ============================================================================
# antenna.mk
# Antenna check of the GDS with the macros' gates
# ============================================================================

# check_antennas reads the LEF views, in which the SRAMs and the lane's
# abstract have no gate areas, and the kit's antenna deck takes a driver or
# diode anywhere on a net as protecting every layer. This check runs a copy
# of the kit's deck made at run time, in which a diffusion protects only the
# layers from the one that joins it to the gate, on each level's GDS with
# the macros' own cells and metal. A ratio of at most 220 against the rule
# of 200 may stand (Guthrie-PDU Specification, section 13).

ANTENNA_DIR     ?= build/antenna
ANTENNA_DECK     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_THREADS ?= 4
ANTENNA_LIMIT   ?= 200
ANTENNA_STAND   ?= 220

.PHONY: antenna-check antenna-selftest

# The three edits, each of which must take
$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECK) scripts/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(dir $(ANTENNA_DECK))'|" $< > $@.new
	grep -q "put('has_diode', 0)" $@.new
	grep -q '{ "d" => diode, var => eval' $@.new
	grep -q 'area(d) > 0.16 ? 0 : area(#{var}) / area' $@.new
	grep -q "^script_dir = '$(dir $(ANTENNA_DECK))'" $@.new
	mv $@.new $@

# $(call antenna,LEVEL,GDS,DATABASE,FOLDER): the deck and the report on one
# level, whose last line is the verdict
define antenna
mkdir -p $(4) && rm -f $(4)/antenna.lyrdb $(4)/instances.tsv && \
DATABASE=$(abspath $(3)) INSTANCES=$(abspath $(4))/instances.tsv \
    openroad -no_init -exit scripts/antenna/instances.tcl > $(4)/instances.log 2>&1 && \
klayout -b -r $(abspath $(ANTENNA_DIR))/strict.drc -rd input=$(abspath $(2)) -rd topcell=$(1) \
    -rd report=$(abspath $(4))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(4)/antenna.log 2>&1 && \
$(PYTHON_EXE) scripts/antenna/report.py --level $(1) --report $(4)/antenna.lyrdb --instances $(4)/instances.tsv \
    --limit $(ANTENNA_LIMIT) --stand $(ANTENNA_STAND) > $(4)/report.txt; \
result=$$?; cat $(4)/report.txt 2>/dev/null; [ $$result = 0 ] || { tail -5 $(4)/antenna.log; tail -5 $(4)/instances.log; false; }
endef

antenna-check: $(ANTENNA_DIR)/strict.drc $(LANE_DIR)/final.gds $(TOP_DIR)/final.gds
	@status=0; \
	$(call antenna,pdu_lane,$(LANE_DIR)/final.gds,$(LANE_DIR)/final.odb,$(ANTENNA_DIR)/pdu_lane) || status=1; \
	$(call antenna,guthrie_pdu,$(TOP_DIR)/final.gds,$(TOP_DIR)/final.odb,$(ANTENNA_DIR)/guthrie_pdu) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# An inverter on 600 um of Metal2 must fail, and the same with a diode
# joined on Metal2 must pass
antenna-selftest: $(ANTENNA_DIR)/strict.drc
	@mkdir -p $(ANTENNA_DIR)/cases
	$(PYTHON_EXE) scripts/antenna/cases.py $(ANTENNA_DIR)/cases
	@printf 'antenna_case\tantenna_case\t0\t0\t10\t610\n' > $(ANTENNA_DIR)/cases/instances.tsv
	@status=0; \
	for case in bad good; do \
	    klayout -b -r $(abspath $(ANTENNA_DIR))/strict.drc -rd input=$(abspath $(ANTENNA_DIR))/cases/$$case.gds \
	        -rd topcell=antenna_case -rd report=$(abspath $(ANTENNA_DIR))/cases/$$case.lyrdb -rd threads=2 \
	        > $(ANTENNA_DIR)/cases/$$case.log 2>&1 || { echo "antenna selftest: $$case: deck failed"; status=1; continue; }; \
	    $(PYTHON_EXE) scripts/antenna/report.py --level $$case --report $(ANTENNA_DIR)/cases/$$case.lyrdb \
	        --instances $(ANTENNA_DIR)/cases/instances.tsv --limit $(ANTENNA_LIMIT) --stand $(ANTENNA_STAND) \
	        > $(ANTENNA_DIR)/cases/$$case.txt; \
	    result=$$?; tail -1 $(ANTENNA_DIR)/cases/$$case.txt; \
	    if [ $$case = bad ]; then \
	        [ $$result = 1 ] && grep -q '^antenna bad: fault Ant.b antenna_case (antenna_case) .*: 497 from Metal2$$' $(ANTENNA_DIR)/cases/$$case.txt \
	            || { echo "antenna selftest: the wire without a diode was not reported at 497 from Metal2"; status=1; }; \
	    else \
	        [ $$result = 0 ] || { echo "antenna selftest: the wire with a diode failed"; status=1; }; \
	    fi; \
	done; \
	[ $$status = 0 ] && echo "antenna selftest: pass" || { echo "antenna selftest: FAIL"; exit 1; }
