# ============================================================================
# views_lef.py  Macro outlines and pins read from a LEF
# ============================================================================

import re


class Tokens:
    def __init__(self, path):
        text = re.sub(r'#[^\n]*', '', open(path).read())
        self.words = re.findall(r';|[^\s;]+', text)
        self.index = 0

    def more(self):
        return self.index < len(self.words)

    def next(self):
        word = self.words[self.index]
        self.index += 1
        return word

    def statement(self):
        words = []
        while self.words[self.index] != ';':
            words.append(self.next())
        self.index += 1
        return words

    def skip_to_end(self, name):
        while not (self.words[self.index] == 'END' and self.words[self.index + 1] == name):
            self.index += 1
        self.index += 2


def read_port(tokens, pin):
    layer = None
    while True:
        word = tokens.next()
        if word == 'END':
            return
        words = tokens.statement()
        if word == 'LAYER':
            layer = words[0]
        elif word == 'RECT':
            if words[0] == 'MASK':
                words = words[2:]
            x0, y0, x1, y1 = (float(value) for value in words[:4])
            pin['rects'].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif word == 'POLYGON':
            if words[0] == 'MASK':
                words = words[2:]
            xs = [float(value) for value in words[0::2]]
            ys = [float(value) for value in words[1::2]]
            pin['rects'].append((layer, min(xs), min(ys), max(xs), max(ys)))


def read_pin(tokens, name):
    pin = {'direction': None, 'use': 'SIGNAL', 'rects': []}
    while True:
        word = tokens.next()
        if word == 'END' and tokens.words[tokens.index] == name:
            tokens.index += 1
            return pin
        if word == 'PORT':
            read_port(tokens, pin)
            continue
        words = tokens.statement()
        if word == 'DIRECTION':
            pin['direction'] = words[0]
        elif word == 'USE':
            pin['use'] = words[0]


def read_macro(tokens, name):
    macro = {'origin': (0.0, 0.0), 'size': None, 'pins': {}}
    while True:
        word = tokens.next()
        if word == 'END' and tokens.words[tokens.index] == name:
            tokens.index += 1
            return macro
        if word == 'PIN':
            pin_name = tokens.next()
            macro['pins'][pin_name] = read_pin(tokens, pin_name)
        elif word == 'OBS':
            while tokens.words[tokens.index] != 'END':
                tokens.next()
                tokens.statement()
            tokens.index += 1
        elif word == 'ORIGIN':
            words = tokens.statement()
            macro['origin'] = (float(words[0]), float(words[1]))
        elif word == 'SIZE':
            words = tokens.statement()
            macro['size'] = (float(words[0]), float(words[2]))
        else:
            tokens.statement()


def read_macros(path):
    """{macro: {'origin', 'size', 'pins'}}, each pin with its direction, use
    and rectangles as (layer, x0, y0, x1, y1) in microns."""
    tokens = Tokens(path)
    macros = {}
    while tokens.more():
        word = tokens.next()
        if word == 'MACRO':
            name = tokens.next()
            macros[name] = read_macro(tokens, name)
        elif word in ('VIA', 'VIARULE', 'SITE', 'LAYER', 'NONDEFAULTRULE'):
            tokens.skip_to_end(tokens.next())
        elif word in ('UNITS', 'PROPERTYDEFINITIONS', 'SPACING'):
            tokens.skip_to_end(word)
        elif word == 'END':
            break
        else:
            tokens.statement()
    return macros
