#!/usr/bin/env python3
# ==========================================================================
# check_frozen.py : release inputs unchanged since commit 28ea688
# ==========================================================================
"""Compares every file that the release 1.0 and 1.1 builds read with its
text at commit 28ea688, and prints one PASS or FAIL line a group.

    python3 tests/tall/check_frozen.py [--repo DIR]

The Makefile and tools/flow.mk may only grow by a tail, and the Makefile's
signoff rule may change in place."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

RELEASE = "28ea688"
GROWING = ("Makefile", "tools/flow.mk")
RECORDS = ("README.md", "tools/README.rst")
RECORD_DIRS = ("doc/", "runs/", ".ci/")
SIGNOFF_RULE = "signoff: "
SHOWN = 5

# Targets of make that change how every other rule runs
GLOBAL_TARGETS = {".SUFFIXES", ".DEFAULT", ".SECONDEXPANSION", ".DELETE_ON_ERROR", ".IGNORE",
                  ".LOW_RESOLUTION_TIME", ".SILENT", ".EXPORT_ALL_VARIABLES", ".NOTPARALLEL",
                  ".ONESHELL", ".POSIX", ".WAIT"}
LIST_TARGETS = {".PHONY", ".PRECIOUS", ".INTERMEDIATE", ".NOTINTERMEDIATE", ".SECONDARY"}
MAKE_VARIABLES = {"SHELL", ".SHELLFLAGS", "MAKEFLAGS", "GNUMAKEFLAGS", "MFLAGS", "MAKE", "MAKEFILES",
                  "VPATH", "GPATH", ".DEFAULT_GOAL", ".RECIPEPREFIX", ".EXTRA_PREREQS",
                  ".LIBPATTERNS", "MAKESHELL", "SUFFIXES", "CURDIR", "MAKECMDGOALS",
                  "MAKEOVERRIDES", "MAKEFILE_LIST", "MAKELEVEL"}
DIRECTIVES = ("ifeq", "ifneq", "ifdef", "ifndef", "else", "endif")


class GitError(Exception):
    pass


def git(repo, *args):
    try:
        result = subprocess.run(["git", "-C", str(repo), *args], capture_output=True)
    except OSError as error:
        raise GitError(f"git cannot run ({error})")
    if result.returncode != 0:
        message = result.stderr.decode(errors="replace").strip().splitlines()
        raise GitError(f"git {' '.join(args)}: {message[-1] if message else 'exit ' + str(result.returncode)}")
    return result.stdout


def is_record(path):
    return path in RECORDS or path.startswith(RECORD_DIRS)


def first_difference(old, new):
    """Line number and both lines where two texts first part."""
    old_lines = old.split(b"\n")
    new_lines = new.split(b"\n")
    for number, (before, after) in enumerate(zip(old_lines, new_lines), 1):
        if before != after:
            return number, before, after
    number = min(len(old_lines), len(new_lines)) + 1
    before = old_lines[number - 1] if number <= len(old_lines) else b"(end of file)"
    after = new_lines[number - 1] if number <= len(new_lines) else b"(end of file)"
    return number, before, after


def shorten(line, width=70):
    text = line.decode(errors="replace").replace("\t", "    ")
    return text if len(text) <= width else text[:width - 3] + "..."


# ==========================================================================
# Frozen files
# ==========================================================================
def check_files(repo, entries):
    equal = 0
    problems = []
    for mode, path in entries:
        if path in GROWING:
            continue
        here = repo / path
        if mode == "160000":
            problems.append(f"{path}: a submodule, which cannot be compared")
            continue
        old = git(repo, "show", f"{RELEASE}:{path}")
        if mode == "120000":
            if not here.is_symlink():
                problems.append(f"{path}: no longer a link")
            elif os.fsencode(os.readlink(here)) != old:
                problems.append(f"{path}: link points elsewhere")
            else:
                equal += 1
            continue
        if here.is_symlink():
            problems.append(f"{path}: now a link")
            continue
        if not here.is_file():
            problems.append(f"{path}: missing")
            continue
        new = here.read_bytes()
        if new == old:
            equal += 1
            continue
        number, before, after = first_difference(old, new)
        problems.append(f"{path}: differs from line {number}: {shorten(before)!r} -> {shorten(after)!r}")
    return equal, problems


# ==========================================================================
# Make syntax
# ==========================================================================
def logical_lines(text):
    """(line number, kind, text) of a makefile: 'make', 'recipe' or 'define'."""
    lines = text.split("\n")
    in_rule = False
    in_define = False
    index = 0
    while index < len(lines):
        number = index + 1
        line = lines[index]
        index += 1
        if in_define:
            in_define = not re.match(r"\s*endef\b", line)
            continue
        if line.startswith("\t") and in_rule:
            while line.endswith("\\") and index < len(lines):
                line = line[:-1] + " " + lines[index].lstrip("\t")
                index += 1
            yield number, "recipe", line[1:]
            continue
        while line.endswith("\\") and index < len(lines):
            line = line[:-1] + " " + lines[index].strip()
            index += 1
        body = strip_comment(line).strip()
        if not body:
            continue
        if re.match(r"((export|override|private)\s+)*define\s", body):
            in_define = True
            yield number, "define", body
            continue
        yield number, "make", body
        kind = split_line(body)[0]
        if kind in ("rule", "assign"):
            in_rule = kind == "rule"


def top_level(text):
    """Positions and characters of text outside $(...) and ${...}."""
    depth = 0
    for position, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth = max(0, depth - 1)
        elif depth == 0:
            yield position, char


def strip_comment(line):
    for position, char in top_level(line):
        if char == "#" and (position == 0 or line[position - 1] != "\\"):
            return line[:position]
    return line


def words(text):
    """Words of text split at blanks outside $(...) and ${...}."""
    found = []
    start = 0
    for position, char in top_level(text + " "):
        if char.isspace():
            if position > start:
                found.append(text[start:position])
            start = position + 1
    return found


def split_line(body):
    """('assign', name, op, value), ('rule', targets, rest) or ('other',)."""
    for position, char in top_level(body):
        if char == "=":
            head = body[:position]
            op = "="
            for prefix in (":::", "::", ":", "?", "+", "!"):
                if head.endswith(prefix):
                    head = head[:-len(prefix)]
                    op = prefix + "="
                    break
            names = head.split()
            while names and names[0] in ("export", "override", "private"):
                names = names[1:]
            if len(names) == 1:
                return ("assign", names[0], op, body[position + 1:].strip())
            return ("other",)
        if char == ":":
            if body[position + 1:position + 2] == "=" or body[position + 1:position + 3] in (":=", "::"):
                continue
            targets = body[:position].rstrip().rstrip("&")
            return ("rule", words(targets), body[position + 1:].lstrip(":"))
    return ("other",)


def rule_variable(rest):
    """Variable of a target-specific assignment, or None."""
    found = split_line(rest.split(";", 1)[0])
    return found[1] if found[0] == "assign" else None


def read_make(text):
    """Assigned variables, rule targets and unchecked lines of a makefile."""
    variables = {}
    targets = []
    unchecked = []
    for number, kind, body in logical_lines(text):
        if kind == "recipe":
            continue
        if kind == "define":
            name = re.match(r"((export|override|private)\s+)*define\s+(\S+)", body).group(3)
            variables.setdefault(name, []).append((number, "define", ""))
            continue
        first = body.split()[0]
        split = split_line(body)
        if first in DIRECTIVES:
            continue
        if first in ("include", "-include", "sinclude"):
            unchecked.append((number, f"includes {body.split(None, 1)[-1]}, which is not followed"))
        elif first == "vpath":
            unchecked.append((number, "vpath changes where old prerequisites are found"))
        elif first in ("export", "unexport") and split[0] != "assign" and len(body.split()) == 1:
            unchecked.append((number, f"{first} without names acts on every variable"))
        elif first in ("export", "unexport", "undefine") and split[0] != "assign":
            for name in body.split()[1:]:
                variables.setdefault(name, []).append((number, first, ""))
        elif split[0] == "assign":
            variables.setdefault(split[1], []).append((number, split[2], split[3]))
        elif split[0] == "rule":
            variable = rule_variable(split[2])
            for target in split[1]:
                targets.append((number, target, split[2], variable))
        else:
            unchecked.append((number, f"cannot read {body!r}"))
    return variables, targets, unchecked


def closing(text, start):
    """Index of the bracket that closes the one at text[start]."""
    opener = text[start]
    closer = ")" if opener == "(" else "}"
    depth = 0
    for position in range(start, len(text)):
        if text[position] == opener:
            depth += 1
        elif text[position] == closer:
            depth -= 1
            if depth == 0:
                return position
    return -1


def arguments(text):
    """Arguments of a function call, split at commas outside brackets."""
    found = []
    depth = 0
    start = 0
    for position, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            found.append(text[start:position])
            start = position + 1
    found.append(text[start:])
    return found


def expand(text, values, depth=0):
    """Variable references and a few list functions expanded, others kept."""
    if depth > 30:
        return text
    result = []
    position = 0
    while position < len(text):
        char = text[position]
        if char != "$" or position + 1 >= len(text):
            result.append(char)
            position += 1
            continue
        following = text[position + 1]
        if following not in "({":
            result.append(values.get(following, "$" + following) if following != "$" else "$$")
            position += 2
            continue
        end = closing(text, position + 1)
        if end < 0:
            result.append(text[position:])
            break
        inner = text[position + 2:end]
        result.append(call(inner, values, depth) or text[position:end + 1])
        position = end + 1
    return "".join(result)


def call(inner, values, depth):
    """Value of one reference, or None where it cannot be known."""
    name, _, rest = inner.partition(" ")
    if not rest:
        if name in values:
            return expand(values[name], values, depth + 1)
        return None
    parts = [expand(part, values, depth + 1) for part in arguments(rest)]
    if "$" in "".join(parts) and name != "foreach":
        return None
    if name in ("addprefix", "addsuffix") and len(parts) == 2:
        items = parts[1].split()
        if name == "addprefix":
            return " ".join(parts[0] + item for item in items)
        return " ".join(item + parts[0] for item in items)
    if name in ("sort", "strip") and len(parts) == 1:
        items = parts[0].split()
        return " ".join(sorted(set(items)) if name == "sort" else items)
    if name == "foreach" and len(parts) == 3:
        variable = parts[0].strip()
        items = parts[1].split()
        body = arguments(rest)[2]
        if "$" in parts[1]:
            return None
        return " ".join(expand(body, {**values, variable: item}, depth + 1) for item in items)
    return None


def matches(pattern, name):
    if "%" not in pattern:
        return pattern == name
    head, tail = pattern.split("%", 1)
    return name.startswith(head) and name.endswith(tail) and len(name) >= len(head) + len(tail)


def has_recipe(text, number, rest):
    if ";" in rest:
        return True
    for line in text.split("\n")[number:]:
        if line.startswith("\t"):
            return True
        if line.strip() and not line.lstrip().startswith("#"):
            return False
    return False


# ==========================================================================
# Growing files
# ==========================================================================
def split_signoff(text):
    """Text before the signoff rule, the rule, and the text after it."""
    lines = text.split(b"\n")
    starts = [index for index, line in enumerate(lines) if line.startswith(SIGNOFF_RULE.encode())]
    if len(starts) != 1:
        return None
    start = starts[0]
    end = start + 1
    while end < len(lines) and lines[end].strip():
        end += 1
    head = b"".join(line + b"\n" for line in lines[:start])
    rule = b"\n".join(lines[start:end])
    rest = b"".join(b"\n" + line for line in lines[end:])
    return head, rule, rest


def difference(old, new, offset=0):
    number, before, after = first_difference(old, new)
    return f"differs from line {number + offset}: {shorten(before)!r} -> {shorten(after)!r}"


def split_growth(old, new, rule_may_change):
    """The appended tail, the changed signoff rule (or None) and problems."""
    if not rule_may_change:
        if not new.startswith(old):
            return None, None, [difference(old, new)]
        return new[len(old):], None, []

    parts = split_signoff(old)
    if parts is None:
        return None, None, [f"no single '{SIGNOFF_RULE.strip()}' rule at {RELEASE}"]
    head, old_rule, rest = parts
    if not new.startswith(head):
        return None, None, [difference(head, new)]
    moved = split_signoff(new)
    if moved is None or moved[0] != head:
        return None, None, ["the signoff rule is missing, repeated or moved"]
    new_rule = moved[1]
    remainder = new[len(head) + len(new_rule):]
    if not remainder.startswith(rest):
        offset = head.count(b"\n") + new_rule.count(b"\n")
        return None, None, [difference(rest, remainder, offset)]
    return remainder[len(rest):], (new_rule if new_rule != old_rule else None), []


def check_rule(rule):
    """Problems of the changed signoff rule."""
    problems = []
    lines = rule.decode(errors="replace").split("\n")
    split = split_line(strip_comment(lines[0]))
    if split[0] != "rule" or split[1] != ["signoff"]:
        problems.append(f"signoff rule: first line is not a rule for signoff alone: {lines[0]!r}")
    elif rule_variable(split[2]):
        problems.append(f"signoff rule: sets {rule_variable(split[2])} for the target")
    continued = lines[0].endswith("\\")
    for line in lines[1:]:
        if not (continued or line.startswith("\t")):
            problems.append(f"signoff rule: line outside its recipe: {line!r}")
        continued = line.endswith("\\")
    return problems


def check_tail(path, tail, start, old_variables, old_targets):
    """Problems of an appended tail, and its counts of variables and targets."""
    problems = []
    text = tail.decode(errors="replace")
    offset = start.count(b"\n")
    if text and start and not start.endswith(b"\n"):
        problems.append("tail joins the last line of the old text")
    if re.search(r"\$[({]\s*eval\b", text):
        problems.append("tail calls eval, whose effect cannot be checked")

    variables, targets, unchecked = read_make(text)
    for number, message in unchecked:
        problems.append(f"line {number + offset}: {message}")

    # Variables
    for name, places in variables.items():
        number, op = places[0][:2]
        where = f"line {number + offset}"
        if "$" in name:
            problems.append(f"{where}: assigns the computed name {name!r}")
        elif name in old_variables:
            problems.append(f"{where}: {op} {name}, which the old text assigns")
        elif name in MAKE_VARIABLES:
            problems.append(f"{where}: {op} {name}, a variable of make itself")

    # Rules
    values = {}
    for source in (old_variables, variables):
        for name, places in source.items():
            for _, op, value in places:
                values[name] = values.get(name, "") + " " + value if op == "+=" else value
    old_names = set()
    used = set()
    for _, target, rest, variable in old_targets:
        old_names.add(target)
        old_names.update(expand(target, values).split())
        if target not in LIST_TARGETS and not variable:
            for word in words(rest.split(";", 1)[0].replace(":", " ")):
                used.update({word, *expand(word, values).split()})
    for number, target, rest, variable in targets:
        where = f"line {number + offset}"
        if target in LIST_TARGETS:
            for word in words(rest.split(";", 1)[0]):
                if {word, *expand(word, values).split()} & old_names:
                    problems.append(f"{where}: {target} lists {word}, an old target")
            continue
        if target in GLOBAL_TARGETS:
            problems.append(f"{where}: {target} changes every rule")
            continue
        if variable and variable in old_variables:
            problems.append(f"{where}: {target} sets {variable}, which the old text assigns")
        full = {target, *expand(target, values).split()}
        if full & used:
            problems.append(f"{where}: rule for {target}, which old rules need")
            continue
        if not any(name in old_names or any(matches(name, old) for old in old_names | used) for name in full):
            continue
        if path == "Makefile" and target == "signoff" and not variable and not has_recipe(text, number, rest):
            continue
        problems.append(f"{where}: rule for {target}, which the old text has a rule for")
    count = len({target for _, target, _, _ in targets} - LIST_TARGETS)
    return problems, len(variables), count


# ==========================================================================
# Report
# ==========================================================================
def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def report(passed, group, summary, problems):
    print(f"{'PASS' if passed else 'FAIL'}  {group:<14} {summary}")
    for problem in problems[:SHOWN]:
        print(f"      {problem}")
    if len(problems) > SHOWN:
        print(f"      and {len(problems) - SHOWN} more")


def main():
    parser = argparse.ArgumentParser(description="Release inputs against commit " + RELEASE)
    parser.add_argument("--repo", type=Path, default=Path(__file__).resolve().parents[2])
    arguments = parser.parse_args()
    repo = arguments.repo.resolve()

    # Release commit
    try:
        git(repo, "rev-parse", "--git-dir")
        git(repo, "cat-file", "-e", f"{RELEASE}^{{commit}}")
        listing = git(repo, "ls-tree", "-r", "-z", "--full-tree", RELEASE)
    except GitError as error:
        shallow = (repo / ".git" / "shallow").exists()
        hint = " (the clone is shallow: fetch its history)" if shallow else ""
        report(False, "release", f"commit {RELEASE} cannot be read{hint}", [str(error)])
        return 1

    entries = []
    for item in listing.split(b"\0"):
        if not item:
            continue
        meta, path = item.split(b"\t", 1)
        path = path.decode()
        if not is_record(path):
            entries.append((meta.split()[0].decode(), path))
    failed = False

    # Frozen files
    try:
        equal, problems = check_files(repo, entries)
    except GitError as error:
        equal, problems = 0, [str(error)]
    report(not problems, "frozen files", f"{equal} files equal to {RELEASE}"
           + (f", {len(problems)} not" if problems else ""), problems)
    failed |= bool(problems)

    # Old make text
    old_texts = {}
    for path in GROWING:
        try:
            old_texts[path] = git(repo, "show", f"{RELEASE}:{path}")
        except GitError as error:
            report(False, path, "not readable at " + RELEASE, [str(error)])
            return 1
    old_variables = {}
    old_targets = []
    for path in GROWING:
        variables, targets, _ = read_make(old_texts[path].decode(errors="replace"))
        for name, places in variables.items():
            old_variables.setdefault(name, []).extend(places)
        old_targets.extend(targets)

    # Growing files
    for path in GROWING:
        here = repo / path
        if not here.is_file():
            report(False, path, "missing", [])
            failed = True
            continue
        old = old_texts[path]
        new = here.read_bytes()
        tail, rule, problems = split_growth(old, new, path == "Makefile")
        if problems:
            report(False, path, f"not the {RELEASE} text with a tail", problems)
            failed = True
            continue
        if rule is not None:
            problems += check_rule(rule)
        start = new[:len(new) - len(tail)]
        tail_problems, assigned, ruled = check_tail(path, tail, start, old_variables, old_targets)
        problems += tail_problems
        lines = tail.count(b"\n")
        summary = f"{RELEASE} text"
        if path == "Makefile":
            summary += ", signoff rule changed" if rule is not None else ", signoff rule as released"
        if tail:
            summary += f", {lines}-line tail ({plural(assigned, 'variable')}, {plural(ruled, 'target')})"
        else:
            summary += ", no tail"
        report(not problems, path, summary, problems)
        failed |= bool(problems)

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
