# -----------------------------------------------------------------------------
# Makefile
# Build, layout and checks of gimpo_det
# -----------------------------------------------------------------------------

DESIGN    := gimpo_det
BUILD     := build/flow
FINAL     ?= $(BUILD)
SIGNOFF   ?= signoff/$(DESIGN)_175_area.toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLOW_LIBS := $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh)
CELL_LEF  := $(shell echo 'source flow/settings.tcl; puts $$cell_lef' | tclsh)

space := $(subst ,, )
comma := ,

include tools/tools.mk

.PHONY: all ci signoff path-classes synth synth-units floorplan place picture early equivalence check-floorplan \
        check-floorplan-fails signoff-rtl bench cts route gds check-clock check-clock-fails clean FORCE \
        spare-map spare-report check-spare-cells check-spare-cells-fails
.DELETE_ON_ERROR:

all: place

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage reruns when the contents of its inputs change, not their dates.
# Each stamp holds the hashes of the stage's inputs and is rewritten only
# when one of them differs.
define content_stamp
@mkdir -p $(dir $@)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

SYNTH_INPUTS     := design.json $(RTL_FILES) tools/synth.tcl flow/settings.tcl flow/constraints/$(DESIGN).sdc
FLOORPLAN_INPUTS := flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/drop_in_1.1.toml \
                    flow/spare_cells.tcl flow/constraints/$(DESIGN).sdc
PLACE_INPUTS     := flow/settings.tcl flow/place.tcl flow/clock_groups.tcl flow/scan_stitch.tcl flow/tie_share.tcl \
                    flow/constraints/$(DESIGN).sdc
LAYOUT_INPUTS    := flow/settings.tcl flow/corners.tcl flow/constraints/$(DESIGN).sdc \
                    flow/constraints/$(DESIGN)_shift.sdc
CTS_INPUTS       := $(LAYOUT_INPUTS) flow/clock_groups.tcl flow/area_recovery.tcl flow/cts.tcl $(LAYOUT_HOOKS)
ROUTE_INPUTS     := $(LAYOUT_INPUTS) flow/layout_checks.tcl flow/clock_groups.tcl flow/route.tcl $(LAYOUT_HOOKS) \
                    $(wildcard signoff/pending)
LEAD_INPUTS      := $(LAYOUT_INPUTS) flow/layout_checks.tcl flow/clock_groups.tcl flow/clock_branches.tcl \
                    flow/clock_balance.tcl flow/lead_eco.tcl $(LAYOUT_HOOKS)
FINISH_INPUTS    := $(LAYOUT_INPUTS) flow/layout_checks.tcl flow/finish.tcl $(wildcard signoff/pending)
GDS_INPUTS       := flow/settings.tcl scripts/merge_gds.py

$(BUILD)/synth.stamp: FORCE
	$(call content_stamp,$(SYNTH_INPUTS))

$(BUILD)/floorplan.stamp: FORCE | $(BUILD)/1_synth.v
	$(call content_stamp,$(BUILD)/1_synth.v $(FLOORPLAN_INPUTS))

$(BUILD)/place.stamp: FORCE | $(BUILD)/2_4_spares.odb
	$(call content_stamp,$(BUILD)/2_4_spares.odb $(PLACE_INPUTS))

$(BUILD)/cts.stamp: FORCE | $(BUILD)/3_place.def
	$(call content_stamp,$(BUILD)/3_place.odb $(CTS_INPUTS))

$(BUILD)/route.stamp: FORCE | $(BUILD)/4_cts.def
	$(call content_stamp,$(BUILD)/4_cts.odb $(ROUTE_INPUTS))

$(BUILD)/lead.stamp: FORCE | $(BUILD)/5_2_route.def
	$(call content_stamp,$(BUILD)/5_2_route.odb $(LEAD_INPUTS))

$(BUILD)/finish.stamp: FORCE | $(BUILD)/5_3_lead.odb
	$(call content_stamp,$(BUILD)/5_3_lead.odb $(FINISH_INPUTS))

$(BUILD)/gds.stamp: FORCE | $(BUILD)/6_final.def
	$(call content_stamp,$(BUILD)/6_final.def $(GDS_INPUTS))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	test -n "$(RTL_FILES)"
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(call run_synthesis,$(BUILD)/synth,$(RTL_FILES))
	grep -A4 '^cells ' $(BUILD)/synth/synth.log
	cp $(BUILD)/synth/$(DESIGN).v $@

# Cell counts by unit, from a run that keeps the units apart
synth-units: $(BUILD)/synth.stamp
	mkdir -p $(BUILD)/units
	$(call run_unit_counts,$(BUILD)/units,$(RTL_FILES))
	grep -E '^=== |cells$$' $(BUILD)/units/units.log

equivalence: $(BUILD)/1_synth.v
	$(call run_equivalence,$(BUILD)/equivalence,$(BUILD)/synth,$(SLOW_LIBS))

# -----------------------------------------------------------------------------
# Floorplan, scan swap, power grid and spare cells
# -----------------------------------------------------------------------------

floorplan: $(BUILD)/2_4_spares.odb

$(BUILD)/2_4_spares.odb: $(BUILD)/floorplan.stamp
	mkdir -p $(BUILD)/logs
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/logs/2_1_floorplan.log)
	$(call run_layout,flow/scan_swap.tcl,$(BUILD)/logs/2_2_scan.log)
	$(call run_layout,flow/pdn.tcl,$(BUILD)/logs/2_3_pdn.log)
	$(call run_layout,flow/spare_cells.tcl,$(BUILD)/logs/2_4_spares.log)
	grep -E '^(spare|group|skipped|sg13g2_)' $(BUILD)/logs/2_4_spares.log

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

place: $(BUILD)/3_place.def

$(BUILD)/3_place.def: $(BUILD)/place.stamp
	$(call run_layout,flow/place.tcl,$(BUILD)/logs/3_place.log)
	python3 scripts/spare_map.py --def $@ --lef $(CELL_LEF) \
	    --out $(BUILD)/spare_cells.csv --summary $(BUILD)/spare_summary.txt

picture: doc/layout.png doc/layout_routed.png

doc/layout.png: $(BUILD)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(call run_openroad,flow/picture.tcl,$(BUILD)/logs/picture.log)

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

cts: $(BUILD)/4_cts.def

$(BUILD)/4_cts.def: $(BUILD)/cts.stamp
	$(call run_layout,flow/cts.tcl,$(BUILD)/logs/4_cts.log)

# -----------------------------------------------------------------------------
# Routing, fill and final views
# -----------------------------------------------------------------------------

# Routing and the final step fail on a routed layout check that misses.
# Only router DRC markers and negative slack may stand, where signoff/pending
# lists them.
route: $(BUILD)/6_final.def

$(BUILD)/5_2_route.def: $(BUILD)/route.stamp
	$(call run_layout,flow/route.tcl,$(BUILD)/logs/5_route.log)

# The SRAM clock lead is trimmed on the routed wires
$(BUILD)/5_3_lead.odb: $(BUILD)/lead.stamp
	$(call run_layout,flow/lead_eco.tcl,$(BUILD)/logs/5_3_lead.log)
	grep -E '^round [0-9] +sram_g|^lead nets' $(BUILD)/logs/5_3_lead.log

$(BUILD)/6_final.def: $(BUILD)/finish.stamp
	$(call run_layout,flow/finish.tcl,$(BUILD)/logs/6_finish.log)

# The final netlist and parasitics come with the final DEF
$(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.def ;

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

KIT_DIR  := $(shell echo 'source flow/settings.tcl; puts $$platform_dir' | tclsh)
KIT_LEFS := $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lef $$macro_lef]' | tclsh)
KIT_GDS  := $(KIT_DIR)/gds/sg13g2_stdcell.gds \
            $(shell echo 'source flow/settings.tcl; puts "$$sram_dir/gds/$$sram_1p.gds $$sram_dir/gds/$$sram_2p.gds"' | tclsh)

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/gds.stamp
	klayout -zz -r scripts/merge_gds.py \
	    -rd def_file=$(BUILD)/6_final.def -rd top=$(DESIGN) -rd out_file=$@ \
	    -rd tech_file=$(KIT_DIR)/sg13g2.lyt -rd map_file=$(KIT_DIR)/sg13g2.map \
	    -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" \
	    > $(BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/logs/6_gds.log; exit 1; }
	tail -1 $(BUILD)/logs/6_gds.log

doc/layout_routed.png: $(BUILD)/6_final.gds scripts/picture_gds.py
	klayout -zz -r scripts/picture_gds.py -rd gds_file=$(BUILD)/6_final.gds \
	    -rd layer_props=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd out_file=$@

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF) --early $(BUILD)/3_place.def

check-floorplan: $(BUILD)/3_place.def
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/2_floorplan.def \
	    $(call run_openroad,scripts/check_floorplan.tcl,$(BUILD)/logs/check_floorplan.log)
	grep -v '^\[' $(BUILD)/logs/check_floorplan.log
	CHECK_STAGE=placed CHECK_DEF=$(BUILD)/3_place.def \
	    $(call run_openroad,scripts/check_floorplan.tcl,$(BUILD)/logs/check_placed.log)
	grep -v '^\[' $(BUILD)/logs/check_placed.log

# The check must catch a stream pin moved to the west edge and a die one
# site wider than the fixed outline
check-floorplan-fails: $(BUILD)/3_place.def
	$(call run_openroad,tests/cases/moved_pin.tcl,$(BUILD)/logs/moved_pin.log)
	if CHECK_STAGE=placed CHECK_DEF=$(BUILD)/moved_pin.def \
	    $(call run_openroad,scripts/check_floorplan.tcl,$(BUILD)/logs/check_moved_pin.log); then \
	    echo "floorplan check passed a pin on the wrong edge"; exit 1; fi
	grep -q 'port stream_tvalid lies on the west edge' $(BUILD)/logs/check_moved_pin.log
	echo "floorplan check caught the moved pin"
	$(call run_openroad,tests/cases/wider_die.tcl,$(BUILD)/logs/wider_die.log)
	if CHECK_STAGE=placed CHECK_DEF=$(BUILD)/wider_die.def \
	    $(call run_openroad,scripts/check_floorplan.tcl,$(BUILD)/logs/check_wider_die.log); then \
	    echo "floorplan check passed a die that differs from the fixed outline"; exit 1; fi
	grep -q 'die (0.00 0.00 2680.32 1806.84) differs from the fixed outline' $(BUILD)/logs/check_wider_die.log
	echo "floorplan check caught the wider die"

# Branch latencies as the tree step estimated them, for the clock check to
# set beside the routed ones
CLOCK_ESTIMATE ?= $(FINAL)/clock_estimate.txt

$(BUILD)/clock_estimate.txt: $(BUILD)/6_final.def scripts/clock_estimate.tcl flow/clock_branches.tcl
	CHECK_DB=$(BUILD)/4_cts.odb CHECK_ESTIMATE=$@ \
	    $(call run_layout,scripts/clock_estimate.tcl,$(BUILD)/logs/clock_estimate.log)

check-clock: $(FINAL)/6_final.def $(CLOCK_ESTIMATE)
	CHECK_DB=$(FINAL)/6_final.odb CHECK_SPEF=$(FINAL)/6_final.spef CHECK_ESTIMATE=$(CLOCK_ESTIMATE) \
	    $(call run_layout,scripts/check_clock.tcl,$(FINAL)/logs/check_clock.log)
	grep -v '^\[' $(FINAL)/logs/check_clock.log

# Balance stages and the hold cells after the balance, by unit, with their
# power in the runs of make check-idle-power (CLOCK_CELLS_RUNS= leaves the
# power out)
CLOCK_CELLS_RUNS ?= full idle

.PHONY: clock-cells
clock-cells: $(FINAL)/6_final.def
	python3 scripts/clock_cells.py --final $(FINAL)/6_final.def --before $(FINAL)/5_2_route.def \
	    $(if $(CLOCK_CELLS_RUNS),--power $(foreach run,$(CLOCK_CELLS_RUNS),$(run)=$(POWER)/$(run)/power/instances.tsv))

# The check must catch an SRAM whose clock pins hang on its capture
# registers' leaf, with no lead, a lane register that no clock reaches, one
# clocked four buffers late and a fine gate fed by another. The four faults
# go into one layout, so that one run of the check shows each of them.
check-clock-fails: $(FINAL)/6_final.def $(CLOCK_ESTIMATE)
	CHECK_DB=$(FINAL)/6_final.odb CASE_DB=$(FINAL)/no_lead.odb \
	    $(call run_layout,tests/cases/no_lead.tcl,$(FINAL)/logs/no_lead.log)
	CHECK_DB=$(FINAL)/no_lead.odb CASE_DB=$(FINAL)/unclocked_register.odb \
	    $(call run_layout,tests/cases/unclocked_register.tcl,$(FINAL)/logs/unclocked_register.log)
	CHECK_DB=$(FINAL)/unclocked_register.odb CASE_DB=$(FINAL)/late_register.odb \
	    $(call run_layout,tests/cases/late_register.tcl,$(FINAL)/logs/late_register.log)
	CHECK_DB=$(FINAL)/late_register.odb CASE_DB=$(FINAL)/clock_faults.odb \
	    $(call run_layout,tests/cases/gate_below_gate.tcl,$(FINAL)/logs/gate_below_gate.log)
	if CHECK_DB=$(FINAL)/clock_faults.odb CHECK_SPEF=$(FINAL)/6_final.spef CHECK_ESTIMATE=$(CLOCK_ESTIMATE) \
	    $(call run_layout_status,scripts/check_clock.tcl,$(FINAL)/logs/check_clock_faults.log); then \
	    echo "clock check passed a layout with four clock faults"; exit 1; fi
	grep '^FAIL' $(FINAL)/logs/check_clock_faults.log
	grep -q '^FAIL: .*u_dec\.u_d0\.u_macro pin .* has no lead branch of its own' $(FINAL)/logs/check_clock_faults.log
	grep -q '^FAIL: .*u_dec\.u_d0\.u_macro clock lead .* at slow, outside 0\.450 to 0\.600' $(FINAL)/logs/check_clock_faults.log
	echo "clock check caught the SRAM without lead"
	grep -q '^FAIL: no clock reaches the register clock pin g_lane.*u_engine\.avg_difference.*_DFF_P_/CLK$$' \
	    $(FINAL)/logs/check_clock_faults.log
	echo "clock check caught the register without clock"
	grep -q '^FAIL: core_clk skew in lane0 is 0\.[0-9]* ns in mode func at slow, over 0\.150$$' \
	    $(FINAL)/logs/check_clock_faults.log
	echo "clock check caught the lane register clocked late"
	grep -q '^FAIL: clock gate g_lane[^ ]*0[^ ]*\.u_lane\.u_engine\.g_stage_gate[^ ]*0[^ ]*\.u_gate\.u_cell lies below two gates' \
	    $(FINAL)/logs/check_clock_faults.log
	echo "clock check caught the fine gate below another"

# Worst paths of the routed layout by class of the timing budget, and the
# ten worst setup and hold endpoints
path-classes: $(FINAL)/6_final.def
	CLASS_DB=$(FINAL)/6_final.odb CLASS_STAGE=routed CLASS_SPEF=$(FINAL)/6_final.spef \
	    $(call run_layout,flow/path_classes.tcl,$(FINAL)/logs/path_classes.log)
	sed -n '/^path classes:/,/^path classes end/p; /^worst setup endpoints/,/^worst endpoints end/p' \
	    $(FINAL)/logs/path_classes.log

signoff-rtl:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_rtl

bench: signoff-rtl

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

CI_RTL    := signoff-rtl reset-xcheck reset-crossing reset-crossing-fails lane-rules lane-rules-fails gates-open gates-open-fails gate-duty gate-duty-fails \
             engine-mult engine-mult-fails
CI_LAYOUT := synth equivalence floorplan place early check-floorplan check-floorplan-fails route gds \
             check-clock check-clock-fails check-spare-cells check-spare-cells-fails \
             equivalence-final equivalence-final-fails scan-shift check-top-metal2 check-top-metal2-fails check-views-fails \
             check-feed-points check-feed-points-fails check-drop-in check-drop-in-fails

.PHONY: ci-rtl ci-layout
ci-rtl: $(CI_RTL)
ci-layout: $(CI_LAYOUT)

# The RTL checks and the layout with its checks share no file, so they run
# side by side, each part in order. Each part's log is printed when both
# have ended, with its time.
ci:
	mkdir -p build
	@start=$$(date +%s); \
	{ $(MAKE) --no-print-directory ci-rtl > build/ci_rtl.log 2>&1; echo "$$? $$(( $$(date +%s) - start ))" > build/ci_rtl.status; } & \
	$(MAKE) --no-print-directory ci-layout > build/ci_layout.log 2>&1; layout=$$?; \
	layout_time=$$(( $$(date +%s) - start )); \
	wait; \
	read rtl rtl_time < build/ci_rtl.status; \
	cat build/ci_rtl.log build/ci_layout.log; \
	echo "ci: RTL checks exit $$rtl in $$rtl_time s, layout and its checks exit $$layout in $$layout_time s"; \
	test $$rtl -eq 0 && test $$layout -eq 0

# The whole sign-off run and the project's own checks of what it does not
# measure, on the layout rebuilt from the committed files. SIGNOFF_FLAGS
# passes --release or --record to the sign-off command.
SIGNOFF_FLAGS ?=
OWN_CHECKS    := reset-xcheck reset-crossing lane-rules gates-open gate-duty engine-mult check-clock equivalence-final scan-shift \
                 check-top-metal2 check-feed-points check-idle-power check-views \
                 check-spare-cells check-drop-in

signoff: gds views
	status=0; \
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

XCHECK     ?= build/xcheck
SRAM_DIR   := $(shell echo 'source flow/settings.tcl; puts $$sram_dir' | tclsh)
SRAM_NAMES := $(shell echo 'source flow/settings.tcl; puts "$$sram_1p $$sram_2p"' | tclsh)
CELL_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS := $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/verilog/$(name).v) \
              $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(CELL_DIR)/sg13g2_stdcell.v $(CELL_DIR)/sg13g2_udp.v

.PHONY: reset-xcheck

XCHECK_RTL ?= $(RTL_FILES)

reset-xcheck:
	rm -rf $(XCHECK) && mkdir -p $(XCHECK)
	$(call run_four_state,$(XCHECK),$(XCHECK_RTL) tests/reset_xcheck_tb.sv,$(SIM_MODELS),reset_xcheck_tb)
	scripts/reset_xcheck $(XCHECK)/sim.log

# -----------------------------------------------------------------------------
# Reset-domain crossings
# -----------------------------------------------------------------------------

RESET_CROSSING     ?= build/reset_crossing
RESET_CROSSING_RTL ?= $(RTL_FILES)
CROSSING_CASES     := ring_cleared_acknowledge

.PHONY: reset-crossing reset-crossing-fails

# Every register that only core_rst_n resets, against the registers that
# ring_rst_n resets in the logic of its inputs, in functional mode
reset-crossing:
	rm -rf $(RESET_CROSSING) && mkdir -p $(RESET_CROSSING)
	$(call run_elaboration,$(RESET_CROSSING),$(RESET_CROSSING_RTL))
	python3 scripts/reset_crossing.py --netlist $(RESET_CROSSING)/$(DESIGN).json --top $(DESIGN) \
	    --core-reset core_rst_n --ring-reset ring_rst_n --tie test_mode=0 \
	    --report $(RESET_CROSSING)/report.txt

# Each case patches a scratch copy of the RTL so that a ring reset reaches
# the apply sequence asynchronously, and must fail with the violation
# named in its patch
reset-crossing-fails:
	@for case in $(CROSSING_CASES); do \
	    folder=build/reset_crossing_fails/$$case; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ && \
	    patch -s -p1 -d $$folder < tests/cases/$$case.patch \
	        || { echo "the $$case case does not apply to this RTL"; exit 1; }; \
	    expected=$$(sed -n 's/^# expect: //p' tests/cases/$$case.patch); \
	    if $(MAKE) --no-print-directory reset-crossing RESET_CROSSING=$$folder/run \
	        RESET_CROSSING_RTL="$(addprefix $$folder/,$(RTL_FILES))" > $$folder/check.log 2>&1; then \
	        echo "reset crossing check passed the $$case case"; exit 1; fi; \
	    grep -qF "$$expected" $$folder/check.log \
	        || { tail -5 $$folder/check.log; echo "reset crossing check missed '$$expected' in the $$case case"; exit 1; }; \
	    grep '^reset-crossing: [0-9]* core-reset' $$folder/check.log; \
	    echo "reset crossing check caught the $$case case: $$expected"; \
	done

# -----------------------------------------------------------------------------
# Lane rules
# -----------------------------------------------------------------------------

LANE_RULES        ?= build/lane_rules
LANE_RULES_RTL    ?= $(RTL_FILES)
LANE_RULES_DESIGN ?= design.json
BENCH_FILES       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
LANE_RULES_BENCH  ?= $(BENCH_FILES)
RULE_MESSAGES  := \[state sweep\]\|\[state slots\]\|\[input hold\]\|\[gate cover\]
RULE_CASES     := extra_clear_write load_without_valid narrow_gate_enable
RULE_CHECKERS  := tests/lane_rules.sv tests/gate_rules.sv

.PHONY: lane-rules lane-rules-fails

# Every run of the testbench, unchanged, with the rule checkers bound into
# both lanes, their engines and schedulers. Each line of the run list is a
# name and the run's plusargs.
lane-rules:
	rm -rf $(LANE_RULES) && mkdir -p $(LANE_RULES)
	python3 -c 'import json; [print("_".join(word.strip("+").replace("test=", "").replace("=", "") \
	    for word in args.split() if not word.startswith("+verilator")), args) \
	    for args in json.load(open("$(LANE_RULES_DESIGN)"))["bench"]["plusargs"]]' > $(LANE_RULES)/runs.txt
	$(call run_bench_list,$(LANE_RULES),$(LANE_RULES_RTL) $(LANE_RULES_BENCH) $(RULE_CHECKERS),$(SIM_MODELS),gimpo_det_tb,$(LANE_RULES)/runs.txt)
	@status=0; \
	while read -r name args; do \
	    log=$(LANE_RULES)/$$name.log; \
	    verdict=$$(grep -o '^BENCH PASS\|^BENCH FAIL' $$log | tail -1); \
	    code=$$(sed -n 's/^SIM EXIT //p' $$log); \
	    messages=$$(grep -c '$(RULE_MESSAGES)' $$log); \
	    lanes=$$(sed -n 's/^LANE RULES .*g_lane\[\([0-9]\)\].*: \([0-9]*\) sweeps.* \([0-9]*\) write-backs.*/lane \1 \2 sweeps \3 write-backs/p' $$log \
	        | paste -sd';' - | sed 's/;/, /g'); \
	    gates=$$(grep -c '^GATE RULES ' $$log); \
	    printf 'lane-rules %-14s %-12s exit %-3s %3d rule messages, %d gate checkers, %s\n' \
	        $$name "$${verdict:-no verdict}" "$${code:-0}" $$messages $$gates "$$lanes"; \
	    if [ "$$verdict" != "BENCH PASS" ] || [ -n "$$code" ] || [ $$messages -ne 0 ] || [ $$gates -ne 4 ]; then status=1; fi; \
	done < $(LANE_RULES)/runs.txt; \
	exit $$status

# Each case patches a scratch copy of the RTL so that lane 0 breaks one
# rule, and must fail with the message named in its patch
lane-rules-fails:
	@for case in $(RULE_CASES); do \
	    folder=build/lane_rules_fails/$$case; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ && \
	    patch -s -p1 -d $$folder < tests/cases/$$case.patch || exit 1; \
	    expected=$$(sed -n 's/^# expect: //p' tests/cases/$$case.patch); \
	    if $(MAKE) --no-print-directory lane-rules LANE_RULES=$$folder/runs \
	        LANE_RULES_RTL="$(addprefix $$folder/,$(RTL_FILES))"; then \
	        echo "lane rules passed the $$case case"; exit 1; fi; \
	    grep -qF "$$expected" $$folder/runs/*.log \
	        || { echo "lane rules missed '$$expected' in the $$case case"; exit 1; }; \
	    echo "lane rules caught the $$case case: $$expected"; \
	done

# -----------------------------------------------------------------------------
# Engine gates held open
# -----------------------------------------------------------------------------

GATES_OPEN         ?= build/gates_open
GATES_OPEN_RTL     ?= $(RTL_FILES)
GATES_OPEN_HARNESS ?= tests/gates_open.sv
OPEN_CASES         := read_without_valid

.PHONY: gates-open gates-open-fails

# Every run of the testbench, unchanged, with the enable of every engine
# stage gate forced high. Each engine must print one forced pulse count per
# gate, and every count must be above zero, or the force did not act.
gates-open:
	rm -rf $(GATES_OPEN) && mkdir -p $(GATES_OPEN)
	python3 -c 'import json; [print("_".join(word.strip("+").replace("test=", "").replace("=", "") \
	    for word in args.split() if not word.startswith("+verilator")), args) \
	    for args in json.load(open("design.json"))["bench"]["plusargs"]]' > $(GATES_OPEN)/runs.txt
	$(call run_bench_list,$(GATES_OPEN),$(GATES_OPEN_RTL) $(BENCH_FILES) $(GATES_OPEN_HARNESS),$(SIM_MODELS),gimpo_det_tb,$(GATES_OPEN)/runs.txt)
	@status=0; \
	while read -r name args; do \
	    log=$(GATES_OPEN)/$$name.log; \
	    verdict=$$(grep -o '^BENCH PASS\|^BENCH FAIL' $$log | tail -1); \
	    code=$$(sed -n 's/^SIM EXIT //p' $$log); \
	    engines=$$(grep -c '^GATES OPEN .*: forced pulses by gate\( [0-9]*\)\{10\}$$' $$log); \
	    closed=$$(grep '^GATES OPEN ' $$log | sed 's/.*by gate//' | tr ' ' '\n' | grep -cx '0'); \
	    least=$$(grep '^GATES OPEN ' $$log | sed 's/.*by gate//' | tr ' ' '\n' | grep . | sort -n | head -1); \
	    printf 'gates-open %-14s %-12s exit %-3s %d engines, %d gates never forced, fewest forced pulses %s\n' \
	        $$name "$${verdict:-no verdict}" "$${code:-0}" $$engines $$closed "$${least:-none}"; \
	    if [ "$$verdict" != "BENCH PASS" ] || [ -n "$$code" ] || [ $$engines -ne 2 ] || [ $$closed -ne 0 ]; then status=1; fi; \
	done < $(GATES_OPEN)/runs.txt; \
	exit $$status

# Each case reads a stage element of lane 0 without its stage valid. It
# must pass the lane rules with the gates as designed, and fail with the
# gates held open, with the message named in its patch.
gates-open-fails:
	@for case in $(OPEN_CASES); do \
	    folder=build/gates_open_fails/$$case; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ && \
	    patch -s -p1 -d $$folder < tests/cases/$$case.patch || exit 1; \
	    expected=$$(sed -n 's/^# expect: //p' tests/cases/$$case.patch); \
	    $(MAKE) --no-print-directory lane-rules LANE_RULES=$$folder/normal \
	        LANE_RULES_RTL="$(addprefix $$folder/,$(RTL_FILES))" \
	        || { echo "the $$case case fails with the gates as designed"; exit 1; }; \
	    if $(MAKE) --no-print-directory gates-open GATES_OPEN=$$folder/open \
	        GATES_OPEN_RTL="$(addprefix $$folder/,$(RTL_FILES))"; then \
	        echo "gates held open passed the $$case case"; exit 1; fi; \
	    grep -qF "$$expected" $$folder/open/*.log \
	        || { echo "gates held open missed '$$expected' in the $$case case"; exit 1; }; \
	    echo "gates held open caught the $$case case: $$expected"; \
	done

# -----------------------------------------------------------------------------
# Recursion step product
# -----------------------------------------------------------------------------

ENGINE_MULT      ?= build/engine_mult
ENGINE_MULT_RTL  ?= rtl/det_engine_mult.sv

.PHONY: engine-mult engine-mult-fails

# The product module against its arithmetic definition on random and
# extreme operands. The testbench's readings pass the product through a
# rounded power code, which can hide a wrong low bit.
engine-mult:
	rm -rf $(ENGINE_MULT) && mkdir -p $(ENGINE_MULT)
	$(call run_four_state,$(ENGINE_MULT),$(ENGINE_MULT_RTL) tests/engine_mult_tb.sv,$(SIM_MODELS),engine_mult_tb)
	grep '^MULT PASS' $(ENGINE_MULT)/sim.log

# The check must catch bit 16 of the partial products stuck at 0
engine-mult-fails:
	rm -rf build/engine_mult_fails && mkdir -p build/engine_mult_fails
	cp --parents $(ENGINE_MULT_RTL) build/engine_mult_fails/
	patch -s -p1 -d build/engine_mult_fails < tests/cases/mult_bit_stuck.patch
	if $(MAKE) --no-print-directory engine-mult ENGINE_MULT=build/engine_mult_fails/run \
	    ENGINE_MULT_RTL=build/engine_mult_fails/$(ENGINE_MULT_RTL) > build/engine_mult_fails/report.txt 2>&1; then \
	    echo "product check passed a stuck partial product bit"; exit 1; fi
	grep -m1 '\[engine mult\]' build/engine_mult_fails/run/sim.log
	echo "product check caught the stuck partial product bit"

# -----------------------------------------------------------------------------
# Feed points and idle power
# -----------------------------------------------------------------------------

POWER ?= build/power

.PHONY: feed-points check-feed-points check-feed-points-fails check-idle-power check-idle-power-fails

feed-points: $(BUILD)/6_final.def
	python3 scripts/feed_points.py --def $(BUILD)/6_final.def --out signoff/$(DESIGN).sources.toml

# The committed feed points must be those of the final layout's grid
FEED_POINTS ?= signoff/$(DESIGN).sources.toml

check-feed-points: $(FINAL)/6_final.def
	mkdir -p $(FINAL)/feed_points
	python3 scripts/feed_points.py --def $(FINAL)/6_final.def --out $(FINAL)/feed_points/$(DESIGN).sources.toml
	grep -v '^#' $(FEED_POINTS) > $(FINAL)/feed_points/committed.txt
	grep -v '^#' $(FINAL)/feed_points/$(DESIGN).sources.toml > $(FINAL)/feed_points/written.txt
	cmp -s $(FINAL)/feed_points/committed.txt $(FINAL)/feed_points/written.txt \
	    || { echo "feed points of $(FEED_POINTS) differ from those of $(FINAL)/6_final.def"; exit 1; }
	echo "feed points match the grid of $(FINAL)/6_final.def"

# The check must catch a feed point moved off its strap
check-feed-points-fails: $(FINAL)/6_final.def
	mkdir -p $(FINAL)/feed_points
	sed '0,/"TopMetal1", \([0-9.]*\),/s//"TopMetal1", 1.000,/' signoff/$(DESIGN).sources.toml \
	    > $(FINAL)/feed_points/moved.toml
	if $(MAKE) --no-print-directory check-feed-points FEED_POINTS=$(FINAL)/feed_points/moved.toml \
	    > $(FINAL)/feed_points/moved.log 2>&1; then \
	    echo "feed point check passed a moved point"; exit 1; fi
	grep -q 'differ' $(FINAL)/feed_points/moved.log
	echo "feed point check caught the moved point"

# The power check runs twice, once on each activity. Both are standard-cell
# power on the routed netlist with extracted parasitics. The idle figure may
# also be no more than 5% above release 2.2's 8.28 mW.
MAX_IDLE_MW ?= 8.69

check-idle-power: $(FINAL)/6_final.def
	signoff run $(SIGNOFF) --only power --out $(POWER)/full
	signoff run $(SIGNOFF) --only power -D activity=idle --out $(POWER)/idle
	python3 scripts/check_idle_power.py $(POWER)/full/report.json $(POWER)/idle/report.json \
	    --max-idle-mw $(MAX_IDLE_MW)

# On the reports of check-idle-power, the check must fail an idle bound
# under the measured figure
check-idle-power-fails:
	if python3 scripts/check_idle_power.py $(POWER)/full/report.json $(POWER)/idle/report.json \
	    --max-idle-mw 8.0 > $(POWER)/low_bound.log 2>&1; then \
	    echo "idle power check passed a bound under the measured figure"; exit 1; fi
	grep '^FAIL' $(POWER)/low_bound.log
	grep -q '^FAIL idle standard-cell power is above its bound' $(POWER)/low_bound.log
	echo "idle power check caught the low bound"

# -----------------------------------------------------------------------------
# Workload power of a placed layout
# -----------------------------------------------------------------------------

PLACED_DEF      ?= $(BUILD)/4_cts.def
PLACED_POWER    ?= build/power_placed
PLACED_SCOPE    ?= $(BENCH_TOP)/dut
PLACED_SEGMENTS ?= 8
PLACED_CYCLES   ?= 500
MIN_ANNOTATED   ?= 90
PLACED_TOOL     := POWER_DEF=$(PLACED_DEF) POWER_OUT=$(PLACED_POWER) POWER_MIN_ANNOTATED=$(MIN_ANNOTATED)

.PHONY: power-placed power-placed-fails

# The sign-off power check needs routed nets, so this estimate of its figure
# takes the netlist of a placed DEF, simulates the workload run on it and
# prices the activity with placement parasitics at the typical corner. The
# steady window that the RTL run prints is cut into PLACED_SEGMENTS equal
# parts, and a dump of PLACED_CYCLES core cycles is taken from the middle of
# each. The activity comes in bursts of some thousand cycles, which one
# short dump would either hit or miss.
power-placed: $(PLACED_DEF)
	rm -rf $(PLACED_POWER) && mkdir -p $(PLACED_POWER)/window $(PLACED_POWER)/dump
	POWER_STEP=netlist POWER_NETLIST=$(PLACED_POWER)/placed.v $(PLACED_TOOL) \
	    $(call run_openroad,scripts/power_placed.tcl,$(PLACED_POWER)/netlist.log) \
	    || { tail -20 $(PLACED_POWER)/netlist.log; exit 1; }
	echo "workload +test=workload +period_ns=$(CORE_PERIOD_NS)" > $(PLACED_POWER)/window/runs.txt
	$(call run_bench_list,$(PLACED_POWER)/window,$(RTL_FILES) $(BENCH_FILES),$(SIM_MODELS),$(BENCH_TOP),$(PLACED_POWER)/window/runs.txt)
	grep -E '^(FIGURE workload_|WINDOW )' $(PLACED_POWER)/window/workload.log
	from=$$(sed -n 's/^FIGURE workload_from_ns //p' $(PLACED_POWER)/window/workload.log); \
	to=$$(sed -n 's/^FIGURE workload_to_ns //p' $(PLACED_POWER)/window/workload.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "no workload window in $(PLACED_POWER)/window/workload.log"; exit 1; }; \
	awk -v from=$$from -v to=$$to -v period=$(CORE_PERIOD_NS) -v parts=$(PLACED_SEGMENTS) -v cycles=$(PLACED_CYCLES) \
	    -v folder=$(PLACED_POWER)/dump 'BEGIN { \
	        part = (to - from) / period / parts; \
	        if (cycles > part) { print "segments of " cycles " cycles overlap" > "/dev/stderr"; exit 1 } \
	        for (k = 0; k < parts; k++) { \
	            start = from + (k * part + (part - cycles) / 2) * period; \
	            printf "segment%d +test=workload +period_ns=%s +power_vcd=%s/segment%d.vcd +power_from_ns=%.3f +power_to_ns=%.3f\n", \
	                k + 1, period, folder, k + 1, start, start + cycles * period } }' > $(PLACED_POWER)/dump/runs.txt
	$(call run_bench_list,$(PLACED_POWER)/dump,$(filter %_pkg.sv,$(RTL_FILES)) $(PLACED_POWER)/placed.v $(BENCH_FILES) \
	    tests/power_window.sv,$(SIM_MODELS),$(BENCH_TOP),$(PLACED_POWER)/dump/runs.txt)
	@status=0; \
	while read -r name args; do \
	    log=$(PLACED_POWER)/dump/$$name.log; \
	    grep -H '^POWER WINDOW .* inside' $$log || status=1; \
	    ! grep -H -E '^(ERROR|SIM EXIT)|POWER WINDOW .*outside' $$log || status=1; \
	done < $(PLACED_POWER)/dump/runs.txt; \
	exit $$status
	POWER_STEP=power POWER_SCOPE=$(PLACED_SCOPE) $(PLACED_TOOL) \
	    POWER_VCD="$$(awk '{ print "$(PLACED_POWER)/dump/" $$1 ".vcd" }' $(PLACED_POWER)/dump/runs.txt)" \
	    $(call run_openroad,scripts/power_placed.tcl,$(PLACED_POWER)/power.log) \
	    || { grep -E '^(segment|power|activity|FAIL)|ERROR' $(PLACED_POWER)/power.log; exit 1; }
	grep -E '^(segment|power|activity) ' $(PLACED_POWER)/power.log

# On the dumps of power-placed, a scope that holds no net of the netlist
# must fail the share of annotated nets
power-placed-fails:
	test -s $(PLACED_POWER)/dump/segment1.vcd || { echo "power-placed-fails needs make power-placed first"; exit 1; }
	mkdir -p $(PLACED_POWER)/wrong_scope
	if POWER_STEP=power POWER_VCD=$(PLACED_POWER)/dump/segment1.vcd POWER_SCOPE=$(BENCH_TOP)/no_such_unit \
	    POWER_DEF=$(PLACED_DEF) POWER_OUT=$(PLACED_POWER)/wrong_scope POWER_MIN_ANNOTATED=$(MIN_ANNOTATED) \
	    $(call run_openroad,scripts/power_placed.tcl,$(PLACED_POWER)/wrong_scope/power.log); then \
	    echo "placed power passed a dump whose scope matches no net"; exit 1; fi
	grep '^FAIL' $(PLACED_POWER)/wrong_scope/power.log
	grep -q '^FAIL segment 1: only 0.00% of the driven nets took their activity from ' $(PLACED_POWER)/wrong_scope/power.log
	echo "placed power caught the dump with the wrong scope"

# -----------------------------------------------------------------------------
# Equivalence of the routed netlist
# -----------------------------------------------------------------------------

.PHONY: equivalence-final equivalence-direct equivalence-final-fails

EQUIV_RTL    ?= $(RTL_FILES)
EQUIV_SYNTH  ?= $(BUILD)/synth
EQUIV_GOLDEN ?= $(BUILD)/1_synth.v
EQUIV_PROOF  ?= equivalence
EQUIV_OUT    ?= $(BUILD)/equivalence_final

# The routed netlist is proved in two steps: against the synthesized
# netlist here, and that netlist against the RTL (make equivalence). The
# direct proof against the RTL (equivalence-direct) took from 95 s to over
# its 1800 s budget on the same kind of netlist, so it is kept apart.
equivalence-final: $(FINAL)/6_final.v $(EQUIV_GOLDEN) $(EQUIV_PROOF)
	$(call run_equivalence_netlists,$(EQUIV_OUT),$(EQUIV_GOLDEN),$(FINAL)/6_final.v,$(SLOW_LIBS),$(EQUIV_SYNTH)/reference.v.boxes)

equivalence-direct: $(FINAL)/6_final.v
	$(call run_equivalence_final,$(BUILD)/equivalence_direct,$(FINAL)/6_final.v,$(SLOW_LIBS),$(EQUIV_RTL),$(EQUIV_SYNTH))

# The proof must fail on a copy of the routed netlist with one SRAM data
# input tied low. A gate changed inside the logic may leave it undecided,
# as a NAND2 made a NOR2 did once the engine lost its load enables.
equivalence-final-fails: $(FINAL)/6_final.v $(BUILD)/1_synth.v
	mkdir -p $(BUILD)/equivalence_fails_in
	python3 tests/cases/macro_pin_tied.py $(FINAL)/6_final.v $(BUILD)/equivalence_fails_in/6_final.v \
	    'g_lane[1].u_lane.u_engine.u_s0.u_macro' A_DIN 42 64
	! cmp -s $(FINAL)/6_final.v $(BUILD)/equivalence_fails_in/6_final.v
	if ( $(call run_equivalence_netlists,$(BUILD)/equivalence_fails,$(BUILD)/1_synth.v,$(BUILD)/equivalence_fails_in/6_final.v,$(SLOW_LIBS),$(EQUIV_SYNTH)/reference.v.boxes) ) \
	    > $(BUILD)/equivalence_fails.log 2>&1; then \
	    echo "the routed-netlist proof passed a netlist with an SRAM input tied low"; exit 1; fi
	grep -q 'Verdict: NOT-EQUIVALENT' $(BUILD)/equivalence_fails.log
	echo "the routed-netlist proof caught the SRAM input tied low"

# -----------------------------------------------------------------------------
# Scan shift on the routed netlist
# -----------------------------------------------------------------------------

SCAN_SHIFT   ?= $(FINAL)/scan_shift
SCAN_NETLIST ?= $(FINAL)/6_final.v

.PHONY: scan-shift

# Every chain must pass its pattern with exactly the netlist's length
scan-shift: $(SCAN_NETLIST)
	rm -rf $(SCAN_SHIFT) && mkdir -p $(SCAN_SHIFT)
	scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(SCAN_SHIFT)/chains.f $(if $(SPARES_USED),--used $(SPARES_USED))
	$(call run_scan_shift,$(SCAN_SHIFT),tests/scan_shift_tb.sv $(SCAN_NETLIST),$(SIM_MODELS),scan_shift_tb,$(SCAN_SHIFT)/chains.f)
	grep '^SCAN' $(SCAN_SHIFT)/sim.log
	grep -q '^SCAN PASS' $(SCAN_SHIFT)/sim.log

# -----------------------------------------------------------------------------
# TopMetal2 check
# -----------------------------------------------------------------------------

.PHONY: check-top-metal2 check-top-metal2-fails

# TopMetal2 stays free for the level above, so the block must draw nothing on it
check-top-metal2: $(FINAL)/6_final.gds
	klayout -b -r scripts/check_top_metal2.py -rd gds_file=$(FINAL)/6_final.gds

# The check must catch one rectangle added on TopMetal2
check-top-metal2-fails: $(BUILD)/6_final.gds
	mkdir -p $(BUILD)/logs
	klayout -b -r tests/cases/top_metal2_shape.py \
	    -rd in_file=$(BUILD)/6_final.gds -rd out_file=$(BUILD)/top_metal2_shape.gds
	if klayout -b -r scripts/check_top_metal2.py -rd gds_file=$(BUILD)/top_metal2_shape.gds \
	    > $(BUILD)/logs/check_top_metal2_shape.log 2>&1; then \
	    echo "TopMetal2 check passed a shape on TopMetal2"; exit 1; fi
	grep -q '^check_top_metal2: 1 shapes on TopMetal2$$' $(BUILD)/logs/check_top_metal2_shape.log
	echo "TopMetal2 check caught the added shape"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

VIEWS        ?= build/views
VIEW_CHECK   ?= build/views_check
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_INPUTS  := flow/settings.tcl flow/corners.tcl flow/views_corners.tcl
VIEW_ENV     := VIEW_DIR=$(VIEWS) VIEW_LAYOUT=$(FINAL)/6_final.odb

.PHONY: views check-views check-views-fails

views: $(VIEWS)/$(DESIGN).gds $(VIEW_SDCS) $(VIEW_LIBS)

$(VIEWS)/layout.stamp: FORCE | $(FINAL)/6_final.def
	$(call content_stamp,$(FINAL)/6_final.odb $(VIEW_INPUTS) flow/views_layout.tcl)

$(VIEWS)/sdc.stamp: FORCE | $(VIEWS)/$(DESIGN).lef
	$(call content_stamp,$(VIEW_SPEFS) $(VIEW_INPUTS) flow/views_sdc.tcl \
	    flow/constraints/$(DESIGN).sdc flow/constraints/$(DESIGN)_shift.sdc)

$(VIEWS)/lib.stamp: FORCE | $(VIEWS)/$(DESIGN)_func.sdc
	$(call content_stamp,$(VIEWS)/$(DESIGN)_func.sdc $(VIEW_SPEFS) $(VIEW_INPUTS) flow/views.tcl)

$(VIEWS)/$(DESIGN).gds: $(FINAL)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# Abstract, both netlists and the parasitics of every corner
$(VIEWS)/$(DESIGN).lef: $(VIEWS)/layout.stamp
	mkdir -p $(VIEWS)/logs
	$(VIEW_ENV) $(call run_layout,flow/views_layout.tcl,$(VIEWS)/logs/layout.log)

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v $(VIEW_SPEFS): $(VIEWS)/$(DESIGN).lef ;

$(VIEWS)/$(DESIGN)_func.sdc: $(VIEWS)/sdc.stamp
	$(VIEW_ENV) VIEW_MODE=func $(call run_layout,flow/views_sdc.tcl,$(VIEWS)/logs/sdc_func.log)
	$(VIEW_ENV) VIEW_MODE=shift $(call run_layout,flow/views_sdc.tcl,$(VIEWS)/logs/sdc_shift.log)

$(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_func.sdc ;

# Each corner's model in a session of its own
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/lib.stamp
	$(VIEW_ENV) VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(VIEWS)/logs/lib_$*.log)
	grep '^model ' $(VIEWS)/logs/lib_$*.log

# The timer reads each constraint file with the routed netlist at every
# corner, and times the compared ports on the routed block and on its model.
# A session that stops leaves its log without the closing line, which the
# check fails.
check-views: views
	rm -rf $(VIEW_CHECK) && mkdir -p $(VIEW_CHECK)
	for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	        CHECK_STEP=sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_VIEWS=$(VIEWS) CHECK_DIR=$(VIEW_CHECK) \
	            $(call run_openroad,scripts/check_views.tcl,$(VIEW_CHECK)/sdc_$${mode}_$$corner.log); \
	    done; \
	    for step in block model; do \
	        CHECK_STEP=$$step CHECK_CORNER=$$corner CHECK_VIEWS=$(VIEWS) CHECK_DIR=$(VIEW_CHECK) \
	            $(call run_openroad,scripts/check_views.tcl,$(VIEW_CHECK)/$${step}_$$corner.log); \
	    done; \
	done; true
	python3 scripts/check_views.py --views $(VIEWS) --logs $(VIEW_CHECK)

# The check must catch an output pin of the abstract turned into an input
check-views-fails: check-views
	rm -rf $(VIEW_CHECK)/flipped && mkdir -p $(VIEW_CHECK)/flipped
	for file in $(VIEWS)/*; do ln -s $$(realpath $$file) $(VIEW_CHECK)/flipped/; done
	rm $(VIEW_CHECK)/flipped/$(DESIGN).lef
	python3 tests/cases/flipped_pin.py $(VIEWS)/$(DESIGN).lef $(VIEW_CHECK)/flipped/$(DESIGN).lef stream_tvalid
	if python3 scripts/check_views.py --views $(VIEW_CHECK)/flipped --logs $(VIEW_CHECK) \
	    > $(VIEW_CHECK)/flipped.log 2>&1; then \
	    echo "views check passed a flipped pin"; exit 1; fi
	grep '^FAIL' $(VIEW_CHECK)/flipped.log
	grep -q '^FAIL lef: stream_tvalid is input, netlist output' $(VIEW_CHECK)/flipped.log
	echo "views check caught the flipped pin"

# -----------------------------------------------------------------------------
# Drop-in footprint
# -----------------------------------------------------------------------------

# Release 2.0 takes the place of release 1.1 in the chip, so its outline,
# pins, macros and TopMetal1 straps must be exactly those of release 1.1
DROP_IN       ?= flow/drop_in_1.1.toml
DROP_IN_CHECK ?= build/drop_in
CHECK_DROP_IN := python3 scripts/drop_in.py check --reference $(DROP_IN) --kit-lef $(KIT_LEFS)

.PHONY: drop-in check-drop-in check-drop-in-fails

# RELEASE_DEF and RELEASE_LEF are release 1.1's routed DEF and abstract,
# from a clean checkout of commit 266e592 after make eco-views
# (build/eco/flow/6_final.def and build/eco/views/gimpo_det.lef)
drop-in:
	test -n "$(RELEASE_DEF)" -a -n "$(RELEASE_LEF)" \
	    || { echo "drop-in needs RELEASE_DEF and RELEASE_LEF from a rebuild of commit 266e592"; exit 1; }
	python3 scripts/drop_in.py write --def $(RELEASE_DEF) --lef $(RELEASE_LEF) --kit-lef $(KIT_LEFS) \
	    --release 1.1 --commit 266e592 --out $(DROP_IN)

check-drop-in: $(FINAL)/6_final.def $(VIEWS)/$(DESIGN).lef
	$(CHECK_DROP_IN) --def $(FINAL)/6_final.def --lef $(VIEWS)/$(DESIGN).lef

# On a layout that passes, the check must catch a stream pin moved 10.5 um
# south and an SRAM moved one site east, and report nothing else
check-drop-in-fails: $(FINAL)/6_final.def $(VIEWS)/$(DESIGN).lef
	rm -rf $(DROP_IN_CHECK) && mkdir -p $(DROP_IN_CHECK)
	python3 tests/cases/drop_in_moves.py --def $(FINAL)/6_final.def --lef $(VIEWS)/$(DESIGN).lef \
	    --out $(DROP_IN_CHECK)/moved_pin --pin stream_tvalid --by 0 -10.5
	if $(CHECK_DROP_IN) --def $(DROP_IN_CHECK)/moved_pin/6_final.def --lef $(DROP_IN_CHECK)/moved_pin/$(DESIGN).lef \
	    > $(DROP_IN_CHECK)/moved_pin.log 2>&1; then \
	    echo "drop-in check passed a moved pin"; exit 1; fi
	grep '^FAIL' $(DROP_IN_CHECK)/moved_pin.log
	grep -qF 'FAIL def pin stream_tvalid: Metal3 (2679.120 815.120 2679.840 815.320) placed at (2679.480, 815.220) N, release 1.1 Metal3 (2679.120 825.620 2679.840 825.820) placed at (2679.480, 825.720) N' $(DROP_IN_CHECK)/moved_pin.log
	grep -qF 'FAIL lef pin stream_tvalid: Metal3 (2679.120 815.120 2679.840 815.320), release 1.1 Metal3 (2679.120 825.620 2679.840 825.820)' $(DROP_IN_CHECK)/moved_pin.log
	grep -q '^FAIL def east edge: 76 pins, release 1.1 76; place [0-9]* holds stream_tvalid' $(DROP_IN_CHECK)/moved_pin.log
	test $$(grep -c '^FAIL' $(DROP_IN_CHECK)/moved_pin.log) -eq 4
	echo "drop-in check caught the moved pin"
	python3 tests/cases/drop_in_moves.py --def $(FINAL)/6_final.def --lef $(VIEWS)/$(DESIGN).lef \
	    --out $(DROP_IN_CHECK)/moved_macro --macro 'g_lane[1].u_lane.u_engine.u_s2.u_macro' --by 0.48 0
	if $(CHECK_DROP_IN) --def $(DROP_IN_CHECK)/moved_macro/6_final.def --lef $(DROP_IN_CHECK)/moved_macro/$(DESIGN).lef \
	    > $(DROP_IN_CHECK)/moved_macro.log 2>&1; then \
	    echo "drop-in check passed a moved macro"; exit 1; fi
	grep '^FAIL' $(DROP_IN_CHECK)/moved_macro.log
	grep -qF 'FAIL def macro g_lane[1].u_lane.u_engine.u_s2.u_macro: RM_IHPSG13_1P_256x64_c2_bm_bist at (1305.120, 908.460) FS, release 1.1 RM_IHPSG13_1P_256x64_c2_bm_bist at (1304.640, 908.460) FS' $(DROP_IN_CHECK)/moved_macro.log
	test $$(grep -c '^FAIL' $(DROP_IN_CHECK)/moved_macro.log) -eq 1
	echo "drop-in check caught the moved macro"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

SPARE_MAP ?= doc/spare_cells.csv
ECO1_DEF  ?=

# The committed map is that of the placed layout
spare-map: $(BUILD)/3_place.def
	cp $(BUILD)/spare_cells.csv $(SPARE_MAP)

# Reach of the grid against square lattices, and the distances from the
# places of ECO 1 in release 1.1's routed layout to the groups
spare-report: $(BUILD)/3_place.def
	test -n "$(ECO1_DEF)" || { echo "ECO1_DEF must name the routed DEF of release 1.1"; exit 1; }
	python3 scripts/spare_map.py --def $(BUILD)/3_place.def --lef $(CELL_LEF) \
	    --out $(BUILD)/spare_cells.csv --summary $(BUILD)/spare_report.txt \
	    --compare-pitch 100 --compare-pitch 145 --eco-def $(ECO1_DEF) --eco-out $(BUILD)/spare_eco1.txt

# Every spare cell must keep its master and place from placement on, with
# its inputs on its group's ties and its outputs open
check-spare-cells: $(FINAL)/6_final.def
	python3 scripts/check_spare_cells.py --placed $(BUILD)/3_place.def --final $(FINAL)/6_final.def \
	    --map $(SPARE_MAP) --lef $(CELL_LEF) $(if $(SPARES_USED),--used $(SPARES_USED))

# The check must catch one spare cell moved by ten sites and one resized
check-spare-cells-fails: $(FINAL)/6_final.def
	mkdir -p $(FINAL)/spare_cases
	for change in moved:'moved from' resized:'is sg13g2_nor2_2, placed as sg13g2_nor2_1'; do \
	    case=$${change%%:*}; \
	    python3 tests/cases/spare_changed.py $$case $(FINAL)/6_final.def $(FINAL)/spare_cases/$$case.def || exit 1; \
	    if python3 scripts/check_spare_cells.py --placed $(BUILD)/3_place.def \
	        --final $(FINAL)/spare_cases/$$case.def --map $(SPARE_MAP) --lef $(CELL_LEF) \
	        > $(FINAL)/spare_cases/$$case.log 2>&1; then \
	        echo "spare-cell check passed a $$case spare cell"; exit 1; fi; \
	    grep '^FAIL' $(FINAL)/spare_cases/$$case.log; \
	    grep -q "$${change#*:}" $(FINAL)/spare_cases/$$case.log \
	        || { echo "spare-cell check missed the $$case spare cell"; exit 1; }; \
	    echo "spare-cell check caught the $$case spare cell"; \
	done

# -----------------------------------------------------------------------------
# Area split
# -----------------------------------------------------------------------------

# Standard-cell area of each build by unit, cell type and layout class, with
# the differences between neighbouring builds. An entry of AREA_BUILDS is a
# build folder or LABEL=FOLDER, such as 2.3=../release_2.3/build/flow. A
# build that has not reached its final layout is split up to placement. The
# builds are read as they stand, so the target never starts a layout step.
AREA_BUILDS ?= $(BUILD)
AREA_CASES  ?= $(BUILD)/area_cases

area_label  = $(if $(findstring =,$(1)),$(firstword $(subst =, ,$(1))),$(1))
area_folder = $(if $(findstring =,$(1)),$(lastword $(subst =, ,$(1))),$(1))
area_final  = $(if $(wildcard $(call area_folder,$(1))/6_final.def),$(call area_folder,$(1))/6_final.def,-)
area_build  = --build $(call area_label,$(1)) $(call area_folder,$(1))/1_synth.v \
              $(call area_folder,$(1))/3_place.def $(call area_final,$(1))

.PHONY: area-split area-split-fails

area-split:
	python3 scripts/area_split.py --lef $(CELL_LEF) $(foreach entry,$(AREA_BUILDS),$(call area_build,$(entry)))

# The split must fail on a placed layout with one cell of a master that the
# kit does not have, and on one with a cell that no class takes
area-split-fails:
	rm -rf $(AREA_CASES) && mkdir -p $(AREA_CASES)
	sed '0,/ sg13g2_nand2_1 + /s// sg13g2_nand2_3 + /' $(BUILD)/3_place.def > $(AREA_CASES)/unknown_master.def
	sed '0,/- rebuffer\([0-9]*\) /s//- extra\1 /' $(BUILD)/3_place.def > $(AREA_CASES)/unknown_name.def
	for change in unknown_master:'no size in the LEF for sg13g2_nand2_3' unknown_name:'no class for 1 of'; do \
	    case=$${change%%:*}; \
	    ! cmp -s $(BUILD)/3_place.def $(AREA_CASES)/$$case.def || exit 1; \
	    if python3 scripts/area_split.py --lef $(CELL_LEF) \
	        --build $$case $(BUILD)/1_synth.v $(AREA_CASES)/$$case.def - > $(AREA_CASES)/$$case.log 2>&1; then \
	        echo "area split passed the $$case case"; exit 1; fi; \
	    grep -E '^(FAIL|area_split:)' $(AREA_CASES)/$$case.log; \
	    grep -q "$${change#*:}" $(AREA_CASES)/$$case.log \
	        || { echo "area split missed the $$case case"; exit 1; }; \
	    echo "area split caught the $$case case"; \
	done

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

include power.mk
