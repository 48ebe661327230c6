#!/usr/bin/env python3
# ==============================================================================
# eco_frozen_nets.py : rerouted nets of the frozen check against the ECO
# ==============================================================================
"""Usage: eco_frozen_nets.py REPORT.json TOUCHED_NETS.txt

REPORT.json is the sign-off report of the ECO's configuration on the routed
block, TOUCHED_NETS.txt the nets that the ECO routed (6_0_eco_nets.txt: the
new nets and the base nets whose wires it removed). The check passes when
the frozen check ran and its nets_rerouted equals the length of the list,
so that no other net was routed again."""

import json
import sys


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    try:
        report = json.load(open(argv[1]))
        frozen = report["checks"]["frozen"]
        rerouted = frozen["figures"]["nets_rerouted"]["value"]
        names = [line.strip() for line in open(argv[2]) if line.strip()]
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"eco_frozen_nets: cannot read the inputs: {error!r}")
        print("ECO_FROZEN_NETS FAIL")
        return 1
    if frozen["status"] not in ("pass", "fail"):
        print(f"eco_frozen_nets: the frozen check did not run ({frozen['status']})")
        print("ECO_FROZEN_NETS FAIL")
        return 1
    print(f"eco_frozen_nets: frozen check rerouted {rerouted} nets, the ECO touched {len(names)} nets")
    if rerouted != len(names):
        print("ECO_FROZEN_NETS FAIL")
        return 1
    print("ECO_FROZEN_NETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
