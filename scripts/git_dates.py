#!/usr/bin/env python3
"""Move each tracked file's modification time back to the commit time of the
last commit that changed its content, so that make, which compares dates,
redoes a stage only when one of its inputs changed in a commit after the build.

A fresh checkout gives every file the time of the checkout, which is newer
than any kept build folder and would make every stage run again. A date is
never moved forward, and files with uncommitted changes keep their own time.
Run from the top of the repository:

    scripts/git_dates.py          # set the dates
    scripts/git_dates.py --check  # exit 1 if a tracked, unchanged file is newer
"""
import os
import subprocess
import sys


def tracked():
    out = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    return [p for p in out.decode().split("\0") if p]


def changed():
    out = subprocess.run(["git", "status", "--porcelain", "-z", "--untracked-files=no"],
                         check=True, capture_output=True).stdout
    return {entry[3:] for entry in out.decode().split("\0") if len(entry) > 3}


def last_change_times(paths):
    # One pass over the history, newest first: the first commit that names a path is its last change
    wanted = set(paths)
    times = {}
    proc = subprocess.Popen(["git", "log", "--format=@%ct", "--name-only", "--no-renames", "-z", "HEAD"],
                            stdout=subprocess.PIPE)
    stamp = None
    for line in proc.stdout.read().decode().replace("\0", "\n").splitlines():
        line = line.strip()
        if not line:
            continue
        if line.startswith("@"):
            stamp = int(line[1:])
        elif line in wanted and line not in times:
            times[line] = stamp
    if proc.wait() != 0:
        sys.exit("git_dates: git log failed")
    return times


def main():
    check = "--check" in sys.argv[1:]
    paths = tracked()
    skip = changed()
    times = last_change_times(paths)
    missing = [p for p in paths if p not in times]
    if missing:
        sys.exit(f"git_dates: no commit found for {len(missing)} tracked files, e.g. {missing[0]}")
    wrong = 0
    for path in paths:
        if path in skip or os.path.islink(path) or not os.path.exists(path):
            continue
        if check:
            if int(os.stat(path).st_mtime) > times[path]:
                wrong += 1
        elif os.stat(path).st_mtime > times[path]:
            os.utime(path, (times[path], times[path]))
    if check:
        print(f"git_dates: {wrong} of {len(paths)} tracked files are newer than their last commit")
        sys.exit(1 if wrong else 0)
    print(f"git_dates: {len(paths) - len(skip)} files at or before their last commit time")


if __name__ == "__main__":
    main()
