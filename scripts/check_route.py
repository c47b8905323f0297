#!/usr/bin/env python3
# Routed design check

import argparse
import sys

# key in signoff/pending, figure of the routed reports, and the rule it must keep
RULES = [
    ("route_sdc", "sdc_unmatched", "constraints matching nothing in func", lambda value: value == 0),
    ("route_sdc", "sdc_unmatched_shift", "constraints matching nothing in shift", lambda value: value == 0),
    ("route_unconstrained", "unconstrained_endpoints", "unconstrained endpoints in func", lambda value: value == 0),
    ("route_unconstrained", "unconstrained_endpoints_shift", "unconstrained endpoints in shift", lambda value: value == 0),
    ("route_macros", "illegal_macros", "illegal macros", lambda value: value == 0),
    ("route_supplies", "unconnected_supplies", "unconnected supply pins", lambda value: value == 0),
    ("route_unrouted", "unrouted_nets", "unrouted nets", lambda value: value == 0),
    ("route_drc", "router_violations", "router DRC violations", lambda value: value == 0),
    ("route_setup", "setup_wns", "setup WNS at the base period, slow corner (ns)", lambda value: value >= 0),
    ("route_hold", "hold_wns", "hold WNS at the fast corner (ns)", lambda value: value >= 0),
    ("route_setup", "setup_wns_shift", "setup WNS in shift (ns)", lambda value: value >= 0),
    ("route_hold", "hold_wns_shift", "hold WNS in shift (ns)", lambda value: value >= 0),
    # design review DR-9: timed at the ECO period, failing paths cross about 1% of instances at most
    ("route_eco_margin", "failing_instances_6p176", "instances on paths failing at 6.176 ns", lambda value: value >= 0),
    ("route_eco_margin", "failing_share_6p176", "share of instances on paths failing at 6.176 ns (%)",
     lambda value: 0 <= value <= 1.0),
]


def read_figures(paths):
    figures = {}
    for path in paths:
        try:
            with open(path) as handle:
                for line in handle:
                    fields = line.split()
                    if len(fields) >= 2:
                        figures[fields[0]] = fields[1]
        except OSError as error:
            sys.exit(f"check_route: FAIL cannot run, {error}")
    return figures


def read_pending(path):
    pending = {}
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                key, _, reason = line.partition(" ")
                pending[key] = reason.strip()
    except OSError as error:
        sys.exit(f"check_route: FAIL cannot run, {error}")
    return pending


def main():
    parser = argparse.ArgumentParser(description="Hold the routed reports to the CI rules, less what signoff/pending lists")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("summaries", nargs="+")
    arguments = parser.parse_args()

    figures = read_figures(arguments.summaries)
    pending = read_pending(arguments.pending)
    failures = 0
    for key, figure, text, rule in RULES:
        if figure not in figures:
            print(f"check_route: FAIL {text}: {figure} is missing from the reports")
            failures += 1
            continue
        try:
            value = float(figures[figure])
        except ValueError:
            print(f"check_route: FAIL {text}: {figure} reads '{figures[figure]}'")
            failures += 1
            continue
        if rule(value):
            print(f"check_route: pass {text}: {figures[figure]}")
        elif key in pending:
            print(f"check_route: pending {text}: {figures[figure]} ({key}: {pending[key]})")
        else:
            print(f"check_route: FAIL {text}: {figures[figure]}")
            failures += 1
    if failures:
        print(f"check_route: {failures} checks failed")
        sys.exit(1)
    print("check_route: all checks passed")


if __name__ == "__main__":
    main()
