#!/usr/bin/env python3
"""DEF rewriting for the ECO's routing round (flow/eco_route.tcl).

The router routes only the nets that the repair rounds changed when every other net is a special
net whose wires are special shapes: it routes no special net and keeps clear of their shapes.
Done in place on the routed database, the router stops with a corrupted heap when it writes its
result, so the round routes a scratch block read from a DEF and copies the new wires back.

  eco_held.py special BLOCK.def TECH.lef OUT.def [SHAPES.txt RELEASED.txt [FORCED.txt]]
      OUT.def is BLOCK.def with every net that has wiring moved to SPECIALNETS, its wiring as
      special rectangles and vias of the same geometry. Nets without wiring stay in NETS. With
      SHAPES.txt (lines 'LAYER X0 Y0 X1 Y1 OWNER', OWNER a net or '-'), a net with a wire or via
      shape that touches a shape of another owner on the same layer stays in NETS without its
      wiring, and its name goes to RELEASED.txt, as do the nets named in FORCED.txt.
  eco_held.py wires ROUTED.def NETS.txt OUT.tcl
      OUT.tcl rebuilds the wiring of the nets named in NETS.txt (one a line) from ROUTED.def with
      odb::dbWireEncoder; it fails on a named net that has no wiring there.
  eco_held.py patch ROUTED.def NETS.txt MARKERS.rpt TECH.lef WIRES.tcl OUT.tcl
      OUT.tcl is WIRES.tcl with a patch on each line end of a named net that a corner spacing
      of MARKERS.rpt (drt::check_drc) names against a net that is not named: the end is
      extended along its track until it overlaps the other shape by OVERLAP.

Either mode exits non-zero on wiring it cannot read (TAPERRULE, POLYGON, a via that does not
touch the element's current layer or an unknown token), so that no net is held or rebuilt with
shapes missing. A via in a wiring element moves the element to the via's other metal layer, as
the DEF writer uses it for jogs (M1 ( x y ) VIA12 ( x2 * ) VIA23 ( * y2 ) ...).
"""
import re
import sys

TOKEN = re.compile(r'\(|\)|;|[^\s()]+')


def section(text, name):
    start = re.search(rf'^{name} (\d+) ;\n', text, re.M)
    end = re.search(rf'^END {name}\n', text, re.M)
    if not start or not end:
        raise SystemExit(f'eco_held: no {name} section')
    return start, end


def entries(body):
    """(name, tokens, raw text) of each '- name ... ;' entry"""
    out = []
    for raw in re.findall(r'\s*-\s.*?;(?=\s*(?:-\s|$))', body, re.S):
        tokens = TOKEN.findall(raw)
        if tokens[0] != '-':
            raise SystemExit(f'eco_held: unparsed entry {raw[:80]}')
        out.append((tokens[1], tokens, raw))
    return out


def split_entry(tokens):
    """connections, other '+' statements, wiring elements of a NETS entry"""
    head = []
    plus = []
    wiring = []
    i = 2
    while i < len(tokens) and tokens[i] != '+' and tokens[i] != ';':
        head.append(tokens[i])
        i += 1
    while i < len(tokens) and tokens[i] != ';':
        # tokens[i] is '+'
        key = tokens[i + 1]
        j = i + 2
        body = []
        while j < len(tokens) and tokens[j] not in ('+', ';'):
            body.append(tokens[j])
            j += 1
        if key in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
            element = []
            for tok in body:
                if tok == 'NEW':
                    wiring.append(element)
                    element = []
                else:
                    element.append(tok)
            wiring.append(element)
        else:
            plus.append([key] + body)
        i = j
    return head, plus, [e for e in wiring if e]


def parse_point(tokens, i, prev):
    """tokens[i] is '('; returns (x, y, ext or None), next index"""
    j = tokens.index(')', i)
    values = tokens[i + 1:j]
    if len(values) not in (2, 3):
        raise ValueError(f'point {values}')
    x = prev[0] if values[0] == '*' else int(values[0])
    y = prev[1] if values[1] == '*' else int(values[1])
    ext = None
    if len(values) == 3 and values[2] != '*':
        ext = int(values[2])
    return (x, y, ext), j + 1


def element_items(tokens):
    """layer, taper and the items of one wiring element: ('p', x, y, ext), ('v', via),
    ('r', dx0, dy0, dx1, dy1), ('virtual', x, y)"""
    layer = tokens[0]
    items = []
    taper = False
    prev = None
    i = 1
    while i < len(tokens):
        tok = tokens[i]
        if tok == 'TAPER':
            taper = True
            i += 1
        elif tok in ('TAPERRULE', 'POLYGON'):
            raise ValueError(tok)
        elif tok in ('STYLE', 'MASK'):
            i += 2
        elif tok == '(':
            point, i = parse_point(tokens, i, prev)
            items.append(('p',) + point)
            prev = point
        elif tok == 'VIRTUAL':
            point, i = parse_point(tokens, i + 1, prev)
            items.append(('virtual', point[0], point[1]))
            prev = point
        elif tok == 'RECT':
            j = tokens.index(')', i + 1)
            items.append(('r',) + tuple(int(v) for v in tokens[i + 2:j]))
            i = j + 1
        elif re.match(r'^[A-Za-z_]', tok):
            if prev is None:
                raise ValueError(f'via {tok} without a point')
            items.append(('v', tok))
            i += 1
        else:
            raise ValueError(f'token {tok}')
    return layer, taper, items


def lef_widths(path):
    widths = {}
    layer = None
    for line in open(path):
        words = line.split()
        start = re.match(r'^LAYER (\S+)\s*$', line)
        if start and layer is None:
            layer = start.group(1)
        elif re.match(rf'^END {re.escape(layer)}\s*$', line) if layer else False:
            layer = None
        elif layer and len(words) >= 2 and words[0] == 'WIDTH' and layer not in widths:
            widths[layer] = float(words[1])
    return widths


def via_layers(tech_lef, text):
    """the two metal layers of each via of the tech LEF and of the DEF's VIAS section"""
    lef = open(tech_lef).read()
    routing = set(re.findall(r'^LAYER (\S+)\s*\n\s*TYPE ROUTING ;', lef, re.M))
    vias = {}
    for match in re.finditer(r'^VIA (\S+).*?\n(.*?)^END \1\s*$', lef, re.M | re.S):
        vias[match.group(1)] = [name for name in re.findall(r'^\s*LAYER (\S+) ;', match.group(2), re.M)
                                if name in routing]
    if re.search(r'^VIAS', text, re.M):
        start, end = section(text, 'VIAS')
        for name, tokens, raw in entries(text[start.end():end.start()]):
            layers = re.search(r'\+ LAYERS (\S+) \S+ (\S+)', raw)
            if layers:
                vias[name] = [layers.group(1), layers.group(2)]
            else:
                vias[name] = sorted({m for m in re.findall(r'\+ RECT (\S+)', raw) if m in routing})
    for name, layers in vias.items():
        if len(layers) != 2:
            raise SystemExit(f'eco_held: via {name} has metal layers {layers}')
    return vias


def via_shapes(tech_lef, text, units):
    """rectangles of each via by layer, relative to its origin, in DEF units"""
    shapes = {}
    lef = open(tech_lef).read()
    for match in re.finditer(r'^VIA (\S+).*?\n(.*?)^END \1\s*$', lef, re.M | re.S):
        rects = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(';', ' ').split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                rects.append((layer,) + tuple(round(float(v) * units) for v in words[1:5]))
        shapes[match.group(1)] = rects
    if re.search(r'^VIAS', text, re.M):
        start, end = section(text, 'VIAS')
        for name, tokens, raw in entries(text[start.end():end.start()]):
            shapes[name] = [(m.group(1),) + tuple(int(v) for v in m.group(2, 3, 4, 5)) for m in
                            re.finditer(r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', raw)]
    return shapes


class Shapes:
    """the placed cells' shapes of SHAPES.txt, in bins of one micron"""

    def __init__(self, path, units):
        self.bin = units
        self.bins = {}
        for line in open(path):
            words = line.split()
            if len(words) != 6:
                raise SystemExit(f'eco_held: unparsed shape line {line.strip()}')
            layer, owner = words[0], words[5]
            box = tuple(int(v) for v in words[1:5])
            for key in self.keys(layer, box):
                self.bins.setdefault(key, []).append((box, owner))

    def keys(self, layer, box):
        for bx in range(box[0] // self.bin, box[2] // self.bin + 1):
            for by in range(box[1] // self.bin, box[3] // self.bin + 1):
                yield layer, bx, by

    def touches(self, layer, box, net):
        for key in self.keys(layer, box):
            for other, owner in self.bins.get(key, ()):
                if owner != net and box[0] <= other[2] and other[0] <= box[2] and \
                        box[1] <= other[3] and other[1] <= box[3]:
                    return True
        return False


def special(block_def, tech_lef, out_def, shapes_file=None, released_file=None, forced_file=None):
    text = open(block_def).read()
    vias = via_layers(tech_lef, text)
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    widths = {name: round(w * units) for name, w in lef_widths(tech_lef).items()}
    cells = Shapes(shapes_file, units) if shapes_file else None
    via_rects = via_shapes(tech_lef, text, units) if shapes_file else {}
    released = []
    forced = set(line.strip() for line in open(forced_file) if line.strip()) if forced_file else set()
    rules = {}
    if re.search(r'^NONDEFAULTRULES', text, re.M):
        start, end = section(text, 'NONDEFAULTRULES')
        for name, tokens, raw in entries(text[start.end():end.start()]):
            rules[name] = {m.group(1): int(m.group(2))
                           for m in re.finditer(r'\+ LAYER (\S+) WIDTH (\d+)', raw)}
    start, end = section(text, 'NETS')
    keep = []
    held = []
    shapes = 0
    for name, tokens, raw in entries(text[start.end():end.start()]):
        head, plus, wiring = split_entry(tokens)
        if not wiring:
            keep.append(raw)
            continue
        rule = {}
        for statement in plus:
            if statement[0] == 'NONDEFAULTRULE':
                rule = rules[statement[1]]
        lines = [f'    - {name} ' + ' '.join(head).replace('( ', '(').replace(' )', ')')
                 .replace('(', '( ').replace(')', ' )')]
        for statement in plus:
            if statement[0] == 'USE':
                lines.append(f'      + USE {statement[1]}')
        for element in wiring:
            try:
                layer, taper, items = element_items(element)
            except ValueError as error:
                raise SystemExit(f'eco_held: net {name}: {error} in {" ".join(element)}')
            prev = None
            for item in items:
                width = widths[layer] if taper or layer not in rule else rule[layer]
                half = width // 2
                if item[0] == 'p':
                    x, y, ext = item[1:]
                    if prev is not None:
                        e0 = half if prev[2] is None else prev[2]
                        e1 = half if ext is None else ext
                        (x0, y0, a), (x1, y1, b) = sorted([(prev[0], prev[1], e0), (x, y, e1)])
                        if x0 == x1:
                            box = (x0 - half, y0 - a, x1 + half, y1 + b)
                        elif y0 == y1:
                            box = (x0 - a, y0 - half, x1 + b, y1 + half)
                        else:
                            raise SystemExit(f'eco_held: net {name}: diagonal wire')
                        lines.append(f'      + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )')
                    prev = (x, y, ext)
                elif item[0] == 'virtual':
                    prev = (item[1], item[2], None)
                elif item[0] == 'r':
                    dx0, dy0, dx1, dy1 = item[1:]
                    lines.append(f'      + RECT {layer} ( {prev[0] + dx0} {prev[1] + dy0} ) '
                                 f'( {prev[0] + dx1} {prev[1] + dy1} )')
                elif item[0] == 'v':
                    lines.append(f'      + ROUTED {layer} 0 ( {prev[0]} {prev[1]} ) {item[1]}')
                    if item[1] not in vias or layer not in vias[item[1]]:
                        raise SystemExit(f'eco_held: net {name}: via {item[1]} off layer {layer}')
                    layer = [other for other in vias[item[1]] if other != layer][0]
        if name.replace('\\', '') in forced or name in forced or (cells and touching(cells, name, lines, via_rects)):
            released.append(name.replace('\\', ''))
            keep.append(re.sub(r'\+ (ROUTED|FIXED|COVER|NOSHIELD) .*?(?=\+ [A-Z]|;\s*$)', '', raw, flags=re.S))
            continue
        shapes += sum(1 for line in lines if line.lstrip().startswith('+ RECT') or line.lstrip().startswith('+ ROUTED'))
        held.append('\n'.join(lines) + ' ;\n')
    sstart, send = section(text, 'SPECIALNETS')
    count = int(sstart.group(1))
    out = (text[:sstart.start()] + f'SPECIALNETS {count + len(held)} ;\n' +
           text[sstart.end():send.start()] + ''.join(held) + text[send.start():start.start()] +
           f'NETS {len(keep)} ;\n' + ''.join(r.lstrip('\n') + '\n' for r in keep) + text[end.start():])
    open(out_def, 'w').write(out)
    if released_file:
        open(released_file, 'w').write(''.join(f'{name}\n' for name in released))
    print(f'eco_held: {len(held)} nets held as special nets with {shapes} shapes, '
          f'{len(keep)} nets left to route, {len(released)} of them for touching a changed cell')


def touching(cells, name, lines, via_rects):
    """whether a held net's shapes, as written in its SPECIALNETS lines, touch a cell shape"""
    for line in lines:
        words = line.split()
        if words[:2] == ['+', 'RECT']:
            layer = words[2]
            box = (int(words[4]), int(words[5]), int(words[8]), int(words[9]))
            if cells.touches(layer, box, name):
                return True
        elif words[:2] == ['+', 'ROUTED']:
            x, y, via = int(words[5]), int(words[6]), words[8]
            if via not in via_rects:
                raise SystemExit(f'eco_held: net {name}: no geometry for via {via}')
            for layer, x0, y0, x1, y1 in via_rects[via]:
                if cells.touches(layer, (x + x0, y + y0, x + x1, y + y1), name):
                    return True
    return False


def wires(routed_def, names_file, out_tcl):
    text = open(routed_def).read()
    wanted = [line.strip() for line in open(names_file) if line.strip()]
    start, end = section(text, 'NETS')
    found = {}
    for name, tokens, raw in entries(text[start.end():end.start()]):
        unescaped = name.replace('\\', '')
        if unescaped in wanted or name in wanted:
            found[unescaped if unescaped in wanted else name] = split_entry(tokens)[2]
    missing = [n for n in wanted if n not in found or not found[n]]
    if missing:
        raise SystemExit(f'eco_held: {len(missing)} nets without wiring in {routed_def}: {missing[:5]}')
    lines = ['# generated by flow/eco_held.py from the routed scratch block']
    for name, wiring in found.items():
        lines.append(f'eco_wire_begin {{{name}}}')
        for element in wiring:
            try:
                layer, taper, items = element_items(element)
            except ValueError as error:
                raise SystemExit(f'eco_held: net {name}: {error}')
            lines.append(f'eco_wire_path {layer} {int(taper)}')
            for item in items:
                if item[0] == 'p':
                    lines.append(f'eco_wire_point {item[1]} {item[2]}' + ('' if item[3] is None else f' {item[3]}'))
                elif item[0] == 'virtual':
                    raise SystemExit(f'eco_held: net {name}: VIRTUAL in routed wiring')
                elif item[0] == 'r':
                    lines.append('eco_wire_rect ' + ' '.join(str(v) for v in item[1:]))
                elif item[0] == 'v':
                    lines.append(f'eco_wire_via {item[1]}')
        lines.append('eco_wire_end')
    open(out_tcl, 'w').write('\n'.join(lines) + '\n')
    print(f'eco_held: wiring of {len(found)} nets written')


# overlap of a patched line end with the held shape beside it, in DEF units (nm)
OVERLAP = 4


def net_rects(wiring, widths, rule, via_rects):
    """metal and cut rectangles of a net's DEF wiring, with the layer of each"""
    out = []
    for element in wiring:
        layer, taper, items = element_items(element)
        prev = None
        for item in items:
            width = widths[layer] if taper or layer not in rule else rule[layer]
            half = width // 2
            if item[0] == 'p':
                x, y, ext = item[1:]
                if prev is not None:
                    e0 = half if prev[2] is None else prev[2]
                    e1 = half if ext is None else ext
                    (x0, y0, a), (x1, y1, b) = sorted([(prev[0], prev[1], e0), (x, y, e1)])
                    if x0 == x1:
                        out.append((layer, x0 - half, y0 - a, x1 + half, y1 + b))
                    else:
                        out.append((layer, x0 - a, y0 - half, x1 + b, y1 + half))
                prev = (x, y, ext)
            elif item[0] == 'r':
                out.append((layer, prev[0] + item[1], prev[1] + item[2], prev[0] + item[3], prev[1] + item[4]))
            elif item[0] == 'v':
                if item[1] not in via_rects:
                    raise SystemExit(f'eco_held: no geometry for via {item[1]}')
                metals = []
                for name, x0, y0, x1, y1 in via_rects[item[1]]:
                    out.append((name, prev[0] + x0, prev[1] + y0, prev[0] + x1, prev[1] + y1))
                    if re.match(r'^M\d+$', name) and name != layer and name not in metals:
                        metals.append(name)
                if len(metals) != 1:
                    raise SystemExit(f'eco_held: via {item[1]} off layer {layer}')
                layer = metals[0]
            elif item[0] == 'virtual':
                prev = (item[1], item[2], None)
    return out


def line_end(rects, layer, box):
    """the rectangle of a net whose line end borders a corner-spacing marker, and the way to
    extend it"""
    vertical = int(layer[1:]) % 2 == 1
    for rect in rects:
        if rect[0] != layer:
            continue
        if vertical and (rect[3] == box[0] or rect[1] == box[2]):
            if rect[4] == box[1] and rect[2] < box[1]:
                return rect, 'up'
            if rect[2] == box[3] and rect[4] > box[3]:
                return rect, 'down'
        if not vertical and (rect[4] == box[1] or rect[2] == box[3]):
            if rect[3] == box[0] and rect[1] < box[0]:
                return rect, 'right'
            if rect[1] == box[2] and rect[3] > box[2]:
                return rect, 'left'
    return None, None


def patch(routed_def, names_file, markers_file, tech_lef, wires_tcl, out_tcl):
    text = open(routed_def).read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    widths = {name: round(w * units) for name, w in lef_widths(tech_lef).items()}
    via_rects = via_shapes(tech_lef, text, units)
    rules = {}
    if re.search(r'^NONDEFAULTRULES', text, re.M):
        start, end = section(text, 'NONDEFAULTRULES')
        for name, tokens, raw in entries(text[start.end():end.start()]):
            rules[name] = {m.group(1): int(m.group(2))
                           for m in re.finditer(r'\+ LAYER (\S+) WIDTH (\d+)', raw)}
    # nets go by their names without escapes here, as the checker's markers give them
    wanted = [line.strip() for line in open(names_file) if line.strip()]
    plain_wanted = {name.replace('\\', '') for name in wanted}
    start, end = section(text, 'NETS')
    rects = {}
    for name, tokens, raw in entries(text[start.end():end.start()]):
        plain = name.replace('\\', '')
        if plain not in plain_wanted:
            continue
        head, plus, wiring = split_entry(tokens)
        rule = {}
        for statement in plus:
            if statement[0] == 'NONDEFAULTRULE':
                rule = rules[statement[1]]
        try:
            rects[plain] = net_rects(wiring, widths, rule, via_rects)
        except ValueError as error:
            raise SystemExit(f'eco_held: net {plain}: {error}')
    missing = [name for name in wanted if name.replace('\\', '') not in rects]
    if missing:
        raise SystemExit(f'eco_held: {len(missing)} nets without wiring in {routed_def}: {missing[:5]}')

    report = open(markers_file).read()
    markers = re.findall(r'violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \((\S+), (\S+)\) - '
                         r'\((\S+), (\S+)\) on Layer (\S+)', report)
    if len(markers) != report.count('violation type:'):
        raise SystemExit(f'eco_held: {report.count("violation type:")} markers in {markers_file}, '
                         f'{len(markers)} read')
    patches = {}
    found = 0
    count = 0
    for kind, sources, x0, y0, x1, y1, layer in markers:
        nets = [name.replace('\\', '') for name in re.findall(r'net:(\S+)', sources)]
        if kind != 'Corner Spacing' or len(nets) != 2:
            continue
        routed = [name for name in nets if name in rects]
        if len(routed) != 1:
            continue
        found += 1
        box = [round(float(value) * units) for value in (x0, y0, x1, y1)]
        rect, way = line_end(rects[routed[0]], layer, box)
        if rect is None:
            print(f'eco patch: no line end of {routed[0]} at the corner spacing on {layer} at {x0} {y0}')
            continue
        _, rx0, ry0, rx1, ry1 = rect
        extension = {'up': (rx0, ry1, rx1, box[3] + OVERLAP), 'down': (rx0, box[1] - OVERLAP, rx1, ry0),
                     'right': (rx1, ry0, box[2] + OVERLAP, ry1), 'left': (box[0] - OVERLAP, ry0, rx0, ry1)}[way]
        patches.setdefault(routed[0], []).append((layer, extension))
        count += 1

    out = []
    current = None
    for line in open(wires_tcl).read().splitlines():
        if line.startswith('eco_wire_begin '):
            current = line.split(None, 1)[1].strip('{}').replace('\\', '')
        if line == 'eco_wire_end' and current in patches:
            for layer, (px0, py0, px1, py1) in patches[current]:
                x, y = (px0 + px1) // 2, (py0 + py1) // 2
                out += [f'eco_wire_path {layer} 0', f'eco_wire_point {x} {y}',
                        f'eco_wire_rect {px0 - x} {py0 - y} {px1 - x} {py1 - y}']
        out.append(line)
    open(out_tcl, 'w').write('\n'.join(out) + '\n')
    print(f'eco patch: {found} corner spacings between routed and held wires in {markers_file}, '
          f'{count} line ends of {len(patches)} nets extended')


def main():
    if len(sys.argv) in (5, 7, 8) and sys.argv[1] == 'special':
        special(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == 'wires':
        wires(*sys.argv[2:])
    elif len(sys.argv) == 8 and sys.argv[1] == 'patch':
        patch(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == '__main__':
    main()
