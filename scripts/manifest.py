"""Manifest of the hand-off views."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()


def signoff_run(report_path, sums):
    """Verdict and time of a level's sign-off run, and whether it judged these files."""
    if not os.path.exists(report_path):
        return {"report": report_path, "verdict": "no sign-off run"}
    try:
        with open(report_path) as file:
            report = json.load(file)
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        return {"report": report_path, "verdict": f"unreadable sign-off report: {error}"}
    written = datetime.datetime.fromtimestamp(os.path.getmtime(report_path), datetime.timezone.utc)
    judged = report.get("inputs", {})
    same = sorted(path for path, digest in judged.items() if digest in sums)
    return {
        "report": report_path,
        "name": report.get("name"),
        "verdict": f"SIGNOFF {verdict}",
        "time": written.strftime("%Y-%m-%d %H:%M UTC"),
        "partial": bool(report.get("not_run")),
        "judged_these_files": same,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="hand-off folder with a subfolder per level")
    parser.add_argument("--stepping", required=True)
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT",
                        help="sign-off report of each level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    reports = dict(item.split("=", 1) for item in args.signoff)

    # Read the commit and whether the tree holds changes
    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain")
    source = {"commit": commit, "tree": "clean" if not changes else "modified"}
    print(f"Commit {commit}, tree {source['tree']}")

    # Sum every file by level
    files = []
    for level in sorted(os.listdir(args.folder)):
        folder = os.path.join(args.folder, level)
        if level not in reports or not os.path.isdir(folder):
            continue
        sums = {}
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            if os.path.isfile(path):
                sums[name] = checksum(path)
        run = signoff_run(reports[level], set(sums.values()))
        print(f"{level}: {len(sums)} files, {run['verdict']}" + (f" at {run['time']}" if "time" in run else ""))
        for name, digest in sums.items():
            files.append({
                "file": f"{level}/{name}",
                "sha256": digest,
                "bytes": os.path.getsize(os.path.join(folder, name)),
                **source,
                "signoff": run,
            })
    missing = sorted(set(reports) - {entry["file"].split("/")[0] for entry in files})
    if missing:
        print(f"no files for {' '.join(missing)}")
        return 1

    with open(args.out, "w") as file:
        json.dump({"stepping": args.stepping, **source, "files": files}, file, indent=2)
        file.write("\n")
    print(f"Wrote {len(files)} entries to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
