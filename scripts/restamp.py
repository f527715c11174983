#!/usr/bin/env python3
"""Give each tracked file the time of the last commit that changed it.

A fresh checkout dates every file now, so make would take every stage of a
kept build folder as out of date. After this, a stage is redone only when a
commit after its result changed one of its inputs. Files with uncommitted
changes keep their own date.
"""
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def main():
    os.chdir(git("rev-parse", "--show-toplevel").strip())
    changed = set(git("diff", "--name-only", "HEAD").split("\n"))
    tracked = set(git("ls-files").split("\n")) - {""}
    dated = {}
    when = None
    for line in git("log", "--format=@%ct", "--name-only", "--no-renames", "HEAD").split("\n"):
        if line.startswith("@"):
            when = int(line[1:])
        elif line and line not in dated:
            dated[line] = when
    count = 0
    for path in sorted(tracked - changed):
        if path not in dated or not os.path.isfile(path) or os.path.islink(path):
            continue
        os.utime(path, (dated[path], dated[path]), follow_symlinks=False)
        count += 1
    print(f"restamp: {count} files dated by their last commit, {len(tracked & changed)} changed files left as they are")
    missing = sorted(path for path in tracked - changed if path not in dated)
    if missing:
        print("restamp: no commit found for " + ", ".join(missing), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
