# ============================================================================
# mutant_cases.mk
# Bench sign-off on copies with one written RTL fault
# ============================================================================

# Each row of MUTANT_CASE_LIST names a patch beside the list and the bench
# run that must fail on it. The patch is applied to a copy of the sources
# in build/mutant_cases/NAME/source, and the sign-off command's lock, design
# and bench checks run there with their report in build/mutant_cases/NAME/
# signoff. A case passes only on SIGNOFF FAIL with that run among the failed
# bench items. The copy sits one folder down because the report folder
# would otherwise be the copy's own signoff/.
MUTANT_CASE_LIST    ?= tests/cases/mutants/cases.txt
MUTANT_CASE_DIR     ?= build/mutant_cases
MUTANT_CASE_SOURCES := rtl tb designs signoff constraints doc flow
MUTANT_CASE_LEVEL   ?= guthrie_pdu

.PHONY: mutant-cases

mutant-cases: $(MUTANT_CASE_LIST)
	@status=0; cases=0; \
	list=$(MUTANT_CASE_LIST); patches=$$(dirname $$list); \
	for patch in $$patches/*.patch; do \
	    name=$$(basename $$patch .patch); \
	    grep -q "^$$name[[:space:]]" $$list || { echo "mutant-cases: $$patch has no row in $$list"; status=1; }; \
	done; \
	while read -r name run; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    cases=$$((cases + 1)); \
	    patch=$$patches/$$name.patch; case_dir=$(abspath $(MUTANT_CASE_DIR))/$$name; \
	    rm -rf $$case_dir; mkdir -p $$case_dir/source; \
	    if [ ! -f $$patch ] || [ -z "$$run" ]; then \
	        echo "mutant-cases: $$name: no patch $$patch or no bench run named"; status=1; continue; \
	    fi; \
	    cp -r $(MUTANT_CASE_SOURCES) $$case_dir/source/; \
	    if ! patch -p1 --batch --forward --fuzz=0 -d $$case_dir/source < $$patch > $$case_dir/patch.log 2>&1; then \
	        echo "mutant-cases: $$name: the patch does not apply"; cat $$case_dir/patch.log; status=1; continue; \
	    fi; \
	    if diff -rq rtl $$case_dir/source/rtl > /dev/null; then \
	        echo "mutant-cases: $$name: the patch changes no file in rtl/"; status=1; continue; \
	    fi; \
	    ( cd $$case_dir/source && $(SIGNOFF) run signoff/$(MUTANT_CASE_LEVEL).toml --only lock,design,bench \
	        --out $$case_dir/signoff ) > $$case_dir/signoff.log 2>&1 < /dev/null; \
	    code=$$?; \
	    verdict=$$(tail -1 $$case_dir/signoff.log); \
	    if [ $$code != 1 ] || [ "$${verdict#SIGNOFF FAIL}" = "$$verdict" ]; then \
	        echo "mutant-cases: $$name: exit $$code, expected SIGNOFF FAIL: $$verdict"; status=1; continue; \
	    fi; \
	    if ! python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	            items = {item["name"]: item["status"] for item in report["checks"]["bench"]["items"]}; \
	            sys.exit(0 if report["verdict"] == "FAIL" and items.get("run/" + sys.argv[2]) == "fail" else 1)' \
	            $$case_dir/signoff/report.json $$run 2> $$case_dir/report_check.log; then \
	        echo "mutant-cases: $$name: run $$run does not fail, or no report"; \
	        grep -E '^(FAIL|ERROR) | fail ' $$case_dir/signoff.log; status=1; continue; \
	    fi; \
	    echo "mutant-cases: $$name: SIGNOFF FAIL, $$(grep -m1 " fail run/$$run:" $$case_dir/signoff.log | sed 's/^ *//; s/; see .*//')"; \
	done < $$list; \
	if [ $$cases = 0 ]; then echo "mutant-cases: no case in $$list"; status=1; fi; \
	[ $$status = 0 ] && echo "mutant-cases: PASS, $$cases cases"; exit $$status
