#!/usr/bin/env python3
# ==========================================================================
# check_frozen.py : release 1.0, 1.1 and 1.2 inputs unchanged
# ==========================================================================
"""Compares every file that the release builds read with its text at the
release's commit, and prints one PASS or FAIL line a group.

    python3 tests/f900/check_frozen.py [--repo DIR]

Releases 1.0 and 1.1 are checked against commit 28ea688 by the tall
tile's check, whose rules hold unchanged: the Makefile and tools/flow.mk
may only grow by a tail, and the Makefile's signoff rule may change in
place. Release 1.2 is checked against commit 6c365ec: every file of that
commit but the records is byte-identical, and the Makefile and
tools/flow.mk are the text of commit 96e6d36 with a tail that assigns no
old variable and redefines no old target. Between 6c365ec and 96e6d36 the
Makefile changed only in the recipes of the tile's pictures and its CI
target, which no release build runs; the check confirms that every other
line is as at 6c365ec."""

import argparse
import importlib.util
import sys
from pathlib import Path

RELEASE_12 = "6c365ec"
BASE = "96e6d36"
# Rules of the Makefile that changed after 6c365ec; none is a release build's.
CHANGED_RULES = ("tall-picture:", "tall-picture-routed:", "tall-congestion:", "tall-ci:")


def load_tall_check(repo):
    path = repo / "tests" / "tall" / "check_frozen.py"
    spec = importlib.util.spec_from_file_location("tall_check_frozen", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def without_changed_rules(text):
    """Make text without comment lines and the rules of CHANGED_RULES."""
    kept = []
    skipping = False
    for line in text.decode(errors="replace").split("\n"):
        if line.startswith(CHANGED_RULES):
            skipping = True
            continue
        if skipping:
            if line.strip():
                continue
            skipping = False
        if line.lstrip().startswith("#"):
            continue
        kept.append(line)
    return kept


def check_release_12(tall, repo):
    """Release 1.2: files of 6c365ec, and the make text's growth."""
    tall.RELEASE = RELEASE_12
    failed = False
    try:
        listing = tall.git(repo, "ls-tree", "-r", "-z", "--full-tree", RELEASE_12)
        tall.git(repo, "cat-file", "-e", f"{BASE}^{{commit}}")
    except tall.GitError as error:
        shallow = (repo / ".git" / "shallow").exists()
        hint = " (the clone is shallow: fetch its history)" if shallow else ""
        tall.report(False, "release 1.2", f"commit {RELEASE_12} or {BASE} cannot be read{hint}", [str(error)])
        return True

    entries = []
    for item in listing.split(b"\0"):
        if not item:
            continue
        meta, path = item.split(b"\t", 1)
        path = path.decode()
        if not tall.is_record(path):
            entries.append((meta.split()[0].decode(), path))
    try:
        equal, problems = tall.check_files(repo, entries)
    except tall.GitError as error:
        equal, problems = 0, [str(error)]
    tall.report(not problems, "1.2 files", f"{equal} files equal to {RELEASE_12}"
                + (f", {len(problems)} not" if problems else ""), problems)
    failed |= bool(problems)

    # The make text between the release and the grade's base
    release_make = tall.git(repo, "show", f"{RELEASE_12}:Makefile")
    base_make = tall.git(repo, "show", f"{BASE}:Makefile")
    old_lines = without_changed_rules(release_make)
    new_lines = without_changed_rules(base_make)
    problems = []
    if old_lines != new_lines:
        for number, (before, after) in enumerate(zip(old_lines, new_lines), 1):
            if before != after:
                problems.append(f"make line {number} outside the changed rules: {before!r} -> {after!r}")
                break
        else:
            problems.append(f"{len(new_lines) - len(old_lines):+d} make lines outside the changed rules")
    tall.report(not problems, "1.2 Makefile", f"{BASE} equals {RELEASE_12} but in the recipes of "
                + ", ".join(rule.rstrip(":") for rule in CHANGED_RULES), problems)
    failed |= bool(problems)

    # Growth since the grade's base
    old_variables = {}
    old_targets = []
    old_texts = {}
    for path in tall.GROWING:
        old_texts[path] = tall.git(repo, "show", f"{BASE}:{path}")
        variables, targets, _ = tall.read_make(old_texts[path].decode(errors="replace"))
        for name, places in variables.items():
            old_variables.setdefault(name, []).extend(places)
        old_targets.extend(targets)
    tall.RELEASE = BASE
    for path in tall.GROWING:
        here = repo / path
        if not here.is_file():
            tall.report(False, path, "missing", [])
            failed = True
            continue
        new = here.read_bytes()
        tail, _, problems = tall.split_growth(old_texts[path], new, False)
        if problems:
            tall.report(False, path, f"not the {BASE} text with a tail", problems)
            failed = True
            continue
        start = new[:len(new) - len(tail)]
        tail_problems, assigned, ruled = tall.check_tail(path, tail, start, old_variables, old_targets)
        lines = tail.count(b"\n")
        summary = f"{BASE} text, {lines}-line tail ({tall.plural(assigned, 'variable')}, " \
                  f"{tall.plural(ruled, 'target')})" if tail else f"{BASE} text, no tail"
        tall.report(not tail_problems, path, summary, tail_problems)
        failed |= bool(tail_problems)
    return failed


def main():
    parser = argparse.ArgumentParser(description="Release inputs of 1.0, 1.1 and 1.2 unchanged")
    parser.add_argument("--repo", type=Path, default=Path(__file__).resolve().parents[2])
    arguments = parser.parse_args()
    repo = arguments.repo.resolve()

    tall = load_tall_check(repo)
    print("releases 1.0 and 1.1:")
    sys.argv = [sys.argv[0], "--repo", str(repo)]
    failed = tall.main() != 0
    print("release 1.2:")
    failed |= check_release_12(load_tall_check(repo), repo)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
