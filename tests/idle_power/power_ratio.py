#!/usr/bin/env python3
import argparse
import re
import sys

WINDOWS = ("full", "idle_commit", "idle_reset")
IDLE_WINDOWS = ("idle_commit", "idle_reset")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
SRAMS = ["u_map.u_sram"] + [f"u_settings{m}.u_sram" for m in range(5)]
SLICES = [f"u_slice{k}" for k in range(4)]
NUMBER = r"([-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
UNANNOTATED_LIMIT = 0.01


class ReportError(Exception):
    pass


def read(path):
    try:
        with open(path) as report:
            return report.read()
    except OSError as error:
        raise ReportError(f"{path} cannot be read: {error.strerror}")


def activity(path):
    counts = {}
    for line in read(path).splitlines():
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif line.strip() and not line.startswith("Annotated"):
            raise ReportError(f"{path}: line not understood: {line.strip()}")
    if "vcd" not in counts or "unannotated" not in counts:
        raise ReportError(f"{path} has no vcd or unannotated count")
    return counts["vcd"], counts["unannotated"], sum(counts.values())


def groups(path):
    found = {}
    for line in read(path).splitlines():
        match = re.match(rf"\s*(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}%", line)
        if match and match.group(1) in GROUPS:
            found[match.group(1)] = float(match.group(5))
    missing = [group for group in GROUPS if group not in found]
    if missing:
        raise ReportError(f"{path} has no line for {', '.join(missing)}")
    return found


def instances(path):
    found = {}
    for line in read(path).splitlines():
        match = re.fullmatch(rf"\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)\s*", line)
        if match:
            found[match.group(5)] = float(match.group(4))
    missing = [name for name in SRAMS + SLICES if name not in found]
    if missing:
        raise ReportError(f"{path} has no line for {', '.join(missing)}")
    extra = [name for name in found if name not in SRAMS + SLICES]
    if extra:
        raise ReportError(f"{path} names instances that are neither SRAMs nor partitions: {', '.join(extra)}")
    return found


def span_ns(path):
    units = {b"s": 1e9, b"ms": 1e6, b"us": 1e3, b"ns": 1.0, b"ps": 1e-3, b"fs": 1e-6}
    scale = None
    first = None
    last = None
    try:
        with open(path, "rb") as dump:
            for line in dump:
                match = re.search(rb"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\b", line)
                if match:
                    scale = int(match.group(1)) * units[match.group(2)]
                if line.startswith(b"#"):
                    first = int(line[1:])
                    break
            for line in dump:
                if line.startswith(b"#"):
                    last = int(line[1:])
    except (OSError, ValueError) as error:
        raise ReportError(f"{path} cannot be read: {error}")
    if scale is None or first is None or last is None or last <= first:
        raise ReportError(f"{path} has no timescale or no time span")
    return (last - first) * scale


def window_power(work, window):
    annotated, unannotated, pins = activity(f"{work}/{window}.activity.txt")
    if unannotated > UNANNOTATED_LIMIT * pins:
        raise ReportError(f"{window}: {unannotated} of {pins} pins have no activity from the dump, "
                          f"more than {100 * UNANNOTATED_LIMIT:.0f}%")
    group = groups(f"{work}/{window}.power.txt")
    instance = instances(f"{work}/{window}.instances.txt")
    sram = sum(instance[name] for name in SRAMS)

    # the srams must be exactly what the report counts as macros, so that no cell is left out
    if abs(group["Macro"] - sram) > 0.01 * max(sram, 1e-6):
        raise ReportError(f"{window}: macro group {group['Macro']:.4e} W differs from the six SRAMs, {sram:.4e} W")
    if group["Pad"] != 0:
        raise ReportError(f"{window}: pad group is {group['Pad']:.4e} W, the design has no pads")
    cells = group["Sequential"] + group["Combinational"] + group["Clock"]
    partitions = sum(instance[name] for name in SLICES)
    if cells <= 0:
        raise ReportError(f"{window}: standard-cell power is {cells:.4e} W")
    return {"cells": cells, "top": cells - partitions, "partitions": partitions, "sram": sram,
            "pins": pins, "unannotated": unannotated}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--limit", type=float, default=15.0)
    arguments = parser.parse_args()

    try:
        power = {window: window_power(arguments.work, window) for window in WINDOWS}
        spans = {window: span_ns(f"{arguments.work}/{window}.vcd") for window in WINDOWS}
    except ReportError as error:
        print(f"FAIL: {error}")
        return 1

    # a dump cut short would lower the activity of its window without any other sign
    if len(set(spans.values())) != 1:
        print("FAIL: the windows differ in length: " + ", ".join(f"{window} {spans[window]:.2f} ns" for window in WINDOWS))
        return 1
    print(f"windows of {spans['full']:.2f} ns each")

    print(f"{'window':<12} {'cells mW':>10} {'top mW':>10} {'partitions mW':>14} {'SRAMs mW':>10} {'unannotated':>12}")
    for window in WINDOWS:
        figures = power[window]
        print(f"{window:<12} {1e3 * figures['cells']:>10.3f} {1e3 * figures['top']:>10.3f} "
              f"{1e3 * figures['partitions']:>14.3f} {1e3 * figures['sram']:>10.3f} "
              f"{figures['unannotated']:>5} of {figures['pins']}")
    print("SRAMs are reported, not counted")

    failed = False
    for window in IDLE_WINDOWS:
        ratio = 100 * power[window]["cells"] / power["full"]["cells"]
        print(f"{window} / full: {ratio:.2f}% (limit {arguments.limit:g}%)")
        if ratio > arguments.limit:
            print(f"FAIL: {window} is {ratio:.2f}% of full load, above {arguments.limit:g}%")
            failed = True
    if failed:
        return 1
    print(f"PASS: idle standard-cell power is at most {arguments.limit:g}% of full load after a commit and after a reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
