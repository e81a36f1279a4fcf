#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
PARTITION_TAPS = [f"u_slice{number}" for number in range(4)]
REGION_TAPS = [f"clk_tap_{region}" for region in ("east", "north", "south", "spine", "strip", "west", "engine")]

# ports, clock, max and min budget (ns) of the func sdc
TOP_PORTS = [
    ("ingress_data", "``ingress_data`` (in)", "``clk``", "6.4", "0.0"),
    ("frame_start", "``frame_start`` (in)", "``clk``", "5.8", "0.0"),
    ("rst_n", "``rst_n`` (in)", "``clk``", "6.4, bound 12.86", "not checked"),
    ("egress_data", "``egress_data`` (out)", "``clk``", "6.4", "0.0"),
    ("alarm", "``alarm_*`` (out)", "``clk``", "5.1", "0.0"),
    ("apb_inputs", "``apb_*`` inputs", "``pclk``", "18.0", "0.0"),
    ("apb_outputs", "``apb_prdata``, ``apb_pready``, ``apb_pslverr`` (out)", "``pclk``", "18.0", "0.0"),
    ("presetn", "``presetn`` (in)", "``pclk``", "6.4, bound 12.86", "not checked"),
    ("scan_in_partitions", "``scan_in[0]`` to ``[15]`` (in)", "``clk``", "6.4", "0.0"),
    ("scan_in_top", "``scan_in[16]`` to ``[19]`` (in)", "``clk``, ``pclk`` (19)", "6.4", "0.0"),
    ("scan_out_partitions", "``scan_out[0]`` to ``[15]`` (out)", "``clk``", "6.4", "0.0"),
    ("scan_out_top", "``scan_out[16]`` to ``[19]`` (out)", "``clk``, ``pclk`` (19)", "6.4", "0.0"),
]

# partition pins, their func budgets (max, min) and the derivation of the max in the specification, and for
# inputs the partition ports whose earliest data is given; the min budgets are those of the partition's func sdc
PARTITION_PINS = [
    ("ingress_data", "``ingress_data``", "8.0", "-0.20",
     "top ingress budget 6.4 ns plus 1.6 ns from die edge to partition edge", ["ingress_data["]),
    ("settings_data", "``settings_data``, ``settings_valid``", "8.0", "0.0",
     "capture register at the SRAM read port, across the die in one cycle", ["settings_data[", "settings_valid"]),
    ("counter_select", "``counter_select``, ``counter_clear``", "8.0", "0.0", "top registers in the spine",
     ["counter_select[", "counter_clear"]),
    ("rst_n", "``rst_n``", "8.0", "0.0", "top register in the west strip", ["rst_n"]),
    ("egress_data", "``egress_data``", "8.0", "0.0", "1.6 ns of top wiring ahead of the 6.4 ns egress budget", []),
    ("counter_data", "``counter_data``", "8.0", "0.0", "top registers in the spine", []),
    ("alarm", "``alarm_settings``, ``alarm_parity``", "8.0", "0.0", "top registers in the spine", []),
    ("scan_in", "``scan_in``", "8.0", "-0.20", "top pin on the south edge below the partition pin, about 75 um of wire",
     ["scan_in["]),
    ("scan_out", "``scan_out``", "8.0", "0.0",
     "top pin on the north edge above the partition pin, about 75 um of wire ahead of the test output's 6.4 ns budget", []),
]

SHIFT_GROUPS = [
    ("scan_in_partitions", "``scan_in[0]`` to ``[15]``"),
    ("scan_in_top", "``scan_in[16]`` to ``[19]``"),
    ("scan_out_partitions", "``scan_out[0]`` to ``[15]``"),
    ("scan_out_top", "``scan_out[16]`` to ``[19]``"),
]


def read_run(folder, mode, corner):
    run = {"taps": {}, "arrival": {}, "ports": {}, "pins": {}, "reference": {}, "top_mean": {}, "inputs": {}}
    for suffix in ("figures", "groups"):
        path = folder / f"{mode}_{corner}.{suffix}"
        ended = False
        for line in path.read_text().splitlines():
            key, *values = line.split()
            if key == "end":
                ended = True
            elif key in ("setup", "hold"):
                run[key] = float(values[0])
            elif key == "arrival":
                run["arrival"][values[0]] = (float(values[2]), float(values[4]))
            elif key == "tap":
                run["taps"].setdefault(values[0], []).append(float(values[2]))
            elif key in ("ports", "pins"):
                run[key][values[0]] = tuple(None if value == "none" else float(value) for value in values[1:3])
            elif key == "reference":
                run["reference"][values[0]] = (values[1], float(values[2]))
            elif key == "top_mean":
                run["top_mean"][values[0]] = float(values[2])
            elif key == "input":
                run["inputs"][values[0]] = None if values[1] == "untimed" else float(values[1])
            elif key == "partition_latency":
                run["partition_latency"] = float(values[1])
            elif key not in ("mode", "corner", "sdc", "slices", "unannotated", "check_setup", "register_setup"):
                raise ValueError(f"{path}: unparsed line: {line}")
        if not ended:
            raise ValueError(f"{path}: no end line")
    for key in ("setup", "hold", "partition_latency"):
        if key not in run:
            raise ValueError(f"{folder}: {mode} {corner} has no {key} figure")
    for tap in PARTITION_TAPS + REGION_TAPS:
        if tap not in run["taps"]:
            raise ValueError(f"{folder}: {mode} {corner} has no arrival at {tap}")
    return run


def signed(value):
    return "not checked" if value is None else f"{value:+.3f}"


def corners(values):
    if all(value is None for value in values):
        return "not checked"
    return " / ".join(signed(value) for value in values)


def span(values):
    return f"{min(values):.3f} to {max(values):.3f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="integration tables from the flat timing of the hand-off views")
    parser.add_argument("--run", help="the run whose views were timed, for the titles")
    parser.add_argument("reports", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    runs = {(mode, corner): read_run(arguments.reports, mode, corner) for mode in ("func", "shift") for corner in CORNERS}
    func = [runs["func", corner] for corner in CORNERS]
    shift = [runs["shift", corner] for corner in CORNERS]
    run_name = f", run {arguments.run}" if arguments.run else ""

    references = []
    for clock in ("clk", "pclk"):
        references.append([f"``{clock}``"] + [f"``{run['reference'][clock][0]}``" for run in func])
    out = [table(f"Reference pins of the port budgets{run_name}", ["Clock", "Slow", "Typical", "Fast"], references)]

    latency = []
    for clock in ("clk", "pclk"):
        latency.append([f"``{clock}``, mean arrival at the top's own registers"]
                       + [f"{run['top_mean'][clock]:.3f}" for run in func] + [""])
        latency.append([f"``{clock}`` at the reference pin of the port budgets"]
                       + [f"{run['reference'][clock][1]:.3f}" for run in func] + [""])
    latency.append(["``clk`` at the four partition taps"]
                   + [span([min(run["taps"][tap]) for tap in PARTITION_TAPS]) for run in func] + [""])
    latency.append(["``clk`` at the seven region taps"]
                   + [span([min(run["taps"][tap]) for tap in REGION_TAPS]) for run in func] + [""])
    spreads = []
    for run in func:
        times = [min(run["taps"][tap]) for tap in PARTITION_TAPS + REGION_TAPS]
        spreads.append(f"{max(times) - min(times):.3f}")
    latency.append(["tap spread over the eleven taps"] + spreads + ["0.150"])
    latency.append(["partition's mean latency from its clock pin to its registers"]
                   + [f"{run['partition_latency']:.3f}" for run in func] + [""])
    for group, label in (("top", "the top's registers"), ("partition", "the partitions' registers"),
                         ("sram", "the SRAM clock pins, estimate")):
        latency.append([f"``clk`` at {label}"] + [span(run["arrival"][group]) for run in func] + [""])
    latency.append(["insertion delay, the latest register"]
                   + [f"{max(run['arrival'][group][1] for group in ('top', 'partition')):.3f}" for run in func] + ["6.0"])
    skews = []
    for run in func:
        groups = run["arrival"].values()
        skews.append(f"{max(latest for _, latest in groups) - min(earliest for earliest, _ in groups):.3f}")
    latency.append(["flat skew over every ``clk`` register and SRAM clock pin, estimate"] + skews + ["0.8"])
    out.append(table(f"Clock latency, func mode, flat timing{run_name} (ns)",
                     ["Figure", "Slow", "Typical", "Fast", "Limit"], latency))

    rows = [["setup slack, worst"] + [f"{run['setup']:+.3f}" for run in shift],
            ["hold slack, worst"] + [f"{run['hold']:+.3f}" for run in shift],
            ["``scan_en``, setup slack"] + [signed(run["ports"]["scan_en"][0]) for run in shift],
            ["``scan_en``, hold slack"] + [signed(run["ports"]["scan_en"][1]) for run in shift]]
    for group, label in SHIFT_GROUPS:
        rows.append([f"{label}, setup / hold slack"]
                    + [f"{signed(run['ports'][group][0])} / {signed(run['ports'][group][1])}" for run in shift])
    out.append(table(f"Shift mode, flat timing{run_name} (ns)", ["Figure", "Slow", "Typical", "Fast"], rows))

    rows = []
    for group, label, clock, maximum, minimum in TOP_PORTS:
        rows.append([label, clock, maximum, minimum,
                     corners([run["ports"][group][0] for run in func]),
                     corners([run["ports"][group][1] for run in func])])
    out.append(table(f"Top ports, func mode, flat timing{run_name}",
                     ["Ports", "Clock", "Max (ns)", "Min (ns)", "Setup slack, slow / typical / fast (ns)",
                      "Hold slack, slow / typical / fast (ns)"], rows))

    def earliest(run, prefixes):
        times = [time for port, time in run["inputs"].items()
                 if time is not None and any(port == prefix or port.startswith(prefix) for prefix in prefixes)]
        if not times:
            raise ValueError(f"no earliest data at the partition inputs {', '.join(prefixes)}")
        return min(times)

    rows = []
    for group, label, maximum, minimum, derivation, prefixes in PARTITION_PINS:
        rows.append([label, maximum, minimum, derivation,
                     corners([run["pins"][group][0] for run in func]),
                     corners([run["pins"][group][1] for run in func]),
                     corners([earliest(run, prefixes) for run in func]) if prefixes else "output"])
    out.append(table(f"Partition ports, func mode, flat timing{run_name}",
                     ["Partition pins", "Max (ns)", "Min (ns)", "Derivation of the max (specification, Timing budgets)",
                      "Setup slack, slow / typical / fast (ns)", "Hold slack, slow / typical / fast (ns)",
                      "Earliest data from the partition's mean clock, slow / typical / fast (ns)"], rows))

    rows = []
    for run, corner in zip(shift, CORNERS):
        time = run["inputs"].get("scan_en")
        rows.append([corner, "not timed" if time is None else f"{time:+.3f}"])
    out.append(table(f"Earliest ``scan_en`` at the partitions, shift mode, flat timing{run_name} (ns)",
                     ["Corner", "From the partition's mean clock"], rows))

    missing = [f"{mode} {corner} {group}" for (mode, corner), run in runs.items()
               for group in [entry[0] for entry in TOP_PORTS] + ["scan_en"] if group not in run["ports"]]
    missing += [f"{mode} {corner} {group}" for (mode, corner), run in runs.items()
                for group in [entry[0] for entry in PARTITION_PINS] if group not in run["pins"]]
    if missing:
        raise ValueError("no slack for " + ", ".join(missing))
    arguments.output.write_text(f"written by tests/flat_timing/tables.py from {arguments.reports}\n\n" + "\n".join(out))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
