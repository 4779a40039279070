# Signal nets whose routed wires cross a window on given layers, one name a line, for
# ECO_FREE_NETS lists (Makefile). Wire segments are read as centre lines from each net's
# wire (odb's decoder), vias are left out. Run by OpenROAD's Python:
#   openroad -python -exit scripts/nets_in_window.py DATABASE.odb LAYERS X1 Y1 X2 Y2
# LAYERS is a comma list such as M2; coordinates in um. The Makefile's ECO_FREE_NETS_3
# came from
#   ... 7_eco3_violations.odb M2 154.5 128.25 161.0 128.736
# on run P27 (the global route cell row under completion bank 2's lower macro).
import sys
import odb

if len(sys.argv) != 7:
    sys.exit("usage: nets_in_window.py DATABASE.odb LAYERS X1 Y1 X2 Y2")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
layers = set(sys.argv[2].split(","))
for name in layers:
    if db.getTech().findLayer(name) is None:
        sys.exit(f"nets_in_window.py: no layer {name}")
dbu = block.getDbUnitsPerMicron()
x1, y1, x2, y2 = (round(float(v) * dbu) for v in sys.argv[3:7])
paths = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
         odb.dbWireDecoder.VWIRE)
points = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
found = []
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    prev = None
    hit = False
    while not hit:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in paths:
            layer = decoder.getLayer().getName()
            prev = None
        elif op in points:
            point = tuple(decoder.getPoint()[:2])
            if prev is not None and layer in layers:
                xa, xb = sorted((point[0], prev[0]))
                ya, yb = sorted((point[1], prev[1]))
                hit = not (xb < x1 or xa > x2 or yb < y1 or ya > y2)
            prev = point
    if hit:
        found.append(net.getName())
for name in sorted(found):
    print(name)
print(f"nets_in_window.py: {len(found)} nets", file=sys.stderr)
