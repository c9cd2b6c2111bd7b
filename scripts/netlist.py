import re
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_instances(path):
    """Cell instances of each module of a structural netlist, as {module: [(master, name)]}."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    current = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            current = re.split(r"[\s(#]", statement.strip()[len("module"):].strip())[0]
            modules[current] = []
            words = words[1:]
            continue
        if words[0] == "endmodule":
            current = None
            words = words[1:]
            if not words:
                continue
        if current is None or words[0] in KEYWORDS:
            continue
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match:
            modules[current].append((match.group(1), match.group(2)))
    if not modules:
        raise ValueError(f"{path}: no module found")
    return modules


def read_sizes(lef_files):
    """Cell areas in um2 from the SIZE statements of LEF files."""
    sizes = {}
    for path in lef_files:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = float(words[1]) * float(words[3])
    return sizes


def standard_cells(instances):
    """Logic cells of the kit, without macros, partitions and physical-only cells."""
    return [(master, name) for master, name in instances if FLAVOUR.search(master) and not PHYSICAL.match(master)]
