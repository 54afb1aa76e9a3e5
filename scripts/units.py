# -----------------------------------------------------------------------------
# units.py
# Units of gimpo_det by hierarchical name
# -----------------------------------------------------------------------------

import re

LANES = 2

LANE = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.(?:(u_dec|u_sched|u_engine)\.)?")
PARTS = {"u_dec": "decimator", "u_sched": "scheduler", "u_engine": "engine", None: "other"}
BLOCKS = [("u_readout.", "readout"), ("u_config.", "config_sync"), ("u_ring.", "ring node")]

ORDER = [f"lane {lane} {part}" for lane in range(LANES)
         for part in ("decimator", "scheduler", "engine", "other")]
ORDER += ["readout", "config_sync", "ring node", "top"]


def unit_of(name):
    """Unit of an instance, register or port, named as in the RTL."""
    match = LANE.match(name)
    if match:
        return f"lane {match[1]} {PARTS[match[2]]}"
    for prefix, unit in BLOCKS:
        if name.startswith(prefix):
            return unit
    return "top"


def lane_of(unit):
    """Lane number of a lane unit, else None."""
    match = re.match(r"lane (\d+) ", unit)
    return int(match[1]) if match else None


def order_key(unit):
    return ORDER.index(unit) if unit in ORDER else len(ORDER)
