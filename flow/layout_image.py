# Layout picture

import pya

# Draw every layer in KLayout's own colours, which show the metals apart
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1600)
print(f"layout_image: wrote {image}")
