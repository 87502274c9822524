from brotli_writer import DICTIONARY, OFFSETS, SIZE_BITS, copy, lit, word
from rfc7932 import transform_word

WORDS = (
    "the of and to in is for on that with as by this are from at be or an was which it not have all "
    "can will more new about one page home search site data system time use service information "
    "product list price order account help contact support news report music video user group people "
    "business design world company online event project review network community free number "
    "quality water health energy market local school travel change family light table power "
    "storage engine stream block window history literal command distance dictionary context "
    "packet memory signal buffer cache server client request response header").split()

TAGS = ("div", "span", "p", "li", "a", "td", "h2", "h3", "em", "strong")
CLASSES = ("item", "row", "col-md-4", "nav-link", "card-body", "price", "title", "meta", "badge", "footer-link")
ACCENTED = ("caf\xe9", "na\xefve", "\xfcber", "se\xf1or", "\u20ac", "\u4e2d\u6587", "\u00b5s")


SYLLABLES = ("ka", "ro", "ven", "ti", "lus", "mar", "de", "qui", "sol", "ne", "bra", "tor", "il", "po", "zen", "gal")


def fresh_word(generator):
    if generator.random() < 0.5:
        return "".join(generator.choice("abcdefghiklmnoprstuvwy") for _ in range(generator.randrange(3, 9)))
    return "".join(generator.choice(SYLLABLES) for _ in range(generator.randrange(2, 4)))


def sentence_text(generator, count, fresh=0.0):
    out = []
    size = 0
    while size < count:
        words = [fresh_word(generator) if generator.random() < fresh else generator.choice(WORDS)
                 for _ in range(generator.randrange(4, 14))]
        sentence = " ".join(words).capitalize() + generator.choice([". ", ", ", "! ", "? ", ".\n"])
        out.append(sentence)
        size += len(sentence)
    return "".join(out).encode()[:count]


def mixed_bytes(generator, count):
    out = bytearray()
    while len(out) < count:
        choice = generator.random()
        if choice < 0.55:
            out += generator.choice(WORDS).encode() + b" "
        elif choice < 0.7:
            out += generator.choice(ACCENTED).encode() + b" "
        elif choice < 0.8:
            out += str(generator.randrange(-999, 99999)).encode() + b","
        elif choice < 0.9:
            out += bytes(generator.randrange(256) for _ in range(generator.randrange(1, 6)))
        else:
            out += f"<{generator.choice(TAGS)} class=\"{generator.choice(CLASSES)}\">".encode()
    return bytes(out[:count])


def page(generator, size, fresh=0.0):
    parts = ['<!DOCTYPE html>\n<html lang="en">\n<head>\n<meta charset="utf-8">\n'
             '<meta name="viewport" content="width=device-width, initial-scale=1">\n'
             f'<title>{" ".join(generator.choice(WORDS) for _ in range(4)).title()}</title>\n'
             '<link rel="stylesheet" href="/static/css/site.css">\n</head>\n<body>\n'
             '<nav class="navbar"><ul class="nav">\n']
    for _ in range(8):
        name = generator.choice(WORDS)
        parts.append(f'<li class="nav-item"><a class="nav-link" href="/{name}/">{name.title()}</a></li>\n')
    parts.append('</ul></nav>\n<main class="container">\n')
    number = 0
    while sum(len(part) for part in parts) < size:
        number += 1
        title = " ".join(generator.choice(WORDS) for _ in range(generator.randrange(2, 6))).title()
        parts.append(f'<div class="card" id="item-{number}">\n<div class="card-body">\n'
                     f'<h3 class="card-title"><a href="/{generator.choice(WORDS)}/{number}">{title}</a></h3>\n')
        sentence = sentence_text(generator, generator.randrange(40, 160), fresh).decode()
        parts.append(f'<p class="card-text">{sentence}</p>\n')
        if generator.random() < 0.5:
            parts.append('<table class="table"><tr>')
            for _ in range(3):
                parts.append(f'<td class="price">{generator.randrange(1, 999)}.{generator.randrange(10, 99)}</td>')
            parts.append('</tr></table>\n')
        parts.append(f'<span class="badge">{generator.choice(WORDS)}</span>'
                     f'<span class="meta">{generator.randrange(1, 28)} {generator.choice(WORDS)}</span>\n'
                     '</div>\n</div>\n')
    parts.append('</main>\n<footer class="footer"><a class="footer-link" href="/contact/">Contact</a>'
                 '</footer>\n</body>\n</html>\n')
    return "".join(parts).encode()[:size]


# COMMAND LISTS

def dictionary_heavy_commands(generator, size):
    words = [(length, generator.randrange(1 << SIZE_BITS[length])) for length in range(4, 13) for _ in range(6)]
    transforms = (0, 0, 0, 1, 1, 9, 6, 44, 2, 13)
    commands = []
    produced = 0
    while produced < size:
        insert = sentence_text(generator, generator.randrange(0, 4))
        produced += len(insert)
        if generator.random() < 0.55 or produced < 40:
            length, number = generator.choice(words)
            transform = generator.choice(transforms)
            start = OFFSETS[length] + number * length
            commands.append(word(length, number, transform, insert=insert))
            produced += len(transform_word(DICTIONARY[start:start + length], transform)[0])
        else:
            length = generator.randrange(4, 40)
            distance = generator.randrange(1, min(produced, 2000))
            commands.append(copy(length, distance, insert=insert))
            produced += length
    commands.append(lit(b"\n"))
    return commands
