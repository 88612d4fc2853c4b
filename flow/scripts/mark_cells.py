import math
import struct
import sys
import zlib

# RINGS ON A PNG
# Each listed cell gets a ring, red for SLVT and blue for RVT. The image spans the die exactly.
src, cells, dst = sys.argv[1:4]
data = open(src, 'rb').read()
pos = 8
chunks = []
while pos < len(data):
    length, kind = struct.unpack('>I4s', data[pos:pos + 8])
    chunks.append((kind, data[pos + 8:pos + 8 + length]))
    pos += 12 + length
header = dict(chunks)[b'IHDR']
width, height, depth, color = struct.unpack('>IIBB', header[:10])
assert depth == 8 and color == 6
raw = zlib.decompress(b''.join(body for kind, body in chunks if kind == b'IDAT'))
stride = width * 4
rows = []
previous = bytearray(stride)
offset = 0
for _ in range(height):
    kind = raw[offset]
    line = bytearray(raw[offset + 1:offset + 1 + stride])
    offset += 1 + stride
    for i in range(stride):
        left = line[i - 4] if i >= 4 else 0
        up = previous[i]
        corner = previous[i - 4] if i >= 4 else 0
        if kind == 1:
            line[i] = (line[i] + left) & 255
        elif kind == 2:
            line[i] = (line[i] + up) & 255
        elif kind == 3:
            line[i] = (line[i] + (left + up) // 2) & 255
        elif kind == 4:
            p = left + up - corner
            pa, pb, pc = abs(p - left), abs(p - up), abs(p - corner)
            line[i] = (line[i] + (left if pa <= pb and pa <= pc else up if pb <= pc else corner)) & 255
    rows.append(line)
    previous = line
lines = [line.split() for line in open(cells)]
assert lines[0][0] == 'die'
scale = width / float(lines[0][1])
for name, master, x, y in lines[1:]:
    colour = (255, 40, 40) if master.endswith('_SL') else (40, 120, 255)
    cx, cy = float(x) * scale, height - float(y) * scale
    for ring in range(9, 12):
        for step in range(720):
            px = int(round(cx + ring * math.cos(step * math.pi / 360)))
            py = int(round(cy + ring * math.sin(step * math.pi / 360)))
            if 0 <= px < width and 0 <= py < height:
                rows[py][px * 4:px * 4 + 4] = bytes(colour + (255,))
body = zlib.compress(b''.join(b'\0' + bytes(line) for line in rows), 9)
def chunk(kind, payload):
    return struct.pack('>I', len(payload)) + kind + payload + struct.pack('>I', zlib.crc32(kind + payload) & 0xffffffff)
open(dst, 'wb').write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', body) + chunk(b'IEND', b''))
