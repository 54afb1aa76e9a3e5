# -----------------------------------------------------------------------------
# tools.mk
# Tool commands behind each step of the flow
# -----------------------------------------------------------------------------

THREADS ?= 4

# Synthesis: gatesyn runs tools/synth.tcl with the output folder and the RTL
define run_synthesis
gatesyn tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 \
    || { tail -30 $(1)/synth.log; exit 1; }
endef

define run_unit_counts
gatesyn tools/synth.tcl -units $(1) $(2) > $(1)/units.log 2>&1 \
    || { tail -30 $(1)/units.log; exit 1; }
endef

# Layout: laypnr runs each OpenROAD script from the project root
define run_layout
laypnr -threads $(THREADS) -no_init -exit -log $(2) $(1) > /dev/null \
    || { tail -30 $(2); exit 1; }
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
  echo "threads: $(THREADS)"; \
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
