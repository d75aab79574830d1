#!/usr/bin/env python3

import argparse
import collections
import json
import re
import sys
import tomllib


def clock_energies(path):
    """Energy in pJ of a rising edge at each clock pin of the macro, by the states of its enables."""
    text = open(path).read()
    cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)[1]
    energies = {}
    for clock in ("A_CLK", "A_BIST_CLK"):
        start = re.search(rf"pin\s*\(\s*{clock}\s*\)", text).end()
        end = re.search(r"^\s*(pin|bus)\s*\(", text[start:], re.M)
        body = text[start:start + end.start()] if end else text[start:]
        prefix = clock[:-3]
        table = {}
        for when, rise in re.findall(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\([^)]*\)\s*\{\s*values\s*\(\s*"?([-\d.eE]+)', body):
            for state in range(8):
                values = {f"{prefix}MEN": state >> 2 & 1, f"{prefix}WEN": state >> 1 & 1, f"{prefix}REN": state & 1}
                expression = re.sub(r"\b\w+\b", lambda word: str(values[word[0]]), when)
                expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
                if eval(expression):
                    table[f"{state >> 2 & 1}{state >> 1 & 1}{state & 1}"] = float(rise)
        if len(table) != 8:
            raise ValueError(f"{path}: {clock} gives the energy of {len(table)} of the 8 enable states")
        energies["u_access" if clock == "A_CLK" else "u_bist_access"] = table
    return cell, energies


def figure(value, figures):
    try:
        return float(value)
    except ValueError:
        if value not in figures:
            raise ValueError(f"the run printed no FIGURE {value}")
        return figures[value]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--accesses", required=True, help="log of the simulation with the access monitor")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off power run")
    parser.add_argument("--report", required=True, help="report.json of the sign-off power run")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of a macro at the power corner")
    parser.add_argument("--from-ns", required=True, help="a time or the name of a FIGURE of the run")
    parser.add_argument("--to-ns", required=True)
    parser.add_argument("--top", required=True, help="hierarchical name of the chip in the simulation")
    parser.add_argument("--tolerance-pct", type=float, required=True)
    parser.add_argument("--power-config", required=True, help="sign-off power settings, for the power added to each macro")
    args = parser.parse_args()

    try:
        energies = dict(clock_energies(path) for path in args.liberty)
        log = open(args.accesses).read()
        rows = [line.split("\t") for line in open(args.instances).read().splitlines()[1:]]
        report_figures = json.load(open(args.report))["figures"]
        measured = report_figures["workload_ns"]
        run_macro_mw = report_figures["macro_power_mw"]
        with open(args.power_config, "rb") as config:
            added = tomllib.load(config).get("power", {}).get("macro_mw", {})
    except (OSError, ValueError, TypeError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL macro power: {error}")
        return 1
    if not re.search(r"^BENCH PASS$", log, re.M):
        print(f"FAIL macro power: the run in {args.accesses} did not pass")
        return 1
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", log, re.M)}
    try:
        start, stop = figure(args.from_ns, figures), figure(args.to_ns, figures)
    except ValueError as error:
        print(f"FAIL macro power: {error}")
        return 1
    if stop <= start:
        print(f"FAIL macro power: the window from {start} to {stop} ns is empty")
        return 1
    # The two simulators draw different random numbers, so the windows may
    # lie apart, but a window of another length means another workload.
    if abs(stop - start - measured) > 0.01 * measured:
        print(f"FAIL macro power: the window is {stop - start:,.0f} ns here and {measured:,.0f} ns in the power run")
        return 1

    # edges count inside the window as the power run counts them, after its start and up to its end
    counts = collections.defaultdict(collections.Counter)
    for path, state, picoseconds in re.findall(r"^MACRO_ACCESS (\S+) ([01xz]{3}) (\d+)$", log, re.M):
        if start < int(picoseconds) / 1000.0 <= stop:
            instance, port = path.removeprefix(args.top + ".").rsplit(".", 1)
            counts[instance][port, state] += 1

    macros = {row[0]: row for row in rows if row[1] in energies}
    if not macros:
        print(f"FAIL macro power: {args.instances} lists no instance of {', '.join(sorted(energies))}")
        return 1
    failures = 0
    total_counted = 0.0
    total_reported = 0.0
    span = stop - start
    print(f"window {start:,.0f} to {stop:,.0f} ns ({span:,.0f} ns, {measured:,.0f} ns in the power run), "
          f"energies of the power corner's Liberty")
    print(f"{'macro':<58} {'writes':>7} {'reads':>7} {'counted mW':>10} {'own mW':>8} {'added mW':>8} "
          f"{'carried mW':>10} {'difference':>10}")
    for name, row in sorted(macros.items()):
        cell = row[1]
        energy = 0.0
        unknown = 0
        for (port, state), count in counts[name].items():
            if state in energies[cell][port]:
                energy += count * energies[cell][port][state]
            else:
                unknown += count
        writes = sum(count for (_, state), count in counts[name].items() if state in ("110", "111"))
        reads = sum(count for (_, state), count in counts[name].items() if state in ("101", "111"))
        counted = energy / span
        own = float(row[5]) * 1e3
        reported = own + added.get(cell, 0.0)
        total_counted += counted
        total_reported += reported
        difference = 100.0 * (reported - counted) / counted if counted else float("inf")
        print(f"{name:<58} {writes:>7,} {reads:>7,} {counted:>10.3f} {own:>8.3f} {added.get(cell, 0.0):>8.3f} "
              f"{reported:>10.3f} {difference:>+9.1f}%")
        if unknown:
            print(f"FAIL macro power: {name} has {unknown} edges with an unknown enable inside the window")
            failures += 1
        if abs(difference) > args.tolerance_pct:
            failures += 1
    difference = 100.0 * (total_reported - total_counted) / total_counted if total_counted else float("inf")
    print(f"{'all macros':<58} {'':>7} {'':>7} {total_counted:>10.3f} {'':>8} {'':>8} {total_reported:>10.3f} "
          f"{difference:>+9.1f}%")
    # the added power must reach the run's own macro figure, which the drop analysis takes
    print(f"macro power of the run: {run_macro_mw:.3f} mW")
    if abs(run_macro_mw - total_reported) > 0.005 * total_reported:
        print(f"FAIL macro power: the run carries {run_macro_mw:.3f} mW, not the {total_reported:.3f} mW of its "
              f"instances and the added power")
        failures += 1
    passed = failures == 0
    print(f"{'PASS' if passed else 'FAIL'} macro power: {len(macros)} macros, {failures} misses against "
          f"{args.tolerance_pct:g}% of the access count times the Liberty energies")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
