#!/usr/bin/env python3
"""Functional ECO patch: the cones of the new netlist that the routed database lacks.

Both netlists are simulated on the same random values of their inputs and state (registers matched by name).
Registers, clock gate enables and macro pins whose next value differs are the changed points. Their fan-in in
the new netlist is copied back to the first nets whose values some net of the routed database already has,
and gates of the database that then drive nothing are removed. The result is an odb script, which the
equivalence proof of the final netlist against the patched RTL checks.
"""

import argparse
import json
import random
import re
import sys
import zlib

WIDTH = 32768
CHUNK = 1024
WEAK = 16

# state cells and macros: their outputs are free values, their inputs are compare points
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
DIODES = re.compile(r"sg13g2_(antenna|fill|decap)")


def read_liberty(path):
    cells = {}
    cell = pin = None
    group = []
    text = open(path).read()
    for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*);?', text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            group.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "functions": {}, "state": None})
            elif kind == "pin" and cell is not None and group[-2] == "cell":
                pin = name
            elif kind in ("ff", "latch") and cell is not None and group[-2] == "cell":
                cell["state"] = {"kind": kind}
        elif match.group(0) == "}":
            kind = group.pop()
            if kind == "cell":
                cell = None
            elif kind == "pin" and group[-1] == "cell":
                pin = None
        else:
            key, value = match.group(3), match.group(4).strip().strip('"')
            if cell is None:
                continue
            if pin is not None and group[-1] == "pin" and group[-2] == "cell":
                if key == "direction":
                    cell["pins"][pin] = value
                elif key == "function":
                    cell["functions"][pin] = value
                elif key == "clock_gate_enable_pin" or key == "clock_gate_test_pin":
                    cell["state"] = {"kind": "gate"}
            elif cell.get("state") and group[-1] in ("ff", "latch") and group[-2] == "cell":
                cell["state"][key] = value
    return cells


def compile_function(text, inputs):
    """A Liberty function as a Python expression over the pin values, with MASK for negation."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(MASK ^ %s)" % primary()
        if token == "(":
            value = disjunction()
            assert take() == ")"
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        else:
            if token not in inputs:
                raise KeyError(token)
            value = "v[%r]" % token
        while peek() == "'":
            take()
            value = "(MASK ^ %s)" % value
        return value

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    expression = disjunction()
    assert position == len(tokens), text
    return expression


def read_dump(path):
    ports, insts = {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port":
            ports[fields[1]] = (fields[2], fields[3])
        elif fields[0] == "inst":
            pins = dict(field.split("=", 1) for field in fields[3:])
            insts[fields[1]] = (fields[2], pins)
    return ports, insts


WITNESSES = []
WITNESS_COPIES = 64


def random_value(key, salt):
    """The same value for the same key in both netlists, in chunks of differing density, and after them the
    values of the proof's counterexamples, each in 64 copies with the other inputs at random."""
    generator = random.Random(zlib.crc32(key.encode()) + (salt << 32))
    value = 0
    for chunk in range(WIDTH // CHUNK):
        draw = [generator.getrandbits(CHUNK) for _ in range(4)]
        density = chunk % 5 if chunk < 5 else generator.randrange(5)
        bits = (draw[0], draw[0] & draw[1], draw[0] & draw[1] & draw[2] & draw[3], draw[0] | draw[1],
                draw[0] | draw[1] | draw[2] | draw[3])[density]
        value |= bits << (chunk * CHUNK)
    plain = key.replace("\\", "")
    for index, witness in enumerate(WITNESSES):
        if plain in witness:
            bits = (1 << WITNESS_COPIES) - 1 if witness[plain] else 0
        else:
            bits = generator.getrandbits(WITNESS_COPIES)
        value |= bits << (WIDTH + index * WITNESS_COPIES)
    return value


def read_witnesses(path):
    """Leaf values of the proof's counterexamples, with names as the database's dump keys them."""
    witnesses = []
    for witness in json.load(open(path)):
        leaves = {}
        for name, bit in witness.items():
            if ":" in name:
                inst, pin = name.rsplit(":", 1)
                leaves["state:%s:%s" % (inst, "Q" if pin == "q" else pin)] = bit
            else:
                leaves["port:" + name] = bit
        witnesses.append(leaves)
    return witnesses


def write_netlist(path, netlist, removed, added, rewired):
    """A flat netlist of a dump with the patch applied, without the scan outputs and the physical cells."""
    def name(text):
        text = text.replace("\\", "")
        return text if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", text) else "\\" + text + " "

    buses = {}
    port_nets = {}
    for port, (direction, net) in netlist.ports.items():
        if port.startswith("scan_out") or direction == "INOUT":
            continue
        match = re.fullmatch(r"(.*)\[(\d+)\]", port)
        base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        buses.setdefault(base, [direction, []])[1].append(bit)
        port_nets[net] = port
    insts = {inst: (master, dict(pins)) for inst, (master, pins) in netlist.insts.items() if inst not in removed}
    for inst, pin, net in rewired:
        insts[inst][1][pin] = net
    insts.update(added)

    def net_text(net):
        return port_nets[net] if net in port_nets else name(net)

    wires = set()
    for master, pins in insts.values():
        wires.update(net for net in pins.values() if net not in port_nets)
    with open(path, "w") as out:
        out.write("module %s(%s);\n" % (netlist.top, ", ".join(sorted(buses))))
        for base, (direction, bits) in sorted(buses.items()):
            width = "" if bits == [None] else "[%d:%d] " % (max(bits), min(bits))
            out.write("  %s %s%s;\n" % (direction.lower(), width, base))
        for net in sorted(wires):
            out.write("  wire %s;\n" % name(net))
        for net, port in sorted(port_nets.items()):
            if name(net) != port and port.split("[")[0] in buses and net in wires:
                out.write("  assign %s = %s;\n" % (port, name(net)))
        for inst, (master, pins) in sorted(insts.items()):
            if not pins:
                continue
            groups = {}
            for pin, net in pins.items():
                match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
                if match:
                    groups.setdefault(match.group(1), {})[int(match.group(2))] = net_text(net)
                else:
                    groups[pin] = net_text(net)
            connections = []
            for pin, value in sorted(groups.items()):
                if isinstance(value, dict):
                    bits = []
                    for bit in range(max(value), -1, -1):
                        if bit not in value:
                            open_net = name("%s/%s[%d]_open" % (inst, pin, bit))
                            out.write("  wire %s;\n" % open_net)
                            value[bit] = open_net
                        bits.append(value[bit])
                    value = "{" + ", ".join(bits) + "}"
                connections.append(".%s(%s)" % (pin, value))
            out.write("  %s %s (%s);\n" % (master, name(inst), ", ".join(connections)))
        out.write("endmodule\n")


class Netlist:
    def __init__(self, path, cells, constants, salt=0, top="dsc_part"):
        self.salt = salt
        self.top = top
        self.ports, self.insts = read_dump(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.values = {}
        for name, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("port", name)
            else:
                self.loads.setdefault(net, []).append(("port", name))
        for name, (master, pins) in self.insts.items():
            directions = cells.get(master, {}).get("pins", {})
            for pin, net in pins.items():
                direction = directions.get(pin, "output" if "DOUT" in pin else "input")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.values[net] = constants.get(name, None)
                if self.values[net] is None:
                    self.values[net] = random_value("port:" + name, self.salt)
        self.code = {}

    def is_state(self, master):
        cell = self.cells.get(master)
        return cell is None or cell["state"] is not None

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.code:
            cell = self.cells[master]
            inputs = [p for p, d in cell["pins"].items() if d == "input"]
            self.code[key] = eval("lambda v, MASK: " + compile_function(cell["functions"][pin], inputs))
        return self.code[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                raise KeyError("undriven net " + top)
            name, pin = source
            master, pins = self.insts[name]
            if self.is_state(master):
                self.values[top] = random_value("state:%s:%s" % (name, pin), self.salt)
                stack.pop()
                continue
            missing = [n for p, n in pins.items() if p != pin and self.cells[master]["pins"].get(p) == "input"
                       and n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[n] for p, n in pins.items() if self.cells[master]["pins"].get(p) == "input"}
            self.values[top] = self.function(master, pin)(inputs, MASK)
            stack.pop()
        return self.values[net]

    def compare_points(self):
        """Next state, clear and gate enables of the state cells, macro inputs and output ports."""
        points = {}
        for name, (master, pins) in self.insts.items():
            cell = self.cells.get(master)
            if cell is None:
                for pin, net in pins.items():
                    if "DOUT" not in pin and not pin.endswith("_CLK"):
                        points[("pin", name, pin)] = [(pin, net)]
                continue
            state = cell["state"]
            if state is None:
                continue
            if state["kind"] == "gate":
                points[("enable", name)] = [(pin, pins[pin]) for pin in ("GATE", "SCE") if pin in pins]
            else:
                points[("next", name)] = [("next_state", state.get("next_state"))]
                if "clear" in state:
                    points[("clear", name)] = [("clear", state["clear"])]
        for name, (direction, net) in self.ports.items():
            if direction == "OUTPUT" and not name.startswith("scan_out"):
                points[("port", name)] = [(name, net)]
        return points

    def point_value(self, key, point):
        kind = key[0]
        if kind in ("next", "clear"):
            master, pins = self.insts[key[1]]
            inputs = {p: self.value(n) for p, n in pins.items() if self.cells[master]["pins"].get(p) == "input"}
            text = point[0][1]
            return eval("lambda v, MASK: " + compile_function(text, list(inputs)))(inputs, MASK)
        if kind == "enable":
            value = 0
            for pin, net in point:
                value |= self.value(net)
            return value
        return self.value(point[0][1])


MASK = (1 << WIDTH) - 1


def trace(changed, new, new_points, resolve):
    rewires = []
    for key in changed:
        if key[0] == "next":
            rewires.append((key[1], "D", resolve(new.insts[key[1]][1]["D"])))
        else:
            for pin, new_net in new_points[key]:
                rewires.append((key[1], pin, resolve(new_net)))
    return rewires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("out")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1")
    parser.add_argument("--prefix", default="eco_logic")
    parser.add_argument("--witnesses", help="counterexamples of the last proof, as a JSON list of leaf values")
    parser.add_argument("--netlists", nargs=2, metavar=("PATCHED", "NEW"),
                        help="write the patched database's and the new netlist for a proof register by register")
    args = parser.parse_args()

    global MASK
    if args.witnesses:
        WITNESSES.extend(read_witnesses(args.witnesses))
    MASK = (1 << (WIDTH + WITNESS_COPIES * len(WITNESSES))) - 1

    cells = read_liberty(args.liberty)
    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = MASK if value == "1" else 0
    old = Netlist(args.old, cells, constants)
    new = Netlist(args.new, cells, constants)

    # changed points
    old_points = old.compare_points()
    new_points = new.compare_points()
    missing = sorted(set(new_points) - set(old_points))
    if missing:
        sys.exit("eco_cones: points of the new netlist that the database lacks: %s" % missing[:10])
    changed = []
    for key in sorted(new_points):
        if new.point_value(key, new_points[key]) != old.point_value(key, old_points[key]):
            changed.append(key)
    print("eco_cones: %d of %d points changed" % (len(changed), len(new_points)))
    for key in changed:
        if key[0] not in ("next", "enable"):
            sys.exit("eco_cones: a changed point of kind %s is not handled: %s" % (key[0], key))

    # signatures of the database's nets, logic drivers first and buffers after
    by_value = {}
    for net in old.driver:
        source = old.driver[net]
        if source[0] != "port":
            master = old.insts[source[0]][0]
            if DIODES.match(master) or master.startswith("sg13g2_tie"):
                continue
            rank = 1 if BUFFERS.match(master) else 0
        else:
            rank = 0
        value = old.value(net)
        weight = bin(value).count("1")
        if weight < WEAK or weight > WIDTH - WEAK:
            continue
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)

    # the cones, copied back to nets that the database has
    gates = {}
    nets = {}
    inverters = {}
    order = []

    def resolve(net):
        if net in nets:
            return nets[net]
        value = new.value(net)
        if net in refused:
            value = None
        if value in by_value:
            nets[net] = ("old", by_value[value][1])
            return nets[net]
        if value is not None and (MASK ^ value) in by_value:
            source = by_value[MASK ^ value][1]
            if source not in inverters:
                inverters[source] = "%s_inv_net_%d" % (args.prefix, len(inverters))
            nets[net] = ("inverted", source)
            return nets[net]
        source = new.driver.get(net)
        if source is None or source[0] == "port" or new.is_state(new.insts[source[0]][0]):
            sys.exit("eco_cones: net %s of the new netlist has no equal in the database" % net)
        name, pin = source
        master, pins = new.insts[name]
        nets[net] = ("new", "%s_net_%d" % (args.prefix, len(nets)))
        gates[name] = (master, {p: n for p, n in pins.items()})
        for p, n in pins.items():
            if p != pin:
                resolve(n)
        order.append(name)
        return nets[net]

    # every pair of nets taken as equal is checked again on fresh values; a pair that differs there is
    # never taken again, and the cones are traced anew
    checks = []
    for salt in (1, 2, 3):
        checks.append((Netlist(args.old, cells, constants, salt), Netlist(args.new, cells, constants, salt)))
    refused = set()
    while True:
        rewires = trace(changed, new, new_points, resolve)
        wrong = []
        for net, (kind, target) in nets.items():
            if kind == "new":
                continue
            for old_check, new_check in checks:
                value = new_check.value(net)
                if kind == "inverted":
                    value ^= MASK
                if old_check.value(target) != value:
                    wrong.append((net, target))
                    break
        if not wrong:
            break
        print("eco_cones: %d pairs differ on fresh values and are traced further" % len(wrong))
        for net, target in wrong:
            refused.add(net)
        gates.clear()
        nets.clear()
        inverters.clear()
        order.clear()

    # gates of the database that drive nothing once the pins are moved
    loads = {net: list(items) for net, items in old.loads.items()}
    for inst, pin, _ in rewires:
        net = old.insts[inst][1][pin]
        loads[net] = [item for item in loads[net] if item != (inst, pin)]
    used = {target for kind, target in nets.values() if kind != "new"}
    removed = set()
    queue = [old.insts[inst][1][pin] for inst, pin, _ in rewires]
    while queue:
        net = queue.pop()
        if net in used:
            continue
        live = [item for item in loads.get(net, []) if item[0] == "port" or
                (item[0] not in removed and not DIODES.match(old.insts[item[0]][0]))]
        if live:
            continue
        source = old.driver.get(net)
        if source is None or source[0] == "port":
            continue
        name = source[0]
        master, pins = old.insts[name]
        if old.is_state(master) or name in removed:
            continue
        outputs = [n for p, n in pins.items() if cells[master]["pins"].get(p) == "output"]
        if any(n in used or [i for i in loads.get(n, []) if i[0] == "port" or (i[0] not in removed and
               not DIODES.match(old.insts[i[0]][0]))] for n in outputs if n != net):
            continue
        removed.add(name)
        for n in outputs:
            for item in loads.get(n, []):
                if item[0] != "port" and DIODES.match(old.insts[item[0]][0]):
                    removed.add(item[0])
        for p, n in pins.items():
            if cells[master]["pins"].get(p) == "input":
                loads[n] = [item for item in loads.get(n, []) if item[0] != name]
                queue.append(n)

    # the odb script
    def net_ref(resolved):
        kind, name = resolved
        if kind == "inverted":
            return "new %s" % inverters[name]
        return "%s {%s}" % (kind, name)

    with open(args.out, "w") as out:
        out.write("# generated by scripts/eco_cones.py from the routed database and the patched synthesis\n")
        out.write("set eco_changed_points %d\n" % len(changed))
        for name in sorted(removed):
            out.write("eco_remove {%s}\n" % name)
        for source, name in sorted(inverters.items()):
            out.write("eco_new_net %s\n" % name)
        for kind, name in sorted(set(nets.values())):
            if kind == "new":
                out.write("eco_new_net %s\n" % name)
        for source, name in sorted(inverters.items()):
            out.write("eco_new_gate %s sg13g2_inv_1 {A old {%s}} {Y new %s}\n" % (name.replace("_inv_net_", "_inv_"),
                                                                                source, name))
        for index, gate in enumerate(order):
            master, pins = gates[gate]
            connections = " ".join("{%s %s}" % (pin, net_ref(resolve(net))) for pin, net in sorted(pins.items()))
            out.write("eco_new_gate %s_%d %s %s\n" % (args.prefix, index, master, connections))
        for inst, pin, resolved in rewires:
            out.write("eco_rewire {%s} %s %s\n" % (inst, pin, net_ref(resolved)))
        out.write("set eco_rewired {%s}\n" % " ".join("{{%s} %s}" % (inst, pin) for inst, pin, _ in rewires))
    if args.netlists:
        def target(resolved):
            kind, name = resolved
            return inverters[name] if kind == "inverted" else name

        added = {}
        for source, name in inverters.items():
            added[name.replace("_inv_net_", "_inv_")] = ("sg13g2_inv_1", {"A": source, "Y": name})
        for index, gate in enumerate(order):
            master, pins = gates[gate]
            added["%s_%d" % (args.prefix, index)] = (master, {pin: target(resolve(net)) for pin, net in pins.items()})
        write_netlist(args.netlists[0], old, removed, added,
                      [(inst, pin, target(resolved)) for inst, pin, resolved in rewires])
        write_netlist(args.netlists[1], new, set(), {}, [])
    print("eco_cones: %d gates copied, %d inverters, %d pins rewired, %d cells removed" %
          (len(order), len(inverters), len(rewires), len(removed)))
    for key in changed:
        print("eco_cones: changed %s %s" % key[:2])


if __name__ == "__main__":
    main()
