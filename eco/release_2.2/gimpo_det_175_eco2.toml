# -----------------------------------------------------------------------------
# gimpo_det_175_eco2.toml
# Sign-off configuration of release 2.2, metal-only status clear
# -----------------------------------------------------------------------------
include  = ["signoff/gimpo_det_175.limits.toml", "signoff/gimpo_det.sources.toml"]
design   = "build/eco2/design.json"
patience = 3

[vars]
activity = "workload"

[files]
synth = "build/eco2/netlist/gimpo_det.v"
def   = "build/eco2/flow/6_final.def"
gds   = "build/eco2/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/gimpo_det.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/gimpo_det_shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The flow platform's copy of this view states the A_DOUT load limit in
# farads, which no cell meets, so the kit's SRAM folder is named here
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement"

# Power from the workload run, over the steady window that it prints.
# The idle figure comes from the same check with -D activity=idle.
[power]
workload = "test=$activity"
from_ns  = "${activity}_from_ns"
to_ns    = "${activity}_to_ns"

# Crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_config.core_acknowledge", "u_config.core_config_request",
          "u_config.core_configured", "u_config.core_dropped", "u_config.core_fifo_overflow", "u_config.core_overload",
          "u_config.core_overlap", "u_config.core_readout_busy"]
reason = "apply request and acknowledge toggles, the configuration request and the status levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.cfg_zero_span", "u_ring.cfg_lane_enable", "u_ring.cfg_det_enable", "u_ring.cfg_ratio",
          "u_ring.cfg_dwell", "u_ring.cfg_k_charge", "u_ring.cfg_k_discharge", "u_ring.cfg_k_qp_meter",
          "u_ring.cfg_k_avg", "u_ring.cfg_k_rms"]
reason = "the ring refuses configuration writes while an apply is pending, so the registers are stable when the capture, enabled by the synchronized request toggle, samples them"

# The status clear of release 2.2, built from spare registers: the request
# (spare_g12_10), the eight mask bits (spare_g11_10 for bit 4 of STATUS up
# to spare_g12_11 for bit 11) and the request synchronizer (spare_g12_08 and
# spare_g11_08), whose output and edge register (spare_g10_08) give the
# one-cycle clear pulse
[[crossing]]
scheme = "synchroniser"
from   = [
    "spare_g12_10_sdfrbpq",
]
reason = "status clear request, high for one ring cycle after a STATUS write commits, through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = [
    "spare_g11_10_sdfrbpq",
    "spare_g12_09_sdfrbpq",
    "spare_g10_10_sdfrbpq",
    "spare_g13_10_sdfrbpq",
    "spare_g09_10_sdfrbpq",
    "spare_g11_09_sdfrbpq",
    "spare_g10_09_sdfrbpq",
    "spare_g12_11_sdfrbpq",
]
reason = "clear mask, loaded with the request at the STATUS write's commit and held until the next STATUS write, at least seven ring cycles later, so that it is stable when the pulse from the synchronized request selects it"

# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets with synchronized release; ring_rst_n also resets the core half of the apply handshake"

# -----------------------------------------------------------------------------
# Frozen release 2.1 layout
# -----------------------------------------------------------------------------

# The twelve spare registers of the change are new sinks on existing clock
# leaves. Every other part of the clock tree, every cell and every base
# layer stay as release 2.1 has them.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = [
    "spare_g12_10_sdfrbpq",
    "spare_g11_10_sdfrbpq",
    "spare_g12_09_sdfrbpq",
    "spare_g10_10_sdfrbpq",
    "spare_g13_10_sdfrbpq",
    "spare_g09_10_sdfrbpq",
    "spare_g11_09_sdfrbpq",
    "spare_g10_09_sdfrbpq",
    "spare_g12_11_sdfrbpq",
    "spare_g12_08_sdfrbpq",
    "spare_g11_08_sdfrbpq",
    "spare_g10_08_sdfrbpq",
]
reason = "the change is made in metal and via layers from spare cells placed in release 2.0, and hangs its twelve spare registers on existing clock leaves"

# Size of the change, bounds derived in the record of release 2.2
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 167
