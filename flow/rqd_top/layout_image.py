"""Picture of the placed top: tiles, control cells by strip, other cells and the M7 straps."""

import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

# colour of each group of cells, by the start of the instance name
GROUPS = [
    ("tiles", r"g_row", 0xb0b0b0),
    ("north strip", r"(u_row_input|u_chain_head|u_reset_sync|g_return\\?\[\d\\?\]\.u_north)/", 0x2f6fdf),
    ("south strip", r"(u_output_buffer|u_rank_tracker|u_formatter|g_return\\?\[\d\\?\]\.u_south)/", 0xc8364b),
    ("taps", r"TAP", 0xd8d8d8),
    ("other cells", r"", 0x22a85a),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = (
        [os.path.join(platform, "asap7_tech_1x_201209.lef")]
        + sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
        + [args.tile_lef]
    )
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = False
    lefdef.macro_resolution_mode = 1
    lefdef.instance_property_name = "name"

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Tap cells are told apart by their cell, every other group by instance
    # name. The supply vias are instances too, and are left out.
    group_layers = []
    for index, (label, _, _) in enumerate(GROUPS):
        group_layers.append(layout.layer(db.LayerInfo(1000 + index, 0, label)))
    for instance in top.each_inst():
        name = str(instance.property("name") or "")
        if not name:
            continue
        if instance.cell.name.startswith("TAPCELL"):
            name = "TAP"
        for (label, pattern, _), layer in zip(GROUPS, group_layers):
            if re.match(pattern, name):
                top.shapes(layer).insert(instance.bbox())
                break

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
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

    # Only the M7 straps and the port pins are drawn, because cell internals
    # and the M8 and M9 mesh would hide the groups.
    drawn = {"M7": (0x9b59b6, 1), "M4.PIN": (0x000000, 0), "M5.PIN": (0x000000, 0)}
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
