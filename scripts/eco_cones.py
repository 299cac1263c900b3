#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py : fan-in cones of a functional ECO
# ==============================================================================

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

CELL_FORM = re.compile(r"^([A-Z0-9]+?)(x\d+(p\d+)?|xp\d+)_ASAP7_75t_(L|R|SL)$")
SCAN_TWIN = re.compile(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CLOCK_PINS = ("CLK",)


class EcoError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.sequential = False
        self.function = {}
        self.buses = {}

    def is_output(self, pin):
        if pin in self.outputs:
            return True
        return self.buses.get(pin.split("[")[0]) == "output"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = cells.setdefault(name, Cell(name))
            if re.search(r"\b(ff|latch|statetable|memory)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell.sequential = True
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                target = cell.outputs if direction.group(1) == "output" else cell.inputs
                if pin.group(1) not in target:
                    target.append(pin.group(1))
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    cell.function[pin.group(1)] = function.group(1).strip()
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                cell.sequential = True
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block_at(body, bus.end() - 1))
                if direction:
                    cell.buses[bus.group(1)] = direction.group(1)
    return cells


def block_at(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise EcoError("liberty: unbalanced braces")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def expand_ports(kind, text, netlist):
    match = re.match(r"(?:input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)", text)
    names = [plain(part) for part in match.group(4).split(",")]
    target = netlist.inputs if kind == "input" else netlist.outputs
    for name in names:
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                target.add(f"{name}[{bit}]")
        else:
            target.add(name)


def read_netlist(path, cells):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module")) + 2:]
    for statement in re.finditer(r"\s*((?:input|output)\b[^;]*);", body):
        expand_ports(statement.group(1).split()[0], statement.group(1), netlist)
    if re.search(r"^\s*assign\b", body, re.M):
        raise EcoError(f"{path}: assign statements are not supported")
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in instance.finditer(body):
        master, name = match.group(1), plain(match.group(2))
        if master in ("module", "input", "output", "wire"):
            continue
        if master not in cells:
            raise EcoError(f"{path}: cell {master} of {name} is in no library")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){}\s]*)\s*\)", match.group(3)):
            value = pin.group(2).strip()
            if value.startswith("{"):
                parts = [plain(part) for part in re.findall(r"\\\S+\s|[^,\s{}]+", value[1:-1])]
                for position, part in enumerate(parts):
                    pins[f"{pin.group(1)}[{len(parts) - 1 - position}]"] = part
            elif value:
                pins[pin.group(1)] = plain(value)
        netlist.instances[name] = (master, pins)
        cell = cells[master]
        for pin, net in pins.items():
            if re.match(r"^\d+'b[01]$", net):
                raise EcoError(f"{path}: constant {net} on {name}/{pin}")
            if cell.is_output(pin):
                if net in netlist.driver:
                    raise EcoError(f"{path}: net {net} has two drivers")
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


def form(master):
    match = CELL_FORM.match(master)
    return match.group(1) if match else master


def is_buffer(cell):
    return len(cell.inputs) == 1 and len(cell.outputs) == 1 and cell.function.get(cell.outputs[0]) == cell.inputs[0]


def is_tie(cell):
    return not cell.inputs and len(cell.outputs) == 1


# ------------------------------------------------------------------------------
# Structural signatures
# ------------------------------------------------------------------------------
# A net's signature covers its cone down to registers, macros, ports and ties,
# with buffers seen through and cell sizes and flavours ignored. Equal
# signatures in the two netlists mean equal functions.
def signatures(netlist, cells):
    memo = {}

    def visit(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                memo[net] = digest(("port" if net in netlist.inputs else "open", net))
                stack.pop()
                continue
            name, pin = driver
            master, pins = netlist.instances[name]
            cell = cells[master]
            if cell.sequential:
                memo[net] = digest(("register", name, pin))
                stack.pop()
                continue
            if is_tie(cell):
                memo[net] = digest(("tie", cell.function.get(pin, master)))
                stack.pop()
                continue
            inputs = [pins.get(port) for port in cell.inputs]
            waiting = [item for item in inputs if item is not None and item not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            if is_buffer(cell):
                memo[net] = memo[inputs[0]] if inputs[0] is not None else digest(("open", name))
            else:
                memo[net] = digest((form(master), pin, tuple(memo.get(item, "none") for item in inputs)))
            stack.pop()
        return memo[root]

    for net in list(netlist.driver) + list(netlist.inputs):
        visit(net)
    return memo


def digest(value):
    return hashlib.sha1(repr(value).encode()).hexdigest()


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
def read_def_netlist(path, cells):
    """The layout's cells and connections, as a netlist for signatures."""
    netlist = Netlist()
    components = {}
    section = None
    net = None
    in_connections = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            stripped = line.strip()
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                components[fields[1].replace("\\", "")] = fields[2]
            elif section == "pins" and stripped.startswith("- "):
                fields = stripped.split()
                name = fields[1].replace("\\", "")
                direction = re.search(r"DIRECTION (\w+)", stripped)
                pin_line = [name, direction.group(1) if direction else None]
                netlist.pins = getattr(netlist, "pins", {})
                netlist.pins[name] = pin_line[1]
            elif section == "nets":
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    in_connections = True
                    stripped = stripped[2 + len(stripped.split()[1]):]
                if not in_connections or net is None:
                    continue
                head = stripped.split("+")[0]
                if "+" in stripped or stripped.endswith(";"):
                    in_connections = False
                for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    inst, pin = match.group(1).replace("\\", ""), match.group(2).replace("\\", "")
                    if inst == "PIN":
                        continue
                    master = components.get(inst)
                    if master is None or master not in cells:
                        continue
                    netlist.instances.setdefault(inst, (master, {}))[1][pin] = net
                    if cells[master].is_output(pin):
                        netlist.driver[net] = (inst, pin)
                    else:
                        netlist.loads[net].append((inst, pin))
    if not components:
        raise EcoError(f"{path}: no COMPONENTS section")
    for name, direction in getattr(netlist, "pins", {}).items():
        if direction == "INPUT":
            netlist.inputs.add(name)
        elif direction == "OUTPUT":
            netlist.outputs.add(name)
    return netlist, components


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


def plan(args):
    cells = read_liberty(args.liberty)
    old = read_netlist(args.old, cells)
    new = read_netlist(args.new, cells)
    layout_netlist, layout = read_def_netlist(args.layout, cells)
    layout_signature = signatures(layout_netlist, cells)
    new_signature = signatures(new, cells)

    # Nets of the layout whose cones equal a cone of the new netlist. The
    # layout's own cones are compared, not the old netlist's, because repair
    # in the flow has rebuilt gates under their old names.
    reusable = {}
    for net, (name, pin) in layout_netlist.driver.items():
        cell = cells[layout_netlist.instances[name][0]]
        if cell.sequential or is_buffer(cell) or is_tie(cell):
            continue
        reusable.setdefault(layout_signature[net], (name, pin))

    old_registers = {name for name, (master, _) in old.instances.items() if cells[master].sequential}
    new_registers = {name for name, (master, _) in new.instances.items() if cells[master].sequential}
    added_registers = sorted(new_registers - old_registers)
    removed_registers = sorted(old_registers - new_registers)
    if removed_registers:
        raise EcoError("registers of the layout that the new netlist lacks: " + " ".join(removed_registers[:10]))
    for name in added_registers:
        master = new.instances[name][0]
        if not SCAN_TWIN.match(master):
            raise EcoError(f"new register {name} is a {master}, which has no scan twin")
        if name in layout:
            raise EcoError(f"new register {name} is in the layout already")

    # Endpoints that the RTL change reaches, by the names of the new netlist,
    # and every register input of the new registers
    by_base = {}
    for name in new_registers:
        by_base.setdefault(REGISTER_SUFFIX.sub("", name), []).append(name)
    reached = set()
    unread = []
    with open(args.changed) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind, state, names = fields[0], fields[1], fields[2]
            if kind != "register" or state not in ("added", "changed"):
                raise EcoError(f"{args.changed}: {kind} {state} {names} is not supported")
            found = [register for alias in names.split("|") for register in by_base.get(alias, [])]
            if not found:
                # Synthesis drops a register that nothing reads, in both netlists alike
                in_layout = [name for name in layout if REGISTER_SUFFIX.sub("", name) in names.split("|")]
                if in_layout:
                    raise EcoError(f"{args.changed}: register {in_layout[0]} of the layout is gone from the new netlist")
                unread.append(names.split("|")[0])
                continue
            reached.update(found)
    changed = []
    for name in sorted(reached | set(added_registers)):
        master, pins = new.instances[name]
        if name not in added_registers and name not in layout:
            raise EcoError(f"changed register {name} is not in the layout")
        for pin in cells[master].inputs:
            if pin in CLOCK_PINS or pins.get(pin) is None:
                continue
            changed.append((name, pin, pins[pin]))

    # Cone import from the new netlist
    refs = {}
    imported = {}
    order = []
    counter = [0]

    def resolve(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in refs:
                stack.pop()
                continue
            driver = new.driver.get(net)
            if driver is None:
                if net not in new.inputs:
                    raise EcoError(f"net {net} of the new netlist has no driver")
                refs[net] = f"port {tcl_word(net)}"
                stack.pop()
                continue
            name, pin = driver
            master, pins = new.instances[name]
            cell = cells[master]
            if cell.sequential:
                if name not in layout and name not in added_registers:
                    raise EcoError(f"register or macro {name} is in neither the layout nor the change")
                refs[net] = f"pin {tcl_word(name)} {pin}"
                stack.pop()
                continue
            if is_tie(cell):
                refs[net] = f"tie {master} {pin}"
                stack.pop()
                continue
            if is_buffer(cell):
                source = pins.get(cell.inputs[0])
                if source not in refs:
                    stack.append(source)
                    continue
                refs[net] = refs[source]
                stack.pop()
                continue
            match = reusable.get(new_signature[net])
            if match is not None:
                refs[net] = f"pin {tcl_word(match[0])} {match[1]}"
                stack.pop()
                continue
            inputs = [pins[port] for port in cell.inputs if port in pins]
            waiting = [item for item in inputs if item not in refs]
            if waiting:
                stack.extend(waiting)
                continue
            if name not in imported:
                counter[0] += 1
                imported[name] = f"eco_cell_{counter[0]}"
                order.append(name)
            refs[net] = f"new eco_net_{imported[name]}_{pin}"
            stack.pop()

    for _, _, net in changed:
        resolve(net)

    lines = ["# Generated by scripts/eco_cones.py from the two synthesized netlists; do not edit.", ""]
    lines.append("# New registers: name master scan-twin")
    for name in added_registers:
        master = new.instances[name][0]
        edge, drive, flavour = SCAN_TWIN.match(master).groups()
        lines.append(f"eco_register {tcl_word(name)} SDF{edge}x{drive}_ASAP7_75t_{flavour}")
    lines.append("")
    lines.append("# Imported gates: name master output-nets input-refs")
    for name in order:
        master, pins = new.instances[name]
        cell = cells[master]
        outputs = " ".join(f"{pin} eco_net_{imported[name]}_{pin}" for pin in cell.outputs if pin in pins)
        inputs = " ".join(f"{pin} {{{refs[pins[pin]]}}}" for pin in cell.inputs if pin in pins)
        lines.append(f"eco_gate {imported[name]} {master} {{{outputs}}} {{{inputs}}}")
    lines.append("")
    lines.append("# Register inputs: register pin ref")
    for name, pin, net in changed:
        lines.append(f"eco_connect {tcl_word(name)} {pin} {{{refs[net]}}}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    changed_names = sorted(reached - set(added_registers))
    by_unit = defaultdict(int)
    for name in changed_names + added_registers:
        by_unit[name.split(".")[0]] += 1
    report = [
        f"registers in the old and new netlists  {len(old_registers)} {len(new_registers)}",
        f"new registers                          {len(added_registers)}",
        f"registers with a changed input         {len(changed_names)}",
        f"gates imported                         {len(order)}",
        f"cone nets matched in the layout        {sum(1 for ref in refs.values() if ref.startswith('pin'))}",
        "changed and new registers by unit:",
    ]
    report += [f"  {unit:<28} {count}" for unit, count in sorted(by_unit.items())]
    report.append(f"changed registers that synthesis drops as unread: {len(unread)}")
    report += [f"  {name}" for name in unread]
    report.append("new registers:")
    report += [f"  {name}" for name in added_registers]
    report.append("registers with a changed input:")
    report += [f"  {name}" for name in changed_names]
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:6 + len(by_unit)]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="DEF of the layout")
    parser.add_argument("--changed", required=True, help="registers that the RTL change reaches")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl data for the import stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        plan(args)
    except (EcoError, OSError, ValueError, KeyError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
