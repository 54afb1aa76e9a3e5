# -----------------------------------------------------------------------------
# eco2.mk
# Release 2.2, metal-only status clear on release 2.1
# -----------------------------------------------------------------------------

ECO          := build/eco2
ECO_SRC      := $(ECO)/src
ECO_FLOW     := $(ECO)/flow
ECO_SIGNOFF  := signoff/$(DESIGN)_175_eco2.toml
ECO_PATCHES  := eco/rtl.patch eco/bench.patch
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH    := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_SCRIPTS  := flow/eco2.tcl flow/settings.tcl flow/corners.tcl flow/layout_checks.tcl \
                flow/constraints/$(DESIGN).sdc flow/constraints/$(DESIGN)_shift.sdc
ECO_SPARES   := $(ECO_FLOW)/spares_used.csv
SPARE_PREFIX := $(shell echo 'source flow/settings.tcl; puts $$spare_prefix' | tclsh)

.PHONY: eco eco-source eco-synth eco-netlist eco-netlist-equivalence eco-rtl eco-equivalence eco-equivalence-final eco-checks eco-views \
        eco-check-views eco-layers eco-layers-fails eco-scan-chains-fails eco-spare-cells-fails eco-names eco-names-fails

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The patches go onto a copy of release 2.1's sources, whose design
# description then names the copied files
eco-source: $(ECO)/design.json

$(ECO)/source.stamp: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES))

$(ECO)/design.json: $(ECO)/source.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$file || exit 1; done
	python3 -c 'import json; \
	    design = json.load(open("$(ECO_SRC)/design.json")); \
	    design["files"] = ["$(ECO_SRC)/" + name for name in design["files"]]; \
	    design["bench"]["files"] = ["$(ECO_SRC)/" + name for name in design["bench"]["files"]]; \
	    json.dump(design, open("$@", "w"), indent=2)'

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# The resynthesized netlist is the reference of the ECO netlist
eco-synth: $(ECO)/synth/$(DESIGN).v

$(ECO)/synth.stamp: FORCE | $(ECO)/design.json
	$(call content_stamp,$(ECO_RTL) tools/synth.tcl flow/settings.tcl flow/constraints/$(DESIGN).sdc)

$(ECO)/synth/$(DESIGN).v: $(ECO)/synth.stamp
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	$(call run_synthesis,$(ECO)/synth,$(ECO_RTL))
	grep -A4 '^cells ' $(ECO)/synth/synth.log

# The proof leaves a mark, so that the routed-netlist proof that rests on
# it does not run it again
eco-equivalence: $(ECO)/equivalence/proved

$(ECO)/equivalence/proved: $(ECO)/synth/$(DESIGN).v
	$(call run_equivalence,$(ECO)/equivalence,$(ECO)/synth,$(SLOW_LIBS))
	touch $@

# The same change made in release 2.1's synthesized netlist is the
# reference of the sign-off command's comparison with the changed layout.
# The resynthesized netlist, whose multipliers are built otherwise, leaves
# that comparison undecided. The patched netlist is proved equal to the
# resynthesized one.
eco-netlist: $(ECO)/netlist/$(DESIGN).v

$(ECO)/netlist/$(DESIGN).v: $(BUILD)/1_synth.v scripts/eco_netlist.py
	mkdir -p $(ECO)/netlist
	python3 scripts/eco_netlist.py $(BUILD)/1_synth.v --out $@

eco-netlist-equivalence: $(ECO)/netlist/$(DESIGN).v $(ECO)/synth/$(DESIGN).v
	$(call run_equivalence_netlists,$(ECO)/netlist_equivalence,$(ECO)/synth/$(DESIGN).v,$(ECO)/netlist/$(DESIGN).v,$(SLOW_LIBS),$(ECO)/synth/reference.v.boxes)

# -----------------------------------------------------------------------------
# Metal-only change on the routed database
# -----------------------------------------------------------------------------

# The stage starts from release 2.1's final database, which the flow above
# rebuilds, and writes the changed layout beside it
eco: $(ECO_FLOW)/6_final.gds

$(ECO_FLOW)/layout.stamp: FORCE | $(BUILD)/6_final.def
	$(call content_stamp,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(ECO_SCRIPTS))

$(ECO_FLOW)/6_final.def: $(ECO_FLOW)/layout.stamp
	mkdir -p $(ECO_FLOW)/logs
	$(call run_layout,flow/eco2.tcl,$(ECO_FLOW)/logs/eco2.log)
	grep -E '^eco2: .*(chain|spare cells used|cells added)' $(ECO_FLOW)/logs/eco2.log

$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.spef $(ECO_SPARES): $(ECO_FLOW)/6_final.def ;

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.def $(GDS_INPUTS)
	klayout -zz -r scripts/merge_gds.py \
	    -rd def_file=$(ECO_FLOW)/6_final.def -rd top=$(DESIGN) -rd out_file=$@ \
	    -rd tech_file=$(KIT_DIR)/sg13g2.lyt -rd map_file=$(KIT_DIR)/sg13g2.map \
	    -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" \
	    > $(ECO_FLOW)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/6_gds.log; exit 1; }
	tail -1 $(ECO_FLOW)/logs/6_gds.log

# -----------------------------------------------------------------------------
# Checks of the change
# -----------------------------------------------------------------------------

eco-rtl: $(ECO)/design.json
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out $(ECO)/signoff_rtl

eco-equivalence-final: $(ECO_FLOW)/6_final.v $(ECO)/synth/$(DESIGN).v
	$(MAKE) --no-print-directory $(ECO_OVERRIDES) equivalence-final

# The sign-off configuration names the spare registers that the change
# uses, in its frozen table and crossings. They must be the stage's.
ECO_NAMED ?= $(ECO_SIGNOFF)

eco-names: $(ECO_SPARES)
	grep -o '"$(SPARE_PREFIX)[0-9_]*_sdfrbpq"' $(ECO_NAMED) | tr -d '"' | sort -u > $(ECO_FLOW)/named_flops.txt
	grep '_sdfrbpq,' $(ECO_SPARES) | cut -d, -f1 | sort -u > $(ECO_FLOW)/used_flops.txt
	diff $(ECO_FLOW)/used_flops.txt $(ECO_FLOW)/named_flops.txt \
	    || { echo "$(ECO_NAMED) does not name the spare registers that the stage used"; exit 1; }
	echo "$(ECO_NAMED) names the $$(wc -l < $(ECO_FLOW)/used_flops.txt) spare registers of the change"

# The check must catch a configuration that names another spare register
eco-names-fails: $(ECO_SPARES)
	flop=$$(grep '_sdfrbpq,' $(ECO_SPARES) | head -1 | cut -d, -f1); \
	sed "s/\"$$flop\"/\"$(SPARE_PREFIX)00_00_sdfrbpq\"/" $(ECO_SIGNOFF) > $(ECO_FLOW)/renamed.toml; \
	if $(MAKE) --no-print-directory eco-names ECO_NAMED=$(ECO_FLOW)/renamed.toml > $(ECO_FLOW)/renamed.log 2>&1; then \
	    echo "name check passed a configuration without $$flop"; exit 1; fi; \
	grep -q "^< $$flop$$" $(ECO_FLOW)/renamed.log || { echo "name check missed $$flop"; exit 1; }; \
	echo "name check caught the configuration without $$flop"

# The project's own checks, on the changed layout and the patched sources
ECO_OVERRIDES := FINAL=$(ECO_FLOW) SIGNOFF=$(ECO_SIGNOFF) SPARES_USED=$(ECO_SPARES) \
                 CLOCK_ESTIMATE=$(BUILD)/clock_estimate.txt \
                 EQUIV_RTL="$(ECO_RTL)" EQUIV_SYNTH=$(ECO)/synth EQUIV_GOLDEN=$(ECO)/synth/$(DESIGN).v \
                 EQUIV_PROOF=$(ECO)/equivalence/proved EQUIV_OUT=$(ECO)/equivalence_final \
                 XCHECK=$(ECO)/xcheck XCHECK_RTL="$(ECO_RTL)" \
                 LANE_RULES=$(ECO)/lane_rules LANE_RULES_RTL="$(ECO_RTL)" \
                 LANE_RULES_BENCH="$(ECO_BENCH)" LANE_RULES_DESIGN=$(ECO)/design.json \
                 SCAN_SHIFT=$(ECO_FLOW)/scan_shift POWER=$(ECO)/power \
                 VIEWS=$(ECO)/views VIEW_CHECK=$(ECO)/views_check DROP_IN_CHECK=$(ECO)/drop_in

eco-views: $(ECO_FLOW)/6_final.gds
	$(MAKE) --no-print-directory $(ECO_OVERRIDES) views

eco-check-views: $(ECO_FLOW)/6_final.gds
	$(MAKE) --no-print-directory $(ECO_OVERRIDES) check-views

eco-checks: $(ECO_FLOW)/6_final.gds $(ECO)/synth/$(DESIGN).v
	$(MAKE) --no-print-directory -k $(ECO_OVERRIDES) $(OWN_CHECKS)

# The committed list of used spare cells is the stage's
spare-used-map: $(ECO_SPARES)
	cp $(ECO_SPARES) doc/spare_cells_used.csv
