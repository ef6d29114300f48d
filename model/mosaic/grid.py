"""One picture's macroblocks in one view, with the state that syntax coding leaves."""

KIND_CODES = {"skip": 0, "p16x16": 1, "p16x8": 2, "p8x16": 3, "p8x8": 4,
              "i4x4": 5, "i16x16": 6}
KIND_NAMES = {code: name for name, code in KIND_CODES.items()}
SKIP, P16X16, P16X8, P8X16, P8X8, I4X4, I16X16 = range(7)

_ZERO16 = (0,) * 16
_MINUS16 = (-1,) * 16
_DC16 = (2,) * 16
_ZERO8 = (0,) * 8
_ZERO2 = (0, 0)


class MbInfo:
    """Coded state of one macroblock, as its neighbors see it in this view."""

    __slots__ = ("kind", "intra", "skip", "ref", "mvx", "mvy", "amvdx", "amvdy",
                 "cbf", "cbf_dc", "cbf_cdc", "cbf_cac", "modes", "cbp_luma",
                 "cbp_chroma", "chroma_mode", "qp", "qp_delta")

    def __init__(self, kind):
        self.kind = kind
        self.intra = kind >= I4X4
        self.skip = kind == SKIP
        self.cbp_luma = 0
        self.cbp_chroma = 0
        self.chroma_mode = 0
        self.qp = 0
        self.qp_delta = 0
        self.cbf_dc = 0
        if self.skip:
            self.ref = _ZERO16
            self.mvx = self.mvy = _ZERO16
            self.amvdx = self.amvdy = _ZERO16
            self.cbf = _ZERO16
            self.cbf_cdc = _ZERO2
            self.cbf_cac = _ZERO8
            self.modes = _DC16
            return
        self.cbf = [0] * 16
        self.cbf_cdc = [0, 0]
        self.cbf_cac = [0] * 8
        if self.intra:
            self.ref = _MINUS16
            self.mvx = self.mvy = _ZERO16
            self.amvdx = self.amvdy = _ZERO16
            self.modes = [2] * 16 if kind == I4X4 else _DC16
        else:
            self.ref = [0] * 16
            self.mvx = [0] * 16
            self.mvy = [0] * 16
            self.amvdx = [0] * 16
            self.amvdy = [0] * 16
            self.modes = _DC16


class Grid:
    def __init__(self, width_mbs, height_mbs, tiles=None):
        self.width = width_mbs
        self.height = height_mbs
        self.tiles = list(tiles) if tiles else []
        self.mbs = [None] * (width_mbs * height_mbs)
        self.info = [None] * (width_mbs * height_mbs)

    @property
    def width_mbs(self):
        return self.width

    @property
    def height_mbs(self):
        return self.height

    def place(self, x, y, mb):
        index = y * self.width + x
        self.mbs[index] = mb
        self.info[index] = None

    def macroblock(self, x, y):
        return self.mbs[y * self.width + x]

    def __getitem__(self, position):
        x, y = position
        return self.mbs[y * self.width + x]

    def __setitem__(self, position, mb):
        self.place(position[0], position[1], mb)

    def row(self, y):
        return self.mbs[y * self.width:(y + 1) * self.width]

    def clear(self):
        self.mbs = [None] * (self.width * self.height)
        self.info = [None] * (self.width * self.height)

    def tile_of(self, x, y):
        """Index of the tile that holds (x, y), or -1 for a gap macroblock."""
        if not self.tiles:
            return 0
        for index, tile in enumerate(self.tiles):
            tx, ty, tw, th = _tile_fields(tile)
            if tx <= x < tx + tw and ty <= y < ty + th:
                return index
        return -1

    def neighbor(self, x, y):
        """Coded state of the macroblock at (x, y), or None outside the picture."""
        if x < 0 or y < 0 or x >= self.width:
            return None
        info = self.info[y * self.width + x]
        if info is None:
            raise ValueError(f"neighbor ({x}, {y}) has not been coded in this grid")
        return info


def _tile_fields(tile):
    if isinstance(tile, tuple):
        return tile
    return tile.x, tile.y, tile.width, tile.height
