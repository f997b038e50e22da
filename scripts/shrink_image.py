# Shrink a layout picture for the repository
# Run as: klayout -zz -rd source=BIG.png -rd target=SMALL.png -r scripts/shrink_image.py

import pya

image = pya.QImage(source)
print(f"shrink_image: {source} is {image.width()} x {image.height()}")
if image.isNull():
    raise SystemExit(f"shrink_image: cannot read {source}")

# scale to a width of 380 and keep a 256-colour palette
small = image.scaledToWidth(380, pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(target, "PNG"):
    raise SystemExit(f"shrink_image: cannot write {target}")
print(f"shrink_image: wrote {target}, {small.width()} x {small.height()}")
