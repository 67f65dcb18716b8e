#!/usr/bin/env python3
"""Splice the ECO's routed nets into the patched DEF.

Takes each touched net's statement (connections and wiring) from the scratch session's DEF and puts it in
place of the same net in the patched DEF, which the scratch session did not alter. It checks that each
touched net has the same connections in both, that a touched net with two or more pins is routed, and that
no other net of the scratch DEF carries regular wiring (every other net was held as special wiring there).
Via definitions that the routed nets use and the patched DEF lacks are added to its VIAS section. It does
not judge the routes: the comparison with the base and the router's own checks do.
"""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_def  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="patched DEF, touched nets without wires")
    parser.add_argument("--routed", required=True, help="scratch DEF with the touched nets routed")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True, help="spliced DEF to write")
    args = parser.parse_args()
    start = time.time()

    # Read both layouts and the touched nets
    with open(args.touched) as stream:
        touched = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    if not touched:
        sys.exit("eco_splice: FAIL: no touched nets in %s" % args.touched)
    print("eco_splice: reading %s and %s" % (args.patched, args.routed), flush=True)
    patched = eco_def.read_or_exit(args.patched)
    routed = eco_def.read_or_exit(args.routed)
    patched_nets = patched.named("NETS")
    routed_nets = routed.named("NETS")

    # Check that the scratch session held every other net
    faults = []
    for name, text in routed_nets.items():
        if name in touched:
            continue
        if eco_def.split_net(text)[1]:
            faults.append("net %s has regular wiring in the scratch DEF" % name)

    # Take the touched nets' statements from the scratch DEF
    replacement = {}
    used_vias = set()
    for name in touched:
        if name not in patched_nets or name not in routed_nets:
            faults.append("touched net %s is missing from %s" % (name, args.patched if name not in patched_nets
                                                                   else args.routed))
            continue
        old_connections, old_wiring, _ = eco_def.split_net(patched_nets[name])
        connections, wiring, _ = eco_def.split_net(routed_nets[name])
        if old_wiring:
            faults.append("touched net %s still has wiring in the patched DEF" % name)
        if connections != old_connections:
            faults.append("touched net %s has other connections in the scratch DEF" % name)
        if len(connections) >= 2 and not wiring:
            faults.append("touched net %s with %d pins is not routed" % (name, len(connections)))
        for shape in eco_def.wiring_shapes(wiring):
            if shape[1] == "via":
                used_vias.add(shape[2][0])
        replacement[name] = routed_nets[name]
        print("eco_splice: %s: %d pins, %d wiring tokens" % (name, len(connections), len(wiring)))
    if faults:
        for fault in faults:
            print("eco_splice: %s" % fault)
        sys.exit("eco_splice: FAIL: %d faults" % len(faults))

    # Add the via definitions that the patched DEF lacks
    patched_vias = patched.named("VIAS")
    routed_vias = routed.named("VIAS")
    new_vias = [routed_vias[name] for name in sorted(used_vias) if name in routed_vias and name not in patched_vias]
    if new_vias and "VIAS" not in patched.sections:
        sys.exit("eco_splice: FAIL: the patched DEF has no VIAS section for %d new vias" % len(new_vias))

    # Write the patched DEF with the touched nets replaced
    # Every line but the replaced statements and the VIAS count is copied as it stands.
    written = set()
    section = None
    with open(args.patched) as source, open(args.out, "w") as out:
        statement = []
        for line in source:
            stripped = line.strip()
            match = eco_def.SECTION_START.match(stripped)
            if section is None and match and match.group(1) in eco_def.SECTIONS:
                section = match.group(1)
                if section == "VIAS":
                    line = "VIAS %d ;\n" % (patched.sections["VIAS"]["count"] + len(new_vias))
                out.write(line)
                continue
            if section is not None and stripped == "END " + section:
                if section == "VIAS":
                    for text in new_vias:
                        out.write(text + "\n")
                section = None
                out.write(line)
                continue
            if section != "NETS" or (not statement and not stripped.startswith("-")):
                out.write(line)
                continue
            statement.append(line)
            if stripped.endswith(";"):
                name = eco_def.statement_name("".join(statement))
                if name in replacement:
                    out.write(replacement[name] + "\n")
                    written.add(name)
                else:
                    out.writelines(statement)
                statement = []
    missing = set(replacement) - written
    if missing:
        sys.exit("eco_splice: FAIL: nets not written: %s" % " ".join(sorted(missing)))
    print("eco_splice: %d nets spliced, %d via definitions added, wrote %s in %.1f s"
          % (len(written), len(new_vias), args.out, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
