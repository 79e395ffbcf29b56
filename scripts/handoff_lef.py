# ============================================================================
# handoff_lef.py : reader of a block abstract for the hand-off checks
# ============================================================================
# Reads one MACRO with its size, pins, port shapes and obstructions. A
# statement that the reader does not know stops it, so that nothing in the
# file is passed over.
import re


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = {}


# Statements that carry nothing the checks use, skipped up to their ';'
SKIPPED = {
    "top": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"},
    "macro": {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"},
    "pin": {"SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
            "PROPERTY"},
}


def tokens_of(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.position = 0

    def next(self):
        if self.position >= len(self.tokens):
            raise LefError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def expect_end(self, name):
        token = self.next()
        if token != name:
            raise LefError(f"{self.path}: END {token} closes {name}")

    def number(self, token):
        try:
            return float(token)
        except ValueError:
            raise LefError(f"{self.path}: {token} is not a number") from None

    def read(self):
        macros = []
        while self.position < len(self.tokens):
            keyword = self.next()
            if keyword in SKIPPED["top"]:
                self.statement()
            elif keyword == "UNITS":
                while self.next() != "END":
                    self.statement()
                self.expect_end("UNITS")
            elif keyword == "PROPERTYDEFINITIONS":
                while self.next() != "END":
                    self.statement()
                self.expect_end("PROPERTYDEFINITIONS")
            elif keyword == "MACRO":
                macros.append(self.macro(self.next()))
            elif keyword == "END":
                self.expect_end("LIBRARY")
            else:
                raise LefError(f"{self.path}: unknown statement {keyword}")
        return macros

    def macro(self, name):
        macro = Macro(name)
        while True:
            keyword = self.next()
            if keyword in SKIPPED["macro"]:
                self.statement()
            elif keyword == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    raise LefError(f"{self.path}: SIZE {' '.join(words)}")
                macro.size = (self.number(words[0]), self.number(words[2]))
            elif keyword == "ORIGIN":
                words = self.statement()
                macro.origin = (self.number(words[0]), self.number(words[1]))
            elif keyword == "PIN":
                pin = self.pin(self.next())
                if pin.name in macro.pins:
                    raise LefError(f"{self.path}: pin {pin.name} given twice")
                macro.pins[pin.name] = pin
            elif keyword == "OBS":
                for layer, rect in self.port("OBS"):
                    macro.obstructions.setdefault(layer, []).append(rect)
            elif keyword == "END":
                self.expect_end(name)
                return macro
            else:
                raise LefError(f"{self.path}: unknown statement {keyword} in MACRO {name}")

    def pin(self, name):
        pin = Pin(name)
        while True:
            keyword = self.next()
            if keyword in SKIPPED["pin"] or keyword.startswith("ANTENNA"):
                self.statement()
            elif keyword == "DIRECTION":
                pin.direction = self.statement()[0]
            elif keyword == "USE":
                pin.use = self.statement()[0]
            elif keyword == "PORT":
                pin.shapes.extend(self.port(name))
            elif keyword == "END":
                self.expect_end(name)
                return pin
            else:
                raise LefError(f"{self.path}: unknown statement {keyword} in PIN {name}")

    # Shapes of a PORT or OBS group as (layer, (x1, y1, x2, y2)) in um
    def port(self, owner):
        shapes = []
        layer = None
        while True:
            keyword = self.next()
            if keyword == "END":
                return shapes
            words = self.statement()
            if keyword == "LAYER":
                layer = words[0]
            elif keyword == "CLASS" or keyword == "WIDTH":
                continue
            elif keyword == "RECT":
                if words and words[0] == "MASK":
                    words = words[2:]
                if layer is None or len(words) != 4:
                    raise LefError(f"{self.path}: RECT {' '.join(words)} in {owner}")
                x1, y1, x2, y2 = (self.number(word) for word in words)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                raise LefError(f"{self.path}: {keyword} in {owner} is not read by the checks")


def read_macro(path, name=None):
    macros = Reader(path).read()
    if name is not None:
        macros = [macro for macro in macros if macro.name == name]
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros{' named ' + name if name else ''}, expected one")
    if macros[0].size is None:
        raise LefError(f"{path}: MACRO {macros[0].name} has no SIZE")
    return macros[0]


# Bus bits and plain names sort by base name, then by bit number
def name_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)
