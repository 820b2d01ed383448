#!/usr/bin/env python3
import argparse
import math
import re
import sys

# length classes in um, and what a layer needs in the fitting half
CLASSES = (("short", 0.0, 20.0), ("medium", 20.0, 100.0), ("long", 100.0, math.inf))
MIN_NETS = 20
MIN_NET_LENGTH = 1.0
MIN_MATCHED = 0.98
WIRE_SHARE = 0.75

CAP_UNITS = {"PF": 1e3, "FF": 1.0}
RES_UNITS = {"KOHM": 1e3, "OHM": 1.0}


class CannotRun(Exception):
    pass


class Finding(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_estimate(path):
    layers, vias, wire = {}, {}, None
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if fields[0] == "layer":
                    layers[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                elif fields[0] == "via":
                    vias[fields[1]] = float(fields[2])
                elif fields[0] == "wire":
                    wire = (float(fields[2]), float(fields[3]))
                else:
                    raise CannotRun(f"{path}: unparsed line {line.strip()!r}")
    except (OSError, ValueError, IndexError) as error:
        raise CannotRun(f"{path}: {error}")
    if not layers or wire is None:
        raise CannotRun(f"{path}: no layer values")
    return layers, vias, wire


def read_nets(path, layers):
    nets = []
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                lengths, vias = {}, {}
                for item in fields[3:]:
                    key, value = item.split("=")
                    if key in layers:
                        lengths[key] = float(value)
                    else:
                        vias[key] = int(value)
                nets.append({"name": fields[0], "pins": int(fields[1]) + int(fields[2]),
                             "lengths": lengths, "vias": vias, "length": sum(lengths.values())})
    except (OSError, ValueError, IndexError) as error:
        raise CannotRun(f"{path}: {error}")
    if not nets:
        raise CannotRun(f"{path}: no routed signal net")
    return nets


def read_spef(path, wanted):
    """total resistance (ohm), capacitance and coupling capacitance (fF) of each wanted net"""
    names, found = {}, {}
    cap_scale = res_scale = None
    net = None
    section = None
    try:
        stream = open(path)
    except OSError as error:
        raise CannotRun(f"{path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            head = fields[0]
            try:
                if net is None:
                    if head == "*C_UNIT":
                        cap_scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
                    elif head == "*R_UNIT":
                        res_scale = float(fields[1]) * RES_UNITS[fields[2].upper()]
                    elif head == "*D_NET":
                        name = plain(names.get(fields[1], fields[1]))
                        net = {"name": name, "total": float(fields[2]), "cap": 0.0, "coupling": 0.0,
                               "res": 0.0, "resistors": 0}
                        section = None
                    elif head in ("*R_NET", "*D_PNET", "*R_PNET"):
                        raise CannotRun(f"{path}:{number}: {head} is not read")
                    elif section == "*NAME_MAP" and re.fullmatch(r"\*\d+", head) and len(fields) == 2:
                        names[head] = fields[1]
                    elif re.fullmatch(r"\*[A-Z_]+", head):
                        section = head
                    continue
                if head == "*END":
                    if cap_scale is None or res_scale is None:
                        raise CannotRun(f"{path}: no *C_UNIT or *R_UNIT ahead of the nets")
                    if not math.isclose(net["cap"], net["total"], rel_tol=1e-3, abs_tol=1e-4):
                        raise CannotRun(f"{path}:{number}: {net['name']} totals {net['total']} "
                                        f"but its capacitors add up to {net['cap']}")
                    if net["name"] in wanted:
                        found[net["name"]] = (net["res"] * res_scale, net["cap"] * cap_scale,
                                              net["coupling"] * cap_scale, net["resistors"])
                    net = None
                elif head in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = head
                elif section == "*CONN" and head in ("*I", "*P", "*N"):
                    pass
                elif section == "*CAP" and len(fields) in (3, 4):
                    net["cap"] += float(fields[-1])
                    if len(fields) == 4:
                        net["coupling"] += float(fields[-1])
                elif section == "*RES" and len(fields) == 4:
                    net["res"] += float(fields[3])
                    net["resistors"] += 1
                else:
                    raise CannotRun(f"{path}:{number}: unparsed line {line.strip()!r}")
            except (ValueError, KeyError, IndexError):
                raise CannotRun(f"{path}:{number}: unparsed line {line.strip()!r}")
    if net is not None:
        raise CannotRun(f"{path}: ends inside net {net['name']}")
    if not found:
        raise CannotRun(f"{path}: no net of the database is in it")
    return found


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    scale = max(abs(rows[i][i]) for i in range(size))
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12 * scale:
            raise Finding("the layers' lengths are not independent over the fitting nets")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                for k in range(column, size + 1):
                    rows[row][k] -= factor * rows[column][k]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def terms(net):
    return {**net["lengths"], **net["vias"]}


def fit(nets, keys, fixed, quantity):
    """least squares of the quantity over layer lengths and via counts, each net weighted by the inverse
    of its routed length, with the terms that are not fitted taken at their fixed values"""
    matrix = [[0.0] * len(keys) for _ in keys]
    vector = [0.0] * len(keys)
    for net in nets:
        weight = 1.0 / net["length"]
        target = net[quantity] - sum(fixed.get(key, 0.0) * amount for key, amount in terms(net).items()
                                     if key not in keys)
        row = [terms(net).get(key, 0.0) for key in keys]
        for i in range(len(keys)):
            vector[i] += weight * row[i] * target
            for j in range(len(keys)):
                matrix[i][j] += weight * row[i] * row[j]
    return dict(zip(keys, solve(matrix, vector)))


def predict(net, values):
    return sum(values.get(key, 0.0) * amount for key, amount in terms(net).items())


def errors(nets, quantity, model):
    """count, error of the class's sum, mean, mean magnitude, 5th and 95th percentile, lowest and highest"""
    values = sorted((100.0 * (model(net) - net[quantity]) / net[quantity], net["name"]) for net in nets
                    if net[quantity] > 0)
    if not values:
        return None
    count = len(values)
    total = 100.0 * (sum(model(net) for net in nets) / sum(net[quantity] for net in nets) - 1.0)
    mean = sum(value for value, _ in values) / count
    spread = sum(abs(value) for value, _ in values) / count
    return (count, total, mean, spread, values[int(0.05 * (count - 1))][0], values[int(0.95 * (count - 1))][0],
            values[0], values[-1])


def length_class(net):
    return next(name for name, low, high in CLASSES if low <= net["length"] < high)


def using(nets, key, least):
    return [net for net in nets if terms(net).get(key, 0) >= least]


def main():
    parser = argparse.ArgumentParser(description="fits per-layer R and C of routed nets to their extraction")
    parser.add_argument("--level", required=True)
    parser.add_argument("--nets", required=True, help="per-net layer lengths that rc_correlation.tcl wrote")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--layers", required=True, help="signal routing layers of the level")
    parser.add_argument("--wire-layers", default="", help="layers whose mean the placement estimate takes")
    parser.add_argument("--source", default="", help="database, SPEF and estimate, for the table's heading")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        layer_values, via_values, wire = read_estimate(arguments.nets + ".estimate")
        nets = read_nets(arguments.nets, layer_values)
        extracted = read_spef(arguments.spef, {plain(net["name"]) for net in nets})
    except CannotRun as error:
        print(f"rc_correlation: FAIL cannot run: {error}")
        return 2

    matched = []
    for net in nets:
        values = extracted.get(plain(net["name"]))
        if values and net["length"] > 0:
            net["res"], net["cap"], net["coupling"], _ = values
            matched.append(net)
    if len(matched) < MIN_MATCHED * len(nets):
        print(f"rc_correlation: FAIL cannot run: only {len(matched)} of {len(nets)} routed signal nets "
              f"are in {arguments.spef}")
        return 2

    # stable halves: every other net in name order fits, the rest is held out
    matched.sort(key=lambda net: net["name"])
    fitting, held_out = matched[0::2], matched[1::2]

    layers = arguments.layers.split()
    unknown = [layer for layer in layers if layer not in layer_values]
    if unknown:
        print(f"rc_correlation: FAIL cannot run: no layer {' '.join(unknown)} in the technology")
        return 2
    failed = False
    for layer in layers:
        count = len(using(fitting, layer, MIN_NET_LENGTH))
        if count < MIN_NETS:
            print(f"rc_correlation: FAIL {layer} has {count} fitting nets with {MIN_NET_LENGTH:g} um or more "
                  f"on it, {MIN_NETS} needed")
            failed = True
    if failed:
        return 1

    # vias count in resistance only, since the extraction gives each via its own resistor and the estimate
    # has no via capacitance. A cut with too few nets keeps the estimate's value
    cuts = [cut for cut in via_values if len(using(fitting, cut, 1)) >= MIN_NETS]
    estimate_res = {layer: values[1] for layer, values in layer_values.items()}
    estimate_res.update(via_values)
    estimate_cap = {layer: values[2] for layer, values in layer_values.items()}
    try:
        fitted_res = {**estimate_res, **fit(fitting, layers + cuts, estimate_res, "res")}
        fitted_cap = {**estimate_cap, **fit(fitting, layers, estimate_cap, "cap")}
        fitted_coupling = fit(fitting, layers, {}, "coupling")
    except Finding as error:
        print(f"rc_correlation: FAIL {error}")
        return 1
    for key in layers + cuts:
        if fitted_res[key] <= 0 or (key in layers and fitted_cap[key] <= 0):
            print(f"rc_correlation: FAIL {key} fits to {fitted_res[key]:.4g} ohm and "
                  f"{fitted_cap.get(key, 0.0):.4g} fF per unit")
            return 1

    # the placement estimate has one value for every layer and no vias, so it is fitted on the long nets,
    # which are the ones that placement repair buffers, as their summed extraction over their summed length:
    # on every long net, and on those that run mostly on the layers whose mean the level's estimate takes
    long_fitting = [net for net in fitting if length_class(net) == CLASSES[-1][0]]
    wire_groups = [("long nets", long_fitting)]
    if arguments.wire_layers:
        wire_layers = arguments.wire_layers.split()
        share = lambda net: sum(net["lengths"].get(layer, 0.0) for layer in wire_layers) / net["length"]
        wire_groups.append((f"long, {WIRE_SHARE:.0%} on {'+'.join(wire_layers)}",
                            [net for net in long_fitting if share(net) >= WIRE_SHARE]))
    wire_fits = []
    for group_name, group in wire_groups:
        if len(group) < MIN_NETS:
            print(f"rc_correlation: FAIL {len(group)} fitting nets in the group '{group_name}', {MIN_NETS} needed")
            return 1
        length = sum(net["length"] for net in group)
        wire_fits.append((group_name, group, sum(net["res"] for net in group) / length,
                          sum(net["cap"] for net in group) / length))

    report = [f"{arguments.level}: per-layer R and C of the routed signal nets against their extraction"]
    if arguments.source:
        report.append(arguments.source)
    total_length = sum(net["length"] for net in matched)
    report.append(f"{len(matched)} nets ({len(fitting)} fitting, {len(held_out)} held out), {total_length:.0f} um "
                  "routed, " + ", ".join(f"{sum(1 for net in matched if length_class(net) == name)} {name}"
                                         for name, _, _ in CLASSES)
                  + " (" + ", ".join(f"{name} from {low:g} um" for name, low, _ in CLASSES[1:]) + ")")
    report.append("")
    report.append("layer  dir   est R    fit R  ratio   est C   fit C  ratio  coupling   nets   length")
    report.append("            ohm/um   ohm/um          fF/um   fF/um           fF/um             um")
    for layer, (direction, res, cap) in layer_values.items():
        length = sum(net["lengths"].get(layer, 0.0) for net in fitting)
        count = len(using(fitting, layer, MIN_NET_LENGTH))
        if layer in layers:
            report.append(f"{layer:<6} {direction[0]}  {res:7.2f}  {fitted_res[layer]:7.2f} {fitted_res[layer] / res:6.3f}  "
                          f"{cap:6.4f}  {fitted_cap[layer]:6.4f} {fitted_cap[layer] / cap:6.3f}    {fitted_coupling[layer]:6.4f}"
                          f"  {count:5d}  {length:7.0f}")
        elif length > 0:
            report.append(f"{layer:<6} {direction[0]}  {res:7.2f}  estimate kept   {cap:6.4f}  estimate kept"
                          f"             {count:5d}  {length:7.0f}")
    report.append("")
    report.append("placement            est R    fit R  ratio   est C   fit C  ratio   nets   length")
    report.append("                    ohm/um   ohm/um          fF/um   fF/um                     um")
    for group_name, group, res, cap in wire_fits:
        report.append(f"{group_name:<19} {wire[0]:7.2f}  {res:7.2f} {res / wire[0]:6.3f}  {wire[1]:6.4f}  {cap:6.4f} "
                      f"{cap / wire[1]:6.3f}  {len(group):5d}  {sum(net['length'] for net in group):7.0f}")
    report.append("(set_wire_rc -signal as the mean of both directions, fitted on the whole routed length of each net")
    report.append("with its vias)")
    report.append("")
    report.append("vias: extraction takes each cut's resistance from the database, where set_layer_rc -via put it,")
    report.append("so the fit only separates via from wire resistance and checks that the two agree")
    report.append("cut      est R    fit R  ratio   nets    vias")
    report.append("           ohm      ohm")
    for cut, res in via_values.items():
        count = sum(net["vias"].get(cut, 0) for net in fitting)
        if cut in cuts:
            report.append(f"{cut:<6} {res:7.2f}  {fitted_res[cut]:7.2f} {fitted_res[cut] / res:6.3f}  "
                          f"{len(using(fitting, cut, 1)):5d}  {count:6d}")
        elif count:
            report.append(f"{cut:<6} {res:7.2f}  estimate kept   {len(using(fitting, cut, 1)):5d}  {count:6d}")
    report.append("")
    report.append("held-out nets: error of each net's total R and C against its extraction, in percent: the error of")
    report.append("the class's sum, the mean, mean magnitude, 5th and 95th percentile, and the lowest and highest net.")
    report.append("Layer values are taken on each layer's routed length and, for R, with each via; placement values on")
    report.append("the whole routed length without vias, as placement estimates them on its Steiner length")
    placement = (dict.fromkeys(layer_values, wire[0]), dict.fromkeys(layer_values, wire[1]))
    placement_fit = (dict.fromkeys(layer_values, wire_fits[0][2]), dict.fromkeys(layer_values, wire_fits[0][3]))
    models = (
        ("R", "res", "layer estimate", lambda net: predict(net, estimate_res)),
        ("R", "res", "layer fit", lambda net: predict(net, fitted_res)),
        ("R", "res", "wire estimate", lambda net: predict(net, placement[0])),
        ("R", "res", "wire long fit", lambda net: predict(net, placement_fit[0])),
        ("C", "cap", "layer estimate", lambda net: predict(net, estimate_cap)),
        ("C", "cap", "layer fit", lambda net: predict(net, fitted_cap)),
        ("C", "cap", "wire estimate", lambda net: predict(net, placement[1])),
        ("C", "cap", "wire long fit", lambda net: predict(net, placement_fit[1])),
    )
    report.append("class    values              nets    sum   mean  |mean|     p5    p95  lowest, highest")
    for name, low, high in CLASSES + (("all", 0.0, math.inf),):
        group = [net for net in held_out if low <= net["length"] < high]
        for symbol, quantity, model_name, model in models:
            result = errors(group, quantity, model)
            if result is None:
                report.append(f"{name:<7}  {symbol} {model_name:<15} no nets")
                continue
            count, total, mean, spread, p5, p95, (lowest, lowest_net), (highest, highest_net) = result
            report.append(f"{name:<7}  {symbol} {model_name:<15} {count:5d} {total:+6.1f} {mean:+6.1f}  {spread:5.1f} "
                          f"{p5:+6.1f} {p95:+6.1f}  {lowest:+.1f} {lowest_net}, {highest:+.1f} {highest_net}")
    report.append("")
    report.append("fitted values in the units of set_layer_rc and set_wire_rc (kOhm and fF per um)")
    for layer in layers:
        report.append(f"set_layer_rc -layer {layer} -resistance {fitted_res[layer] * 1e-3:.3e} "
                      f"-capacitance {fitted_cap[layer]:.3e}")
    for group_name, _, res, cap in wire_fits:
        report.append(f"set_wire_rc -signal -resistance {res * 1e-3:.3e} -capacitance {cap:.3e} ({group_name})")

    text = "\n".join(report) + "\n"
    try:
        with open(arguments.output, "w") as stream:
            stream.write(text)
    except OSError as error:
        print(f"rc_correlation: FAIL cannot run: {error}")
        return 2
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
