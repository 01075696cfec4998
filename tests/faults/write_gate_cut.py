# deliberate test bug: the stall report must fail on this DEF copy.
# The enable of one line cache memory's write gate is taken off its net, so
# the cache write registers no longer reach every write gate.
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_pin_cut import cut_pin  # noqa: E402

cut_pin(sys.argv[1], sys.argv[2], "u_line_cache.u_bank_y11.u_gate_write.u_icg", "ENA", "write_gate_cut")
