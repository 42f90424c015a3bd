"""Least-squares fit of per-layer RC to extracted net totals, called by rc_fit.tcl."""

import argparse
import csv
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
DOMINANT_SHARE = 0.8
MINIMUM_NETS = 50
MINIMUM_DOMINANT = 10


def nnls(matrix, target, tolerance=1e-12):
    """Lawson-Hanson non-negative least squares."""
    columns = matrix.shape[1]
    active = numpy.zeros(columns, dtype=bool)
    solution = numpy.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(10 * columns):
        free = ~active
        if not free.any() or gradient[free].max() <= tolerance:
            break
        active[numpy.argmax(numpy.where(free, gradient, -numpy.inf))] = True
        while True:
            trial = numpy.zeros(columns)
            trial[active] = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)[0]
            if (trial[active] > tolerance).all():
                break
            falling = active & (trial <= tolerance)
            step = numpy.min(solution[falling] / (solution[falling] - trial[falling]))
            solution = solution + step * (trial - solution)
            active &= solution > tolerance
            solution[~active] = 0.0
        solution = trial
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def read_stock(path):
    layers = {}
    vias = {}
    wires = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = {}
            for index, word in enumerate(words[1:-1], start=1):
                if word.startswith("-") and not re.match(r"-\d", words[index + 1]):
                    options[word[1:]] = words[index + 1]
            flags = [word[1:] for word in words[1:] if word in ("-signal", "-clock")]
            if words[0] == "set_wire_rc":
                wires[flags[0]] = (float(options["resistance"]), float(options["capacitance"]))
            elif "via" in options:
                vias[options["via"]] = float(options["resistance"])
            else:
                layers[options["layer"]] = (float(options["resistance"]), float(options["capacitance"]))
    return layers, vias, wires


def read_lengths(path):
    routed = {}
    estimated = {}
    with open(path) as stream:
        header = stream.readline().split()
        positions = [header.index(f"{layer}_wl") for layer in LAYERS]
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] not in ("grt:", "drt:") or len(words) != len(header):
                sys.exit(f"unparsed line in {path}: {line.strip()}")
            table = routed if words[0] == "drt:" else estimated
            table[words[1]] = [float(words[position]) for position in positions]
    return routed, estimated


def r_squared(measured, predicted):
    spread = numpy.sum((measured - measured.mean()) ** 2)
    return 1.0 - numpy.sum((measured - predicted) ** 2) / spread if spread > 0 else float("nan")


def fit(lengths, capacitance, resistance, cuts, types, stock, weighting, minimum_length):
    """Fit one basis of lengths, return the values and the report lines."""
    stock_c, stock_r, stock_v = stock
    total = lengths.sum(axis=1)
    keep = (total > minimum_length) & (capacitance > 0) & (resistance > 0)
    if keep.sum() < MINIMUM_NETS:
        sys.exit(f"only {keep.sum()} routed nets with extracted RC")
    lengths = lengths[keep]
    capacitance = capacitance[keep]
    resistance = resistance[keep]
    cuts = cuts[keep]
    total = total[keep]
    types = types[keep]

    # Layers and cuts used by too few nets keep the stock value
    used = (lengths > 0).sum(axis=0)
    cut_used = (cuts > 0).sum(axis=0)
    fit_layer = used >= MINIMUM_NETS
    fit_cut = cut_used >= MINIMUM_NETS

    # Either weighted by 1/sqrt(value), since a net's error grows with its
    # length, or unweighted, which lets the long nets that set path delay
    # decide the fit
    def solve(matrix, target, fitted, fixed):
        weight = 1.0 / numpy.sqrt(target) if weighting == "sqrt" else numpy.ones_like(target)
        rest = target - matrix[:, ~fitted] @ fixed[~fitted]
        values = fixed.copy()
        values[fitted] = nnls(matrix[:, fitted] * weight[:, None], rest * weight)
        return values

    fit_c = solve(lengths, capacitance, fit_layer, stock_c)
    both = numpy.hstack([lengths, cuts])
    fit_rv = solve(both, resistance, numpy.concatenate([fit_layer, fit_cut]),
                   numpy.concatenate([stock_r, stock_v]))
    fit_r = fit_rv[: len(LAYERS)]
    fit_v = fit_rv[len(LAYERS):]
    predicted_c = lengths @ fit_c
    predicted_r = both @ fit_rv
    stock_predicted_c = lengths @ stock_c
    stock_predicted_r = both @ numpy.concatenate([stock_r, stock_v])

    # Wire RC from each net class's own layer mix
    wire_rc = {}
    for kind, label in (("signal", "SIGNAL"), ("clock", "CLOCK")):
        share = lengths[types == label].sum(axis=0)
        if share.sum() <= 0:
            sys.exit(f"no routed {kind} nets")
        share = share / share.sum()
        wire_rc[kind] = (float(share @ fit_r), float(share @ fit_c))

    lines = [f"nets fitted: {len(total)} ({(types == 'CLOCK').sum()} clock)",
             f"R^2 over all nets: capacitance {r_squared(capacitance, predicted_c):.4f} "
             f"(stock {r_squared(capacitance, stock_predicted_c):.4f}), "
             f"resistance {r_squared(resistance, predicted_r):.4f} "
             f"(stock {r_squared(resistance, stock_predicted_r):.4f})",
             f"total extracted / fitted: capacitance {capacitance.sum() / predicted_c.sum():.4f}, "
             f"resistance {resistance.sum() / predicted_r.sum():.4f}",
             f"total extracted / stock: capacitance {capacitance.sum() / stock_predicted_c.sum():.4f}, "
             f"resistance {resistance.sum() / stock_predicted_r.sum():.4f}",
             "",
             f"{'layer':<6}{'C fit':>11}{'C stock':>11}{'R fit':>11}{'R stock':>11}"
             f"{'nets':>8}{'dominant':>10}{'R^2 C':>8}{'R^2 R':>8}"]
    for index, layer in enumerate(LAYERS):
        dominant = lengths[:, index] >= DOMINANT_SHARE * total
        fit_c_text = f"{fit_c[index]:.4e}" if fit_layer[index] else "stock"
        fit_r_text = f"{fit_r[index]:.4e}" if fit_layer[index] else "stock"
        if dominant.sum() >= MINIMUM_DOMINANT:
            quality_c = r_squared(capacitance[dominant], predicted_c[dominant])
            quality_r = r_squared(resistance[dominant], predicted_r[dominant])
        else:
            quality_c = quality_r = float("nan")
        lines.append(f"{layer:<6}{fit_c_text:>11}{stock_c[index]:>11.4e}{fit_r_text:>11}"
                     f"{stock_r[index]:>11.4e}{used[index]:>8}{dominant.sum():>10}"
                     f"{quality_c:>8.3f}{quality_r:>8.3f}")
    lines.append("")
    lines.append(f"{'cut':<6}{'R fit':>11}{'R stock':>11}{'nets':>8}{'cuts':>10}")
    for index, cut in enumerate(CUTS):
        fit_text = f"{fit_v[index]:.4e}" if fit_cut[index] else "stock"
        lines.append(f"{cut:<6}{fit_text:>11}{stock_v[index]:>11.4e}{cut_used[index]:>8}"
                     f"{int(cuts[:, index].sum()):>10}")
    lines.append("")
    for kind in ("signal", "clock"):
        lines.append(f"set_wire_rc -{kind}: resistance {wire_rc[kind][0]:.4e}, "
                     f"capacitance {wire_rc[kind][1]:.4e}")
    relative_c = numpy.abs(predicted_c - capacitance) / capacitance
    relative_r = numpy.abs(predicted_r - resistance) / resistance
    lines.append(f"per-net |fit-extracted|/extracted, median and 95th percentile: capacitance "
                 f"{100 * numpy.median(relative_c):.1f} % / {100 * numpy.percentile(relative_c, 95):.1f} %, "
                 f"resistance {100 * numpy.median(relative_r):.1f} % / "
                 f"{100 * numpy.percentile(relative_r, 95):.1f} %")
    return (fit_r, fit_c, fit_v, wire_rc), lines


def main():
    parser = argparse.ArgumentParser()
    for option in ("nets", "lengths", "stock", "database", "rules", "command", "output", "report"):
        parser.add_argument(f"--{option}", required=True)
    parser.add_argument("--basis", choices=("routed", "global"), default="global")
    parser.add_argument("--weighting", choices=("sqrt", "none"), default="none")
    parser.add_argument("--minimum-length", type=float, default=0.0)
    parser.add_argument("--only-nets", help="file of signal net names, one a line, to fit on with the clock nets")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="factor on every written resistance and capacitance")
    arguments = parser.parse_args()
    selected = None
    if arguments.only_nets:
        with open(arguments.only_nets) as stream:
            selected = {line.strip() for line in stream if line.strip()}
        if not selected:
            sys.exit(f"{arguments.only_nets} names no net")

    stock_layers, stock_vias, stock_wires = read_stock(arguments.stock)
    stock = (numpy.array([stock_layers[layer][1] for layer in LAYERS]),
             numpy.array([stock_layers[layer][0] for layer in LAYERS]),
             numpy.array([stock_vias[cut] for cut in CUTS]))
    routed, estimated = read_lengths(arguments.lengths)

    names = []
    types = []
    capacitance = []
    resistance = []
    cuts = []
    with open(arguments.nets) as stream:
        for row in csv.DictReader(stream):
            if selected is not None and row["type"] != "CLOCK" and row["net"] not in selected:
                continue
            if row["net"] not in routed:
                sys.exit(f"net {row['net']} has no routed length in {arguments.lengths}")
            names.append(row["net"])
            types.append(row["type"])
            capacitance.append(float(row["capacitance_ff"]))
            resistance.append(float(row["resistance_ohm"]) / 1000.0)
            cuts.append([float(row[cut]) for cut in CUTS])
    capacitance = numpy.array(capacitance)
    resistance = numpy.array(resistance)
    cuts = numpy.array(cuts)
    types = numpy.array(types)
    bases = {"routed": numpy.array([routed[name] for name in names]),
             "global": numpy.array([estimated.get(name, [0.0] * len(LAYERS)) for name in names])}

    # Both bases are fitted, the chosen one is written
    results = {}
    sections = {}
    for basis, lengths in bases.items():
        results[basis], sections[basis] = fit(lengths, capacitance, resistance, cuts, types, stock, arguments.weighting,
                                              arguments.minimum_length)
    fit_r, fit_c, fit_v, wire_rc = results[arguments.basis]
    scale = arguments.scale
    fit_r, fit_c, fit_v = fit_r * scale, fit_c * scale, fit_v * scale
    wire_rc = {kind: (values[0] * scale, values[1] * scale) for kind, values in wire_rc.items()}
    stock_vias = {cut: value * scale for cut, value in stock_vias.items()}

    # Generated RC file
    with open(arguments.output, "w") as stream:
        stream.write(f"# Generated by flow/scripts/rc_fit.tcl ({arguments.command}) from OpenRCX "
                     f"extraction of {arguments.database} with {arguments.rules}, fitted on "
                     f"{arguments.basis} lengths, every value scaled by {scale:.2f}; do not edit\n")
        stream.write("# Resistance in kohm per um or per cut, capacitance in fF per um\n")
        for index, layer in enumerate(LAYERS):
            stream.write(f"set_layer_rc -layer {layer} -resistance {fit_r[index]:.5e} "
                         f"-capacitance {max(fit_c[index], 1e-10):.5e}\n")
        for index, cut in enumerate(CUTS):
            stream.write(f"set_layer_rc -via {cut} -resistance {fit_v[index]:.5e}\n")
        for cut in sorted(set(stock_vias) - set(CUTS)):
            stream.write(f"set_layer_rc -via {cut} -resistance {stock_vias[cut]:.5e}\n")
        for kind in ("signal", "clock"):
            stream.write(f"set_wire_rc -{kind} -resistance {wire_rc[kind][0]:.5e} "
                         f"-capacitance {wire_rc[kind][1]:.5e}\n")

    # Report
    compared = numpy.array([name in estimated for name in names])
    with numpy.errstate(divide="ignore", invalid="ignore"):
        ratio = bases["global"][compared].sum(axis=0) / bases["routed"][compared].sum(axis=0)
    lines = [f"RC fit on {arguments.database}, OpenRCX with {arguments.rules}",
             "Extracted net capacitance (ground and coupling) and resistance are fitted to the",
             "length per layer and the via cuts per cut layer by non-negative least squares,",
             ("weighted by 1/sqrt(extracted value)." if arguments.weighting == "sqrt" else "unweighted.")
             + " R^2 per layer is taken over the nets with at",
             f"least 80 % of their length on that layer, where there are {MINIMUM_DOMINANT} or more. Layers and",
             f"cuts on fewer than {MINIMUM_NETS} nets keep the stock value. Routed and global-route lengths",
             "both come from the routed database.",
             f"Every value written to the RC file is scaled by {scale:.2f}; the tables below are unscaled.",
             "",
             "global-route over routed length: " + ", ".join(
                 f"{layer} {ratio[index]:.3f}" for index, layer in enumerate(LAYERS) if ratio[index] > 0),
             f"stock set_wire_rc: signal {stock_wires['signal'][0]:.4e} / {stock_wires['signal'][1]:.4e}, "
             f"clock {stock_wires['clock'][0]:.4e} / {stock_wires['clock'][1]:.4e}"]
    other = "global" if arguments.basis == "routed" else "routed"
    for basis, label in ((arguments.basis, "written to the RC file"), (other, "for comparison")):
        lines += ["", f"Fit on {basis} lengths, {label}", ""] + sections[basis]
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
