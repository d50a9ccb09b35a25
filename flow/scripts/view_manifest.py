"""Manifest of the hand-off views: every file with its size, SHA-256, commit and source."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    """HEAD, with a note when tracked files differ from it or untracked files exist."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changed = [line for line in status.splitlines() if not line.startswith("??")]
    untracked = [line for line in status.splitlines() if line.startswith("??")]
    if not changed and not untracked:
        return head
    return f"{head} (dirty: {len(changed)} changed, {len(untracked)} untracked)"


def read_sources(path):
    """Rows of file, source and note, and the commit line, of one level's sources file."""
    rows = []
    built_at = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("# commit "):
            built_at = line[len("# commit "):]
            continue
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: expected file, source and note separated by tabs")
        rows.append(fields)
    if built_at is None:
        sys.exit(f"{path}: no commit line")
    return built_at, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    subcommands = parser.add_subparsers(dest="command", required=True)
    subcommands.add_parser("commit", help="print the commit line of a level's sources file")
    write = subcommands.add_parser("write", help="write the manifest")
    write.add_argument("--views", required=True, help="folder that holds a folder of views for each level")
    write.add_argument("--sources", required=True, help="folder that holds LEVEL/sources.tsv for each level")
    write.add_argument("--levels", nargs="+", required=True)
    write.add_argument("--databases", nargs="+", default=[], help="source databases to list with their hashes")
    write.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "commit":
        print(f"# commit {commit()}")
        return

    views = Path(args.views)
    lines = ["# Kpalime-DM hand-off views. Paths are relative to this file's folder, except the sources,",
             "# which are relative to the repository. The commit is the one at which each level's views were written."]
    for database in args.databases:
        lines.append(f"# source {database}\t{Path(database).stat().st_size}\t{sha256(database)}")
    lines.append("file\tbytes\tsha256\tcommit\tsource\tnote")

    failed = False
    for level in args.levels:
        built_at, rows = read_sources(Path(args.sources) / level / "sources.tsv")
        listed = set()
        for name, source, note in rows:
            path = views / level / name
            if not path.is_file():
                print(f"{level}: {name} is listed but was not written")
                failed = True
                continue
            listed.add(name)
            lines.append(f"{level}/{name}\t{path.stat().st_size}\t{sha256(path)}\t{built_at}\t{source}\t{note}")
        for path in sorted((views / level).iterdir()):
            if path.name not in listed:
                print(f"{level}: {path.name} is not listed in its sources")
                failed = True
    if failed:
        sys.exit(1)
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
