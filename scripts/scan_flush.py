#!/usr/bin/env python3
# ==============================================================================
# scan_flush.py : scan shift simulation of every chain
# ==============================================================================

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_LAYOUT = "build/flow/orfs/results/asap7/grant_scheduler/base/3_place.odb"
DEFAULT_WORK = "build/scan_checks/flush"
TOP = "grant_scheduler"
BENCH = "tb/scan/scan_flush_tb.sv"
NETLIST_HOOK = "tools/sim/scan_netlist.sh"
SIMULATION_HOOK = "tools/sim/scan_sim.sh"

# ------------------------------------------------------------------------------
# Scan plan
# ------------------------------------------------------------------------------
CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_reg"]
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
HELD_HIGH = ["scan_en", "test_mode", "rst_core_n", "rst_reg_n"]
CLOCKS = ["clk_core", "clk_reg"]

# Samples compared once every chain is full
COMPARED_CYCLES = 200

# Shift length searched for when the traced one does not match
MINIMUM_MATCH = 64

HOOK_SECONDS = 900


class CheckError(Exception):
    pass


# ==============================================================================
# Liberty
# ==============================================================================
def liberty_expression(text):
    """Liberty boolean function to a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and():
        factors = [parse_xor()]
        while True:
            if peek() in ("*", "&"):
                take()
            elif peek() is None or peek() in ("+", "|", ")"):
                break
            factors.append(parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor():
        operands = [parse_unary()]
        while peek() == "^":
            take()
            operands.append(parse_unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return "~" + parse_unary()
        operand = parse_primary()
        while peek() == "'":
            take()
            operand = "~" + operand
        return operand

    def parse_primary():
        token = take() if peek() is not None else None
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise CheckError(f"liberty: unbalanced function {text!r}")
            return inner
        if token in ("0", "1"):
            return "1'b" + token
        if token and re.match(r"[A-Za-z_]", token):
            return token
        raise CheckError(f"liberty: cannot parse function {text!r}")

    expression = parse_or()
    if position != len(tokens):
        raise CheckError(f"liberty: cannot parse function {text!r}")
    return expression


def read_liberty(paths, wanted):
    """Pins, functions and state groups of the wanted cells."""
    cells = {}
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            cell_depth = 0
            current = None
            current_depth = 0
            for line in handle:
                opened = group.match(line)
                if opened and "{" in line:
                    kind, name = opened.group(1), opened.group(2).strip().strip('"')
                    if kind == "cell" and depth == 1:
                        cell = None
                        if name in wanted and name not in cells:
                            cell = {"name": name, "pins": {}, "states": [], "icg": None, "file": path}
                            cells[name] = cell
                        cell_depth = depth + 1
                    elif cell is not None and depth == cell_depth:
                        if kind in ("pin", "ff", "latch", "statetable", "bus"):
                            current = {"kind": kind, "name": name}
                            current_depth = depth + 1
                            if kind == "pin":
                                cell["pins"][name] = current
                            else:
                                cell["states"].append(current)
                        else:
                            current = None
                else:
                    found = attribute.match(line)
                    if found and cell is not None:
                        key, value = found.group(1), found.group(2).strip()
                        if depth == cell_depth and key == "clock_gating_integrated_cell":
                            cell["icg"] = value
                        elif current is not None and depth == current_depth:
                            current[key] = value
                depth += line.count("{") - line.count("}")
                if cell is not None and depth < cell_depth:
                    cell = None
                if current is not None and depth < current_depth:
                    current = None
    return cells


def cell_model(cell):
    """Verilog of one cell from its Liberty groups."""
    name = cell["name"]
    pins = {pin: data for pin, data in cell["pins"].items() if data.get("direction") in ("input", "output")}
    inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
    outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input  {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    kinds = {state["kind"] for state in cell["states"]}
    if "bus" in kinds:
        raise CheckError(f"liberty: {name} has buses, which the models do not cover")

    # Integrated clock gate
    if cell["icg"] is not None:
        style = cell["icg"]
        clock = [pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true"]
        enable = [pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") == "true"]
        test = [pin for pin in inputs if pins[pin].get("clock_gate_test_pin") == "true"]
        gated = [pin for pin in outputs if pins[pin].get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(enable) != 1 or len(gated) != 1 or len(test) > 1:
            raise CheckError(f"liberty: {name} has no clear clock gate pins")
        before = " | ".join(enable + (test if style.endswith("precontrol") else []))
        after = test[0] if test and style.endswith("postcontrol") else None
        if not style.startswith("latch_posedge"):
            raise CheckError(f"liberty: clock gate style {style} of {name} is not modelled")
        lines += ["  logic enable_latched;",
                  f"  always_latch if (!{clock[0]}) enable_latched = {before};",
                  f"  assign {gated[0]} = {clock[0]} & " +
                  (f"(enable_latched | {after});" if after else "enable_latched;"),
                  "endmodule"]
        return "\n".join(lines)
    if "statetable" in kinds:
        raise CheckError(f"liberty: {name} has a state table, which the models do not cover")

    # Flops and latches
    for index, state in enumerate(cell["states"]):
        variables = [item.strip() for item in state["name"].split(",")]
        if len(variables) != 2:
            raise CheckError(f"liberty: {name} has a state group without two variables")
        true_variable, complement = variables
        lines.append(f"  reg {true_variable}, {complement};")
        clear = liberty_expression(state["clear"]) if "clear" in state else "1'b0"
        preset = liberty_expression(state["preset"]) if "preset" in state else "1'b0"
        both = {"L": ("1'b0", "1'b0"), "H": ("1'b1", "1'b1"), "X": ("1'bx", "1'bx"),
                "N": (true_variable, complement), "T": (complement, true_variable)}
        true_both = both.get(state.get("clear_preset_var1", "X"), ("1'bx", "1'bx"))[0]
        complement_both = both.get(state.get("clear_preset_var2", "X"), ("1'bx", "1'bx"))[0]
        lines += [f"  wire clear_{index} = {clear};", f"  wire preset_{index} = {preset};"]
        if state["kind"] == "ff":
            if "clocked_on" not in state or "next_state" not in state:
                raise CheckError(f"liberty: flop of {name} has no clock or next state")
            lines += [f"  wire clocked_{index} = {liberty_expression(state['clocked_on'])};",
                      f"  wire next_{index} = {liberty_expression(state['next_state'])};",
                      f"  always @(posedge clocked_{index} or posedge clear_{index} or posedge preset_{index})"]
            assign = "<="
            data = f"next_{index}"
        else:
            if "enable" not in state or "data_in" not in state:
                raise CheckError(f"liberty: latch of {name} has no enable or data")
            lines += [f"  wire enable_{index} = {liberty_expression(state['enable'])};",
                      f"  wire data_{index} = {liberty_expression(state['data_in'])};",
                      "  always_latch"]
            assign = "="
            data = f"data_{index}"
        lines += [f"    if (clear_{index} && preset_{index}) begin {true_variable} {assign} {true_both}; "
                  f"{complement} {assign} {complement_both}; end",
                  f"    else if (clear_{index}) begin {true_variable} {assign} 1'b0; {complement} {assign} 1'b1; end",
                  f"    else if (preset_{index}) begin {true_variable} {assign} 1'b1; {complement} {assign} 1'b0; end"]
        if state["kind"] == "ff":
            lines.append(f"    else begin {true_variable} <= {data}; {complement} <= ~{data}; end")
        else:
            lines.append(f"    else if (enable_{index}) begin {true_variable} = {data}; {complement} = ~{data}; end")

    # Outputs
    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise CheckError(f"liberty: output {pin} of {name} has no function")
        lines.append(f"  assign {pin} = {liberty_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# ==============================================================================
# Netlist
# ==============================================================================
TOKEN = re.compile(r"\s*(?://[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|"
                   r"(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},;.:=#]))", re.S)


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        found = TOKEN.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"netlist: unparsed text at line {line}: {text[position:position + 40]!r}")
        position = found.end()
        escaped, word, number, mark = found.groups()
        if escaped:
            tokens.append("\\" + escaped[1:])
        elif word:
            tokens.append(word)
        elif number:
            tokens.append(number)
        elif mark:
            tokens.append(mark)
    return tokens


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.position = 0
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        self.parse()

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError("netlist: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise CheckError(f"netlist: found {token!r} where {expected!r} was due")
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse(self):
        modules = 0
        while self.peek() is not None:
            self.take("module")
            modules += 1
            name = self.take()
            if modules > 1:
                raise CheckError(f"netlist: module {name} follows the top, and only flat netlists are read")
            self.top = name
            self.take("(")
            while self.take() != ")":
                pass
            self.take(";")
            while True:
                token = self.take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    self.declaration(token)
                elif token == "assign":
                    left = self.reference()
                    self.take("=")
                    right = self.reference()
                    self.take(";")
                    if len(left) != len(right):
                        raise CheckError("netlist: assignment of unequal widths")
                    self.aliases += list(zip(left, right))
                else:
                    self.instance(token)

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()
            if width:
                self.ranges[name] = width
            if kind != "wire":
                self.ports[name] = (kind, width)
            if self.take() == ";":
                break

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def reference(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.reference()
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            return [f"const:{value}"] * int(width)
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                raise CheckError(f"netlist: part-select of {token} is not read")
            self.take("]")
            return [f"{token}[{index}]"]
        return self.bits(token)

    def instance(self, master):
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.reference() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((master, name, pins))


# ==============================================================================
# Chains
# ==============================================================================
def trace_chains(netlist, cells):
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        parent[find(left)] = find(right)

    # Pins by net
    loads = {}
    drivers = {}
    ports_on = {}
    for name, (kind, _) in netlist.ports.items():
        for bit in netlist.bits(name):
            ports_on.setdefault(find(bit), []).append((kind, bit))
    for master, name, pins in netlist.instances:
        cell = cells.get(master)
        for pin, nets in pins.items():
            if len(nets) != 1:
                continue
            direction = cell["pins"].get(pin, {}).get("direction") if cell else None
            net = find(nets[0])
            if direction == "output":
                drivers[net] = (master, name, pin)
            else:
                loads.setdefault(net, []).append((master, name, pin))

    # Cell roles
    def is_scan_flop(master):
        cell = cells.get(master)
        return bool(cell) and any(s["kind"] == "ff" for s in cell["states"]) and \
            "SI" in cell["pins"] and "SE" in cell["pins"]

    roles = {}

    def passes(master):
        """+1 for a buffer, -1 for an inverter, 0 for anything else."""
        if master not in roles:
            roles[master] = buffer_or_inverter(master)
        return roles[master]

    def buffer_or_inverter(master):
        cell = cells.get(master)
        if not cell or cell["states"] or cell["icg"]:
            return 0
        inputs = [p for p, d in cell["pins"].items() if d.get("direction") == "input"]
        outputs = [p for p, d in cell["pins"].items() if d.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return 0
        function = liberty_expression(cell["pins"][outputs[0]].get("function", ""))
        return {inputs[0]: 1, "~" + inputs[0]: -1}.get(function, 0)

    pins_of = {name: (master, pins) for master, name, pins in netlist.instances}
    scan_flops = {name for master, name, _ in netlist.instances if is_scan_flop(master)}
    if not scan_flops:
        raise CheckError("netlist: no scan flop found")

    def output_of(name):
        master, pins = pins_of[name]
        outputs = [p for p, d in cells[master]["pins"].items() if d.get("direction") == "output"]
        return find(pins[outputs[0]][0]) if outputs and pins.get(outputs[0]) else None

    def next_stage(net):
        """Scan flops and scan outputs one stage on, with their inversion."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for kind, bit in ports_on.get(current, []):
                if kind == "output" and bit.startswith(SCAN_OUT + "["):
                    found.append(("port", bit, inverted))
            for master, name, pin in loads.get(current, []):
                if pin == "SI" and name in scan_flops:
                    found.append(("flop", name, inverted))
                elif passes(master):
                    following = output_of(name)
                    if following:
                        pending.append((following, inverted ^ (passes(master) < 0)))
        return found

    def clock_port(name):
        master, pins = pins_of[name]
        net = find(pins["CLK"][0]) if pins.get("CLK") else None
        for _ in range(256):
            if net is None:
                return "none"
            ports = [bit for kind, bit in ports_on.get(net, []) if kind == "input"]
            if ports:
                return ports[0]
            if net not in drivers:
                return "none"
            driver_master, driver, _ = drivers[net]
            cell = cells[driver_master]
            if cell["icg"]:
                clock = [p for p, d in cell["pins"].items() if d.get("clock_gate_clock_pin") == "true"][0]
            elif passes(driver_master):
                clock = [p for p, d in cell["pins"].items() if d.get("direction") == "input"][0]
            else:
                return f"logic ({driver})"
            net = find(pins_of[driver][1][clock][0]) if pins_of[driver][1].get(clock) else None
        return "none"

    chains = []
    on_chain = {}
    for index, clock in enumerate(CHAIN_CLOCKS):
        chain = {"index": index, "flops": [], "inverted": 0, "end": None, "clocks": set(), "faults": []}
        chains.append(chain)
        net = find(f"{SCAN_IN}[{index}]")
        inverted = 0
        while True:
            stage = next_stage(net)
            flops = [item for item in stage if item[0] == "flop"]
            ports = [item for item in stage if item[0] == "port"]
            if len(flops) + len(ports) != 1:
                names = ", ".join(item[1] for item in stage) or "nothing"
                chain["faults"].append(f"stage {len(chain['flops']) + 1} reaches {names}")
                break
            kind, name, flip = stage[0]
            inverted ^= flip
            if kind == "port":
                chain["end"] = name
                break
            if name in on_chain:
                chain["faults"].append(f"{name} is also on chain {on_chain[name]}")
                break
            on_chain[name] = index
            chain["flops"].append(name)
            chain["clocks"].add(clock_port(name))
            inverted ^= 1
            net = output_of(name)
            if net is None:
                chain["faults"].append(f"{name} drives nothing")
                break
        chain["inverted"] = inverted
        expected_end = f"{SCAN_OUT}[{index}]"
        if chain["end"] is not None and chain["end"] != expected_end:
            chain["faults"].append(f"ends at {chain['end']}, not {expected_end}")
        if chain["clocks"] and chain["clocks"] != {clock}:
            chain["faults"].append(f"shifts on {', '.join(sorted(chain['clocks']))}, not {clock}")
    # A spare scan flop (Design Specification, section 9.4) holds no state:
    # every input pin, the clock among them, sits on a net that only a tie cell
    # drives, and its outputs drive nothing. It stays off the chains and is
    # counted apart; any other scan flop off the chains is a miss.
    def tie_driven(net):
        if net in ports_on or net not in drivers:
            return False
        cell = cells.get(drivers[net][0])
        return bool(cell) and not any(d.get("direction") == "input" for d in cell["pins"].values())

    def spare(name):
        master, pins = pins_of[name]
        for pin, data in cells[master]["pins"].items():
            nets = [find(net) for net in pins.get(pin, [])]
            if data.get("direction") == "input" and (len(nets) != 1 or not tie_driven(nets[0])):
                return False
            if data.get("direction") == "output" and any(net in loads or net in ports_on for net in nets):
                return False
        return True

    spares = sorted(name for name in scan_flops - set(on_chain) if spare(name))
    off_chain = sorted(scan_flops - set(on_chain) - set(spares))
    return chains, len(scan_flops), off_chain, spares


# ==============================================================================
# Bench files
# ==============================================================================
def write_bench_files(netlist, work, cycles):
    connections = []
    for name, (kind, width) in sorted(netlist.ports.items()):
        if kind == "output":
            value = "scan_out" if name == SCAN_OUT else ""
        elif name == SCAN_IN:
            value = "scan_in"
        elif name in CLOCKS:
            value = name
        elif name in HELD_HIGH:
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    with open(os.path.join(work, "scan_flush_dut.svh"), "w") as handle:
        handle.write(f"  {netlist.top} dut (\n" + ",\n".join(connections) + "\n  );\n")
    with open(os.path.join(work, "scan_flush_parameters.svh"), "w") as handle:
        handle.write(f"  localparam int CHAINS = {len(CHAIN_CLOCKS)};\n  localparam int CYCLES = {cycles};\n")


# ==============================================================================
# Judgement
# ==============================================================================
def read_samples(path, chains):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or len(fields[1]) != chains or len(fields[2]) != chains:
                raise CheckError(f"samples: unparsed line {number}: {line.strip()!r}")
            for chain in range(chains):
                inputs[chain].append(fields[1][chains - 1 - chain])
                outputs[chain].append(fields[2][chains - 1 - chain])
    return inputs, outputs


def matches(inputs, outputs, delay, inverted):
    flip = {"0": "1", "1": "0"} if inverted else {"0": "0", "1": "1"}
    return all(outputs[cycle] == flip.get(inputs[cycle - delay], "?")
               for cycle in range(delay, len(outputs)))


def measured_length(inputs, outputs):
    for delay in range(0, len(outputs) - MINIMUM_MATCH + 1):
        for inverted in (0, 1):
            if matches(inputs, outputs, delay, inverted):
                return delay, inverted
    return None, None


# ==============================================================================
# Main
# ==============================================================================
def run_hook(command, **options):
    try:
        return subprocess.run(command, timeout=HOOK_SECONDS, **options)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {HOOK_SECONDS} s")
    except OSError as error:
        raise CheckError(f"{command[0]} did not start: {error}")


def default_libraries(masters):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    flavours = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
    wanted = {flavours[m.rsplit("_", 1)[1]] for m in masters if m.rsplit("_", 1)[-1] in flavours}
    paths = []
    for flavour in sorted(wanted):
        paths += sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{flavour}_SS_nldm_2*.lib*")))
    return paths


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("layout", nargs="?", default=DEFAULT_LAYOUT, help="placed database (.odb) or netlist (.v)")
    parser.add_argument("--work", default=DEFAULT_WORK)
    parser.add_argument("--lib", action="append", help="Liberty file, repeated (default: the kit's SS files)")
    parser.add_argument("--macros", default="macros", help="folder of the SRAM models")
    arguments = parser.parse_args()
    layout = os.path.abspath(arguments.layout)
    work = os.path.abspath(arguments.work)
    libraries = [os.path.abspath(path) for path in arguments.lib or []]
    os.chdir(ROOT)

    if not os.path.isfile(layout):
        raise CheckError(f"no layout {layout}")
    os.makedirs(work, exist_ok=True)
    for stale in ("netlist.v", "samples.txt", "simulation.log"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    # Netlist
    netlist_path = os.path.join(work, "netlist.v")
    if layout.endswith(".odb"):
        result = run_hook([NETLIST_HOOK, layout, netlist_path], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(netlist_path):
            sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
            raise CheckError(f"no netlist written from {layout}")
        print(f"wrote the netlist of {layout} without tap, fill and decap cells, which carry no signal")
    elif layout.endswith(".v"):
        with open(layout) as source, open(netlist_path, "w") as copy:
            copy.write(source.read())
    else:
        raise CheckError(f"{layout} is neither a database (.odb) nor a netlist (.v)")
    netlist = Netlist(netlist_path)
    if netlist.top != TOP:
        raise CheckError(f"netlist: the top is {netlist.top}, not {TOP}")
    masters = sorted({master for master, _, _ in netlist.instances})
    print(f"read {layout}: {len(netlist.instances)} instances of {len(masters)} masters, "
          f"{len(netlist.ports)} ports, {len(netlist.aliases)} assignments")

    # Cell models
    macro_files = sorted(glob.glob(os.path.join(arguments.macros, "*.sv")))
    macro_names = {os.path.splitext(os.path.basename(path))[0] for path in macro_files}
    libraries = libraries or default_libraries(masters)
    if not libraries:
        raise CheckError("no Liberty file found")
    for path in libraries:
        if not os.path.isfile(path):
            raise CheckError(f"no Liberty file {path}")
    cells = read_liberty(libraries, set(masters) - macro_names)
    missing = [master for master in masters if master not in cells and master not in macro_names]
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    print(f"read {len(libraries)} Liberty files for {len(cells)} cells; SRAM models from "
          f"{', '.join(sorted(macro_names & set(masters)))}")
    models_path = os.path.join(work, "cell_models.sv")
    with open(models_path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(cell_model(cells[master]) for master in masters if master in cells) + "\n")

    # Chains
    chains, scan_flops, off_chain, spares = trace_chains(netlist, cells)
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + COMPARED_CYCLES
    write_bench_files(netlist, work, cycles)
    print(f"traced {sum(len(c['flops']) for c in chains)} of {scan_flops} scan flops on {len(chains)} chains")
    print(f"{len(spares)} spare scan flops off the chains, every input tied and every output open")

    # Simulation
    files = [models_path] + macro_files + [netlist_path, BENCH]
    log_path = os.path.join(work, "simulation.log")
    samples_path = os.path.join(work, "samples.txt")
    with open(log_path, "w") as log:
        code = run_hook([SIMULATION_HOOK, work, "scan_flush_tb", samples_path] + files,
                        stdout=log, stderr=subprocess.STDOUT).returncode
    if code != 0 or not os.path.isfile(samples_path):
        with open(log_path) as log:
            sys.stdout.write("".join(log.readlines()[-20:]))
        raise CheckError(f"the simulation ended with exit {code}")
    inputs, outputs = read_samples(samples_path, len(chains))
    if len(outputs[0]) != cycles:
        raise CheckError(f"samples: {len(outputs[0])} cycles recorded, {cycles} due")
    print(f"simulated {cycles} shift cycles at 10 ns with {', '.join(HELD_HIGH)} high and the other inputs low")
    print("not checked: the functional outputs, capture cycles and shift timing (the netlist has no delays)")

    # A pattern that is a shifted copy of another would hide crossed chains.
    for first in range(len(chains)):
        for second in range(len(chains)):
            if first != second and measured_length(inputs[first], inputs[second])[0] is not None:
                raise CheckError(f"the patterns of chains {first} and {second} are shifted copies")

    # Verdict
    misses = 0
    print()
    print(f"{'chain':<6} {'clock':<10} {'flops':>6} {'inverted':>9} {'shifted':>8}  result")
    shifted_lengths = []
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        shifted, inverted = measured_length(inputs[index], outputs[index])
        shifted_lengths.append(shifted)
        faults = list(chain["faults"])
        if not matches(inputs[index], outputs[index], length, chain["inverted"]):
            faults.append(f"scan_out[{index}] does not return the pattern after {length} cycles")
        misses += bool(faults)
        clocks = ",".join(sorted(chain["clocks"])) or "none"
        print(f"{index:<6} {clocks:<10} {length:>6} {'yes' if chain['inverted'] else 'no':>9} "
              f"{shifted if shifted is not None else 'none':>8}  {'miss' if faults else 'pass'}")
        for fault in faults:
            print(f"       {fault}")
    for index, shifted in enumerate(shifted_lengths):
        print(f"FIGURE scan_chain{index}_length {shifted if shifted is not None else -1}")
    if off_chain:
        misses += 1
        print(f"{len(off_chain)} scan flops on no chain, the first {off_chain[0]}")
    if misses:
        print(f"SCAN FAIL: {misses} misses")
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN FAIL: {error}")
        sys.exit(2)
