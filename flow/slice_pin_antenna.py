"""Antenna model of the partition's input pins, from its routed DEF and the cell library's LEF.

For each input pin of xc_slice this writes the gate area and the diode area of the cells on the pin's net
inside the partition, and the length of the partition's own wire on that net. The top's global route step
gives each partition input pin that gate and diode area, so that the top's antenna check counts its wires
against the gates that they charge; the partition's own check has judged its wires already.

    python3 flow/slice_pin_antenna.py FINAL.def CELLS.lef [CELLS.lef ...] OUT.txt
    python3 flow/slice_pin_antenna.py --lef AREAS.txt ABSTRACT.lef OUT.lef

A pin whose net reaches no gate, a net statement that can't be read, or a cell without a LEF macro stops the
script with an error. The second form writes the areas into each input pin of the partition's abstract, for
the hand-off views; an input pin of the abstract without an area, or an area without a pin, is an error.
"""
import re
import sys


def lef_areas(paths):
    """{(macro, pin): (gate area, diff area)} from the cell LEFs"""
    areas = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    areas.setdefault((macro, pin), [0.0, 0.0])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and macro and pin:
                    areas[(macro, pin)][0 if words[0] == "ANTENNAGATEAREA" else 1] += float(words[1])
    return areas


def statements(lines, section):
    """the statements of a DEF section, each as one string"""
    inside = False
    text = []
    for line in lines:
        if line.startswith(section + " "):
            inside = True
            continue
        if line.startswith("END " + section):
            return
        if not inside:
            continue
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def annotate(areas_path, lef_path, out_path):
    """the abstract with ANTENNAGATEAREA and ANTENNADIFFAREA on each input pin"""
    areas = {}
    with open(areas_path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            pin, gate, diff, _length = line.split()
            areas[pin] = (float(gate), float(diff))
    written = set()
    pin = None
    direction = None
    out = []
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin, direction = words[1], None
            elif words[:1] == ["DIRECTION"] and pin:
                direction = words[1]
            elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                pin = None
            out.append(line)
            if words[:1] == ["USE"] and pin and direction == "INPUT" and words[1] in ("SIGNAL", "CLOCK"):
                if pin not in areas:
                    sys.exit("error: input pin %s of %s has no antenna area in %s" % (pin, lef_path, areas_path))
                indent = line[:len(line) - len(line.lstrip())]
                gate, diff = areas[pin]
                out.append("%sANTENNAGATEAREA %.4f ;\n" % (indent, gate))
                if diff > 0:
                    out.append("%sANTENNADIFFAREA %.4f ;\n" % (indent, diff))
                written.add(pin)
    missing = sorted(set(areas) - written)
    if missing:
        sys.exit("error: %d pins with antenna areas are not input pins of %s, first %s" % (len(missing), lef_path, missing[0]))
    with open(out_path, "w") as handle:
        handle.writelines(out)
    print("antenna areas written into %d input pins of %s" % (len(written), out_path))


def main(argv):
    if len(argv) == 5 and argv[1] == "--lef":
        annotate(argv[2], argv[3], argv[4])
        return
    if len(argv) < 4:
        sys.exit(__doc__)
    def_path, lef_paths, out_path = argv[1], argv[2:-1], argv[-1]
    areas = lef_areas(lef_paths)
    with open(def_path) as handle:
        lines = handle.readlines()
    units = None
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            units = int(match.group(1))
            break
    if units is None:
        sys.exit("error: no UNITS line in " + def_path)
    master_of = {}
    for statement in statements(lines, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            sys.exit("error: unread component statement: " + statement[:100])
        master_of[words[1]] = words[2]
    inputs = []
    for statement in statements(lines, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+) .*\+ DIRECTION (\w+)", statement)
        if not match:
            sys.exit("error: unread pin statement: " + statement[:100])
        if match.group(3) == "INPUT":
            inputs.append(match.group(1))
    if not inputs:
        sys.exit("error: no input pin in " + def_path)
    rows = {}
    for statement in statements(lines, "NETS"):
        head = statement.split(" + ", 1)[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        pins = [pin for inst, pin in connections if inst == "PIN"]
        if not pins:
            continue
        gate = diff = 0.0
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if inst not in master_of or (master_of[inst], pin) not in areas:
                sys.exit("error: no LEF pin for %s %s on net %s" % (inst, pin, head.split()[1]))
            gate_area, diff_area = areas[(master_of[inst], pin)]
            gate += gate_area
            diff += diff_area
        # wire length of the routed segments: points ( x y ) with * for a repeated coordinate
        length = 0.0
        routed = statement.split(" + ", 1)[1] if " + " in statement else ""
        for segment in re.split(r"\bNEW\b|\+ ROUTED", routed):
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
            previous = None
            for x, y in points:
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
        for pin in pins:
            rows[pin] = (gate, diff, length / units)
    with open(out_path, "w") as out:
        out.write("# generated by flow/slice_pin_antenna.py from %s: input pin, gate area and diode area (um2) of the\n"
                  "# partition's cells on its net, and the partition's own wire on that net (um)\n" % def_path)
        for pin in sorted(inputs):
            if pin not in rows:
                sys.exit("error: input pin %s has no net in %s" % (pin, def_path))
            gate, diff, length = rows[pin]
            if gate <= 0.0:
                sys.exit("error: input pin %s reaches no gate inside the partition" % pin)
            out.write("%s %.4f %.4f %.1f\n" % (pin, gate, diff, length))
    print("pin antenna areas of %d input pins written to %s" % (len(inputs), out_path))


if __name__ == "__main__":
    main(sys.argv)
