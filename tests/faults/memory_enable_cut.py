# deliberate test bug: the stall report must fail on this DEF copy.
# The read enable of one line cache memory is taken off its net, so the skid
# stall no longer reaches all ten memory enables.
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_pin_cut import cut_pin  # noqa: E402

cut_pin(sys.argv[1], sys.argv[2], "u_line_cache.u_bank_c00.u_macro", "ren_in", "memory_enable_cut")
