"""Write the manifest of the hand-off views: each file, the stage it came from and its checksum."""
import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", required=True, help="folder that the views' paths are given from")
    parser.add_argument("--view", nargs=4, action="append", default=[], metavar=("LEVEL", "VIEW", "FILE", "SOURCE"))
    parser.add_argument("--check", action="append", default=[], help="a check's report, whose last line is its result")
    args = parser.parse_args()

    commit = git("rev-parse", "--short", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    state = f"with uncommitted changes to {len(changed)} tracked files" if changed else "clean"

    rows = []
    for level, view, path, source in args.view:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"manifest: {path} is missing or empty")
        stage, _, database = source.partition(", ")
        rows.append([level, view, os.path.relpath(path, args.root), stage, database, sha256(path)])

    checks = []
    for path in args.check:
        with open(path) as report:
            lines = [line.strip() for line in report if line.strip()]
        if not lines:
            sys.exit(f"manifest: {path} is empty")
        checks.append([os.path.relpath(path, args.root), lines[-1]])

    title = "Hand-off views"
    text = [title, "=" * len(title), "",
            f"Written from commit ``{commit}`` ({state}). Each view was written by ``make handoff`` from the "
            "layout stage and file named in its row. The top's views were written with the lane's own views "
            "in this table standing for its eight instances.", ""]
    text += table(["Level", "View", "File", "Stage", "Source", "SHA-256"], rows)
    text += ["", "Checks", "------", ""]
    text += table(["Report", "Result"], checks)
    if changed:
        text += ["", "Tracked files changed since the commit:", ""]
        text += [f"- ``{line[3:]}``" for line in changed]
    with open(args.out, "w") as manifest:
        manifest.write("\n".join(text) + "\n")
    print(f"manifest: {len(rows)} views, {len(checks)} checks, commit {commit} ({state})")


if __name__ == "__main__":
    main()
