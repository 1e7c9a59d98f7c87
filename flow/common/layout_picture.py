# -----------------------------------------------------------------------------
# layout_picture.py : PNG of a routed block from its GDS
# -----------------------------------------------------------------------------
# klayout -zz -r layout_picture.py -rd gds=FILE -rd lyp=FILE -rd png=FILE [-rd layers=20,30]
import pya

try:
    shown = [int(number) for number in layers.split(",")]
except NameError:
    shown = [20, 30, 40, 50, 60]

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# Signal layers only (M2 to M6 unless given), so that the fill cells and
# the supply straps do not hide the wires
# One colour for each metal, since the kit's colours are close together and
# a dense top reads as a single wash
colours = {20: 0x3f7fff, 30: 0xff4040, 40: 0x40d040, 50: 0xffa020, 60: 0xe040e0, 70: 0x40e0e0}
for layer in view.each_layer():
    layer.visible = layer.source_layer in shown
    if layer.visible and layer.source_layer in colours:
        layer.fill_color = colours[layer.source_layer]
        layer.frame_color = colours[layer.source_layer]
view.set_config("background-color", "#000000")
view.save_image(png, 1200, 860)
