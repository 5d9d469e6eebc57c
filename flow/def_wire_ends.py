#!/usr/bin/env python3

import os
import re
import sys

DEFAULT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms/asap7/lef/asap7_tech_1x_201209.lef")


def layer_half_widths(lef_path, dbu):
    """Half of each routing layer's default width, in DEF units."""
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif words[0] == "TYPE" and layer and words[1].startswith("ROUTING"):
                routing = True
            elif words[0] == "WIDTH" and layer and routing and layer not in widths:
                widths[layer] = round(float(words[1]) * dbu)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    return {name: width // 2 for name, width in widths.items()}


class Unknown(Exception):
    pass


# The router ends some wires on a short tail whose last point has an
# extension of 0, as in "VIA23 ( 190380 * ) ( 190377 * 0 )". The database
# makes a shape of each segment, so the one that ends at 190380 keeps half a
# width of extension there and reaches 190371, while the GDS stream draws the
# path as one polyline that stops at 190377. Where a path ends on such a tail,
# straight on from the segment before it and shorter than half a width, the
# tail's point moves to half a width past the point before it, so that both
# readings give the database's shape unchanged.
def fix_path(tokens, half, via_layers):
    layer = tokens[0]
    i = 1
    # ('point', x, y, ext, layer, index of '(', index of ')') or (kind, ...)
    elements = []
    last = None
    while i < len(tokens):
        tok = tokens[i]
        if tok == "(":
            close = tokens.index(")", i)
            body = tokens[i + 1:close]
            if len(body) not in (2, 3) or last is None and "*" in body:
                raise Unknown("point ( %s )" % " ".join(body))
            x = last[0] if body[0] == "*" else int(body[0])
            y = last[1] if body[1] == "*" else int(body[1])
            ext = int(body[2]) if len(body) == 3 else None
            elements.append(("point", x, y, ext, layer, i, close))
            last = (x, y)
            i = close + 1
        elif tok == "TAPER":
            i += 1
        elif tok in ("TAPERRULE", "STYLE", "MASK"):
            i += 2
        elif tok in ("RECT", "VIRTUAL"):
            elements.append((tok,))
            i = tokens.index(")", i) + 1
        elif tok in via_layers:
            # A via at the last point: the path goes on on its other layer.
            joined = via_layers[tok]
            if layer not in joined:
                raise Unknown("via %s on %s" % (tok, layer))
            layer = [name for name in joined if name != layer][0]
            elements.append(("via",))
            i += 1
            if i < len(tokens) and tokens[i] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                i += 1
        else:
            raise Unknown(tok)
    if len(elements) < 3:
        return None
    tail, end, before = elements[-1], elements[-2], elements[-3]
    if tail[0] != "point" or tail[3] != 0 or end[0] != "point" or end[3] is not None:
        return None
    # The segment before the tail starts at the point before it, or at the
    # point of a via that stands between them.
    if before[0] == "via" and len(elements) >= 4:
        before = elements[-4]
    if before[0] != "point":
        return None
    bx, by = before[1], before[2]
    ex, ey = end[1], end[2]
    tx, ty = tail[1], tail[2]
    if bx == ex == tx and by != ey:
        step = 1 if ey > by else -1
        gap = (ty - ey) * step
        vertical = True
    elif by == ey == ty and bx != ex:
        step = 1 if ex > bx else -1
        gap = (tx - ex) * step
        vertical = False
    else:
        return None
    h = half.get(tail[4])
    if h is None:
        raise Unknown("layer " + str(tail[4]))
    if gap >= h:
        return None
    if vertical:
        body = ["*", str(ey + step * h), "0"]
    else:
        body = [str(ex + step * h), "*", "0"]
    return tail[5] + 1, tail[6] - 1, body


def via_layer_map(lef_path, def_text):
    """The two routing layers that each via joins, from the technology
    LEF's VIA definitions and the DEF's VIAS section."""
    vias = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = []
            elif name and words[:1] == ["LAYER"]:
                vias[name].append(words[1])
            elif name and words[:2] == ["END", name]:
                name = None
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if words[:1] != ["-"]:
                continue
            layers = []
            if "+ LAYERS" in statement:
                k = words.index("LAYERS")
                layers = [words[k + 1], words[k + 3]]
            else:
                for k, word in enumerate(words):
                    if word == "RECT" and words[k + 1] not in layers:
                        layers.append(words[k + 1])
            vias[words[1]] = layers
    return vias


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: def_wire_ends.py FINAL.def [TECH.lef]")
    def_path = sys.argv[1]
    lef_path = sys.argv[2] if len(sys.argv) == 3 else DEFAULT_LEF
    with open(def_path) as f:
        text = f.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit("def_wire_ends: no UNITS DISTANCE MICRONS in " + def_path)
    half = layer_half_widths(lef_path, int(units.group(1)))
    if not half:
        sys.exit("def_wire_ends: no routing layer widths in " + lef_path)
    vias = via_layer_map(lef_path, text)
    via_layers = {}
    for name, layers in vias.items():
        routing = [layer for layer in layers if layer in half]
        if len(routing) == 2:
            via_layers[name] = routing
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    stop = re.search(r"^END NETS\n", text, re.M)
    if not start or not stop:
        sys.exit("def_wire_ends: no NETS section in " + def_path)
    nets = text[start.end():stop.start()]
    out = []
    fixed = 0
    paths = 0
    # One statement per net: '- name ... ;'. Paths start at '+ ROUTED'
    # (or FIXED, COVER) and at each NEW, and end before the next '+' or ';'.
    for statement in re.split(r"(?<=;)\n", nets):
        spans = [(m.group(), m.start(), m.end()) for m in re.finditer(r"\S+", statement)]
        tokens = [span[0] for span in spans]
        starts = [k + 1 for k, tok in enumerate(tokens)
                  if tok == "NEW" or (tok in ("ROUTED", "FIXED", "COVER") and k > 0 and tokens[k - 1] == "+")]
        edits = []
        for s in starts:
            e = s
            while e < len(tokens) and tokens[e] not in ("NEW", "+", ";"):
                e += 1
            try:
                edit = fix_path(tokens[s:e], half, via_layers)
            except (Unknown, ValueError) as error:
                sys.exit("def_wire_ends: cannot read a path of %s: %s" % (tokens[1], error))
            paths += 1
            if edit:
                first, last, body = edit
                edits.append((spans[s + first][1], spans[s + last][2], " ".join(body)))
        for begin, finish, body in reversed(edits):
            statement = statement[:begin] + body + statement[finish:]
        fixed += len(edits)
        out.append(statement)
    new_text = text[:start.end()] + "\n".join(out) + text[stop.start():]
    if fixed:
        tmp = def_path + ".tmp"
        with open(tmp, "w") as f:
            f.write(new_text)
        os.replace(tmp, def_path)
    print("def_wire_ends: %d of %d routed paths end on a zero-extension tail that the GDS "
          "stream would draw short; rewritten" % (fixed, paths))


if __name__ == "__main__":
    main()
