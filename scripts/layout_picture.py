# Reduce the full-scale layout picture to README size (klayout -zz -rd source=... -rd target=...)
import pya

image = pya.QImage(source)
small = image.scaledToWidth(720, pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(target):
    raise RuntimeError("could not write " + target)
