# -----------------------------------------------------------------------------
# abstract_antenna.py
# Antenna areas of the abstract's signal pins
# -----------------------------------------------------------------------------

# Runs in OpenROAD's Python on the routed database. Each signal pin gets the
# gate area of the inputs on its net from the pin's own layer up, and the
# diffusion area of its drivers and diodes from the highest layer of its wire
# inside the block up, since the chip's wire reaches that diffusion only once
# the block's own wire is complete.

import os
import re
import sys

import odb
from openroad import Design, Tech

LAYER_OPCODES = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                 odb.dbWireDecoder.VWIRE)


def fail(message):
    sys.exit(f"abstract_antenna: {message}")


def wire_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is None:
        fail(f"net {net.getName()} is not routed")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in LAYER_OPCODES:
            layers.add(decoder.getLayer())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers.update((via.getBottomLayer(), via.getTopLayer()))
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            layers.update((via.getBottomLayer(), via.getTopLayer()))


def pin_areas(bterm):
    net = bterm.getNet()
    if net is None:
        fail(f"pin {bterm.getName()} has no net")
    gate = diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        if model is not None and mterm.getIoType() == "INPUT":
            gate += sum(area for area, _ in model.getGateArea())
        diffusion += sum(area for area, _ in mterm.getDiffArea())
    pin_layers = {box.getTechLayer() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if len(pin_layers) != 1:
        fail(f"pin {bterm.getName()} lies on {len(pin_layers)} layers")
    pin_layer = pin_layers.pop()
    top_layer = max(wire_layers(net) | {pin_layer}, key=lambda layer: layer.getRoutingLevel())
    return gate, pin_layer.getName(), diffusion, top_layer.getName()


def main():
    database, lef = os.environ["ANTENNA_ODB"], os.environ["ANTENNA_LEF"]
    # The design reads through its technology, which must stay referenced
    technology = Tech()
    design = Design(technology)
    design.readDb(database)
    block = design.getBlock()

    statements = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        gate, gate_layer, diffusion, diffusion_layer = pin_areas(bterm)
        lines = []
        if gate > 0:
            lines.append(f"    ANTENNAGATEAREA {gate:.4f} LAYER {gate_layer} ;")
        if diffusion > 0:
            lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {diffusion_layer} ;")
        if not lines:
            fail(f"pin {bterm.getName()} reaches no gate and no diffusion")
        statements[bterm.getName()] = lines

    with open(lef) as handle:
        text = handle.read()
    for name, lines in statements.items():
        pattern = re.compile(rf"(\n  PIN {re.escape(name)}\n    DIRECTION [A-Z]+ ;\n    USE [A-Z]+ ;\n)")
        text, count = pattern.subn(lambda match: match.group(1) + "\n".join(lines) + "\n", text)
        if count != 1:
            fail(f"{lef} has {count} places for pin {name}")
    with open(lef, "w") as handle:
        handle.write(text)
    print(f"abstract_antenna: antenna areas on {len(statements)} pins of {lef}")


main()
