# Static IR maps
import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

import numpy
import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
RAILS = ("VDD", "VSS")
LABEL = "ir maps"

# Map squares of about four cell rows
SQUARE_UM = 1.0
LEVELS = 10


class Broken(Exception):
    pass


def say(message):
    print(f"{LABEL}: {message}", flush=True)


# Read the run's report for the database, the workload and the ir check's own lines
def read_report(output):
    path = os.path.join(output, "report.json")
    if not os.path.exists(path):
        raise Broken(f"no {path}")
    say(f"reading {path}")
    try:
        with open(path) as file:
            report = json.load(file)
    except json.JSONDecodeError as error:
        raise Broken(f"{path} is not JSON ({error})")
    databases = [name for name in report.get("inputs", {}) if name.endswith((".odb", ".def"))]
    if not databases:
        raise Broken(f"{path} names no database among its inputs")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise Broken(f"{path} holds no ir check")
    power_items = report.get("checks", {}).get("power", {}).get("items", [])
    totals = [item.get("text", "") for item in power_items if item.get("name") == "total"]
    # The workload may carry plusargs after its name, such as a speed grade's +period_ns
    workloads = [re.search(r" on the run (.+?), mode ", text) for text in totals]
    if not totals or not workloads[0]:
        raise Broken(f"{path} states no power total with its workload")
    return report, databases[0], ir, totals[0], workloads[0].group(1)


# Read a configuration with the files that it includes
# Included files add up as sign-off reads them: tables gather their keys, lists of tables grow, and no key may be given
# twice. Paths count from the project's root.
def read_config(path, including=None):
    if not os.path.exists(path):
        raise Broken(f"{including} includes {path}, which does not exist" if including else f"no {path}")
    try:
        with open(path, "rb") as file:
            own = tomllib.load(file)
    except tomllib.TOMLDecodeError as error:
        raise Broken(f"{path} does not parse ({error})")
    included = own.pop("include", [])
    config = {}
    for part_path, part in [(name, read_config(name, path)) for name in
                            ([included] if isinstance(included, str) else included)] + [(path, own)]:
        for key, value in part.items():
            if key not in config:
                config[key] = value
            elif isinstance(value, list) and isinstance(config[key], list):
                config[key] = config[key] + value
            elif isinstance(value, dict) and isinstance(config[key], dict):
                for inner, inner_value in value.items():
                    if inner in config[key]:
                        raise Broken(f"{part_path} gives {key}.{inner} again")
                    config[key][inner] = inner_value
            else:
                raise Broken(f"{part_path} gives {key} again")
    return config


# Read the bump feed points of each rail
def read_feed_points(config_path):
    say(f"reading feed points from {config_path} and the files that it includes")
    config = read_config(config_path)
    sources = config.get("power", {}).get("sources", {})
    feed_points = {}
    for rail in RAILS:
        points = []
        for entry in sources.get(rail, []):
            if len(entry) != 3 or not isinstance(entry[0], str):
                raise Broken(f"{config_path}: feed point {entry} of {rail} is not [layer, x, y]")
            points.append((entry[0], float(entry[1]), float(entry[2])))
        feed_points[rail] = points
    return config, feed_points


# Read the die and the macros from the exported DEF
def read_def(path):
    if not os.path.exists(path):
        raise Broken(f"no {path}")
    say(f"reading the die and macros from {path}")
    units = None
    die = None
    components = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            elif words[0] == "COMPONENTS":
                break
        statement = []
        for line in file:
            if line.startswith("END COMPONENTS"):
                break
            statement += line.split()
            if statement and statement[-1] == ";":
                components.append(statement)
                statement = []
    if units is None or die is None or len(die) < 4:
        raise Broken(f"{path}: no UNITS or DIEAREA line")
    xs = [value / units for value in die[0::2]]
    ys = [value / units for value in die[1::2]]
    die_box = (min(xs), min(ys), max(xs), max(ys))
    macros = []
    sizes = {}
    for statement in components:
        if len(statement) < 3 or statement[0] != "-":
            raise Broken(f"{path}: unparsed component {' '.join(statement[:6])}")
        master = statement[2]
        if master not in sizes:
            sizes[master] = macro_size(master)
        if sizes[master] is None or "(" not in statement:
            continue
        at = statement.index("(")
        x = float(statement[at + 1]) / units
        y = float(statement[at + 2]) / units
        orientation = statement[at + 4]
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((statement[1], master, (x, y, x + width, y + height)))
    return die_box, macros


# Look up a macro's size in the kit's own LEF of that master
def macro_size(master):
    path = os.path.join(PLATFORM, "lef", f"{master}.lef")
    if not os.path.exists(path):
        return None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    return None


# Read a CSV file whole, refusing a line of the wrong length
def read_table(path, spoil=None, present=True):
    if not present or not os.path.exists(path):
        raise Broken(f"no {path}")
    with open(path, newline="") as file:
        lines = file.read().splitlines()
    if spoil:
        lines = spoil(lines)
    rows = list(csv.reader(lines))
    if not rows:
        raise Broken(f"{path} is empty")
    header = [name.strip() for name in rows[0]]
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise Broken(f"{path} line {number}: {len(row)} fields where the header has {len(header)}")
    return header, rows[1:]


# Find a column by its header name
def column(path, header, name):
    if name not in header:
        raise Broken(f"{path}: no column {name} in the header {','.join(header)}")
    return header.index(name)


# Convert one column to numbers, naming the first line that is not one
def numbers(path, rows, index):
    try:
        values = numpy.array([row[index] for row in rows], dtype=float)
    except ValueError:
        for number, row in enumerate(rows, start=2):
            try:
                float(row[index])
            except ValueError:
                raise Broken(f"{path} line {number}: '{row[index]}' is not a number")
    if not numpy.all(numpy.isfinite(values)):
        raise Broken(f"{path}: a value that is not finite")
    return values


# Read the rail voltage that the solver states in its log
def read_rail_voltage(output, rail):
    path = os.path.join(output, "ir", f"{rail}.log")
    if not os.path.exists(path):
        raise Broken(f"no {path}")
    with open(path) as file:
        for line in file:
            match = re.match(r"Supply voltage\s*:\s*(\S+)\s*V\s*$", line)
            if match:
                try:
                    return float(match.group(1))
                except ValueError:
                    break
    raise Broken(f"{path} states no supply voltage")


# Read one rail's pin voltages and segment currents
def read_rail(output, rail, spoil):
    voltage_path = os.path.join(output, "ir", f"{rail}.voltage.csv")
    current_path = os.path.join(output, "ir", f"{rail}.current.csv")
    garble = None
    present = not (spoil == "drop" and rail == "VSS")
    if not present:
        say(f"spoiled: leaving out {voltage_path}")
    if spoil == "corrupt" and rail == "VDD":
        def garble(lines):
            middle = len(lines) // 2
            say(f"spoiled: line {middle + 1} of {voltage_path} loses its voltage")
            lines[middle] = lines[middle].rsplit(",", 1)[0] + ",0.69x"
            return lines

    say(f"reading {voltage_path}")
    header, rows = read_table(voltage_path, garble, present)
    if not rows:
        raise Broken(f"{voltage_path} holds no pin of {rail}")
    pins = {
        "instance": [row[column(voltage_path, header, "Instance")] for row in rows],
        "x": numbers(voltage_path, rows, column(voltage_path, header, "X location")),
        "y": numbers(voltage_path, rows, column(voltage_path, header, "Y location")),
        "voltage": numbers(voltage_path, rows, column(voltage_path, header, "Voltage")),
    }

    say(f"reading {current_path}")
    header, rows = read_table(current_path)
    if not rows:
        raise Broken(f"{current_path} holds no segment of {rail}")
    names = ("Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
             "Node1 Y location", "Current")
    indices = [column(current_path, header, name) for name in names]
    segments = {
        "layer0": [row[indices[0]] for row in rows],
        "layer1": [row[indices[3]] for row in rows],
        "x0": numbers(current_path, rows, indices[1]),
        "y0": numbers(current_path, rows, indices[2]),
        "x1": numbers(current_path, rows, indices[4]),
        "y1": numbers(current_path, rows, indices[5]),
        "current": numbers(current_path, rows, indices[6]),
    }
    return pins, segments


# Take each map square's worst drop
def squares(die, x, y, drop):
    columns = max(1, math.ceil((die[2] - die[0]) / SQUARE_UM))
    rows = max(1, math.ceil((die[3] - die[1]) / SQUARE_UM))
    grid = numpy.full((rows, columns), -numpy.inf)
    across = numpy.clip(((x - die[0]) / SQUARE_UM).astype(int), 0, columns - 1)
    up = numpy.clip(((y - die[1]) / SQUARE_UM).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (up, across), drop)
    return grid


# Blend blue through green and yellow to red, worst at the red end
def level_colour(level):
    anchors = [(0.0, (40, 60, 200)), (0.25, (0, 160, 230)), (0.5, (60, 185, 90)), (0.75, (245, 205, 40)),
               (1.0, (210, 30, 30))]
    share = (level + 0.5) / LEVELS
    for (low, low_colour), (high, high_colour) in zip(anchors, anchors[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            red, green, blue = (round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
            return (red << 16) | (green << 8) | blue
    return 0


# Write one rail's map as a picture
def draw_map(picture, rail, run, die, macros, feed_points, straps, grid, worst, summary, scale_mv=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    scale = 1.0 / layout.dbu

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale))

    def text(layer, words, x, y, size):
        label = db.DText(words, db.DTrans(db.DVector(x, y)))
        label.size = size
        label.font = 3
        top.shapes(layer).insert(label)

    # Fill the squares by drop level
    # A fixed scale lets maps of two runs be compared; drops above it take the top colour
    top_drop = scale_mv if scale_mv else (worst if worst > 0 else 1.0)
    filled = grid > -numpy.inf
    levels = numpy.full(grid.shape, -1)
    levels[filled] = numpy.clip((grid[filled] / top_drop * LEVELS).astype(int), 0, LEVELS - 1)
    level_layers = [layout.layer(level + 1, 0) for level in range(LEVELS)]
    regions = [db.Region() for _ in range(LEVELS)]
    for row in range(grid.shape[0]):
        start = None
        for across in range(grid.shape[1] + 1):
            level = levels[row, across] if across < grid.shape[1] else -1
            if start is not None and level != levels[row, start]:
                y0 = die[1] + row * SQUARE_UM
                regions[levels[row, start]].insert(box(die[0] + start * SQUARE_UM, y0,
                                                       min(die[0] + across * SQUARE_UM, die[2]),
                                                       min(y0 + SQUARE_UM, die[3])))
                start = None
            if start is None and level >= 0:
                start = across
    for level, region in enumerate(regions):
        top.shapes(level_layers[level]).insert(region.merged())

    # Outline the die and the macros
    outline = layout.layer(20, 0)
    writing = layout.layer(30, 0)
    for corners in [die] + [corners for _, _, corners in macros]:
        top.shapes(outline).insert(db.Region(box(*corners)) - db.Region(box(*corners)).sized(-300))
    for name, _, (x0, y0, x1, y1) in macros:
        short = [part for part in name.split("/") if part != "u_macro"][-1].removeprefix("u_")
        text(writing, short, x0 + 1.0, y1 - 3.0, 1.8)

    # Draw the bump straps under the feed points
    strap_layer = layout.layer(24, 0)
    strap_region = db.Region()
    for x0, y0, x1, y1 in straps:
        strap_region.insert(box(min(x0, x1) - 0.1, min(y0, y1) - 0.1, max(x0, x1) + 0.1, max(y0, y1) + 0.1))
    top.shapes(strap_layer).insert(strap_region.merged())

    # Mark the feed points and the worst square
    feed_layer = layout.layer(22, 0)
    for _, x, y in feed_points:
        top.shapes(feed_layer).insert(box(x - 0.7, y - 0.7, x + 0.7, y + 0.7))
    ring = layout.layer(23, 0)
    centre = db.DPoint(summary["x"], summary["y"])
    outer = db.Region(db.DPolygon.ellipse(db.DBox(centre.x - 3, centre.y - 3, centre.x + 3, centre.y + 3), 32)
                      .to_itype(layout.dbu))
    inner = db.Region(db.DPolygon.ellipse(db.DBox(centre.x - 2.4, centre.y - 2.4, centre.x + 2.4, centre.y + 2.4), 32)
                      .to_itype(layout.dbu))
    top.shapes(ring).insert(outer - inner)

    # Write the title and the notes
    text(writing, f"{rail} static IR drop, {run['workload']}", die[0], die[3] + 21.0, 4.0)
    text(writing, run["total"], die[0], die[3] + 16.0, 2.6)
    text(writing, f"from {run['database']}", die[0], die[3] + 11.5, 2.6)
    text(writing, f"worst {summary['drop_mv']:.2f} mV, {summary['drop_pct']:.2f} % of {summary['supply']:g} V, "
                  f"at ({summary['x']:.1f}, {summary['y']:.1f}) um (ring)", die[0], die[3] + 7.0, 2.6)
    text(writing, f"in {summary['instance']}", die[0], die[3] + 2.5, 2.6)
    text(writing, f"White squares are the {len(feed_points)} bump feed points, grey lines the straps",
         die[0], die[1] - 4.5, 2.3)
    text(writing, "that they feed. Macros are outlined. Each square of the map shows", die[0], die[1] - 8.5, 2.3)
    text(writing, f"the worst drop of the pins within its {SQUARE_UM:g} um, and stays white without a pin.",
         die[0], die[1] - 12.5, 2.3)

    # Draw the scale beside the die
    left = die[2] + 6.0
    step = (die[3] - die[1]) * 0.6 / LEVELS
    bottom = die[1] + (die[3] - die[1]) * 0.2
    for level in range(LEVELS):
        bar = box(left, bottom + level * step, left + 6.0, bottom + (level + 1) * step)
        top.shapes(level_layers[level]).insert(bar)
    for level in range(0, LEVELS + 1, 2):
        text(writing, f"{top_drop * level / LEVELS:.2f}", left + 7.5, bottom + level * step - 0.8, 2.4)
    text(writing, "drop, mV", left, bottom + LEVELS * step + 3.0, 2.6)

    # Render the layout with one style per layer
    view = lay.LayoutView()
    view.show_layout(layout, True)
    view.max_hier()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("apply-text-trans", "true"), ("text-lazy-rendering", "false")):
        view.set_config(key, value)
    styles = [(level + 1, level_colour(level), level_colour(level), 0) for level in range(LEVELS)]
    styles += [(20, 0x000000, 0x000000, 0), (22, 0xffffff, 0x000000, 0), (23, 0x000000, 0x000000, 0),
               (24, 0x707070, 0x707070, 0), (30, 0x000000, 0x000000, 0)]
    for number, fill, frame, pattern in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    frame = db.DBox(die[0] - 4.0, die[1] - 15.0, left + 24.0, die[3] + 27.0)
    view.zoom_box(frame)
    pixels = 1000
    view.save_image(picture, pixels, round(pixels * frame.height() / frame.width()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", nargs="?", default=os.path.join("build", "signoff", "addax_vwp"))
    parser.add_argument("--config", default=os.path.join("signoff", "addax_vwp.toml"))
    parser.add_argument("--pictures", default=os.path.join("build", "ir"))
    parser.add_argument("--spoil", choices=("drop", "corrupt"))
    parser.add_argument("--scale-mv", type=float, help="top of the colour scale in mV, the same for both rails")
    arguments = parser.parse_args()

    # Read the run and its configuration
    report, database, ir, total, workload = read_report(arguments.output)
    config, feed_points = read_feed_points(arguments.config)
    # With a frozen start among the inputs, the judged database is the one that the configuration's files name
    named = config.get("files", {}).get("odb", "")
    for key, value in config.get("vars", {}).items():
        named = named.replace(f"${key}", str(value))
    if named and named in report.get("inputs", {}):
        database = named
    run = {"database": database, "total": total, "workload": workload}
    name = config.get("name", os.path.splitext(os.path.basename(arguments.config))[0])
    if name != report.get("name"):
        raise Broken(f"the run in {arguments.output} is of {report.get('name')}, and {arguments.config} of {name}")
    for rail in RAILS:
        if not feed_points[rail]:
            raise Broken(f"{arguments.config} gives {rail} no feed point")
    die, macros = read_def(os.path.join(arguments.output, "layout", "final.def"))
    say(f"database {database}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(macros)} macros")
    say(f"the power check's own line: {total}")
    for item in ir.get("items", []):
        say(f"the ir check's own line: {item.get('name')} {item.get('status')}, {item.get('text')}")

    # Take the supply as the highest rail voltage that the solver states
    rail_voltages = {rail: read_rail_voltage(arguments.output, rail) for rail in RAILS}
    supply = max(rail_voltages.values())
    if supply <= 0:
        raise Broken(f"no rail is stated above 0 V in {arguments.output}/ir")
    say(f"supply {supply:g} V, as stated in {arguments.output}/ir/{max(rail_voltages, key=rail_voltages.get)}.log")

    # Read both rails before drawing either, so that a bad file leaves no picture behind
    rails = {rail: read_rail(arguments.output, rail, arguments.spoil) for rail in RAILS}

    # Map each rail
    os.makedirs(arguments.pictures, exist_ok=True)
    macro_names = {name for name, _, _ in macros}
    table = []
    for rail in RAILS:
        pins, segments = rails[rail]
        nominal = rail_voltages[rail]
        drop = (nominal - pins["voltage"]) if nominal > 0 else (pins["voltage"] - nominal)
        worst = int(numpy.argmax(drop))
        summary = {
            "drop_mv": drop[worst] * 1000.0,
            "drop_pct": drop[worst] / supply * 100.0,
            "supply": supply,
            "x": pins["x"][worst],
            "y": pins["y"][worst],
            "instance": pins["instance"][worst],
        }
        cells = numpy.array([instance not in macro_names for instance in pins["instance"]])
        worst_cell = int(numpy.flatnonzero(cells)[numpy.argmax(drop[cells])]) if cells.any() else worst
        say(f"{rail}: {len(drop)} pins, worst standard cell {drop[worst_cell] * 1000.0:.2f} mV at "
            f"({pins['x'][worst_cell]:.2f}, {pins['y'][worst_cell]:.2f}) um, {pins['instance'][worst_cell]}")
        for macro in sorted(macro_names):
            at_macro = numpy.flatnonzero(numpy.array(pins["instance"]) == macro)
            if at_macro.size == 0:
                raise Broken(f"{rail}: no pin of macro {macro} in the solver's output")
            worst_pin = int(at_macro[numpy.argmax(drop[at_macro])])
            say(f"{rail}: macro {macro} worst {drop[worst_pin] * 1000.0:.2f} mV "
                f"({drop[worst_pin] / supply * 100.0:.2f}%) at ({pins['x'][worst_pin]:.2f}, {pins['y'][worst_pin]:.2f}) um")

        # Summarise the segment currents
        largest = int(numpy.argmax(numpy.abs(segments["current"])))
        say(f"{rail}: {len(segments['current'])} segments, largest current "
            f"{abs(segments['current'][largest]) * 1000.0:.2f} mA from {segments['layer0'][largest]} to "
            f"{segments['layer1'][largest]} at ({segments['x0'][largest]:.2f}, {segments['y0'][largest]:.2f}) um")

        # Draw the map
        feed_layers = {layer for layer, _, _ in feed_points[rail]}
        straps = [(segments["x0"][index], segments["y0"][index], segments["x1"][index], segments["y1"][index])
                  for index, layer in enumerate(segments["layer0"])
                  if layer == segments["layer1"][index] and layer in feed_layers]
        grid = squares(die, pins["x"], pins["y"], drop * 1000.0)
        picture = os.path.join(arguments.pictures, f"{rail}.png")
        draw_map(picture, rail, run, die, macros, feed_points[rail], straps, grid, summary["drop_mv"], summary,
                 arguments.scale_mv)
        say(f"{rail}: wrote {picture}")
        table.append((rail, summary, len(feed_points[rail])))

    # Print the table
    print(f"\nStatic IR drop on the run {workload}, {database}, supply {supply:g} V")
    print(f"{'rail':<5} {'worst mV':>9} {'% supply':>9}  {'at x, y um':<16} {'instance':<40} {'feed points':>11}")
    for rail, summary, count in table:
        place = f"{summary['x']:.2f}, {summary['y']:.2f}"
        print(f"{rail:<5} {summary['drop_mv']:>9.2f} {summary['drop_pct']:>9.2f}  {place:<16} "
              f"{summary['instance']:<40} {count:>11}")
    pictures = ", ".join(os.path.join(arguments.pictures, f"{rail}.png") for rail in RAILS)
    print(f"IR MAPS DONE: {pictures}")


if __name__ == "__main__":
    try:
        main()
    except Broken as reason:
        print(f"IR MAPS FAIL: {reason}")
        sys.exit(1)
