# Drawing helpers for the placement pictures

import json
import math
import os
import subprocess

import klayout.db as db
import klayout.lay as lay

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def load(source, work, wired_nets=()):
    """Read a dump, or make one from a database with openroad, with the wires of wired_nets as well."""
    if source.endswith(".json"):
        dump = source
    else:
        if not os.path.isfile(source):
            raise SystemExit(f"{source} is missing")
        os.makedirs(work, exist_ok=True)
        stem = os.path.join(work, os.path.splitext(os.path.basename(source))[0])
        dump = stem + ("_picture_wired.json" if wired_nets else "_picture.json")
        command = ["openroad", "-python", "-no_init", "-no_splash",
                   os.path.join(SCRIPTS, "picture_dump.py"), source, dump]
        if wired_nets:
            with open(stem + "_wired_nets.txt", "w") as handle:
                handle.write("".join(name + "\n" for name in wired_nets))
            command.append(stem + "_wired_nets.txt")
        print(f"picture: dumping {source} to {dump}", flush=True)
        subprocess.run(command, check=True)
        if not os.path.isfile(dump):
            raise SystemExit(f"openroad wrote no {dump}")
    with open(dump) as handle:
        return json.load(handle)


class Canvas:
    """A flat layout in microns, one layer per style, saved as a PNG through a KLayout view."""

    def __init__(self, name):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(name)
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def style(self, colour, fill=True, frame=None, width=1):
        layer = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((layer, colour, fill, frame or colour, width))
        return layer

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def line(self, layer, points, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def dot(self, layer, x, y, radius):
        self.top.shapes(layer).insert(db.DPolygon.ellipse(db.DBox(x - radius, y - radius, x + radius, y + radius), 16))

    def diamond(self, layer, x, y, radius):
        corners = [(x - radius, y), (x, y + radius), (x + radius, y), (x, y - radius)]
        self.top.shapes(layer).insert(db.DPolygon([db.DPoint(px, py) for px, py in corners]))

    def text(self, layer, string, x, y, height, anchor="left", backdrop=None):
        """Write text as polygons, so that it scales with the picture; anchor is left, centre or right."""
        region = self.font.text(string, self.layout.dbu, height / self.font.dheight())
        width = region.bbox().width() * self.layout.dbu
        shift = {"left": 0.0, "centre": -width / 2, "right": -width}[anchor]
        region.move(round((x + shift) / self.layout.dbu), round(y / self.layout.dbu))
        self.top.shapes(layer).insert(region)
        if backdrop is not None:
            pad = 0.2 * height
            self.box(backdrop, x + shift - pad, y - pad, x + shift + width + pad, y + height + pad)
        return width

    def save(self, png, width_px, frame):
        """Draw the styles in the order made, later ones on top, and save frame (a DBox) as the PNG."""
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, colour, fill, frame_colour, line_width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(layer).layer}/0@1"
            node.fill_color = int(colour[1:], 16)
            node.frame_color = int(frame_colour[1:], 16)
            node.dither_pattern = 0 if fill else 1
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height_px = math.ceil(width_px * frame.height() / frame.width())
        view.save_image_with_options(png, width_px, height_px, 0, 2, 0, frame, False)
        print(f"picture: wrote {png}, {width_px} x {height_px} px", flush=True)
