# -----------------------------------------------------------------------------
# eco1.mk
# ECO 1 on the release 1.0 layout
# -----------------------------------------------------------------------------

ECO          := build/eco
ECO_SRC      := $(ECO)/src
ECO_FLOW     := $(ECO)/flow
ECO_SIGNOFF  := signoff/$(DESIGN)_eco1.toml
ECO_PATCHES  := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH    := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_SCRIPTS  := flow/eco1.tcl flow/settings.tcl flow/corners.tcl flow/layout_checks.tcl \
                flow/constraints/$(DESIGN).sdc flow/constraints/$(DESIGN)_shift.sdc

.PHONY: eco eco-source eco-synth eco-rtl eco-equivalence eco-equivalence-final eco-checks eco-layers \
        eco-views eco-check-views signoff-1.0

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The patch goes onto a copy of the released sources. The copy's design
# description names the copied files.
eco-source: $(ECO)/design.json

$(ECO)/source.stamp: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) tests/lane_rules.sv $(ECO_PATCHES))

$(ECO)/design.json: $(ECO)/source.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$file || exit 1; done
	python3 -c 'import json, sys; \
	    design = json.load(open("$(ECO_SRC)/design.json")); \
	    design["files"] = ["$(ECO_SRC)/" + name for name in design["files"]]; \
	    design["bench"]["files"] = ["$(ECO_SRC)/" + name for name in design["bench"]["files"]]; \
	    json.dump(design, open("$@", "w"), indent=2)'

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# The resynthesized netlist is the reference of the ECO netlist, and its
# stages serve the equivalence proofs
eco-synth: $(ECO)/synth/$(DESIGN).v

$(ECO)/synth.stamp: FORCE | $(ECO)/design.json
	$(call content_stamp,$(ECO_RTL) tools/synth.tcl flow/settings.tcl flow/constraints/$(DESIGN).sdc)

$(ECO)/synth/$(DESIGN).v: $(ECO)/synth.stamp
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	$(call run_synthesis,$(ECO)/synth,$(ECO_RTL))
	grep -A4 '^cells ' $(ECO)/synth/synth.log

eco-equivalence: $(ECO)/synth/$(DESIGN).v
	$(call run_equivalence,$(ECO)/equivalence,$(ECO)/synth,$(SLOW_LIBS))

# -----------------------------------------------------------------------------
# ECO on the routed database
# -----------------------------------------------------------------------------

# The script starts from release 1.0's routed database, which the unchanged
# flow above rebuilds, and writes the ECO layout beside it
eco: $(ECO_FLOW)/6_final.gds

$(ECO_FLOW)/layout.stamp: FORCE | $(BUILD)/6_final.def
	$(call content_stamp,$(BUILD)/6_final.odb $(ECO_SCRIPTS))

$(ECO_FLOW)/6_final.def: $(ECO_FLOW)/layout.stamp
	mkdir -p $(ECO_FLOW)/logs
	$(call run_layout,flow/eco1.tcl,$(ECO_FLOW)/logs/eco1.log)

$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.spef: $(ECO_FLOW)/6_final.def ;

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.def $(GDS_INPUTS)
	klayout -zz -r scripts/merge_gds.py \
	    -rd def_file=$(ECO_FLOW)/6_final.def -rd top=$(DESIGN) -rd out_file=$@ \
	    -rd tech_file=$(KIT_DIR)/sg13g2.lyt -rd map_file=$(KIT_DIR)/sg13g2.map \
	    -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" \
	    > $(ECO_FLOW)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/6_gds.log; exit 1; }
	tail -1 $(ECO_FLOW)/logs/6_gds.log

# -----------------------------------------------------------------------------
# Checks of the ECO
# -----------------------------------------------------------------------------

eco-rtl: $(ECO)/design.json
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out $(ECO)/signoff_rtl

eco-equivalence-final: $(ECO_FLOW)/6_final.v $(ECO)/synth/$(DESIGN).v
	$(MAKE) --no-print-directory equivalence-final FINAL=$(ECO_FLOW) EQUIV_RTL="$(ECO_RTL)" \
	    EQUIV_SYNTH=$(ECO)/synth EQUIV_OUT=$(ECO)/equivalence_final

# The project's own checks, on the ECO layout and the patched sources
ECO_OVERRIDES := FINAL=$(ECO_FLOW) SIGNOFF=$(ECO_SIGNOFF) \
                 EQUIV_RTL="$(ECO_RTL)" EQUIV_SYNTH=$(ECO)/synth EQUIV_OUT=$(ECO)/equivalence_final \
                 XCHECK=$(ECO)/xcheck XCHECK_RTL="$(ECO_RTL)" \
                 LANE_RULES=$(ECO)/lane_rules LANE_RULES_RTL="$(ECO_RTL)" \
                 LANE_RULES_BENCH="$(ECO_BENCH)" LANE_RULES_DESIGN=$(ECO)/design.json \
                 SCAN_SHIFT=$(ECO_FLOW)/scan_shift POWER=$(ECO)/power \
                 VIEWS=$(ECO)/views VIEW_CHECK=$(ECO)/views_check

# Hand-off views of the ECO layout, into build/eco/views
eco-views: $(ECO_FLOW)/6_final.gds
	$(MAKE) --no-print-directory $(ECO_OVERRIDES) views

eco-check-views: $(ECO_FLOW)/6_final.gds
	$(MAKE) --no-print-directory $(ECO_OVERRIDES) check-views

eco-checks: $(ECO_FLOW)/6_final.gds $(ECO)/synth/$(DESIGN).v
	$(MAKE) --no-print-directory -k $(ECO_OVERRIDES) reset-xcheck lane-rules check-clock \
	    equivalence-final scan-shift check-top-metal2 check-feed-points check-idle-power check-views

# Layers that the ECO changed, against release 1.0's GDS
eco-layers: $(ECO_FLOW)/6_final.gds $(BUILD)/6_final.gds
	klayout -b -r scripts/layer_changes.py -rd before=$(BUILD)/6_final.gds -rd after=$(ECO_FLOW)/6_final.gds \
	    -rd layer_props=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp > $(ECO_FLOW)/layer_changes.txt
	tail -1 $(ECO_FLOW)/layer_changes.txt
