# Layout picture
# Run as: klayout -zz -r flow/image.py -rd design=DEF -rd lefs="A.lef B.lef" -rd out=PNG

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.add_missing_layers()
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.zoom_fit()

# Size the picture to the die, 2400 pixels along its long side
box = layout.top_cell().dbbox()
if box.width() >= box.height():
    size = (2400, int(2400 * box.height() / box.width()) + 1)
else:
    size = (int(2400 * box.width() / box.height()) + 1, 2400)
view.save_image(out, *size)
print("wrote", out)
