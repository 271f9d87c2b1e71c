# ============================================================================
# picture.py : floorplan picture of the block or the column
# ============================================================================
# Run as: klayout -zz -r flow/picture.py -rd gds_file=G -rd def_file=D -rd lef_files=L -rd lyp=Y -rd png_file=P

import re
import xml.etree.ElementTree as ElementTree

import pya

size = int(globals().get("width", "640"))
block_def = globals().get("block_def", "")

# ----------------------------------------------------------------------------
# Macro and site sizes from the LEFs
# ----------------------------------------------------------------------------

classes = {}
sizes = {}
for path in lef_files.split():
    kind = name = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] in ("MACRO", "SITE"):
            kind, name = words
        elif name is None:
            continue
        elif words == ["END", name]:
            kind = name = None
        elif words[:1] == ["CLASS"] and kind == "MACRO":
            classes.setdefault(name, words[1])
        elif words[:1] == ["SIZE"]:
            sizes.setdefault((kind, name), (float(words[1]), float(words[3])))

orients = {"N": pya.DTrans.R0, "W": pya.DTrans.R90, "S": pya.DTrans.R180, "E": pya.DTrans.R270,
           "FN": pya.DTrans.M90, "FW": pya.DTrans.M45, "FS": pya.DTrans.M0, "FE": pya.DTrans.M135}


def placement(width, height, x, y, orient):
    # DEF gives the lower left corner of the turned outline, not the origin
    turn = pya.DTrans(orients[orient])
    outline = turn * pya.DBox(0, 0, width, height)
    return pya.DTrans(pya.DVector(x, y) - outline.p1) * turn


# ----------------------------------------------------------------------------
# DEF: die, rows, macros and signal pins, in microns
# ----------------------------------------------------------------------------

def read_def(path):
    # Nothing after the pins is needed, and the nets are most of the file
    lines = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("END PINS"):
                break
            lines.append(line)
    text = "".join(lines)
    unit = 1.0 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN (\S+)", text, re.M).group(1)

    die = pya.DBox()
    corners = re.search(r"^DIEAREA ([^;]*);", text, re.M).group(1)
    for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", corners):
        die += pya.DPoint(int(x) * unit, int(y) * unit)

    rows = []
    for site, x, y, count, step in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        left, bottom = int(x) * unit, int(y) * unit
        rows.append(pya.DBox(left, bottom, left + int(count) * int(step) * unit,
                             bottom + sizes[("SITE", site)][1]))

    macros = []
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or classes.get(words[2]) != "BLOCK":
            continue
        at = max(words.index(key) for key in ("FIXED", "PLACED") if key in words)
        width, height = sizes[("MACRO", words[2])]
        trans = placement(width, height, int(words[at + 2]) * unit, int(words[at + 3]) * unit,
                          words[at + 5])
        macros.append((words[1], words[2], trans * pya.DBox(0, 0, width, height), trans))

    pins = []
    section = text[text.index("\nPINS"):]
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or "SIGNAL" not in words or "LAYER" not in words:
            continue
        layer = words.index("LAYER")
        rect = pya.DBox(*(int(words[layer + index]) * unit for index in (3, 4, 7, 8)))
        at = max(words.index(key) for key in ("FIXED", "PLACED") if key in words)
        trans = pya.DTrans(orients[words[at + 5]],
                           pya.DVector(int(words[at + 2]) * unit, int(words[at + 3]) * unit))
        pins.append((words[1], trans * rect))

    return design, die, rows, macros, pins


design, die, rows, macros, pins = read_def(def_file)

# Memories of each placed block, for the column
memories = [(name, box) for name, macro, box, trans in macros]
blocks = []
if block_def:
    block, _, block_rows, block_macros, _ = read_def(block_def)
    blocks = [(name, box) for name, macro, box, trans in macros if macro == block]
    memories = [(name, box) for name, macro, box, trans in macros if macro != block]
    for name, macro, box, trans in macros:
        if macro == block:
            memories += [(inner, trans * outline) for inner, _, outline, _ in block_macros]
            rows += [trans * row for row in block_rows]

# ----------------------------------------------------------------------------
# Layers, drawn in this order
# ----------------------------------------------------------------------------

styles = {
    # name           fill      frame     hollow  width
    "cells":       (0xe4e4e4, 0xe4e4e4, False, 0),
    "m9":          (0xf5d39a, 0xf5d39a, False, 0),
    "memory":      (0xc9dcf5, 0x1f4f9f, False, 2),
    "block":       (0xffffff, 0x000000, True,  3),
    "die":         (0xffffff, 0x000000, True,  2),
    "pin_other":   (0x808080, 0x808080, False, 0),
    "pin_jobs":    (0xc0392b, 0xc0392b, False, 0),
    "pin_results": (0x1e8449, 0x1e8449, False, 0),
    "pin_clock":   (0x0e7c86, 0x0e7c86, False, 0),
    "pin_reset":   (0x7b4a2a, 0x7b4a2a, False, 0),
    "pin_scan":    (0xb03a8c, 0xb03a8c, False, 0),
    "pin_ahb":     (0x5b3a9a, 0x5b3a9a, False, 0),
    "plate":       (0xe4e4e4, 0xe4e4e4, False, 0),
    "text":        (0xe4e4e4, 0xe4e4e4, False, 2),
    "memory_text": (0xc9dcf5, 0xc9dcf5, False, 2),
    "outer_text":  (0xffffff, 0xffffff, False, 2),
}

picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell(design)
layers = {name: picture.layer(pya.LayerInfo(number + 1, 0, name)) for number, name in enumerate(styles)}


def region(boxes):
    return pya.Region([box.to_itype(picture.dbu) for box in boxes])


def draw(layer, shapes):
    top.shapes(layers[layer]).insert(shapes)


# Scale and margins, in pixels
margin_side = 8
margin_edge = 26
pixel = die.width() / (size - 2 * margin_side)
view_box = die.enlarged(margin_side * pixel, margin_edge * pixel)

# ----------------------------------------------------------------------------
# Standard-cell area, straps, macros and die
# ----------------------------------------------------------------------------

macro_area = region(box for _, box in memories)
draw("cells", region(rows).merged() - macro_area)

# M9 is looked up by name in the platform's layer table
m9 = None
for node in ElementTree.parse(lyp).iter("properties"):
    if node.findtext("name", "").split()[-2:] == ["M9", "drawing"]:
        m9 = pya.LayerInfo(*(int(number) for number in node.findtext("source").split("@")[0].split("/")))
if m9 is None:
    raise RuntimeError(f"picture: no M9 drawing layer in {lyp}")

options = pya.LoadLayoutOptions()
options.layer_map = pya.LayerMap()
options.layer_map.map(m9, 0)
options.create_other_layers = False
gds = pya.Layout()
gds.read(gds_file, options)
straps = gds.find_layer(m9)
if straps is None:
    raise RuntimeError(f"picture: no M9 shapes ({m9}) in {gds_file}")
draw("m9", pya.Region(gds.top_cell().begin_shapes_rec(straps)).transformed(
    pya.ICplxTrans(gds.dbu / picture.dbu)).merged())

draw("memory", macro_area)
draw("block", region(box for _, box in blocks))
draw("die", region([die]))

# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------

# Character widths of the view's stroke font, in text heights
widths = {"i": 0.45, "j": 0.45, "l": 0.45, "t": 0.5, "f": 0.65, "r": 0.65, "v": 0.75, "y": 0.75,
          " ": 0.75, "s": 0.8, "w": 1.15, "m": 1.5}


def text_width(line):
    return sum(widths.get(character, 0.95) for character in line)


def label(lines, point, height, angle=0, layer="text"):
    across = max(text_width(line) for line in lines) * height
    down = (1.5 * len(lines) - 0.5) * height
    turn = pya.DCplxTrans(1.0, angle, False, point - pya.DPoint())
    outline = turn * pya.DBox(-across / 2, -down / 2, across / 2, down / 2).enlarged(2 * pixel, 2 * pixel)
    # A plate in the fill colour keeps the straps out of the text
    if layer == "text":
        draw("plate", region([outline]))
    # Underscores hang below the line, so the lines sit a little high
    for number, line in enumerate(lines):
        text = pya.DText(line, 0, ((len(lines) - 1) / 2 - number) * 1.5 * height + 0.15 * height)
        text.size = height
        text.halign = pya.HAlign.HAlignCenter
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(layers[layer]).insert(text.transformed(turn))
    return outline


def wrappings(name):
    # Line breaks after underscores
    parts = re.findall(r"[^_]+_?", name)
    for count in range(1, min(len(parts), 3) + 1):
        lines = [""] * count
        line = 0
        for part in parts:
            if lines[line] and len(lines[line]) + len(part) / 2 > len(name) / count and line < count - 1:
                line += 1
            lines[line] += part
        yield lines


# Memory names, as large as the outline allows
memory_text = 12 * pixel
if not blocks:
    for name, box in memories:
        name = name.removesuffix(".u_macro")
        best = (0, [name], 0)
        for lines in wrappings(name):
            across = max(text_width(line) for line in lines)
            down = 1.5 * len(lines) - 0.5
            for angle, width, height in ((0, box.width(), box.height()), (90, box.height(), box.width())):
                fit = min((width - 8 * pixel) / across, (height - 8 * pixel) / down, memory_text)
                # Upright text on fewer lines is kept unless the other is a quarter larger
                if fit > best[0] * 1.25:
                    best = (fit, lines, angle)
        label(best[1], box.center(), best[0], best[2], "memory_text")

# Block names in the free south east corner
block_text = 14 * pixel
for name, box in blocks:
    across = text_width(name) * block_text
    label([name], pya.DPoint(box.right - across / 2 - 14 * pixel, box.bottom + block_text / 2 + 12 * pixel),
          block_text)

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------

groups = [("jobs", ("job_",)), ("results", ("res_",)), ("clock", ("clk", "hclk")),
          ("reset", ("rst_n", "hresetn")), ("scan", ("scan_", "test_mode")), ("ahb", ("ahb_",))]
titles = {"ahb_rsp": "AHB rsp", "ahb_in": "AHB in", "ahb_out": "AHB out"}


def group_of(name):
    for group, prefixes in groups:
        if name.startswith(prefixes):
            return group
    return "other"


def title_of(name):
    for prefix, title in titles.items():
        if name.startswith(prefix):
            return title
    return group_of(name)


# Each pin is a mark across the die edge, at least two pixels wide
sides = {"west": [], "east": [], "south": [], "north": []}
for name, rect in pins:
    center = rect.center()
    distance = {"west": center.x - die.left, "east": die.right - center.x,
                "south": center.y - die.bottom, "north": die.top - center.y}
    side = min(distance, key=distance.get)
    inward = 1 if side in ("west", "south") else -1
    if side in ("west", "east"):
        edge = die.left if side == "west" else die.right
        half = max(pixel, rect.height() / 2)
        mark = pya.DBox(edge - 5 * inward * pixel, center.y - half, edge + 4 * inward * pixel, center.y + half)
        sides[side].append((center.y, name))
    else:
        edge = die.bottom if side == "south" else die.top
        half = max(pixel, rect.width() / 2)
        mark = pya.DBox(center.x - half, edge - 5 * inward * pixel, center.x + half, edge + 4 * inward * pixel)
        sides[side].append((center.x, name))
    draw("pin_" + group_of(name), region([mark]))

# Runs of one group along an edge, each labelled beside its middle pin
runs = []
for side, entries in sides.items():
    for position, name in sorted(entries):
        title = title_of(name)
        if runs and runs[-1]["side"] == side and runs[-1]["title"] == title \
                and position - runs[-1]["positions"][-1] < 12.0:
            runs[-1]["positions"].append(position)
            runs[-1]["names"].append(name)
        else:
            runs.append({"side": side, "title": title, "positions": [position], "names": [name]})

# A label that would cover another label or a memory is left out, so the
# largest runs are labelled first
edge_text = 10 * pixel
gap = 6 * pixel
taken = [box for _, box in memories]
left_out = []
for run in sorted(runs, key=lambda run: -len(run["names"])):
    if group_of(run["names"][0]) == "other":
        continue
    # A lone pin is labelled with its own name
    title = run["title"] if len(run["names"]) > 1 else re.sub(r"(\[\d+\]|_\d+)$", "", run["names"][0])
    half_width = text_width(title) * edge_text / 2 + 2 * pixel
    half_height = edge_text / 2 + 2 * pixel
    middle = run["positions"][len(run["positions"]) // 2]
    if run["side"] in ("west", "east"):
        y = min(max(middle, die.bottom + half_height + 2 * pixel), die.top - half_height - 2 * pixel)
        x = die.left + gap + half_width if run["side"] == "west" else die.right - gap - half_width
        layer = "text"
    else:
        x = min(max(middle, view_box.left + half_width), view_box.right - half_width)
        y = die.bottom - 2 * gap - edge_text / 2 if run["side"] == "south" else die.top + 2 * gap + edge_text / 2
        layer = "outer_text"
    outline = pya.DBox(x - half_width, y - half_height, x + half_width, y + half_height)
    if any(outline.overlaps(other) for other in taken):
        left_out.append(title)
        continue
    taken.append(label([title], pya.DPoint(x, y), edge_text, 0, layer))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for number, (name, (fill, frame, hollow, width)) in enumerate(styles.items()):
    node = pya.LayerProperties()
    node.source = f"{number + 1}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Font 2 is a stroke font that scales with the layout. The view marks every
# text origin with a dot in the layer's frame colour, so the text layers take
# the colour beneath them and the text has its own. Lazy rendering would draw
# small texts as dots only.
view.set_config("text-font", "2")
view.set_config("text-color", "#1a1a1a")
view.set_config("text-lazy-rendering", "false")
view.max_hier()

height = int(round(size * view_box.height() / view_box.width()))
view.save_image_with_options(png_file, size, height, 0, 3, 0, view_box, False)
print(f"picture: wrote {png_file}, {size} by {height} pixels, {len(memories)} memories, {len(blocks)} blocks, "
      f"{len(pins)} pins")
if left_out:
    print("picture: no room for the labels " + ", ".join(left_out))
