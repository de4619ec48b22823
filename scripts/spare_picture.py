"""A box round each spare island on a layout picture of the whole die.

  $PYTHON_EXE scripts/spare_picture.py RAW.png OUT.png ISLANDS.txt "x0 y0 x1 y1" RADIUS_UM

The picture must show exactly the die window given (um). Basic islands get
a cyan box and double islands a thicker yellow one, each 2 * RADIUS + 10 um
wide round the island's centre.
"""

import sys

import klayout.lay as lay

COLOURS = {"basic": (0xff00ffff, 2), "double": (0xffffff00, 4)}


def main(argv):
    if len(argv) != 6:
        sys.exit(__doc__)
    picture = lay.PixelBuffer.read_png(argv[1])
    x0, y0, x1, y1 = (float(value) for value in argv[4].split())
    half = float(argv[5]) + 5.0
    width, height = picture.width(), picture.height()

    def pixel(x, y):
        return (int(round((x - x0) / (x1 - x0) * (width - 1))), int(round((y1 - y) / (y1 - y0) * (height - 1))))

    count = 0
    for line in open(argv[3]):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        mix, x, y = words[1], float(words[2]), float(words[3])
        if mix not in COLOURS:
            sys.exit("spare_picture: unknown mix " + mix)
        colour, thickness = COLOURS[mix]
        left, top = pixel(x - half, y + half)
        right, bottom = pixel(x + half, y - half)
        for px in range(max(0, left - thickness), min(width, right + thickness + 1)):
            for py in range(max(0, top - thickness), min(height, bottom + thickness + 1)):
                inside = left + thickness <= px <= right - thickness and top + thickness <= py <= bottom - thickness
                if not inside and left <= px <= right and top <= py <= bottom:
                    picture.set_pixel(px, py, colour)
        count += 1
    if not count:
        sys.exit("spare_picture: no islands in " + argv[3])
    picture.write_png(argv[2])
    print("spare_picture: %d islands marked" % count)


if __name__ == "__main__":
    main(sys.argv)
