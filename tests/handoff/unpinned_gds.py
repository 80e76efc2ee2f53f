import pya

# sky130 metal layers: li1, met1 to met5
METALS = (67, 68, 69, 70, 71, 72)
PIN = 16
DRAWING = 20

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

removed = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in METALS or info.datatype != PIN:
        continue
    pins = {shape.polygon.to_s() for shape in top.shapes(index).each() if shape.is_box() or shape.is_polygon()}
    drawing = top.shapes(layout.layer(info.layer, DRAWING))
    copies = [shape for shape in drawing.each() if (shape.is_box() or shape.is_polygon())
              and shape.polygon.to_s() in pins]
    for shape in copies:
        drawing.erase(shape)
    removed += len(copies)
    print(f"layer {info.layer}: {len(copies)} drawing copies of {len(pins)} pin shapes removed")

if removed == 0:
    raise RuntimeError("no drawing copy of a pin shape found")
layout.write(output)
print(f"{top.name}: {removed} drawing copies removed, written to {output}")
