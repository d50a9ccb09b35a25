"""Streaming reader of the simulator's SAIF activity files."""

import re

HEADER = re.compile(r'^\((SAIFILE|SAIFVERSION "[^"]*"\)|DIRECTION "[^"]*"\)|DESIGN [^)]*\)|PROGRAM_NAME "[^"]*"\)'
                    r'|VENDOR "[^"]*"\)|VERSION "[^"]*"\)|DATE "[^"]*"\)|DIVIDER \S+ \)|TIMESCALE \d+ [munpf]?s\)'
                    r'|DURATION \d+\))$')
INSTANCE = re.compile(r"^\(INSTANCE (\S+)$")
SECTION = re.compile(r"^\((NET|PORT)$")
ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(TZ \d+\))? \(TX (\d+)\)(?: \(TB \d+\))? \(TC (\d+)\)"
                   r"(?: \(IG \d+\))?\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE (\d+) ([munpf]?s)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
SECONDS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class SaifError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Activity:
    """Walks one file. Each net entry comes with its instance path, names unescaped."""

    def __init__(self, path):
        self.path = path
        self.timescale_s = None
        self.duration = None

    @property
    def duration_s(self):
        if self.timescale_s is None or self.duration is None:
            raise SaifError(f"{self.path}: no TIMESCALE or DURATION")
        return self.timescale_s * self.duration

    def entries(self):
        """Yields (instance path as a tuple, net name, T0, T1, TX, TC)."""
        stack = []
        depth = 0
        in_section = False
        closed = False
        try:
            handle = open(self.path)
        except OSError as error:
            raise SaifError(f"{self.path}: {error.strerror}")
        with handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line:
                    continue
                if closed:
                    raise SaifError(f"{self.path}:{number}: text after the end of the file's group")
                entry = ENTRY.match(line) if in_section else None
                if entry:
                    name, low, high, unknown, toggles = entry.groups()
                    yield tuple(stack), unescape(name), int(low), int(high), int(unknown), int(toggles)
                    continue
                if line == ")":
                    if in_section:
                        in_section = False
                    elif stack:
                        stack.pop()
                    elif depth == 1:
                        closed = True
                    else:
                        raise SaifError(f"{self.path}:{number}: unbalanced ')'")
                    continue
                found = INSTANCE.match(line)
                if found and depth == 1 and not in_section:
                    stack.append(unescape(found.group(1)))
                    continue
                if SECTION.match(line) and stack and not in_section:
                    in_section = True
                    continue
                if depth == 0 and line == "(SAIFILE":
                    depth = 1
                    continue
                if depth == 1 and not stack and HEADER.match(line):
                    scale = TIMESCALE.match(line)
                    if scale:
                        self.timescale_s = int(scale.group(1)) * SECONDS[scale.group(2)]
                    length = DURATION.match(line)
                    if length:
                        self.duration = int(length.group(1))
                    continue
                raise SaifError(f"{self.path}:{number}: cannot read '{line[:80]}'")
        if not closed:
            raise SaifError(f"{self.path}: the file ends inside a group")
