# Layout picture coloured by unit

import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PIXELS = 1400

# Lane colours, light for the multiplier and the rest, dark for the CORDIC
LANE_COLOURS = [
    ("#a6cee3", "#1f78b4"),
    ("#b2df8a", "#33a02c"),
    ("#d4c4e8", "#8e6bbf"),
    ("#a8e6e0", "#1aa39a"),
    ("#f2dcb3", "#c29443"),
    ("#f6c3d0", "#d36b8c"),
    ("#dfe6a6", "#9aa83a"),
    ("#b0bec5", "#455a64"),
]

# Centre units and inserted cells, in legend order
UNIT_COLOURS = [
    ("ingress", ["ingress"], "#ff00ff"),
    ("unwrap", ["fit unwrap"], "#e31a1c"),
    ("beat and block sums", ["fit beat sums", "fit block sums"], "#ff7f00"),
    ("sum of squares", ["fit sum of squares"], "#4a1486"),
    ("slope products", ["fit slope products"], "#ffd700"),
    ("commit", ["fit commit", "fit other"], "#8c510a"),
    ("quality", ["fit quality"], "#08306b"),
    ("burst control", ["burst control"], "#000000"),
    ("table bridge", ["table bridge"], "#00441b"),
    ("register port", ["register port"], "#fb9a99"),
    ("MAC port and FIFOs", ["MAC port", "MAC port FIFOs"], "#800026"),
    ("wrappers and top level", ["payload buffer", "training store", "top",
                                "clock muxes and reset synchronizers"], "#737373"),
    ("port buffers", ["port buffers"], "#00e5ff"),
    ("clock, repair and hold buffers", ["clock tree", "repair buffers", "hold buffers"], "#ececec"),
]


def read_boxes(path):
    die = core = None
    macros = []
    cells = {}
    spares = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                die = db.DBox(*map(float, fields[1].split()))
            elif fields[0] == "core":
                core = db.DBox(*map(float, fields[1].split()))
            elif fields[0] == "macro":
                macros.append((fields[1], fields[2], db.DBox(*map(float, fields[3].split()))))
            elif fields[0] == "cell":
                cells.setdefault(fields[1], []).append(db.DBox(*map(float, fields[2].split())))
            elif fields[0] == "spare":
                spares.setdefault(int(fields[1]), []).append(db.DBox(*map(float, fields[2].split())))
            else:
                sys.exit(f"layout_picture: cannot parse '{line.strip()}' in {path}")
    if die is None or core is None or not macros or not cells:
        sys.exit(f"layout_picture: {path} lacks the die, the core, the macros or the cells")
    return die, core, macros, cells, spares


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py boxes.txt picture.png")
    boxes_path, picture_path = sys.argv[1:]
    die, core, macros, cells, spares = read_boxes(boxes_path)
    print(f"layout_picture: read {sum(len(boxes) for boxes in cells.values())} cells "
          f"and {len(macros)} macros from {boxes_path}")
    if spares:
        print(f"layout_picture: read {len(spares)} spare groups")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bta")
    styles = []

    def add_layer(colour, fill=True, width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, colour, fill, width))
        return index

    # Give each unit the layer of its colour. The buffers that the flow
    # inserted take the first layer, which is drawn below the others.
    unit_layer = {}
    legend = []
    faint_label, faint_units, faint_colour = UNIT_COLOURS[-1]
    faint = add_layer(faint_colour)
    for unit in faint_units:
        unit_layer[unit] = faint
    for lane, (light, dark) in enumerate(LANE_COLOURS):
        rest = add_layer(light)
        cordic = add_layer(dark)
        unit_layer[f"lane {lane} other"] = rest
        unit_layer[f"lane {lane} multiplier"] = rest
        unit_layer[f"lane {lane} CORDIC"] = cordic
        legend.append((f"lane {lane}", (rest, cordic)))
    for label, units, colour in UNIT_COLOURS[:-1]:
        index = add_layer(colour)
        legend.append((label, (index,)))
        for unit in units:
            unit_layer[unit] = index
    legend.append((faint_label, (faint,)))
    if spares:
        legend.append(("spare group and its number", ()))
    unknown = set(cells) - set(unit_layer)
    if unknown:
        sys.exit(f"layout_picture: no colour for {sorted(unknown)}")
    frame = add_layer("#000000", fill=False)
    text_layer = add_layer("#000000")
    if spares:
        mark_fill = add_layer("#ffffff")
        mark_frame = add_layer("#000000", fill=False, width=3)
        mark_text = add_layer("#000000")

    # Close the gaps of less than 1 um between cells of one unit, which
    # would otherwise break each unit's area into noise at this scale
    gap = round(0.5 / layout.dbu)
    for unit in cells:
        region = db.Region()
        for box in cells[unit]:
            region.insert(db.Box(round(box.left / layout.dbu), round(box.bottom / layout.dbu),
                                 round(box.right / layout.dbu), round(box.top / layout.dbu)))
        top.shapes(unit_layer[unit]).insert(region.sized(gap).sized(-gap))

    # Outline the die and the macros
    top.shapes(frame).insert(die)
    for name, master, box in macros:
        top.shapes(frame).insert(box)

    # Write text as polygons, so that it scales with the picture
    generator = db.TextGenerator.default_generator()
    text_height = 0.036 * die.height()

    def write(text, x, y):
        region = generator.text(text, layout.dbu, text_height / 0.7)
        region.move(round(x / layout.dbu), round(y / layout.dbu))
        top.shapes(text_layer).insert(region)

    write("north: FFT input, 8 bins a cycle", die.left, die.top + 0.5 * text_height)
    write("south: IFFT output", die.left, die.bottom - 1.5 * text_height)

    # Pack the legend along rows below the die
    legend_top = die.bottom - 3.0 * text_height
    x = die.left
    row = 0
    for label, layers in legend:
        width = 3.0 * text_height + generator.text(label, layout.dbu, text_height / 0.7).bbox().width() * layout.dbu
        if x + width > die.right:
            x = die.left
            row += 1
        y = legend_top - (row + 1) * 1.8 * text_height
        if layers:
            swatch_width = 2.4 * text_height / len(layers)
            for part, index in enumerate(layers):
                left = x + part * swatch_width
                top.shapes(index).insert(db.DBox(left, y, left + swatch_width, y + 1.2 * text_height))
            top.shapes(frame).insert(db.DBox(x, y, x + 2.4 * text_height, y + 1.2 * text_height))
        else:
            top.shapes(mark_fill).insert(db.DBox(x, y, x + 2.4 * text_height, y + 1.2 * text_height))
            top.shapes(mark_frame).insert(db.DBox(x, y, x + 2.4 * text_height, y + 1.2 * text_height))
        write(label, x + 3.0 * text_height, y + 0.1 * text_height)
        x += width + 2.0 * text_height
    legend_bottom = legend_top - (row + 1.4) * 1.8 * text_height

    # Mark each spare group with a white box that carries its number, centred
    # on the group. The numbers are larger than the legend text, because the
    # README shows the picture at about 60% of its width.
    mark_height = 1.3 * text_height
    for group, boxes in sorted(spares.items()):
        bounds = db.DBox()
        for box in boxes:
            bounds += box
        label = generator.text(str(group), layout.dbu, mark_height / 0.7)
        width = label.bbox().width() * layout.dbu + 0.8 * mark_height
        height = 1.6 * mark_height
        centre = bounds.center()
        mark = db.DBox(centre.x - width / 2, centre.y - height / 2, centre.x + width / 2, centre.y + height / 2)
        top.shapes(mark_fill).insert(mark)
        top.shapes(mark_frame).insert(mark)
        middle = label.bbox().center()
        label.move(round(centre.x / layout.dbu) - middle.x, round(centre.y / layout.dbu) - middle.y)
        top.shapes(mark_text).insert(label)

    # Render with solid fills and no grid
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("bitmap-oversampling", "2")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, colour, fill, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        value = int(colour[1:], 16)
        properties.frame_color = value
        properties.fill_color = value
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    area = db.DBox(die.left - 1, legend_bottom, die.right + 1, die.top + 2.0 * text_height)
    height_pixels = round(WIDTH_PIXELS * area.height() / area.width())
    view.save_image_with_options(picture_path, WIDTH_PIXELS, height_pixels, 0, 0, 0, area, False)
    print(f"layout_picture: wrote {picture_path}, {WIDTH_PIXELS} x {height_pixels} pixels")


main()
