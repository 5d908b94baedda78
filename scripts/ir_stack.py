#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

RAILS = ("VPWR", "VGND")


def read_log(path):
    text = path.read_text()
    found = {}
    for key, pattern in (("supply", r"Supply voltage\s*:\s*(\S+)\s*V"),
                         ("worst", r"Worstcase IR drop\s*:\s*(\S+)\s*V")):
        match = re.search(pattern, text)
        if not match:
            raise ValueError(f"{path}: no line for the {key} figure")
        found[key] = float(match.group(1))
    return found


def drops_at(path, supply, instances):
    drops = {instance: None for instance in instances}
    with path.open(newline="") as file:
        for row in csv.DictReader(file):
            instance = row["Instance"]
            if instance not in drops:
                continue
            drop = abs(supply - float(row["Voltage"]))
            if drops[instance] is None or drop > drops[instance]:
                drops[instance] = drop
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="the top's ir folder")
    parser.add_argument("--partition", type=Path, required=True, help="the partition's ir folder")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    failures = 0

    def verdict(name, failed, detail):
        nonlocal failures
        print(f"IR {name:<18} {'FAIL' if failed else 'pass'}  {detail}")
        failures += failed

    # REPORTS
    # Each rail needs both levels' logs and the top's node voltages.
    missing = [str(path) for rail in RAILS
               for path in (args.top / f"{rail}.log", args.top / f"{rail}.voltage.csv",
                            args.partition / f"{rail}.log")
               if not path.is_file()]
    if missing:
        verdict("reports", True, f"missing {', '.join(missing)}")
        print("IR FAIL")
        return 1

    try:
        top = {rail: read_log(args.top / f"{rail}.log") for rail in RAILS}
        partition = {rail: read_log(args.partition / f"{rail}.log") for rail in RAILS}
    except ValueError as error:
        verdict("reports", True, str(error))
        print("IR FAIL")
        return 1
    nominal = top["VPWR"]["supply"]
    if nominal <= 0:
        verdict("reports", True, f"the top's VPWR supply reads {nominal} V")
        print("IR FAIL")
        return 1

    # DROP ACROSS BOTH LEVELS
    # The top's worst drop at a copy's supply pins plus the partition's own
    # worst drop, against the rail's nominal supply.
    for rail in RAILS:
        inside = partition[rail]["worst"]
        print(f"IR {rail} top {1e3 * top[rail]['worst']:.3f} mV worst over its grid, "
              f"partition {1e3 * inside:.3f} mV worst over its grid, nominal {nominal:.2f} V")
        drops = drops_at(args.top / f"{rail}.voltage.csv", top[rail]["supply"], args.instances)
        for instance, drop in drops.items():
            name = f"{rail} {instance}"
            if drop is None:
                verdict(name, True, f"no node at the instance's pins in {args.top / f'{rail}.voltage.csv'}")
                continue
            total = drop + inside
            percent = 100.0 * total / nominal
            verdict(name, percent > args.limit_pct,
                    f"top {1e3 * drop:.3f} mV + partition {1e3 * inside:.3f} mV = {1e3 * total:.3f} mV, "
                    f"{percent:.3f}% against {args.limit_pct:.2f}%")

    print("IR FAIL" if failures else "IR PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
