"""Antenna model of the partition's input pins, from its routed DEF, the technology LEF and the cell LEFs.

For each input pin of xc_slice this writes the gate area and the diode area of the cells on the pin's net
inside the partition, the length of the partition's own wire on that net, the gate area that the top may
count its own wires against, and the side area of the partition's wire on each of met1 to met4.

A wire of the top that lands on a partition pin joins the partition's wire on the same layers, so in the
merged layout the two add up against the partition's gates. The top's check sees only its own wires, so the
top's global route step gives each partition input the gate area less what the partition's wire already
takes on its worst layer from met2 up (the pins are on met2): gate - side / limit, with the limit of the
technology LEF's side-area ratio at the pin's diode area, and never below a hundredth of the gate area.
Where the partition's wire takes nine tenths of the ratio or more, no top wire fits, so the pin is marked for
a diode beside it in the top, and its gate area is figured with that diode's area added to the limit.

    python3 flow/slice_pin_antenna.py FINAL.def TECH.lef CELLS.lef [CELLS.lef ...] OUT.txt
    python3 flow/slice_pin_antenna.py --lef AREAS.txt ABSTRACT.lef OUT.lef

A pin whose net reaches no gate, a net statement or wire that can't be read, a routing layer without its
thickness or side-area ratio, or a cell without a LEF macro stops the script with an error. The second form
writes the gate, diode and partial metal side areas into each input pin of the partition's abstract, for the
hand-off views; an input pin of the abstract without an area, or an area without a pin, is an error.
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


LAYERS = ("met1", "met2", "met3", "met4")
PIN_LAYER = "met2"
DIODE = ("sky130_fd_sc_hd__diode_2", "DIODE")
DIODE_SHARE = 0.9


def tech_layers(paths, names=LAYERS):
    """{layer: (thickness, default width, side-area ratio table)} of the named routing layers"""
    layers = {}
    for path in paths:
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace("(", " ").replace(")", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1] if words[1] in names else None
                    if layer:
                        layers[layer] = {}
                elif words[0] == "END" and words[1:2] == [layer]:
                    layer = None
                elif layer and words[0] in ("THICKNESS", "WIDTH") and words[0] not in layers[layer]:
                    layers[layer][words[0]] = float(words[1])
                elif layer and words[0] == "ANTENNADIFFSIDEAREARATIO" and words[1] == "PWL":
                    values = [float(word) for word in words[2:] if word != ";"]
                    layers[layer]["PWL"] = list(zip(values[0::2], values[1::2]))
    for layer in names:
        if layer not in layers or set(layers[layer]) != {"THICKNESS", "WIDTH", "PWL"}:
            sys.exit("error: layer %s has no thickness, width and side-area ratio in %s" % (layer, " ".join(paths)))
    return {layer: (values["THICKNESS"], values["WIDTH"], values["PWL"]) for layer, values in layers.items()}


def ratio_limit(table, diff):
    """side-area ratio limit at a diode area, linear between the table's points"""
    if diff <= table[0][0]:
        return table[0][1]
    for (low_area, low_ratio), (high_area, high_ratio) in zip(table, table[1:]):
        if diff <= high_area:
            return low_ratio + (high_ratio - low_ratio) * (diff - low_area) / (high_area - low_area)
    return table[-1][1]


def side_areas(statement, units, layers):
    """{layer: side area in um2} of a net statement's routed wires and patches"""
    areas = dict.fromkeys(layers, 0.0)
    match = re.search(r"\+ ROUTED\b", statement)
    if not match:
        return areas
    for segment in re.split(r"\bNEW\b", statement[match.end():]):
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        # pin access wires on li1 lie below every pin and join no wire across the boundary
        if layer == "li1":
            continue
        if layer not in layers:
            sys.exit("error: wire on layer %s in %s" % (layer, statement[:100]))
        thickness, width = layers[layer][0], layers[layer][1]
        body = segment.split("+", 1)[0]
        for rect in re.findall(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", body):
            x1, y1, x2, y2 = (float(value) / units for value in rect)
            areas[layer] += 2 * (abs(x2 - x1) + abs(y2 - y1)) * thickness
        body = re.sub(r"RECT \( [^)]* \)", "", body)
        previous = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", body):
            if previous is None:
                previous = (float(x), float(y))
                continue
            point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
            length = (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            areas[layer] += 2 * (length + width) * thickness
            previous = point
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
            words = line.split()
            if len(words) != 6 + len(LAYERS):
                sys.exit("error: unread line in %s: %s" % (areas_path, line.strip()))
            areas[words[0]] = (float(words[1]), float(words[2]), [float(word) for word in words[6:]])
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
                gate, diff, sides = areas[pin]
                out.append("%sANTENNAGATEAREA %.4f ;\n" % (indent, gate))
                if diff > 0:
                    out.append("%sANTENNADIFFAREA %.4f ;\n" % (indent, diff))
                for layer, side in zip(LAYERS, sides):
                    if side > 0:
                        out.append("%sANTENNAPARTIALMETALSIDEAREA %.4f LAYER %s ;\n" % (indent, side, layer))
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
    layers = tech_layers(lef_paths)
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
        sides = side_areas(statement, units, layers)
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
            rows[pin] = (gate, diff, length / units, sides)
    if DIODE not in areas or areas[DIODE][1] <= 0.0:
        sys.exit("error: no diode area for %s %s in the LEFs" % DIODE)
    diode_area = areas[DIODE][1]
    floored = diodes = 0
    with open(out_path, "w") as out:
        out.write("# generated by flow/slice_pin_antenna.py from %s: input pin, gate area and diode area (um2) of the\n"
                  "# partition's cells on its net, the partition's own wire on that net (um), the gate area left for\n"
                  "# the top's wires (um2), 1 where the top puts a diode beside the pin, and the side area of the\n"
                  "# partition's wire on %s (um2)\n" % (def_path, ", ".join(LAYERS)))
        for pin in sorted(inputs):
            if pin not in rows:
                sys.exit("error: input pin %s has no net in %s" % (pin, def_path))
            gate, diff, length, sides = rows[pin]
            if gate <= 0.0:
                sys.exit("error: input pin %s reaches no gate inside the partition" % pin)
            upper = LAYERS[LAYERS.index(PIN_LAYER):]
            taken = max(sides[layer] / ratio_limit(layers[layer][2], diff) for layer in upper)
            diode = int(taken >= DIODE_SHARE * gate)
            if diode:
                taken = max(sides[layer] / ratio_limit(layers[layer][2], diff + diode_area) for layer in upper)
                diodes += 1
            top_gate = gate - taken
            if top_gate < gate / 100:
                top_gate = gate / 100
                floored += 1
            out.write("%s %.4f %.4f %.1f %.4f %d %s\n" % (pin, gate, diff, length, top_gate, diode,
                                                         " ".join("%.3f" % sides[layer] for layer in LAYERS)))
    print("pin antenna areas of %d input pins written to %s, %d marked for a diode, %d held at a hundredth of "
          "their gate area" % (len(inputs), out_path, diodes, floored))


if __name__ == "__main__":
    main(sys.argv)
