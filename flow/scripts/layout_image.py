"""Picture of a placed DEF, rendered by KLayout."""

import argparse
import os

import klayout.db as kdb
import klayout.lay as klay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for flavour in ("L", "R", "SL"):
        lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    for macro in ("fakeram7_2048x39", "fakeram_256x128", "fakeram7_256x32"):
        lefs.append(os.path.join(platform, "lef", f"{macro}.lef"))

    options = kdb.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.read_lef_with_def = False

    view = klay.LayoutView()
    view.load_layout(arguments.def_file, options, True)

    # Cells by flavour, macros, top straps and pins
    view.clear_layers()
    layers = [
        ("OUTLINE", 31, 0, 0x606060, False),
        ("LVT", 1, 3, 0x3070ff, True),
        ("RVT", 3, 3, 0x30c060, True),
        ("SLVT", 5, 3, 0xff4040, True),
        ("macro", 18, 3, 0xc0c0c0, True),
        ("keep-out", 32, 0, 0xffa000, True),
        ("M9", 28, 0, 0x806040, False),
        ("M5 pins", 20, 2, 0xffff00, True),
        ("M6 pins", 22, 2, 0xffff00, True),
    ]
    for name, layer, datatype, colour, filled in layers:
        node = klay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    bounding_box = view.box()
    height = int(arguments.width * bounding_box.height() / bounding_box.width())
    view.save_image(arguments.image, arguments.width, height)


if __name__ == "__main__":
    main()
