"""A mutant draw's log changed one way: moved, survivor, killed, renamed,
undecided, unmutated or crash."""
import re
import sys

MUTANT = re.compile(r"^(mutant +(\d+)  )(\S+?):(\d+) (.*?)  (SURVIVED|killed by .*|run .* cannot be judged: .*)$")
SUMMARY = re.compile(r"^(\d+) mutants: (\d+) killed, (\d+) survived, (\d+) could not be judged$")

if len(sys.argv) != 4:
    sys.exit("mutant_draw: usage: mutant_draw.py KIND SOURCE TARGET")
kind, source, target = sys.argv[1:]
lines = open(source).read().splitlines()
mutants = [index for index, line in enumerate(lines) if MUTANT.match(line)]
killed = [index for index in mutants if MUTANT.match(lines[index]).group(6).startswith("killed")]
survivors = [index for index in mutants if MUTANT.match(lines[index]).group(6) == "SURVIVED"]
summary = next(index for index, line in enumerate(lines) if SUMMARY.match(line))
counts = [int(value) for value in SUMMARY.match(lines[summary]).groups()]
make_lines = [line for line in lines[summary + 1:] if line.startswith("make")]


def set_verdict(index, verdict):
    match = MUTANT.match(lines[index])
    lines[index] = f"{match.group(1)}{match.group(3)}:{match.group(4)} {match.group(5)}  {verdict}"


def set_summary(killed_count, survived_count, undecided_count):
    lines[summary] = f"{counts[0]} mutants: {killed_count} killed, {survived_count} survived, " \
                     f"{undecided_count} could not be judged"


# Every label four lines down, as a patch with more context would give
if kind == "moved":
    for index in mutants:
        match = MUTANT.match(lines[index])
        lines[index] = f"{match.group(1)}{match.group(3)}:{int(match.group(4)) + 4} {match.group(5)}  {match.group(6)}"

# The last killed mutant survives
elif kind == "survivor":
    set_verdict(killed[-1], "SURVIVED")
    set_summary(counts[1] - 1, counts[2] + 1, counts[3])

# The first survivor is killed
elif kind == "killed":
    set_verdict(survivors[0], "killed by apb: STATUS reads 0x00000001 after CLEAR_SEEN (at 100.000 ns)")
    set_summary(counts[1] + 1, counts[2] - 1, counts[3])

# The first survivor and the mutant before it swap numbers
elif kind == "renamed":
    first, before = MUTANT.match(lines[survivors[0]]), MUTANT.match(lines[survivors[0] - 1])
    lines[survivors[0] - 1] = f"{before.group(1)}{first.group(3)}:{first.group(4)} {first.group(5)}  {before.group(6)}"
    lines[survivors[0]] = f"{first.group(1)}{before.group(3)}:{before.group(4)} {before.group(5)}  {first.group(6)}"

# The last killed mutant's run ends without a verdict
elif kind == "undecided":
    set_verdict(killed[-1], "run apb cannot be judged: exit 139, no verdict line (Segmentation fault)")
    set_summary(counts[1] - 1, counts[2], counts[3] + 1)

# The unmutated copy fails a run, so no mutant is drawn
elif kind == "unmutated":
    lines = ["FAIL run apb does not pass on the patched RTL: exit 1, no verdict line (Segmentation fault)"] \
        + make_lines

# The script stops after the unmutated runs
elif kind == "crash":
    lines = lines[:mutants[0]] + ["Traceback (most recent call last):",
                                  "OSError: [Errno 28] No space left on device"] + make_lines

else:
    sys.exit(f"mutant_draw: unknown kind {kind}")
open(target, "w").write("\n".join(lines) + "\n")
