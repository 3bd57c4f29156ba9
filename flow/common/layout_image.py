"""Picture of a placed block: cells coloured by module, supply straps and pins."""

import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

# colour of each group of cells, by the start of the instance name
GROUPS = [
    ("stage 0", r"g_stage\\?\[0\\?\]", 0x2f6fdf),
    ("stage 1", r"g_stage\\?\[1\\?\]", 0x22a85a),
    ("stage 2", r"g_stage\\?\[2\\?\]", 0xe08a1e),
    ("stage 3", r"g_stage\\?\[3\\?\]", 0xc8364b),
    ("tile", r"", 0x8a8a8a),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(
        glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    )
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = False
    lefdef.macro_resolution_mode = 1
    lefdef.instance_property_name = "name"

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # one layer of cell outlines for each group
    group_layers = []
    for index, (label, _, _) in enumerate(GROUPS):
        group_layers.append(layout.layer(db.LayerInfo(1000 + index, 0, label)))
    for instance in top.each_inst():
        name = str(instance.property("name") or "")
        box = instance.bbox()
        for (label, pattern, _), layer in zip(GROUPS, group_layers):
            if re.match(pattern, name):
                top.shapes(layer).insert(box)
                break

    # Only supply straps, block pins and the outlines are drawn, because cell
    # internals would hide the groups.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    cellview = view.create_layout(True)
    view.cellview(cellview).layout().assign(layout)
    view.select_cell(view.cellview(cellview).layout().top_cell().cell_index(), cellview)

    def add(layer_info, colour, dither, width=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer_info.layer}/{layer_info.datatype}@{cellview + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    for (label, _, colour), layer in zip(GROUPS, group_layers):
        add(layout.get_info(layer), colour, 0)
    drawn = {"M5": (0x404040, 1), "M6": (0x9b59b6, 1), "M4.PIN": (0x000000, 0), "M5.PIN": (0x000000, 0)}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.name in drawn:
            colour, dither = drawn[info.name]
            add(info, colour, dither, 1)

    view.max_hier()
    view.zoom_fit()
    bbox = top.dbbox()
    height = int(args.width * bbox.height() / bbox.width())
    view.save_image(args.out, args.width, height)
    print(f"wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
