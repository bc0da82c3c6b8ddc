import os
import pya

def lef_files():
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
    names += [name + ".lef" for name in os.environ.get("MACROS", "").split()]
    extra = [os.path.abspath(name) for name in os.environ.get("EXTRA_LEFS", "").split()]
    return [os.path.join(kit, name) for name in names] + extra

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
width = 1600
height = max(200, int(width * box.height() / box.width()))
view.save_image(os.environ["PNG"], width, height)
