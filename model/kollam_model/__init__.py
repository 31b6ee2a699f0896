"""Reference model of the Kollam-TDOA receive chain.

Usage (with model/ on sys.path): from kollam_model import Receiver, first_path
"""

from .code import PREAMBLE_CODE, SAMPLES_PER_SYMBOL, SFD_PATTERN
from .receiver import (
    TIMING_FASTEST, TIMING_SLOWEST, Bist, FeStop, HostWrite, Receiver, SoftReset, Timing,
    pack_detect, pack_preamble, pack_windows)
from .units import (
    Context,
    abort_update,
    accumulate_symbol,
    blink_window,
    carrier_delta,
    carrier_phase,
    cold_arrival,
    cold_search,
    correlate,
    derotate_group,
    derotate_symbol,
    first_path,
    lag_accumulate,
    magnitude,
    pack_report,
    rotate,
    schedule,
    stream_sweep,
    symbol_class,
    tracked_arrival,
    tracked_search,
    tracker_update,
    unpack_report,
    unpack_word,
    pack_word,
)
