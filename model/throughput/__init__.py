# Frame throughput model

from .simulation import Settings, simulate, steady

PRESETS = {
    "baseline": Settings(),
    "recommended": Settings(fetch="shared", sibling_wait_us=50.0, efficiency=0.80, core_mhz=150.0),
}
