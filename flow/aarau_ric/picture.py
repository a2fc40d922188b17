# Small picture of a placed or routed top from its DEF, run by klayout -zz
# RIC_ROUTING lists the metal layers to draw wires on (routed databases).
import os

import pya

routing = os.environ.get("RIC_ROUTING", "").split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["RIC_LEFS"].split()
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.produce_routing = bool(routing)
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_pins = False
options.lefdef_config.produce_lef_pins = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True

view = pya.LayoutView()
view.load_layout(os.environ["RIC_DEF"], options, True)
view.max_hier()
view.add_missing_layers()

# wires only on the listed layers, outlines everywhere
if routing:
    layout = view.cellview(0).layout()
    for layer in view.each_layer():
        info = layout.get_info(layer.layer_index())
        if info.name in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"):
            layer.visible = info.name in routing

view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-visible", "false")
view.save_image(os.environ["RIC_PICTURE"], 800, 760)
