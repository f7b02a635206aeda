# Reduce the full-scale layout picture to README size (klayout -zz -rd source=... -rd target=...).
# With -rd marks=DEF, the cells of that DEF whose names hold -rd mark_name (or one of its
# comma-separated parts) are drawn in red.
import re
import pya

image = pya.QImage(source)
small = image.scaledToWidth(720, pya.Qt.SmoothTransformation)

# The picture is drawn at 0.1 um a pixel with an equal margin round the die
if "marks" in globals() and marks:
    text = open(marks).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups()]
    margin_x = (image.width() - die[0] / 0.1) / 2
    margin_y = (image.height() - die[1] / 0.1) / 2
    scale = small.width() / image.width()
    small = small.convertToFormat(pya.QImage.Format_RGB32)
    painter = pya.QPainter(small)
    painter.setPen(pya.QPen(pya.QColor(230, 0, 0)))
    painter.setBrush(pya.QBrush(pya.QColor(230, 0, 0)))
    parts = "|".join(re.escape(part) for part in mark_name.split(","))
    pattern = re.compile(r"^\s*- (\S*(?:%s)\S*) \S+ \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)" % parts, re.M)
    count = 0
    for name, x, y in pattern.findall(text):
        column = (margin_x + float(x) / units / 0.1) * scale
        row = (margin_y + (die[1] - float(y) / units) / 0.1) * scale
        painter.drawRect(pya.QRect(int(column) - 1, int(row) - 1, 3, 3))
        count += 1
    painter.end()
    if count == 0:
        raise RuntimeError("no cell named *%s* in %s" % (mark_name, marks))
    print("%d cells marked" % count)

small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(target):
    raise RuntimeError("could not write " + target)
