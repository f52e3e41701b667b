# Antenna values for each signal pin of the abstract, so that the top level's antenna check sees what lies
# behind the pin: write_abstract_lef writes none, and a top router then takes an input pin as having no gate.
# Run by OpenROAD's Python: openroad -python -exit flow/lef_antenna.py ODB LEF   (rewrites LEF in place)
# Per pin, in the form of the kit's SRAM abstracts:
# - ANTENNAPARTIALMETALAREA / ANTENNAPARTIALCUTAREA per layer: the net's wires, vias and pin shapes inside
#   the macro, as a sum of rectangles (overlaps at bends and vias counted twice, so an upper bound);
# - ANTENNADIFFAREA: the diffusion area on the net inside the macro: its drivers (output pins) and the antenna
#   diodes that the flow placed on it;
# - ANTENNAMODEL OXIDE1, ANTENNAGATEAREA: the gate area of the net's sinks inside the macro (input pins);
# - ANTENNAMAXAREACAR at the pin layer: metal on the routing layers up to the pin layer over the smallest
#   single sink gate (an upper bound of the cumulative area ratio that the macro adds).
# Areas are in um2, on the pin's layer where the LEF rules ask for a layer.
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

odb_path, lef_path = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um2(area):
    return area / (dbu * dbu)


def box_area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def net_areas(net):
    """{layer name: area in dbu2} of the net's wires, vias and pin shapes inside the macro."""
    areas = defaultdict(int)
    wire = net.getWire()
    if wire is not None:
        paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia()
                    if via is None:
                        sys.exit(f"lef_antenna: net {net.getName()} has a block via; only tech vias are read")
                    for box in via.getBoxes():
                        areas[box.getTechLayer().getName()] += box_area(box)
                else:
                    areas[item.getTechLayer().getName()] += box_area(item)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                areas[box.getTechLayer().getName()] += box_area(box)
    return areas


def pin_layer(bterm):
    layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if len(layers) != 1:
        sys.exit(f"lef_antenna: pin {bterm.getName()} has shapes on {sorted(layers) or 'no layer'}, one expected")
    return layers.pop()


def annotation(bterm):
    """The LEF lines for one pin, and its figures."""
    net = bterm.getNet()
    if net is None:
        sys.exit(f"lef_antenna: pin {bterm.getName()} has no net")
    layer = pin_layer(bterm)
    tech_layers = {l.getName(): l for l in tech.getDB().getTech().getLayers()}
    pin_level = tech_layers[layer].getRoutingLevel()
    gates, diffusion = [], 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getIoType() in ("INPUT", "INOUT") and mterm.hasDefaultAntennaModel():
            gate = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
            if gate > 0:
                gates.append(gate)
        # Drivers' outputs and the antenna diodes that the flow placed on the net both carry diffusion
        diffusion += sum(area for area, _ in mterm.getDiffArea())
    areas = net_areas(net)
    lines = []
    metal_up_to_pin = 0.0
    for name in sorted(areas, key=lambda name: tech_layers[name].getNumber()):
        kind = tech_layers[name].getType()
        value = um2(areas[name])
        if kind == "ROUTING":
            lines.append(f"ANTENNAPARTIALMETALAREA {value:.4f} LAYER {name} ;")
            if tech_layers[name].getRoutingLevel() <= pin_level:
                metal_up_to_pin += value
        elif kind == "CUT":
            lines.append(f"ANTENNAPARTIALCUTAREA {value:.4f} LAYER {name} ;")
    if diffusion > 0:
        lines.append(f"ANTENNADIFFAREA {diffusion:.4f} LAYER {layer} ;")
    ratio = 0.0
    if gates:
        ratio = metal_up_to_pin / min(gates)
        lines.append("ANTENNAMODEL OXIDE1 ;")
        lines.append(f"  ANTENNAGATEAREA {sum(gates):.4f} LAYER {layer} ;")
        lines.append(f"  ANTENNAMAXAREACAR {ratio:.4f} LAYER {layer} ;")
    return lines, sum(gates), diffusion, ratio, sum(um2(a) for n, a in areas.items() if tech_layers[n].getType() == "ROUTING")


text = open(lef_path).read()
if "ANTENNA" in text:
    sys.exit(f"lef_antenna: {lef_path} already holds antenna values")
pin_block = re.compile(r"^  PIN (\S+)\n    DIRECTION (\w+) ;\n    USE SIGNAL ;\n", re.M)
done, bare, worst = 0, [], defaultdict(lambda: (0.0, ""))


def annotate(match):
    global done
    name = match[1]
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"lef_antenna: LEF pin {name} is no port of {odb_path}")
    lines, gate, diffusion, ratio, metal = annotation(bterm)
    if gate == 0 and diffusion == 0:
        bare.append(name)
    for figure, value in (("gate area", gate), ("diffusion area", diffusion), ("area ratio", ratio), ("metal area", metal)):
        if value > worst[figure][0]:
            worst[figure] = (value, name)
    done += 1
    return match[0] + "".join(f"    {line}\n" for line in lines)


text = pin_block.sub(annotate, text)
signal_pins = len([bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")])
if done != signal_pins:
    sys.exit(f"lef_antenna: annotated {done} LEF pins, the database has {signal_pins} signal ports")
if bare:
    sys.exit(f"lef_antenna: pins with neither a gate nor a driver inside: {' '.join(bare)}")
text = text.replace("\nVERSION 5.8 ;", "\n# Antenna values per signal pin added by flow/lef_antenna.py from the same database (see that script"
                    " for their rules).\nVERSION 5.8 ;", 1)
open(lef_path, "w").write(text)
print(f"lef_antenna: {done} pins annotated in {lef_path}; largest: "
      + ", ".join(f"{figure} {value:.4f} ({name})" for figure, (value, name) in worst.items()))
