# Placement picture
import os
import sys

import klayout.db as db
import klayout.lay as lay

picture = os.path.abspath(os.environ["IMAGE_PNG"])
design = os.path.splitext(picture)[0] + ".def"
lefs = os.environ["IMAGE_LEFS"].split()

# Read the DEF with the technology, cell, SRAM and block abstracts
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.load_layout(design, options, True)
view.max_hier()

# Leave out the pin names, which KLayout draws as text running off the east edge
view.set_config("text-visible", "false")
view.zoom_fit()

# Draw at about 2,000 pixels across
view.save_image(picture, 2000, 1100)
if not os.path.exists(picture):
    sys.exit(f"image: no picture written to {picture}")
print(f"image: wrote {picture}")
