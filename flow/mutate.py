#!/usr/bin/env python3
"""Planted faults: draws rows into mutations/table.tsv and checks that the named check catches each."""

import argparse
import fnmatch
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TABLE = os.path.join(ROOT, "mutations", "table.tsv")
WORK = os.path.join(ROOT, "build", "mutation")
COLUMNS = ["row", "file", "line", "operator", "check", "status", "comment", "text"]

# Statuses. The last three retire a row without failing the run.
CAUGHT = "caught"
MISSED = "not caught"
NOT_BUILT = "does not build"
GONE = "line gone"
EQUIVALENT = "equivalent"
STATUSES = ["new", CAUGHT, MISSED, NOT_BUILT, GONE, EQUIVALENT]

DEFAULT_SOURCES = ["rtl/bins/*.sv", "rtl/fft/*.sv", "rtl/ctrl/*.sv", "rtl/eth/*.sv",
                   "constraints/comb_top.lpf", "Makefile"]

# Check that must catch a fault, by file. The first match wins.
CHECKS = [
    ("rtl/bins/*", "tb-unit-bins"),
    ("rtl/link/*", "tb-unit-link"),
    ("rtl/track/*", "tb-unit-track"),
    ("rtl/out/single_tone.sv", "tb-unit-single-tone"),
    ("rtl/fft/*", "tb-unit-ifft"),
    ("rtl/ctrl/*", "tb-top-regs"),
    ("rtl/eth/*", "tb-top-regs"),
    ("rtl/*", "tb-top-ci"),
    ("constraints/*.lpf", "pinplan"),
    ("Makefile", "pack"),
]

# Elaboration of the whole design, the build step of an RTL row
ELABORATE = ("verilator --lint-only --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style "
             "-GP=2 --top-module comb_top")


# SystemVerilog operators

def code_part(line):
    """Line up to a trailing comment, and the rest."""
    position = line.find("//")
    if position < 0:
        return line, ""
    return line[:position], line[position:]


def on_code(function):
    def mutate(line):
        code, comment = code_part(line)
        mutated = function(code)
        return None if mutated is None or mutated == code else mutated + comment
    return mutate


def replace_first(text, pattern, replacements, group=0):
    match = re.search(pattern, text)
    if not match:
        return None
    return text[:match.start(group)] + replacements[match.group(group)] + text[match.end(group):]


@on_code
def swap_add_sub(code):
    return replace_first(code, r"(?<=[\w)\]}'])\s*([+-])\s*(?=[\w({'$])", {"+": "-", "-": "+"}, 1)


COMPARISONS = {"==": "!=", "!=": "==", ">=": "<", "<": ">=", ">": "<="}


@on_code
def invert_comparison(code):
    # <= is left alone because it is also the nonblocking assignment
    return replace_first(code, r"==|!=|>=|(?<![<>=!-])[<>](?![<>=])", COMPARISONS)


@on_code
def constant_by_one(code):
    for match in re.finditer(r"(?<![\w'.$])(\d+)?'([sS]?[dhbDHB])([0-9a-fA-F_]+)|(?<![\w'.$])(\d+)(?![\w'.])", code):
        if match.group(4) is not None:
            value = int(match.group(4))
            return code[:match.start()] + str(value + 1 if value == 0 else value - 1) + code[match.end():]
        base = {"d": 10, "h": 16, "b": 2}[match.group(2)[-1].lower()]
        digits = match.group(3).replace("_", "")
        value = int(digits, base)
        width = int(match.group(1)) if match.group(1) else 32
        value = value - 1 if value > 0 else value + 1
        if value >= 1 << width:
            continue
        text = {10: str(value), 16: format(value, "x"), 2: format(value, "b")}[base]
        if base == 2:
            text = text.zfill(len(digits))
        return code[:match.start(3)] + text + code[match.end(3):]
    return None


def split_top_level(text):
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


@on_code
def swap_concatenation(code):
    for start in [match.start() for match in re.finditer(r"\{", code)]:
        depth = 0
        for index in range(start, len(code)):
            depth += {"{": 1, "}": -1}.get(code[index], 0)
            if depth == 0:
                break
        else:
            return None
        inner = code[start + 1:index]
        if re.match(r"\s*[\w']+\s*\{", inner):
            continue
        parts = split_top_level(inner)
        if len(parts) < 2 or parts[0].strip() == parts[1].strip() or not parts[1].strip():
            continue
        first, second = parts[0], parts[1]
        parts[0] = first.replace(first.strip(), second.strip())
        parts[1] = second.replace(second.strip(), first.strip())
        return code[:start + 1] + ",".join(parts) + code[index:]
    return None


@on_code
def swap_logical(code):
    return replace_first(code, r"&&|\|\|", {"&&": "||", "||": "&&"})


@on_code
def invert_condition(code):
    match = re.search(r"\bif\s*\(", code)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(code)):
        depth += {"(": 1, ")": -1}.get(code[index], 0)
        if depth == 0:
            return code[:match.end()] + "!(" + code[match.end():index] + ")" + code[index:]
    return None


RESET_CONDITION = re.compile(r"\bif\s*\(\s*!?\s*(rst|reset)\w*\s*\)")


@on_code
def drop_reset(code):
    # Offered only on lines that sv_lines marks as reset assignments
    match = re.search(r"[\w.\[\]]+\s*<=[^;]*;", code)
    if not match:
        return None
    return code[:match.start()] + ";" + code[match.end():]


# Constraint operators

IO_TYPES = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}


def io_type(line):
    return replace_first(line, r"IO_TYPE=(LVDS|LVCMOS25|LVCMOS33)\b", IO_TYPES, 1)


def frequency(line):
    # Half the frequency, the direction that hides a timing miss
    match = re.match(r'(\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([\d.]+)(\s*MHz.*)', line)
    if not match:
        return None
    return match.group(1) + f"{float(match.group(2)) / 2:g}" + match.group(3)


def locate_site(line):
    match = re.search(r'SITE\s+"([A-Z]+)(\d+)"', line)
    if not match:
        return None
    return line[:match.start(2)] + str(int(match.group(2)) + 1) + line[match.end(2):]


# Flow setting operators

def speed_grade(line):
    match = re.search(r"--speed\s+(\d)", line)
    if not match:
        return None
    grade = int(match.group(1))
    return line[:match.start(1)] + str(grade - 1 if grade > 6 else grade + 1) + line[match.end(1):]


def device(line):
    return replace_first(line, r"--(85k|45k)\b", {"85k": "45k", "45k": "85k"}, 1)


OPERATORS = {
    "swap_add_sub": ("rtl", swap_add_sub),
    "invert_comparison": ("rtl", invert_comparison),
    "constant_by_one": ("rtl", constant_by_one),
    "swap_concatenation": ("rtl", swap_concatenation),
    "swap_logical": ("rtl", swap_logical),
    "invert_condition": ("rtl", invert_condition),
    "drop_reset": ("reset", drop_reset),
    "io_type": ("lpf", io_type),
    "frequency": ("lpf", frequency),
    "locate_site": ("lpf", locate_site),
    "speed_grade": ("flow", speed_grade),
    "device": ("flow", device),
}


# Candidate lines

DECLARATION = re.compile(
    r"\s*(input|output|inout|logic|wire|reg|bit|byte|int|integer|genvar|localparam|parameter|"
    r"typedef|module|endmodule|package|endpackage|import|function|endfunction|task|endtask|"
    r"interface|endinterface|struct|enum|`)\b")


def file_kind(path):
    if path.startswith("rtl/") and path.endswith(".sv"):
        return "rtl"
    if path.endswith(".lpf"):
        return "lpf"
    if path == "Makefile":
        return "flow"
    return None


def check_for(path):
    for pattern, check in CHECKS:
        if fnmatch.fnmatch(path, pattern):
            return check
    return None


def sv_lines(text):
    """(number, line, kinds) of every line of code, with 'reset' for assignments in a reset branch."""
    result = []
    in_block_comment = False
    reset_depth = None
    depth = 0
    for number, line in enumerate(text.splitlines(), 1):
        if in_block_comment:
            if "*/" in line:
                in_block_comment = False
            continue
        stripped = line.strip()
        if stripped.startswith("/*"):
            in_block_comment = "*/" not in stripped
            continue
        code, _comment = code_part(line)
        code = code.strip()
        if not code or stripped.startswith("(*"):
            continue

        # An "end else" closes the reset branch before anything else on the line
        kinds = set()
        depth -= len(re.findall(r"\bend\b", code))
        if reset_depth is not None and depth < reset_depth:
            reset_depth = None
        opening = len(re.findall(r"\bbegin\b", code))
        if RESET_CONDITION.search(code):
            if opening:
                reset_depth = depth + 1
            elif "<=" in code:
                kinds.add("reset")
        elif reset_depth is not None and re.match(r"[\w.\[\]]+\s*<=", code):
            kinds.add("reset")
        depth += opening

        if DECLARATION.match(code) or re.fullmatch(r"(end|begin|else|end else|endcase|"
                                                   r"end else begin|default:|\)|\);)", code):
            continue
        result.append((number, line, kinds | {"rtl"}))
    return result


def candidate_lines(path, text):
    kind = file_kind(path)
    if kind == "rtl":
        return sv_lines(text)
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        if kind == "lpf" and line.strip() and not line.lstrip().startswith("#"):
            lines.append((number, line, {"lpf"}))
        elif kind == "flow" and re.match(r"DEVICE\s*:?=", line):
            lines.append((number, line, {"flow"}))
    return lines


def applicable(line, kinds):
    return [name for name, (kind, function) in OPERATORS.items()
            if kind in kinds and function(line) is not None]


# Table

def encode(text):
    return text.strip().replace("\\", "\\\\").replace("\t", "\\t")


def decode(text):
    return re.sub(r"\\(.)", lambda match: "\t" if match.group(1) == "t" else match.group(1), text)


def read_table(path):
    if not os.path.exists(path):
        return []
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise SystemExit(f"mutate: {path} does not start with the header {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"mutate: {path}:{number} has {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["operator"] not in OPERATORS:
            raise SystemExit(f"mutate: {path}:{number}: unknown operator {row['operator']}")
        if row["status"] not in STATUSES:
            raise SystemExit(f"mutate: {path}:{number}: unknown status {row['status']}")
        if row["status"] == EQUIVALENT and not row["comment"].strip():
            raise SystemExit(f"mutate: {path}:{number}: an equivalent row must say why in its comment")
        row["text"] = decode(row["text"])
        rows.append(row)
    return rows


def write_table(path, rows):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            fields = dict(row, text=encode(row["text"]))
            handle.write("\t".join(str(fields[column]) for column in COLUMNS) + "\n")


# Draw

def source_files(patterns):
    files = []
    for pattern in patterns:
        found = sorted(path for path in tracked_files() if fnmatch.fnmatch(path, pattern))
        if not found:
            raise SystemExit(f"mutate: no file matches {pattern}")
        files += [path for path in found if path not in files]
    return files


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard", "-z"],
                             cwd=ROOT, capture_output=True, text=True, check=True).stdout
    return [path for path in listing.split("\0") if path and os.path.isfile(os.path.join(ROOT, path))]


def draw(args):
    rows = read_table(args.table)
    taken = {(row["file"], row["text"].strip()) for row in rows}
    candidates = []
    for path in source_files(args.sources):
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read()
        for number, line, kinds in candidate_lines(path, text):
            operators = applicable(line, kinds)
            if operators and (path, line.strip()) not in taken and check_for(path):
                candidates.append((path, number, line, operators))
    if len(candidates) < args.count:
        raise SystemExit(f"mutate: only {len(candidates)} candidate lines for {args.count} rows")

    generator = random.Random(args.seed)
    next_row = max([int(row["row"]) for row in rows], default=0) + 1
    for path, number, line, operators in generator.sample(candidates, args.count):
        row = {"row": next_row, "file": path, "line": number, "operator": generator.choice(operators),
               "check": args.check or check_for(path), "status": "new",
               "comment": f"drawn with seed {args.seed} from {' '.join(args.sources)}", "text": line}
        rows.append(row)
        print(f"row {next_row}: {path}:{number} {row['operator']} -> {row['check']}")
        next_row += 1
    write_table(args.table, rows)
    return 0


# Run

def locate_line(row, root):
    """Line number of the row's text in the copy, or None if the line is gone."""
    path = os.path.join(root, row["file"])
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        lines = handle.read().splitlines()
    wanted = row["text"].strip()
    number = int(row["line"])
    if 0 < number <= len(lines) and lines[number - 1].strip() == wanted:
        return number
    matches = [index + 1 for index, line in enumerate(lines) if line.strip() == wanted]
    return matches[0] if len(matches) == 1 else None


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    for path in tracked_files():
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, path), target)


def run_command(command, cwd, log, timeout):
    """Exit status of a shell command, or None if it ran out of time."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True, executable="/bin/bash")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            return None


def elaborate(root, log, timeout):
    sources = sorted(path for path in tracked_files()
                     if path.endswith(".sv") and (path.startswith("rtl/") or path.startswith("sim/ecp5/")))
    packages = sorted((path for path in sources if path.endswith("_pkg.sv")),
                      key=lambda path: path != "rtl/comb_pkg.sv")
    others = [path for path in sources if path not in packages]
    return run_command(f"{ELABORATE} {' '.join(packages + others)}", root, log, timeout)


def apply_fault(row, root, number):
    path = os.path.join(root, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    original = lines[number - 1]
    mutated = OPERATORS[row["operator"]][1](original)
    if mutated is None:
        return None, None
    lines[number - 1] = mutated
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return original, mutated


def baseline(checks, timeout):
    """Every named check must pass on an unchanged copy, or a catch means nothing."""
    root = os.path.join(WORK, "unchanged")
    copy_tree(root)
    failures = []
    if elaborate(root, os.path.join(root, "elaborate.log"), timeout) != 0:
        failures.append("the unchanged design does not elaborate, see " + os.path.join(root, "elaborate.log"))
    for check in sorted(checks):
        start = time.time()
        status = run_command(f"make --no-print-directory {check}", root,
                             os.path.join(root, f"{check}.log"), timeout)
        print(f"baseline {check}: {'time-out' if status is None else 'exit ' + str(status)}, "
              f"{time.time() - start:.0f} s", flush=True)
        if status != 0:
            failures.append(f"{check} fails on the unchanged design, see {root}/{check}.log")
    return failures


def run_row(row, timeout):
    root = os.path.join(WORK, f"row{row['row']}")
    copy_tree(root)
    number = locate_line(row, root)
    if number is None:
        return GONE, f"'{row['text'].strip()}' not found in {row['file']}"
    original, mutated = apply_fault(row, root, number)
    if mutated is None:
        return GONE, f"{row['operator']} does not apply to line {number}"
    detail = f"line {number}: {mutated.strip()}"

    if file_kind(row["file"]) == "rtl":
        if elaborate(root, os.path.join(root, "elaborate.log"), timeout) != 0:
            return NOT_BUILT, detail

    status = run_command(f"make --no-print-directory {row['check']}", root,
                         os.path.join(root, "check.log"), timeout)
    if status is None:
        return CAUGHT, detail + " (time-out)"
    return (CAUGHT if status != 0 else MISSED), detail


def run(args):
    rows = read_table(args.table)
    if args.rows:
        rows = [row for row in rows if row["row"] in args.rows]
    if not rows:
        print("mutate: no row to run", file=sys.stderr)
        return 1
    os.makedirs(WORK, exist_ok=True)
    live = [row for row in rows if row["status"] != EQUIVALENT and locate_line(row, ROOT)]

    failures = baseline({row["check"] for row in live}, args.timeout) if live else []
    if failures:
        for failure in failures:
            print(f"mutate: {failure}", file=sys.stderr)
        return 1

    results = []
    for row in rows:
        start = time.time()
        if row["status"] == EQUIVALENT:
            status, detail = EQUIVALENT, row["comment"]
        else:
            status, detail = run_row(row, args.timeout)
        results.append((row, status, detail, time.time() - start))
        print(f"row {row['row']} {row['file']} {row['operator']} {row['check']}: {status}, "
              f"{time.time() - start:.0f} s, {detail}", flush=True)

    with open(os.path.join(WORK, "results.tsv"), "w") as handle:
        handle.write("row\tfile\toperator\tcheck\tstatus\tseconds\tdetail\n")
        for row, status, detail, seconds in results:
            handle.write(f"{row['row']}\t{row['file']}\t{row['operator']}\t{row['check']}\t"
                         f"{status}\t{seconds:.0f}\t{detail}\n")
    if args.record:
        statuses = {row["row"]: status for row, status, _detail, _seconds in results}
        table = read_table(args.table)
        for row in table:
            row["status"] = statuses.get(row["row"], row["status"])
        write_table(args.table, table)

    missed = [row for row, status, _detail, _seconds in results if status == MISSED]
    caught = [row for row, status, _detail, _seconds in results if status == CAUGHT]
    planted = [row for row in caught if file_kind(row["file"]) in ("lpf", "flow")]
    print(f"{len(caught)} caught, {len(missed)} not caught, "
          f"{sum(status in (NOT_BUILT, GONE) for _row, status, _detail, _seconds in results)} retired, "
          f"{sum(status == EQUIVALENT for _row, status, _detail, _seconds in results)} equivalent")
    failed = bool(missed)
    if not args.rows and len(caught) < 3:
        print("mutate: fewer than three live rows were caught", file=sys.stderr)
        failed = True
    if not args.rows and not planted:
        print("mutate: no caught row is in the constraints or the flow settings", file=sys.stderr)
        failed = True
    return 1 if failed else 0


def show(args):
    for row in read_table(args.table):
        line = row["text"]
        mutated = OPERATORS[row["operator"]][1](line)
        print(f"row {row['row']} {row['file']}:{row['line']} {row['operator']} -> {row['check']} [{row['status']}]")
        print(f"  - {line.strip()}")
        print(f"  + {mutated.strip() if mutated else '(operator does not apply)'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=TABLE)
    commands = parser.add_subparsers(dest="command", required=True)

    draw_parser = commands.add_parser("draw", help="add new rows to the table")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--sources", nargs="+", default=DEFAULT_SOURCES,
                             help="file patterns to draw lines from")
    draw_parser.add_argument("--check", help="check for every new row instead of the one for its file")

    run_parser = commands.add_parser("run", help="plant every fault in its own copy and run its check")
    run_parser.add_argument("--timeout", type=float, default=1200, help="seconds for one check")
    run_parser.add_argument("--rows", nargs="+", help="run only these rows")
    run_parser.add_argument("--record", action="store_true", help="write the statuses back into the table")

    commands.add_parser("show", help="print every row with its fault")
    args = parser.parse_args()
    return {"draw": draw, "run": run, "show": show}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
