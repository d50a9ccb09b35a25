#!/usr/bin/env python3
"""Write a run-time copy of an SRAM Liberty file without its power groups."""

import re
import sys
from pathlib import Path

POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = ("cell_leakage_power",)


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"group at offset {start} is not closed")


def strip(text):
    removed = 0
    group = re.compile(r"^[ \t]*(?:%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS), re.M)
    while match := group.search(text):
        end = group_end(text, match.start())
        if text[end:end + 1] == "\n":
            end += 1
        text = text[:match.start()] + text[end:]
        removed += 1

    attribute = re.compile(r"^[ \t]*(?:%s)\s*:[^;]*;[ \t]*\n" % "|".join(POWER_ATTRIBUTES), re.M)
    text, count = attribute.subn("", text)
    removed += count
    return text, removed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_sram_power.py SOURCE.lib COPY.lib")
    source, copy = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    if text.count("{") != text.count("}"):
        sys.exit(f"{source}: braces do not balance")
    if not re.search(r"^\s*cell\s*\(", text, re.M):
        sys.exit(f"{source}: no cell group")

    stripped, removed = strip(text)

    # a copy that still holds power, or lost none, means the source is not what we expect
    if removed == 0:
        sys.exit(f"{source}: no power group found")
    left = [name for name in POWER_GROUPS + POWER_ATTRIBUTES if re.search(rf"\b{name}\b", stripped)]
    if left:
        sys.exit(f"{source}: still holds {', '.join(left)}")

    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(stripped)
    print(f"{copy}: {removed} power groups and attributes removed from {source.name}")


if __name__ == "__main__":
    main()
