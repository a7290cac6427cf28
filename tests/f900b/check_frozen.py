#!/usr/bin/env python3
# ==========================================================================
# check_frozen.py : release 1.0 to 1.3 inputs unchanged
# ==========================================================================
"""Compares every file that the release builds read with its text at the
release's commit, and prints one PASS or FAIL line a group.

    python3 tests/f900b/check_frozen.py [--repo DIR]

Releases 1.0, 1.1 and 1.2 are checked by the grade's check
(tests/f900/check_frozen.py), whose rules hold unchanged. Release 1.3 is
checked against commit 4e8edf9: every file of that commit but the records
is byte-identical, and the Makefile and tools/flow.mk are the text of
4e8edf9 with a tail that assigns no old variable and redefines no old
target."""

import argparse
import importlib.util
import sys
from pathlib import Path

RELEASE_13 = "4e8edf9"


def load(repo, relative, name):
    spec = importlib.util.spec_from_file_location(name, repo / relative)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def check_release_13(tall, repo):
    try:
        listing = tall.git(repo, "ls-tree", "-r", "-z", "--full-tree", RELEASE_13)
    except tall.GitError as error:
        shallow = (repo / ".git" / "shallow").exists()
        hint = " (the clone is shallow: fetch its history)" if shallow else ""
        tall.report(False, "release 1.3", f"commit {RELEASE_13} cannot be read{hint}", [str(error)])
        return True

    # Files of the release
    tall.RELEASE = RELEASE_13
    entries = []
    for item in listing.split(b"\0"):
        if not item:
            continue
        meta, path = item.split(b"\t", 1)
        path = path.decode()
        if not tall.is_record(path):
            entries.append((meta.split()[0].decode(), path))
    failed = False
    try:
        equal, problems = tall.check_files(repo, entries)
    except tall.GitError as error:
        equal, problems = 0, [str(error)]
    tall.report(not problems, "1.3 files", f"{equal} files equal to {RELEASE_13}"
                + (f", {len(problems)} not" if problems else ""), problems)
    failed |= bool(problems)

    # Make text grown by a tail
    old_variables = {}
    old_targets = []
    old_texts = {}
    for path in tall.GROWING:
        old_texts[path] = tall.git(repo, "show", f"{RELEASE_13}:{path}")
        variables, targets, _ = tall.read_make(old_texts[path].decode(errors="replace"))
        for name, places in variables.items():
            old_variables.setdefault(name, []).extend(places)
        old_targets.extend(targets)
    for path in tall.GROWING:
        here = repo / path
        if not here.is_file():
            tall.report(False, path, "missing", [])
            failed = True
            continue
        new = here.read_bytes()
        tail, _, problems = tall.split_growth(old_texts[path], new, False)
        if problems:
            tall.report(False, path, f"not the {RELEASE_13} text with a tail", problems)
            failed = True
            continue
        start = new[:len(new) - len(tail)]
        tail_problems, assigned, ruled = tall.check_tail(path, tail, start, old_variables, old_targets)
        lines = tail.count(b"\n")
        summary = f"{RELEASE_13} text, {lines}-line tail ({tall.plural(assigned, 'variable')}, " \
                  f"{tall.plural(ruled, 'target')})" if tail else f"{RELEASE_13} text, no tail"
        tall.report(not tail_problems, path, summary, tail_problems)
        failed |= bool(tail_problems)
    return failed


def main():
    parser = argparse.ArgumentParser(description="Release inputs of 1.0 to 1.3 unchanged")
    parser.add_argument("--repo", type=Path, default=Path(__file__).resolve().parents[2])
    arguments = parser.parse_args()
    repo = arguments.repo.resolve()

    grade = load(repo, "tests/f900/check_frozen.py", "grade_check_frozen")
    sys.argv = [sys.argv[0], "--repo", str(repo)]
    failed = grade.main() != 0
    print("release 1.3:")
    try:
        tall = load(repo, "tests/tall/check_frozen.py", "tall_check_frozen")
        tall.git(repo, "cat-file", "-e", f"{RELEASE_13}^{{commit}}")
    except Exception as error:
        print(f"FAIL  release 1.3  commit {RELEASE_13} cannot be read ({error})")
        return 1
    failed |= check_release_13(tall, repo)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
