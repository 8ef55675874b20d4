import collections
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_store", "store", 0x4e79a7),
    ("u_writer", "writer", 0x9c755f),
    ("u_resampler", "resampler", 0x59a14f),
    ("u_gather", "gather", 0xedc948),
    ("u_interp", "interpolator", 0xf28e2b),
    ("u_accum", "accumulator", 0x76b7b2),
    ("u_corr", "correlator", 0xe15759),
    ("u_seq", "sequencer, registers", 0xb07aa1),
    ("u_regs", "sequencer, registers", 0xb07aa1),
    ("u_bridge", "control bridge", 0xff9da7),
]
NEUTRAL = ("unassigned", 0xc8c8c8)
CLOCK = ("clock tree and gates", 0x000000)
SPARE = ("spare-cell groups", 0x00b000)
ADDED = ("release 1.2 ECO cells", 0x0000ff)
USED = ("spare cells in use", 0xd000d0)
SKIPPED = re.compile(r"fill|decap|tap|antenna")

# nets wider than this are controls and trees, which say nothing of a unit
NEIGHBOUR_FANOUT = 16


def lef_sizes(files):
    sizes = {}
    blocks = set()
    for path in files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes, blocks


def read_def(path):
    scale = 1000.0
    die = None
    components = {}
    nets = []
    tied = set()
    tie_net = False
    section = None
    connecting = False
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(words[i]) / scale for i in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                at = words.index("(")
                name = words[1].replace("\\", "")
                components[name] = (words[2], float(words[at + 1]) / scale,
                                    float(words[at + 2]) / scale, words[at + 4])
            elif section == "NETS":
                if words[0] == "-":
                    nets.append([])
                    connecting = True
                    tie_net = re.fullmatch(r"spare_\w+_low", words[1]) is not None
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if connecting:
                    head = re.split(r"[+;]", line)[0]
                    nets[-1].extend(inst.replace("\\", "") for inst, _ in pair.findall(head) if inst != "PIN")
                    if tie_net:
                        tied.update(nets[-1])
                    if head != line:
                        connecting = False
    return die, components, nets, tied


def classify(components, blocks, nets, start, tied):
    label = {}
    wired = set(cell for members in nets for cell in members)
    for name, (master, *_) in components.items():
        if master in blocks or SKIPPED.search(master):
            continue
        if start is not None and name.startswith("spare_") and name in wired and name not in tied:
            label[name] = USED[0]
            continue
        if name.startswith("spare_"):
            label[name] = SPARE[0]
            continue
        if start is not None and name not in start:
            label[name] = ADDED[0]
            continue
        if master.startswith("sg13g2_slgcp") or name.startswith(("clkbuf_", "clkload", "ctl_clk_delay")):
            label[name] = CLOCK[0]
            continue
        label[name] = None
        prefix = name.split(".")[0]
        for unit, text, _ in UNITS:
            if prefix == unit:
                label[name] = text

    # unnamed cells by their neighbours
    neighbours = collections.defaultdict(list)
    for members in nets:
        cells = [cell for cell in members if cell in label and label[cell] not in (CLOCK[0], SPARE[0], ADDED[0], USED[0])]
        if 1 < len(cells) <= NEIGHBOUR_FANOUT:
            for cell in cells:
                neighbours[cell].extend(other for other in cells if other != cell)
    open_cells = [cell for cell, text in label.items() if text is None]
    while open_cells:
        found = {}
        for cell in open_cells:
            votes = collections.Counter(label[other] for other in neighbours[cell] if label[other])
            if votes:
                found[cell] = votes.most_common(1)[0][0]
        if not found:
            break
        label.update(found)
        open_cells = [cell for cell in open_cells if cell not in found]
    for cell in open_cells:
        label[cell] = NEUTRAL[0]
    return label


def placed(text, x, y, halign=db.HAlign.HAlignCenter):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.halign = halign
    label.valign = db.VAlign.VAlignCenter
    return label


def main():
    platform = os.environ["PLATFORM_DIR"]
    lefs = [f"{platform}/lef/sg13g2_stdcell.lef"] + os.environ["ADDITIONAL_LEFS"].split()
    sizes, blocks = lef_sizes(lefs)
    die, components, nets, tied = read_def(os.environ["LAYOUT_DEF"])
    if die is None or not components or not nets:
        sys.exit("no die, components or nets in the DEF")
    # a layout after an ECO marks the cells that its start lacks, the spare
    # groups and the spare cells wired into logic
    start = None
    if os.environ.get("START_DEF"):
        _, start, _, _ = read_def(os.environ["START_DEF"])
    label = classify(components, blocks, nets, start, tied)

    # a full layout with spare groups marks them alone
    marked = {CLOCK[0]: 6.0}
    extra = []
    if start is not None:
        marked.update({SPARE[0]: 12.0, ADDED[0]: 16.0, USED[0]: 24.0})
        extra = [(None,) + SPARE, (None,) + ADDED, (None,) + USED]
    elif SPARE[0] in label.values():
        marked[SPARE[0]] = 12.0
        extra = [(None,) + SPARE]
    legend = []
    for _, text, colour in UNITS + [(None,) + NEUTRAL, (None,) + CLOCK] + extra:
        if (text, colour) not in legend:
            legend.append((text, colour))
    layers = {text: index + 1 for index, (text, _) in enumerate(legend)}
    outline_layer = len(legend) + 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    shapes = {text: top.shapes(layout.layer(number, 0)) for text, number in layers.items()}
    outline = top.shapes(layout.layer(outline_layer, 0))

    # cells, with the clock cells and the ECO's cells as larger marks on top
    counts = collections.Counter()
    for name, (master, x, y, orient) in components.items():
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master in blocks:
            outline.insert(db.DBox(x, y, x + width, y + height))
            short = " ".join(part[2:] for part in name.split(".")[:-1])
            outline.insert(placed(short, x + width / 2, y + height / 2))
            continue
        text = label.get(name)
        if text is None:
            continue
        counts[text] += 1
        if text in marked:
            mark = marked[text]
            centre_x, centre_y = x + width / 2, y + height / 2
            shapes[text].insert(db.DBox(centre_x - mark / 2, centre_y - mark / 2, centre_x + mark / 2, centre_y + mark / 2))
        else:
            shapes[text].insert(db.DBox(x, y, x + width, y + height))
    die_box = db.DBox(*die)
    outline.insert(die_box)

    # legend under the die
    # the font keeps its size in pixels, so the legend is laid out in
    # fractions of the die width, which fills the picture.
    pitch = die_box.width() / 4
    row = die_box.width() / 40
    for index, (text, _) in enumerate(legend):
        left = die_box.left + (index % 4) * pitch
        top_edge = die_box.bottom - row * (1 + 1.5 * (index // 4))
        shapes[text].insert(db.DBox(left, top_edge - row, left + row, top_edge))
        outline.insert(placed(text, left + row * 1.5, top_edge - row / 2, db.HAlign.HAlignLeft))
    note_y = die_box.bottom - row * (1.5 * ((len(legend) + 3) // 4) + 1.2)
    outline.insert(placed("unnamed logic and repair cells take the unit of their netlist neighbours",
                          die_box.left, note_y, db.HAlign.HAlignLeft))
    legend_bottom = note_y - row * 0.8
    for text, _ in legend:
        print(f"{text}: {counts[text]} cells")

    with tempfile.TemporaryDirectory() as folder:
        stream = f"{folder}/layout.gds"
        layout.write(stream)
        view = lay.LayoutView()
        view.load_layout(stream, True)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-color", "#000000")
        view.set_config("text-visible", "true")
        view.set_config("cell-box-visible", "false")
        view.clear_layers()
        for text, colour in legend:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{layers[text]}/0@1"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{outline_layer}/0@1"
        properties.frame_color = 0x000000
        properties.fill_color = 0x000000
        properties.dither_pattern = 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        frame = db.DBox(die_box.left - row / 2, legend_bottom, die_box.right + row / 2, die_box.top + row / 2)
        width = 800
        view.save_image_with_options(os.environ["LAYOUT_IMAGE"], width, round(width * frame.height() / frame.width()),
                                     0, 2, 0, frame, False)


main()
