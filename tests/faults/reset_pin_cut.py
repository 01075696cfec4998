# deliberate test bug: the reset check must fail on this netlist copy.
# The set pins of the core reset synchronizer are tied high, so rst_n never
# reaches the core and its registers start from X and stay there.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
count = 0


def cut(match):
    global count
    count += 1
    return re.sub(r"\.SETN\([^)]*\)", ".SETN(1'b1)", match.group(0), count=1)


text = re.sub(r"^\s*DFFASRHQN\w+\s+\\u_reset_core\.stage\S*\s*\(.*?\);", cut, text, flags=re.S | re.M)
if count != 2:
    sys.exit(f"reset_pin_cut: found {count} flops of the core reset synchronizer, not 2")
open(target, "w").write(text)
print("reset_pin_cut: the set pins of both core reset synchronizer flops are tied high")
