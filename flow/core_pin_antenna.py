"""Antenna model of the top's signal pins, from the routed top's DEF, the partition's pin areas and the LEFs.

Each input pin of xc_core gets the gate and diode area of everything on its net inside the top: the standard
cells and SRAM pins by their LEF, and a partition input pin by the partition's own areas, as
flow/slice_pin_antenna.py wrote them from the routed partition. Each output pin gets the same sums, the diode
area being that of its driver and of any antenna diode on the net. Every pin also gets the side area of the
top's own wire on its net on each of met1 to met5, with the partition's own wire added where the net reaches
a partition input, since a wire of the chip that lands on the pin joins both in the merged layout.

    python3 flow/core_pin_antenna.py [--open PORT ...] FINAL.def SLICE_AREAS.txt TECH.lef CELLS.lef [MACRO.lef ...] OUT.txt
    python3 flow/core_pin_antenna.py --lef AREAS.txt ABSTRACT.lef OUT.lef

An input pin that reaches no gate, an output pin that reaches no diode area, or a pin on the net with no
antenna area in its LEF or the partition's table stops the script with an error. A port named with --open
must have no connection at all inside the top; it is written as open and gets no area in the abstract.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from slice_pin_antenna import LAYERS, lef_areas, side_areas, statements, tech_layers

TOP_LAYERS = LAYERS + ("met5",)


def slice_areas(path):
    """{pin: (gate area, diff area)} of the partition's input pins"""
    areas = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 10:
                sys.exit("error: unread line in %s: %s" % (path, line.strip()))
            areas[words[0]] = (float(words[1]), float(words[2]), dict(zip(LAYERS, map(float, words[6:]))))
    if not areas:
        sys.exit("error: no pin in " + path)
    return areas


def wire_length(statement, units):
    """length of the routed segments of a net statement, in um"""
    length = 0.0
    routed = statement.split(" + ", 1)[1] if " + " in statement else ""
    for segment in re.split(r"\bNEW\b|\+ ROUTED", routed):
        previous = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
            if previous is None:
                previous = (float(x), float(y))
                continue
            point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
            length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return length / units


def measure(def_path, partition_path, lef_paths, out_path, open_ports):
    areas = lef_areas(lef_paths)
    layers = tech_layers(lef_paths, TOP_LAYERS)
    partition = slice_areas(partition_path)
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

    direction_of = {}
    for statement in statements(lines, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+) .*\+ DIRECTION (\w+)", statement)
        if not match:
            sys.exit("error: unread pin statement: " + statement[:100])
        use = re.search(r"\+ USE (\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if match.group(3) not in ("INPUT", "OUTPUT"):
            sys.exit("error: signal pin %s is %s" % (match.group(1), match.group(3)))
        direction_of[match.group(1)] = match.group(3)
    if not direction_of:
        sys.exit("error: no signal pin in " + def_path)
    for port in open_ports:
        if port not in direction_of:
            sys.exit("error: open port %s is no signal pin of %s" % (port, def_path))

    rows = {}
    for statement in statements(lines, "NETS"):
        head = statement.split(" + ", 1)[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        pins = [pin for inst, pin in connections if inst == "PIN" and pin in direction_of]
        if not pins:
            continue
        net = head.split()[1]
        gate = diff = 0.0
        sinks = 0
        sides = side_areas(statement, units, layers)
        for inst, pin in connections:
            if inst == "PIN":
                continue
            sinks += 1
            master = master_of.get(inst)
            if master is None:
                sys.exit("error: instance %s on net %s is not a component" % (inst, net))
            if master == "xc_slice":
                if pin not in partition:
                    sys.exit("error: partition pin %s %s on net %s has no area in %s" % (inst, pin, net, partition_path))
                gate_area, diff_area, partition_sides = partition[pin]
                for layer, side in partition_sides.items():
                    sides[layer] += side
            else:
                gate_area, diff_area = areas.get((master, pin), (0.0, 0.0))
                if gate_area <= 0.0 and diff_area <= 0.0:
                    sys.exit("error: no antenna area in the LEF for %s %s (%s) on net %s" % (inst, pin, master, net))
            gate += gate_area
            diff += diff_area
        for pin in pins:
            rows[pin] = (gate, diff, wire_length(statement, units), sinks, sides)

    with open(out_path, "w") as out:
        out.write("# generated by flow/core_pin_antenna.py from %s: signal pin, direction, gate area and diode area (um2)\n"
                  "# of everything on its net inside the top, the top's own wire on that net (um), and the side area\n"
                  "# of the wire behind the pin on %s (um2)\n" % (def_path, ", ".join(TOP_LAYERS)))
        for pin in sorted(direction_of):
            if pin not in rows:
                sys.exit("error: signal pin %s has no net in %s" % (pin, def_path))
            gate, diff, length, sinks, sides = rows[pin]
            direction = direction_of[pin].lower()
            if pin in open_ports:
                if sinks:
                    sys.exit("error: open port %s reaches %d pins inside the top" % (pin, sinks))
                out.write("%s %s open\n" % (pin, direction))
                continue
            if direction == "input" and gate <= 0.0:
                sys.exit("error: input pin %s reaches no gate inside the top" % pin)
            if direction == "output" and diff <= 0.0:
                sys.exit("error: output pin %s reaches no driver inside the top" % pin)
            out.write("%s %s %.4f %.4f %.1f %s\n" % (pin, direction, gate, diff, length,
                                                    " ".join("%.3f" % sides[layer] for layer in TOP_LAYERS)))
    print("pin antenna areas of %d signal pins written to %s, %d open" % (len(direction_of), out_path, len(open_ports)))


def annotate(areas_path, lef_path, out_path):
    """the abstract with ANTENNAGATEAREA, ANTENNADIFFAREA and ANTENNAPARTIALMETALSIDEAREA on each signal pin"""
    areas = {}
    with open(areas_path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) == 3 and words[2] == "open":
                areas[words[0]] = (words[1], None, None, None)
            elif len(words) == 5 + len(TOP_LAYERS):
                areas[words[0]] = (words[1], float(words[2]), float(words[3]), [float(word) for word in words[5:]])
            else:
                sys.exit("error: unread line in %s: %s" % (areas_path, line.strip()))

    written = set()
    pin = direction = None
    out = []
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin, direction = words[1], None
            elif words[:1] == ["DIRECTION"] and pin:
                direction = words[1].lower()
            elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                pin = None
            out.append(line)
            if words[:1] != ["USE"] or not pin or words[1] not in ("SIGNAL", "CLOCK"):
                continue
            if pin not in areas:
                sys.exit("error: signal pin %s of %s has no antenna area in %s" % (pin, lef_path, areas_path))
            listed, gate, diff, sides = areas[pin]
            if listed != direction:
                sys.exit("error: pin %s is %s in %s but %s in %s" % (pin, direction, lef_path, listed, areas_path))
            written.add(pin)
            if gate is None:
                continue
            indent = line[:len(line) - len(line.lstrip())]
            if gate > 0:
                out.append("%sANTENNAGATEAREA %.4f ;\n" % (indent, gate))
            if diff > 0:
                out.append("%sANTENNADIFFAREA %.4f ;\n" % (indent, diff))
            for layer, side in zip(TOP_LAYERS, sides):
                if side > 0:
                    out.append("%sANTENNAPARTIALMETALSIDEAREA %.4f LAYER %s ;\n" % (indent, side, layer))

    missing = sorted(set(areas) - written)
    if missing:
        sys.exit("error: %d pins with antenna areas are not signal pins of %s, first %s" % (len(missing), lef_path, missing[0]))
    with open(out_path, "w") as handle:
        handle.writelines(out)
    opened = sum(1 for pin in written if areas[pin][1] is None)
    print("antenna areas written into %d signal pins of %s, %d open" % (len(written) - opened, out_path, opened))


def main(argv):
    if len(argv) == 5 and argv[1] == "--lef":
        annotate(argv[2], argv[3], argv[4])
        return
    args = argv[1:]
    open_ports = set()
    while args[:1] == ["--open"] and len(args) > 1:
        open_ports.add(args[1])
        args = args[2:]
    if len(args) < 4:
        sys.exit(__doc__)
    measure(args[0], args[1], args[2:-1], args[-1], open_ports)


if __name__ == "__main__":
    main(sys.argv)
