# -----------------------------------------------------------------------------
# layers.mk
# Layer compare of ECO 2 against release 2.1
# -----------------------------------------------------------------------------

ECO_FLOW        ?= build/eco2/flow
ECO_LAYER_CASES ?= $(ECO_FLOW)/layer_cases
LAYER_PROPS     ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
LAYER_CHANGES   := klayout -b -r scripts/layer_changes.py -rd layer_props=$(LAYER_PROPS) -rd top=$(DESIGN)

.PHONY: eco-layers eco-layers-fails

# A metal-only change may differ from release 2.1 on Metal1 to Metal5 and
# Via1 to Via4 only
eco-layers: $(BUILD)/6_final.gds $(ECO_FLOW)/6_final.gds
	status=0; \
	$(LAYER_CHANGES) -rd before=$(BUILD)/6_final.gds -rd after=$(ECO_FLOW)/6_final.gds \
	    > $(ECO_FLOW)/layer_changes.txt 2>&1 || status=1; \
	cat $(ECO_FLOW)/layer_changes.txt; \
	exit $$status

# The compare must catch one logic cell moved by a site. It runs on a
# window of 100 um around the cell, which the full compare contains, to keep
# the case short.
eco-layers-fails: $(BUILD)/6_final.gds $(ECO_FLOW)/6_final.gds
	mkdir -p $(ECO_LAYER_CASES)
	klayout -b -r tests/cases/moved_cell_gds.py \
	    -rd in_file=$(ECO_FLOW)/6_final.gds -rd out_file=$(ECO_LAYER_CASES)/moved_cell.gds
	if $(LAYER_CHANGES) -rd before=$(BUILD)/6_final.gds -rd after=$(ECO_LAYER_CASES)/moved_cell.gds \
	    -rd window="$$(cat $(ECO_LAYER_CASES)/moved_cell.gds.window)" \
	    > $(ECO_LAYER_CASES)/moved_cell.log 2>&1; then \
	    echo "layer compare passed a moved cell"; exit 1; fi
	grep '^FAIL' $(ECO_LAYER_CASES)/moved_cell.log
	grep -q '^FAIL: base layers changed: Activ\.drawing, GatPoly\.drawing, ' $(ECO_LAYER_CASES)/moved_cell.log
	echo "layer compare caught the moved cell"
