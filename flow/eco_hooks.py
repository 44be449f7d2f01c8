#!/usr/bin/env python3
"""Functional ECO match guided by kept nets: each hook net of the patched netlist takes over the
loads of the routed nets that carry its release 1.0 function, before the general match runs."""
import argparse
import collections
import importlib.util
import os
import re
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
SPEC = importlib.util.spec_from_file_location("eco_match", os.path.join(HERE, "eco_match.py"))
em = importlib.util.module_from_spec(SPEC)
sys.modules["eco_match"] = em
SPEC.loader.exec_module(em)


def pairs(text):
    result = []
    for item in filter(None, text.split(",")):
        new, _, old = item.partition("=")
        result.append((new, old or new))
    return result


class HookedEco(em.Eco):
    def __init__(self, arguments, counterexamples=(), restart=False):
        super().__init__(arguments, counterexamples, restart)
        self.base = em.Netlist(arguments.hook_base, self.cells)
        if not counterexamples:
            self.bias()

    # Registers whose values make the patch's new terms true are drawn leaning to those values
    # in half the patterns, so that the first draws already exercise the change.
    def bias(self):
        generator = np.random.default_rng(self.arguments.bias_seed)
        half = em.WORDS // 2
        biased = set()
        for netlist in (self.patched, self.routed):
            for name, instance in netlist.instances.items():
                if not em.is_register(self.cells[instance.master]):
                    continue
                for pattern, level in pairs(self.arguments.bias):
                    if pattern not in name or name in biased:
                        continue
                    words = generator.integers(0, 2**64, size=(4, em.WORDS), dtype=np.uint64)
                    lean = np.bitwise_or.reduce(words, axis=0) if level == "1" else np.bitwise_and.reduce(words, axis=0)
                    uniform = generator.integers(0, 2**64, size=em.WORDS, dtype=np.uint64)
                    self.boundary["reg:" + name] = np.concatenate([uniform[:half], lean[half:]])
                    biased.add(name)
                    break
        self.psim.run()
        self.rsim.run()
        print(f"eco_hooks: {len(biased)} registers drawn with a lean")

    def base_values(self):
        simulation = em.Simulation(self.base, self.cells, self.boundary, self.arguments.clocks)
        simulation.run()
        index = collections.defaultdict(list)
        for net, values in self.rsim.values.items():
            if net not in self.rsim.clock_nets:
                index[(em.key(values), self.rsim.support[net])].append(net)
        return simulation, index

    def routed_twins(self, index, values, support):
        same = sorted({self.root(net) for net in index.get((em.key(values), support), ())})
        inverted = sorted({self.root(net) for net in index.get((em.key(~values), support), ())})
        return same, inverted

    def take_over(self, name, nets, pins_of):
        """Moves the chosen load pins of routed nets onto the patched net's function."""
        same, inverted = nets
        groups = [pins_of(net, False) for net in same]
        pins_same = [pin for group in groups for pin in group]
        pins_inverted = [pin for net in inverted for pin in pins_of(net, True)]
        if not pins_same and not pins_inverted:
            return 0
        net = self.implement(name, self.fanout(pins_same + pins_inverted), {})
        for instance, pin in pins_same + pins_inverted:
            self.hook_moves.append((instance, pin, self.routed.instances[instance].pins[pin]))
        # Where the base split the loads over copies of a net, the new net's last cell is
        # copied for each further share, so that no cell drives the loads of all of them.
        driver, driver_pin = self.routed.driver.get(net, ("", ""))
        copyable = driver in self.added and not em.is_register(self.cells[self.routed.instances[driver].master])
        for index, group in enumerate(group for group in groups if group):
            target = net
            if index and copyable:
                instance = self.routed.instances[driver]
                target = self.new_net(self.rsim.values[net], self.rsim.support[net])
                pins = {pin: value for pin, value in instance.pins.items() if not self.routed.is_output(instance, pin)}
                pins[driver_pin] = target
                self.add_cell(instance.master, pins)
            for instance, pin in group:
                self.routed.connect(instance, pin, target)
                self.moved_pins.append((instance, pin, target))
        if pins_inverted:
            inverse = self.new_net(~self.psim.values[name], self.psim.support[name])
            self.add_cell(self.arguments.inverter, {"A": net, "Y": inverse})
            for instance, pin in pins_inverted:
                self.routed.connect(instance, pin, inverse)
                self.moved_pins.append((instance, pin, inverse))
        self.rsim.run()
        self.index_routed()
        return len(pins_same) + len(pins_inverted)

    # Hooks are taken downstream first, so that a hook's cone is built while the nets that it
    # reads still carry their release 1.0 functions. A routed net is replaced at its driver:
    # its direct loads, buffers included, move to the new function; the cells that an earlier
    # hook added keep the net that they were built to read.
    def apply_hooks(self):
        simulation, index = self.base_values()
        aliases = dict(pairs(self.arguments.aliases))
        order = [hook for hook, _ in pairs(self.arguments.hooks)]
        names = []
        for name in self.patched.driver:
            for rank, hook in enumerate(order):
                if hook in name:
                    names.append((rank, name))
                    break
        self.index_routed()
        for rank, name in sorted(names):
            old = name
            for new_part, old_part in aliases.items():
                old = old.replace(new_part, old_part)
            if old not in self.base.driver:
                print(f"eco_hooks: {name}: no net {old} in the base")
                continue
            nets = self.routed_twins(index, simulation.values[old], simulation.support[old])
            moved = self.take_over(name, nets, lambda net, inverted: [pin for pin in self.routed.loads.get(net, ())
                                                                      if pin[0] not in self.added])
            print(f"eco_hooks: {name}: {moved} loads of {len(nets[0]) + len(nets[1])} routed nets, "
                  f"{len(self.added)} cells added")

    # A selective hook moves only the loads whose move mends endpoints and breaks none, for a
    # term that the patch changes in some of its uses.
    def apply_selective(self, endpoints):
        simulation, index = self.base_values()
        self.score(endpoints)
        for new_part, old_part in pairs(self.arguments.selective):
            for name in sorted(net for net in self.patched.driver if net.startswith(new_part)):
                old = name.replace(new_part, old_part)
                if old not in self.base.driver:
                    print(f"eco_hooks: {name}: no net {old} in the base")
                    continue
                same, inverted = self.routed_twins(index, simulation.values[old], simulation.support[old])
                for net, invert in [(net, False) for net in same] + [(net, True) for net in inverted]:
                    values = ~self.psim.values[name] if invert else self.psim.values[name]
                    found = self.trial(net, values)
                    if found is None:
                        continue
                    chosen = set(found[1])
                    moved = self.take_over(name, ([], [net]) if invert else ([net], []),
                                           lambda routed, inverted: [pin for pin in self.routed.loads.get(routed, ())
                                                                     if pin in chosen])
                    self.score(endpoints)
                    print(f"eco_hooks: {name}: {moved} loads of {net} moved, {len(self.added)} cells added")

    # A hook moves every load of a routed net, also those of base cells that an earlier hook's
    # new cone was built on while they still had their release 1.0 functions, such as a compare
    # whose result the new function masks. Such a load goes back to its base net where no
    # endpoint then differs more in the draw, so that the base's paths through it stay as they
    # were; the proof that follows checks the result.
    def give_back(self, endpoints):
        self.score(endpoints)
        routed = self.routed
        # base cells that the new cells read, through other base cells
        feeding = set()
        stack = [net for name in self.added if name in routed.instances
                 for pin, net in routed.instances[name].pins.items() if not routed.is_output(routed.instances[name], pin)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            name, _ = routed.driver.get(net, ("", ""))
            if name == "" or name in self.added or not self.rsim.combinational(name):
                continue
            feeding.add(name)
            instance = routed.instances[name]
            stack.extend(value for key_pin, value in instance.pins.items() if not routed.is_output(instance, key_pin))
        def give(instance, pin, old, base_connection=True):
            override = {(instance, pin): self.rsim.values[old]}
            changed = self.rsim.propagate([(instance, pin)], override)
            for net, values in changed.items():
                for endpoint in self.by_net.get(net, ()):
                    if self.miss(endpoint, values) > self.misses[id(endpoint)]:
                        return False
            if (instance, pin) in self.by_pin:
                endpoint = self.by_pin[(instance, pin)]
                if self.miss(endpoint, self.rsim.values[old]) > self.misses[id(endpoint)]:
                    return False
            self.routed.connect(instance, pin, old)
            self.moved_pins = [move for move in self.moved_pins if move[:2] != (instance, pin)]
            if not base_connection:
                self.moved_pins.append((instance, pin, old))
            self.rsim.values.update(changed)
            self.score(endpoints)
            return True

        returned = 0
        for instance, pin, old in self.hook_moves:
            current = self.routed.instances[instance].pins.get(pin)
            if current == old or old not in self.rsim.values:
                continue
            if instance in feeding and give(instance, pin, old):
                returned += 1
                continue
            # A moved buffer that other loads need keeps the new function; those of its loads
            # that a new cell reads through a base cell take the base net again.
            master = self.routed.instances[instance].master
            if re.match(r"(BUF|HB)", master) and self.rsim.combinational(instance):
                for leaf, leaf_pin in self.leaf_loads(self.routed.instances[instance].pins["Y"]):
                    if leaf in feeding and leaf not in self.added and give(leaf, leaf_pin, old, False):
                        returned += 1
        self.index_routed()
        print(f"eco_hooks: {returned} of {len(self.hook_moves)} moved loads given back to their base nets")

    def mend(self, endpoints, first=False, **options):
        if first:
            self.hook_moves = []
            self.apply_hooks()
            self.apply_selective(endpoints)
            self.give_back(endpoints)
        return super().mend(endpoints, first, **options)

    # Cells that a later hook made unread are dropped before the dead logic of the base goes.
    def remove_dead(self):
        routed = self.routed
        live = set()
        stack = []
        for name, instance in routed.instances.items():
            if not self.rsim.combinational(name):
                stack.extend(net for pin, net in instance.pins.items() if not routed.is_output(instance, pin))
        stack.extend(routed.outputs)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            name, pin = routed.driver.get(net, ("", ""))
            if name == "" or name in live or not self.rsim.combinational(name):
                continue
            live.add(name)
            instance = routed.instances[name]
            stack.extend(value for key_pin, value in instance.pins.items() if not routed.is_output(instance, key_pin))
        dropped = [name for name in self.added if name in routed.instances and name not in live
                   and self.rsim.combinational(name)]
        for name in dropped:
            routed.remove(name)
            del self.added[name]
        print(f"eco_hooks: {len(dropped)} unread new cells dropped")
        return super().remove_dead()


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--hook-base", required=True, help="netlist of release 1.0's RTL with the base hooks")
    parser.add_argument("--hooks", required=True, help="hook net names, downstream first")
    parser.add_argument("--aliases", default="", help="NEW=OLD parts of hook names that differ in the base")
    parser.add_argument("--selective", default="", help="NEW=OLD hook names whose loads move only where that mends")
    parser.add_argument("--bias", default="", help="PATTERN=LEVEL registers drawn leaning to LEVEL")
    parser.add_argument("--bias-seed", type=int, default=7)
    hooks, rest = parser.parse_known_args()
    em.Eco = HookedEco
    parse = argparse.ArgumentParser.parse_args

    def parse_with_hooks(self, args=None, namespace=None):
        arguments = parse(self, rest, namespace)
        for key, value in vars(hooks).items():
            setattr(arguments, key, value)
        return arguments
    argparse.ArgumentParser.parse_args = parse_with_hooks
    em.main()


if __name__ == "__main__":
    main()
