#!/usr/bin/env python3
# ============================================================================
# eco_cones.py  Fan-in cones that differ between two synthesised netlists
# ============================================================================

"""Find the registers whose next state the changed RTL changes, and write
their fan-in cones in the changed design's netlist as a Tcl patch for
flow/eco_patch.tcl.

    eco_cones.py OLD_RTL.json NEW_RTL.json BASE.v NEW.v CRITICAL.txt PATCH.tcl REPORT.txt

The two JSON files are the flattened RTL of the base and of the changed
design, as Yosys writes it after proc, flatten and memory_map. A register
bit has changed when the word-level cone of its D input differs. Cones are
compared on the RTL, because ABC maps the two netlists differently even
where the RTL is the same. The cones to copy are then taken from the
changed design's netlist (NEW.v), through combinational cells back to
register outputs, macro outputs, input ports and constants. Buffers count
as wires.

A cone stops early at a net whose function a net of the base's final
netlist (BASE.v) already has, and the patch reads that net. Candidates are
found by simulating both netlists on the same 16,384 random values of their
register outputs, ports and macro outputs, and each is then proved on every
value of the leaves that the two nets depend on. A candidate that depends
on more than 24 leaves is not used. Random values alone matched a net that
differs from the new one in a few leaf values, and the sign-off's
equivalence check failed on u_ibuf.prb. Nets that are 1 or 0 in fewer than
one value in 64 are not candidates, nor are the base nets listed in
CRITICAL.txt (flow/eco_slack.tcl), which lie on paths close to the setup
limit. The read data of u_ring.ring_out[7:5] depends on 24 leaves, and
with a limit of 20 its whole read multiplexer was copied and the base's
swept.

Trees of copied OR gates are rebuilt so that their latest inputs, by logic
depth with an input port counting as eight gates, enter the last gate.
"""

import glob
import gzip
import hashlib
import json
import os
import random
import re
import sys
import threading

# Names of new cells and nets, unique to each ECO on one database
PREFIX = os.environ.get("ECO_PREFIX", "eco")

sys.setrecursionlimit(200000)

REGISTER = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|ASSIGN$)")
TIE = {"TIEHIx1_ASAP7_75t_L": "1", "TIELOx1_ASAP7_75t_L": "0"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
WIDTH = 16384
MASK = (1 << WIDTH) - 1
RARE = WIDTH // 64
PROOF_LEAVES = 24


def register_name(name):
    """Register name without the cell-type suffix that synthesis appends."""
    return name.split("$")[0]


def db_name(name):
    """Instance name as OpenDB stores an escaped Verilog identifier."""
    return name.replace("[", "\\[").replace("]", "\\]")


def db_net(name):
    """Net name as OpenDB stores it: escaped identifiers keep their brackets escaped."""
    return db_name(name[1:]) if name.startswith("\\") else name


def functions():
    """Output pin functions of the kit's cells, as Python expressions."""
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    table = {}
    for path in sorted(glob.glob(os.path.join(library, "*_TT_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell[:cell.index(")")].strip().strip('"')
            for pin, function in re.findall(r'pin\s*\((\w+)\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', cell, re.S):
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                table.setdefault(name, {})[pin] = compile(expression, name, "eval")
    if not table:
        raise SystemExit(f"eco_cones: no cell functions in {library}")
    table["ASSIGN"] = {"Y": compile("v['A']", "ASSIGN", "eval")}
    return table


class Simulator:
    """Values of a netlist's nets on random leaf values, one bit per pattern.
    Given leaf values (a dict by leaf and their width), it uses those."""

    def __init__(self, netlist, table, leaves=None, width=WIDTH):
        self.netlist = netlist
        self.table = table
        self.memo = {}
        self.leaves = leaves
        self.mask = (1 << width) - 1

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] == "1" else 0
        if self.leaves is not None:
            return self.leaves[leaf]
        return random.Random(repr(leaf)).getrandbits(WIDTH)

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        if net is not None and net not in self.netlist.driver and net not in self.netlist.inputs \
                and not net.startswith("const:"):
            return 0
        leaf = self.netlist.leaf(net)
        if leaf is not None:
            result = self.leaf_value(leaf)
        else:
            name, pin = self.netlist.driver[net]
            master, connections = self.netlist.cells[name]
            if master not in self.table or pin not in self.table[master]:
                raise SystemExit(f"eco_cones: no function for {master}/{pin}")
            inputs = {p: self.value(n) for p, n in connections.items() if not self.netlist.is_output(master, p)}
            result = eval(self.table[master][pin], {}, {"v": inputs}) & self.mask
        self.memo[net] = result
        return result


class Rtl:
    """Flattened word-level RTL from Yosys JSON."""

    def __init__(self, path):
        module = json.load(open(path))["modules"]["bfc_slice"]
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, port, index)
        self.bit_name = {}
        self.bit_names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]), item[0])):
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index + offset}]"
                    self.bit_names.setdefault(bit, []).append(label)
                    if bit not in self.bit_name:
                        self.bit_name[bit] = label
        # A register bit is named after its flop's driver name where Yosys
        # gives one, as the netlist names the flop.
        for name, cell in self.cells.items():
            if cell["type"] == "$dff" and name.startswith("$driver$"):
                base = name[len("$driver$"):]
                bits = cell["connections"]["Q"]
                offset = module["netnames"].get(base, {}).get("offset", 0)
                for index, bit in enumerate(bits):
                    self.bit_name[bit] = base if len(bits) == 1 else f"{base}[{index + offset}]"
        self.inputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                self.inputs[bit] = f"{name}[{index}]"
        self.outputs = {name: port["bits"] for name, port in module["ports"].items()
                        if port["direction"] == "output"}
        self.memo = {}

    def aliases(self, label):
        """Every name of the register bit that label names."""
        for bit, name in self.bit_name.items():
            if name == label:
                return self.bit_names.get(bit, [label])
        return [label]

    def signature(self, bit):
        if isinstance(bit, str):
            return bit
        if bit in self.memo:
            return self.memo[bit]
        if bit not in self.driver:
            text = f"port {self.inputs[bit]}" if bit in self.inputs else "undriven"
        else:
            name, port, index = self.driver[bit]
            cell = self.cells[name]
            if cell["type"] == "$dff":
                text = f"register {self.bit_name[bit]}"
            elif not cell["type"].startswith("$"):
                text = f"block {name} {port} {index}"
            else:
                inputs = [f"{p}=" + ",".join(self.signature(b) for b in bits)
                          for p, bits in sorted(cell["connections"].items())
                          if cell["port_directions"].get(p) == "input"]
                parameters = sorted(cell["parameters"].items())
                text = f"{cell['type']} {parameters} {port}[{index}] " + " ".join(inputs)
        self.memo[bit] = hashlib.sha1(text.encode()).hexdigest()
        return self.memo[bit]

    def endpoints(self):
        """Register bit or port bit -> signature of what it takes in."""
        points = {}
        for name, cell in self.cells.items():
            if cell["type"] == "$dff":
                for q, d in zip(cell["connections"]["Q"], cell["connections"]["D"]):
                    points[("register", self.bit_name[q])] = self.signature(d)
            elif not cell["type"].startswith("$"):
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) == "input":
                        for index, bit in enumerate(bits):
                            points[("block", f"{name}/{port}[{index}]")] = self.signature(bit)
        for name, bits in self.outputs.items():
            for index, bit in enumerate(bits):
                label = name if len(bits) == 1 else f"{name}[{index}]"
                points[("port", label)] = self.signature(bit)
        return points


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        body = re.sub(r"\(\*.*?\*\)", "", body)
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.buses = set()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
                continue
            if words[0] == "wire":
                match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", words[1].strip())
                if match:
                    self.buses.add(match.group(3).lstrip("\\"))
                continue
            if words[0] == "assign":
                # A port tied to a net reads as a buffer between them
                target, source = [part.strip() for part in words[1].split("=")]
                self.cells[f"assign {target}"] = ("ASSIGN", {"A": self.net(source), "Y": self.net(target)})
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"eco_cones: {path}: unparsed statement: {statement[:80]}")
            master, name, pins = match.groups()
            name = name.lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                if net.startswith("{"):
                    bits = [part for part in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = self.net(bit)
                elif net.strip().lstrip("\\").split()[0] in self.buses:
                    raise SystemExit(f"eco_cones: {path}: bus {net} on {name}/{pin} not handled")
                else:
                    connections[pin] = self.net(net)
            self.cells[name] = (master, connections)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if net is None:
                    continue
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)

    def declare(self, direction, text):
        match = re.match(r"(?:\[(\d+):(\d+)\]\s*)?(\S+)", text.strip())
        high, low, name = match.groups()
        target = self.inputs if direction == "input" else self.outputs
        if high is None:
            target.add(name)
        else:
            for bit in range(int(low), int(high) + 1):
                target.add(f"{name}[{bit}]")

    @staticmethod
    def net(text):
        text = text.strip()
        if not text:
            return None
        if re.fullmatch(r"1'[hb]0", text):
            return "const:0"
        if re.fullmatch(r"1'[hb]1", text):
            return "const:1"
        if text.startswith("\\"):
            return "\\" + text[1:].strip()
        return re.sub(r"\s+", "", text)

    @staticmethod
    def is_output(master, pin):
        if master.startswith("fakeram") or master.startswith("fakeregfile"):
            return pin.startswith("rd_out") or pin.startswith("rdata_out")
        return pin in OUTPUT_PINS

    def kind(self, master):
        if REGISTER.match(master):
            return "register"
        if GATE.match(master):
            return "gate"
        if master.startswith("fake"):
            return "macro"
        if master in TIE:
            return "tie"
        if BUFFER.match(master):
            return "buffer"
        return "logic"

    def endpoints(self):
        """Endpoint key -> net that the endpoint reads."""
        points = {}
        for name, (master, connections) in self.cells.items():
            kind = self.kind(master)
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    continue
                if kind == "register" and pin == "D":
                    points[("register", register_name(name), pin)] = net
                elif kind == "gate" and pin == "ENA":
                    points[("gate", name, pin)] = net
                elif kind == "macro" and pin not in ("clk", "rclk", "wclk"):
                    points[("macro", name, pin)] = net
        for port in self.outputs:
            points[("port", port, "")] = port
        return points

    def leaf(self, net):
        """Leaf description of a net, or None where the cone goes on."""
        if net is None:
            return ("const", "0")
        if net.startswith("const:"):
            return ("const", net[6:])
        if net not in self.driver:
            if net in self.inputs:
                return ("port", net)
            raise SystemExit(f"eco_cones: net {net} has no driver")
        name, pin = self.driver[net]
        master = self.cells[name][0]
        kind = self.kind(master)
        if kind == "register":
            return ("register", register_name(name), pin)
        if kind == "macro":
            return ("macro", name, pin)
        if kind == "gate":
            return ("gate", name, pin)
        if kind == "tie":
            return ("const", TIE[master])
        return None

    def through(self, net):
        """Net behind any buffers."""
        while net in self.driver:
            name, _ = self.driver[net]
            master, connections = self.cells[name]
            if self.kind(master) != "buffer":
                break
            net = connections["A"]
        return net

    def support(self, net, memo):
        """Leaves that a net depends on, or None past PROOF_LEAVES."""
        if net in memo:
            return memo[net]
        memo[net] = None
        if net is None or (net not in self.driver and net not in self.inputs) or net.startswith("const:"):
            result = frozenset()
        else:
            leaf = self.leaf(net)
            if leaf is not None:
                result = frozenset() if leaf[0] == "const" else frozenset([leaf])
            else:
                name, _ = self.driver[net]
                master, connections = self.cells[name]
                result = frozenset()
                for pin, source in connections.items():
                    if self.is_output(master, pin):
                        continue
                    part = self.support(source, memo)
                    if part is None:
                        result = None
                        break
                    result = result | part
                    if len(result) > PROOF_LEAVES:
                        result = None
                        break
        memo[net] = result
        return result

    def cone(self, net, cells, stop):
        """Add the logic cells behind net to cells, in order from the leaves,
        up to leaves and to nets for which stop is true."""
        net = self.through(net)
        if self.leaf(net) is not None or stop(net):
            return
        name, _ = self.driver[net]
        if name in cells:
            return
        master, connections = self.cells[name]
        for pin, source in sorted(connections.items()):
            if not self.is_output(master, pin):
                self.cone(source, cells, stop)
        cells[name] = True


OR_GATES = {2: "OR2x2_ASAP7_75t_L", 3: "OR3x1_ASAP7_75t_L", 4: "OR4x1_ASAP7_75t_L", 5: "OR5x1_ASAP7_75t_L"}
OR_PINS = "ABCDE"
PORT_DEPTH = 8


def rebalance(netlist, cells, roots):
    """Flatten trees of copied OR gates whose inner outputs have one load,
    and rebuild each so that its latest inputs enter the last gate.
    Synthesis without input delays put the framing condition that follows
    smp_valid at the deepest of four ORs. Returns the number of trees."""
    depth_memo = {}

    def depth(net):
        net = netlist.through(net)
        if net in depth_memo:
            return depth_memo[net]
        depth_memo[net] = 0
        leaf = netlist.leaf(net)
        if leaf is not None:
            result = PORT_DEPTH if leaf[0] == "port" else 0
        else:
            name, _ = netlist.driver[net]
            master, connections = netlist.cells[name]
            result = 1 + max((depth(source) for pin, source in connections.items()
                              if not netlist.is_output(master, pin)), default=0)
        depth_memo[net] = result
        return result

    def is_or(name):
        return name in cells and re.match(r"^OR[2-5]x", netlist.cells[name][0]) is not None

    loads = {}
    for name in cells:
        master, connections = netlist.cells[name]
        for pin, net in connections.items():
            if not netlist.is_output(master, pin):
                loads.setdefault(netlist.through(net), []).append(name)
    for net in roots.values():
        loads.setdefault(netlist.through(net), []).append("root")

    def inputs_of(name):
        master, connections = netlist.cells[name]
        return [connections[pin] for pin in sorted(connections) if not netlist.is_output(master, pin)]

    def output_of(name):
        master, connections = netlist.cells[name]
        return next(net for pin, net in connections.items() if netlist.is_output(master, pin))

    def mergeable(net):
        net = netlist.through(net)
        if net not in netlist.driver:
            return None
        name, _ = netlist.driver[net]
        if is_or(name) and len(loads.get(net, [])) == 1:
            return name
        return None

    def has_or_parent(name):
        users = loads.get(netlist.through(output_of(name)), [])
        return len(users) == 1 and users[0] != "root" and is_or(users[0])

    trees = 0
    for top in [name for name in cells if is_or(name) and not has_or_parent(name)]:
        members = [top]
        leaves = []
        stack = inputs_of(top)
        while stack:
            net = stack.pop(0)
            inner = mergeable(net)
            if inner is not None:
                members.append(inner)
                stack.extend(inputs_of(inner))
            else:
                leaves.append(net)
        if len(members) < 2:
            continue
        leaves.sort(key=depth)
        latest = depth(leaves[-1])
        late = [net for net in leaves if depth(net) >= latest - 1]
        early = [net for net in leaves if depth(net) < latest - 1]
        if not early or len(late) > 3:
            continue
        for name in members:
            del cells[name]
        out = output_of(top)

        def gate(ins, target=None):
            number = len([name for name in netlist.cells if name.startswith("balance_")])
            name = f"balance_{number}"
            net = target if target is not None else f"balance_net_{number}"
            connections = {OR_PINS[index]: source for index, source in enumerate(ins)}
            connections["Y"] = net
            netlist.cells[name] = (OR_GATES[len(ins)], connections)
            netlist.driver[net] = (name, "Y")
            cells[name] = True
            return net

        while len(early) > 1:
            early = [gate(early[index:index + 4]) if len(early[index:index + 4]) > 1 else early[index]
                     for index in range(0, len(early), 4)]
        gate(early + late, out)
        trees += 1
    return trees


def main():
    if len(sys.argv) != 8:
        raise SystemExit("usage: eco_cones.py OLD_RTL.json NEW_RTL.json BASE.v NEW.v CRITICAL.txt PATCH.tcl REPORT.txt")
    old_points = Rtl(sys.argv[1]).endpoints()
    new_rtl = Rtl(sys.argv[2])
    new_points = new_rtl.endpoints()
    old = Netlist(sys.argv[3])
    new = Netlist(sys.argv[4])

    # Endpoints whose cone the RTL change touches
    removed = sorted(set(old_points) - set(new_points))
    if removed:
        raise SystemExit(f"eco_cones: endpoints removed by the change: {removed[:10]}")
    touched = sorted(key for key in new_points
                     if key not in old_points or new_points[key] != old_points[key])
    unsupported = [key for key in touched if key[0] != "register"]
    if unsupported:
        raise SystemExit(f"eco_cones: only registers can change, not {unsupported[:10]}")

    # Their registers in the netlists
    gate_points = new.endpoints()
    old_gate_points = old.endpoints()
    added = []
    changed = []
    unmapped = []
    for _, label in touched:
        key = ("register", label, "D")

        # A flop that drives a submodule's output port, such as the second
        # stage of a synchronizer, takes that port's name in the netlist.
        if key not in gate_points:
            for alias in new_rtl.aliases(label):
                if ("register", alias, "D") in gate_points:
                    key = ("register", alias, "D")
                    break
        if key not in gate_points:
            unmapped.append(label)
        elif key in old_gate_points:
            changed.append(key)
        else:
            added.append(key)
    extra = sorted(key for key in gate_points if key[0] == "register" and key not in old_gate_points
                   and key not in added)
    if extra:
        raise SystemExit(f"eco_cones: registers new in the netlist but not in the RTL's change: {extra[:10]}")

    # Registers of the new netlist by name
    new_registers = {}
    for name, (master, connections) in new.cells.items():
        if new.kind(master) == "register":
            new_registers[register_name(name)] = (name, master, connections)
    old_registers = {register_name(name): name for name, (master, _) in old.cells.items()
                     if old.kind(master) == "register"}

    # Base nets by their simulated function
    table = functions()
    base_values = Simulator(old, table)
    new_values = Simulator(new, table)
    critical = set(open(sys.argv[5]).read().split())
    index = {}
    for net, (name, _) in sorted(old.driver.items()):
        kind = old.kind(old.cells[name][0])
        if kind not in ("logic", "buffer") or db_net(net) in critical:
            continue
        value = base_values.value(net)
        ones = bin(value).count("1")
        if RARE <= ones <= WIDTH - RARE:
            rank = (kind == "buffer", name.startswith("hold"), net)
            if value not in index or rank < index[value][0]:
                index[value] = (rank, net)
    reused = {}
    inverted = {}
    rejected = []
    checked = set()
    new_support = {}
    old_support = {}

    # Exact comparison of two nets on every value of their leaves
    def proved(net, base, invert):
        first = new.support(net, new_support)
        second = old.support(base, old_support)
        if first is None or second is None or len(first | second) > PROOF_LEAVES:
            return False
        leaves = sorted(first | second, key=repr)
        width = 1 << len(leaves)
        patterns = {}
        for bit, leaf in enumerate(leaves):
            value = ((1 << (1 << bit)) - 1) << (1 << bit)
            length = 2 << bit
            while length < width:
                value |= value << length
                length *= 2
            patterns[leaf] = value
        one = Simulator(new, table, patterns, width).value(net)
        other = Simulator(old, table, patterns, width).value(base)
        return one == (other ^ ((1 << width) - 1) if invert else other)

    # A net whose complement the base has is read through a new inverter.
    def known(net):
        if net in reused or net in inverted:
            return True
        if net in checked:
            return False
        checked.add(net)
        value = new_values.value(net)
        for candidate, invert in ((value, False), (value ^ MASK, True)):
            if candidate not in index:
                continue
            base = index[candidate][1]
            if not proved(net, base, invert):
                rejected.append((net, base))
                continue
            (inverted if invert else reused)[net] = base
            return True
        return False

    cells = {}
    roots = {}
    points = new.endpoints()
    for key in added + changed:
        new.cone(points[key], cells, known)
        roots[key] = new.through(points[key])

    # Late inputs of OR trees
    balanced = rebalance(new, cells, roots)

    # Net references for the patch
    internal = {}

    def reference(net):
        net = new.through(net)
        if net in reused:
            return f"net {{{db_net(reused[net])}}}"
        leaf = new.leaf(net)
        if leaf is None:
            if net not in internal:
                internal[net] = f"{PREFIX}_net_{len(internal)}"
            return f"new {internal[net]}"
        if leaf[0] == "const":
            return f"const {leaf[1]}"
        if leaf[0] == "port":
            return f"port {{{leaf[1]}}}"
        if leaf[0] == "register":
            base = leaf[1]
            if base in old_registers:
                return f"pin {{{db_name(old_registers[base])}}} {leaf[2]}"
            return f"pin {{{db_name(new_registers[base][0])}}} {leaf[2]}"
        if leaf[0] == "macro":
            return f"pin {{{db_name(leaf[1])}}} {leaf[2]}"
        raise SystemExit(f"eco_cones: a cone reads a clock gate output: {leaf}")

    lines = [
        "# Generated by flow/eco_cones.py from the netlists of the base and of the",
        "# changed RTL. Each line calls a procedure of flow/eco_patch.tcl.",
        "",
    ]
    added_registers = [key for key in added if key[0] == "register"]
    for key in added_registers:
        name, master, connections = new_registers[key[1]]
        clock = connections["CLK"]
        module = key[1].rsplit(".", 1)[0]
        siblings = sorted(db_name(old_registers[base]) for base, (other, _, pins) in new_registers.items()
                          if base in old_registers and pins.get("CLK") == clock
                          and base.rsplit(".", 1)[0] == module)

        # A new submodule, such as a synchronizer, has no base registers of
        # its own: take those of the same clock in the enclosing module.
        while not siblings and "." in module:
            module = module.rsplit(".", 1)[0]
            siblings = sorted(db_name(old_registers[base]) for base, (other, _, pins) in new_registers.items()
                              if base in old_registers and pins.get("CLK") == clock
                              and base.startswith(module + "."))
        if not siblings:
            raise SystemExit(f"eco_cones: new register {name} has no register of its clock in its module")
        listed = " ".join(f"{{{sibling}}}" for sibling in siblings)
        lines.append(f"eco_register {{{db_name(name)}}} {master} {{{listed}}}")
    for number, (net, base) in enumerate(sorted(inverted.items())):
        cell = f"{PREFIX}_inverter_{number}"
        internal[net] = f"{PREFIX}_net_{len(internal)}"
        lines.append(f"eco_cell {cell} INVx1_ASAP7_75t_L")
        lines.append(f"eco_connect {cell} A net {{{db_net(base)}}}")
        lines.append(f"eco_connect {cell} Y new {internal[net]}")
    for index, name in enumerate(cells):
        master, connections = new.cells[name]
        cell = f"{PREFIX}_cell_{index}"
        lines.append(f"eco_cell {cell} {master}")
        for pin, net in sorted(connections.items()):
            if new.is_output(master, pin):
                if net not in internal:
                    internal[net] = f"{PREFIX}_net_{len(internal)}"
                lines.append(f"eco_connect {cell} {pin} new {internal[net]}")
            else:
                lines.append(f"eco_connect {cell} {pin} {reference(net)}")
    for key in added + changed:
        if key[0] == "register":
            base = key[1]
            name = old_registers.get(base, new_registers[base][0])
            lines.append(f"eco_drive pin {{{db_name(name)}}} D {reference(roots[key])}")
        else:
            lines.append(f"eco_drive port {{{key[1]}}} {reference(roots[key])}")

    with open(sys.argv[6], "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(sys.argv[7], "w") as handle:
        handle.write(f"RTL endpoints: {len(new_points)} in the changed design, {len(old_points)} in the base\n")
        handle.write(f"RTL register bits touched: {len(touched)}\n")
        handle.write(f"register bits without a register in the netlist: {len(unmapped)}\n")
        for label in unmapped:
            handle.write(f"  {label}\n")
        handle.write(f"added: {len(added)}\n")
        for key in added:
            handle.write(f"  {' '.join(key)}\n")
        handle.write(f"changed: {len(changed)}\n")
        for key in changed:
            handle.write(f"  {' '.join(key)}\n")
        handle.write(f"base nets read in place of a cone: {len(set(reused.values()))}, "
                     f"through an inverter: {len(inverted)}, candidates not proved: {len(rejected)}\n")
        for net, base in rejected:
            handle.write(f"  {net} against {db_net(base)}\n")
        handle.write(f"OR trees rebuilt with their late inputs last: {balanced}\n")
        handle.write(f"cells copied: {len(cells)}\n")
        counts = {}
        for name in cells:
            counts[new.cells[name][0]] = counts.get(new.cells[name][0], 0) + 1
        for master, count in sorted(counts.items()):
            handle.write(f"  {master} {count}\n")
    print(f"eco_cones: {len(added)} endpoints added, {len(changed)} changed, {len(cells)} cells copied, "
          f"{len(set(reused.values()))} base nets read in place of their cones, {len(inverted)} through an inverter, "
          f"{len(rejected)} candidates not proved, {balanced} OR trees rebuilt")


if __name__ == "__main__":
    # The simulation recurses through the depth of the logic.
    threading.stack_size(512 * 1024 * 1024)
    failure = []

    def run():
        try:
            main()
        except BaseException as error:
            failure.append(error)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    if failure:
        raise failure[0]
