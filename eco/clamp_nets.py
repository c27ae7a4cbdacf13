#!/usr/bin/env python3
"""Clamp nets of the accumulate loop"""

import argparse
import gzip
import random
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

ELEMENTS = 4
PROCESSES = 4
WIDTH = 36
VALUE_WIDTH = 30

LIBERTY_ITEM = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)'
                          r'|\bpin\s*\(\s*"?(\w+)"?\s*\)'
                          r'|\bdirection\s*:\s*"?(\w+)'
                          r'|\bfunction\s*:\s*"([^"]*)"'
                          r'|\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(')
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
CONSTANTS = {"1'b0": "0", "1'h0": "0", "1'b1": "1", "1'h1": "1"}


def fail(text):
    print(f"clamp nets: FAIL {text}", flush=True)
    sys.exit(1)


# Liberty functions

class Cell:
    def __init__(self):
        self.direction = {}
        self.function = {}
        self.sequential = False


def read_liberty(folder, needed):
    cells = {}
    files = sorted(folder.glob("*.lib")) + sorted(folder.glob("*.lib.gz"))

    # Read one corner only, because every corner gives the same functions
    corner = [path for path in files if "_TT_" in path.name] or files
    corner.sort(key=lambda path: path.stat().st_size)
    for path in corner:
        if needed <= cells.keys():
            break
        raw = path.read_bytes()
        text = (gzip.decompress(raw) if path.suffix == ".gz" else raw).decode(errors="replace")
        cell = pin = None
        for found in LIBERTY_ITEM.finditer(text):
            name, pin_name, direction, function, sequential = found.groups()
            if name:
                # Keep the first definition, because without a TT file every corner repeats each name
                cell = None if name in cells else cells.setdefault(name, Cell())
                pin = None
            elif cell is None:
                continue
            elif pin_name:
                pin = pin_name
            elif direction and pin:
                cell.direction[pin] = direction
            elif function is not None and pin:
                cell.function[pin] = function
            elif sequential:
                cell.sequential = True
    return cells


def parse_function(text, operand):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return f"(M ^ {unary()})"
        value = primary()
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(text)
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return operand(token)

    value = either()
    if position != len(tokens):
        raise ValueError(text)
    return value


# Netlist

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text[1:].partition(" ")
        return name + rest.replace(" ", "")
    return CONSTANTS.get(text, text)


def read_netlist(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"^\s*//.*$", "", text, flags=re.M)
    instances = {}
    for kind, name, body in INSTANCE.findall(text):
        if kind in KEYWORDS:
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            parts = net.strip().strip("{}").split(",")
            if len(parts) > 1:
                for number, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{number}]"] = net_name(part)
            elif net.strip():
                pins[pin] = net_name(net)
        instances[net_name(name)] = (kind, pins)

    # Take assigns as buffers
    for number, (target, source) in enumerate(ASSIGN.findall(text)):
        instances[f"assign {number}"] = ("assign", {"A": net_name(source), "Y": net_name(target)})
    return instances


# Accumulate loop cone

class Loop:
    def __init__(self, instances, cells, prefix):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (kind, pins) in instances.items():
            cell = cells.get(kind)
            for pin, net in pins.items():
                if kind == "assign":
                    output = pin == "Y"
                elif cell is None:
                    output = False
                else:
                    output = cell.direction.get(pin) == "output"
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        # Find the registers by name
        self.accumulator = {}
        self.value = {}
        self.operand = {}
        self.write = {}
        self.snapshot = {}
        self.valid = None
        names = {
            "accumulator": re.compile(rf"^{re.escape(prefix)}/accumulator\[(\d+)\]\[(\d+)\]\$"),
            "value": re.compile(rf"^{re.escape(prefix)}/sum_value\[(\d+)\]\[(\d+)\]\$"),
            "operand": re.compile(rf"^{re.escape(prefix)}/sum_operand\[(\d+)\]\$"),
            "write": re.compile(rf"^{re.escape(prefix)}/sum_write\[(\d+)\]\$"),
            "valid": re.compile(rf"^{re.escape(prefix)}/sum_valid\$"),
            "snapshot": re.compile(rf"^{re.escape(prefix)}/snapshot_value\[(\d+)\]\$"),
        }
        for name, (kind, pins) in instances.items():
            for role, pattern in names.items():
                found = pattern.match(name)
                if not found:
                    continue
                cell = cells.get(kind)
                if cell is None or not cell.sequential or "D" not in pins:
                    fail(f"{name} is a {kind}, not a flip-flop with a D pin")
                index = tuple(int(group) for group in found.groups())
                if role == "valid":
                    self.valid = name
                else:
                    getattr(self, role)[index if len(index) > 1 else index[0]] = name
        counts = (len(self.accumulator), len(self.value), len(self.operand), len(self.write), self.valid is not None,
                  len(self.snapshot))
        if counts != (PROCESSES * ELEMENTS * WIDTH, ELEMENTS * VALUE_WIDTH, PROCESSES, PROCESSES, True,
                      ELEMENTS * WIDTH):
            fail(f"register count {counts} is not that of ime_accum")

    def pins(self, name, direction):
        kind, pins = self.instances[name]
        if kind == "assign":
            return [(pin, net) for pin, net in pins.items() if (pin == "Y") == (direction == "output")]
        cell = self.cells.get(kind)
        return [(pin, net) for pin, net in pins.items() if cell and cell.direction.get(pin) == direction]

    def state(self, name):
        kind, pins = self.instances[name]
        outputs = [pin for pin in pins if self.cells[kind].direction.get(pin) == "output"]
        if outputs != ["QN"]:
            fail(f"{name} ({kind}) has outputs {outputs}, not one QN")
        return pins["QN"]

    # List the flip-flops that feed a net through logic
    def sources(self, net):
        found = set()
        seen = {net}
        stack = [net]
        while stack:
            source = self.driver.get(stack.pop())
            if source is None:
                continue
            kind, pins = self.instances[source[0]]
            cell = self.cells.get(kind)
            if cell is not None and cell.sequential:
                found.add(source[0])
                continue
            for _, input_net in self.pins(source[0], "input"):
                if input_net not in seen:
                    seen.add(input_net)
                    stack.append(input_net)
        return found

    def build(self):
        roots = [self.instances[name][1]["D"] for name in self.accumulator.values()]
        order = []
        leaves = set()
        seen = set()
        stack = [(net, False) for net in roots]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(self.driver[net][0])
                continue
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if net in ("0", "1") or source is None:
                leaves.add(net)
                continue
            kind, pins = self.instances[source[0]]
            if kind != "assign":
                cell = self.cells.get(kind)
                if cell is None:
                    fail(f"no Liberty cell {kind} for {source[0]}")
                if cell.sequential:
                    leaves.add(net)
                    continue
            stack.append((net, True))
            for _, input_net in self.pins(source[0], "input"):
                stack.append((input_net, False))

        # Order cells once, since a multi-output cell was reached by each output
        cells = list(dict.fromkeys(order))
        index = {}
        for net in leaves:
            index[net] = len(index)
        lines = []
        for name in cells:
            kind, pins = self.instances[name]
            if kind == "assign":
                functions = {"Y": "A"}
            else:
                functions = {pin: function for pin, function in self.cells[kind].function.items()
                             if self.cells[kind].direction.get(pin) == "output" and pin in pins}
            for pin, function in functions.items():
                net = pins[pin]
                index.setdefault(net, len(index))

                def operand(token):
                    if token not in pins:
                        fail(f"{name} ({kind}) function {function} uses unconnected pin {token}")
                    return f"v[{index.setdefault(pins[token], len(index))}]"

                try:
                    lines.append(f"v[{index[net]}] = {parse_function(function, operand)}")
                except (ValueError, IndexError):
                    fail(f"cannot read function {function} of {kind}")
        self.cone = set(cells)
        self.leaves = leaves
        self.index = index
        self.code = compile("\n".join(lines), "cone", "exec")

    def simulate(self, stored, vectors, generator):
        mask = (1 << vectors) - 1
        values = [0] * len(self.index)
        for net in self.leaves:
            values[self.index[net]] = generator.getrandbits(vectors)
        if "0" in self.index:
            values[self.index["0"]] = 0
        if "1" in self.index:
            values[self.index["1"]] = mask
        for name, bits in stored.items():
            values[self.index[self.state(name)]] = mask ^ bits
        exec(self.code, {"M": mask, "v": values})
        return values

    def value_of(self, values, net):
        return values[self.index[net]]

    # Count the loads through buffers and inverters
    def tree(self, net):
        loads = 0
        stack = [net]
        while stack:
            for name, _ in self.loads.get(stack.pop(), ()):
                kind = self.instances[name][0]
                inputs = self.pins(name, "input")
                outputs = self.pins(name, "output")
                function = self.cells[kind].function.get(outputs[0][0], "") if kind in self.cells and outputs else ""
                if len(inputs) == 1 and len(outputs) == 1 and function.strip("() !") == inputs[0][0]:
                    stack.append(outputs[0][1])
                else:
                    loads += 1
        return loads

    # Count the element bits whose flip-flop D pins a net reaches
    def reach(self, net, flops):
        bits = set()
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in self.loads.get(current, ()):
                if name in flops and pin == "D":
                    bits.add(flops[name])
                elif name in self.cone:
                    for _, following in self.pins(name, "output"):
                        if following not in seen:
                            seen.add(following)
                            stack.append(following)
        return bits


# Register mapping and reference

class Mapping:
    def __init__(self, process_reversed, element_reversed, bit_reversed, value_element_reversed, value_bit_reversed):
        self.flags = (process_reversed, element_reversed, bit_reversed, value_element_reversed, value_bit_reversed)

    def accumulator(self, process, element, bit):
        process_reversed, element_reversed, bit_reversed = self.flags[:3]
        row = PROCESSES - 1 - process if process_reversed else process
        block = ELEMENTS - 1 - element if element_reversed else element
        offset = WIDTH - 1 - bit if bit_reversed else bit
        return row, block * WIDTH + offset

    def value(self, element, bit):
        element_reversed, bit_reversed = self.flags[3:]
        return (ELEMENTS - 1 - element if element_reversed else element,
                VALUE_WIDTH - 1 - bit if bit_reversed else bit)

    def describe(self):
        words = ["process", "element", "bit", "value element", "value bit"]
        changed = [word for word, flag in zip(words, self.flags) if flag]
        return "reversed " + ", ".join(changed) if changed else "in RTL order"


def stimulus(loop, mapping, vectors, generator):
    mask = (1 << vectors) - 1

    # Draw a vector set with the given share of ones, in eighths
    def bits(probability_eighths):
        first, second, third = (generator.getrandbits(vectors) for _ in range(3))
        eighths = [first & second & third, first & second & ~third, first & ~second & third,
                   first & ~second & ~third, ~first & second & third, ~first & second & ~third,
                   ~first & ~second & third, ~first & ~second & ~third]
        result = 0
        for part in eighths[:probability_eighths]:
            result |= part
        return result & mask

    stored = {}

    # Put one vector in eight at uniform values, the rest at a bound
    uniform = bits(1)
    negatives = []
    for element in range(ELEMENTS):
        negative = bits(4)
        negatives.append(negative)
        for process in range(PROCESSES):
            for bit in range(WIDTH):
                if bit < VALUE_WIDTH - 1:
                    biased = generator.getrandbits(vectors)
                elif bit < WIDTH - 1:
                    biased = mask ^ negative
                else:
                    biased = negative
                word = (uniform & generator.getrandbits(vectors)) | (~uniform & biased)
                stored[loop.accumulator[mapping.accumulator(process, element, bit)]] = word & mask
        for bit in range(VALUE_WIDTH):
            stored[loop.value[mapping.value(element, bit)]] = generator.getrandbits(vectors)

    # Select one set mostly, sometimes none or several
    low, high = generator.getrandbits(vectors), generator.getrandbits(vectors)
    none = bits(1)
    several = bits(1) & ~none
    for process in range(PROCESSES):
        one = (high if process & 2 else mask ^ high) & (low if process & 1 else mask ^ low)
        word = (~none & ~several & one) | (several & generator.getrandbits(vectors))
        stored[loop.operand[process]] = word & mask
    for process in range(PROCESSES):
        stored[loop.write[process]] = generator.getrandbits(vectors)
    stored[loop.valid] = generator.getrandbits(vectors)

    # Put one vector in four within three of a bound
    # The sum value there is the complement of the operand's low bits plus 0 to 3, so that the total lands
    # just inside or just outside the range, where a wrong carry into the clamp would show.
    edge = bits(2) & ~uniform
    for element in range(ELEMENTS):
        offset = [generator.getrandbits(vectors) for _ in range(2)]
        carry = 0
        for bit in range(VALUE_WIDTH):
            if bit < VALUE_WIDTH - 1:
                operand = 0
                for process in range(PROCESSES):
                    name = loop.accumulator[mapping.accumulator(process, element, bit)]
                    operand |= stored[loop.operand[process]] & stored[name]
                base = mask ^ operand
            else:
                base = negatives[element]
            added = offset[bit] if bit < len(offset) else 0
            name = loop.value[mapping.value(element, bit)]
            stored[name] = ((edge & (base ^ added ^ carry)) | (~edge & stored[name])) & mask
            carry = (base & added) | (carry & (base ^ added))
    return stored


def reference(loop, mapping, stored, mask):
    clamp = []
    sign = []
    near = []
    saturated = []
    for element in range(ELEMENTS):
        operand = []
        for bit in range(WIDTH):
            word = 0
            for process in range(PROCESSES):
                name = loop.accumulator[mapping.accumulator(process, element, bit)]
                word |= stored[loop.operand[process]] & stored[name]
            operand.append(word)
        value = [stored[loop.value[mapping.value(element, bit)]] for bit in range(VALUE_WIDTH)]

        # Add with sign extension to 37 bits
        carry = 0
        total = []
        for bit in range(WIDTH + 1):
            left = operand[min(bit, WIDTH - 1)]
            right = value[min(bit, VALUE_WIDTH - 1)]
            total.append(left ^ right ^ carry)
            carry = (left & right) | (carry & (left ^ right))
        clamped = total[WIDTH] ^ total[WIDTH - 1]
        bound = mask ^ total[WIDTH]
        result = [(clamped & bound) | (~clamped & total[bit]) & mask for bit in range(WIDTH - 1)]
        result.append(total[WIDTH])
        clamp.append(clamped)
        sign.append(total[WIDTH])
        saturated.append(result)

        # Mark totals within one of a bound, where the low 35 bits all differ from bit 35
        word = mask
        for bit in range(WIDTH - 1):
            word &= total[bit] ^ total[WIDTH - 1]
        near.append(word)
    return clamp, sign, near, saturated


def check_inputs(loop, mapping, stored, values, mask):
    clamp, sign, near, saturated = reference(loop, mapping, stored, mask)
    wrong = []
    for process in range(PROCESSES):
        written = stored[loop.valid] & stored[loop.write[process]]
        for element in range(ELEMENTS):
            for bit in range(WIDTH):
                name = loop.accumulator[mapping.accumulator(process, element, bit)]
                expected = (written & saturated[element][bit]) | (~written & stored[name]) & mask
                if loop.value_of(values, loop.instances[name][1]["D"]) != expected:
                    wrong.append(name)
    return wrong, clamp, sign, near


# The snapshot value is packed, so its bit k is element k / 36 of the set
def check_snapshot(loop, mapping, feeds):
    wrong = 0
    for index, columns in feeds.items():
        element, bit = divmod(index, WIDTH)
        if columns != {mapping.accumulator(process, element, bit)[1] for process in range(PROCESSES)}:
            wrong += 1
    return wrong


# Clamp search

def popcount(word):
    return bin(word).count("1")


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]{}$\"\\;]", text) else text


def main():
    arguments = argparse.ArgumentParser(description="Find the clamp nets of ime_accum in a gate-level netlist")
    arguments.add_argument("netlist", type=Path)
    arguments.add_argument("--liberty", type=Path, default=Path("/opt/orfs/flow/platforms/asap7/lib/NLDM"))
    arguments.add_argument("--instance", default="u_accum")
    arguments.add_argument("--vectors", type=int, default=8192)
    arguments.add_argument("--seed", type=int, default=1)
    arguments.add_argument("--output", type=Path, default=Path("build/eco/clamp_nets.tcl"))
    options = arguments.parse_args()
    start = time.time()
    generator = random.Random(options.seed)
    vectors = options.vectors
    mask = (1 << vectors) - 1

    # Read the netlist and the cell functions
    print(f"clamp nets: reading {options.netlist}", flush=True)
    instances = read_netlist(options.netlist)
    needed = {kind for kind, _ in instances.values()} - {"assign"}
    cells = read_liberty(options.liberty, needed)
    missing = sorted(kind for kind in needed if kind not in cells)
    print(f"clamp nets: {len(instances)} instances of {len(needed)} cell types,"
          f" without Liberty: {' '.join(missing) or 'none'} ({time.time() - start:.1f} s)", flush=True)

    # Build the loop cone from the accumulator D pins
    loop = Loop(instances, cells, options.instance)
    loop.build()
    registers = set(loop.accumulator.values()) | set(loop.value.values()) | set(loop.operand.values()) \
        | set(loop.write.values()) | {loop.valid}
    known = {loop.state(name) for name in registers}
    others = sorted(net for net in loop.leaves if net not in known and net not in ("0", "1"))
    print(f"clamp nets: cone of {len(loop.cone)} cells and {len(loop.leaves)} inputs", flush=True)
    if others:
        fail(f"the cone has inputs besides the loop registers: {' '.join(others[:8])}")

    # Find which accumulator bits feed each snapshot bit
    feeds = {}
    for index, name in loop.snapshot.items():
        feeding = loop.sources(loop.instances[name][1]["D"])
        feeds[index] = {column for (row, column), flop in loop.accumulator.items() if flop in feeding}

    # Find the register mapping from the D pins and the snapshot
    # The D pins alone only pair each accumulator element with its sum value, so the snapshot, a packed vector,
    # fixes which element is which.
    flags = [tuple(bool(number >> shift & 1) for shift in range(5)) for number in range(32)]
    mappings = [Mapping(*flag) for flag in flags]
    stored = stimulus(loop, mappings[0], vectors, generator)
    values = loop.simulate(stored, vectors, generator)
    results = []
    for mapping in mappings:
        wrong = check_inputs(loop, mapping, stored, values, mask)[0]
        results.append((len(wrong) + check_snapshot(loop, mapping, feeds), len(wrong), mapping))
    results.sort(key=lambda result: result[:2])
    passing = [result[2].describe() for result in results if result[0] == 0]
    chosen = results[0][2]
    print(f"clamp nets: {len(passing)} of {len(mappings)} register mappings fit the D pins and the snapshot,"
          f" the next best misses {results[1][0]} bits", flush=True)

    # Simulate again with the vectors biased under that mapping
    if chosen is not mappings[0]:
        stored = stimulus(loop, chosen, vectors, generator)
        values = loop.simulate(stored, vectors, generator)
    wrong, clamp, sign, near = check_inputs(loop, chosen, stored, values, mask)
    snapshot_wrong = check_snapshot(loop, chosen, feeds)
    failures = 0
    if len(passing) != 1:
        failures += 1
        print(f"clamp nets: FAIL no single register mapping fits, taking the best ({chosen.describe()})",
              flush=True)
    if wrong or snapshot_wrong:
        failures += 1
        example = f", for example {wrong[0]}" if wrong else ""
        print(f"clamp nets: FAIL {len(wrong)} accumulator D pins differ from the saturated sum and"
              f" {snapshot_wrong} snapshot bits from their accumulator bits{example}", flush=True)
    else:
        print(f"clamp nets: all {len(loop.accumulator)} accumulator D pins equal the RTL's next value over {vectors}"
              f" vectors with the registers {chosen.describe()}", flush=True)

    # Index the cone nets by value, in both polarities
    literals = defaultdict(list)
    for net in loop.index:
        if net not in loop.leaves:
            word = loop.value_of(values, net)
            literals[word].append((net, "positive"))
            literals[mask ^ word].append((net, "negative"))
    flops = {}
    for process in range(PROCESSES):
        for element in range(ELEMENTS):
            for bit in range(WIDTH):
                flops[loop.accumulator[chosen.accumulator(process, element, bit)]] = (element, bit)

    # Rank a net by the element's low bits that it reaches, then by being a gate output, then by its loads
    scores = {}

    def score(net, element):
        if (net, element) not in scores:
            reached = loop.reach(net, flops)
            low = len({bit for flop_element, bit in reached if flop_element == element and bit < WIDTH - 1})
            kind = instances[loop.driver[net][0]][0]
            loads = loop.tree(net)
            scores[net, element] = (low, not re.match(r"(BUF|HB|INV|CKINV)", kind), loads)
        return scores[net, element]

    def best(word, element):
        return max(literals[word], key=lambda literal: (score(literal[0], element), literal[1] == "positive"))

    # Pair literals that cover the goal from inside
    def covers(goal, inside_limit=400):
        inside = [word for word in literals if word and word & ~goal & mask == 0 and word != goal]
        inside.sort(key=popcount, reverse=True)
        inside = inside[:inside_limit]
        pairs = []
        for number, first in enumerate(inside):
            rest = goal & ~first
            for second in inside[number + 1:]:
                if rest & ~second == 0:
                    pairs.append((first, second))
        return pairs

    lines = []
    for element in range(ELEMENTS):
        target = clamp[element]
        upper_word = target & (mask ^ sign[element])
        lower_word = target & sign[element]
        clamped = popcount(target)
        upper = popcount(upper_word)
        lower = clamped - upper
        print(f"clamp nets: element {element} clamps in {clamped} of {vectors} vectors"
              f" ({upper} at the upper bound, {lower} at the lower), {popcount(near[element])} totals are within"
              f" one of a bound", flush=True)
        if upper < 100 or lower < 100:
            failures += 1
            print(f"clamp nets: FAIL element {element} has too few clamps at a bound", flush=True)

        # Try one net, then two nets joined by OR, AND or XOR
        solutions = []
        if target in literals:
            solutions.append((2, "or", [target]))
        else:
            for first, second in covers(target):
                solutions.append((1, "or", [first, second]))
            for first, second in covers(mask ^ target):
                solutions.append((1, "and", [mask ^ first, mask ^ second]))
            for word in literals:
                if word ^ target in literals and word < word ^ target:
                    solutions.append((0, "xor", [word, word ^ target]))
        if not solutions:
            failures += 1
            print(f"clamp nets: FAIL element {element} has no net or pair of nets equal to its clamp", flush=True)
            continue

        # Report the choice with its evidence
        def rank(solution):
            parts = [score(best(word, element)[0], element) for word in solution[2]]
            return solution[0], sum(part[0] for part in parts), sum(part[2] for part in parts)

        _, combination, words = max(solutions, key=rank)
        combined = 0 if combination in ("or", "xor") else mask
        reached = set()
        for word in words:
            net, polarity = best(word, element)
            low, _, loads = score(net, element)
            reached |= {bit for flop_element, bit in loop.reach(net, flops) if flop_element == element}
            combined = combined | word if combination == "or" else combined & word if combination == "and" \
                else combined ^ word
            driver = loop.driver[net]
            direct = len(loop.loads.get(net, ()))
            same = " ".join(other for other, _ in literals[word] if other != net) or "none"
            meaning = "the clamp" if word == target else "the upper-bound clamp" if word == upper_word \
                else "the lower-bound clamp" if word == lower_word else "part of the clamp"
            print(f"clamp nets: element {element} net {net} {polarity} is {meaning}"
                  f" ({instances[driver[0]][0]} {driver[0]}), {direct} loads, {loads} through buffers,"
                  f" reaches {low} of the element's 35 low bits, equal nets: {same}", flush=True)
            lines.append(f"        {element} {tcl_word(net)} {int(polarity == 'negative')}")
        agree_clamped = popcount(combined & target)
        agree_other = popcount(~combined & ~target & mask)
        equal = combined == target
        if not equal:
            failures += 1
        if combination != "or":
            failures += 1
            print(f"clamp nets: FAIL element {element} needs an {combination}, and the ECO script only ORs the nets",
                  flush=True)
        print(f"clamp nets: {'PASS' if equal else 'FAIL'} element {element} {combination} of {len(words)} net(s)"
              f" agrees in {agree_clamped} of {clamped} clamped and {agree_other} of {vectors - clamped} other"
              f" vectors and reaches {len(reached - {WIDTH - 1})} of the 35 low bits", flush=True)

    # Write the nets for the ECO script, and remove an older list on a failure so that it cannot be used
    # The list holds element, net and 1 where the net carries the clamp's complement.
    if failures:
        options.output.unlink(missing_ok=True)
        print(f"clamp nets: FAIL {failures} problem(s), no net list written ({time.time() - start:.1f} s)",
              flush=True)
        return 1
    options.output.parent.mkdir(parents=True, exist_ok=True)
    text = ["# Clamp nets of the accumulate loop", "", "namespace eval ime {", "    variable clamp_nets {"]
    text += lines + ["    }", "}"]
    options.output.write_text("\n".join(text) + "\n")
    print(f"clamp nets: PASS, wrote {options.output} ({time.time() - start:.1f} s)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
