#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_files.py : RTL file list of a design JSON
# ----------------------------------------------------------------------------
import json
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
WORD = re.compile(r"\b\w+\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


# Each module follows every module that it instantiates
def ordered(folders):
    defined, uses = {}, {}
    for folder in folders:
        for path in sorted(Path(folder).glob("*.sv")):
            text = COMMENT.sub("", path.read_text())
            names = MODULE.findall(text)
            if len(names) != 1:
                sys.exit(f"{path}: expected one module, found {len(names)}")
            defined[names[0]] = path.as_posix()
            uses[names[0]] = set(WORD.findall(MODULE.sub("", text)))

    placed, order = set(), []

    def place(name, trail):
        if name in placed:
            return
        if name in trail:
            sys.exit(f"instantiation loop through {name}")
        for used in sorted(uses[name] & defined.keys()):
            place(used, trail | {name})
        placed.add(name)
        order.append(defined[name])

    for folder in folders:
        for name, path in defined.items():
            if Path(path).parent == Path(folder):
                place(name, set())
    return order


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: design_files.py DESIGN.json FOLDER...")
    design, folders = sys.argv[1], sys.argv[2:]
    data = json.loads(Path(design).read_text())
    data["files"] = ordered(folders)
    Path(design).write_text(json.dumps(data, indent=2) + "\n")
    print(f"{design}: {len(data['files'])} files")


if __name__ == "__main__":
    main()
