# Layout picture

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_256x34.lef"]

# Read the placed DEF with the cell and macro abstracts
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lefs]
options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(os.environ["FLOW_DEF"], options, True)
view.max_hier()

# Show outlines and the chosen metal layers
# By default M4 (the macro pins) and M9 (the supply straps); a routed picture names sparser layers, since its M4
# wires would cover everything.
shown = os.environ.get("FLOW_IMAGE_LAYERS", "M4 M9").split()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for layer in view.each_layer():
    name = layer.source
    layer.visible = (any(metal in name for metal in shown) or "OUTLINE" in name.upper() or "BOUND" in name.upper())
view.zoom_fit()
view.save_image(os.environ["FLOW_IMAGE"], 480, 700)
print("Wrote", os.environ["FLOW_IMAGE"])
