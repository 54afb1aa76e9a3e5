# -----------------------------------------------------------------------------
# tools.mk
# Tool commands behind each step of the flow
# -----------------------------------------------------------------------------

THREADS ?= 4

# Every proof runs at a fixed thread count, and so does every layout step,
# because laypnr repeats a result exactly only at the same count
EQUIV_THREADS  := 4
LAYOUT_THREADS := 8

# Synthesis: gatesyn runs tools/synth.tcl with the output folder and the RTL
define run_synthesis
gatesyn tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 \
    || { tail -30 $(1)/synth.log; exit 1; }
endef

define run_unit_counts
gatesyn tools/synth.tcl -units $(1) $(2) > $(1)/units.log 2>&1 \
    || { tail -30 $(1)/units.log; exit 1; }
endef

# Register-level netlist for the reset-domain crossing check: gatesyn runs
# tools/elaborate.tcl with the output folder and the RTL, and writes the
# generic gates as JSON
define run_elaboration
gatesyn tools/elaborate.tcl $(1) $(2) > $(1)/elaborate.log 2>&1 \
    || { tail -30 $(1)/elaborate.log; exit 1; }
endef

# Layout: laypnr runs each OpenROAD script from the project root, with its
# own settings in tools/layout_hooks.tcl
LAYOUT_HOOKS := tools/layout_hooks.tcl

define run_layout
LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(LAYOUT_THREADS) -no_init -exit -log $(2) $(1) > /dev/null \
    || { tail -30 $(2); exit 1; }
endef

# The same, for a check that is expected to fail: the caller reads the status
define run_layout_status
LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(LAYOUT_THREADS) -no_init -exit -log $(2) $(1) > /dev/null
endef

# Checks and pictures on DEF files use OpenROAD itself
define run_openroad
openroad -threads $(THREADS) -no_init -exit -log $(2) $(1) > /dev/null
endef

# Equivalence: eqcheck proves the synthesized netlist against the RTL
# reference that synthesis writes. It refuses paths through a symbolic
# link and inputs in its working folder, so it runs in the real folder
# with the inputs one level below.
define run_equivalence
rm -rf $(1) && mkdir -p $(1)/in && \
cp -r $(2)/$(DESIGN).v $(2)/reference.v $(2)/reference.v.boxes $(2)/stages $(1)/in/ && \
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/$(DESIGN).v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN)'"; \
  echo "verilog_design2_top: '$(DESIGN)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(3),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['core_clk', 'ring_clk']"; \
  echo "control_rule: off"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: 3600"; \
  echo "report_json: 'report.json'"; } > $(1)/job.yaml && \
cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
    || { tail -20 eqcheck.log; exit 1; }; \
tail -1 eqcheck.log
endef

# Four-state simulation: poppy compiles and runs at once, with every
# register starting at X, and exits 1 on $error or a failed assertion.
# The kit's models go in as libraries, and their timing checks stay off.
define run_four_state
printf '%s\n' $(2) > $(1)/files.f && \
printf -- '-v %s\n' $(3) >> $(1)/files.f && \
poppy sim -f $(1)/files.f --top $(4) -nospecify --seed 1 > $(1)/sim.log 2>&1 \
    || { tail -30 $(1)/sim.log; exit 1; }
endef

# Testbench runs with bound checkers: poppy compiles and runs each line
# of the run list (a name, then its plusargs) in a process of its own, on
# one thread, with THREADS runs side by side. A run that exits nonzero
# gets a closing SIM EXIT line in its log.
define run_bench_list
printf '%s\n' $(2) > $(1)/files.f && \
printf -- '-v %s\n' $(3) >> $(1)/files.f && \
xargs -P $(THREADS) -L 1 sh -c \
    'poppy sim -f $(1)/files.f --top $(4) -nospecify --threads 1 --build-threads 1 --seed 1 "$$@" \
        > $(1)/$$0.log 2>&1 || echo "SIM EXIT $$?" >> $(1)/$$0.log' < $(5)
endef

# Equivalence of the routed netlist. The scan outputs come off the
# reference, which gatesyn writes again from the RTL, and off a copy of the
# netlist, where they stay as wires. With scan_en and test_mode held low the
# chains and the reset bypass take no part. The final netlist holds no fill
# or tap cells, so none are removed.
define run_equivalence_final
rm -rf $(1) && mkdir -p $(1)/in && \
gatesyn ref --top $(DESIGN) $(foreach lib,$(3),--lib $(lib)) --remove-port scan_out \
    --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(4) > $(1)/ref.log 2>&1 \
    || { tail -20 $(1)/ref.log; exit 1; }; \
sed -e '1,/);/{/^ *scan_out,$$/d}' \
    -e 's/^\( *\)output\( *\[[0-9]*:0\]\)\{0,1\} scan_out;/\1wire\2 scan_out;/' \
    $(2) > $(1)/in/$(DESIGN).v && \
! sed -n '1,/);/p' $(1)/in/$(DESIGN).v | grep -qw scan_out && \
grep -q '^ *wire.* scan_out;' $(1)/in/$(DESIGN).v \
    || { echo "scan_out is still a port of the netlist copy"; exit 1; }; \
cp -r $(5)/stages $(1)/in/ && \
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/$(DESIGN).v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN)'"; \
  echo "verilog_design2_top: '$(DESIGN)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(3),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['core_clk', 'ring_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: 'report.json'"; } > $(1)/job.yaml && \
cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
    || { tail -20 eqcheck.log; exit 1; }; \
tail -1 eqcheck.log
endef

# Scan shift on a netlist: poppy runs the harness with the kit's cell and
# SRAM models and their timing left out, and takes the chain plusargs
# from a file. It exits 1 on $error.
define run_scan_shift
printf '%s\n' $(2) > $(1)/files.f && \
printf -- '-v %s\n' $(3) >> $(1)/files.f && \
poppy sim -f $(1)/files.f -f $(5) --top $(4) -nospecify --threads $(THREADS) --seed 1 \
    > $(1)/sim.log 2>&1 || { tail -30 $(1)/sim.log; exit 1; }
endef

# Equivalence of two netlists, such as the routed netlist against the
# synthesized one. Both lose their scan outputs, which stay as wires, and
# the third argument names the candidate.
define run_equivalence_netlists
rm -rf $(1) && mkdir -p $(1)/in && \
for side in golden:$(2) candidate:$(3); do \
    sed -e '1,/);/{/^ *scan_out,$$/d; s/, scan_out);/);/}' \
        -e 's/^\( *\)output\( *\[[0-9]*:0\]\)\{0,1\} scan_out;/\1wire\2 scan_out;/' \
        $${side#*:} > $(1)/in/$${side%%:*}.v && \
    ! sed -n '1,/);/p' $(1)/in/$${side%%:*}.v | grep -qw scan_out && \
    grep -q '^ *wire.* scan_out;' $(1)/in/$${side%%:*}.v \
        || { echo "scan_out is still a port of the $${side%%:*} netlist copy"; exit 1; }; \
done && \
cp $(5) $(1)/in/boxes && \
{ echo "input_paths:"; \
  echo "  - ['in/golden.v', 'in/boxes']"; \
  echo "  - ['in/candidate.v', 'in/boxes']"; \
  echo "verilog_design1_top: '$(DESIGN)'"; \
  echo "verilog_design2_top: '$(DESIGN)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(4),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['core_clk', 'ring_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: 'report.json'"; } > $(1)/job.yaml && \
cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
    || { tail -20 eqcheck.log; exit 1; }; \
tail -1 eqcheck.log
endef

# Scope dump: poppy elaborates the testbench and stops after 1 ns, which
# it reports as a timeout with exit 1. The header of its VCD lists every
# scope and variable, array elements included, with their widths, and its
# end marks a good dump.
define run_scope_dump
printf '%s\n' $(2) > $(1)/files.f && \
printf -- '-v %s\n' $(3) >> $(1)/files.f && \
{ poppy sim -f $(1)/files.f --top $(4) -nospecify --threads 1 --build-threads 1 --seed 1 \
    -vcd $(1)/scopes.vcd +vcd_arrays -timeout 1000 > $(1)/scopes.log 2>&1; \
  grep -q '^\$$enddefinitions' $(1)/scopes.vcd; } \
    || { tail -30 $(1)/scopes.log; exit 1; }
endef
