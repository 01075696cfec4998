#!/usr/bin/env python3
"""A listed CI step's result against its row of signoff/pending."""
import argparse
import re
import sys


class Mismatch(Exception):
    pass


# Result of a mutant draw, as scripts/patch_mutants.py prints it

MUTANT = re.compile(r"^mutant +(\d+)  (\S+?):\d+ (.*?)  (SURVIVED|killed by .*|run .* cannot be judged: .*)$")
SUMMARY = re.compile(r"^(\d+) mutants: (\d+) killed, (\d+) survived, (\d+) could not be judged$")


def read_draw(log_path):
    """Total and survivors (number to label without its line) of one draw."""
    try:
        with open(log_path, errors="replace") as text:
            lines = text.read().splitlines()
    except OSError as error:
        raise Mismatch(f"cannot read the result {log_path}: {error}")
    summaries = [index for index, line in enumerate(lines) if SUMMARY.match(line)]
    if not summaries:
        own = [line for line in lines if line.strip() and not line.startswith("make")]
        raise Mismatch(f"{log_path} has no mutant summary and ends with {own[-1] if own else 'nothing'!r}")
    if len(summaries) > 1:
        raise Mismatch(f"{log_path} holds {len(summaries)} mutant summaries, not one")
    if not any(re.match(r"^patched RTL: \d+ runs pass", line) for line in lines):
        raise Mismatch(f"{log_path} does not show the unmutated runs passing")

    # Only make's own error lines may follow the summary
    end = summaries[0]
    after = [line for line in lines[end + 1:] if line.strip() and not line.startswith("make")]
    if after:
        raise Mismatch(f"{log_path} goes on after the mutant summary: {after[0]}")

    total, killed, survived, undecided = (int(value) for value in SUMMARY.match(lines[end]).groups())
    verdicts = {}
    survivors = {}
    for line in lines[:end]:
        if not line.startswith("mutant "):
            continue
        match = MUTANT.match(line)
        if not match:
            raise Mismatch(f"cannot read the mutant line {line!r}")
        number = int(match.group(1))
        if number in verdicts:
            raise Mismatch(f"mutant {number} is reported twice")
        verdicts[number] = match.group(4)
        if match.group(4) == "SURVIVED":
            survivors[number] = f"{match.group(2)} {match.group(3)}"
    if sorted(verdicts) != list(range(1, total + 1)):
        raise Mismatch(f"{log_path} reports {len(verdicts)} of the {total} mutants")
    if undecided:
        raise Mismatch(f"{undecided} of the {total} mutants could not be judged")
    if len(survivors) != survived or total - survived != killed:
        raise Mismatch(f"the summary ({killed} killed, {survived} survived) does not add up to the mutant lines")
    return total, survivors


# The row

def read_row(pending_path, step):
    """Total and survivors that the step's row lists."""
    try:
        with open(pending_path) as text:
            rows = [line.rstrip("\n") for line in text if re.match(rf"{re.escape(step)}\s", line)]
    except OSError as error:
        raise Mismatch(f"cannot read {pending_path}: {error}")
    if len(rows) != 1:
        raise Mismatch(f"{pending_path} has {len(rows)} rows for {step}, not one")
    found = list(re.finditer(r"Survivors of (\d+): ", rows[0]))
    if not found:
        raise Mismatch(f"the row of {step} states no survivors, so CI has nothing to hold the result to")
    total = int(found[-1].group(1))
    text = rows[0][found[-1].end():]
    survivors = {}
    position = 0
    while True:
        item = re.compile(r"(\d+) \(").match(text, position)
        if not item:
            raise Mismatch(f"cannot read the survivor list of {step} at {text[position:position + 30]!r}")
        depth = 0
        for index in range(item.end() - 1, len(text)):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                break
        else:
            raise Mismatch(f"unbalanced parentheses in the survivor list of {step}")
        survivors[int(item.group(1))] = text[item.end():index]
        position = index + 1
        if text[position:] == ".":
            return total, survivors
        if not text.startswith(", ", position):
            raise Mismatch(f"cannot read the survivor list of {step} at {text[position:position + 30]!r}")
        position += 2


def state(survivors, total):
    items = ", ".join(f"{number} ({survivors[number]})" for number in sorted(survivors))
    return f"Survivors of {total}: {items}."


def check(step, log_path, status, pending_path):
    listed_total, listed = read_row(pending_path, step)
    total, survivors = read_draw(log_path)
    if total != listed_total:
        raise Mismatch(f"the draw has {total} mutants, the row lists {listed_total}")
    problems = []
    for number in sorted(set(survivors) - set(listed)):
        problems.append(f"mutant {number} ({survivors[number]}) survives and is not listed")
    for number in sorted(set(listed) - set(survivors)):
        problems.append(f"listed mutant {number} ({listed[number]}) is killed")
    for number in sorted(set(listed) & set(survivors)):
        if listed[number] != survivors[number]:
            problems.append(f"mutant {number} is now {survivors[number]!r}, listed as {listed[number]!r}")
    if problems:
        raise Mismatch("; ".join(problems))

    # The draw exits 1 on a survivor, so a step that passed did not end with it
    if status == 0:
        raise Mismatch("the step passed with listed survivors, so its exit status is not the draw's")
    return f"{len(survivors)} of {total} mutants survive, as listed: {' '.join(map(str, sorted(survivors)))}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="exit 0 only when the step's result is what its row states")
    checking.add_argument("step")
    checking.add_argument("log")
    checking.add_argument("--status", type=int, required=True, help="the step's exit status")
    checking.add_argument("--pending", default="signoff/pending")
    stating = commands.add_parser("state", help="print a draw's survivors as a row ends with them")
    stating.add_argument("log")
    args = parser.parse_args()

    try:
        if args.command == "state":
            total, survivors = read_draw(args.log)
            print(state(survivors, total))
        else:
            print(f"{args.step}: {check(args.step, args.log, args.status, args.pending)}")
    except Mismatch as error:
        print(f"{args.step}: {error}" if args.command == "check" else error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
