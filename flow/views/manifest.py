#!/usr/bin/env python3
"""MANIFEST of the hand-off folder: each file's size and SHA-256, and the
commit of the checkout that wrote them (with '+changes' when its tracked files
differ from that commit)."""
import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    missing = [path for path in args.files if not os.path.isfile(path)]
    if missing:
        sys.exit("manifest: missing %s" % ", ".join(missing))
    lines = ["# Duxbury-RQD hand-off views",
             "# commit %s%s, written %s UTC" % (
                 commit, "+changes" if changed else "",
                 datetime.datetime.utcnow().strftime("%Y-%m-%d %H:%M")),
             "# file  bytes  sha256"]
    for path in sorted(args.files):
        lines.append("%s  %d  %s" % (os.path.basename(path), os.path.getsize(path), digest(path)))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("manifest: %d files, commit %s%s" % (len(args.files), commit, "+changes" if changed else ""))


if __name__ == "__main__":
    main()
