"""Copy an activity file with every cell pin of the netlists given its net's activity.

The simulator lists the nets of each module and the pins of macros only, and the power analysis reads
activity by pin, so without this it would annotate under 1% of the pins."""

import argparse
import re
import sys
from pathlib import Path

from netlist import NetlistError, Parser
from saif import ENTRY, HEADER, INSTANCE, SECTION, SaifError, unescape

ESCAPED = re.compile(r"([^A-Za-z0-9_])")


def escape(name):
    return ESCAPED.sub(r"\\\1", name)


def cell_pins(modules):
    """For each module, its leaf cells as (escaped name, [(pin, net)]) and its hierarchical instances."""
    result = {}
    for name, module in modules.items():
        cells = []
        children = {}
        for instance in module.instances:
            if instance.cell in modules:
                children[instance.name] = instance.cell
                continue
            pins = []
            for pin, bits in instance.pins.items():
                if isinstance(pin, int):
                    raise NetlistError(f"{name}: {instance.name} connects pins by position")
                if len(bits) == 1 and not re.match(r"^\d*'", bits[0]):
                    pins.append((pin, bits[0]))
            cells.append((instance.name, escape(instance.name), pins))
        result[name] = (cells, children)
    return result


class Expander:
    def __init__(self, modules, top, output):
        self.modules = modules
        self.top = top
        self.output = output
        self.pins = 0
        self.missing = 0
        self.first_missing = None
        self.scopes = 0

    def close_scope(self, module, nets, seen):
        cells, _ = self.modules[module]
        for name, escaped, pins in cells:
            if name in seen:
                continue
            entries = []
            for pin, net in pins:
                activity = nets.get(net)
                if activity is None:
                    self.missing += 1
                    if self.first_missing is None:
                        self.first_missing = f"{module}: {name}/{pin} on {net}"
                    continue
                entries.append(f"({pin} {activity})\n")
            if entries:
                self.pins += len(entries)
                self.output.write(f"(INSTANCE {escaped}\n(NET\n{''.join(entries)})\n)\n")
        self.scopes += 1

    def run(self, path, scope):
        # Each frame is (module or None, its nets, child instance names seen in the file).
        stack = []
        in_section = False
        depth = 0
        with open(path) as source:
            for number, line in enumerate(source, 1):
                text = line.strip()
                if in_section:
                    entry = ENTRY.match(text)
                    if entry:
                        frame = stack[-1]
                        if frame[0] is not None:
                            frame[1][unescape(entry.group(1))] = text[len(entry.group(1)) + 2:-1]
                        self.output.write(line)
                        continue
                    if text == ")":
                        in_section = False
                        self.output.write(line)
                        continue
                    raise SaifError(f"{path}:{number}: cannot read '{text[:80]}'")
                found = INSTANCE.match(text)
                if found and depth == 1:
                    name = unescape(found.group(1))
                    module = None
                    if stack:
                        stack[-1][2].add(name)
                        parent = stack[-1][0]
                        if parent is not None:
                            module = self.modules[parent][1].get(name)
                    path_names = [frame[3] for frame in stack] + [name]
                    if module is None and "/".join(path_names) == scope:
                        module = self.top
                    stack.append((module, {}, set(), name))
                    self.output.write(line)
                    continue
                if SECTION.match(text) and stack:
                    in_section = True
                    self.output.write(line)
                    continue
                if text == ")":
                    if stack:
                        module, nets, seen, _ = stack.pop()
                        if module is not None:
                            self.close_scope(module, nets, seen)
                    elif depth == 1:
                        depth = 0
                    else:
                        raise SaifError(f"{path}:{number}: unbalanced ')'")
                    self.output.write(line)
                    continue
                if text == "(SAIFILE" and depth == 0:
                    depth = 1
                    self.output.write(line)
                    continue
                if depth == 1 and not stack and HEADER.match(text):
                    self.output.write(line)
                    continue
                if not text:
                    continue
                raise SaifError(f"{path}:{number}: cannot read '{text[:80]}'")
        if stack or depth:
            raise SaifError(f"{path}: the file ends inside a group")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", type=Path, help="the simulator's activity file")
    parser.add_argument("--netlists", type=Path, nargs="+", required=True)
    parser.add_argument("--top", required=True, help="module of the scope")
    parser.add_argument("--scope", required=True, help="instance path of the top in the file, such as tb/dut")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--scopes", type=int, required=True, help="module scopes expected, the top and its blocks")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlists:
            if not path.is_file():
                raise NetlistError(f"{path} is missing")
            modules.update(Parser(path).modules())
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in the netlists")
        pins = cell_pins(modules)
        temporary = arguments.out.with_name(arguments.out.name + ".new")
        with open(temporary, "w") as output:
            expander = Expander(pins, arguments.top, output)
            expander.run(arguments.activity, arguments.scope)
    except (NetlistError, SaifError, OSError) as error:
        print(f"FAIL power: {error}")
        return 1
    if expander.scopes != arguments.scopes:
        print(f"FAIL power: {expander.scopes} module scopes in {arguments.activity}, expected {arguments.scopes}")
        return 1
    temporary.rename(arguments.out)
    print(f"{arguments.out}: {expander.pins} cell pins in {expander.scopes} scopes, {expander.missing} pins on nets "
          f"that the file does not list" + (f" (first: {expander.first_missing})" if expander.missing else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
