#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

CORNERS = {"typical": "tt_025C_1v80", "slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
OCV_LATE = 1.05
OCV_EARLY = 0.95
TYPICAL_ONLY_LATE = 1.10
TYPICAL_ONLY_EARLY = 0.90

# the sign-off takes an early check derate below 1 for help, whatever the sign of the margin, so the early
# check derate stays at 1.0 although the negative hold margins take a smaller one, and the hold uncertainty
# of the sram clock pins carries the difference on the srams' own hold margin
SIGNOFF_EARLY_CHECK = 1.00
HOLD_UNCERTAINTY = 0.05
# a clock pin's own uncertainty replaces its clock's for both checks, and a check that the pin leaves unset
# gets none, so the sram clock pins restate the clocks' setup uncertainty beside their own hold uncertainty
SETUP_UNCERTAINTY = 0.40
SRAM_LIBS = ["sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"]
UNCERTAINTY_LINE = re.compile(
    r"^\s*set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[get_pins \{u_\*\.u_sram/clk0 u_\*\.u_sram/clk1\}\]\s*$")

# stages of the worst sram paths of run 22 in flat timing, each at the typical, slow and fast corner
# delay arcs: cell, input, output, output edge, then input slew (ns) and load (pF) at each corner
DELAY_ARCS = [
    # launch
    ("sdfxtp_1", "CLK", "Q", "fall", (0.0794, 0.0125), (0.1227, 0.0130), (0.0566, 0.0122)),
    ("sdfxtp_2", "CLK", "Q", "fall", (0.0675, 0.0341), (0.1078, 0.0346), (0.0488, 0.0317)),
    ("sdfxtp_4", "CLK", "Q", "fall", (0.0660, 0.0127), (0.1033, 0.0128), (0.0491, 0.0126)),
    ("sdfxtp_4", "CLK", "Q", "rise", (0.1017, 0.0310), (0.1602, 0.0319), (0.0738, 0.0288)),

    # drive
    ("a221oi_4", "A2", "Y", "rise", (0.0333, 0.0036), (0.0587, 0.0037), (0.0243, 0.0035)),
    ("buf_12", "A", "X", "fall", (0.0709, 0.0606), (0.1243, 0.0634), (0.0477, 0.0564)),
    ("buf_16", "A", "X", "fall", (0.0808, 0.0951), (0.1368, 0.0979), (0.0547, 0.0855)),
    ("buf_4", "A", "X", "fall", (0.0451, 0.0039), (0.0804, 0.0040), (0.0315, 0.0039)),
    ("buf_4", "A", "X", "fall", (0.0793, 0.0052), (0.1332, 0.0053), (0.0537, 0.0052)),
    ("buf_4", "A", "X", "rise", (0.1240, 0.0250), (0.1999, 0.0263), (0.0903, 0.0227)),
    ("buf_6", "A", "X", "fall", (0.0599, 0.0046), (0.1013, 0.0047), (0.0414, 0.0047)),
    ("buf_6", "A", "X", "fall", (0.0976, 0.0529), (0.1825, 0.0560), (0.0708, 0.0482)),
    ("buf_6", "A", "X", "rise", (0.1094, 0.0361), (0.1899, 0.0385), (0.0764, 0.0341)),
    ("buf_6", "A", "X", "rise", (0.1404, 0.0543), (0.2264, 0.0560), (0.0966, 0.0494)),
    ("buf_8", "A", "X", "rise", (0.2081, 0.0254), (0.3293, 0.0262), (0.1448, 0.0236)),
    ("clkbuf_4", "A", "X", "fall", (0.0427, 0.0137), (0.0764, 0.0148), (0.0300, 0.0128)),
    ("clkbuf_4", "A", "X", "rise", (0.1847, 0.0101), (0.2866, 0.0107), (0.0988, 0.0094)),
    ("clkbuf_8", "A", "X", "fall", (0.0250, 0.0621), (0.0424, 0.0633), (0.0186, 0.0571)),
    ("clkbuf_8", "A", "X", "fall", (0.0326, 0.0625), (0.0568, 0.0669), (0.0239, 0.0575)),
    ("clkbuf_8", "A", "X", "rise", (0.0712, 0.0539), (0.1198, 0.0585), (0.0512, 0.0502)),
    ("clkinv_1", "A", "Y", "fall", (0.1029, 0.0218), (0.1681, 0.0227), (0.0750, 0.0205)),
    ("nand2_1", "A", "Y", "fall", (0.1056, 0.0150), (0.1885, 0.0156), (0.0742, 0.0145)),
    ("nand2_1", "A", "Y", "rise", (0.1766, 0.0094), (0.3443, 0.0100), (0.1125, 0.0089)),
    ("nand2_4", "B", "Y", "rise", (0.1138, 0.0303), (0.2656, 0.0320), (0.0694, 0.0287)),
    ("nor2_1", "A", "Y", "fall", (0.2179, 0.0038), (0.4191, 0.0040), (0.1424, 0.0036)),
    ("nor2_1", "A", "Y", "rise", (0.0322, 0.0024), (0.0752, 0.0024), (0.0191, 0.0024)),
    ("nor2_1", "A", "Y", "rise", (0.0326, 0.0029), (0.0760, 0.0029), (0.0193, 0.0028)),
    ("o21ai_0", "A2", "Y", "rise", (0.0030, 0.0060), (0.0032, 0.0063), (0.0028, 0.0056)),
    ("o21ai_1", "A2", "Y", "fall", (0.0029, 0.0033), (0.0030, 0.0035), (0.0028, 0.0032)),
    ("o21ai_1", "A2", "Y", "fall", (0.0048, 0.0036), (0.0051, 0.0036), (0.0046, 0.0035)),
    ("o21ai_1", "A2", "Y", "rise", (0.0271, 0.0052), (0.0476, 0.0054), (0.0197, 0.0050)),
    ("o21ai_4", "A2", "Y", "rise", (0.0063, 0.0092), (0.0065, 0.0097), (0.0060, 0.0086)),
]

# checks of the registers that capture sram data: cell, pin, check, data edge, then clock slew and
# data slew (ns) at each corner
CHECK_ARCS = [
    ("sdfxtp_1", "D", "hold_rising", "rise", (0.0682, 0.0028), (0.1066, 0.0029), (0.0506, 0.0027)),
    ("sdfxtp_4", "D", "hold_rising", "rise", (0.0620, 0.0771), (0.0971, 0.1315), (0.0462, 0.0531)),
    ("sdfxtp_4", "D", "hold_rising", "rise", (0.0787, 0.0700), (0.1220, 0.1185), (0.0579, 0.0486)),
    ("sdfxtp_1", "D", "setup_rising", "fall", (0.0582, 0.0390), (0.0940, 0.0697), (0.0432, 0.0281)),
    ("sdfxtp_4", "D", "setup_rising", "fall", (0.0640, 0.0584), (0.0994, 0.1070), (0.0472, 0.0408)),
    ("sdfxtp_4", "D", "setup_rising", "fall", (0.1174, 0.0436), (0.1783, 0.0735), (0.0829, 0.0320)),
]

DERATE_LINE = re.compile(
    r"^\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|cell_check)\s+(\S+)\s+\[get_lib_cells \*/sky130_sram_\*\]\s*$")


def groups(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


class Library:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.templates = {}
        for match in re.finditer(r'lu_table_template \("(\w+)"\)', self.text):
            block = groups(self.text, match.end())
            self.templates[match.group(1)] = re.findall(r'variable_\d : "(\w+)"', block)

    def cell(self, name):
        match = re.search(r'\n\s*cell \("sky130_fd_sc_hd__%s"\)' % name, self.text)
        if not match:
            raise ValueError(f"{self.path}: no cell {name}")
        return groups(self.text, match.end())

    def timing(self, cell, pin, related, check=None):
        block = self.cell(cell)
        match = re.search(r'\n\s*pin \("%s"\)' % pin, block)
        if not match:
            raise ValueError(f"{self.path}: {cell} has no pin {pin}")
        pin_block = groups(block, match.end())
        found = []
        for match in re.finditer(r"\n\s*timing \(\)", pin_block):
            arc = groups(pin_block, match.end())
            if f'related_pin : "{related}";' not in arc:
                continue
            kind = re.search(r'timing_type : "(\w+)";', arc)
            if check is not None and (kind is None or kind.group(1) != check):
                continue
            found.append(arc)
        if len(found) != 1:
            raise ValueError(f"{self.path}: {cell} {related} to {pin} {check or 'delay'}: {len(found)} arcs")
        return found[0]

    def lookup(self, arc, table, axes):
        match = re.search(r'\n\s*%s \("(\w+)"\)' % table, arc)
        if not match:
            raise ValueError(f"{self.path}: no {table} table")
        block = groups(arc, match.end())
        variables = self.templates[match.group(1)]
        index_1 = numbers(re.search(r'index_1\("([^"]*)"\)', block).group(1))
        index_2 = numbers(re.search(r'index_2\("([^"]*)"\)', block).group(1))
        values = numbers(re.search(r"values\(([^)]*)\)", block).group(1))
        if len(values) != len(index_1) * len(index_2):
            raise ValueError(f"{self.path}: {table} is not {len(index_1)} by {len(index_2)}")
        x, y = axes[variables[0]], axes[variables[1]]
        return interpolate(index_1, index_2, values, x, y)


def bracket(index, value):
    for position in range(len(index) - 2):
        if value < index[position + 1]:
            return position
    return len(index) - 2


def interpolate(index_1, index_2, values, x, y):
    # linear, and extrapolated past the table as the timer does
    i, j = bracket(index_1, x), bracket(index_2, y)
    width = len(index_2)
    grid = [[values[(i + a) * width + j + b] for b in (0, 1)] for a in (0, 1)]
    u = (x - index_1[i]) / (index_1[i + 1] - index_1[i])
    v = (y - index_2[j]) / (index_2[j + 1] - index_2[j])
    low = grid[0][0] + (grid[0][1] - grid[0][0]) * v
    high = grid[1][0] + (grid[1][1] - grid[1][0]) * v
    return low + (high - low) * u


def delay(library, cell, related, pin, edge, point):
    arc = library.timing(cell, pin, related)
    axes = {"input_net_transition": point[0], "total_output_net_capacitance": point[1]}
    return library.lookup(arc, f"cell_{edge}", axes)


def check(library, cell, pin, kind, edge, point):
    arc = library.timing(cell, pin, "CLK", kind)
    axes = {"related_pin_transition": point[0], "constrained_pin_transition": point[1]}
    return library.lookup(arc, f"{edge}_constraint", axes)


def sram_hold_margin(folder):
    margins = []
    for name in SRAM_LIBS:
        text = (folder / name).read_text()
        for block in re.findall(r"timing_type\s*:\s*hold_rising\s*;(.*?)\}\s*\}", text, re.S):
            margins.extend(numbers(block))
    if not margins:
        raise ValueError(f"no sram hold margin in {folder}")
    return min(margins)


def derive(folder):
    libraries = {corner: Library(folder / f"sky130_fd_sc_hd__{name}.lib") for corner, name in CORNERS.items()}
    lines = []
    ratios = {"delay": {"slow": [], "fast": []}, "check": {"slow": [], "fast": []}}
    heading = f"{'typical':>8} {'slow':>8} {'fast':>8} {'slow/tt':>8} {'fast/tt':>8}"

    lines.append("delay arcs (ns)")
    lines.append(f"{'cell':10} {'arc':8} {'edge':5} " + heading)
    for cell, related, pin, edge, *points in DELAY_ARCS:
        time = {corner: delay(libraries[corner], cell, related, pin, edge, point)
                for corner, point in zip(CORNERS, points)}
        slow, fast = time["slow"] / time["typical"], time["fast"] / time["typical"]
        ratios["delay"]["slow"].append(slow)
        ratios["delay"]["fast"].append(fast)
        lines.append(f"{cell:10} {related + '-' + pin:8} {edge:5} {time['typical']:8.4f} {time['slow']:8.4f} "
                     f"{time['fast']:8.4f} {slow:8.3f} {fast:8.3f}")

    # hold margins are negative at both levels, so their ratio scales the sram's hold margin the same way
    lines.append("")
    lines.append("check arcs (ns)")
    lines.append(f"{'cell':10} {'check':13} {'edge':5} " + heading)
    for cell, pin, kind, edge, *points in CHECK_ARCS:
        time = {corner: check(libraries[corner], cell, pin, kind, edge, point)
                for corner, point in zip(CORNERS, points)}
        if min(time.values()) * max(time.values()) <= 0 or abs(time["typical"]) < 0.01:
            raise ValueError(f"{cell} {kind} {edge}: no usable ratio in {time}")
        slow, fast = time["slow"] / time["typical"], time["fast"] / time["typical"]
        ratios["check"]["slow"].append(slow)
        ratios["check"]["fast"].append(fast)
        lines.append(f"{cell:10} {kind:13} {edge:5} {time['typical']:8.4f} {time['slow']:8.4f} "
                     f"{time['fast']:8.4f} {slow:8.3f} {fast:8.3f}")

    # the standard cells carry the ocv derate on top of their corner's view, so the sram delays carry it too
    derates = {
        ("late", "cell_delay"): max(ratios["delay"]["slow"]) * OCV_LATE,
        ("early", "cell_delay"): min(ratios["delay"]["fast"]) * OCV_EARLY,
        ("late", "cell_check"): max(ratios["check"]["slow"]),
        ("early", "cell_check"): min(ratios["check"]["fast"]),
    }
    derived = {}
    for (side, kind), value in derates.items():
        if side == "late":
            derived[side, kind] = max(math.ceil(round(value * 100, 6)) / 100, TYPICAL_ONLY_LATE)
            derates[side, kind] = derived[side, kind]
        else:
            derived[side, kind] = min(math.floor(round(value * 100, 6)) / 100, TYPICAL_ONLY_EARLY)
            least = SIGNOFF_EARLY_CHECK if kind == "cell_check" else 0.0
            derates[side, kind] = max(derived[side, kind], least)

    lines.append("")
    for kind in ("delay", "check"):
        slow, fast = ratios[kind]["slow"], ratios[kind]["fast"]
        lines.append(f"{kind} ratios: slow {min(slow):.3f} to {max(slow):.3f}, fast {min(fast):.3f} to {max(fast):.3f}")
    lines.append("")
    for (side, kind), value in derates.items():
        held = f"  ;# derived {derived[side, kind]:.2f}" if derived[side, kind] != value else ""
        lines.append(f"set_timing_derate -{side} -{kind} {value:.2f} [get_lib_cells */sky130_sram_*]{held}")

    # the derived early check derate would make the srams' negative hold margin this much smaller
    margin = sram_hold_margin(folder.parent.parent / "sky130_sram_macros/lib")
    shortfall = abs(margin) * (derates["early", "cell_check"] - derived["early", "cell_check"])
    uncertainty = math.ceil(round((HOLD_UNCERTAINTY + shortfall) * 100, 6)) / 100
    lines.append(f"set_clock_uncertainty -setup {SETUP_UNCERTAINTY:.2f} [get_pins {{u_*.u_sram/clk0 u_*.u_sram/clk1}}]"
                 f"  ;# the clocks' setup uncertainty")
    lines.append(f"set_clock_uncertainty -hold {uncertainty:.2f} [get_pins {{u_*.u_sram/clk0 u_*.u_sram/clk1}}]"
                 f"  ;# sram hold margin {margin:.3f} ns")
    derates["setup", "uncertainty"] = SETUP_UNCERTAINTY
    derates["hold", "uncertainty"] = uncertainty
    return derates, lines


def compare(path, derates):
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if "set_clock_uncertainty" in line and "u_sram" in line:
            match = UNCERTAINTY_LINE.match(line)
            if not match or (match.group(1), "uncertainty") in found:
                print(f"FAIL: {path}:{number}: unparsed or second sram clock pin uncertainty: {line.strip()}")
                return False
            found[match.group(1), "uncertainty"] = float(match.group(2))
            continue
        if "set_timing_derate" not in line or "sky130_sram_" not in line:
            continue
        match = DERATE_LINE.match(line)
        if not match:
            print(f"FAIL: {path}:{number}: unparsed sram derate: {line.strip()}")
            return False
        key = (match.group(1), match.group(2))
        if key in found:
            print(f"FAIL: {path}:{number}: second -{key[0]} -{key[1]} sram derate")
            return False
        found[key] = float(match.group(3))
    passed = True
    for (side, kind), value in derates.items():
        name = f"sram {side} uncertainty" if kind == "uncertainty" else f"-{side} -{kind} sram derate"
        if (side, kind) not in found:
            print(f"FAIL: {path}: no {name}, the generator gives {value:.2f}")
            passed = False
        elif abs(found[side, kind] - value) > 1e-9:
            print(f"FAIL: {path}: {name} is {found[side, kind]:.2f}, the generator gives {value:.2f}")
            passed = False
    if passed:
        print(f"PASS: {path}: sram derates " +
              ", ".join(f"{side} {kind} {value:.2f}" for (side, kind), value in derates.items()))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", nargs="+", type=Path, metavar="SDC")
    arguments = parser.parse_args()
    folder = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
    derates, lines = derive(folder)
    if not arguments.check:
        print("\n".join(lines))
        return 0
    results = [compare(path, derates) for path in arguments.check]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
