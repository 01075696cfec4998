#!/usr/bin/env python3
"""Mutants of an RTL patch, each run against the bench until a run fails."""
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys


class ScriptError(Exception):
    pass


# Patch

def added_lines(patch_path):
    """New-file line numbers of the added lines, by file name."""
    try:
        with open(patch_path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        raise ScriptError(f"cannot read the patch {patch_path}: {error}")
    added = {}
    name = None
    line_number = 0
    for line in lines:
        if line.startswith("+++ "):
            path = line[4:].split("\t")[0].strip()
            name = None if path == "/dev/null" else re.sub(r"^b/", "", path)
            if name is not None:
                added.setdefault(name, {})
            continue
        if line.startswith("--- ") or line.startswith("diff ") or line.startswith("index "):
            continue
        hunk = re.match(r"^@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", line)
        if hunk:
            line_number = int(hunk.group(1))
            continue
        if name is None:
            continue
        if line.startswith("+"):
            added[name][line_number] = line[1:]
            line_number += 1
        elif line.startswith(" ") or line == "":
            line_number += 1
    if not any(added.values()):
        raise ScriptError(f"the patch {patch_path} adds no line")
    return {name: lines for name, lines in added.items() if lines}


def replaced_lines(patch_path):
    """The removed lines that each run of added lines replaces, by file name and
    new-file line number of the added line."""
    with open(patch_path) as text:
        lines = text.read().splitlines()
    replaced = {}
    name = None
    line_number = 0
    removed = []
    for line in lines:
        if line.startswith("+++ "):
            path = line[4:].split("\t")[0].strip()
            name = None if path == "/dev/null" else re.sub(r"^b/", "", path)
            removed = []
            continue
        if line.startswith("--- ") or line.startswith("diff ") or line.startswith("index "):
            continue
        hunk = re.match(r"^@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", line)
        if hunk:
            line_number = int(hunk.group(1))
            removed = []
            continue
        if name is None:
            continue
        if line.startswith("-"):
            removed.append(line[1:])
        elif line.startswith("+"):
            if removed:
                replaced.setdefault(name, {})[line_number] = list(removed)
            line_number += 1
        elif line.startswith(" ") or line == "":
            removed = []
            line_number += 1
    return replaced


# Expressions

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<cast>\d+'\()
  | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-F_xXzZ?]+|'[01xXzZ]|\d+)
  | (?P<name>\$?[A-Za-z_][A-Za-z0-9_$]*(?:::[A-Za-z_][A-Za-z0-9_$]*)?(?:\.[A-Za-z_][A-Za-z0-9_$]*)*)
  | (?P<operator>===|!==|==|!=|<=|>=|&&|\|\||<<<|>>>|<<|>>|~&|~\||~\^|\^~|[-+*/%<>!~&|^?:()\[\]{},])
""", re.X)

BINARY = [
    ["||"], ["&&"], ["|"], ["^", "~^", "^~"], ["&"], ["==", "!=", "===", "!=="],
    ["<", "<=", ">", ">="], ["<<", ">>", "<<<", ">>>"], ["+", "-"], ["*", "/", "%"],
]
ASSOCIATIVE = {"||", "&&", "|", "^", "&", "+", "*"}
UNARY = {"~", "!", "-", "+", "&", "|", "^", "~&", "~|", "~^", "^~"}


class Node:
    def __init__(self, kind, start, end, children=(), op=None):
        self.kind = kind
        self.start = start
        self.end = end
        self.children = list(children)
        self.op = op


def tokenize(text, offset):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ScriptError(f"cannot read {text[position:position + 20]!r} in an added expression")
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group(), offset + match.start(), offset + match.end()))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise ScriptError("an added expression ends early")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise ScriptError(f"expected {expected!r} in an added expression, found {token[1]!r}")
        self.index += 1
        return token

    def expression(self):
        condition = self.binary(0)
        if self.peek() == "?":
            self.take("?")
            high = self.expression()
            self.take(":")
            low = self.expression()
            return Node("ternary", condition.start, low.end, [condition, high, low])
        return condition

    def binary(self, level):
        if level == len(BINARY):
            return self.unary()
        left = self.binary(level + 1)
        while self.peek() in BINARY[level]:
            op = self.take()[1]
            right = self.binary(level + 1)
            if op in ASSOCIATIVE and left.kind == "binary" and left.op == op:
                left = Node("binary", left.start, right.end, left.children + [right], op)
            else:
                left = Node("binary", left.start, right.end, [left, right], op)
        return left

    def unary(self):
        if self.peek() in UNARY:
            token = self.take()
            operand = self.unary()
            return Node("unary", token[2], operand.end, [operand], token[1])
        return self.primary()

    def primary(self):
        kind, text, start, end = self.take()
        if text == "(":
            inner = self.expression()
            close = self.take(")")
            return Node("paren", start, close[3], [inner])
        if text == "{":
            first = self.expression()
            if self.peek() == "{":
                self.take("{")
                elements = self.elements("}")
                self.take("}")
                close = self.take("}")
                return Node("replicate", start, close[3], [first] + elements)
            elements = [first]
            if self.peek() == ",":
                self.take(",")
                elements += self.elements("}")
            close = self.take("}")
            return Node("concat", start, close[3], elements)
        if kind == "cast":
            inner = self.expression()
            close = self.take(")")
            return Node("cast", start, close[3], [inner], int(text[:-2]))
        if kind == "number":
            return Node("literal", start, end, op=text)
        if kind == "name":
            node_end = end
            if self.peek() == "(":
                self.take("(")
                self.elements(")")
                node_end = self.take(")")[3]
            while self.peek() == "[":
                depth = 0
                while True:
                    token = self.take()
                    depth += {"[": 1, "]": -1}.get(token[1], 0)
                    if depth == 0:
                        node_end = token[3]
                        break
            return Node("name", start, node_end, op=text)
        raise ScriptError(f"unexpected {text!r} in an added expression")

    def elements(self, closing):
        items = [self.expression()]
        while self.peek() == ",":
            self.take(",")
            items.append(self.expression())
        if self.peek() != closing:
            raise ScriptError(f"expected {closing!r} in an added expression")
        return items


def operands(root, with_root=False):
    """Every operand of every operator below the root, a ~ or ! kept with its
    operand, and the root itself with with_root."""
    found = []

    def visit(node, is_operand):
        if node.kind == "paren":
            inner = node.children[0]
            visit(Node(inner.kind, node.start, node.end, inner.children, inner.op), is_operand)
            return
        if is_operand:
            found.append(node)
        if node.kind == "unary":
            visit(node.children[0], not (is_operand and node.op in ("~", "!")))
        elif node.kind in ("binary", "ternary", "concat"):
            for child in node.children:
                visit(child, True)
        elif node.kind == "replicate":
            for child in node.children[1:]:
                visit(child, True)

    visit(root, with_root)
    return found


# Constants, so that an operand is never stuck at its own value

def literal_value(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bodhBODH])([0-9a-fA-F_]+)", text)
    if match:
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        width = int(match.group(1)) if match.group(1) else None
        return int(match.group(3).replace("_", ""), base), width
    if re.fullmatch(r"\d+", text):
        return int(text), None
    return None, None


def constant_value(node, constants):
    """Value and width of a constant operand, or None."""
    if node.kind == "literal":
        value, width = literal_value(node.op)
        return None if value is None else (value, width)
    if node.kind == "name" and node.op in constants:
        return constants[node.op], None
    if node.kind == "cast":
        inner = constant_value(node.children[0], constants)
        if inner is not None:
            return inner[0] % (1 << node.op), node.op
    return None


def read_constants(paths):
    constants = {}
    for path in paths:
        with open(path) as text:
            for name, value in re.findall(r"localparam\s+(?:int\s+)?(\w+)\s*=\s*(\d+)\s*;", text.read()):
                constants[name] = int(value)
    return constants


def read_ports(paths):
    """Port directions of every module of the sources, by module and port."""
    ports = {}
    for path in paths:
        with open(path) as text:
            clean = strip_comments(text.read())
        for header in re.finditer(r"\bmodule\s+([A-Za-z_]\w*)", clean):
            position = header.end()
            parameters = re.compile(r"\s*#\s*\(").match(clean, position)
            if parameters:
                position = closing(clean, parameters.end() - 1) + 1
            opening = re.compile(r"\s*\(").match(clean, position)
            if not opening:
                continue
            inner = clean[opening.end():closing(clean, opening.end() - 1)]
            direction = None
            found = {}
            for item in split_top(inner, ","):
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                if words and direction:
                    found[words[-1]] = direction
            ports[header.group(1)] = found
    return ports


def closing(text, position):
    """Index of the parenthesis that closes the one at position."""
    depth = 0
    for index in range(position, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ScriptError(f"unbalanced parentheses after {text[position:position + 40]!r}")


def split_top(text, separator):
    """Pieces of text between separators outside brackets and parentheses."""
    pieces = []
    depth = 0
    start = 0
    for index, character in enumerate(text):
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif character == separator and depth == 0:
            pieces.append(text[start:index])
            start = index + 1
    pieces.append(text[start:])
    return pieces


# Mutants

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group()), text, flags=re.S)
    return re.sub(r"//[^\n]*", lambda match: " " * len(match.group()), text)


def statements(text):
    """Spans of the statements of a source text, comments blanked. A ; inside
    parentheses, as in a for header, does not end a statement."""
    spans = []
    start = 0
    depth = 0
    for match in re.finditer(r"[();]", text):
        if match.group() == "(":
            depth += 1
        elif match.group() == ")":
            depth -= 1
        elif depth == 0:
            first = re.compile(r"\S").search(text, start)
            spans.append((first.start(), match.end()))
            start = match.end()
    return spans


ASSIGNMENT = re.compile(r"(?:^|\s|:)(?:assign\s+)?([A-Za-z_]\w*(?:\[[^\]]*\])?)\s*(<=|=)(?!=)")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s*(?:#\s*\(.*?\)\s*)?([A-Za-z_]\w*)\s*\(", re.S)
CONNECTION = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(")


def operand_changes(label, text, constant):
    """Inverted and stuck mutants of one operand, as (label, replacement),
    leaving out a constant's own value."""
    changes = [("inverted", f"(~({text}))", None),
               ("stuck at 0", f"{{$bits({text}){{1'b0}}}}", 0),
               ("stuck at 1", f"{{$bits({text}){{1'b1}}}}", -1)]
    found = []
    values = set()
    for change, replacement, value in changes:
        if constant is not None:
            width = constant[1]
            if width is None:
                if value == 0 and constant[0] == 0:
                    continue
            else:
                full = (1 << width) - 1
                result = {"inverted": ~constant[0] & full, "stuck at 0": 0, "stuck at 1": full}[change]
                if result == constant[0] or result in values:
                    continue
                values.add(result)
        found.append((f"{label} {change}", replacement))
    return found


def connection_mutants(name, original, clean, start, end, added_spans, replaced, constants, ports):
    """Mutants of the input connections of an instance on the added lines. A
    connection that replaces one of the same port also gets that one back."""
    instance = INSTANCE.match(clean, start)
    if not instance or instance.group(1) not in ports or instance.end() > end:
        return []
    module_ports = ports[instance.group(1)]
    inner_start = instance.end()
    inner_end = closing(clean, inner_start - 1)
    found = []
    position = inner_start
    while True:
        connection = CONNECTION.search(clean, position, inner_end)
        if not connection:
            break
        port = connection.group(1)
        expression_start = connection.end()
        expression_end = closing(clean, expression_start - 1)
        position = expression_end + 1
        if not any(connection.start() < added_end and expression_end > added_start
                   for added_start, added_end in added_spans):
            continue
        if module_ports.get(port) != "input" or not clean[expression_start:expression_end].strip():
            continue
        line = original.count("\n", 0, expression_start) + 1
        target = f"{instance.group(2)}.{port}"
        parser = Parser(tokenize(clean[expression_start:expression_end], expression_start))
        root = parser.expression()
        if parser.index != len(parser.tokens):
            raise ScriptError(f"{name}:{line}: cannot read the connection of {target}")
        for operand in operands(root, with_root=True):
            text = original[operand.start:operand.end]
            label = f"{name}:{line} {target}: {' '.join(text.split())}"
            for change_label, replacement in operand_changes(label, text, constant_value(operand, constants)):
                found.append((change_label, operand.start, operand.end, replacement))
        for removed in replaced.get(line, []):
            removed_clean = strip_comments(removed)
            header = INSTANCE.match(removed_clean)
            if header and header.group(2) != instance.group(2):
                continue
            old = re.search(rf"\.\s*{port}\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", removed_clean)
            if not old:
                continue
            old_text = removed[old.start(1):old.end(1)].strip()
            new_text = original[expression_start:expression_end].strip()
            if old_text and old_text != new_text:
                found.append((f"{name}:{line} {target}: {' '.join(new_text.split())} restored to {old_text}",
                              expression_start, expression_end, old_text))
            break
    return found


def mutants_of_file(name, path, lines_added, constants, ports=None, replaced=None):
    """Every mutant of the added statements of one file, as (label, start, end, replacement)."""
    with open(path) as source:
        original = source.read()
    file_lines = original.splitlines()
    for number, text in lines_added.items():
        if number > len(file_lines) or file_lines[number - 1] != text:
            raise ScriptError(f"{name}:{number} in the patch does not match {path}")

    clean = strip_comments(original)
    line_starts = [0]
    for line in original.splitlines(keepends=True):
        line_starts.append(line_starts[-1] + len(line))
    clean_lines = clean.splitlines()
    added_spans = [(line_starts[number - 1], line_starts[number]) for number in lines_added
                   if clean_lines[number - 1].strip()]

    found = []
    for start, end in statements(clean):
        if not any(start < added_end and end > added_start for added_start, added_end in added_spans):
            continue
        body = clean[start:end - 1]
        if not body.strip() or re.search(r"\b(assert|assume|cover|property|localparam|parameter)\b", body):
            continue
        match = None
        for candidate in ASSIGNMENT.finditer(body):
            before = body[:candidate.start(2)]
            if before.count("(") == before.count(")"):
                match = candidate
                break
        if match is None:
            found += connection_mutants(name, original, clean, start, end - 1, added_spans, replaced or {},
                                        constants, ports or {})
            continue
        target = match.group(1)
        expression_start = start + match.end()
        expression_text = clean[expression_start:end - 1]
        line = original.count("\n", 0, expression_start) + 1
        parser = Parser(tokenize(expression_text, expression_start))
        root = parser.expression()
        if parser.index != len(parser.tokens):
            raise ScriptError(f"{name}:{line}: cannot read the expression of {target}")

        for operand in operands(root):
            text = original[operand.start:operand.end]
            label = f"{name}:{line} {target}: {' '.join(text.split())}"
            for change_label, replacement in operand_changes(label, text, constant_value(operand, constants)):
                found.append((change_label, operand.start, operand.end, replacement))

        # A new register's next state stuck
        if match.group(2) == "<=":
            for value in ("0", "1"):
                found.append((f"{name}:{line} {target}: next state stuck at {value}", root.start, root.end,
                              f"{{$bits({target}){{1'b{value}}}}}"))
    return original, found


# Runs

def judge(status, text):
    """'pass', ('killed', reason) or ('error', reason) for one run."""
    failures = re.findall(r"^BENCH FAIL (.*)$", text, re.M)
    if failures:
        if status in (0, 1):
            return "killed", failures[0].strip()
        return "error", f"exit {status} after BENCH FAIL"
    if status == 0 and re.search(r"^BENCH PASS\s*$", text, re.M):
        return "pass", ""
    tail = " | ".join(line.strip() for line in text.splitlines()[-3:])
    return "error", f"exit {status}, no verdict line ({tail})"


UNIT_PASS = re.compile(r"(^|_tb )PASS|_tb: 1 passed, 0 failed$", re.M)


def judge_unit(status, text, unit):
    """The same for a unit bench. It passes as the unit bench regression has
    it, on exit 0 and its pass line, and is killed by a failure that one of
    its own files reports, never by a mutant that does not build."""
    files = "|".join(re.escape(os.path.basename(path)) for path in unit["bench_files"])
    message = re.search(rf"^.*?\b(?:error|fatal)\b.*?\b(?:{files}):\d+:\s*(.*)$", text, re.M | re.I)
    if message:
        if status == 1:
            return "killed", re.sub(rf"^{unit['top']}: ", "", message.group(1).strip())
        return "error", f"exit {status} after a failure of the bench"
    if status == 0 and UNIT_PASS.search(text):
        return "pass", ""
    tail = " | ".join(line.strip() for line in text.splitlines()[-3:])
    return "error", f"exit {status}, no verdict line ({tail})"


def run_bench(settings, folder, run):
    """One bench or unit bench run on the RTL copy in folder."""
    log_path = os.path.join(folder, f"{run}.log")
    unit = settings["units"].get(run)
    if unit:
        command = settings["unit_commands"][run]
    else:
        command = settings["command"] + [f"+test={run}", f"+period_ns={settings['period_ns']}"]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=settings["run_dir"], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=settings["timeout"])
    except subprocess.TimeoutExpired:
        return "error", f"ran past {settings['timeout']} s ({log_path})"
    except OSError as error:
        return "error", f"the simulator did not start: {error}"
    with open(log_path, errors="replace") as log:
        text = log.read()
    verdict, reason = judge_unit(result.returncode, text, unit) if unit else judge(result.returncode, text)
    if verdict == "error":
        reason = f"{reason} ({log_path})"
    return verdict, reason


def prepare(settings, folder, mutated_file=None, mutated_text=None):
    """A copy of the RTL with one file replaced, and its file list."""
    os.makedirs(folder, exist_ok=True)
    sources = []
    for path in settings["rtl_files"]:
        copy = os.path.join(folder, os.path.basename(path))
        if os.path.basename(path) == mutated_file:
            with open(copy, "w") as text:
                text.write(mutated_text)
        else:
            shutil.copyfile(path, copy)
        sources.append(copy)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(settings["options"] + settings["models"] + sources + settings["bench_files"]) + "\n")
    settings = dict(settings)
    settings["command"] = shlex.split(settings["template"].format(files=file_list, top=settings["top"]))

    # A unit bench's list takes the copies in place of the RTL files it names
    copies = {os.path.basename(path): path for path in sources}
    settings["unit_commands"] = {}
    for run, unit in settings["units"].items():
        entries = []
        for entry in unit["entries"]:
            if entry.startswith(("-", "+")):
                entries.append(entry)
            else:
                entries.append(copies.get(os.path.basename(entry), os.path.join(settings["root"], entry)))
        unit_list = os.path.join(folder, f"{run}.f")
        with open(unit_list, "w") as listing:
            listing.write("\n".join(entries) + "\n")
        settings["unit_commands"][run] = shlex.split(settings["template"].format(files=unit_list, top=unit["top"])) \
            + unit["plusargs"]
    return settings


def run_mutant(settings, number, mutated_file, mutated_text):
    folder = os.path.join(settings["work"], f"mutant{number:03d}")
    shutil.rmtree(folder, ignore_errors=True)
    local = prepare(settings, folder, mutated_file, mutated_text)
    for run in settings["runs"]:
        verdict, reason = run_bench(local, folder, run)
        if verdict == "killed":
            return "killed", f"killed by {run}: {reason}"
        if verdict == "error":
            return "error", f"run {run} cannot be judged: {reason}"
    return "survived", "SURVIVED"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="unified diff of the RTL")
    parser.add_argument("rtl", help="folder of the patched RTL")
    parser.add_argument("--simulator", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", default=".", help="folder that the design's paths start from")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--runs", nargs="+", required=True,
                        help="bench runs and unit bench names, in the order they are tried")
    parser.add_argument("--unit", nargs="+", action="append", default=[], metavar="NAME LIST TOP [+PLUSARG]",
                        help="a unit bench run: its file list, whose RTL files are taken from the copy, its top "
                             "and its plusargs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds for one run")
    parser.add_argument("--list", action="store_true", help="list the mutants and run nothing")
    args = parser.parse_args()

    try:
        root = os.path.abspath(args.root)
        try:
            with open(args.design) as text:
                design = json.load(text)
            rtl_names = [os.path.basename(path) for path in design["files"]]
            bench = design["bench"]
            period_ns = design["clocks"][0]["period_ns"]
        except (OSError, ValueError, KeyError, IndexError) as error:
            raise ScriptError(f"cannot read the design description {args.design}: {error}")
        rtl_files = [os.path.join(os.path.abspath(args.rtl), name) for name in rtl_names]
        bench_files = [os.path.join(root, path) for path in bench["files"]]
        options = [f"-I{os.path.join(root, path)}" for path in bench.get("inc", [])] \
            + [f"-D{name}" for name in bench.get("defines", [])]
        models = [os.path.abspath(path) for path in args.models]
        for path in rtl_files + bench_files + models:
            if not os.path.isfile(path):
                raise ScriptError(f"missing input {path}")
        known = set(bench.get("plusargs", []))
        units = {}
        model_names = {os.path.basename(path) for path in models}
        for unit in args.unit:
            if len(unit) < 3 or not all(word.startswith("+") for word in unit[3:]):
                raise ScriptError(f"--unit {' '.join(unit)}: give a name, a file list, a top and plusargs")
            unit_name, unit_list, unit_top = unit[:3]
            if f"+test={unit_name}" in known or unit_name in units:
                raise ScriptError(f"the unit bench name {unit_name} is taken")
            try:
                with open(unit_list) as text:
                    entries = [line.strip() for line in strip_comments(text.read()).splitlines() if line.strip()]
            except OSError as error:
                raise ScriptError(f"cannot read the unit bench list {unit_list}: {error}")
            for entry in entries:
                if not entry.startswith(("-", "+")) and os.path.basename(entry) not in rtl_names \
                        and not os.path.isfile(os.path.join(root, entry)):
                    raise ScriptError(f"missing input {entry} of {unit_list}")
            own = [entry for entry in entries if not entry.startswith(("-", "+"))
                   and os.path.basename(entry) not in rtl_names and os.path.basename(entry) not in model_names]
            if not own:
                raise ScriptError(f"the unit bench list {unit_list} names no file of its own")
            units[unit_name] = {"entries": entries, "top": unit_top, "plusargs": unit[3:], "bench_files": own}
        for run in args.runs:
            if f"+test={run}" not in known and run not in units:
                raise ScriptError(f"the bench has no run {run}")
        for unit_name in units:
            if unit_name not in args.runs:
                raise ScriptError(f"the unit bench {unit_name} is not among the runs")

        # Mutants
        constants = read_constants(rtl_files)
        ports = read_ports(rtl_files + models)
        replaced = replaced_lines(args.patch)
        mutants = []
        originals = {}
        for name, lines in added_lines(args.patch).items():
            base = os.path.basename(name)
            if base not in rtl_names:
                raise ScriptError(f"the patch changes {name}, which the design does not list")
            original, found = mutants_of_file(name, os.path.join(os.path.abspath(args.rtl), base), lines, constants,
                                              ports, replaced.get(name, {}))
            originals[base] = original
            for label, start, end, replacement in found:
                mutants.append((label, base, original[:start] + replacement + original[end:]))
        if not mutants:
            raise ScriptError("the patch adds no expression to mutate")
        if args.list:
            for number, (label, _, _) in enumerate(mutants, 1):
                print(f"mutant {number:3d}  {label}")
            return 0

        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        cases = os.path.join(work, "tests")
        if not os.path.lexists(cases):
            os.symlink(os.path.join(root, "tests"), cases)
        settings = {"template": args.simulator, "top": bench["top"], "runs": args.runs, "timeout": args.timeout,
                    "period_ns": period_ns, "rtl_files": rtl_files, "bench_files": bench_files, "models": models,
                    "work": work, "run_dir": work, "units": units, "root": root, "options": options}

        # With no mutant on, every run must pass
        folder = os.path.join(work, "unmutated")
        shutil.rmtree(folder, ignore_errors=True)
        local = prepare(settings, folder)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            verdicts = list(pool.map(lambda run: run_bench(local, folder, run), args.runs))
        for run, (verdict, reason) in zip(args.runs, verdicts):
            if verdict != "pass":
                raise ScriptError(f"run {run} does not pass on the patched RTL: {reason}")
        print(f"patched RTL: {len(args.runs)} runs pass ({' '.join(args.runs)})")

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_mutant, settings, number, base, text)
                       for number, (_, base, text) in enumerate(mutants, 1)]
            results = [future.result() for future in futures]
    except ScriptError as error:
        print(f"FAIL {error}")
        return 1

    counts = {"killed": 0, "survived": 0, "error": 0}
    for number, ((label, _, _), (verdict, reason)) in enumerate(zip(mutants, results), 1):
        counts[verdict] += 1
        print(f"mutant {number:3d}  {label}  {reason}")
    print(f"{len(mutants)} mutants: {counts['killed']} killed, {counts['survived']} survived, "
          f"{counts['error']} could not be judged")
    return 0 if counts["survived"] == 0 and counts["error"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
