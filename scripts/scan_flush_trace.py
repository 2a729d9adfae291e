#!/usr/bin/env python3
# ============================================================================
# scan_flush_trace.py  Scan chain trace through gate netlists
# ============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=~]")


class TraceError(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    size, value = token.split("'")
    base = value[1].lower() if value[0] in "sS" else value[0].lower()
    digits = value[2:] if value[0] in "sS" else value[1:]
    number = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))]


class Reader:
    def __init__(self, text):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise TraceError("netlist syntax: expected %r, found %r" % (expected, token))
        self.position += 1
        return token

    def range_bits(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = 1 if high >= low else -1
        return list(range(high, low - step, -step))

    def expression(self, module):
        """Bits of an expression, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = 1 if high >= low else -1
                return ["%s[%d]" % (token, bit) for bit in range(high, low - step, -step)]
            self.take("]")
            return ["%s[%d]" % (token, high)]
        if token in module.width:
            return ["%s[%d]" % (token, bit) for bit in module.width[token]]
        return [token]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(handle.read())
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(reader.take())
            if module.name in modules:
                raise TraceError("module %s is defined twice" % module.name)
            modules[module.name] = module
            if reader.peek() == "(":
                reader.take("(")
                while reader.peek() != ")":
                    token = reader.take()
                    if token != ",":
                        module.ports.append(token)
                reader.take(")")
            reader.take(";")
            read_body(reader, module)
    return modules


def read_body(reader, module):
    while True:
        token = reader.take()
        if token == "endmodule":
            return
        if token in ("input", "output", "inout", "wire"):
            bits = reader.range_bits() if reader.peek() == "[" else None
            while True:
                name = reader.take()
                if bits is not None:
                    module.width[name] = bits
                if token != "wire":
                    module.direction[name] = token
                if reader.take() == ";":
                    break
        elif token == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            if len(left) != len(right):
                raise TraceError("%s: assign of unequal widths" % module.name)
            module.aliases += list(zip(left, right))
        else:
            instance = Instance(token, reader.take())
            reader.take("(")
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                bits = reader.expression(module) if reader.peek() != ")" else []
                reader.take(")")
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        instance.pins["%s[%d]" % (pin, index)] = bit
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append(instance)


# ============================================================================
# Cell models
# ============================================================================

class CellLibrary:
    """Pin directions and buffer or inverter function of each kit cell."""

    def __init__(self, path):
        self.direction = {}
        self.transfer = {}
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module (\S+)\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            inputs = re.findall(r"^\s*input (\w+);", body, re.M)
            outputs = re.findall(r"^\s*output (\w+);", body, re.M)
            self.direction[name] = {pin: "input" for pin in inputs}
            self.direction[name].update({pin: "output" for pin in outputs})
            if len(inputs) == 1 and len(outputs) == 1 and "always" not in body:
                inversion = self.follow(body, outputs[0], inputs[0])
                if inversion is not None:
                    self.transfer[name] = (inputs[0], outputs[0], inversion)

    @staticmethod
    def follow(body, output, source):
        drivers = dict(re.findall(r"^\s*assign (\w+) = (~?\w+);", body, re.M))
        net, inversion = output, 0
        for _ in range(8):
            if net == source:
                return inversion
            if net not in drivers:
                return None
            driver = drivers[net]
            if driver.startswith("~"):
                inversion ^= 1
                driver = driver[1:]
            net = driver
        return None


# ============================================================================
# Chain trace
# ============================================================================

class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.summary = {}

    def pin_direction(self, cell, pin):
        base = pin.split("[")[0]
        if cell in self.cells.direction:
            return self.cells.direction[cell].get(base)
        if cell in self.modules:
            return self.modules[cell].direction.get(base)
        return None

    def is_scan_flop(self, cell):
        pins = self.cells.direction.get(cell, {})
        return "SI" in pins and ("QN" in pins or "Q" in pins)

    def chains(self, name):
        """Length and inversion of every chain of a module, in port order."""
        if name in self.summary:
            return self.summary[name]
        module = self.modules[name]

        # Nets
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        loads = {}
        for instance in module.instances:
            for pin, bit in instance.pins.items():
                if self.pin_direction(instance.cell, pin) == "input":
                    loads.setdefault(find(bit), []).append((instance, pin))
                elif self.pin_direction(instance.cell, pin) is None and instance.cell not in self.modules:
                    raise TraceError("%s: no model for cell %s" % (name, instance.cell))

        def port_bits(port):
            if port not in module.direction:
                raise TraceError("%s has no port %s" % (name, port))
            if port in module.width:
                return ["%s[%d]" % (port, bit) for bit in sorted(module.width[port])]
            return [port]

        outputs = {}
        for index, bit in enumerate(port_bits("scan_out")):
            outputs.setdefault(find(bit), []).append(index)

        # Walk
        results = []
        visited = set()
        for index, bit in enumerate(port_bits("scan_in")):
            try:
                results.append(self.walk(find(bit), loads, outputs, find, index, visited))
            except TraceError as error:
                raise TraceError("chain %d of %s: %s" % (index, name, error))

        flops = [i for i in module.instances if self.is_scan_flop(i.cell)]
        parts = [i for i in module.instances if i.cell in self.modules]
        missing = [i.name for i in flops + parts if i.name not in visited]
        if missing:
            raise TraceError("%s: %d scan elements on no chain, first %s" % (name, len(missing), missing[0]))
        self.summary[name] = results
        return results

    def walk(self, net, loads, outputs, find, index, visited):
        length, inversion, own, parts, elements = 0, 0, 0, [], []
        buffers, inverters = 0, 0
        while True:
            sinks, seen, queue = [], set(), [(net, 0, 0, 0)]
            while queue:
                current, parity, buffered, inverted = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for chain in outputs.get(current, []):
                    sinks.append(("port", chain, parity, buffered, inverted))
                for instance, pin in loads.get(current, []):
                    if self.is_scan_flop(instance.cell) and pin == "SI":
                        sinks.append(("flop", instance, parity, buffered, inverted))
                    elif instance.cell in self.modules and pin == "scan_in":
                        sinks.append(("part", instance, parity, buffered, inverted))
                    elif instance.cell in self.cells.transfer:
                        _, drain, inverts = self.cells.transfer[instance.cell]
                        if drain in instance.pins:
                            queue.append((find(instance.pins[drain]), parity ^ inverts,
                                          buffered + 1 - inverts, inverted + inverts))
            if len(sinks) != 1:
                where = ", ".join(describe(sink) for sink in sinks) or "nothing"
                raise TraceError("after %d flops net %s reaches %s" % (length, net, where))

            kind, element, parity, buffered, inverted = sinks[0]
            inversion ^= parity
            buffers += buffered
            inverters += inverted
            if kind == "port":
                if element != index:
                    raise TraceError("ends at scan_out[%d]" % element)
                return {"length": length, "inverts": inversion, "own": own, "parts": parts, "elements": elements,
                        "buffers": buffers, "inverters": inverters}
            if element.name in visited:
                raise TraceError("reaches %s a second time" % element.name)
            visited.add(element.name)
            elements.append(element)
            if kind == "flop":
                length += 1
                own += 1
                output = "QN" if "QN" in element.pins else "Q"
                inversion ^= output == "QN"
            else:
                inner = self.chains(element.cell)
                if len(inner) != 1:
                    raise TraceError("%s has %d chains" % (element.cell, len(inner)))
                length += inner[0]["length"]
                inversion ^= inner[0]["inverts"]
                parts.append(element.cell)
                output = "scan_out"
            if output not in element.pins:
                raise TraceError("%s has no %s connection" % (element.name, output))
            net = find(element.pins[output])


def describe(sink):
    kind, element = sink[:2]
    if kind == "port":
        return "scan_out[%d]" % element
    return "%s/%s" % (element.name, "SI" if kind == "flop" else "scan_in")


# ============================================================================
# Testbench wrapper
# ============================================================================

def write_wrapper(path, module, chains, clocks, resets):
    """Wrapper with uniform shift ports around the netlist's top."""
    count = len(chains)
    lines = [
        "module scan_flush_dut (",
        "  input  logic             clock,",
        "  input  logic             scan_enable,",
        "  input  logic [%d:0] chain_in," % (count - 1),
        "  output logic [%d:0] chain_out" % (count - 1),
        ");",
        "",
        "  %s dut (" % module.name,
    ]
    # Resets are held asserted, so that the flush also shows that scan_en alone
    # keeps the synchronized resets inactive during shift.
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        if port in clocks:
            value = "clock"
        elif port in resets:
            value = "1'b0"
        elif port == "scan_en":
            value = "scan_enable"
        elif port == "scan_in":
            value = "chain_in"
        elif port == "scan_out":
            value = "chain_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_header(path, chains):
    lines = [
        "localparam int CHAINS  = %d;" % len(chains),
        "localparam int LONGEST = %d;" % max(chain["length"] for chain in chains),
        "",
        "function automatic int chain_length(int chain);",
        "  case (chain)",
    ]
    lines += ["    %d: return %d;" % (index, chain["length"]) for index, chain in enumerate(chains)]
    lines += [
        "    default: return 0;",
        "  endcase",
        "endfunction",
        "",
        "function automatic bit chain_inverts(int chain);",
        "  case (chain)",
    ]
    lines += ["    %d: return 1'b%d;" % (index, chain["inverts"]) for index, chain in enumerate(chains)]
    lines += [
        "    default: return 1'b0;",
        "  endcase",
        "endfunction",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", default="clk,fabric_clk")
    parser.add_argument("--resets", default="rst_n,fabric_rst_n")
    parser.add_argument("--header", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        design = Design(read_modules(arguments.netlists), CellLibrary(arguments.cells))
        if arguments.top not in design.modules:
            raise TraceError("no module %s in %s" % (arguments.top, " ".join(arguments.netlists)))
        chains = design.chains(arguments.top)
    except (TraceError, OSError) as error:
        print("FAIL scan trace %s: %s" % (arguments.top, error))
        return 1

    for index, chain in enumerate(chains):
        parts = "".join(" + %d %s" % (chain["parts"].count(cell), cell) for cell in sorted(set(chain["parts"])))
        print("trace chain %2d  %5d flops (%d own%s)  %3d buffers  %d inverters  %s" % (
            index, chain["length"], chain["own"], parts, chain["buffers"], chain["inverters"],
            "inverting" if chain["inverts"] else "not inverting"))
    total = sum(chain["length"] for chain in chains)
    print("PASS scan trace %s: %d chains, %d flops, longest %d" % (
        arguments.top, len(chains), total, max(chain["length"] for chain in chains)))

    module = design.modules[arguments.top]
    write_header(arguments.header, chains)
    write_wrapper(arguments.wrapper, module, chains, arguments.clocks.split(","), arguments.resets.split(","))
    return 0


if __name__ == "__main__":
    sys.exit(main())
