import struct
import zlib

import numpy

# 5 x 7 glyphs, one row a number, top row first
GLYPHS = {
    ' ': (0, 0, 0, 0, 0, 0, 0),
    'A': (0x0e, 0x11, 0x11, 0x1f, 0x11, 0x11, 0x11),
    'B': (0x1e, 0x11, 0x11, 0x1e, 0x11, 0x11, 0x1e),
    'C': (0x0e, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0e),
    'D': (0x1e, 0x11, 0x11, 0x11, 0x11, 0x11, 0x1e),
    'E': (0x1f, 0x10, 0x10, 0x1e, 0x10, 0x10, 0x1f),
    'F': (0x1f, 0x10, 0x10, 0x1e, 0x10, 0x10, 0x10),
    'G': (0x0e, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0f),
    'H': (0x11, 0x11, 0x11, 0x1f, 0x11, 0x11, 0x11),
    'I': (0x0e, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0e),
    'J': (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0c),
    'K': (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    'L': (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1f),
    'M': (0x11, 0x1b, 0x15, 0x15, 0x11, 0x11, 0x11),
    'N': (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    'O': (0x0e, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0e),
    'P': (0x1e, 0x11, 0x11, 0x1e, 0x10, 0x10, 0x10),
    'Q': (0x0e, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0d),
    'R': (0x1e, 0x11, 0x11, 0x1e, 0x14, 0x12, 0x11),
    'S': (0x0f, 0x10, 0x10, 0x0e, 0x01, 0x01, 0x1e),
    'T': (0x1f, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    'U': (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0e),
    'V': (0x11, 0x11, 0x11, 0x11, 0x11, 0x0a, 0x04),
    'W': (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0a),
    'X': (0x11, 0x11, 0x0a, 0x04, 0x0a, 0x11, 0x11),
    'Y': (0x11, 0x11, 0x0a, 0x04, 0x04, 0x04, 0x04),
    'Z': (0x1f, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1f),
    '0': (0x0e, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0e),
    '1': (0x04, 0x0c, 0x04, 0x04, 0x04, 0x04, 0x0e),
    '2': (0x0e, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1f),
    '3': (0x1f, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0e),
    '4': (0x02, 0x06, 0x0a, 0x12, 0x1f, 0x02, 0x02),
    '5': (0x1f, 0x10, 0x1e, 0x01, 0x01, 0x11, 0x0e),
    '6': (0x06, 0x08, 0x10, 0x1e, 0x11, 0x11, 0x0e),
    '7': (0x1f, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    '8': (0x0e, 0x11, 0x11, 0x0e, 0x11, 0x11, 0x0e),
    '9': (0x0e, 0x11, 0x11, 0x0f, 0x01, 0x02, 0x0c),
    '.': (0x00, 0x00, 0x00, 0x00, 0x00, 0x0c, 0x0c),
    '%': (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    '(': (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ')': (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
    ',': (0x00, 0x00, 0x00, 0x00, 0x0c, 0x04, 0x08),
    '-': (0x00, 0x00, 0x00, 0x1f, 0x00, 0x00, 0x00),
    ':': (0x00, 0x0c, 0x0c, 0x00, 0x0c, 0x0c, 0x00),
    '/': (0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x00),
    'm': (0x00, 0x00, 0x1a, 0x15, 0x15, 0x11, 0x11),
}

# Dark blue through green and yellow to dark red
STOPS = numpy.array([(0.00, 48, 18, 59), (0.25, 62, 135, 250), (0.50, 40, 222, 150),
                     (0.75, 250, 190, 55), (1.00, 150, 16, 6)])
BACKGROUND = (64, 64, 64)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def colours(values):
    """Colours of values between 0 and 1."""
    values = numpy.clip(values, 0.0, 1.0)
    return numpy.stack([numpy.interp(values, STOPS[:, 0], STOPS[:, channel]) for channel in (1, 2, 3)],
                       axis=-1).astype(numpy.uint8)


def text(image, x, y, words, size=2, colour=WHITE):
    for character in words:
        rows = GLYPHS.get(character) or GLYPHS.get(character.upper(), GLYPHS['.'])
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = colour
        x += 6 * size
    return x


def text_width(words, size=2):
    return 6 * size * len(words)


def frame(image, left, top, right, bottom, colour, width=1):
    image[top:top + width, left:right + 1] = colour
    image[bottom - width + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + width] = colour
    image[top:bottom + 1, right - width + 1:right + 1] = colour


def panel(die, core, points, srams, sram_drop, taps, worst, top_mv, microns_per_pixel):
    """A colour map of the drop at every pin over the die, with the SRAMs, the taps and the worst pin."""
    width = int((die[2] - die[0]) / microns_per_pixel) + 1
    height = int((die[3] - die[1]) / microns_per_pixel) + 1
    drop = numpy.full((height, width), numpy.nan)

    def pixel_box(box):
        return (int((box[0] - die[0]) / microns_per_pixel), height - 1 - int((box[3] - die[1]) / microns_per_pixel),
                int((box[2] - die[0]) / microns_per_pixel), height - 1 - int((box[1] - die[1]) / microns_per_pixel))

    x = (numpy.array([point[0] for point in points]) - die[0]) / microns_per_pixel
    y = (numpy.array([point[1] for point in points]) - die[1]) / microns_per_pixel
    value = numpy.array([point[2] for point in points]) * 1e3
    columns = numpy.clip(x.astype(int), 0, width - 1)
    rows = numpy.clip(height - 1 - y.astype(int), 0, height - 1)
    order = numpy.argsort(value)
    drop[rows[order], columns[order]] = value[order]

    # Power pins lie on every other row edge only, so pixels between them
    # take the drop of the nearest pin above or below within the core.
    left, top, right, bottom = pixel_box(core)
    inside = drop[top:bottom + 1, left:right + 1]
    for shift in (1, -1, 2, -2):
        moved = numpy.roll(inside, shift, axis=0)
        empty = numpy.isnan(inside)
        inside[empty] = moved[empty]
    for shift in (1, -1):
        moved = numpy.roll(inside, shift, axis=1)
        empty = numpy.isnan(inside)
        inside[empty] = moved[empty]

    for name, box in srams.items():
        left, top, right, bottom = pixel_box(box)
        drop[top:bottom + 1, left:right + 1] = sram_drop[name] * 1e3
    image = numpy.empty((height, width, 3), numpy.uint8)
    image[:] = BACKGROUND
    known = ~numpy.isnan(drop)
    image[known] = colours(drop[known] / top_mv)
    for box in srams.values():
        frame(image, *pixel_box(box), WHITE)
    frame(image, 0, 0, width - 1, height - 1, WHITE)

    # Taps and worst pin are drawn larger than life so that they show.
    for box in taps:
        left, top, right, bottom = pixel_box(box)
        centre_x, centre_y = (left + right) // 2, (top + bottom) // 2
        image[max(centre_y - 5, 0):centre_y + 6, max(centre_x - 5, 0):centre_x + 6] = BLACK
        image[max(centre_y - 3, 0):centre_y + 4, max(centre_x - 3, 0):centre_x + 4] = WHITE
    centre_x = int((worst[0] - die[0]) / microns_per_pixel)
    centre_y = height - 1 - int((worst[1] - die[1]) / microns_per_pixel)
    for radius, colour in ((9, BLACK), (7, WHITE)):
        frame(image, max(centre_x - radius, 0), max(centre_y - radius, 0), min(centre_x + radius, width - 1),
              min(centre_y + radius, height - 1), colour, width=2)
    return image


def picture(path, title, panels, top_mv, margin=16):
    """Panels side by side under their titles, above a colour bar from 0 to top_mv millivolts.

    panels holds (title lines, image) pairs.
    """
    panel_height = max(image.shape[0] for _, image in panels)
    title_height = 2 * 18 + 8
    width = sum(image.shape[1] for _, image in panels) + margin * (len(panels) + 1)
    height = margin + 24 + title_height + panel_height + margin + 20 + 24 + margin
    canvas = numpy.zeros((height, width, 3), numpy.uint8)
    canvas[:] = (24, 24, 24)
    text(canvas, margin, margin, title, size=3)
    x = margin
    top = margin + 24 + 8
    for lines, image in panels:
        for number, line in enumerate(lines):
            text(canvas, x, top + number * 18, line)
        canvas[top + title_height:top + title_height + image.shape[0], x:x + image.shape[1]] = image
        x += image.shape[1] + margin

    # COLOUR BAR
    bar_top = top + title_height + panel_height + margin
    bar_width = width - 2 * margin
    canvas[bar_top:bar_top + 20, margin:margin + bar_width] = colours(numpy.linspace(0.0, 1.0, bar_width))[None, :, :]
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        label = f'{fraction * top_mv:.1f} mV'
        at = margin + int(fraction * (bar_width - 1))
        canvas[bar_top + 20:bar_top + 26, at:at + 2] = WHITE
        left = min(max(at - text_width(label) // 2, margin), width - margin - text_width(label))
        text(canvas, left, bar_top + 30, label)
    write_png(path, canvas)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))
