#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco.py : static-first hit select edits for the routed group
# ----------------------------------------------------------------------------
"""Write the netlist edits of the static-first ECO as Tcl for eco.tcl.

The hit select sees the stage-8 hit and static registers of every bank. The
ECO masks each bank's hit with (static or no static hit) in front of the
select's logic, which gives the patched RTL's choice. The same registers also
feed the maintenance engine and the scan chains, so only the select's loads
move to the masked nets, and a gate that feeds both is cloned.
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out", "H", "L"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC|fakeram)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*?)\)")


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        text = open(path).read()
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            name = name.lstrip("\\")
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.masters[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.masters[name]))

    def outputs(self, name):
        return [(pin, net) for pin, net in sorted(self.pins[name].items()) if pin in OUTPUT_PINS]

    def inputs(self, name):
        return [(pin, net) for pin, net in sorted(self.pins[name].items()) if pin not in OUTPUT_PINS]


def fail(message):
    print("ECO FAIL " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--select", default="u_hit_select.")
    parser.add_argument("--hit", default="g_pair[{pair}].u_pair.hit[{bank}]$_DFF_P_")
    parser.add_argument("--static", default="g_pair[{pair}].u_pair.entry_static[{bank}]$_DFF_P_")
    parser.add_argument("--both", default="NOR2x2_ASAP7_75t_SL")
    parser.add_argument("--any-of-four", default="OR4x2_ASAP7_75t_SL")
    parser.add_argument("--mask", default="AO221x2_ASAP7_75t_SL")
    parser.add_argument("--prefix", default="eco_static")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)

    # ---------------------------------------------------------------- registers
    # The kit's scan flops drive QN alone, so both nets carry the inverted flag.
    hit_nets = []
    static_nets = []
    for bank in range(args.banks):
        names = [pattern.format(pair=bank // 2, bank=bank % 2) for pattern in (args.hit, args.static)]
        nets = []
        for name in names:
            if name not in netlist.masters:
                fail("no register %s" % name)
            if "QN" not in netlist.pins[name]:
                fail("register %s has no QN" % name)
            nets.append(netlist.pins[name]["QN"])
        hit_nets.append(nets[0])
        static_nets.append(nets[1])

    # ---------------------------------------------------------------- cones
    reach = {}

    def reaches(gate):
        if gate in reach:
            return reach[gate]
        reach[gate] = (False, False)
        select = other = False
        for _, net in netlist.outputs(gate):
            if not netlist.loads[net]:
                other = True
            for load, pin in netlist.loads[net]:
                if netlist.sequential(load):
                    if load.startswith(args.select) and pin == "D":
                        select = True
                    else:
                        other = True
                else:
                    below = reaches(load)
                    select |= below[0]
                    other |= below[1]
        reach[gate] = (select, other)
        return reach[gate]

    cone = set()
    frontier = [load for net in hit_nets for load, _ in netlist.loads[net] if not netlist.sequential(load)]
    while frontier:
        gate = frontier.pop()
        if gate in cone:
            continue
        cone.add(gate)
        for _, net in netlist.outputs(gate):
            frontier.extend(load for load, _ in netlist.loads[net] if not netlist.sequential(load))

    shared = sorted(gate for gate in cone if all(reaches(gate)))
    select_gates = sorted(gate for gate in cone if reaches(gate) == (True, False))
    if not select_gates:
        fail("no gate between the hit registers and %s" % args.select)

    # ---------------------------------------------------------------- edits
    lines = ["# Generated by flow/eco.py from %s; do not edit." % args.netlist]
    added = []

    def cell(name, master, connections):
        added.append(name)
        lines.append("eco_cell %s %s" % (name, master))
        for pin, net in connections:
            lines.append("eco_connect %s %s {%s}" % (name, pin, net))

    def net(name):
        lines.append("eco_net %s" % name)
        return name

    # Masked hits, inverted as the registers give them: a bank's hit stays
    # when it is static or when no static bank hits. With any_0 and any_1 the
    # static hits of banks 0-3 and 4-7:
    #   masked_n = hit_n | (static_n & any_0) | (static_n & any_1)
    if args.banks != 8:
        fail("the masking tree is written for 8 banks, not %d" % args.banks)
    both = []
    for bank in range(args.banks):
        both.append(net("%s_both_%d" % (args.prefix, bank)))
        cell("%s_both_%d_cell" % (args.prefix, bank), args.both,
             [("A", hit_nets[bank]), ("B", static_nets[bank]), ("Y", both[-1])])
    any_nets = []
    for quarter in (0, 4):
        any_nets.append(net("%s_any_%d" % (args.prefix, quarter // 4)))
        cell("%s_any_%d_cell" % (args.prefix, quarter // 4), args.any_of_four,
             [(pin, both[quarter + index]) for index, pin in enumerate("ABCD")] + [("Y", any_nets[-1])])
    masked = {}
    for bank in range(args.banks):
        masked[hit_nets[bank]] = net("%s_hit_%d" % (args.prefix, bank))
        cell("%s_hit_%d_cell" % (args.prefix, bank), args.mask,
             [("A1", static_nets[bank]), ("A2", any_nets[0]), ("B1", static_nets[bank]), ("B2", any_nets[1]),
              ("C", hit_nets[bank]), ("Y", masked[hit_nets[bank]])])

    # clones keep the unmasked function for the engine and the chains
    unmasked = {}
    clones = {}
    for gate in shared:
        clone = "%s_clone_%s" % (args.prefix, re.sub(r"[^A-Za-z0-9]", "_", gate))
        clones[gate] = clone
        for _, output in netlist.outputs(gate):
            unmasked[output] = net(clone + "_" + "out")

    def unmasked_net(source):
        return unmasked.get(source, source)

    def masked_net(source):
        return masked.get(source, source)

    for gate in shared:
        connections = [(pin, unmasked_net(source)) for pin, source in netlist.inputs(gate)]
        connections += [(pin, unmasked[output]) for pin, output in netlist.outputs(gate)]
        cell(clones[gate], netlist.masters[gate], connections)

    # select registers read straight from a hit register
    for source in hit_nets:
        for load, pin in netlist.loads[source]:
            if netlist.sequential(load) and load.startswith(args.select) and pin == "D":
                lines.append("eco_connect {%s} %s {%s}" % (load, pin, masked[source]))

    # select and shared gates read masked nets
    for gate in select_gates + shared:
        for pin, source in netlist.inputs(gate):
            if masked_net(source) != source:
                lines.append("eco_connect {%s} %s {%s}" % (gate, pin, masked_net(source)))

    # the engine's gates and registers behind a shared gate move to its clone
    for gate in shared:
        for _, output in netlist.outputs(gate):
            for load, pin in netlist.loads[output]:
                if netlist.sequential(load):
                    moves = not (load.startswith(args.select) and pin == "D")
                else:
                    moves = reaches(load) == (False, True)
                if moves:
                    lines.append("eco_connect {%s} %s {%s}" % (load, pin, unmasked[output]))

    lines.append("set eco_cells {%s}" % " ".join(added))
    lines.append("set eco_cone {%s}" % " ".join("{%s}" % gate for gate in select_gates + shared))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("ECO edits: %d cells added (%d clones), %d select gates and %d shared gates rewired"
          % (len(added), len(shared), len(select_gates), len(shared)))


if __name__ == "__main__":
    main()
