#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

# Statements read and dropped on purpose. The header's statements do not move an outline or a
# pin, and a PROPERTY carries no geometry.
IGNORED_HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"}
IGNORED_IN_MACRO = {"PROPERTY"}


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.words = tokens_of(path)
        self.index = 0

    def peek(self):
        if self.index >= len(self.words):
            return None
        return self.words[self.index][0]

    def line(self):
        if self.index >= len(self.words):
            return self.words[-1][1] if self.words else 1
        return self.words[self.index][1]

    def error(self, message, line=None):
        return LefError("%s:%d: %s" % (self.path, line or self.line(), message))

    def take(self, what):
        word = self.peek()
        if word is None:
            raise self.error("file ends where %s was expected" % what)
        self.index += 1
        return word

    # One statement up to its semicolon, without the semicolon.
    def statement(self):
        line = self.line()
        words = []
        while True:
            word = self.take("a semicolon")
            if word == ";":
                return words, line
            words.append(word)


# Numbers stay as the strings written, so that 59.4 and 59.40 count as a difference.
def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    words = []
    line = 1
    position = 0
    while position < len(text):
        character = text[position]
        if character == "\n":
            line += 1
            position += 1
        elif character.isspace():
            position += 1
        elif character == "#":
            while position < len(text) and text[position] != "\n":
                position += 1
        elif character == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise LefError("%s:%d: unclosed string" % (path, line))
            words.append((text[position:end + 1], line))
            line += text.count("\n", position, end)
            position = end + 1
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            words.append((text[start:position], line))
    return words


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.use = None
        self.ports = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.pins = {}
        self.obstruction_layers = set()


def shape_of(tokens, words, line, layer):
    keyword = words[0].upper()
    numbers = words[1:]
    mask = None
    if len(numbers) >= 2 and numbers[0].upper() == "MASK":
        mask = numbers[1]
        numbers = numbers[2:]
    if layer is None:
        raise tokens.error("%s before any LAYER" % keyword, line)
    for word in numbers:
        try:
            float(word)
        except ValueError:
            raise tokens.error("unparsed word %s in %s" % (word, keyword), line)
    if keyword == "RECT" and len(numbers) != 4:
        raise tokens.error("RECT needs 4 numbers, has %d" % len(numbers), line)
    if keyword == "POLYGON" and (len(numbers) < 6 or len(numbers) % 2):
        raise tokens.error("POLYGON needs 3 or more points, has %d numbers" % len(numbers), line)
    return (layer, keyword.lower(), mask, tuple(numbers))


# Shapes of a PORT or of OBS, up to the END that closes it.
def read_shapes(tokens, context):
    shapes = []
    layer = None
    while True:
        keyword = tokens.peek()
        if keyword is None:
            raise tokens.error("%s has no END" % context)
        keyword = keyword.upper()
        if keyword == "END":
            tokens.take("END")
            return shapes
        words, line = tokens.statement()
        if keyword == "LAYER":
            if len(words) < 2:
                raise tokens.error("LAYER without a name in %s" % context, line)
            # SPACING, DESIGNRULEWIDTH and the like stay with the name and are compared with it.
            layer = " ".join(words[1:])
        elif keyword in ("RECT", "POLYGON"):
            shapes.append(shape_of(tokens, words, line, layer))
        else:
            raise tokens.error("unparsed statement %s in %s" % (keyword, context), line)


def read_pin(tokens):
    line = tokens.line()
    tokens.take("PIN")
    pin = Pin(tokens.take("a pin name"), line)
    context = "pin " + pin.name
    while True:
        keyword = tokens.peek()
        if keyword is None:
            raise tokens.error("%s has no END" % context)
        keyword = keyword.upper()
        if keyword == "END":
            line = tokens.line()
            tokens.take("END")
            name = tokens.take("the pin name after END")
            if name != pin.name:
                raise tokens.error("%s closed by END %s" % (context, name), line)
            return pin
        if keyword == "PORT":
            tokens.take("PORT")
            pin.ports.append(read_shapes(tokens, "a PORT of " + context))
            continue
        words, line = tokens.statement()
        if keyword == "DIRECTION":
            pin.direction = " ".join(words[1:])
        elif keyword == "USE":
            pin.use = " ".join(words[1:])
        elif keyword not in IGNORED_IN_MACRO:
            raise tokens.error("unparsed statement %s in %s" % (keyword, context), line)


MACRO_FIELDS = ("CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY")


def read_macro(tokens):
    tokens.take("MACRO")
    macro = Macro(tokens.take("a MACRO name"))
    context = "MACRO " + macro.name
    while True:
        keyword = tokens.peek()
        if keyword is None:
            raise tokens.error("%s has no END" % context)
        keyword = keyword.upper()
        if keyword == "END":
            line = tokens.line()
            tokens.take("END")
            name = tokens.take("the MACRO name after END")
            if name != macro.name:
                raise tokens.error("%s closed by END %s" % (context, name), line)
            return macro
        if keyword == "PIN":
            line = tokens.line()
            pin = read_pin(tokens)
            if pin.name in macro.pins:
                raise tokens.error("pin %s given twice" % pin.name, line)
            macro.pins[pin.name] = pin
            continue
        if keyword == "OBS":
            tokens.take("OBS")
            for layer, _, _, _ in read_shapes(tokens, "OBS"):
                macro.obstruction_layers.add(layer)
            continue
        words, line = tokens.statement()
        if keyword in MACRO_FIELDS:
            if keyword in macro.fields:
                raise tokens.error("%s given twice in %s" % (keyword, context), line)
            values = words[1:]
            if keyword == "SIZE" and (len(values) != 3 or values[1].upper() != "BY"):
                raise tokens.error("SIZE is not W BY H", line)
            if keyword == "SYMMETRY":
                values = sorted(value.upper() for value in values)
            macro.fields[keyword] = " ".join(values)
        elif keyword not in IGNORED_IN_MACRO:
            raise tokens.error("unparsed statement %s in %s" % (keyword, context), line)


# UNITS and PROPERTYDEFINITIONS hold no geometry of the level and are passed over whole.
def skip_block(tokens, name):
    tokens.take(name)
    while True:
        word = tokens.take("END " + name)
        if word.upper() == "END" and (tokens.peek() or "").upper() == name:
            tokens.take(name)
            return


def read_lef(path):
    tokens = Tokens(path)
    macros = []
    while tokens.peek() is not None:
        keyword = tokens.peek().upper()
        if keyword == "MACRO":
            macros.append(read_macro(tokens))
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            skip_block(tokens, keyword)
        elif keyword == "END":
            line = tokens.line()
            tokens.take("END")
            name = tokens.take("LIBRARY after END")
            if name.upper() != "LIBRARY":
                raise tokens.error("END %s outside a MACRO" % name, line)
            if tokens.peek() is not None:
                raise tokens.error("%s after END LIBRARY" % tokens.peek())
        elif keyword in IGNORED_HEADER:
            tokens.statement()
        else:
            raise tokens.error("unparsed statement %s outside a MACRO" % keyword)
    if len(macros) != 1:
        raise LefError("%s: %d MACROs, a level's view must hold exactly one" % (path, len(macros)))
    return macros[0]


def shape_text(shape):
    _, kind, mask, numbers = shape
    return "%s%s (%s)" % (kind, " mask %s" % mask if mask else "", " ".join(numbers))


# Shapes of one pin, compared layer by layer; a single shape changed on a layer reads as A vs B.
def pin_differences(name, reference, candidate):
    lines = []
    for field in ("direction", "use"):
        left = getattr(reference, field)
        right = getattr(candidate, field)
        if left != right:
            lines.append("FAIL pin %s: %s %s vs %s" % (name, field.upper(), left or "(none)", right or "(none)"))
    left_shapes = Counter(shape for port in reference.ports for shape in port)
    right_shapes = Counter(shape for port in candidate.ports for shape in port)
    only_left = left_shapes - right_shapes
    only_right = right_shapes - left_shapes
    layers = sorted({shape[0] for shape in only_left} | {shape[0] for shape in only_right})
    for layer in layers:
        left = sorted(s for s in only_left.elements() if s[0] == layer)
        right = sorted(s for s in only_right.elements() if s[0] == layer)
        if len(left) == 1 and len(right) == 1 and left[0][1] == right[0][1]:
            lines.append("FAIL pin %s: %s %s vs (%s)" % (name, layer, shape_text(left[0]), " ".join(right[0][3])))
            continue
        for shape in left:
            lines.append("FAIL pin %s: %s %s only in the reference" % (name, layer, shape_text(shape)))
        for shape in right:
            lines.append("FAIL pin %s: %s %s only in the candidate" % (name, layer, shape_text(shape)))
    if not lines:
        left_ports = sorted(tuple(sorted(port)) for port in reference.ports)
        right_ports = sorted(tuple(sorted(port)) for port in candidate.ports)
        if left_ports != right_ports:
            lines.append("FAIL pin %s: the same shapes in %d vs %d PORTs, grouped differently"
                         % (name, len(reference.ports), len(candidate.ports)))
    return lines


def differences(reference, candidate):
    lines = []
    if reference.name != candidate.name:
        lines.append("FAIL macro name: %s vs %s" % (reference.name, candidate.name))
    for field in MACRO_FIELDS:
        left = reference.fields.get(field)
        right = candidate.fields.get(field)
        if left != right:
            lines.append("FAIL %s: %s vs %s" % (field, left or "(none)", right or "(none)"))
    for name in sorted(set(reference.pins) | set(candidate.pins)):
        if name not in candidate.pins:
            lines.append("FAIL pin %s: only in the reference" % name)
        elif name not in reference.pins:
            lines.append("FAIL pin %s: only in the candidate" % name)
        else:
            lines.extend(pin_differences(name, reference.pins[name], candidate.pins[name]))
    if reference.obstruction_layers != candidate.obstruction_layers:
        left = " ".join(sorted(reference.obstruction_layers - candidate.obstruction_layers)) or "none"
        right = " ".join(sorted(candidate.obstruction_layers - reference.obstruction_layers)) or "none"
        lines.append("FAIL obstruction layers: only in the reference %s, only in the candidate %s" % (left, right))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="MACRO name that both views must hold")
    parser.add_argument("reference", help="LEF that the candidate must equal")
    parser.add_argument("candidate")
    arguments = parser.parse_args()

    views = []
    for path in (arguments.reference, arguments.candidate):
        try:
            views.append(read_lef(path))
        except LefError as error:
            print("FAIL %s: %s" % (arguments.level, error))
            sys.exit(1)
        except (OSError, UnicodeDecodeError) as error:
            print("FAIL %s: cannot read %s: %s" % (arguments.level, path, getattr(error, "strerror", None) or error))
            sys.exit(1)
    reference, candidate = views

    lines = []
    if reference.name != arguments.level:
        lines.append("FAIL reference: MACRO %s, not %s" % (reference.name, arguments.level))
    if "SIZE" not in reference.fields:
        lines.append("FAIL reference: MACRO %s has no SIZE" % reference.name)
    lines.extend(differences(reference, candidate))
    if lines:
        for line in lines:
            print(line)
        print("FAIL %s: %d difference%s between %s and %s" % (arguments.level, len(lines), "" if len(lines) == 1 else "s",
                                                             arguments.reference, arguments.candidate))
        sys.exit(1)

    width, _, height = reference.fields["SIZE"].split()
    layers = " ".join(sorted(reference.obstruction_layers)) or "none"
    print("PASS %s: %d pins, size %s x %s, obstruction layers %s" % (arguments.level, len(reference.pins),
                                                                   width, height, layers))


if __name__ == "__main__":
    main()
