#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : scan chains traced from a netlist, shift harness
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
BUFFER = re.compile(r"^(BUF|HB)")
AND_GATE = re.compile(r"^AND2")
INVERTER = re.compile(r"^(INV|CKINVDC)")
SCAN_FLOP = re.compile(r"^SDF")
# Each chain shifts its own random pattern of this length, so that a chain of
# the wrong length or a crossed chain cannot pass by chance.
PATTERN_BITS = 64


class TraceError(Exception):
    pass


# ---------------------------------------------------------------- netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for escaped, name, constant, number, other in TOKEN.findall(text):
        if escaped:
            yield ("name", escaped)
        elif name:
            yield ("name", name)
        elif constant:
            yield ("constant", constant)
        elif number:
            yield ("number", int(number))
        else:
            yield ("symbol", other)


class Reader:
    def __init__(self, path):
        self.tokens = list(tokens_of(path))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise TraceError("%s: unexpected %s near token %d" % (self.path, token, self.position))
        self.position += 1
        return token[1]

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek() == ("name", "module"):
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found

    def module(self):
        self.take("name", "module")
        module = Module(self.take("name"))
        if self.peek() == ("symbol", "("):
            self.take()
            while self.peek() != ("symbol", ")"):
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take()
        self.take("symbol", ";")
        while self.peek() != ("name", "endmodule"):
            word = self.take("name")
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("symbol", "=")
                right = self.expression(module)
                self.take("symbol", ";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)
        self.take()
        return module

    def declaration(self, module, word):
        bounds = None
        if self.peek() == ("symbol", "["):
            self.take()
            high = self.take("number")
            self.take("symbol", ":")
            low = self.take("number")
            self.take("symbol", "]")
            bounds = (high, low)
        while True:
            name = self.take("name")
            if bounds:
                module.ranges[name] = bounds
            if word != "wire":
                module.directions[name] = word
            if self.take("symbol") == ";":
                return

    def instance(self, module, master):
        name = self.take("name")
        self.take("symbol", "(")
        pins = {}
        while self.peek() != ("symbol", ")"):
            if self.peek() == ("symbol", ","):
                self.take()
                continue
            self.take("symbol", ".")
            pin = self.take("name")
            self.take("symbol", "(")
            bits = [] if self.peek() == ("symbol", ")") else self.expression(module)
            self.take("symbol", ")")
            pins[pin] = bits
        self.take()
        self.take("symbol", ";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        """Bits of an expression, most significant first."""
        kind, value = self.peek()
        if (kind, value) == ("symbol", "{"):
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take("symbol") == "}":
                    return bits
        if kind == "constant":
            self.take()
            width, digits = value.split("'")
            base, digits = digits[0].lower(), digits[1:].replace("_", "")
            if base != "b":
                number = int(digits, {"d": 10, "h": 16, "o": 8}[base])
                digits = format(number, "0%db" % int(width))
            return ["1'b" + digit for digit in digits.rjust(int(width), digits[0] if digits[0] in "xz" else "0")]
        name = self.take("name")
        if self.peek() == ("symbol", "["):
            self.take()
            high = self.take("number")
            low = high
            if self.peek() == ("symbol", ":"):
                self.take()
                low = self.take("number")
            self.take("symbol", "]")
            return bit_names(name, high, low)
        if name in module.ranges:
            return bit_names(name, *module.ranges[name])
        return [name]


def bit_names(name, high, low):
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


# ---------------------------------------------------------------- connectivity

class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise TraceError("%s: assign of unequal widths" % module.name)
            for one, other in zip(left, right):
                self.join(one, other)
        self.loads = {}
        self.net_of = {}
        self.masters = {}
        for master, name, pins in module.instances:
            self.masters[name] = master
            child = modules.get(master)
            for pin, bits in pins.items():
                if child and pin in child.ranges:
                    pin_bits = bit_names(pin, *child.ranges[pin])
                    if len(pin_bits) != len(bits):
                        raise TraceError("%s: %s.%s has %d bits, port has %d"
                                         % (module.name, name, pin, len(bits), len(pin_bits)))
                else:
                    pin_bits = [pin] * len(bits)
                for pin_bit, net in zip(pin_bits, bits):
                    net = self.find(net)
                    self.net_of[(name, pin_bit)] = net
                    self.loads.setdefault(net, []).append((name, pin_bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent[net], root
        return root

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.parent[one] = other


class Chain:
    def __init__(self, port):
        self.port = port
        self.length = 0
        self.parity = 0
        self.flops = []
        self.own = []
        self.blocks = []


def enable_nets(wiring):
    """Nets that carry scan_en through buffers."""
    nets = set()
    frontier = [wiring.find("scan_en")]
    while frontier:
        net = frontier.pop()
        if net in nets:
            continue
        nets.add(net)
        for inst, pin in wiring.loads.get(net, []):
            if pin == "A" and BUFFER.match(wiring.masters[inst]):
                output = wiring.net_of.get((inst, "Y"))
                if output is not None:
                    frontier.append(output)
    return nets


def trace_chain(wiring, port, children):
    """Scan stages from scan_in[port] to scan_out[port], through buffers, scan_en gates and blocks."""
    chain = Chain(port)
    gates = enable_nets(wiring)
    net = wiring.find("scan_in[%d]" % port)
    end = wiring.find("scan_out[%d]" % port)
    seen = set()
    while True:
        if net in seen:
            raise TraceError("chain %d loops back on net %s" % (port, net))
        seen.add(net)
        reached = {}
        frontier = [(net, 0)]
        steps = []
        ended = None
        while frontier:
            current, inverted = frontier.pop()
            if current in reached:
                if reached[current] != inverted:
                    raise TraceError("chain %d reaches net %s in both polarities" % (port, current))
                continue
            reached[current] = inverted
            if current == end:
                ended = inverted
            for inst, pin in wiring.loads.get(current, []):
                master = wiring.masters[inst]
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = wiring.net_of.get((inst, "Y"))
                    if output is not None:
                        frontier.append((output, inverted ^ bool(INVERTER.match(master))))
                elif pin in ("A", "B") and AND_GATE.match(master):
                    # the top gates the groups' scan data with scan_en, which is 1 in shift
                    other = wiring.net_of.get((inst, "B" if pin == "A" else "A"))
                    output = wiring.net_of.get((inst, "Y"))
                    if other in gates and output is not None:
                        frontier.append((output, inverted))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    steps.append(("flop", inst, None, inverted))
                elif master in children and pin.startswith("scan_in["):
                    steps.append(("block", inst, int(pin[8:-1]), inverted))
        if ended is not None:
            if steps:
                raise TraceError("chain %d ends at scan_out[%d] and goes on to %s" % (port, port, steps[0][1]))
            chain.parity ^= ended
            return chain
        if len(steps) != 1:
            names = ", ".join(step[1] for step in steps[:3]) or "nothing"
            raise TraceError("chain %d: net %s reaches %d scan inputs (%s)" % (port, net, len(steps), names))
        kind, inst, index, inverted = steps[0]
        if kind == "flop":
            # the scan flops of the kit drive QN alone, so every stage inverts
            chain.length += 1
            chain.parity ^= inverted ^ 1
            chain.flops.append(inst)
            chain.own.append(inst)
            net = wiring.net_of.get((inst, "QN"))
        else:
            inner = children[wiring.masters[inst]][index]
            chain.length += inner.length
            chain.parity ^= inverted ^ inner.parity
            chain.flops += ["%s/%s" % (inst, flop) for flop in inner.flops]
            chain.blocks.append("%s:%d" % (inst, index))
            net = wiring.net_of.get((inst, "scan_out[%d]" % index))
        if net is None:
            raise TraceError("chain %d stops at %s, whose output is open" % (port, inst))


def read_chain_report(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 6 and words[0].isdigit():
                rows[int(words[1])] = (int(words[3]), words[4].replace("\\", ""), words[5].replace("\\", ""))
    return rows


# ---------------------------------------------------------------- harness

def harness(module, chains, width, seed):
    draw = random.Random(seed)
    patterns = [draw.getrandbits(PATTERN_BITS) for _ in chains]
    longest = max(chain.length for chain in chains)
    fixed = {"clk": "clock", "hclk": "clock", "scan_en": "1'b1", "test_mode": "1'b1",
             "rst_n": "1'b1", "ahb_hresetn": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for port in module.ports:
        if port in fixed:
            connections.append(".%s(%s)" % (port, fixed[port]))
        elif module.directions[port] == "input":
            connections.append(".%s('0)" % port)
        else:
            connections.append(".%s()" % port)

    def table(values):
        return "'{%s}" % ", ".join(values)

    return """`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS  = {chains};
  localparam int BITS    = {bits};
  localparam int LONGEST = {longest};
  localparam int PORT   [CHAINS] = {ports};
  localparam int LENGTH [CHAINS] = {lengths};
  localparam bit PARITY [CHAINS] = {parities};
  localparam logic [BITS-1:0] PATTERN [CHAINS] = {patterns};

  logic clock = 1'b0;
  logic [{high}:0] scan_in = '0;
  wire  [{high}:0] scan_out;
  int errors  [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];

  always #5 clock = ~clock;

  {module} dut (
    {connections}
  );

  // shift in at each falling edge, compare once the chain has filled
  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_error[chain] = -1;
    end
    for (int cycle = 0; cycle < LONGEST + BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[PORT[chain]] = cycle < BITS ? PATTERN[chain][cycle] : 1'b0;
      end
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle + 1 - LENGTH[chain];
        if (index >= 0 && index < BITS) begin
          checked[chain]++;
          if (scan_out[PORT[chain]] !== (PATTERN[chain][index] ^ PARITY[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle + 1;
            end
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] == BITS) begin
        $display("SCAN PASS chain %0d: %0d stages, %0d of %0d bits", PORT[chain], LENGTH[chain],
                 checked[chain], BITS);
      end else begin
        failed++;
        $display("SCAN FAIL chain %0d: %0d stages, %0d of %0d bits wrong, first after %0d shifts",
                 PORT[chain], LENGTH[chain], errors[chain], checked[chain], first_error[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
""".format(chains=len(chains), bits=PATTERN_BITS, longest=longest, high=width - 1, module=module.name,
           ports=table(str(chain.port) for chain in chains),
           lengths=table(str(chain.length) for chain in chains),
           parities=table("1'b%d" % chain.parity for chain in chains),
           patterns=table("%d'h%016x" % (PATTERN_BITS, pattern) for pattern in patterns),
           connections=",\n    ".join(connections))


# ---------------------------------------------------------------- verdict

def verdict(log_path, table_path, status):
    with open(table_path) as handle:
        expected = {int(line.split()[0]) for line in handle if line[:1].isdigit()}
    passed, failed = set(), set()
    closing = False
    with open(log_path) as handle:
        for line in handle:
            match = re.search(r"SCAN (PASS|FAIL) chain (\d+)", line)
            if match:
                print(line.rstrip())
                (passed if match.group(1) == "PASS" else failed).add(int(match.group(2)))
            if re.search(r"^scan shift: \d+ passed, \d+ failed", line):
                closing = True
    missing = expected - passed - failed
    for chain in sorted(missing):
        print("SCAN FAIL chain %d: no result in %s" % (chain, log_path))
    if not closing:
        print("SCAN FAIL the simulation ended without its closing line, see %s" % log_path)
    if status != 0:
        print("SCAN FAIL the simulator exited with %d" % status)
    failed |= missing
    print("scan: %d passed, %d failed" % (len(passed - failed), len(failed)))
    return 0 if closing and status == 0 and not failed and passed == expected else 1


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", help="module whose chains are traced")
    parser.add_argument("--netlist", nargs="+", help="netlists, the block's before the top's")
    parser.add_argument("--ports", type=int, nargs="+", help="scan ports of the top")
    parser.add_argument("--block", nargs="*", default=[], help="BLOCK:PORTS, a hardened module and its chains")
    parser.add_argument("--through", nargs="*", default=[], help="PORT=INSTANCE:CHAIN, a block chain that a top chain must run through")
    parser.add_argument("--report", nargs="*", default=[], help="chain reports of the layout")
    parser.add_argument("--output", help="folder for the chain table and harness")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verdict", help="simulation log to judge against the chain table")
    parser.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    args = parser.parse_args()

    if args.verdict:
        sys.exit(verdict(args.verdict, os.path.join(args.output, "scan_chains.txt"), args.status))

    try:
        modules = {}
        for path in args.netlist:
            if not os.path.isfile(path):
                raise TraceError("missing netlist %s" % path)
            modules.update(Reader(path).modules())
        if args.top not in modules:
            raise TraceError("no module %s in %s" % (args.top, " ".join(args.netlist)))

        children = {}
        for entry in args.block:
            name, count = entry.split(":")
            if name not in modules:
                raise TraceError("no module %s" % name)
            wiring = Connectivity(modules[name], modules)
            children[name] = {port: trace_chain(wiring, port, {}) for port in range(int(count))}

        top = modules[args.top]
        wiring = Connectivity(top, modules)
        chains = [trace_chain(wiring, port, children) for port in args.ports]
    except TraceError as error:
        print("SCAN FAIL %s" % error)
        sys.exit(1)

    problems = []
    chained = {flop for chain in chains for flop in chain.flops}
    for name, block in children.items():
        inner = {flop for chain in block.values() for flop in chain.flops}
        loose = [inst for master, inst, _ in modules[name].instances if SCAN_FLOP.match(master) and inst not in inner]
        if loose:
            problems.append("%d scan flops of %s on no chain, first %s" % (len(loose), name, loose[0]))
    loose = [inst for master, inst, _ in top.instances if SCAN_FLOP.match(master) and inst not in chained]
    if loose:
        problems.append("%d scan flops of %s on no chain, first %s" % (len(loose), top.name, loose[0]))

    for rule in args.through:
        port, block = rule.split("=")
        found = [chain for chain in chains if chain.port == int(port)]
        if found and found[0].blocks != [block]:
            problems.append("chain %s runs through %s, not %s" % (port, " ".join(found[0].blocks) or "no block", block))

    layout = {}
    if not args.report:
        print("SCAN note: no chain report from the layout, the netlist alone gives the chains")
    for path in args.report:
        if not os.path.isfile(path):
            problems.append("missing chain report %s" % path)
            continue
        layout.update(read_chain_report(path))
    for chain in chains:
        if chain.port in layout:
            flops, first, last = layout[chain.port]
            own = chain.own
            if (flops, first, last) != (len(own), own[0] if own else "", own[-1] if own else ""):
                problems.append("chain %d is %d stages from %s to %s, the layout reports %d from %s to %s"
                                % (chain.port, len(own), own[0] if own else "-", own[-1] if own else "-",
                                   flops, first, last))

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "scan_chains.txt"), "w") as handle:
        handle.write("%-6s %7s %-9s %-40s %s\n" % ("chain", "stages", "parity", "first", "last"))
        for chain in chains:
            line = "%-6d %7d %-9s %-40s %s" % (chain.port, chain.length, "inverting" if chain.parity else "true",
                                                chain.flops[0] if chain.flops else "-",
                                                chain.flops[-1] if chain.flops else "-")
            handle.write(line + "\n")
    high, low = top.ranges.get("scan_in", (0, 0))
    width = abs(high - low) + 1
    with open(os.path.join(args.output, "scan_shift_tb.sv"), "w") as handle:
        handle.write(harness(top, chains, width, args.seed))

    for problem in problems:
        print("SCAN FAIL %s" % problem)
    if problems:
        sys.exit(1)
    print("SCAN traced %d chains, %d stages" % (len(chains), sum(chain.length for chain in chains)))


if __name__ == "__main__":
    main()
