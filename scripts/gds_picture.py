# GDS picture
#
# Usage: klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd png=FILE -rd width=W -rd height=H

import pya

# Read the layout with every level of the hierarchy shown
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.zoom_fit()

# Save
view.save_image(png, int(width), int(height))
print(f"picture: wrote {png}")
