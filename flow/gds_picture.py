"""Picture of a level's GDS in the kit's layer colours: klayout -zz -r flow/gds_picture.py -rd gds=F -rd lyp=F -rd png=F -rd width=W -rd height=H"""

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Fill and the cells' own drawing would turn the picture into noise at this
# scale, and the power straps above would hide the routing, so only the
# signal layers Metal2 to Metal4 are shown
shown = {"Metal2", "Metal3", "Metal4"}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    layer, _, purpose = node.name.partition(".")
    node.visible = layer in shown and purpose == "drawing"
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, int(width), int(height))
