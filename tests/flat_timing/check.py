#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from pathlib import Path

TAP_SPREAD_NS = 0.150
INSERTION_NS = 6.0
SKEW_NS = 0.8
HOLD_SHARE_PCT = 8.0
RUNS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
SLICES = 4
TAPS = [f"u_slice{number}" for number in range(SLICES)] + \
    [f"clk_tap_{region}" for region in ("east", "north", "south", "spine", "strip", "west", "engine")]
TAP_FAULTS = ("unconnected", "no_arrival", "no_pin")

failures = 0


def verdict(passed, text):
    global failures
    if not passed:
        failures += 1
    print(("PASS: " if passed else "FAIL: ") + text)


def read_level(folder):
    cells = {}
    lines = (folder / "cells.txt").read_text().splitlines()
    for line in lines:
        key, *values = line.split()
        if key in ("design", "database"):
            cells[key] = values[0]
        elif key in ("cells", "hold_buffers"):
            cells[key] = (int(values[0]), float(values[1]))
        else:
            raise ValueError(f"{folder / 'cells.txt'}: unparsed line: {line}")
    for key in ("design", "database", "cells", "hold_buffers"):
        if key not in cells:
            raise ValueError(f"{folder / 'cells.txt'}: no {key} line")
    return cells


def read_figures(path):
    run = {"taps": {}, "arrival": {}, "inputs": {}}
    ended = False
    for line in path.read_text().splitlines():
        if ended:
            raise ValueError(f"{path}: line after end: {line}")
        key, *values = line.split()
        if key in ("mode", "corner", "sdc"):
            run[key] = values[0]
        elif key in ("slices", "check_setup"):
            run[key] = int(values[0])
        elif key == "unannotated":
            run[key] = (int(values[0]), values[1:])
        elif key in ("setup", "hold"):
            worst, total, sram = values
            run[key] = (float(worst), float(total), None if sram == "none" else float(sram))
        elif key == "register_setup":
            slack, start, end = values
            run[key] = (float(slack), start, end)
        elif key == "arrival":
            group, count, earliest, earliest_pin, latest, latest_pin = values
            run["arrival"][group] = (int(count), float(earliest), earliest_pin, float(latest), latest_pin)
        elif key == "tap":
            instance, pin, arrival = values
            if arrival not in TAP_FAULTS:
                arrival = float(arrival)
            run["taps"].setdefault(instance, []).append((arrival, pin))
        elif key == "input":
            if values[1:] == ["untimed"]:
                run["inputs"][values[0]] = None
            elif len(values) == 3:
                run["inputs"][values[0]] = (float(values[1]), values[2])
            else:
                raise ValueError(f"{path}: unparsed line: {line}")
        elif key == "end":
            ended = True
        else:
            raise ValueError(f"{path}: unparsed line: {line}")
    if not ended:
        raise ValueError(f"{path}: the run ended early, no end line")
    for key in ("mode", "corner", "sdc", "slices", "check_setup", "unannotated", "setup", "hold", "register_setup"):
        if key not in run:
            raise ValueError(f"{path}: no {key} line")
    for group in ("top", "partition", "sram"):
        if group not in run["arrival"]:
            raise ValueError(f"{path}: no arrival of the {group} group")
    if not run["inputs"]:
        raise ValueError(f"{path}: no input lines, the partition inputs' earliest data")
    return run


def port_pattern(name):
    return re.compile(re.escape(name).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def read_input_budgets(path):
    """The minimum input delay of each partition input in a view sdc, and the inputs under case analysis.
    Returns a list of (patterns, budget) in the order of the sdc, the last of which binds a port, and the
    patterns held by case analysis."""
    variables = {}
    budgets = []
    held = []

    def targets(word):
        if word.startswith("$"):
            if word[1:] not in variables:
                raise ValueError(f"{path}: no variable {word[1:]}")
            word = variables[word[1:]]
        match = re.fullmatch(r"\[get_ports (?:\{([^}]*)\}|(\S+))\]", word)
        if match:
            return (match.group(1) or match.group(2)).split()
        if re.fullmatch(r"\[all_inputs( -no_clocks)?\]", word):
            return ["*"]
        raise ValueError(f"{path}: unparsed port list {word}")

    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set (\w+) (.*)", line)
        if match:
            variables[match.group(1)] = match.group(2)
            continue
        words = re.findall(r"\[[^\]\[]*(?:\[[^\]]*\][^\]\[]*)*\]|\S+", line)
        if words[0] == "set_input_delay" and "-min" in words:
            value = words[words.index("-min") + 1]
            if value.startswith("$"):
                value = variables.get(value[1:], value)
            try:
                budget = float(value)
            except ValueError:
                raise ValueError(f"{path}: unparsed delay {value} in: {line}")
            budgets.append(([port_pattern(name) for name in targets(words[-1])], budget, "-add_delay" in words))
        elif words[0] == "set_case_analysis":
            held += [port_pattern(name) for name in targets(words[-1])]
    if not budgets:
        raise ValueError(f"{path}: no set_input_delay -min")
    return budgets, held


def check_inputs(run, slice_folder):
    label = f"{run['mode']} {run['corner']}"
    sdc = slice_folder / f"xc_slice_{run['mode']}_{run['corner']}.sdc"
    try:
        budgets, held = read_input_budgets(sdc)
    except (OSError, ValueError) as error:
        verdict(False, f"partition input budgets {label}: {error}")
        return
    misses = []
    worst = None
    for port, measured in sorted(run["inputs"].items()):
        bound = None
        for patterns, budget, added in budgets:
            if any(pattern.match(port) for pattern in patterns):
                bound = min(bound, budget) if added and bound is not None else budget
        if measured is None:
            if not any(pattern.match(port) for pattern in held):
                misses.append((float("-inf"), f"{port} untimed, not held by case analysis in {sdc.name}"))
            continue
        if bound is None:
            misses.append((float("-inf"), f"{port} has no minimum budget in {sdc.name}"))
            continue
        margin = measured[0] - bound
        if worst is None or margin < worst[0]:
            worst = (margin, port, measured, bound)
        if margin < 0:
            misses.append((margin, f"{port} {measured[0]:.3f} ns at {measured[1]}, budget {bound:.3f} ns"))
    text = f"partition input budgets {label}, {len(run['inputs'])} inputs against the minimum input delays of {sdc}"
    if worst is not None:
        margin, port, measured, bound = worst
        text += f", least margin {margin:.3f} ns at {port} ({measured[0]:.3f} ns at {measured[1]}, budget {bound:.3f} ns)"
    if misses:
        text += f"; {len(misses)} early, the earliest first: " + "; ".join(text for _, text in sorted(misses)[:5])
    verdict(not misses and worst is not None, text)


def tap_state(pins):
    faults = [arrival for arrival, _ in pins if isinstance(arrival, str)]
    if faults:
        return faults[0]
    return min(arrival for arrival, _ in pins)


def check_run(run):
    label = f"{run['mode']} {run['corner']}"
    usable = True
    if run["slices"] != SLICES:
        verdict(False, f"{label}: {run['slices']} partitions, {SLICES} expected")
        usable = False
    count, names = run["unannotated"]
    if count:
        verdict(False, f"{label}: {count} drivers without parasitics, {' '.join(names)}")
        usable = False
    if run["check_setup"]:
        verdict(False, f"{label}: check_setup reports {run['check_setup']} warnings")
        usable = False

    for check in ("setup", "hold"):
        worst, total, sram = run[check]
        text = f"{check} {label}, wns {worst:.3f} ns, tns {total:.3f} ns ({run['sdc']})"
        if sram is not None and sram <= worst + 1e-4:
            text += ", estimate: the worst path starts or ends at an sram"
        elif sram is not None and sram < 0:
            text += f", estimate in part: sram paths miss by up to {-sram:.3f} ns"
        verdict(usable and worst >= 0, text)
    slack, start, end = run["register_setup"]
    verdict(usable and slack >= 0, f"register to register setup {label}, worst {slack:.3f} ns from {start} to {end}"
            + (", estimate: the path starts or ends at an sram" if "u_sram/" in start + end else ""))
    for check in ("setup", "hold"):
        sram = run[check][2]
        if sram is None:
            verdict(False, f"sram paths {check} {label}: no path starts or ends at an sram")
        else:
            verdict(usable and sram >= 0, f"sram paths {check} {label}, worst {sram:.3f} ns, estimate")

    # every one of the eleven taps must be there with an arrival, and no other clk_tap_ cell
    states = {tap: tap_state(run["taps"][tap]) if tap in run["taps"] else "missing" for tap in TAPS}
    unusable = [f"{tap} {state}" for tap, state in states.items() if isinstance(state, str)]
    unusable += [f"{tap} unexpected" for tap in sorted(run["taps"]) if tap not in TAPS]
    verdict(not unusable, f"taps {label}, {len(unusable)} of {len(TAPS)} unusable"
            + (": " + ", ".join(unusable) if unusable else ""))
    times = [state for state in states.values() if not isinstance(state, str)]
    spread = max(times) - min(times) if times else float("inf")
    listed = ", ".join(f"{tap} {state}" if isinstance(state, str) else f"{tap} {state:.3f}"
                       for tap, state in states.items())
    verdict(usable and not unusable and spread <= TAP_SPREAD_NS,
            f"tap spread {label}, {spread * 1000:.0f} ps over {len(times)} of {len(TAPS)} taps ({listed}), "
            f"limit {TAP_SPREAD_NS * 1000:.0f} ps")

    groups = run["arrival"]
    earliest = min((groups[group][1], groups[group][2], group) for group in groups)
    latest = max((groups[group][3], groups[group][4], group) for group in groups)
    sram_note = ", estimate: an sram clock pin sets it"
    verdict(usable and latest[0] <= INSERTION_NS,
            f"insertion delay {label}, {latest[0]:.3f} ns at {latest[1]}, limit {INSERTION_NS:.1f} ns"
            + (sram_note if latest[2] == "sram" else ""))
    skew = latest[0] - earliest[0]
    ranges = ", ".join(f"{group} {groups[group][1]:.3f} to {groups[group][3]:.3f}" for group in ("top", "partition", "sram"))
    verdict(usable and skew <= SKEW_NS,
            f"flat skew {label}, {skew:.3f} ns from {earliest[1]} to {latest[1]} ({ranges}), limit {SKEW_NS:.1f} ns"
            + (sram_note if "sram" in (earliest[2], latest[2]) else ""))


def main():
    parser = argparse.ArgumentParser(description="flat timing and clock targets of xc_core with its partitions")
    parser.add_argument("--core", required=True, type=Path)
    parser.add_argument("--slice", required=True, type=Path)
    parser.add_argument("figures", nargs="+", type=Path)
    arguments = parser.parse_args()

    print("NOTE: the srams have a typical view only (TT, 1.8 V, 25 C), read at both corners, so figures that rest on it are marked estimate")
    for design, folder in (("xc_core", arguments.core), ("xc_slice", arguments.slice)):
        try:
            cells = read_level(folder)
        except (OSError, ValueError) as error:
            verdict(False, f"{design} in {folder}: {error}")
            continue
        if cells["design"] != design:
            verdict(False, f"{folder} holds {cells['design']}, not {design}")
        count, area = cells["cells"]
        holds, hold_area = cells["hold_buffers"]
        share = 100.0 * hold_area / area if area else float("inf")
        verdict(area > 0 and share < HOLD_SHARE_PCT,
                f"hold buffers of {cells['design']}, {share:.2f}% of cell area ({holds} cells, {hold_area:.0f} of "
                f"{area:.0f} um2 in {count} cells, {cells['database']}), limit {HOLD_SHARE_PCT:.0f}%")

    seen = set()
    for path in arguments.figures:
        try:
            run = read_figures(path)
        except (OSError, ValueError) as error:
            verdict(False, str(error))
            continue
        seen.add((run["mode"], run["corner"]))
        check_run(run)
        check_inputs(run, arguments.slice)
    for mode, corner in RUNS:
        if (mode, corner) not in seen:
            verdict(False, f"no run of the {mode} mode at the {corner} corner")

    print(f"{failures} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
