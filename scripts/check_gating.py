#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# Output pins of the ASAP7 standard cells. Every other standard-cell pin is an input.
OUTPUT_PINS = {"Y", "Q", "QN", "QN0", "QN1", "GCLK", "CON", "SN", "H", "L"}
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB\d)")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<bad>.)
""", re.VERBOSE | re.DOTALL)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
RESERVED = {"reg", "logic", "tri", "wand", "wor", "supply0", "supply1", "parameter", "localparam", "defparam",
            "always", "initial", "specify", "generate", "function", "task", "begin", "end", "if", "case",
            "primitive", "macromodule", "integer", "genvar", "buf", "not", "and", "or", "nand", "nor", "xor",
            "xnor"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.header = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Instance:
    def __init__(self, master, name, position):
        self.master = master
        self.name = name
        self.position = position
        self.pins = {}


# TOKENIZER
class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.items = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment", "attribute"):
                continue
            if kind == "bad":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            elif kind == "name" and value in KEYWORDS:
                kind = "keyword"
            self.items.append((kind, value, match.start()))
        self.index = 0

    def line_of(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, position, message):
        line = self.line_of(position)
        start = self.text.rfind("\n", 0, position) + 1
        end = self.text.find("\n", position)
        source = self.text[start:end if end >= 0 else len(self.text)].strip()
        raise NetlistError(f"{self.path}:{line}: {message}: {source[:160]}")

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "", len(self.text))

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end":
            self.fail(len(self.text), "netlist ends inside a statement")
        if kind and token[0] != kind or value is not None and token[1] != value:
            wanted = value if value is not None else kind
            self.fail(token[2], f"expected {wanted}, found {token[1]!r}")
        self.index += 1
        return token

    def accept(self, value):
        if self.peek()[1] == value and self.peek()[0] in ("symbol", "keyword"):
            self.index += 1
            return True
        return False


# PARSER
def parse_integer(tokens):
    token = tokens.take("number")
    if not token[1].isdigit():
        tokens.fail(token[2], "expected a plain integer")
    return int(token[1])


def parse_range(tokens):
    tokens.take("symbol", "[")
    msb = parse_integer(tokens)
    tokens.take("symbol", ":")
    lsb = parse_integer(tokens)
    tokens.take("symbol", "]")
    return (msb, lsb)


def span(bounds):
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(tokens, token):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ?_]+)", token[1])
    if not match or not match.group(1):
        tokens.fail(token[2], f"unsized constant {token[1]!r}")
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            tokens.fail(token[2], f"unknown digits in decimal constant {token[1]!r}")
        text = format(int(digits), "b")
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        text = ""
        for digit in digits:
            if digit in "xz?":
                text += ("z" if digit == "?" else digit) * per_digit
            else:
                text += format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{per_digit}b")
    text = text[-width:].rjust(width, text[0] if text[0] in "xz" else "0")
    return [("'" + bit, None) for bit in text]


def parse_expression(tokens, module):
    token = tokens.peek()
    if token[1] == "{" and token[0] == "symbol":
        tokens.take()
        if tokens.peek()[0] == "number" and tokens.peek(1)[1] == "{":
            count = parse_integer(tokens)
            tokens.take("symbol", "{")
            inner = parse_expression(tokens, module)
            tokens.take("symbol", "}")
            tokens.take("symbol", "}")
            return inner * count
        bits = parse_expression(tokens, module)
        while tokens.accept(","):
            bits += parse_expression(tokens, module)
        tokens.take("symbol", "}")
        return bits
    if token[0] == "number":
        tokens.take()
        return constant_bits(tokens, token)
    if token[0] != "name":
        tokens.fail(token[2], f"expected a net, found {token[1]!r}")
    tokens.take()
    name = token[1]
    if name not in module.ranges:
        tokens.fail(token[2], f"undeclared net {name}")
    bounds = module.ranges[name]
    if tokens.peek()[1] == "[" and tokens.peek()[0] == "symbol":
        tokens.take()
        first = parse_integer(tokens)
        last = first
        if tokens.accept(":"):
            last = parse_integer(tokens)
        tokens.take("symbol", "]")
        if bounds is None:
            tokens.fail(token[2], f"select on scalar net {name}")
        legal = span(bounds)
        if first not in legal or last not in legal:
            tokens.fail(token[2], f"select [{first}:{last}] outside {name}[{bounds[0]}:{bounds[1]}]")
        return [(name, bit) for bit in span((first, last))]
    if bounds is None:
        return [(name, None)]
    return [(name, bit) for bit in span(bounds)]


def parse_declaration(tokens, module, keyword):
    bounds = None
    if tokens.peek()[1] == "[":
        bounds = parse_range(tokens)
    while True:
        token = tokens.take("name")
        name = token[1]
        if keyword == "wire":
            if name in module.ranges and name not in module.directions:
                tokens.fail(token[2], f"net {name} declared twice")
            if name in module.directions and module.ranges[name] != bounds:
                tokens.fail(token[2], f"wire {name} differs from its port declaration")
        else:
            if name in module.directions:
                tokens.fail(token[2], f"port {name} declared twice")
            if name not in module.header:
                tokens.fail(token[2], f"port {name} is not in the module header")
            module.directions[name] = keyword
        module.ranges[name] = bounds
        if not tokens.accept(","):
            break
    tokens.take("symbol", ";")


def parse_assign(tokens, module):
    while True:
        position = tokens.peek()[2]
        target = parse_expression(tokens, module)
        tokens.take("symbol", "=")
        source = parse_expression(tokens, module)
        if len(target) != len(source):
            tokens.fail(position, f"assign of {len(source)} bits to {len(target)} bits")
        module.assigns.append((target, source))
        if not tokens.accept(","):
            break
    tokens.take("symbol", ";")


def parse_instance(tokens, module):
    master = tokens.take("name")
    if tokens.peek()[1] == "#":
        tokens.fail(tokens.peek()[2], "parameters on a cell instance are not supported")
    name = tokens.take("name")
    if tokens.peek()[1] == "[":
        tokens.fail(tokens.peek()[2], "instance arrays are not supported")
    instance = Instance(master[1], name[1], master[2])
    tokens.take("symbol", "(")
    if not tokens.accept(")"):
        while True:
            if tokens.peek()[1] != ".":
                tokens.fail(tokens.peek()[2], "only named pin connections are supported")
            tokens.take("symbol", ".")
            pin = tokens.take("name")
            if pin[1] in instance.pins:
                tokens.fail(pin[2], f"pin {pin[1]} connected twice")
            tokens.take("symbol", "(")
            bits = []
            if not tokens.accept(")"):
                bits = parse_expression(tokens, module)
                tokens.take("symbol", ")")
            instance.pins[pin[1]] = bits
            if not tokens.accept(","):
                break
        tokens.take("symbol", ")")
    tokens.take("symbol", ";")
    module.instances.append(instance)


def parse_module(tokens):
    start = tokens.take("keyword", "module")
    module = Module(tokens.take("name")[1], tokens.line_of(start[2]))
    if tokens.peek()[1] == "#":
        tokens.fail(tokens.peek()[2], "module parameters are not supported")
    if tokens.accept("("):
        if not tokens.accept(")"):
            while True:
                token = tokens.peek()
                if token[0] != "name":
                    tokens.fail(token[2], "only a list of port names is supported in the header")
                module.header.append(tokens.take()[1])
                if not tokens.accept(","):
                    break
            tokens.take("symbol", ")")
    tokens.take("symbol", ";")
    while True:
        token = tokens.peek()
        if token[0] == "keyword" and token[1] == "endmodule":
            tokens.take()
            break
        if token[0] == "keyword" and token[1] in ("input", "output", "inout", "wire"):
            tokens.take()
            parse_declaration(tokens, module, token[1])
        elif token[0] == "keyword" and token[1] == "assign":
            tokens.take()
            parse_assign(tokens, module)
        elif token[0] == "name" and token[1] not in RESERVED:
            parse_instance(tokens, module)
        elif token[0] == "end":
            tokens.fail(token[2], f"module {module.name} has no endmodule")
        else:
            tokens.fail(token[2], f"statement not understood ({token[1]!r})")
    missing = [port for port in module.header if port not in module.directions]
    if missing:
        raise NetlistError(f"{tokens.path}:{module.line}: ports without a direction: {' '.join(missing[:5])}")
    return module


def read_netlist(path, top):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    tokens = Tokens(path, text)
    modules = {}
    while tokens.peek()[0] != "end":
        token = tokens.peek()
        if token[0] != "keyword" or token[1] != "module":
            tokens.fail(token[2], "expected module")
        module = parse_module(tokens)
        if module.name in modules:
            raise NetlistError(f"{path}:{module.line}: module {module.name} defined twice")
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")
    if top not in modules:
        raise NetlistError(f"{path}: no module {top} (found {', '.join(sorted(modules))})")
    for instance in modules[top].instances:
        if instance.master in modules:
            tokens.fail(instance.position, f"{instance.name} is an instance of module {instance.master}, "
                                           f"and the netlist must be flat")
    if not modules[top].instances:
        raise NetlistError(f"{path}: module {top} has no cells")
    return modules[top]


# CLOCK TRACE
class Connectivity:
    def __init__(self, module):
        self.parent = {}
        for target, source in module.assigns:
            for left, right in zip(target, source):
                self.join(left, right)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for name, direction in module.directions.items():
            if direction in ("input", "inout"):
                for bit in expand(name, module.ranges[name]):
                    self.drivers[self.find(bit)].append(("port", name))
        for instance in module.instances:
            standard = CELL_SUFFIX.search(instance.master) is not None
            for pin, bits in instance.pins.items():
                for bit in bits:
                    key = self.find(bit)
                    if standard and pin in OUTPUT_PINS:
                        self.drivers[key].append((instance, pin))
                    elif not standard:
                        self.loads[key].append((instance, pin))

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit in self.parent and self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left == right:
            return
        if left[0].startswith("'"):
            left, right = right, left
        self.parent[left] = right


def expand(name, bounds):
    if bounds is None:
        return [(name, None)]
    return [(name, bit) for bit in span(bounds)]


def bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def clock_source(connectivity, bit):
    """Follow the clock net up through buffers and inverters; return (gated, source)."""
    seen = set()
    while True:
        key = connectivity.find(bit)
        if key in seen:
            return False, f"loop at {bit_name(key)}"
        seen.add(key)
        if key[0].startswith("'"):
            return False, f"constant {key[0][1:]}"
        drivers = connectivity.drivers.get(key, [])
        if not drivers:
            others = connectivity.loads.get(key, [])
            if others:
                return False, f"net {bit_name(key)} driven by macro {others[0][0].master}"
            return False, f"undriven net {bit_name(key)}"
        if len(drivers) > 1:
            raise NetlistError(f"clock net {bit_name(key)} has {len(drivers)} drivers")
        driver, pin = drivers[0]
        if driver == "port":
            return False, f"port {pin}"
        if CLOCK_GATE.match(driver.master):
            return True, f"{driver.name} ({driver.master})"
        if BUFFER.match(driver.master):
            inputs = driver.pins.get("A", [])
            if len(inputs) != 1:
                return False, f"buffer {driver.name} with input A unconnected"
            bit = inputs[0]
            continue
        return False, f"{driver.name} ({driver.master})"


def main():
    parser = argparse.ArgumentParser(description="Share of flip-flops whose clock comes from a clock gate.")
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--min-gated", type=float, required=True, help="lowest passing share, in percent")
    parser.add_argument("--top", default="vet_engine")
    parser.add_argument("--show", type=int, default=10, help="ungated sources listed")
    args = parser.parse_args()

    try:
        module = read_netlist(args.netlist, args.top)
        connectivity = Connectivity(module)

        gated = collections.Counter()
        ungated = collections.Counter()
        for instance in module.instances:
            if not FLOP.match(instance.master):
                continue
            clock = instance.pins.get("CLK", [])
            if len(clock) != 1:
                ungated[f"no clock on {instance.master}"] += 1
                continue
            is_gated, source = clock_source(connectivity, clock[0])
            (gated if is_gated else ungated)[source] += 1
    except NetlistError as error:
        print(f"check_gating: FAIL: {error}")
        return 2

    total = sum(gated.values()) + sum(ungated.values())
    if total == 0:
        print(f"check_gating: FAIL: no flip-flops in {args.top}")
        return 2
    share = 100.0 * sum(gated.values()) / total

    print(f"netlist      {args.netlist}")
    print(f"flip-flops   {total}")
    print(f"gated        {sum(gated.values())}")
    print(f"clock gates  {len(gated)}")
    print(f"ungated      {sum(ungated.values())}")
    for source, count in gated.most_common(args.show):
        print(f"  gate    {count:8d}  {source}")
    for source, count in ungated.most_common(args.show):
        print(f"  ungated {count:8d}  {source}")
    verdict = "PASS" if share >= args.min_gated else "FAIL"
    print(f"check_gating: {verdict}: {share:.2f}% of flip-flops gated (at least {args.min_gated:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
