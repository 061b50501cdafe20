#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

KITS = ("ihp", "sky130")
KIT_MODULES = ("mem_1p_512x64", "mem_2p_256x32", "clock_gate")
SOURCE_SUFFIXES = (".sv", ".svh", ".v", ".vh")


def strip_comments(text):
    # keep the line breaks, so that line numbers still hold
    return re.sub(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"',
                  lambda match: " " + "\n" * match.group(0).count("\n"), text, flags=re.S)


def read_list(path):
    entries = []
    for line in open(path):
        line = re.sub(r"//.*|#.*", "", line).strip()
        if line:
            entries.append(line)
    return entries


def kit_of(entry):
    match = re.match(r"rtl/kit/([^/]+)/(.+)$", entry)
    return (match.group(1), match.group(2)) if match else (None, entry)


def port_list(path, module):
    """The ANSI header of a module as (direction, type and range, name) rows."""
    text = strip_comments(open(path).read())
    match = re.search(r"\bmodule\s+%s\s*(#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;" % module, text, re.S)
    if not match:
        return None
    ports = []
    direction = kind = None
    for item in match.group(2).split(","):
        item = " ".join(item.split())
        if not item:
            continue
        declared = re.match(r"(input|output|inout)\s+(.*?)\s*(\w+)$", item)
        if declared:
            direction, kind = declared.group(1), declared.group(2)
            name = declared.group(3)
        elif re.match(r"\w+$", item) and direction:
            name = item
        else:
            return None
        ports.append((direction, re.sub(r"\s+", "", kind), name))
    return ports


def main():
    parser = argparse.ArgumentParser(description="holds kit-specific code to the kit wrappers")
    parser.add_argument("--root", default=".")
    parser.add_argument("--ihp-list", default="rtl/files_ihp.f")
    parser.add_argument("--sky130-list", default="rtl/files_sky130.f")
    parser.add_argument("--kit-models", action="append", default=[], help="glob of kit cell and macro models")
    parser.add_argument("--kit-prefix", action="append", default=[], help="name prefix of kit cells")
    args = parser.parse_args()

    problems = []

    def fail(rule, message):
        problems.append(f"{rule}: {message}")

    root = args.root
    lists = {}
    for kit, path in (("ihp", args.ihp_list), ("sky130", args.sky130_list)):
        try:
            lists[kit] = read_list(os.path.join(root, path))
        except OSError as error:
            print(f"onesource: FAIL: {error}")
            return 1
        if not lists[kit]:
            fail("lists", f"{path} is empty")

    # the file lists
    for kit, entries in lists.items():
        for entry in entries:
            if not os.path.isfile(os.path.join(root, entry)):
                fail("lists", f"{entry} of the {kit} list does not exist")
            named_kit, _ = kit_of(entry)
            if named_kit is not None and named_kit != kit:
                fail("lists", f"the {kit} list names {entry}")
    ihp = [kit_of(entry) for entry in lists["ihp"]]
    sky130 = [kit_of(entry) for entry in lists["sky130"]]
    if len(ihp) != len(sky130):
        fail("lists", f"the lists hold {len(ihp)} and {len(sky130)} files")
    for position, (left, right) in enumerate(zip(ihp, sky130)):
        if left[1] != right[1] or (left[0] is None) != (right[0] is None):
            fail("lists", f"entry {position + 1} differs: {lists['ihp'][position]} and {lists['sky130'][position]}")
    for kit in KITS:
        listed = sorted(name for named_kit, name in (ihp if kit == "ihp" else sky130) if named_kit == kit)
        wanted = sorted(f"{module}.sv" for module in KIT_MODULES)
        if listed != wanted:
            fail("lists", f"the {kit} list takes {', '.join(listed) or 'nothing'} from rtl/kit/{kit}/")

    # the kit folders
    kit_folder = os.path.join(root, "rtl", "kit")
    folders = sorted(name for name in os.listdir(kit_folder)) if os.path.isdir(kit_folder) else []
    if folders != sorted(KITS):
        fail("folders", f"rtl/kit/ holds {', '.join(folders) or 'nothing'}")
    ports = {}
    for kit in KITS:
        folder = os.path.join(kit_folder, kit)
        files = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
        wanted = sorted(f"{module}.sv" for module in KIT_MODULES)
        if files != wanted:
            fail("folders", f"rtl/kit/{kit}/ holds {', '.join(files) or 'nothing'}")
        for module in KIT_MODULES:
            path = os.path.join(folder, f"{module}.sv")
            if not os.path.isfile(path):
                continue
            declared = re.findall(r"\bmodule\s+(\w+)", strip_comments(open(path).read()))
            if declared != [module]:
                fail("folders", f"rtl/kit/{kit}/{module}.sv declares {', '.join(declared) or 'no module'}")
            ports[kit, module] = port_list(path, module)
            if ports[kit, module] is None:
                fail("ports", f"the header of {module} in rtl/kit/{kit}/ can't be read")
    for module in KIT_MODULES:
        left, right = ports.get(("ihp", module)), ports.get(("sky130", module))
        if left and right and left != right:
            differ = [f"{' '.join(a)} against {' '.join(b)}" for a, b in zip(left, right) if a != b]
            if len(left) != len(right):
                differ.append(f"{len(left)} ports against {len(right)}")
            fail("ports", f"{module} has other ports on ihp than on sky130: {', '.join(differ)}")

    # kit cells outside the kit folders
    names = set()
    for pattern in args.kit_models:
        paths = glob.glob(pattern)
        if not paths:
            fail("cells", f"no kit models match {pattern}")
        for path in paths:
            names.update(re.findall(r"^\s*module\s+(\w+)", open(path, errors="replace").read(), re.M))
    if args.kit_models and not names:
        fail("cells", "the kit models name no cell")
    sources = []
    for folder, _, files in os.walk(os.path.join(root, "rtl")):
        sources += [os.path.join(folder, name) for name in files if name.endswith(SOURCE_SUFFIXES)]
    for entries in lists.values():
        sources += [os.path.join(root, entry) for entry in entries]
    for path in sorted(set(os.path.normpath(source) for source in sources)):
        relative = os.path.relpath(path, root)
        if relative.startswith(os.path.join("rtl", "kit") + os.sep) or not os.path.isfile(path):
            continue
        for number, line in enumerate(strip_comments(open(path).read()).splitlines(), 1):
            for word in re.findall(r"\b[A-Za-z_]\w*", line):
                if word in names or word.startswith(tuple(args.kit_prefix)):
                    fail("cells", f"{relative}:{number} names the kit cell {word}")

    for problem in problems:
        print(f"onesource: FAIL: {problem}")
    if problems:
        return 1
    print(f"onesource: PASS: {len(lists['ihp'])} files a list, kit code in "
          f"{len(KIT_MODULES)} wrappers, {len(names)} kit cells named nowhere else")
    return 0


if __name__ == "__main__":
    sys.exit(main())
