"""Static IR drop and power of the routed block, from a sign-off run of it.

Usage: python3 handoff_ir.py SIGNOFF_DIR SIGNOFF_CONFIG ODB OUTLINES_TSV OUTPUT_DIR
"""
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

signoff_dir, config_path, odb_path, outlines_path, output_dir = (Path(argument) for argument in sys.argv[1:6])
output_dir.mkdir(parents=True, exist_ok=True)
rails = ("VDD", "VSS")
sram_kinds = ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64")

# The sign-off run must have read this very database
report = json.loads((signoff_dir / "report.json").read_text())
digest = hashlib.sha256()
with open(odb_path, "rb") as odb_file:
    for chunk in iter(lambda: odb_file.read(1 << 24), b""):
        digest.update(chunk)
read_databases = [path for path, sha in report["inputs"].items() if path.endswith(".odb")]
if digest.hexdigest() not in report["inputs"].values():
    sys.exit(f"handoff: the sign-off run in {signoff_dir} read {', '.join(read_databases)}, not {odb_path}")
for check in ("ir", "power"):
    if report["checks"].get(check, {}).get("status") not in ("pass", "fail"):
        sys.exit(f"handoff: the sign-off run in {signoff_dir} has no result for {check}")


def log_value(text, label):
    match = re.search(rf"^{label}\s*:\s*([-+0-9.e]+)", text, re.MULTILINE)
    if not match:
        sys.exit(f"handoff: no '{label}' in the drop analysis log")
    return float(match.group(1))


# Worst drop of each rail, and its place
drops = {}
for rail in rails:
    log = (signoff_dir / "ir" / f"{rail}.log").read_text()
    supply = log_value(log, "Supply voltage")
    worst_log = log_value(log, "Worstcase IR drop")
    points = []
    with open(signoff_dir / "ir" / f"{rail}.voltage.csv") as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts - supply
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not points:
        sys.exit(f"handoff: no voltages for {rail}")
    worst = max(points, key=lambda point: point[2])
    if abs(worst[2] - worst_log) > 0.0005:
        sys.exit(f"handoff: {rail} worst drop {worst[2]:.4f} V in the voltage table, {worst_log:.4f} V in the log")
    drops[rail] = {
        "points": points,
        "worst": worst,
        "average": log_value(log, "Average IR drop"),
        "percent": log_value(log, "Percentage drop"),
    }

# Power by group
# Sign-off adds the specification's power of each SRAM (power.macro_mw of
# its configuration) to what the SRAM's Liberty view gives, which
# instances.tsv holds alone.
macro_mw = {}
configs = [config_path]
while configs:
    config = tomllib.loads(configs.pop().read_text())
    macro_mw.update(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    configs += [Path(path) for path in ([includes] if isinstance(includes, str) else includes)]
groups = {}
with open(signoff_dir / "power" / "instances.tsv") as table:
    for row in csv.DictReader(table, delimiter="\t"):
        group = row["cell"] if row["cell"] in sram_kinds else "standard cells"
        figures = groups.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        figures[0] += 1
        for column, name in enumerate(("internal_w", "switching_w", "leakage_w"), start=1):
            figures[column] += float(row[name]) * 1e3
        figures[4] += macro_mw.get(row["cell"], 0.0)
        figures[5] += float(row["total_w"]) * 1e3 + macro_mw.get(row["cell"], 0.0)
total_mw = sum(figures[5] for figures in groups.values())
signoff_mw = report["figures"]["power_mw"]
if abs(total_mw - signoff_mw) > 0.001 * signoff_mw:
    sys.exit(f"handoff: instance powers add up to {total_mw:.2f} mW, sign-off states {signoff_mw:.2f} mW")
power_items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}

# Report
lines = [
    "auriga_cep static IR drop and power",
    f"Written by flow/scripts/handoff_ir.py from the sign-off run in {signoff_dir},",
    f"which read {read_databases[0]} (sha256 {digest.hexdigest()[:16]}), the database of this hand-off.",
    "The drop is sign-off's own analysis with analyze_power_grid, fed at the bump points of power.sources.",
    "This script only reads its voltages and logs.",
    "",
    f"{'rail':<6} {'worst drop (mV)':>16} {'of supply (%)':>14} {'average (mV)':>13}   worst place",
]
for rail in rails:
    drop = drops[rail]
    x, y, worst, instance = drop["worst"]
    lines.append(f"{rail:<6} {worst * 1e3:>16.1f} {drop['percent']:>14.2f} {drop['average'] * 1e3:>13.1f}"
                 f"   {instance} ({x:.1f}, {y:.1f}) um")
lines += [
    "",
    f"Power: {power_items.get('total', 'no total stated')}",
    "The SRAM figures are estimates. Each is its Liberty view's power plus the specification's",
    "power of the SRAM, which sign-off adds to every instance.",
    "",
    f"{'group':<20} {'instances':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'added':>9} {'total (mW)':>10}",
]
for group in ("standard cells",) + sram_kinds:
    count, internal, switching, leakage, added, total = groups.get(group, [0] + [0.0] * 5)
    if count == 0:
        sys.exit(f"handoff: no instance of {group} in the power table")
    lines.append(f"{group:<20} {count:>9} {internal:>9.2f} {switching:>9.2f} {leakage:>9.3f} {added:>9.2f} {total:>10.2f}")
instances = sum(figures[0] for figures in groups.values())
lines.append(f"{'block':<20} {instances:>9} {'':>9} {'':>9} {'':>9} {'':>9} {total_mw:>10.2f}")
(output_dir / "ir_power.rpt").write_text("\n".join(lines) + "\n")

# Drop maps
# Each 1 um bin takes the worst drop of the cell supply pins in it, in ten
# colour bands from no drop to the rail's worst. Macros are outlined.
macros = []
die = None
with open(outlines_path) as table:
    for name, master, *box in csv.reader(table, delimiter="\t"):
        if name == "die":
            die = db.DBox(*(float(value) for value in box))
        else:
            macros.append((name, [float(value) for value in box]))
if die is None:
    sys.exit(f"handoff: no die outline in {outlines_path}")
band_colours = (0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026)
for rail in rails:
    drop = drops[rail]
    worst_mv = drop["worst"][2] * 1e3
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(f"{rail}_drop")
    bins = {}
    for x, y, value, _ in drop["points"]:
        key = (int(x), int(y))
        bins[key] = max(bins.get(key, 0.0), value)
    band_layers = [layout.layer(band + 1, 0) for band in range(len(band_colours))]
    for (column, row), value in bins.items():
        band = min(int(value * 1e3 / worst_mv * len(band_colours)), len(band_colours) - 1)
        top.shapes(band_layers[band]).insert(db.DBox(column, row, column + 1, row + 1))
    outline_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    x, y, _, instance = drop["worst"]
    outlines = [die, db.DBox(x - 2, y - 2, x + 2, y + 2)]
    for name, (x0, y0, x1, y1) in macros:
        outlines.append(db.DBox(x0, y0, x1, y1))
        top.shapes(text_layer).insert(db.DText(name, db.DTrans(db.DVector(x0 + 1, y1 - 3))))
    for box in outlines:
        frame = db.Region(box.to_itype(layout.dbu)) - db.Region(box.enlarged(-0.4, -0.4).to_itype(layout.dbu))
        top.shapes(outline_layer).insert(frame)
    # A white canvas around the die keeps the title and the key in the picture
    canvas_layer = layout.layer(102, 0)
    top.shapes(canvas_layer).insert(db.DBox(die.left - 4, die.bottom - 4, die.right + 60, die.top + 12))
    title = f"{rail} static drop, worst {worst_mv:.1f} mV ({drop['percent']:.2f}% of the supply) at {instance}, marked by a square"
    top.shapes(text_layer).insert(db.DText(title, db.DTrans(db.DVector(0, die.top + 6))))
    for band in range(len(band_colours)):
        key_y = die.bottom + band * (die.height() / len(band_colours))
        top.shapes(band_layers[band]).insert(db.DBox(die.right + 6, key_y, die.right + 14, key_y + 8))
        low = worst_mv * band / len(band_colours)
        high = worst_mv * (band + 1) / len(band_colours)
        top.shapes(text_layer).insert(db.DText(f"{low:.1f} to {high:.1f} mV", db.DTrans(db.DVector(die.right + 16, key_y + 4))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.max_hier()
    # Each layer in the list is drawn over the ones before it
    styles = [("102/0", 0xffffff)]
    styles += [(f"{band + 1}/0", colour) for band, colour in enumerate(band_colours)]
    styles += [("100/0", 0x000000), ("101/0", 0x000000)]
    for source, colour in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(str(output_dir / f"{rail}_drop.png"), 1600, 1000)
    print(f"{rail}: worst drop {worst_mv:.1f} mV ({drop['percent']:.2f}%) at {instance}")
