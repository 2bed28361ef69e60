import os
import re
import subprocess
import sys
from collections import Counter

LIMIT_PCT = 25.0
CELL_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
SLVT_SUFFIX = "_ASAP7_75t_SL"
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
    "tri", "parameter", "localparam", "defparam", "genvar", "integer", "module",
}


def kit_classes():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    classes = {}
    for flavour in ("R", "L", "SL"):
        path = f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words and words[0] == "CLASS":
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                    master = None
    return classes


def identifier(text):
    return text[1:] if text.startswith("\\") else text


# Each module of a netlist is a level of its own when no other module
# instantiates it or it is named in BLOCKS. Other modules are walked into
# from the level that instantiates them.
def netlist_levels(path, classes):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        name = identifier(match.group(1))
        body = match.group(2).split(";", 1)[1] if ";" in match.group(2) else ""
        masters = Counter()
        for statement in body.split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(",
                             statement, flags=re.S)
            if found and found.group(1) not in KEYWORDS:
                masters[identifier(found.group(1))] += 1
        modules[name] = masters
    if not modules:
        raise ValueError(f"{path} holds no module")

    blocks = set(os.environ.get("BLOCKS", "prf_bank").split())
    instantiated = {master for masters in modules.values() for master in masters if master in modules}
    roots = [name for name in modules if name not in instantiated or name in blocks]

    def flatten(name, trail):
        if name in trail:
            raise ValueError(f"{path}: module {name} instantiates itself")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules and master not in blocks:
                for leaf, leaf_count in flatten(master, trail | {name}).items():
                    total[leaf] += count * leaf_count
            else:
                total[master] += count
        return total

    levels = []
    for root in roots:
        masters = flatten(root, frozenset())
        levels.append((root, {master: (classes.get(master, "none"), count) for master, count in masters.items()}))
    return levels


def database_levels(path, out):
    log = os.path.join(out, path.replace("/", "_") + ".log")
    with open(log, "w") as stream:
        status = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "flow/checks/slvt_share.tcl"],
            env=dict(os.environ, ODB=path), stdout=stream, stderr=subprocess.STDOUT).returncode
    level = None
    masters = {}
    with open(log) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["slvt_share:", "level"]:
                level = words[2]
            elif words[:2] == ["slvt_share:", "master"]:
                masters[words[2]] = (words[3].replace("_", " "), int(words[4]))
    if status != 0 or level is None:
        raise ValueError(f"openroad could not read {path} (see {log})")
    return [(level, masters)]


def main():
    paths = sys.argv[1:]
    if not paths:
        print("slvt_share: FAIL usage: flow/checks/slvt_share.sh ODB_OR_NETLIST...")
        return 1
    out = os.environ.get("OUT", "build/checks/slvt_share")
    os.makedirs(out, exist_ok=True)
    classes = kit_classes()

    failed = False
    figures = []
    for path in paths:
        try:
            if not os.path.isfile(path):
                raise ValueError(f"{path} does not exist")
            levels = database_levels(path, out) if path.endswith(".odb") else netlist_levels(path, classes)
        except (OSError, ValueError) as error:
            print(f"slvt_share: {error}")
            failed = True
            continue

        for level, masters in levels:
            cells = slvt = 0
            left_out = Counter()
            unknown = []
            for master, (kind, count) in masters.items():
                if kind in CELL_CLASSES:
                    cells += count
                    if master.endswith(SLVT_SUFFIX):
                        slvt += count
                elif kind == "none" and KIT_SUFFIX.search(master):
                    unknown.append(master)
                else:
                    left_out["macros and blocks" if kind in ("none", "BLOCK") else "fill, decap and tap"] += count
            note = ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "nothing"
            if unknown:
                print(f"slvt_share: {level} ({path}): masters not in the kit's LEF: {' '.join(sorted(unknown)[:5])}")
                failed = True
                continue
            if cells == 0:
                print(f"slvt_share: {level} ({path}): no standard cells")
                failed = True
                continue
            share = 100.0 * slvt / cells
            verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
            failed |= verdict == "FAIL"
            print(f"slvt_share: {level} ({path}): SLVT {slvt:,} of {cells:,} standard cells, {share:.1f}%, "
                  f"{verdict} (left out: {note})")
            figures.append(f"{level} {share:.1f}%")

    summary = ", ".join(figures) or "nothing measured"
    print(f"slvt_share: {'FAIL' if failed or not figures else 'PASS'} {summary} (limit {LIMIT_PCT:.0f}% at each level)")
    return 1 if failed or not figures else 0


if __name__ == "__main__":
    sys.exit(main())
