# Lists kit cells whose nitride poly cut (npc) stops just short of a side edge.
# Run as: klayout -b -r flow/npc_steps.py -rd gds=CELLS.gds -rd spacing=0.27
# Prints "cell side distance_um" for each npc edge that lies closer than the spacing to the
# cell's left or right boundary without reaching it.
import pya

layout = pya.Layout()
layout.read(gds)
npc = layout.layer(95, 20)
boundary = layout.layer(236, 0)
limit = float(spacing) / layout.dbu

for cell in layout.each_cell():
    box = cell.bbox_per_layer(boundary)
    if box.empty():
        continue
    region = pya.Region(cell.begin_shapes_rec(npc)).merged()
    found = {}
    for edge in region.edges():
        if edge.p1.x != edge.p2.x:
            continue
        for side, x in (("left", box.left), ("right", box.right)):
            distance = abs(edge.p1.x - x)
            if 0 < distance < limit:
                found[side] = min(found.get(side, distance), distance)
    for side, distance in sorted(found.items()):
        print(f"NPC {cell.name} {side} {distance * layout.dbu:.3f}")
print("NPC done")
