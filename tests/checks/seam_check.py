"""Two abutted channels of the portrait derivative from the final GDS: DRC and metal across the seam."""
import collections
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

# Half-width of the DRC window on each side of the seam. Apart from ACTIVE.LUP.1, the widest reach in
# the deck is the M8 and M9 maximum width (W.5), two shrinks of 1 um that flag metal more than 4 um
# across, so M8 and M9 are windowed 6 um deep to see any such polygon that the seam could join. On
# every other layer no rule reaches beyond 0.64 um (M7.W.2), and 3 um keeps the cell layers, where the
# deck spends its time, to the cells at the row ends. ACTIVE.LUP.1 reaches 30 um, but a neighbour can
# only give it more taps, and every row that reaches an edge ends in a tap cell there, so it does not
# set the window.
NARROW_UM = 3.0
WIDE_UM = 6.0
WIDE_LAYERS = ("m8", "m9")

# The west channel stands at the origin and the east one at the die's width.
SIDES = ("west", "east")


def fail(message):
    print(f"FAIL seam-check: {message}")
    sys.exit(1)


def read_deck_layers(deck):
    try:
        text = open(deck).read()
    except OSError as error:
        fail(f"cannot read the DRC deck {deck} ({error.strerror})")
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"^(\w+) = input\((\d+), (\d+)\)", text, re.M)}
    if any(name not in layers for name in WIDE_LAYERS):
        fail(f"no input layers with {' and '.join(WIDE_LAYERS)} read from {deck}")
    return layers


# Die and the pins on its east and west edges, in the GDS's units
def read_def(path, dbu):
    orientations = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
    scale = None
    corners = None
    section = []
    try:
        with open(path) as lines:
            inside = False
            for line in lines:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = 1 / (int(line.split()[3]) * dbu)
                elif line.startswith("DIEAREA"):
                    corners = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("PINS"):
                    inside = True
                elif line.startswith("END PINS"):
                    break
                elif inside:
                    section.append(line)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if scale is None or corners is None or len(corners) != 4 or abs(scale - round(scale)) > 1e-6:
        fail(f"no units or die area read from {path}, or its units are not a whole number of the GDS's")
    scale = round(scale)
    die = db.Box(*(value * scale for value in corners))

    edge_pins = {side: [] for side in SIDES}
    count = 0
    for block in " ".join(section).split(";"):
        words = block.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"unread text in the pins of {path}: {' '.join(words[:8])}")
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else name
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        port = []
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("POLYGON", "VIA"):
                fail(f"pin {name} of {path} has a {word} shape, which this check does not read")
            if word == "LAYER":
                # A mask, spacing or rule width may stand before the corners.
                corner = words.index("(", index)
                port.append((words[index + 1], db.Box(int(words[corner + 1]), int(words[corner + 2]),
                                                      int(words[corner + 5]), int(words[corner + 6]))))
                index = corner + 8
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orientation not in orientations:
                    fail(f"pin {name} of {path} has the orientation {orientation}, which this check does not read")
                place = db.Trans(x, y) * orientations[orientation]
                for layer, box in port:
                    shape = (place * box) * scale
                    if shape.right >= die.right:
                        edge_pins["west"].append((name, net, use, layer, shape))
                    if shape.left <= die.left:
                        edge_pins["east"].append((name, net, use, layer, shape))
                port = []
                index += 6
            else:
                index += 1
        if port:
            fail(f"pin {name} of {path} has shapes without a placement")
        count += 1
    if not count:
        fail(f"no pin read from {path}")
    return die, edge_pins


# The flow streams pin shapes on a purpose of their own (datatype 251 here, 16 in other versions),
# which the deck does not read, so every polygon on a metal layer is put on its drawing datatype first.
def prepare_layout(layout, path, deck_layers, die):
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    if top.bbox() != die:
        fail(f"{path} spans {top.dbbox()}, which is not the die of the DEF, {die.to_dtype(layout.dbu)}")

    indexes = {name: layout.layer(*number) for name, number in deck_layers.items()}
    merged = []
    for name, (number, datatype) in deck_layers.items():
        if not re.fullmatch(r"m\d", name):
            continue
        for index in list(layout.layer_indexes()):
            info = layout.get_info(index)
            if info.layer != number or info.datatype == datatype:
                continue
            pins = db.Region(top.begin_shapes_rec(index))
            if pins.count():
                top.shapes(indexes[name]).insert(pins)
                merged.append(f"{info.layer}/{info.datatype} ({pins.count()})")
    return top, indexes, merged


def span(bottom, top, dbu):
    return f"y {bottom * dbu:.3f} to {top * dbu:.3f} um"


# Merged metal that reaches the seam on one side, named by the DEF pins that it lies on
def seam_pieces(top, indexes, strip, pins, side, faults):
    dbu = top.layout().dbu
    pieces = []
    for name, index in indexes.items():
        region = db.Region(top.begin_shapes_rec_touching(index, strip)) & db.Region(strip)
        for polygon in region.merged().each():
            layer, bottom, top_y = name.upper(), polygon.bbox().bottom, polygon.bbox().top
            nets = sorted({(net, use) for pin, net, use, pin_layer, box in pins
                           if pin_layer == layer and min(top_y, box.top) > max(bottom, box.bottom)})
            where = f"{layer} at {span(bottom, top_y, dbu)}"
            if not nets:
                faults.append(f"{side} channel: {where} touches the seam but lies on no pin of the DEF")
            elif len(nets) > 1:
                faults.append(f"{side} channel: {where} joins the pins of {' and '.join(net for net, use in nets)}")
            net, use = nets[0] if len(nets) == 1 else (None, None)
            pieces.append((layer, bottom, top_y, net, use))

    # Every edge pin needs metal at the seam.
    for pin, net, use, layer, box in pins:
        if not any(piece[0] == layer and piece[1] <= box.bottom and piece[2] >= box.top for piece in pieces):
            faults.append(f"{side} channel: pin {pin} ({layer}, {span(box.bottom, box.top, dbu)}) has no metal "
                          f"at the seam in the GDS")
    return pieces


# Supply meets its own net, and each ring output the input of its own field.
def partner(net, use):
    if use in ("POWER", "GROUND"):
        return net
    if net.startswith("ring_out_"):
        return "ring_in_" + net[len("ring_out_"):]
    return None


def check_connections(top, indexes, die, edge_pins):
    dbu = top.layout().dbu
    faults = []
    strips = {"west": db.Box(die.right - 1, die.bottom, die.right, die.top),
              "east": db.Box(die.left, die.bottom, die.left + 1, die.top)}
    pieces = {side: seam_pieces(top, indexes, strips[side], edge_pins[side], side, faults) for side in SIDES}
    if not pieces["west"] and not pieces["east"]:
        fail("no metal reaches the seam on either side")

    def describe(piece):
        layer, bottom, top_y, net, use = piece
        return f"{net or 'unnamed metal'} ({layer}, {span(bottom, top_y, dbu)})"

    matched = collections.Counter()
    for side, other in (("west", "east"), ("east", "west")):
        for piece in pieces[side]:
            layer, bottom, top_y, net, use = piece
            facing = [mate for mate in pieces[other]
                      if mate[0] == layer and min(top_y, mate[2]) > max(bottom, mate[1])]
            if not facing:
                faults.append(f"{describe(piece)} of the {side} channel meets nothing of the {other} channel")
                continue
            if side == "east":
                continue
            if net is not None and partner(net, use) is None:
                faults.append(f"{describe(piece)} stands at the seam, which carries only ring frame fields and supply")
            for mate in facing:
                if net is None or mate[3] is None or partner(net, use) == mate[3]:
                    continue
                faults.append(f"{describe(piece)} of the west channel touches {describe(mate)} of the east channel")
            if len(facing) == 1 and facing[0][3] == partner(net, use) and net is not None:
                if facing[0][1:3] == (bottom, top_y):
                    matched["supply" if use in ("POWER", "GROUND") else "ring"] += 1
                else:
                    faults.append(f"{describe(piece)} of the west channel meets {describe(facing[0])} of the east "
                                  f"channel over a different span")

    layers = sorted({piece[0] for side in SIDES for piece in pieces[side]})
    counts = ", ".join(f"{layer} {sum(piece[0] == layer for piece in pieces['west'])} and "
                       f"{sum(piece[0] == layer for piece in pieces['east'])}" for layer in layers)
    ring_pins = sum(1 for pin in edge_pins["west"] if pin[1].startswith("ring_out_"))
    print(f"seam metal by layer, west and east channel: {counts}")
    print(f"matched across the seam: {matched['ring']} of {ring_pins} ring_out pins of the DEF with their ring_in "
          f"partners, {matched['supply']} supply shapes net to net")
    if not matched["ring"]:
        faults.append("no ring_out pin meets its ring_in partner at the seam")
    return faults


# The seam's windows, flat, so that every marker of the deck lands in the top cell where it stands
def write_windows(top, indexes, die, folder):
    layout = top.layout()
    parts = {}
    for depth in (NARROW_UM, WIDE_UM):
        reach = round(depth / layout.dbu)
        west = layout.cell(layout.clip(top.cell_index(), db.Box(die.right - reach, die.bottom, die.right, die.top)))
        east = layout.cell(layout.clip(top.cell_index(), db.Box(die.left, die.bottom, die.left + reach, die.top)))
        west.flatten(-1, True)
        east.flatten(-1, True)
        parts[depth] = {"west": (west, db.Trans()), "east": (east, db.Trans(die.width(), 0))}

    windows = {}
    for name, sides in (("pair", SIDES), ("west", ("west",)), ("east", ("east",))):
        window = layout.create_cell(f"seam_{name}")
        for layer, index in indexes.items():
            for side in sides:
                part, shift = parts[WIDE_UM if layer in WIDE_LAYERS else NARROW_UM][side]
                window.shapes(index).insert(part.shapes(index), shift)
        options = db.SaveLayoutOptions()
        options.select_cell(window.cell_index())
        windows[name] = os.path.abspath(os.path.join(folder, f"seam_{name}.gds"))
        layout.write(windows[name], options)
    return windows


def run_deck(deck, windows, folder):
    runs = {}
    for name, path in windows.items():
        report = os.path.abspath(os.path.join(folder, f"seam_{name}.lyrdb"))
        log = os.path.join(folder, f"seam_{name}_drc.log")
        if os.path.exists(report):
            os.remove(report)
        with open(log, "w") as output:
            process = subprocess.Popen(["klayout", "-b", "-r", deck, "-rd", f"in_gds={path}",
                                        "-rd", f"report_file={report}"], stdout=output, stderr=subprocess.STDOUT)
        runs[name] = (process, report, log)
    for name, (process, report, log) in runs.items():
        if process.wait() != 0 or not os.path.exists(report):
            tail = open(log).read().splitlines()[-5:]
            print("\n".join(tail))
            fail(f"the DRC deck did not finish on the {name} window (exit {process.returncode}, log {log})")
    return {name: report for name, (process, report, log) in runs.items()}


class Markers:
    """Markers of one rule in one window"""

    def __init__(self, title):
        self.title = title
        self.count = 0
        self.edge_pairs = set()
        self.edges = set()
        self.region = db.Region()

    def boxes(self, pairs=None, edges=None, region=None):
        pairs = self.edge_pairs if pairs is None else pairs
        edges = self.edges if edges is None else edges
        region = self.region if region is None else region
        return ([db.Box(*first[0], *first[1]) + db.Box(*second[0], *second[1]) for first, second in pairs]
                + [db.Box(*edge[0], *edge[1]) for edge in edges]
                + [polygon.bbox() for polygon in region.merged().each()])


def normal_edge(edge):
    return tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y))))


def read_markers(path, cell_name, dbu):
    database = rdb.ReportDatabase()
    try:
        database.load(path)
    except RuntimeError as error:
        fail(f"cannot read the DRC report {path} ({error})")
    if database.top_cell_name != cell_name or not list(database.each_category()):
        fail(f"{path} is no report of the deck on {cell_name}")

    markers = {}
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        cell = database.cell_by_id(item.cell_id())
        if cell.name() != cell_name:
            fail(f"{path} has a marker in the cell {cell.name()}, below the window's top")
        # One rule of the deck is written under a blank name, so its title comes from the description.
        title = category.name().strip() or category.description.split(":")[0].strip()
        entry = markers.setdefault(category.name(), Markers(title))
        entry.count += 1
        for value in item.each_value():
            if value.is_edge_pair():
                pair = value.edge_pair().to_itype(dbu)
                entry.edge_pairs.add(tuple(sorted((normal_edge(pair.first), normal_edge(pair.second)))))
            elif value.is_edge():
                entry.edges.add(normal_edge(value.edge().to_itype(dbu)))
            elif value.is_polygon():
                entry.region.insert(value.polygon().to_itype(dbu))
            elif value.is_box():
                entry.region.insert(value.box().to_itype(dbu))
    return markers


def place(box, dbu):
    return f"x {box.left * dbu:.3f} to {box.right * dbu:.3f}, y {box.bottom * dbu:.3f} to {box.top * dbu:.3f} um"


# Markers of the pair window that neither channel's own window has at the same place
def new_markers(pair, west, east, dbu):
    found = []
    for rule, entry in sorted(pair.items(), key=lambda item: item[1].title):
        alone = [markers for markers in (west.get(rule), east.get(rule)) if markers]
        own_region = db.Region()
        for markers in alone:
            own_region += markers.region
        boxes = entry.boxes(entry.edge_pairs - set().union(*(markers.edge_pairs for markers in alone)),
                            entry.edges - set().union(*(markers.edges for markers in alone)),
                            entry.region - own_region)
        found += [f"{entry.title} in the pair window alone at {place(box, dbu)}"
                  for box in sorted(boxes, key=lambda box: (box.bottom, box.left))]
    return found


def check_drc(deck, top, indexes, die, folder):
    dbu = top.layout().dbu
    windows = write_windows(top, indexes, die, folder)
    reports = run_deck(deck, windows, folder)
    names = ("west", "east", "pair")
    markers = {name: read_markers(reports[name], f"seam_{name}", dbu) for name in names}

    titles = {}
    for name in names:
        titles.update({rule: entry.title for rule, entry in markers[name].items()})
    print(f"{'markers by rule':24} {'west':>6} {'east':>6} {'pair':>6}")
    for rule in sorted(titles, key=titles.get):
        counts = [markers[name][rule].count if rule in markers[name] else 0 for name in names]
        print(f"{titles[rule]:24} {counts[0]:6} {counts[1]:6} {counts[2]:6}")
    print(f"{'all':24} " + " ".join(f"{sum(entry.count for entry in markers[name].values()):6}" for name in names))

    # The clip's own markers stand on the window's cuts, and they must come out alike in all three.
    seam = die.right
    cuts = [seam + sign * round(depth / dbu) for depth in (NARROW_UM, WIDE_UM) for sign in (-1, 1)]
    margin = round(0.1 / dbu)
    for name in names:
        boxes = [box for entry in markers[name].values() for box in entry.boxes()]
        at_cuts = sum(1 for box in boxes if any(box.left - margin <= cut <= box.right + margin for cut in cuts))
        near_seam = sum(1 for box in boxes if box.left - round(1 / dbu) <= seam <= box.right + round(1 / dbu))
        print(f"{name} window: {len(boxes)} markers, {at_cuts} of them on the window's cuts, {near_seam} within "
              f"1 um of the seam")
    return new_markers(markers["pair"], markers["west"], markers["east"], dbu)


if len(sys.argv) != 4:
    fail("give the final GDS, the final DEF and a work folder, as in seam_check.py 6_final.gds 6_final.def build/seam")
gds_path, def_path, folder = sys.argv[1:]
start = time.time()
os.makedirs(folder, exist_ok=True)
deck = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")
deck_layers = read_deck_layers(deck)

layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"cannot read {gds_path} ({error})")
die, edge_pins = read_def(def_path, layout.dbu)
top, indexes, merged = prepare_layout(layout, gds_path, deck_layers, die)
print(f"seam at x {die.right * layout.dbu:.3f} um, {span(die.bottom, die.top, layout.dbu)}; "
      f"pin shapes put on the drawing layers: {', '.join(merged) or 'none'}")

faults = check_connections(top, indexes, die, edge_pins)
for line in faults:
    print(line)

print(f"DRC window: {NARROW_UM:.1f} um each side of the seam, {WIDE_UM:.1f} um on "
      f"{' and '.join(layer.upper() for layer in WIDE_LAYERS)}, over the full height")
extra = check_drc(deck, top, indexes, die, folder)
for line in extra:
    print(line)

elapsed = time.time() - start
if faults or extra:
    fail(f"{len(faults)} faults in the metal across the seam and {len(extra)} DRC markers in the pair window alone "
         f"({elapsed:.0f} s)")
print(f"ok   seam-check: the seam of two abutted channels adds no DRC marker, and its metal meets net to net "
      f"({elapsed:.0f} s)")
