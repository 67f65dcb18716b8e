#!/usr/bin/env python3
# A synchronizer flop at the end of a scan chain

import argparse
import re
import sys

import built_files


def main():
    parser = argparse.ArgumentParser(description="Swap the names of the last flop of a core chain and a core "
                                                 "synchronizer's first stage in the DEF, so that the chain ends on "
                                                 "the synchronizer's name.")
    parser.add_argument("def_file", help="DEF in a copy of the project, relative path")
    parser.add_argument("--chain", type=int, default=0, help="core chain whose last flop takes the name")
    parser.add_argument("--sync", default="u_core_rst_sync.stage1$_DFF_P_", help="synchronizer flop")
    args = parser.parse_args()

    layout = built_files.read(args.def_file)

    # The flop whose QN feeds the chain's scan output, back through the port's buffers
    port = "scan_out[%d]" % args.chain
    nets = [entry for entry in layout[layout.find("\nNETS "):layout.find("\nEND NETS")].split(";") if "- " in entry]
    def net_with(pin_text):
        for entry in nets:
            if pin_text in entry:
                return entry
        return None
    entry = net_with("( PIN %s )" % port)
    last = None
    for _ in range(8):
        if entry is None:
            break
        last = re.search(r"\( (\S+) QN \)", entry)
        if last:
            break
        driver = re.search(r"\( (\S+) Y \)", entry)
        entry = net_with("( %s A )" % driver.group(1)) if driver else None
    if not last:
        sys.exit(f"fault: no flop feeds {port}")
    last_name = last.group(1)
    sync_name = args.sync.replace("[", "\\[").replace("]", "\\]") if "\\" not in args.sync else args.sync
    if layout.count(" %s " % sync_name) == 0:
        sys.exit(f"fault: no {args.sync} in {args.def_file}")

    # Swap the two names everywhere
    marker = "FAULT_NAME_SWAP"
    swapped = layout.replace(" %s " % last_name, " %s " % marker).replace(" %s " % sync_name, " %s " % last_name)
    swapped = swapped.replace(" %s " % marker, " %s " % sync_name)
    open(args.def_file, "w").write(swapped)
    print(f"fault: {port} now ends on {args.sync} (was {last_name})")


if __name__ == "__main__":
    main()
