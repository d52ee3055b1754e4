import argparse
import itertools
import math
import os
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CUT_KOHM = {"Via1": 0.020, "Via2": 0.020, "Via3": 0.020, "Via4": 0.020, "TopVia1": 0.004, "TopVia2": 0.0022}
CORNERS = {"slow": 1.12, "fast": 0.88}
UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}
MIN_NETS = 500


def fail(message):
    sys.exit(f"rc_fit: {message}")


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    names = {}
    nets = {}
    scale = {"C": None, "R": None}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                scale[key[1]] = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = plain(names.get(fields[1], fields[1]))
                net = nets[name] = [float(fields[2]) * scale["C"], 0.0]
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN", "*END"):
                section = None
            elif section == "map" and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1]
            elif section == "res":
                net[1] += float(fields[3]) * scale["R"]
    if None in scale.values() or not nets:
        fail(f"{path} has no units or no nets")
    return nets


def read_wires(path):
    wires = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            row = dict(zip(header, fields))
            wires[plain(row["net"])] = {
                "type": row["type"],
                "length": numpy.array([float(row[layer]) for layer in LAYERS]),
                "top": float(row["TopMetal1"]) + float(row["TopMetal2"]),
                "vias": numpy.array([int(row[cut]) for cut in CUTS]),
            }
    if not wires:
        fail(f"{path} lists no routed nets")
    return wires


def nonnegative_fit(matrix, target):
    best = None
    for size in range(matrix.shape[1], 0, -1):
        for columns in itertools.combinations(range(matrix.shape[1]), size):
            solution, _, _, _ = numpy.linalg.lstsq(matrix[:, columns], target, rcond=None)
            if numpy.any(solution <= 0):
                continue
            coefficients = numpy.zeros(matrix.shape[1])
            coefficients[list(columns)] = solution
            residual = float(numpy.sum((target - matrix @ coefficients) ** 2))
            if best is None or residual < best[1]:
                best = (coefficients, residual)
        if best is not None:
            break
    if best is None:
        fail("no positive least-squares solution")
    coefficients, residual = best
    if not (numpy.all(numpy.isfinite(coefficients)) and math.isfinite(residual)):
        fail(f"fit residual {residual} or coefficients {coefficients} not finite")
    return coefficients, math.sqrt(residual / len(target))


def scalar_fit(length, target):
    value = float(numpy.dot(length, target) / numpy.dot(length, length))
    residual = float(numpy.sqrt(numpy.mean((target - value * length) ** 2)))
    if not (math.isfinite(value) and math.isfinite(residual)) or value <= 0:
        fail(f"placement fit {value} with residual {residual} not usable")
    return value, residual


def read_stock(path):
    values = {}
    with open(path) as stock:
        for line in stock:
            fields = line.split()
            if not fields or fields[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = dict(zip(fields[1::2], fields[2::2])) if fields[0] == "set_layer_rc" else None
            if options is not None:
                name = options.get("-layer", options.get("-via"))
                values[name] = (float(options.get("-resistance", "nan")), float(options.get("-capacitance", "nan")))
            else:
                kind = fields[1]
                options = dict(zip(fields[2::2], fields[3::2]))
                values[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    return values


def fit(arguments):
    wires = read_wires(os.path.join(arguments.work, "wires.tsv"))
    extracted = read_spef(os.path.join(arguments.work, "extracted.spef"))
    unit = read_spef(os.path.join(arguments.work, "placement_unit_slow.spef"))

    sample = []
    for name, wire in wires.items():
        if name not in extracted or name not in unit or wire["top"] > 0:
            continue
        capacitance, resistance = extracted[name]
        unit_c, unit_r = unit[name]
        placement = unit_r / 1e-3
        clock = unit_c > 1.5 * placement * 1e-3
        if wire["length"].sum() <= 0 or placement <= 0:
            continue
        sample.append((wire, capacitance, resistance, placement, clock))
    if len(sample) < MIN_NETS:
        fail(f"only {len(sample)} nets have both wires and parasitics, at least {MIN_NETS} needed")

    lengths = numpy.array([row[0]["length"] for row in sample])
    vias = numpy.array([row[0]["vias"] for row in sample])
    capacitance = numpy.array([row[1] for row in sample])
    resistance = numpy.array([row[2] for row in sample])
    placement = numpy.array([row[3] for row in sample])
    clock = numpy.array([row[4] for row in sample])
    if not (numpy.all(numpy.isfinite(capacitance)) and numpy.all(numpy.isfinite(resistance))):
        fail("extracted parasitics contain values that are not finite")

    layer_c, layer_c_rms = nonnegative_fit(lengths, capacitance)
    via_r = numpy.array([CUT_KOHM[cut] for cut in CUTS])
    layer_r, layer_r_rms = nonnegative_fit(lengths, resistance - vias @ via_r)
    joint_r, _ = nonnegative_fit(numpy.hstack([lengths, vias[:, :4]]), resistance)

    # Metal1 carries too little routing to be fitted, so it takes Metal2's figures.
    share = lengths.sum(axis=0) / lengths.sum()
    borrowed = [layer for index, layer in enumerate(LAYERS) if share[index] < 0.01]
    for layer in borrowed:
        index = LAYERS.index(layer)
        layer_c[index] = layer_c[LAYERS.index("Metal2")]
        layer_r[index] = layer_r[LAYERS.index("Metal2")]
    if any(layer != "Metal1" for layer in borrowed) or numpy.any(layer_c <= 0) or numpy.any(layer_r <= 0):
        fail(f"layers {borrowed} carry under 1% of the routing or have no positive fit")
    print("rc_fit: routed share " + " ".join(f"{layer} {share[index]:.3f}" for index, layer in enumerate(LAYERS)))

    wire_fits = {}
    for kind, members in (("signal", ~clock), ("clock", clock)):
        if members.sum() < 10:
            fail(f"only {members.sum()} {kind} nets in the sample")
        wire_fits[kind] = (
            scalar_fit(placement[members], resistance[members]),
            scalar_fit(placement[members], capacitance[members]),
            int(members.sum()),
        )

    stock = read_stock(arguments.stock)
    print(f"rc_fit: {len(sample)} nets ({int(clock.sum())} clock), routed {lengths.sum() / 1e3:.0f} mm")
    print(f"rc_fit: layer fit rms {layer_c_rms * 1e3:.2f} fF, {layer_r_rms * 1e3:.1f} ohm")
    print("rc_fit: layer   R ohm/um  (stock)    C fF/um  (stock)    joint R ohm/um")
    for index, layer in enumerate(LAYERS):
        print(f"rc_fit: {layer:7} {layer_r[index] * 1e3:8.3f} ({stock[layer][0] * 1e3:7.3f})"
              f"  {layer_c[index] * 1e3:8.4f} ({stock[layer][1] * 1e3:7.4f})  {joint_r[index] * 1e3:8.3f}")
    print("rc_fit: joint via fit ohm " + " ".join(f"{cut} {joint_r[5 + index] * 1e3:.1f}"
                                                  for index, cut in enumerate(CUTS[:4])))
    for kind, ((r, r_rms), (c, c_rms), count) in wire_fits.items():
        print(f"rc_fit: {kind:6} {count:6} nets  R {r * 1e3:.3f} ohm/um (stock {stock['-' + kind][0] * 1e3:.3f}, rms {r_rms * 1e3:.1f} ohm)"
              f"  C {c * 1e3:.4f} fF/um (stock {stock['-' + kind][1] * 1e3:.4f}, rms {c_rms * 1e3:.2f} fF)")

    lines = [
        f"# Generated by {arguments.generator} from run {arguments.run}, fitted to the nominal OpenRCX extraction "
        f"of {len(sample)} nets",
        "# Capacitance is scaled as in sign-off (slow 1.12, fast 0.88) and resistance is not. Units are kohm and pF per um.",
    ]
    lines += [f"# {layer} carries too little routing to fit and takes Metal2's figures." for layer in borrowed]
    for corner, factor in CORNERS.items():
        lines.append("")
        lines.append(f"# {corner.upper()}")
        for index, layer in enumerate(LAYERS):
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {layer_r[index]:.5E} "
                         f"-capacitance {layer_c[index] * factor:.5E}")
        for cut in CUTS:
            lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {CUT_KOHM[cut]:.5E}")
        for kind, ((r, _), (c, _), _) in wire_fits.items():
            lines.append(f"set_wire_rc -corner {corner} -{kind} -resistance {r:.5E} -capacitance {c * factor:.5E}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"rc_fit: wrote {arguments.out}")


def table(arguments):
    wires = read_wires(os.path.join(arguments.work, "wires.tsv"))
    extracted = read_spef(os.path.join(arguments.work, "extracted.spef"))
    unit = read_spef(os.path.join(arguments.work, "placement_unit_slow.spef"))
    estimates = {
        "place stock": read_spef(os.path.join(arguments.work, "placement_stock_slow.spef")),
        "place fitted": read_spef(os.path.join(arguments.work, "placement_fitted_slow.spef")),
        "grt stock": read_spef(os.path.join(arguments.work, "grt_stock_slow.spef")),
        "grt fitted": read_spef(os.path.join(arguments.work, "grt_fitted_slow.spef")),
    }

    def is_clock(name):
        unit_c, unit_r = unit[name]
        return unit_c > 1.5 * unit_r

    names = [name for name in wires if name in extracted and name in unit
             and all(name in spef for spef in estimates.values())]
    by_length = sorted(names, key=lambda name: -wires[name]["length"].sum())
    sample = by_length[:arguments.count]
    sample += [name for name in by_length if is_clock(name) and name not in sample][:arguments.clocks]
    if len(sample) < arguments.count:
        fail(f"only {len(sample)} nets in every SPEF")

    def ratios(population):
        result = {}
        for method, spef in estimates.items():
            c = [spef[name][0] / (extracted[name][0] * CORNERS["slow"]) for name in population]
            r = [spef[name][1] / extracted[name][1] for name in population]
            if not all(math.isfinite(value) for value in c + r):
                fail(f"{method} ratio not finite")
            result[method] = (c, r)
        return result

    width = 34
    print(".. table: C in fF and R in ohm at slow, ratio estimate / extraction\n")
    header = f"{'net':{width}} {'um':>6} {'C ext':>6} " + " ".join(f"{m.split()[0][0] + m.split()[1][0]:>5}" for m in estimates) \
        + f" {'R ext':>6} " + " ".join(f"{m.split()[0][0] + m.split()[1][0]:>5}" for m in estimates)
    print(header)
    for name in sample:
        c_ext = extracted[name][0] * CORNERS["slow"]
        r_ext = extracted[name][1]
        label = name if len(name) <= width else "..." + name[-(width - 3):]
        label += "*" if is_clock(name) else ""
        row = f"{label:{width}} {wires[name]['length'].sum():6.0f} {c_ext * 1e3:6.1f} "
        row += " ".join(f"{spef[name][0] / c_ext:5.2f}" for spef in estimates.values())
        row += f" {r_ext * 1e3:6.0f} "
        row += " ".join(f"{spef[name][1] / r_ext:5.2f}" for spef in estimates.values())
        print(row)

    long_nets = [name for name in names if wires[name]["length"].sum() >= arguments.long]
    for title, population in (("sample", sample), (f"all nets of {arguments.long:.0f} um or more ({len(long_nets)})", long_nets),
                              (f"all nets ({len(names)})", names)):
        print(f"\n{title}: mean / worst-low / worst-high ratio")
        for method, (c, r) in ratios(population).items():
            print(f"  {method:13} C {numpy.mean(c):.2f} / {min(c):.2f} / {max(c):.2f}"
                  f"   R {numpy.mean(r):.2f} / {min(r):.2f} / {max(r):.2f}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    fit_parser = commands.add_parser("fit")
    fit_parser.add_argument("--work", required=True)
    fit_parser.add_argument("--out", required=True)
    fit_parser.add_argument("--run", required=True)
    fit_parser.add_argument("--generator", required=True)
    fit_parser.add_argument("--stock", required=True)
    table_parser = commands.add_parser("table")
    table_parser.add_argument("--work", required=True)
    table_parser.add_argument("--count", type=int, default=30)
    table_parser.add_argument("--clocks", type=int, default=5)
    table_parser.add_argument("--long", type=float, default=500.0)
    arguments = parser.parse_args()
    {"fit": fit, "table": table}[arguments.command](arguments)


if __name__ == "__main__":
    main()
