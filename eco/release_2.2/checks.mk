# -----------------------------------------------------------------------------
# checks.mk
# Failure cases of the spare checks for ECO 2
# -----------------------------------------------------------------------------

ECO_FLOW        ?= build/eco2/flow
ECO_SPARE_CASES ?= $(ECO_FLOW)/spare_cases

.PHONY: eco-scan-chains-fails eco-spare-cells-fails

# SPARES_USED is set for these targets only. It stays empty for the others,
# so that scan-shift and check-spare-cells still check release 2.1.
eco-scan-chains-fails eco-spare-cells-fails: SPARES_USED = $(ECO_FLOW)/spares_used.csv

# A used spare flop left off its chain, with SCD and SCE back on the low
# tie, must fail the chain trace
eco-scan-chains-fails: $(ECO_FLOW)/6_final.v
	test -s "$(SPARES_USED)" || { echo "no list of used spare cells at '$(SPARES_USED)'"; exit 1; }
	mkdir -p $(ECO_SPARE_CASES)
	python3 tests/cases/spare_off_chain.py $(SPARES_USED) $(ECO_FLOW)/6_final.v $(ECO_SPARE_CASES)/off_chain.v \
	    > $(ECO_SPARE_CASES)/off_chain.txt
	cat $(ECO_SPARE_CASES)/off_chain.txt
	flop=$$(awk '{print $$2}' $(ECO_SPARE_CASES)/off_chain.txt); \
	if scripts/scan_chains.py $(ECO_SPARE_CASES)/off_chain.v --used $(SPARES_USED) \
	    --plusargs $(ECO_SPARE_CASES)/off_chain.f > $(ECO_SPARE_CASES)/off_chain.log 2>&1; then \
	    echo "scan chain trace passed $$flop off its chain"; exit 1; fi; \
	grep '^FAIL' $(ECO_SPARE_CASES)/off_chain.log; \
	for expected in "$$flop is used but on no chain" "$$flop/SCE is still tied by"; do \
	    grep -q "^FAIL: $$expected" $(ECO_SPARE_CASES)/off_chain.log \
	        || { echo "scan chain trace missed: $$expected"; exit 1; }; \
	done; \
	echo "scan chain trace caught $$flop off its chain"

# A used spare moved by ten sites, and an unused spare with one input off
# its tie, must fail the spare-cell check
eco-spare-cells-fails: $(ECO_FLOW)/6_final.def
	test -s "$(SPARES_USED)" || { echo "no list of used spare cells at '$(SPARES_USED)'"; exit 1; }
	mkdir -p $(ECO_SPARE_CASES)
	for change in used_spare_moved:'moved from' unused_spare_rewired:'is not tied within'; do \
	    case=$${change%%:*}; \
	    python3 tests/cases/$$case.py $(SPARES_USED) $(ECO_FLOW)/6_final.def $(ECO_SPARE_CASES)/$$case.def \
	        > $(ECO_SPARE_CASES)/$$case.txt || exit 1; \
	    cat $(ECO_SPARE_CASES)/$$case.txt; \
	    cell=$$(awk '{print $$2}' $(ECO_SPARE_CASES)/$$case.txt); \
	    if python3 scripts/check_spare_cells.py --placed $(BUILD)/3_place.def \
	        --final $(ECO_SPARE_CASES)/$$case.def --map $(SPARE_MAP) --lef $(CELL_LEF) --used $(SPARES_USED) \
	        > $(ECO_SPARE_CASES)/$$case.log 2>&1; then \
	        echo "spare-cell check passed the case $$case"; exit 1; fi; \
	    grep '^FAIL' $(ECO_SPARE_CASES)/$$case.log; \
	    grep -q "^FAIL: $$cell $${change#*:}" $(ECO_SPARE_CASES)/$$case.log \
	        || { echo "spare-cell check missed the case $$case"; exit 1; }; \
	    echo "spare-cell check caught the case $$case"; \
	done
