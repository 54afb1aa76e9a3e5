# -----------------------------------------------------------------------------
# gimpo_det_eco1.toml
# Sign-off configuration of ECO 1 on release 1.0
# -----------------------------------------------------------------------------
include  = ["signoff/gimpo_det.limits.toml", "signoff/gimpo_det.sources.toml"]
design   = "build/eco/design.json"
patience = 3

[vars]
activity = "workload"

[files]
synth = "build/eco/synth/gimpo_det.v"
def   = "build/eco/flow/6_final.def"
gds   = "build/eco/flow/6_final.gds"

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

# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets with synchronized release; ring_rst_n also resets the core half of the apply handshake"

# -----------------------------------------------------------------------------
# Frozen release 1.0 layout
# -----------------------------------------------------------------------------

# The eight flops of ECO 1 are new sinks on existing leaf nets
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["g_lane[0].u_lane.st_overload$_DFF_PP0_",
          "g_lane[1].u_lane.st_overload$_DFF_PP0_",
          "u_config.core_overload[0]$_DFF_PP0_",
          "u_config.core_overload[1]$_DFF_PP0_",
          "u_config.g_lane_status[0].g_sync.u_overload_sync.meta$_DFF_PP0_",
          "u_config.g_lane_status[0].g_sync.u_overload_sync.q$_DFF_PP0_",
          "u_config.g_lane_status[1].g_sync.u_overload_sync.meta$_DFF_PP0_",
          "u_config.g_lane_status[1].g_sync.u_overload_sync.q$_DFF_PP0_"]
reason = "ECO 1 adds its cells to the routed release 1.0 layout, moves none of its cells, and hangs its eight new flops on existing clock leaves"

# ECO size, bounds derived in the ECO record from the size of the change
[[goal]]
figure = "cells_added"
max    = 45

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
max    = 180
