"""Fits wire resistance and capacitance per routing layer for the estimates
on the global route, from a routed database and its extracted SPEF.

Run under OpenROAD's Python:

    DB=8_detail_route.odb SPEF=8_detail_route.spef GUIDE=7_route.guide \
        openroad -python -no_init scripts/fit_layer_rc.py

For every signal net of at least MIN_UM of routed wire (no clock net, no
net with a non-default rule), it sums the global route's length on each
layer from the guide file (each guide box less one routing cell, the centre
to centre length that the estimate uses) and takes the net's total
capacitance and the sum of its resistors from the SPEF. Least squares
without an intercept then give, per layer, the capacitance and resistance
per um of global route that reproduce the extraction. Vias are not fitted
apart: their resistance falls into the layers' figures, as in the
platform's own correlation.

The output is the table that flow/settings.tcl carries as route_layer_rc,
with the fit's rms error and, for comparison, the routed length per layer
and the fit on routed lengths.
"""

import collections
import os
import sys

import numpy as np
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MIN_UM = float(os.environ.get("MIN_UM", "200"))


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net."""
    names, cap, res = {}, {}, collections.Counter()
    net, section = None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                sys.exit("unexpected capacitance unit: " + line.strip())
            if line.startswith("*R_UNIT") and line.split()[1:] != ["1", "OHM"]:
                sys.exit("unexpected resistance unit: " + line.strip())
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key)
                cap[net] = float(total)
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                section, net = None, None
            elif section == "res" and net:
                fields = line.split()
                if len(fields) != 4:
                    sys.exit("unparsed resistor line: " + line.strip())
                res[net] += float(fields[3])
    if not cap:
        sys.exit("no net in " + path)
    return cap, res


def read_guides(path, cell_dbu):
    """Global route length (um) per net and layer."""
    length = collections.defaultdict(collections.Counter)
    net = None
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0].replace("\\", "")
            elif len(fields) == 5:
                x0, y0, x1, y1 = map(int, fields[:4])
                span = max(x1 - x0, y1 - y0) - cell_dbu
                length[net][fields[4]] += max(0, span) / 1000.0
            elif fields not in (["("], [")"]):
                sys.exit("unparsed guide line: " + line.strip())
    return length


def routed_lengths(net):
    length = collections.Counter()
    wire = net.getWire()
    if wire is None:
        return length
    path_iter = odb.dbWirePathItr()
    path_iter.begin(wire)
    path = odb.dbWirePath()
    while path_iter.getNextPath(path):
        shape = odb.dbWirePathShape()
        while path_iter.getNextShape(shape):
            if not shape.shape.isVia():
                length[shape.layer.getName()] += max(shape.shape.getDX(), shape.shape.getDY()) / 1000.0
    return length


def fit(a, y):
    coef, *_ = np.linalg.lstsq(a, y, rcond=None)
    error = (y - a @ coef) / y
    return coef, float(np.sqrt(np.mean(error ** 2)))


def main():
    cap, res = read_spef(os.environ["SPEF"])
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["DB"])
    block = db.getChip().getBlock()
    cell_dbu = int(os.environ.get("GCELL_DBU", "7200"))
    guides = read_guides(os.environ["GUIDE"], cell_dbu)
    rows = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if net.getNonDefaultRule() is not None:
            continue
        name = net.getName().replace("\\", "")
        if name not in cap or name not in guides:
            continue
        routed = routed_lengths(net)
        if sum(routed.values()) < MIN_UM:
            continue
        rows.append(([guides[name][layer] for layer in LAYERS],
                     [routed[layer] for layer in LAYERS], cap[name] * 1000.0, res[name]))
    if len(rows) < 100:
        sys.exit("too few nets to fit: %d" % len(rows))
    global_route = np.array([row[0] for row in rows])
    routed = np.array([row[1] for row in rows])
    capacitance = np.array([row[2] for row in rows])
    resistance = np.array([row[3] for row in rows])
    print("nets fitted: %d (at least %.0f um routed)" % (len(rows), MIN_UM))
    print("global route / routed length: " + " ".join(
        "%s %.3f" % (layer, g / r) for layer, g, r in zip(LAYERS, global_route.sum(0), routed.sum(0))))
    c_coef, c_rms = fit(global_route, capacitance)
    r_coef, r_rms = fit(global_route, resistance)
    print("on global route lengths: C rms %.3f, R rms %.3f" % (c_rms, r_rms))
    print("route_layer_rc (layer, ohm per um, fF per um):")
    for layer, r, c in zip(LAYERS, r_coef, c_coef):
        print("  %-7s %7.4f %7.4f" % (layer, r, c))
    c_routed, c_routed_rms = fit(routed, capacitance)
    print("on routed lengths, fF per um: " + " ".join(
        "%s %.4f" % (layer, c) for layer, c in zip(LAYERS, c_routed)) + " (rms %.3f)" % c_routed_rms)


main()
