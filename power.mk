# -----------------------------------------------------------------------------
# power.mk
# Power breakdown, register bank duty and clock gate duty
# -----------------------------------------------------------------------------

BENCH_TOP      := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
CORE_PERIOD_NS := $(shell python3 -c 'import json; \
    print(next(clock["period_ns"] for clock in json.load(open("design.json"))["clocks"] if clock["port"] == "core_clk"))')
DUTY_TESTS     := workload idle

.PHONY: power-breakdown bank-duty power-savings gate-duty gate-duty-fails

# -----------------------------------------------------------------------------
# Counted runs
# -----------------------------------------------------------------------------

# The bench prints its window only as a test ends, so each test runs once
# plain, and the counted run takes the printed window as plusargs. The
# arguments are the folder, the sources and the bound counters.
define duty_runs
rm -rf $(1) && mkdir -p $(1)/plain
for test in $(DUTY_TESTS); do echo "$$test +test=$$test +period_ns=$(CORE_PERIOD_NS)"; done > $(1)/plain/runs.txt
$(call run_bench_list,$(1)/plain,$(2),$(SIM_MODELS),$(BENCH_TOP),$(1)/plain/runs.txt)
for test in $(DUTY_TESTS); do \
    from=$$(sed -n "s/^FIGURE $${test}_from_ns //p" $(1)/plain/$$test.log); \
    to=$$(sed -n "s/^FIGURE $${test}_to_ns //p" $(1)/plain/$$test.log); \
    [ -n "$$from" ] && [ -n "$$to" ] || { echo "no $$test window in $(1)/plain/$$test.log"; exit 1; }; \
    echo "$$test +test=$$test +period_ns=$(CORE_PERIOD_NS) +window_from_ns=$$from +window_to_ns=$$to"; \
done > $(1)/runs.txt
$(call run_bench_list,$(1),$(2) $(3),$(SIM_MODELS),$(BENCH_TOP),$(1)/runs.txt)
endef

# -----------------------------------------------------------------------------
# Power by unit and class
# -----------------------------------------------------------------------------

# The folder of the sign-off run, and the routed netlist of the same layout
# for the connections. For release 2.2's layout, POWER_SPARES names the map
# of the spare flops that its change used, with the RTL names they took.
POWER_RUN      ?= build/signoff/$(basename $(notdir $(SIGNOFF)))
POWER_NETLIST  ?= $(FINAL)/6_final.v
POWER_SPARES   ?=
BREAKDOWN      ?= build/power_breakdown
TYP_LIBS       := $(shell echo 'source flow/settings.tcl; \
    puts [list $$platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $$sram_dir/lib/$${sram_1p}_typ_1p20V_25C.lib $$sram_dir/lib/$${sram_2p}_typ_1p20V_25C.lib]' | tclsh)

power-breakdown:
	rm -rf $(BREAKDOWN) && mkdir -p $(BREAKDOWN)
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) \
	    $(if $(POWER_SPARES),--spares $(POWER_SPARES)) --liberty $(TYP_LIBS) \
	    --figures $(BREAKDOWN)/figures.json --flops $(BREAKDOWN)/flops.tsv > $(BREAKDOWN)/report.txt \
	    || { cat $(BREAKDOWN)/report.txt; exit 1; }
	cat $(BREAKDOWN)/report.txt

# -----------------------------------------------------------------------------
# Load duty of every register bank
# -----------------------------------------------------------------------------

# The banks come from the elaborated RTL, and the flops of each bank from
# the synthesized netlist where one is given
BANK_DUTY     ?= build/bank_duty
BANK_RTL      ?= $(RTL_FILES)
BANK_NETLIST  ?= $(BUILD)/1_synth.v

bank-duty:
	rm -rf $(BANK_DUTY) && mkdir -p $(BANK_DUTY)/scopes
	$(call run_scope_dump,$(BANK_DUTY)/scopes,$(BANK_RTL) $(BENCH_FILES),$(SIM_MODELS),$(BENCH_TOP))
	python3 scripts/bank_duty.py list --scopes $(BANK_DUTY)/scopes/scopes.vcd \
	    --list $(BANK_DUTY)/banks.tsv --binds $(BANK_DUTY)/banks.sv
	$(call duty_runs,$(BANK_DUTY)/runs,$(BANK_RTL) $(BENCH_FILES),tests/bank_duty.sv tests/gate_duty.sv $(BANK_DUTY)/banks.sv)
	python3 scripts/bank_duty.py report --list $(BANK_DUTY)/banks.tsv \
	    --workload $(BANK_DUTY)/runs/workload.log --idle $(BANK_DUTY)/runs/idle.log \
	    $(if $(BANK_NETLIST),--netlist $(BANK_NETLIST)) > $(BANK_DUTY)/report.txt
	python3 scripts/bank_duty.py report --list $(BANK_DUTY)/banks.tsv \
	    --workload $(BANK_DUTY)/runs/workload.log --idle $(BANK_DUTY)/runs/idle.log \
	    $(if $(BANK_NETLIST),--netlist $(BANK_NETLIST)) --brief --merge-lanes

# Savings of a gate on each candidate bank, from the two results above. The
# engine's banks without a load enable are also costed with one taken from
# the stage valid, as the gate would then open with every operation.
SAVINGS_FLAGS ?= --merge-lanes --rows 12 --stage-valid 'u_engine=stage_valid[0]'

power-savings:
	@test -s $(BREAKDOWN)/figures.json && test -s $(BANK_DUTY)/banks.tsv \
	    || { echo "power-savings needs make power-breakdown and make bank-duty first"; exit 1; }
	python3 scripts/bank_duty.py report --list $(BANK_DUTY)/banks.tsv \
	    --workload $(BANK_DUTY)/runs/workload.log --idle $(BANK_DUTY)/runs/idle.log \
	    --netlist $(BANK_NETLIST) --power $(BREAKDOWN)/figures.json --flops $(BREAKDOWN)/flops.tsv \
	    --brief $(SAVINGS_FLAGS) > $(BANK_DUTY)/savings.txt
	sed -n '/^Candidates/,$$p' $(BANK_DUTY)/savings.txt

# -----------------------------------------------------------------------------
# Clock gate duty
# -----------------------------------------------------------------------------

GATE_DUTY     ?= build/gate_duty
GATE_DUTY_RTL ?= $(RTL_FILES)
GATE_BOUNDS   ?= tests/gate_duty_bounds.csv
GATE_CASES    := dec_gate_open stage_gate_open

# The workload and idle runs of the testbench, unchanged, with a counter
# bound into every clock gate
gate-duty:
	$(call duty_runs,$(GATE_DUTY),$(GATE_DUTY_RTL) $(BENCH_FILES),tests/gate_duty.sv)
	python3 scripts/gate_duty.py --bounds $(GATE_BOUNDS) \
	    --workload $(GATE_DUTY)/workload.log --idle $(GATE_DUTY)/idle.log

# Each case patches a scratch copy of the RTL so that a gate stays open, and
# the report must fail with the message named in its patch. The bounds
# without their last row must then fail on the same logs for want of a bound.
# The inner make reads the makefile that this one was started with.
gate-duty-fails:
	@for case in $(GATE_CASES); do \
	    folder=build/gate_duty_fails/$$case; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ && \
	    patch -s -p1 -d $$folder < tests/cases/$$case.patch || exit 1; \
	    expected=$$(sed -n 's/^# expect: //p' tests/cases/$$case.patch); \
	    if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory gate-duty GATE_DUTY=$$folder/runs \
	        GATE_DUTY_RTL="$(addprefix $$folder/,$(RTL_FILES))" > $$folder/report.txt 2>&1; then \
	        cat $$folder/report.txt; echo "gate duty passed the $$case case"; exit 1; fi; \
	    grep -qF "$$expected" $$folder/report.txt \
	        || { cat $$folder/report.txt; echo "gate duty missed '$$expected' in the $$case case"; exit 1; }; \
	    echo "gate duty caught the $$case case: $$expected"; \
	    sed '$$d' $(GATE_BOUNDS) > $$folder/short_bounds.csv; \
	    if python3 scripts/gate_duty.py --bounds $$folder/short_bounds.csv --workload $$folder/runs/workload.log \
	        --idle $$folder/runs/idle.log > $$folder/short_bounds.txt; then \
	        echo "gate duty passed without a bound"; exit 1; fi; \
	    grep -q ': no bound' $$folder/short_bounds.txt \
	        || { cat $$folder/short_bounds.txt; echo "gate duty missed the gate without a bound"; exit 1; }; \
	    echo "gate duty caught a gate without a bound: $$(grep -m1 ': no bound' $$folder/short_bounds.txt)"; \
	done
