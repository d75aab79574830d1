#!/usr/bin/env python3

import argparse
import sys


def read_report(path):
    report = {"registers": {}, "ports": {}, "macros": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "registers":
            count, low, high, mean = int(words[2]), *map(float, words[3:6])
            report["registers"][words[1]] = (count, low, high, mean)
        elif words[0] == "port":
            report["ports"][words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[0] == "macro":
            count, low, high, mean = int(words[3]), *map(float, words[4:7])
            report["macros"][words[1]] = (float(words[2]), count, low, high, mean)
        elif len(words) == 2:
            report[words[0]] = words[1]
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", default=[], metavar="CORNER=REPORT",
                        help="clock report of one corner, from flow/clocks.tcl")
    parser.add_argument("--clocks", required=True, help="clocks that must reach registers, comma separated")
    parser.add_argument("--ports", required=True, help="forwarded clocks that must reach their pads, comma separated")
    parser.add_argument("--macro-pins", type=int, required=True, help="clock pins of all macros")
    parser.add_argument("--macro-lead-ns", type=float, required=True,
                        help="least time by which each macro clock pin leads the mean of its interface registers")
    parser.add_argument("--planned-lead-ns", type=float, required=True)
    args = parser.parse_args()

    failures = []
    reports = {}
    for entry in args.report:
        corner, _, path = entry.partition("=")
        try:
            reports[corner] = read_report(path)
        except (OSError, ValueError, IndexError) as error:
            failures.append(f"no clock figures for corner {corner} in {path} ({error})")
    if not reports:
        failures.append("no clock report given")

    for corner, report in reports.items():
        print(f"{corner} corner, stage {report.get('stage')}, {report.get('parasitics')} parasitics, no derates, "
              f"{report.get('tree_nets')} clock tree nets")
        if int(report.get("tree_nets", 0)) == 0:
            failures.append(f"{corner}: the database has no clock tree")
        print(f"  {'clock':<10} {'sinks':<16} {'count':>6} {'min ns':>8} {'max ns':>8} {'skew ns':>8}")
        for clock in args.clocks.split(","):
            if clock not in report["registers"]:
                failures.append(f"{corner}: clock {clock} reaches no register")
                continue
            count, low, high, _ = report["registers"][clock]
            print(f"  {clock:<10} {'registers':<16} {count:>6,} {low:>8.3f} {high:>8.3f} {high - low:>8.3f}")
            if clock == "core_clk" and report["macros"]:
                arrivals = [macro[0] for macro in report["macros"].values()]
                print(f"  {clock:<10} {'macro pins':<16} {len(arrivals):>6} {min(arrivals):>8.3f} {max(arrivals):>8.3f} "
                      f"{max(arrivals) - min(arrivals):>8.3f}")
        for clock in args.ports.split(","):
            if clock not in report["ports"]:
                failures.append(f"{corner}: forwarded clock {clock} has no arrival at its pad")
                continue
            port, rising, falling = report["ports"][clock]
            print(f"  {clock:<10} {port + ' pad':<16} {'':>6} {min(rising, falling):>8.3f} {max(rising, falling):>8.3f}")

        if len(report["macros"]) != args.macro_pins:
            failures.append(f"{corner}: {len(report['macros'])} macro clock pins, expected {args.macro_pins}")
        leads = []
        for pin, (arrival, count, earliest, _, mean) in sorted(report["macros"].items()):
            if count == 0:
                failures.append(f"{corner}: {pin} has no interface register on core_clk")
                continue
            leads.append((mean - arrival, earliest - arrival, pin))
            if mean - arrival < args.macro_lead_ns:
                failures.append(f"{corner}: {pin} leads its interface registers by {mean - arrival:.3f} ns, "
                                f"less than {args.macro_lead_ns:g} ns")
        if leads:
            print(f"  macro lead over the mean of the interface registers {min(leads)[0]:.3f} to {max(leads)[0]:.3f} ns, "
                  f"over the earliest {min(lead[1] for lead in leads):.3f} to {max(lead[1] for lead in leads):.3f} ns "
                  f"(planned about {args.planned_lead_ns:g} ns)")

    print("skew and insertion delay are reported only, since the specification gives no limit for them")
    for failure in failures:
        print(f"FAIL clocks: {failure}")
    if not failures:
        print(f"PASS clocks: every clock reaches its sinks at both corners, and every macro clock pin leads "
              f"its interface registers by at least {args.macro_lead_ns:g} ns")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
