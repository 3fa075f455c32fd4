#!/usr/bin/env python3
# ECO frozen table

import argparse
import re

REASON = (
    "ECO 1 adds two clock gates under ungated leaves of the tree (u_regs.g_learn_counter[*].u_counter_gate), "
    "one clock buffer under each and their 64 counter flops, four ungated event flops (u_regs.learn_event_hold, "
    "u_filter.event_learn_lost, u_filter.event_region_replaced) and the spare clusters' flops, whose clocks are "
    "tied low. The removed cells are the released read-data cones of u_regs, which the new read path replaced "
    "and which drive nothing once it is in."
)

NEW_SINKS = [
    "u_regs.g_learn_counter*",
    "u_regs.learn_event_hold*",
    "u_filter.event_learn_lost*",
    "u_filter.event_region_replaced*",
    "spare_*_flop_*",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--start", required=True)
    arguments = parser.parse_args()

    # Read the removed cells that the ECO stage listed
    removed = []
    with open(arguments.removed) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            removed.append(line.split("\t")[0].replace("\\", ""))
    print("Frozen table: %d new sink patterns, %d removed cells" % (len(NEW_SINKS), len(removed)))

    # Write the table in place of the configuration's own
    names = NEW_SINKS + removed
    table = ["# the released routed database as the ECO's start",
             "# Written by eco/frozen_except.py from the ECO stage's list of removed cells",
             "[frozen]",
             'start = "%s"' % arguments.start,
             'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
             "except = ["]
    table += ['    "%s",' % name for name in names]
    table += ["]", 'reason = "%s"' % REASON, ""]
    with open(arguments.config) as handle:
        text = handle.read()
    marker = re.search(r"^# the released routed database as the ECO's start\n", text, re.M)
    if marker is None:
        raise SystemExit("frozen table: no [frozen] table in %s" % arguments.config)
    with open(arguments.config, "w") as handle:
        handle.write(text[:marker.start()] + "\n".join(table))
    print("Frozen table: wrote %s" % arguments.config)


if __name__ == "__main__":
    main()
