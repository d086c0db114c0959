#!/usr/bin/env python3
# =============================================================================
# mutation.py
# Planted faults: draw, locate, apply and run
# =============================================================================

import argparse
import concurrent.futures
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutation" / "faults.tsv"
SEED = 20261221
COLUMNS = ["id", "draw", "status", "file", "operator", "operand", "occurrence",
           "line", "context", "note"]
STATUSES = ("active", "equivalent")
DEFAULT_POPULATION = ("rtl", "constraints", "flow")


class MutationError(Exception):
    pass


# =============================================================================
# Line text
# =============================================================================

def kind_of(path):
    name = str(path)
    if name.endswith(".v"):
        return "verilog"
    if name.endswith(".sh"):
        return "shell"
    if name.endswith(".lpf"):
        return "lpf"
    if name.endswith(".csv"):
        return "csv"
    return None


def split_comment(text, kind):
    """Code part and trailing comment of one line."""
    if kind == "verilog":
        position = text.find("//")
    elif kind in ("shell", "lpf"):
        position = 0 if text.lstrip().startswith("#") else text.find(" #")
    else:
        position = -1
    if position < 0:
        return text, ""
    return text[:position], text[position:]


def display(code):
    return " ".join(code.split())


def key(code):
    """Comparison form: whitespace kept only between two word characters."""
    text = display(code)
    return re.sub(r"(?<=\W) | (?=\W)", "", text)


# =============================================================================
# Source population
# =============================================================================

@dataclass
class Line:
    file: str
    number: int
    raw: str
    code: str
    comment: str
    context: str


def code_lines(path, relative):
    """Lines of a file that hold code, with the previous code line as context.

    Verilog block comments, preprocessor lines and `ifdef SIMULATION or
    `ifndef SYNTHESIS regions are left out, since the synthesized design
    never holds them.
    """
    kind = kind_of(relative)
    lines = []
    previous = ""
    in_block = False
    skip_depth = 0
    depth = 0
    for number, raw in enumerate(path.read_text().splitlines(), start=1):
        text = raw
        if kind == "verilog":
            if in_block:
                end = text.find("*/")
                if end < 0:
                    continue
                text = " " * (end + 2) + text[end + 2:]
                in_block = False
            text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text)
            start = text.find("/*")
            if start >= 0 and text.find("//") not in range(0, start):
                text = text[:start]
                in_block = True
            stripped = text.strip()
            if stripped.startswith("`"):
                directive = stripped.split()
                if directive[0] in ("`ifdef", "`ifndef"):
                    depth += 1
                    simulation = (directive[0] == "`ifdef" and directive[1:2] == ["SIMULATION"]) or \
                                 (directive[0] == "`ifndef" and directive[1:2] == ["SYNTHESIS"])
                    if simulation and not skip_depth:
                        skip_depth = depth
                elif directive[0] == "`endif":
                    if skip_depth == depth:
                        skip_depth = 0
                    depth -= 1
                elif directive[0] == "`else" and skip_depth == depth:
                    skip_depth = 0
                continue
            if skip_depth:
                continue
        code, comment = split_comment(text, kind)
        if not code.strip():
            continue
        lines.append(Line(relative, number, raw, code, comment, display(previous)))
        previous = code
    return lines


def population_files(root, prefixes):
    files = []
    for prefix in prefixes:
        base = root / prefix
        if base.is_file():
            candidates = [base]
        elif base.is_dir():
            if prefix.rstrip("/").split("/")[0] == "flow":
                candidates = sorted(base.glob("*.sh"))
            else:
                candidates = sorted(p for p in base.rglob("*") if p.is_file())
        else:
            raise MutationError(f"population entry {prefix} does not exist under {root}")
        for path in candidates:
            relative = path.relative_to(root).as_posix()
            if kind_of(relative) is None or relative in files:
                continue
            if relative == "rtl/platform/pin_skeleton_top.v":
                continue
            files.append(relative)
    return sorted(files)


# =============================================================================
# Expression regions of a Verilog line
# =============================================================================

OPENERS = {"(": ")", "[": "]", "{": "}"}
CLOSERS = {")": "(", "]": "[", "}": "{"}


def bracket_depths(code):
    """Nesting depth before each character, counted from the line start."""
    depths = []
    depth = 0
    for char in code:
        if char in CLOSERS:
            depth -= 1
        depths.append(depth)
        if char in OPENERS:
            depth += 1
    return depths


def inside_brackets(code, position):
    depth = 0
    for char in code[:position]:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
    return depth > 0


def assignment_match(code):
    """First assignment operator at depth 0, or None."""
    depths = bracket_depths(code)
    for match in re.finditer(r"<=|(?<![=!<>])=(?!=)", code):
        if depths[match.start()] == 0:
            return match
    return None


def assignment_end(code):
    match = assignment_match(code)
    return match.end() if match else -1


def target_span(code):
    """Span of the assigned name or concatenation left of the assignment."""
    match = assignment_match(code)
    if match is None:
        return None
    end = match.start()
    position = end
    while position > 0 and code[position - 1].isspace():
        position -= 1
    depth = 0
    while position > 0:
        char = code[position - 1]
        if char in "]}":
            depth += 1
        elif char in "[{":
            depth -= 1
        elif depth == 0 and not (char.isalnum() or char in "_$"):
            break
        position -= 1
    return position, end


def regions(code):
    """Complete expressions on one line as (start, end) spans.

    A span is the inside of a balanced bracket group, split at top-level
    commas, or the right-hand side of an assignment that ends with a
    semicolon on the same line.
    """
    spans = []
    stack = []
    for position, char in enumerate(code):
        if char in OPENERS:
            stack.append((char, position))
        elif char in CLOSERS:
            if stack and stack[-1][0] == CLOSERS[char]:
                opener, start = stack.pop()
                if opener != "[":
                    spans.extend(split_commas(code, start + 1, position))
            else:
                stack = []
    start = assignment_end(code)
    if start >= 0:
        depths = bracket_depths(code)
        for position in range(start, len(code)):
            if code[position] == ";" and depths[position] == 0:
                spans.append((start, position))
                break
    return [(a, b) for a, b in spans if code[a:b].strip()]


def split_commas(code, start, end):
    pieces = []
    depth = 0
    begin = start
    for position in range(start, end):
        char = code[position]
        if char in OPENERS:
            depth += 1
        elif char in CLOSERS:
            depth -= 1
        elif char == "," and depth == 0:
            pieces.append((begin, position))
            begin = position + 1
    pieces.append((begin, end))
    return pieces


def top_level(code, start, end):
    """Positions in [start, end) at bracket depth 0 relative to start."""
    depth = 0
    for position in range(start, end):
        char = code[position]
        if char in CLOSERS:
            depth -= 1
        if depth == 0:
            yield position
        if char in OPENERS:
            depth += 1


def trim(code, start, end):
    while start < end and code[start].isspace():
        start += 1
    while end > start and code[end - 1].isspace():
        end -= 1
    return start, end


# =============================================================================
# Operators
# =============================================================================
# Each operator lists its candidates on a line as (operand, start, end,
# replacement) over the code part. The operand names the text changed and the
# row's occurrence picks one of the candidates with that operand.

def candidates_swap_equality(code):
    result = []
    for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
        swapped = "!=" if match.group(1) == "==" else "=="
        result.append((match.group(1), match.start(), match.end(), swapped))
    return result


def comparison_positions(code):
    """Relational operators, leaving out the non-blocking assignment."""
    depths = bracket_depths(code)
    assignment = assignment_end(code)
    result = []
    for match in re.finditer(r"(?<![<>=!])(<=|>=|<|>)(?![<>=])", code):
        operator = match.group(1)
        if operator == "<=" and depths[match.start()] == 0 and match.end() == assignment:
            continue
        if operator in ("<", ">") and match.start() > 0 and code[match.start() - 1] == "-":
            continue
        result.append(match)
    return result


def candidates_swap_relational(code):
    swap = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
    return [(m.group(1), m.start(), m.end(), swap[m.group(1)]) for m in comparison_positions(code)]


LITERAL = re.compile(r"(?<![\w'$.])(?:(\d+)\s*'\s*([sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)|(\d+))(?![\w'.])")


def increment_literal(match):
    width, signed, base, digits, plain = match.groups()
    if plain is not None:
        return str(int(plain) + 1)
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
    value = (int(digits.replace("_", ""), radix) + 1) % (1 << int(width))
    if radix == 10:
        text = str(value)
    else:
        count = len(digits.replace("_", ""))
        text = format(value, {2: "b", 8: "o", 16: "x"}[radix]).rjust(count, "0")
        if digits.replace("_", "").isupper() and radix == 16:
            text = text.upper()
    return f"{width}'{signed}{base}{text}"


def candidates_constant(code):
    result = []
    for match in LITERAL.finditer(code):
        if inside_brackets(code, match.start()):
            continue
        if re.search(r"#\s*$", code[:match.start()]):
            continue
        result.append((display(match.group(0)), match.start(), match.end(), increment_literal(match)))
    return result


def candidates_invert_condition(code):
    result = []
    for match in re.finditer(r"\bif\s*\(", code):
        open_position = match.end() - 1
        depth = 0
        for position in range(open_position, len(code)):
            if code[position] == "(":
                depth += 1
            elif code[position] == ")":
                depth -= 1
                if depth == 0:
                    inner = code[open_position + 1:position]
                    result.append(("if", open_position + 1, position, f"!({inner})"))
                    break
    return result


def in_expression(code, position):
    for start, end in regions(code):
        if start <= position < end:
            return True
    return False


def candidates_stuck_bit(code):
    result = []
    for match in re.finditer(r"(?<![\w$.'])([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*\](?!\s*\[)", code):
        if inside_brackets(code, match.start()):
            continue
        if not in_expression(code, match.start()):
            continue
        target = target_span(code)
        if target and target[0] <= match.start() < target[1]:
            continue
        if re.search(r"\.\s*$", code[:match.start()]):
            continue
        result.append((display(match.group(0)), match.start(), match.end(), "1'b0"))
    return result


def ternary_split(code, start, end):
    """Top-level '?' and its ':' inside a span, or None."""
    question = None
    nested = 0
    for position in top_level(code, start, end):
        char = code[position]
        if char == "?":
            if question is None:
                question = position
            else:
                nested += 1
        elif char == ":" and question is not None:
            if nested:
                nested -= 1
            else:
                return question, position
    return None


def candidates_swap_ternary(code):
    result = []
    for start, end in regions(code):
        split = ternary_split(code, start, end)
        if split is None:
            continue
        question, colon = split
        first = trim(code, question + 1, colon)
        second = trim(code, colon + 1, end)
        condition = trim(code, start, question)
        text = (code[first[0]:first[1]], code[second[0]:second[1]])
        replacement = f"{text[1]} : {text[0]}"
        result.append((display(code[condition[0]:condition[1]]), first[0], second[1], replacement))
    return result


def boolean_terms(code, start, end):
    """Terms of a top-level && / || chain in a span, between ? and : parts."""
    split = ternary_split(code, start, end)
    parts = [(start, end)] if split is None else \
        [(start, split[0]), (split[0] + 1, split[1]), (split[1] + 1, end)]
    chains = []
    for part_start, part_end in parts:
        operators = []
        positions = list(top_level(code, part_start, part_end))
        for position in positions:
            if code[position:position + 2] in ("&&", "||") and position + 1 in positions:
                if not operators or operators[-1][1] <= position:
                    operators.append((position, position + 2))
        if operators:
            chains.append((part_start, part_end, operators))
    return chains


def candidates_drop_term(code):
    result = []
    for start, end in regions(code):
        for part_start, part_end, operators in boolean_terms(code, start, end):
            edges = [part_start] + [p for pair in operators for p in pair] + [part_end]
            terms = [(edges[i], edges[i + 1]) for i in range(0, len(edges), 2)]
            for index, (term_start, term_end) in enumerate(terms):
                term = trim(code, term_start, term_end)
                if index == 0:
                    drop_start, drop_end = term[0], trim(code, operators[0][1], part_end)[0]
                else:
                    drop_start, drop_end = trim(code, part_start, operators[index - 1][0])[1], term[1]
                result.append((display(code[term[0]:term[1]]), drop_start, drop_end, ""))
    return result


IO_TYPES = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}
BALL_ROWS = "ABCDEFGHJKLMNPRTUVWY"


def candidates_io_type(code):
    return [(m.group(1), m.start(1), m.end(1), IO_TYPES[m.group(1)])
            for m in re.finditer(r"(?:^|[,=])(LVDS|LVCMOS25|LVCMOS33)(?=[,\s;]|$)", code)]


def candidates_move_pin(code):
    result = []
    for match in re.finditer(r'(?:(?<=,)|(?<=SITE "))([A-Z])(\d{1,2})(?=[,"])', code):
        row, column = match.groups()
        if row not in BALL_ROWS:
            continue
        moved = BALL_ROWS[(BALL_ROWS.index(row) + 1) % len(BALL_ROWS)] + column
        result.append((match.group(0), match.start(), match.end(), moved))
    return result


DEVICE_OPTIONS = {"--85k": "--45k", "--package CABGA381": "--package CABGA554", "--speed 8": "--speed 6"}
DROPPED_OPTIONS = (r"--lpf\s+\S+", r"--package\s+\S+", r"--speed\s+\S+", r"--85k\b",
                   r"DIFFRESISTOR=\S+?(?=[\s;]|$)")


def candidates_device_option(code):
    result = []
    for option, changed in DEVICE_OPTIONS.items():
        pattern = r"(?<!\S)" + r"\s+".join(map(re.escape, option.split())) + r"(?!\S)"
        for match in re.finditer(pattern, code):
            result.append((option.split()[0], match.start(), match.end(), changed))
    return result


def candidates_drop_option(code):
    result = []
    for pattern in DROPPED_OPTIONS:
        for match in re.finditer(r"\s+(" + pattern + r")", code):
            result.append((match.group(1).split()[0].split("=")[0], match.start(), match.end(), ""))
    return result


def candidates_allow_fail(code):
    return [("nextpnr-ecp5", m.end(), m.end(), " --timing-allow-fail")
            for m in re.finditer(r"\bnextpnr-ecp5(?=\s+--|\s*\\\s*$)", code)]


OPERATORS = {
    "invert-condition": ("verilog", candidates_invert_condition),
    "swap-equality":    ("verilog", candidates_swap_equality),
    "constant-plus-one": ("verilog", candidates_constant),
    "swap-relational":  ("verilog", candidates_swap_relational),
    "stuck-bit-zero":   ("verilog", candidates_stuck_bit),
    "drop-term":        ("verilog", candidates_drop_term),
    "swap-ternary":     ("verilog", candidates_swap_ternary),
    "io-type":          ("lpf csv", candidates_io_type),
    "move-pin":         ("lpf csv", candidates_move_pin),
    "device-option":    ("shell", candidates_device_option),
    "drop-option":      ("shell lpf", candidates_drop_option),
    "allow-fail":       ("shell", candidates_allow_fail),
}


def applicable(kind, code):
    found = {}
    for name, (kinds, finder) in OPERATORS.items():
        if kind in kinds.split():
            candidates = finder(code)
            if candidates:
                found[name] = candidates
    return found


def mutate(kind, code, operator, operand, occurrence):
    """The code part with the fault applied."""
    if operator not in OPERATORS:
        raise MutationError(f"unknown operator {operator}")
    kinds, finder = OPERATORS[operator]
    if kind not in kinds.split():
        raise MutationError(f"operator {operator} does not apply to {kind} files")
    matching = [c for c in finder(code) if key(c[0]) == key(operand)]
    if occurrence < 1 or occurrence > len(matching):
        raise MutationError(f"{operator} finds {len(matching)} occurrences of {operand!r}, "
                            f"row asks for number {occurrence}")
    _, start, end, replacement = matching[occurrence - 1]
    changed = code[:start] + replacement + code[end:]
    if changed == code:
        raise MutationError(f"{operator} on {operand!r} leaves the line unchanged")
    return changed


# =============================================================================
# Fault table
# =============================================================================

@dataclass
class Row:
    id: str
    draw: int
    status: str
    file: str
    operator: str
    operand: str
    occurrence: int
    line: str
    context: str
    note: str = ""


def read_table(path):
    path = Path(path)
    if not path.exists():
        raise MutationError(f"fault table {path} does not exist")
    rows = []
    header = None
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise MutationError(f"{path} line {number}: header must be {' '.join(COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise MutationError(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
        values = dict(zip(COLUMNS, fields))
        if values["status"] not in STATUSES:
            raise MutationError(f"{path} line {number}: unknown status {values['status']!r}")
        if values["operator"] not in OPERATORS:
            raise MutationError(f"{path} line {number}: unknown operator {values['operator']!r}")
        try:
            draw, occurrence = int(values["draw"]), int(values["occurrence"])
        except ValueError:
            raise MutationError(f"{path} line {number}: draw and occurrence must be numbers")
        rows.append(Row(values["id"], draw, values["status"], values["file"], values["operator"],
                        values["operand"], occurrence, values["line"], values["context"],
                        values["note"]))
    if header is None:
        raise MutationError(f"{path}: no header line")
    identifiers = [row.id for row in rows]
    for identifier in identifiers:
        if identifiers.count(identifier) > 1:
            raise MutationError(f"{path}: row {identifier} appears twice")
    return rows


def format_row(row):
    values = [row.id, str(row.draw), row.status, row.file, row.operator, row.operand,
              str(row.occurrence), row.line, row.context, row.note]
    for value in values:
        if "\t" in value or "\n" in value:
            raise MutationError(f"row {row.id}: a field holds a tab or a line break")
    return "\t".join(values)


# =============================================================================
# Locating a row's line
# =============================================================================

@dataclass
class Located:
    file: str
    number: int
    raw: str
    code: str
    comment: str
    moved: bool


def locate(row, root):
    """Find the row's line in its file, or else in the files of its kind.

    The line is matched on its text with whitespace normalized. Where the
    text occurs more than once the previous code line must match as well.
    A line that cannot be found, or found only ambiguously, is an error.
    """
    root = Path(root)
    wanted = key(row.line)
    if not wanted:
        raise MutationError(f"row {row.id}: empty line text")

    def matches_in(relative):
        path = root / relative
        if not path.is_file():
            return []
        found = [line for line in code_lines(path, relative) if key(line.code) == wanted]
        if len(found) > 1:
            found = [line for line in found if key(line.context) == key(row.context)]
            if len(found) != 1:
                raise MutationError(f"row {row.id}: line {row.line!r} occurs more than once in "
                                    f"{relative} and its context does not single one out")
        return found

    found = matches_in(row.file)
    moved = False
    if not found:
        kind = kind_of(row.file)
        top = row.file.split("/")[0]
        others = [f for f in population_files(root, [top]) if kind_of(f) == kind and f != row.file]
        hits = []
        for relative in others:
            hits.extend(matches_in(relative))
        if len(hits) > 1:
            raise MutationError(f"row {row.id}: line {row.line!r} is no longer in {row.file} and "
                                f"occurs in {', '.join(sorted({h.file for h in hits}))}; "
                                f"update the row's file and context")
        found = hits
        moved = True
    if not found:
        raise MutationError(f"row {row.id}: line {row.line!r} not found in {row.file} or any other "
                            f"{kind_of(row.file)} file under {row.file.split('/')[0]}/; update the row "
                            f"so that its fault follows the line")
    line = found[0]
    return Located(line.file, line.number, line.raw, line.code, line.comment, moved)


def apply_row(row, root):
    """Write the row's fault into the tree at root and return what changed."""
    located = locate(row, root)
    changed = mutate(kind_of(located.file), located.code, row.operator, row.operand, row.occurrence)
    path = Path(root) / located.file
    text = path.read_text()
    lines = text.split("\n")
    if lines[located.number - 1] != located.raw:
        raise MutationError(f"row {row.id}: {located.file} changed while being read")
    lines[located.number - 1] = changed + located.comment
    path.write_text("\n".join(lines))
    return located, display(changed)


# =============================================================================
# Draw
# =============================================================================

def draw(root, table, count, population, seed=SEED):
    """Append count new rows, drawn from lines not yet in the table."""
    root = Path(root)
    table = Path(table)
    rows = read_table(table) if table.exists() else []
    taken = {(row.file, key(row.line)) for row in rows}
    number = max((row.draw for row in rows), default=0) + 1
    rng = random.Random(f"{seed}:{number}")

    pool = []
    for relative in population_files(root, population):
        lines = code_lines(root / relative, relative)
        counts = {}
        for line in lines:
            counts[key(line.code)] = counts.get(key(line.code), 0) + 1
        for line in lines:
            if counts[key(line.code)] != 1 or (relative, key(line.code)) in taken:
                continue
            operators = applicable(kind_of(relative), line.code)
            if operators:
                pool.append((line, operators))
    if len(pool) < count:
        raise MutationError(f"only {len(pool)} lines left in the population, {count} asked for")

    chosen = rng.sample(pool, count)
    chosen.sort(key=lambda item: (item[0].file, item[0].number))
    next_id = 1 + max((int(row.id[1:]) for row in rows if row.id[1:].isdigit()), default=0)
    added = []
    for index, (line, operators) in enumerate(chosen):
        operator = rng.choice(sorted(operators))
        candidate = rng.choice(operators[operator])
        operand = candidate[0]
        same = [c for c in operators[operator] if key(c[0]) == key(operand)]
        occurrence = 1 + same.index(candidate)
        added.append(Row(f"M{next_id + index}", number, "active", line.file, operator, operand,
                         occurrence, display(line.code), line.context, ""))

    new_file = not table.exists()
    with table.open("a") as handle:
        if new_file:
            handle.write("\t".join(COLUMNS) + "\n")
        noun = "row" if count == 1 else "rows"
        handle.write(f"# draw {number}: seed {seed}, {count} {noun} from {' '.join(population)}\n")
        for row in added:
            handle.write(format_row(row) + "\n")
    return added


# =============================================================================
# Checks
# =============================================================================
# Each check is a command run in the copy, with the exit codes that mean the
# check failed. Any other exit code, or a Python traceback, is a crash.

PYTEST = ["python3", "-m", "pytest", "-q", "-x", "-p", "no:cacheprovider"]

CHECKS = {
    "unit-command_rx":     (PYTEST + ["tests/unit/test_command_rx.py"], {1}),
    "unit-frame_timeline": (PYTEST + ["tests/unit/test_frame_timeline.py"], {1}),
    "unit-trigger_link":   (PYTEST + ["tests/unit/test_trigger_link.py"], {1}),
    "unit-cluster_queue":  (PYTEST + ["tests/unit/test_cluster_queue.py"], {1}),
    "unit-digitizer_link": (PYTEST + ["tests/unit/test_digitizer_link.py"], {1}),
    "unit-map_store":      (PYTEST + ["tests/unit/test_map_store.py"], {1}),
    "unit-neighbor_link":  (PYTEST + ["tests/unit/test_neighbor_link.py", "tests/unit/test_neighbor_link_receiver.py",
                                      "tests/unit/test_neighbor_link_loss.py",
                                      "tests/unit/test_neighbor_link_sender.py"], {1}),
    "unit-core":           (PYTEST + ["tests/unit/test_core.py"], {1}),
    "unit-engine":         (PYTEST + ["tests/unit/test_engine.py"], {1}),
    "platform":            (PYTEST + ["tests/platform"], {1}),
    "top-smoke":           (PYTEST + ["-m", "smoke", "tests/top/test_top.py"], {1}),
    "lint-top":            (["make", "-s", "PYTHON=python3", "lint-top"], {2}),
    "check-pins":          (["python3", "scripts/check_pins.py", "--verilog",
                             "rtl/top/corrientes_top.v", "--module", "corrientes_top"], {1}),
    "check-flow":          (["python3", "scripts/check_flow.py"], {1}),
}

# First match wins, cheapest check first
UNIT_CHECKS = [
    ("rtl/command/",                ["unit-command_rx", "lint-top"]),
    ("rtl/link/",                   ["unit-digitizer_link", "lint-top"]),
    ("rtl/timeline/",               ["unit-frame_timeline", "lint-top"]),
    ("rtl/trigger/trigger_link.v",  ["unit-trigger_link", "lint-top"]),
    ("rtl/trigger/",                ["unit-cluster_queue", "lint-top"]),
    ("rtl/map/",                    ["unit-map_store", "lint-top"]),
    ("rtl/neighbor/",               ["unit-neighbor_link", "lint-top"]),
    ("rtl/core/",                   ["unit-core", "lint-top"]),
    ("rtl/engine/",                 ["unit-engine", "lint-top"]),
    ("rtl/platform/",               ["platform", "lint-top"]),
    ("rtl/",                        ["lint-top", "top-smoke"]),
    ("constraints/",                ["check-pins", "check-flow"]),
    ("flow/",                       ["check-flow"]),
]

TOP_SOURCES = "find rtl -name '*.v' ! -name pin_skeleton_top.v | sort"


def checks_for(relative):
    for prefix, names in UNIT_CHECKS:
        if relative.startswith(prefix):
            return names
    raise MutationError(f"no checks are listed for {relative}")


def build_command(relative):
    """Command that must pass for the faulty copy to count as built."""
    kind = kind_of(relative)
    if kind == "verilog":
        return ["sh", "-c", f"iverilog -g2012 -o /dev/null -s corrientes_top $({TOP_SOURCES}) "
                            "sim/primitives/*.v"]
    if kind == "shell":
        return ["bash", "-n", relative]
    return None


CHECKS["build-top"] = (build_command("rtl/top/corrientes_top.v"), {1})


# =============================================================================
# Runner
# =============================================================================

@dataclass
class Outcome:
    name: str
    result: str
    seconds: float
    checks: list
    detail: str = ""


def copy_tree(root, destination):
    if destination.exists():
        shutil.rmtree(destination)
    ignore_top = {"build", ".git"}

    def ignore(directory, names):
        skipped = {n for n in names if n in ("__pycache__", ".pytest_cache")}
        if Path(directory) == root:
            skipped |= ignore_top & set(names)
        return skipped

    shutil.copytree(root, destination, ignore=ignore, symlinks=True)
    (destination / "build").mkdir()


def run_command(command, directory, timeout, log):
    """Exit code (None on a time-out), seconds and output of one command."""
    command = [sys.executable if part == "python3" else part for part in command]
    environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
    start = time.monotonic()
    try:
        process = subprocess.Popen(command, cwd=directory, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, env=environment,
                                   start_new_session=True)
    except OSError as problem:
        log.write_text(str(problem))
        return -1, time.monotonic() - start, str(problem)
    try:
        output, _ = process.communicate(timeout=timeout)
        code = process.returncode
    except subprocess.TimeoutExpired:
        # The whole group goes, or simulators started by pytest would stay
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        output += f"\nmutation: stopped after {timeout:.0f} s\n"
        code = None
    log.write_text(output)
    return code, time.monotonic() - start, output


def classify(name, code, output):
    if code is None:
        return "timeout"
    failing = CHECKS[name][1]
    if code == 0:
        return "pass"
    if code in failing and "Traceback (most recent call last)" not in output:
        return "fail"
    return "crash"


def run_baseline(root, work, names, timeout, workers):
    copy = work / "baseline"
    copy_tree(root, copy)
    outcomes = {}

    def one(name):
        code, seconds, output = run_command(CHECKS[name][0], copy, timeout,
                                            work / f"baseline.{name}.log")
        return name, classify(name, code, output), seconds

    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        for name, result, seconds in pool.map(one, names):
            outcomes[name] = Outcome(name, result, seconds, [name])
    return outcomes


def run_row(row, root, work, timeout):
    start = time.monotonic()
    copy = work / row.id
    checks_run = []
    try:
        copy_tree(root, copy)
        located, changed = apply_row(row, copy)
        (work / f"{row.id}.fault").write_text(
            f"{located.file}:{located.number}\n- {display(located.code)}\n+ {changed}\n")
        detail = f"{located.file}:{located.number}" + (" (moved)" if located.moved else "")
        build = build_command(located.file)
        if build is not None:
            code, _, output = run_command(build, copy, timeout, work / f"{row.id}.build.log")
            if code is None:
                return Outcome(row.id, "timeout", time.monotonic() - start, ["build"], detail)
            if code != 0:
                return Outcome(row.id, "does not build", time.monotonic() - start, ["build"], detail)
        for name in checks_for(located.file):
            checks_run.append(name)
            code, _, output = run_command(CHECKS[name][0], copy, timeout,
                                          work / f"{row.id}.{name}.log")
            result = classify(name, code, output)
            if result == "fail":
                return Outcome(row.id, "caught", time.monotonic() - start, checks_run, detail)
            if result != "pass":
                return Outcome(row.id, result, time.monotonic() - start, checks_run, detail)
        return Outcome(row.id, "not caught", time.monotonic() - start, checks_run, detail)
    except MutationError as problem:
        return Outcome(row.id, "does not apply", time.monotonic() - start, checks_run, str(problem))
    except Exception as problem:  # noqa: BLE001
        return Outcome(row.id, "crash", time.monotonic() - start, checks_run,
                       f"{type(problem).__name__}: {problem}")


def print_table(title, outcomes, rows=None):
    print(title)
    print(f"{'row':<10} {'result':<15} {'time s':>7}  {'checks run':<34} where")
    for outcome in outcomes:
        extra = ""
        if rows is not None:
            row = rows[outcome.name]
            extra = f"{row.operator} {row.operand}#{row.occurrence}"
        print(f"{outcome.name:<10} {outcome.result:<15} {outcome.seconds:7.1f}  "
              f"{','.join(outcome.checks):<34} {outcome.detail} {extra}".rstrip())


def run(table, root, work, timeout, workers, only=None):
    root = Path(root).resolve()
    work = Path(work).resolve()
    if work == root or root in work.parents and work.relative_to(root).parts[0] != "build":
        raise MutationError(f"work folder {work} must be outside the tree or under its build/")
    work.mkdir(parents=True, exist_ok=True)
    rows = read_table(table)

    # One snapshot feeds every copy, so edits made to the tree during the
    # run cannot reach some copies and not others
    snapshot = work / "source"
    copy_tree(root, snapshot)
    root = snapshot
    if only:
        unknown = set(only) - {row.id for row in rows}
        if unknown:
            raise MutationError(f"no rows {', '.join(sorted(unknown))} in {table}")
        rows = [row for row in rows if row.id in only]
    active = [row for row in rows if row.status == "active"]
    if not active:
        raise MutationError(f"{table} has no active rows")

    # Every row must be found before anything runs
    failures = []
    names = []
    for row in active:
        try:
            located = locate(row, root)
            mutate(kind_of(located.file), located.code, row.operator, row.operand, row.occurrence)
        except MutationError as problem:
            failures.append(str(problem))
            continue
        needed = checks_for(located.file)
        if kind_of(located.file) == "verilog":
            needed = ["build-top"] + needed
        for name in needed:
            if name not in names:
                names.append(name)
    if failures:
        for message in failures:
            print(f"mutation: {message}", file=sys.stderr)
        raise MutationError(f"{len(failures)} rows cannot be applied, nothing was run")

    begin = time.monotonic()
    baseline = run_baseline(root, work, names, timeout, workers)
    print_table("Unmodified copy", [baseline[name] for name in names])
    broken = [name for name in names if baseline[name].result != "pass"]
    if broken:
        print(f"mutation: checks {', '.join(broken)} do not pass on the unmodified copy, "
              f"logs in {work}", file=sys.stderr)
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        outcomes = list(pool.map(lambda row: run_row(row, root, work, timeout), active))
    print()
    print_table("Planted faults", outcomes, {row.id: row for row in active})
    for row in rows:
        if row.status == "equivalent":
            print(f"{row.id:<10} {'equivalent':<15} {'':>7}  {'not run':<34} {row.file}")
    missed = [o for o in outcomes if o.result != "caught"]
    for outcome in outcomes:
        if outcome.result == "caught" and "(moved)" in outcome.detail:
            print(f"mutation: row {outcome.name} was found at {outcome.detail}; "
                  f"update its file in the table", file=sys.stderr)
    print(f"\n{len(outcomes) - len(missed)} of {len(outcomes)} faults caught in "
          f"{time.monotonic() - begin:.0f} s, logs in {work}")
    for outcome in missed:
        print(f"mutation: row {outcome.name}: {outcome.result} {outcome.detail}", file=sys.stderr)
    return 1 if missed else 0


# =============================================================================
# Command line
# =============================================================================

def main(arguments=None):
    parser = argparse.ArgumentParser(description="Planted faults in copies of the design.")
    parser.add_argument("--root", default=str(ROOT), help="repository to copy")
    parser.add_argument("--table", default=str(TABLE))
    commands = parser.add_subparsers(dest="command", required=True)

    drawing = commands.add_parser("draw", help="append rows to the table")
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--population", nargs="+", default=list(DEFAULT_POPULATION),
                         help="folders or files to draw lines from")
    drawing.add_argument("--seed", type=int, default=SEED)

    showing = commands.add_parser("show", help="locate each row and print its fault, run nothing")
    showing.add_argument("rows", nargs="*")

    running = commands.add_parser("run", help="run the checks on a faulty copy per row")
    running.add_argument("--work", default=str(ROOT / "build" / "mutation"))
    running.add_argument("--timeout", type=float, default=240)
    running.add_argument("--jobs", type=int, default=4)
    running.add_argument("rows", nargs="*")

    args = parser.parse_args(arguments)
    try:
        if args.command == "draw":
            if args.count < 1:
                raise MutationError("--count must be at least 1")
            for row in draw(args.root, args.table, args.count, args.population, args.seed):
                print(format_row(row))
            return 0
        if args.command == "show":
            status = 0
            for row in read_table(args.table):
                if args.rows and row.id not in args.rows:
                    continue
                try:
                    located = locate(row, args.root)
                    changed = mutate(kind_of(located.file), located.code, row.operator,
                                     row.operand, row.occurrence)
                except MutationError as problem:
                    print(f"mutation: {problem}", file=sys.stderr)
                    status = 1
                    continue
                moved = " (moved)" if located.moved else ""
                print(f"{row.id} {row.status} {located.file}:{located.number}{moved} {row.operator}\n"
                      f"  - {display(located.code)}\n  + {display(changed)}")
            return status
        return run(args.table, args.root, args.work, args.timeout, args.jobs, args.rows)
    except MutationError as problem:
        print(f"mutation: {problem}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
