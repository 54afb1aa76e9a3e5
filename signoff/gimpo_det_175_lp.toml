# -----------------------------------------------------------------------------
# gimpo_det_175_lp.toml
# Sign-off configuration of the 175 MHz low-power release (2.3)
# -----------------------------------------------------------------------------
include  = ["signoff/gimpo_det_175_lp.limits.toml", "signoff/gimpo_det.sources.toml"]
design   = "design.json"
patience = 3

[vars]
activity = "workload"

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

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
from   = ["u_config.core_acknowledge", "u_config.core_config_request",
          "u_config.core_configured", "u_config.core_dropped", "u_config.core_fifo_overflow", "u_config.core_overload",
          "u_config.core_overlap", "u_config.core_readout_busy"]
reason = "apply acknowledge toggle, the configuration request and the status levels, each through a two-stage synchronizer"

# The request takes three stages, one more than the ring reset takes to reach
# the apply sequence, so that the core never sees a request that the ring
# reset cleared before it sees the reset
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request"]
stages = 3
reason = "apply request toggle, through a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.cfg_zero_span", "u_ring.cfg_lane_enable", "u_ring.cfg_det_enable", "u_ring.cfg_ratio",
          "u_ring.cfg_dwell", "u_ring.cfg_k_charge", "u_ring.cfg_k_discharge", "u_ring.cfg_k_qp_meter",
          "u_ring.cfg_k_avg", "u_ring.cfg_k_rms"]
reason = "the ring refuses configuration writes while an apply is pending, so the registers are stable when the capture, enabled by the synchronized request toggle, samples them"

# The status clear: a one-cycle request through a two-stage synchronizer,
# and its mask held from the request until the next STATUS write
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.clear_request"]
reason = "status clear request, high for one ring cycle after a STATUS write commits, through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.clear_mask"]
reason = "clear mask, loaded with the request at the STATUS write's commit and held until the next STATUS write, at least seven ring cycles later, so that it is stable when the pulse from the synchronized request selects it"

# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets with synchronized release in their own clocks; ring_rst_n also has a reset synchronizer in core_clk, whose output reaches the apply handshake only as data through two further core_clk stages, and no register of the apply handshake is reset by it asynchronously"
