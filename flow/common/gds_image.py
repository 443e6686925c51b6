# Layout picture of a GDS: metal layers over the cell outlines, as a small PNG
# klayout -zz -rd gds=IN -rd png=OUT -rd width=PIXELS -r flow/common/gds_image.py
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, False)
view.max_hier()

# ASAP7 GDS numbers of M1 to M7 and their colours
colours = {15: "#bbbbbb", 20: "#4a78c2", 30: "#d9822b", 40: "#3f9e4d", 50: "#b93a3a", 60: "#8a5cc2",
           70: "#2aa3a3"}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    layer = props.source_layer
    if layer in colours:
        props.fill_color = int(colours[layer][1:], 16)
        props.frame_color = int(colours[layer][1:], 16)
        props.dither_pattern = 0
        props.visible = True
    else:
        props.visible = False
    view.set_layer_properties(iterator, props)
    iterator.next()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
pixels = int(width)
view.save_image(png, pixels, int(pixels * box.height() / box.width()))
