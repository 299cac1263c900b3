#!/usr/bin/env python3
# ==============================================================================
# eco_changed.py : registers and outputs that an RTL change reaches
# ==============================================================================
#
# Compares the elaborated RTL before and after a change, bit by bit. Each
# signal bit gets a signature of its cone down to registers, macros, memories,
# ports and constants, from the cell types and their connections, without the
# source names and lines that an edit shifts. A register, macro pin, memory
# write or output whose input signature differs, or that is new, is changed.
# Unchanged text elaborates to the same cells, so an equal signature means an
# equal function. A change that only moves logic can be reported as changed,
# which costs cells in the ECO but never a wrong function.

import argparse
import hashlib
import json
import sys

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$neg_bitwise", "$bwmux", "$mux"}
REGISTERS = {"$dff", "$adff", "$sdff", "$aldff", "$dffe", "$adffe", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
             "$aldffe", "$dlatch", "$adlatch", "$dlatchsr"}
IGNORED = {"$check", "$print", "$assert", "$assume", "$cover", "$live", "$fair", "$scopeinfo"}
LOCAL_PARAMETERS = {"src"}


class CompareError(Exception):
    pass


def digest(value):
    return hashlib.sha1(repr(value).encode()).hexdigest()


class Design:
    def __init__(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.ports = module["ports"]
        self.cells = {name: cell for name, cell in module["cells"].items() if cell["type"] not in IGNORED}
        # Every name of a bit, deepest hierarchy first, so that a register is
        # known by the name that it has in its own module
        self.aliases = {}
        for name, net in module["netnames"].items():
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    index = offset + (width - 1 - position if upto else position)
                    self.aliases.setdefault(bit, []).append(f"{name}[{index}]" if width > 1 else name)
        self.names = {}
        for bit, names in self.aliases.items():
            names.sort(key=lambda item: (-item.count("."), item.startswith("$"), item))
            self.names[bit] = names[0]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction != "output":
                    continue
                for index, bit in enumerate(cell["connections"][port]):
                    if isinstance(bit, int):
                        self.driver[bit] = (name, port, index)
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.driver[bit] = ("port", name, index)
        self.memo = {}

    def kind(self, cell):
        kind = cell["type"]
        if kind in REGISTERS:
            return "register"
        if not kind.startswith("$"):
            return "box"
        return "logic"

    def inputs_of(self, name, port, index):
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        parameters = cell.get("parameters", {})

        def extended(pin):
            bits = connections.get(pin, [])
            if index < len(bits):
                return [bits[index]]
            signed = int(str(parameters.get(f"{pin}_SIGNED", "0")), 2) if parameters.get(f"{pin}_SIGNED") else 0
            return [bits[-1]] if signed and bits else ["0"]

        if kind in BITWISE:
            pins = [pin for pin in ("A", "B") if pin in connections]
            bits = [bit for pin in pins for bit in extended(pin)]
            if kind in ("$mux", "$bwmux"):
                bits += connections["S"] if kind == "$mux" else extended("S")
            return bits
        if kind == "$pmux":
            width = len(connections["Y"])
            cases = connections["B"]
            return [connections["A"][index]] + [cases[case * width + index] for case in range(len(cases) // width)] \
                + connections["S"]
        return [bit for pin, direction in sorted(directions.items()) if direction == "input"
                for bit in connections[pin]]

    def signature(self, root):
        stack = [root]
        while stack:
            bit = stack[-1]
            if not isinstance(bit, int):
                self.memo[bit] = digest(("constant", bit))
                stack.pop()
                continue
            if bit in self.memo:
                stack.pop()
                continue
            driver = self.driver.get(bit)
            if driver is None:
                self.memo[bit] = digest(("open", self.names.get(bit, bit)))
                stack.pop()
                continue
            name, port, index = driver
            if name == "port":
                self.memo[bit] = digest(("port", port, index))
                stack.pop()
                continue
            cell = self.cells[name]
            kind = self.kind(cell)
            if kind == "register":
                self.memo[bit] = digest(("register", self.names.get(bit, name)))
                stack.pop()
                continue
            if kind == "box":
                self.memo[bit] = digest(("box", name, port, index))
                stack.pop()
                continue
            inputs = self.inputs_of(name, port, index)
            waiting = [item for item in inputs if isinstance(item, int) and item not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            parameters = tuple(sorted((key, value) for key, value in cell.get("parameters", {}).items()
                                      if key not in LOCAL_PARAMETERS and key != "MEMID"))
            memory = cell.get("parameters", {}).get("MEMID")
            self.memo[bit] = digest((cell["type"], parameters, memory, port, index,
                                     tuple(self.memo[item] if isinstance(item, int) else item for item in inputs)))
            stack.pop()
        return self.memo[root]

    def endpoints(self):
        points = {}
        for name, cell in self.cells.items():
            kind = self.kind(cell)
            directions = cell.get("port_directions", {})
            if kind == "register":
                outputs = [bit for pin in ("Q",) for bit in cell["connections"].get(pin, [])]
                inputs = [pin for pin, direction in sorted(directions.items()) if direction == "input"]
                for index, bit in enumerate(outputs):
                    register = self.names.get(bit, f"{name}[{index}]")
                    pins = []
                    for pin in inputs:
                        bits = cell["connections"][pin]
                        pins.append(bits[index] if len(bits) == len(outputs) else tuple(bits))
                    points[("register", register)] = pins
            elif kind == "box":
                for pin, direction in sorted(directions.items()):
                    if direction == "input":
                        for index, bit in enumerate(cell["connections"][pin]):
                            points[("macro", f"{name} {pin}[{index}]" if len(cell["connections"][pin]) > 1
                                    else f"{name} {pin}")] = [bit]
            elif cell["type"].startswith("$memwr"):
                memory = cell["parameters"].get("MEMID")
                port = int(str(cell["parameters"].get("PORTID", "0")), 2)
                points[("memory", f"{memory} write port {port}")] = \
                    [bit for pin, direction in sorted(directions.items()) if direction == "input"
                     for bit in cell["connections"][pin]]
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    points[("output", f"{name}[{index}]" if len(port["bits"]) > 1 else name)] = [bit]
        return points

    def aliases_of(self, key):
        kind, name = key
        if kind != "register":
            return name
        for bit, canonical in self.names.items():
            if canonical == name:
                return "|".join(item for item in self.aliases[bit] if not item.startswith("$"))
        return name

    def endpoint_signature(self, pins):
        flat = []
        for item in pins:
            flat.extend(item if isinstance(item, tuple) else [item])
        return digest(tuple(self.signature(bit) for bit in flat))


def main():
    parser = argparse.ArgumentParser(description="registers and outputs that an RTL change reaches")
    parser.add_argument("--old", required=True, help="elaborated RTL before the change, as JSON")
    parser.add_argument("--new", required=True, help="elaborated RTL after the change, as JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(10000)
    try:
        old = Design(args.old, args.top)
        new = Design(args.new, args.top)
        old_points = old.endpoints()
        new_points = new.endpoints()
    except (OSError, KeyError, ValueError) as error:
        print(f"eco_changed: {error}", file=sys.stderr)
        sys.exit(1)
    if not old_points or not new_points:
        print("eco_changed: no endpoints found", file=sys.stderr)
        sys.exit(1)
    removed = sorted(set(old_points) - set(new_points))
    lines = []
    for key in sorted(new_points):
        if key not in old_points:
            state = "added"
        elif new.endpoint_signature(new_points[key]) != old.endpoint_signature(old_points[key]):
            state = "changed"
        else:
            continue
        lines.append(f"{key[0]} {state} {new.aliases_of(key)}")
    lines += [f"{kind} removed {name}" for kind, name in removed]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + ("\n" if lines else ""))
    counts = {}
    for line in lines:
        kind, state = line.split()[:2]
        counts[(kind, state)] = counts.get((kind, state), 0) + 1
    print(f"eco_changed: {len(new_points)} endpoints compared")
    for (kind, state), count in sorted(counts.items()):
        print(f"  {kind:<9} {state:<8} {count}")
    if not lines:
        print("eco_changed: the two designs have no difference", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
