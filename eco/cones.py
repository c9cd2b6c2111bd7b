"""Changed registers of a resynthesized netlist and the input cones to copy into a routed database.

A register is changed when the function of its D pin differs from that of the register of the same name
in the released netlist, or when the released netlist has no register of that name. Synthesis
restructures logic around a change, so functions are compared, not cells: both netlists are simulated
bit-parallel on the same random values of register outputs, macro outputs and ports, which are
matched by name, in rounds of different bias. A difference that no round excites is missed, which the
equivalence proofs of the finished layout then find. The cones of the changed registers are written as a Tcl file of
cells, nets and pin connections for the layout stage.

A net of a new cone whose values equal those of a combinational net of the released netlist in every
round, or their complement, is taken from the released logic (through a new inverter for the
complement), and its cone is not walked further. The layout stage looks up the released net by its
driving cell and pin, since repair renames nets but keeps cell names, and copies the new net's own cone
where the database no longer has that cell. A net that is nearly constant in some round says little
about its function, so only nets that take both values in at least --lanes lanes of every biased round
may match. The equivalence proofs of the finished layout are the check of every match.
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

FUNCTION = re.compile(r"(x\d+(p\d+)?f?)?_ASAP7_75t_\w+$")
STEM = re.compile(r"x[p0-9]+f?_ASAP7_75t_\w+$")
INVERTER = "INVx1_ASAP7_75t_R"
PASSING = re.compile(r"^(INV|BUF)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG|fakeram|dir_bank)")


def read_library(paths):
    """Output pins of every cell in Liberty files and their functions, as {cell: {pin: function}}."""
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = None
            pin = None
            direction = None
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    direction = match.group(1)
                    if direction == "output":
                        outputs[cell].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin and direction == "output":
                    outputs[cell][pin] = match.group(1)
    return outputs


def python_function(text):
    """A Liberty function as a Python expression over pin names, with MASK for the constant 1."""
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    return compile(f"({text}) & MASK", "<liberty>", "eval")


def read_netlist(path):
    """Ports and cells of a flat structural netlist: (inputs, outputs, {name: (master, {pin: net})})."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    inputs, outputs, cells = set(), set(), {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            if statement.startswith("endmodule"):
                break
            continue
        words = statement.split()
        if words[0] in ("input", "output"):
            width = re.match(r"(input|output)\s+\[(\d+):(\d+)\]\s+(.*)", statement)
            names = (width.group(4) if width else statement.split(None, 1)[1]).replace(",", " ").split()
            target = inputs if words[0] == "input" else outputs
            for name in names:
                if width:
                    high, low = int(width.group(2)), int(width.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        target.add(f"{name}[{bit}]")
                else:
                    target.add(name)
            continue
        if words[0] == "assign":
            raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            bits = expand(net)
            if len(bits) == 1 and not net.startswith("{"):
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        cells[name.lstrip("\\")] = (master, pins)
    return inputs, outputs, cells


def expand(net):
    """Bits of a connection, most significant first."""
    net = net.strip()
    if net.startswith("{"):
        return [bit for part in net[1:-1].split(",") for bit in expand(part)]
    match = re.match(r"^(\\?\S+?)\[(\d+):(\d+)\]$", net)
    if match:
        name, high, low = match.group(1).lstrip("\\"), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [net.lstrip("\\").strip()] if net else []


class Netlist:
    def __init__(self, path, directions):
        self.inputs, self.outputs, self.cells = read_netlist(path)
        self.driver = {}
        self.directions = directions
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise ValueError(f"{path}: no Liberty view of {master} ({name})")
            for pin, net in pins.items():
                if self.output(master, pin):
                    self.driver[net] = (name, pin)
        self.memo = {}
        self.memos = {}
        self.compiled = {}
        self.depths = {}

    def round_memo(self, leaves):
        """Net values of one round, kept between calls."""
        return self.memos.setdefault(id(leaves), {})

    def output(self, master, pin):
        return pin in self.directions[master] or pin.split("[")[0] in self.directions[master]

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def leaf(self, net):
        """Reference of a net that is not driven by combinational logic, or None."""
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            raise ValueError(f"net {net} has no driver")
        name, pin = self.driver[net]
        if self.sequential(name):
            return ("register", name, pin)
        return None

    def values(self, net, leaves, mask):
        """Value of a net under the leaves' random values, as an integer of bit lanes."""
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            leaf = self.leaf(current)
            if leaf:
                self.memo[current] = leaves(leaf)
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = {p: n for p, n in pins.items() if not self.output(master, p)}
            if not expanded:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs.values() if n not in self.memo)
                continue
            function = self.directions[master].get(pin)
            if function is None:
                raise ValueError(f"{master}/{pin} has no function")
            if function not in self.compiled:
                self.compiled[function] = python_function(function)
            scope = {p: self.memo[n] for p, n in inputs.items()}
            scope["MASK"] = mask
            self.memo[current] = eval(self.compiled[function], {}, scope)
        return self.memo[net]

    def depth(self, net):
        """Gates between a net and its leaves, on the longest path."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.depths:
                stack.pop()
                continue
            if self.leaf(current):
                self.depths[current] = 0
                stack.pop()
                continue
            master, pins = self.cells[self.driver[current][0]]
            inputs = [n for p, n in pins.items() if not self.output(master, p)]
            waiting = [n for n in inputs if n not in self.depths]
            if waiting:
                stack.extend(waiting)
                continue
            self.depths[current] = 1 + max((self.depths[n] for n in inputs), default=0)
            stack.pop()
        return self.depths[net]

    def cone(self, net, cells, stop=lambda net: False):
        """Combinational cells of the cone that drives a net, added to a set, short of the nets that stop
        returns true for."""
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) or stop(current):
                continue
            name, _ = self.driver[current]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.cells[name]
            stack.extend(n for p, n in pins.items() if not self.output(master, p))

    def sinks(self):
        """Every input pin of a sequential cell and every output port, as {(cell, pin): net}."""
        sinks = {}
        for name, (master, pins) in self.cells.items():
            if self.sequential(name):
                for pin, net in pins.items():
                    if not self.output(master, pin):
                        sinks[(name, pin)] = net
        for port in self.outputs:
            sinks[("port", port)] = port
        return sinks


def bus_name(cell):
    """Cell name without its bit index and register suffix."""
    name = cell.split("$", 1)[0]
    return name.rsplit("[", 1)[0] if name.endswith("]") else name


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="cones for the layout stage")
    parser.add_argument("--report", required=True, help="changed registers and cone sizes")
    parser.add_argument("--lanes", type=int, default=256,
                        help="lanes of each value that a net must take in every biased round to be reused")
    parser.add_argument("--copy-all", action="store_true", help="copy the whole cones, reusing no released net")
    args = parser.parse_args()

    directions = read_library(args.lib)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)

    if old.inputs != new.inputs or old.outputs != new.outputs:
        sys.exit("cones: the ports differ between the netlists")
    old_sinks, new_sinks = old.sinks(), new.sinks()

    # random values of the leaves, in rounds of different bias, the same in both netlists
    lanes = 1 << 17
    mask = (1 << lanes) - 1
    rounds = []
    # a bias of 2^-n takes the AND of n random words, its complement their OR
    for words, combine in ((1, "and"), (3, "and"), (3, "or"), (5, "and"), (5, "or")):
        values = {}

        def leaves(leaf, values=values, words=words, combine=combine):
            if leaf not in values:
                generator = random.Random(repr((leaf, words, combine)))
                word = generator.getrandbits(lanes)
                for _ in range(words - 1):
                    other = generator.getrandbits(lanes)
                    word = word & other if combine == "and" else word | other
                values[leaf] = word
            return values[leaf]
        rounds.append(leaves)

    biased = list(rounds)
    events = {}

    def differs(new_net, old_net, module=""):
        for leaves in rounds:
            new.memo, old.memo = new.round_memo(leaves), old.round_memo(leaves)
            difference = new.values(new_net, leaves, mask) ^ old.values(old_net, leaves, mask)
            if difference:
                lane = (difference & -difference).bit_length() - 1
                events.setdefault(module, (leaves, lane))
                return True
        return False

    def neighbourhood(source, lane):
        """A round around one lane that showed a change: its leaf values, each flipped at 1/16."""
        values = {}

        def leaves(leaf):
            if leaf not in values:
                generator = random.Random(repr((leaf, lane, "near")))
                flips = generator.getrandbits(lanes)
                for _ in range(3):
                    flips &= generator.getrandbits(lanes)
                values[leaf] = (mask if source(leaf) >> lane & 1 else 0) ^ flips
            return values[leaf]
        return leaves

    # registers, macros and outputs whose inputs changed
    added, changed, other = [], [], []
    for (cell, pin), net in sorted(new_sinks.items()):
        if cell != "port" and cell not in old.cells:
            if cell not in added:
                added.append(cell)
            continue
        if (cell, pin) not in old_sinks:
            other.append(f"{cell}/{pin} is new on a released cell")
            continue
        register = cell != "port" and pin == "D" and new.cells[cell][0].startswith("DFF")
        if differs(net, old_sinks[(cell, pin)], bus_name(cell)):
            if register:
                changed.append(cell)
            else:
                other.append(f"{cell}/{pin} changed")

    # A change that only a rare input pattern shows, such as one more word in an address decode, is
    # looked for again around the lanes where a change was seen, so that the other registers that it
    # reaches show it too. One round is taken for every changed bus, because the other bits of a bus
    # that loads on the new pattern differ only where their old value differs from the new one.
    rounds = [neighbourhood(source, lane) for source, lane in list(events.values())[:24]]
    for (cell, pin), net in sorted(new_sinks.items()):
        if cell in added or cell in changed or (cell, pin) not in old_sinks:
            continue
        if differs(net, old_sinks[(cell, pin)]):
            if cell != "port" and pin == "D" and new.cells[cell][0].startswith("DFF"):
                changed.append(cell)
            else:
                other.append(f"{cell}/{pin} changed")
    removed = [cell for cell in old.cells if old.sequential(cell) and cell not in new.cells]
    for cell in added:
        if not new.cells[cell][0].startswith("DFF"):
            other.append(f"{cell} ({new.cells[cell][0]}) is new and not a register")
    if removed:
        other.append("registers removed: " + " ".join(removed))
    if other:
        sys.exit("cones: the change reaches more than register inputs:\n  " + "\n  ".join(other))

    every_round = biased + rounds

    def value(netlist, net, leaves):
        netlist.memo = netlist.round_memo(leaves)
        return netlist.values(net, leaves, mask)

    def varied(netlist, net):
        for leaves in biased:
            ones = value(netlist, net, leaves).bit_count()
            if min(ones, lanes - ones) < args.lanes:
                return False
        return True

    # Combinational nets of the released netlist by their values in the biased rounds. The release's
    # flow rewires inverters and buffers, and some that keep their names drive the other polarity in
    # the database, so such a driver is offered with the source of its input, which the layout stage
    # checks.
    released = {}
    if not args.copy_all:
        for net, (name, pin) in old.driver.items():
            if not old.sequential(name) and varied(old, net):
                key = tuple(hash(value(old, net, leaves)) for leaves in biased)
                released.setdefault(key, []).append(net)

    # released nets equal to a new one, or to its complement, in every round, those nearest the leaves first
    matches = {}
    inverted = set()

    def equal(net, flip):
        key = tuple(hash(value(new, net, leaves) ^ flip) for leaves in biased)
        return [candidate for candidate in released.get(key, [])
                if all(value(new, net, leaves) ^ flip == value(old, candidate, leaves) for leaves in every_round)]

    def match(net):
        if net not in matches:
            found = []
            if released and varied(new, net):
                found = equal(net, 0)
                if not found:
                    found = equal(net, mask)
                    if found:
                        inverted.add(net)
            found.sort(key=lambda candidate: (old.depth(candidate), candidate))
            matches[net] = found[:4]
        return matches[net]

    # cones of the changed and added registers, short of the nets that are reused
    cone = set()
    roots = changed + added
    for cell in roots:
        for pin, net in new.cells[cell][1].items():
            if pin != "CLK" and not new.output(new.cells[cell][0], pin):
                new.cone(net, cone, match)

    # every reused net with its own cone, for a copy where the database lacks the released cells
    reused = {}
    pending = [net for name in sorted(cone) for pin, net in new.cells[name][1].items()
               if not new.output(new.cells[name][0], pin)]
    pending += [net for name in roots for pin, net in new.cells[name][1].items() if pin != "CLK"]
    while pending:
        net = pending.pop()
        if net in reused or new.leaf(net) or not match(net):
            continue
        cells = {new.driver[net][0]}
        master, pins = new.cells[new.driver[net][0]]
        for pin, source in pins.items():
            if not new.output(master, pin):
                new.cone(source, cells, match)
        reused[net] = sorted(cells)
        pending += [source for name in cells for pin, source in new.cells[name][1].items()
                    if not new.output(new.cells[name][0], pin)]

    def reference(net, output=False):
        leaf = new.leaf(net)
        if leaf and leaf[0] == "port":
            return f"port {tcl_word(net)}"
        if leaf:
            return f"register {tcl_word(leaf[1])} {leaf[2]}"
        if net in reused and not output:
            return f"reuse {tcl_word(net)}"
        return f"net {tcl_word(args.prefix + net)}"

    def cell_line(name):
        master, pins = new.cells[name]
        connections = " ".join(f"{{{pin} {reference(net, new.output(master, pin))}}}"
                               for pin, net in sorted(pins.items()))
        return f"{{{args.prefix}{name} {master} {{{connections}}}}}"

    lines = [f"# generated by eco/cones.py from {args.new} against {args.old}"]
    lines.append("set eco_cells {")
    for name in sorted(cone):
        lines.append(f"    {cell_line(name)}")
    lines.append("}")
    # a reused net, the name of its copy, its released drivers as cell, pin, cell kind and the source of
    # an inverter's or buffer's input, whether it is their complement, and the cells of its copy
    if INVERTER not in directions:
        sys.exit(f"cones: no Liberty view of {INVERTER}")
    lines.append(f"set eco_inverter {INVERTER}")
    def source(cell):
        master, pins = old.cells[cell]
        if not PASSING.match(master):
            return "{}"
        net = pins["A"]
        leaf = old.leaf(net)
        if leaf and leaf[0] == "port":
            return f"{{port {tcl_word(net)}}}"
        if leaf:
            return f"{{{tcl_word(leaf[1])} {leaf[2]}}}"
        return f"{{{tcl_word(old.driver[net][0])} {old.driver[net][1]}}}"

    lines.append("set eco_reused {")
    for net in sorted(reused):
        drivers = " ".join(f"{{{tcl_word(old.driver[candidate][0])} {old.driver[candidate][1]} "
                           f"{STEM.sub('', old.cells[old.driver[candidate][0]][0])} "
                           f"{source(old.driver[candidate][0])}}}"
                           for candidate in matches[net])
        copy = " ".join(cell_line(name) for name in reused[net])
        lines.append(f"    {{{tcl_word(net)} {tcl_word(args.prefix + net)} {{{drivers}}} {int(net in inverted)} {{{copy}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name in added:
        master, pins = new.cells[name]
        connections = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in sorted(pins.items()) if pin != "CLK")
        clock = new.leaf(pins["CLK"])
        lines.append(f"    {{{tcl_word(name)} {master} {tcl_word(pins['CLK'])} {{{connections}}}}}")
        if not clock or clock[0] != "port":
            sys.exit(f"cones: new register {name} is not clocked from a port")
    lines.append("}")
    lines.append("set eco_changed {")
    for name in changed:
        lines.append(f"    {{{tcl_word(name)} {reference(new.cells[name][1]['D'])}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    masters = {}
    for name in cone:
        masters[new.cells[name][0]] = masters.get(new.cells[name][0], 0) + 1
    spare = set().union(*reused.values()) - cone if reused else set()
    report = [f"registers added {len(added)}", f"registers changed {len(changed)}", f"cone cells {len(cone)}",
              f"reused nets {len(reused)}", f"reused complements {len(inverted & set(reused))}",
              f"copy cells {len(spare)}"]
    report += [f"added {name}" for name in added]
    report += [f"changed {name}" for name in changed]
    report += [f"reused {net} {'~' if net in inverted else ''}"
               f"{' '.join('/'.join(old.driver[candidate]) for candidate in matches[net])}" for net in sorted(reused)]
    report += [f"cell {master} {count}" for master, count in sorted(masters.items())]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:6]))


if __name__ == "__main__":
    main()
