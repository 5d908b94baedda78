# Draws a small picture of a GDS file: metal layers only, no cell detail.
# Run as: klayout -zz -r scripts/gds_image.py -rd gds=FILE -rd image=PNG -rd width=PIXELS
import pya

# DRAWING LAYERS
metals = [
    ("met1", 68, 20, "#3050ff"),
    ("met2", 69, 20, "#d03030"),
    ("met3", 70, 20, "#20a040"),
    ("met4", 71, 20, "#c09000"),
    ("met5", 72, 20, "#9040c0"),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for name, layer, datatype, colour in metals:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.name = name
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.bbox()
size = int(width)
height = int(size * box.height() / box.width())
view.save_image(image, size, height)
