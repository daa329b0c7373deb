# ============================================================================
# picture.py  Canvas, text and PNG writer for the layout pictures
# ============================================================================

import re
import struct
import zlib

import numpy

import layout_db

# ----------------------------------------------------------------------------
# Font
# ----------------------------------------------------------------------------

# Five by seven glyphs, one byte a row from the top, bit 4 the leftmost
# column, and two more rows for descenders. A character outside the table
# is drawn as '?'.
GLYPHS = {
    " ": "00000000000000", "_": "0000000000001f", ".": "00000000000c0c",
    ",": "00000000000c0c0408", "-": "0000001f000000", "+": "0004041f040400",
    "*": "0004150e150400", "/": "00010204081000", ":": "000c0c000c0c00",
    "%": "18190204081303", "=": "00001f001f0000", "<": "02040810080402",
    ">": "08040201020408", "(": "02040808080402", ")": "08040202020408",
    "[": "0e08080808080e", "]": "0e02020202020e", "?": "0e110102040004",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f",
    "3": "1f02040201110e", "4": "02060a121f0202", "5": "1f101e0101110e",
    "6": "0608101e11110e", "7": "1f010204080808", "8": "0e11110e11110e",
    "9": "0e11110f01020c",
    "A": "0e1111111f1111", "B": "1e11111e11111e", "C": "0e11101010110e",
    "D": "1c12111111121c", "E": "1f10101e10101f", "F": "1f10101e101010",
    "G": "0e11101711110f", "H": "1111111f111111", "I": "0e04040404040e",
    "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e",
    "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211",
    "S": "0f10100e01011e", "T": "1f040404040404", "U": "1111111111110e",
    "V": "11111111110a04", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "1111110a040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e",
    "d": "01010d1311110f", "e": "00000e111f100e", "f": "0609081c080808",
    "g": "00000f1111110f010e", "h": "10101619111111", "i": "04000c0404040e",
    "j": "02000602020202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e",
    "p": "00001e1111111e1010", "q": "00000d1311110f0101", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d",
    "v": "00001111110a04", "w": "0000111115150a",
    "x": "0000110a040a11", "y": "0000111111110f010e", "z": "00001f0204081f",
}

GLYPH_WIDTH = 6
LINE_HEIGHT = 11


def glyph_rows(char):
    code = GLYPHS.get(char, GLYPHS["?"])
    return [int(code[index:index + 2], 16) for index in range(0, len(code), 2)]


# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------

class Canvas:
    """An indexed-colour image, row 0 at the top."""

    def __init__(self, width, height, background=(0, 0, 0)):
        self.palette = []
        self.pixels = numpy.zeros((height, width), dtype=numpy.uint8)
        self.pixels[:] = self.colour(background)

    @property
    def width(self):
        return self.pixels.shape[1]

    @property
    def height(self):
        return self.pixels.shape[0]

    def colour(self, rgb):
        rgb = tuple(int(v) for v in rgb)
        if rgb not in self.palette:
            if len(self.palette) == 256:
                raise ValueError("picture: more than 256 colours")
            self.palette.append(rgb)
        return self.palette.index(rgb)

    def box(self, col0, row0, col1, row1, rgb, fill=True):
        """Pixel box with both corners inside, clipped to the canvas."""
        index = self.colour(rgb)
        col0, col1 = sorted((int(col0), int(col1)))
        row0, row1 = sorted((int(row0), int(row1)))
        if col1 < 0 or row1 < 0 or col0 >= self.width or row0 >= self.height:
            return
        left, right = max(col0, 0), min(col1, self.width - 1)
        top, bottom = max(row0, 0), min(row1, self.height - 1)
        if fill:
            self.pixels[top:bottom + 1, left:right + 1] = index
            return
        if row0 >= 0:
            self.pixels[row0, left:right + 1] = index
        if row1 < self.height:
            self.pixels[row1, left:right + 1] = index
        if col0 >= 0:
            self.pixels[top:bottom + 1, col0] = index
        if col1 < self.width:
            self.pixels[top:bottom + 1, col1] = index

    def text(self, col, row, string, rgb, size=1):
        """Text with its top left corner at (col, row)."""
        index = self.colour(rgb)
        for char in string:
            for line, bits in enumerate(glyph_rows(char)):
                for column in range(5):
                    if bits & (0x10 >> column):
                        top, left = row + line * size, col + column * size
                        if 0 <= top and top + size <= self.height and 0 <= left and left + size <= self.width:
                            self.pixels[top:top + size, left:left + size] = index
            col += GLYPH_WIDTH * size

    def save(self, path):
        height, width = self.pixels.shape
        raw = numpy.zeros((height, width + 1), dtype=numpy.uint8)
        raw[:, 1:] = self.pixels

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

        palette = b"".join(bytes(rgb) for rgb in self.palette)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
            out.write(chunk(b"PLTE", palette))
            out.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
            out.write(chunk(b"IEND", b""))


def text_width(string, size=1):
    return len(string) * GLYPH_WIDTH * size


# ----------------------------------------------------------------------------
# Layout reading
# ----------------------------------------------------------------------------

class LayoutError(Exception):
    pass


PLACED_COMPONENT = re.compile(
    r"^\s*- (\S+) (\S+)(?: \+ \w+ \S+)*? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


class Layout:
    """Die, placed components and the NETS text of a DEF, in DEF units."""

    def __init__(self, path):
        try:
            self.text = open(path).read()
        except OSError as error:
            raise LayoutError("cannot read %s (%s)" % (path, error.strerror))
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text)
        section = re.search(r"^COMPONENTS \d+ ;\s*\n(.*?)^END COMPONENTS", self.text, re.S | re.M)
        if not units or not die:
            raise LayoutError("no UNITS or DIEAREA in %s" % path)
        if not section:
            raise LayoutError("no COMPONENTS section in %s" % path)
        self.dbu = int(units.group(1))
        self.die = tuple(int(v) for v in die.groups())
        self.components = [(name, master, int(x), int(y), orient)
                           for name, master, x, y, orient in PLACED_COMPONENT.findall(section.group(1))]
        if not self.components:
            raise LayoutError("no placed components in %s" % path)
        start = self.text.find("\nNETS ")
        end = self.text.find("\nEND NETS", start)
        self.nets_text = self.text[start:end] if start >= 0 and end >= 0 else ""

    def net_blocks(self):
        """Name, connections and use of each net of the NETS section."""
        for block in re.split(r"\n\s*- ", self.nets_text)[1:]:
            head, _, rest = block.partition("+ ")
            words = head.split(None, 1)
            pins = re.findall(r"\( (\S+) (\S+) \)", words[1]) if len(words) > 1 else []
            use = re.match(r"(?:[^+]*\+ )*?USE (\w+)", rest.split("ROUTED")[0])
            yield words[0], pins, use.group(1) if use else "SIGNAL"


def component_box(layout, master, x, y, orient):
    """Footprint in DEF units."""
    width = round(master.width * layout.dbu)
    height = round(master.height * layout.dbu)
    if layout_db.DEF_ORIENTS.get(orient, "R0") in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return x, y, x + width, y + height


class View:
    """Maps DEF units to pixels of a canvas region, north up."""

    def __init__(self, layout, scale, left=0, top=0):
        self.layout = layout
        self.factor = scale / layout.dbu
        x0, y0, x1, y1 = layout.die
        self.left, self.top = left, top
        self.width = int((x1 - x0) * self.factor) + 1
        self.height = int((y1 - y0) * self.factor) + 1

    def column(self, x):
        return self.left + int((x - self.layout.die[0]) * self.factor)

    def row(self, y):
        return self.top + self.height - 1 - int((y - self.layout.die[1]) * self.factor)

    def box(self, canvas, x0, y0, x1, y1, rgb, fill=True):
        canvas.box(self.column(x0), self.row(y0), self.column(x1), self.row(y1), rgb, fill)


# ----------------------------------------------------------------------------
# Marks shared by the pictures
# ----------------------------------------------------------------------------

SPARE_PREFIX = "spare_"
SPARE_FILL = (255, 0, 255)
SPARE_EDGE = (0, 0, 0)


def draw_macros(canvas, view, macros, rgb):
    for box in macros:
        view.box(canvas, *box, rgb, fill=False)


def draw_spares(canvas, view, spares, least=5):
    """Each spare at least `least` pixels square, one edge pixel around each group."""
    marks = []
    for x0, y0, x1, y1 in spares:
        col0, col1 = view.column(x0), view.column(x1)
        row1, row0 = view.row(y0), view.row(y1)
        if col1 - col0 < least - 1:
            col0 = (col0 + col1) // 2 - least // 2
            col1 = col0 + least - 1
        if row1 - row0 < least - 1:
            row0 = (row0 + row1) // 2 - least // 2
            row1 = row0 + least - 1
        marks.append((col0, row0, col1, row1))
    for col0, row0, col1, row1 in marks:
        canvas.box(col0 - 1, row0 - 1, col1 + 1, row1 + 1, SPARE_EDGE)
    for mark in marks:
        canvas.box(*mark, SPARE_FILL)


def draw_legend(canvas, col, row, entries, size=2):
    """Swatch and label rows, from (col, row) down. An entry's colour may be
    None for a heading, or a pair (fill, edge) for an outlined swatch."""
    step = LINE_HEIGHT * size + 2
    for label, rgb in entries:
        if rgb is not None:
            fill, edge = rgb if len(rgb) == 2 else (rgb, None)
            if fill is not None:
                canvas.box(col, row, col + 7 * size, row + 6 * size, fill)
            if edge is not None:
                canvas.box(col, row, col + 7 * size, row + 6 * size, edge, fill=False)
            canvas.text(col + 10 * size, row, label, (230, 230, 230), size)
        else:
            canvas.text(col, row, label, (255, 255, 255), size)
        row += step
    return row
