#!/usr/bin/env python3
"""Compare an ECO's layout with its base DEF.

Checks that everything but the touched nets is as in the base: the header (die, rows, tracks, grid),
every section other than NETS statement by statement (components with their masters, places,
orientations and status, fill and spares included; pins; blockages; supply wiring; fills; rules), and
every untouched net's connections and wiring token for token. Via definitions may be added, never changed
or removed. The touched nets must all exist, and those with two or more pins must be routed. It prints
the nets rerouted with the pins that each gained and lost, the shapes removed and added on each metal
and cut layer, and every difference, and fails on any difference outside the touched nets, on a file
that it cannot read, and on a section count that does not match. It does not check design rules,
connectivity of the new wires, or timing.
"""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_def  # noqa: E402

SHOWN = 20
NAMED = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "SPECIALNETS", "GROUPS"}


def compare_section(name, base, eco, faults):
    """Compare a section's statements by name; VIAS may gain definitions."""
    if (name in base.sections) != (name in eco.sections):
        faults.append("section %s is in only one of the two DEFs" % name)
        return 0
    if name not in base.sections:
        return 0
    if name not in NAMED:
        base_set = sorted(eco_def.normal(text) for text in base.statements(name))
        eco_set = sorted(eco_def.normal(text) for text in eco.statements(name))
        if base_set != eco_set:
            missing = len(set(base_set) - set(eco_set))
            added = len(set(eco_set) - set(base_set))
            faults.append("section %s differs: %d statements missing, %d added" % (name, missing, added))
        return len(base_set)
    base_named = base.named(name)
    eco_named = eco.named(name)
    differing = [key for key, text in base_named.items()
                 if key not in eco_named or eco_def.normal(eco_named[key]) != eco_def.normal(text)]
    added = [key for key in eco_named if key not in base_named]
    for key in differing[:SHOWN]:
        faults.append("%s %s %s" % (name, key, "is missing" if key not in eco_named else "differs"))
    if len(differing) > SHOWN:
        faults.append("%s: %d more differ" % (name, len(differing) - SHOWN))
    if added and name != "VIAS":
        faults.append("%s: %d added (%s)" % (name, len(added), " ".join(added[:SHOWN])))
    if added:
        print("eco_compare: VIAS: %d definitions added: %s" % (len(added), " ".join(added)))
    return len(base_named)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO's DEF")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    args = parser.parse_args()
    start = time.time()

    # Read
    with open(args.touched) as stream:
        touched = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    if not touched:
        sys.exit("eco_compare: FAIL: no touched nets in %s" % args.touched)
    print("eco_compare: base %s" % args.base)
    print("eco_compare: eco %s" % args.eco, flush=True)
    base = eco_def.read_or_exit(args.base)
    eco = eco_def.read_or_exit(args.eco)
    faults = []

    # Compare the header and every section but the nets
    if base.header != eco.header:
        differing = [line for line in base.header if line not in set(eco.header)]
        faults.append("header differs: %d base statements missing, first: %s"
                      % (len(differing), differing[0] if differing else "(order or added lines)"))
    counts = {}
    for name in sorted(set(base.order) | set(eco.order)):
        if name != "NETS":
            counts[name] = compare_section(name, base, eco, faults)

    # Compare every net
    base_nets = base.named("NETS")
    eco_nets = eco.named("NETS")
    held_differ = []
    held_layers = {}
    for name, text in base_nets.items():
        if name in touched:
            continue
        if name not in eco_nets:
            held_differ.append(name)
            continue
        if eco_def.normal(eco_nets[name]) != eco_def.normal(text):
            held_differ.append(name)
            before = eco_def.wiring_shapes(eco_def.split_net(text)[1])
            after = eco_def.wiring_shapes(eco_def.split_net(eco_nets[name])[1])
            for layer, (removed, added) in eco_def.layer_changes(before, after).items():
                totals = held_layers.setdefault(layer, [0, 0])
                totals[0] += removed
                totals[1] += added
    for name in eco_nets:
        if name not in base_nets and name not in touched:
            held_differ.append(name)

    # Report the rerouted nets
    layers = {}
    for name in touched:
        if name not in eco_nets:
            faults.append("touched net %s is missing" % name)
            continue
        connections, wiring, _ = eco_def.split_net(eco_nets[name])
        base_connections, base_wiring, _ = eco_def.split_net(base_nets[name]) if name in base_nets else ([], [], [])
        gained = sorted(set(connections) - set(base_connections))
        lost = sorted(set(base_connections) - set(connections))
        if len(connections) >= 2 and not wiring:
            faults.append("touched net %s with %d pins is not routed" % (name, len(connections)))
        changes = eco_def.layer_changes(eco_def.wiring_shapes(base_wiring), eco_def.wiring_shapes(wiring))
        for layer, (removed, added) in changes.items():
            totals = layers.setdefault(layer, [0, 0])
            totals[0] += removed
            totals[1] += added
        print("eco_compare: rerouted %s: %d pins%s%s%s" % (
            name, len(connections), " (new net)" if name not in base_nets else "",
            "".join(" +%s/%s" % pin for pin in gained), "".join(" -%s/%s" % pin for pin in lost)))
    for layer in sorted(layers, key=eco_def.layer_order):
        print("eco_compare: layer %s: %d shapes removed, %d added" % (layer, layers[layer][0], layers[layer][1]))

    # Report the untouched nets that differ
    if held_differ:
        faults.append("%d untouched nets differ from the base: %s%s" % (
            len(held_differ), " ".join(held_differ[:SHOWN]), " ..." if len(held_differ) > SHOWN else ""))
        for layer in sorted(held_layers, key=eco_def.layer_order):
            print("eco_compare: untouched wiring on %s: %d shapes removed, %d added"
                  % (layer, held_layers[layer][0], held_layers[layer][1]))

    # Verdict
    held = len(base_nets) - len([name for name in touched if name in base_nets])
    print("eco_compare: %d nets rerouted, %d untouched nets compared, %d differ; %s" % (
        len(touched), held, len(held_differ),
        ", ".join("%d %s" % (count, name.lower()) for name, count in sorted(counts.items()))))
    print("eco_compare: %.1f s" % (time.time() - start))
    if faults:
        for fault in faults:
            print("eco_compare: %s" % fault)
        print("eco_compare: FAIL")
        return 1
    print("eco_compare: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except eco_def.DefError as error:
        sys.exit("eco_compare: FAIL: %s" % error)
