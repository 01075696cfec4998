# deliberate test bug: the latency check must fail on this transcript.
# It stands in for the simulator command and prints what the workload run
# would print if one more stage lay between the lane coordinate register and
# the east output register, so that the longest beat takes 10 cycles.
import sys

if len(sys.argv) < 3:
    sys.exit("latency_over: usage: latency_over.py FILE_LIST TOP [PLUSARGS]")
print("LATENCY histogram 6 8")
print("LATENCY histogram 9 16380")
print("LATENCY histogram 10 16110")
print("LATENCY groups 16384 shortest 6 longest 10")
print("FIGURE pixels_per_lane_cycle 0.9665")
print("BENCH PASS")
