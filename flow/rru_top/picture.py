# Renders a DEF with its LEFs to PNG: klayout -zz -r picture.py -rd layout=X.def -rd png=X.png -rd lefs="A.lef B.lef"
# Only outlines and signal pins are shown, so placement reads at the die's scale; the grid's pins on M8 and M9 are
# left out.
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
item = view.begin_layers()
while not item.at_end():
    node = item.current()
    name = node.source + " " + node.name
    node.visible = "OUTLINE" in name or ("PIN" in name and "M8" not in name and "M9" not in name)
    item.next()
view.zoom_fit()
view.save_image(png, 2400, 1900)
