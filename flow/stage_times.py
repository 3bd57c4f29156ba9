#!/usr/bin/env python3
"""Wall time of every flow stage and sign-off run that a build holds.

Reads the flow's logs under BUILD/rqd_tile and BUILD/rqd_top and the
sign-off runs' folders under BUILD/signoff. A log that the flow timed gives
its own 'Elapsed time' line; a stage run by the project's scripts
(scan stitch, clock tree, hold ECO) is timed from the end of the log before
it to the end of its own. A sign-off run is timed from its folder's first
file to its report.json. Writes a table, in order of finish.
"""
import argparse
import datetime
import os
import re
import sys

ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")


def elapsed_of(path):
    found = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = ELAPSED.match(line)
            if match:
                hours, minutes, seconds = match.groups()
                found = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
    return found


def flow_rows(level_dir, level):
    logs = os.path.join(level_dir, "logs", "asap7", level, "base")
    if not os.path.isdir(logs):
        return []
    entries = sorted((os.path.getmtime(os.path.join(logs, name)), name)
                     for name in os.listdir(logs) if name.endswith(".log"))
    rows = []
    previous = None
    for end, name in entries:
        seconds = elapsed_of(os.path.join(logs, name))
        source = "log"
        if seconds is None:
            if previous is None:
                previous = end
            seconds = end - previous
            source = "from the log before"
        rows.append((end, level, name[:-4], seconds, source))
        previous = end
    return rows


def signoff_rows(signoff_dir):
    rows = []
    if not os.path.isdir(signoff_dir):
        return rows
    for name in sorted(os.listdir(signoff_dir)):
        folder = os.path.join(signoff_dir, name)
        report = os.path.join(folder, "report.json")
        if not os.path.isfile(report):
            continue
        times = [os.path.getmtime(os.path.join(root, file))
                 for root, _, files in os.walk(folder) for file in files]
        end = os.path.getmtime(report)
        rows.append((end, "signoff", name, end - min(times), "folder"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rows = (flow_rows(os.path.join(args.build, "rqd_tile"), "rqd_tile")
            + flow_rows(os.path.join(args.build, "rqd_top"), "rqd_top")
            + signoff_rows(os.path.join(args.build, "signoff")))
    if not any(row[1] == "rqd_tile" for row in rows) or not any(row[1] == "rqd_top" for row in rows):
        sys.exit("stage_times: no flow logs of both levels under %s" % args.build)
    rows.sort()
    lines = ["%-19s  %-8s  %-28s  %9s  %s" % ("finished (UTC)", "level", "stage", "minutes", "timed by")]
    for end, level, stage, seconds, source in rows:
        stamp = datetime.datetime.fromtimestamp(end, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S")
        lines.append("%-19s  %-8s  %-28s  %9.1f  %s" % (stamp, level, stage, seconds / 60.0, source))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
