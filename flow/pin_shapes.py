import pya

# sky130 metal layers: li1, met1 to met5
METALS = (67, 68, 69, 70, 71, 72)
PIN = 16
DRAWING = 20

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in METALS or info.datatype != PIN:
        continue
    shapes = top.shapes(index)
    target = layout.layer(info.layer, DRAWING)
    top.shapes(target).insert(shapes)
    copied += shapes.size()
    print(f"layer {info.layer}: {shapes.size()} pin shapes copied to datatype {DRAWING}")

layout.write(output)
print(f"{top.name}: {copied} pin shapes copied, written to {output}")
