#!/usr/bin/env python3
# ==============================================================================
# def_junctions.py  Routed DEF paths joined at crowded points
# ==============================================================================

# OpenROAD keeps each NEW statement of a DEF-read net as a loose path and
# orders the paths into a tree before extraction. Where five or more path ends
# and via landings meet at one point, some statement orders lose the link
# (spare_39_low in run 7 came out in two pieces). Two segments that end at such
# a point are joined into one path through it, until three items are left;
# the shapes stay exactly as they were.

import argparse, re, sys, collections

def via_layers(def_path, lef_paths):
    layers = {}
    order = []
    for lef in lef_paths:
        cur = None
        for line in open(lef):
            f = line.split()
            if not f: continue
            if f[0] == 'LAYER' and len(f) == 2 and cur is None:
                cur = ('layer', f[1])
            elif f[0] == 'TYPE' and cur and cur[0] == 'layer':
                if f[1] == 'ROUTING': order.append(cur[1])
            elif f[0].upper() == 'VIA' and len(f) >= 2:
                cur = ('via', f[1]); layers[f[1]] = []
            elif f[0] == 'LAYER' and cur and cur[0] == 'via':
                layers[cur[1]].append(f[1].rstrip(';'))
            elif f[0] == 'END' and cur and len(f) == 2 and f[1] == cur[1]:
                cur = None
    text = open(def_path).read()
    m = re.search(r'^VIAS \d+ ;(.*?)^END VIAS', text, re.S | re.M)
    if m:
        for v in re.finditer(r'-\s+(\S+)(.*?);', m.group(1), re.S):
            lm = re.search(r'\+ LAYERS (\S+) \S+ (\S+)', v.group(2))
            if lm: layers[v.group(1)] = [lm.group(1), lm.group(2)]
    rank = {n: i for i, n in enumerate(order)}
    out = {}
    for name, ls in layers.items():
        r = [l for l in ls if l in rank]
        if len(r) >= 2:
            r.sort(key=rank.get)
            out[name] = (r[0], r[-1])
    return out

def nets_section(src, dst, transform):
    out = open(dst, 'w')
    inside = False; buf = []
    for line in open(src):
        if line.startswith('NETS '):
            inside = True; out.write(line); continue
        if line.startswith('END NETS'):
            inside = False
        if not inside:
            out.write(line); continue
        buf.append(line)
        if not line.rstrip().endswith(';'):
            continue
        text = ''.join(buf); buf = []
        if '+ ROUTED' not in text:
            out.write(text); continue
        head, wiring = text.split('+ ROUTED', 1)
        wiring = wiring.rstrip().rstrip(';').strip()
        stmts = [s.strip() for s in re.split(r'\s+NEW\s+', wiring)]
        name = head.split()[1]
        stmts = transform(name, stmts)
        out.write(head + '+ ROUTED ' + '\n      NEW '.join(stmts) + ' ;\n')
    out.close()

SEGMENT = re.compile(r'^(\S+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)$')
VIA = re.compile(r'^(\S+) \( (-?\d+) (-?\d+) \) (\S+)$')

def fmt_path(layer, points, via_end=None):
    text = '%s ( %d %d )' % (layer, points[0][0], points[0][1])
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        text += ' ( %s %s )' % ('*' if x1 == x0 else x1, '*' if y1 == y0 else y1)
    if via_end:
        text += ' ' + via_end
    return text

def make_transform(vias, trigger, limit, log):
    def transform(name, stmts):
        chains = {}          # id -> [layer, points, via_end or None]
        via_at = {}          # id -> (lower, upper, point, via)
        for k, s in enumerate(stmts):
            m = SEGMENT.match(s)
            if m:
                layer, x0, y0 = m.group(1), int(m.group(2)), int(m.group(3))
                x1 = x0 if m.group(4) == '*' else int(m.group(4))
                y1 = y0 if m.group(5) == '*' else int(m.group(5))
                chains[k] = [layer, [(x0, y0), (x1, y1)], None]
                continue
            m = VIA.match(s)
            if m and m.group(4) in vias:
                lo, hi = vias[m.group(4)]
                via_at[k] = (lo, hi, (int(m.group(2)), int(m.group(3))), m.group(4))

        def items():
            count = collections.Counter()
            for layer, pts, via_end in chains.values():
                for p in set(pts):
                    count[(layer,) + p] += 1
                if via_end:
                    lo, hi = vias[via_end]
                    other = hi if lo == layer else lo
                    count[(other,) + pts[-1]] += 1
            for lo, hi, p, v in via_at.values():
                count[(lo,) + p] += 1
                count[(hi,) + p] += 1
            return count

        changed = False
        count = items()
        for key in sorted(k for k, c in count.items() if c >= trigger):
            layer, x, y = key
            j = (x, y)
            while items()[key] > limit:
                ends = []
                for cid, (cl, pts, via_end) in chains.items():
                    if cl != layer or pts[0] == pts[-1]:
                        continue
                    if pts[-1] == j and via_end is None:
                        ends.append((cid, 'end'))
                    elif pts[0] == j:
                        ends.append((cid, 'start'))
                pair = None
                # Bends first, so that no path runs straight through a point that others land on.
                for straight in (False, True):
                    for a in range(len(ends)):
                        for b in range(a + 1, len(ends)):
                            ca, cb = ends[a][0], ends[b][0]
                            if ca == cb:
                                continue
                            pa = chains[ca][1]; pb = chains[cb][1]
                            na = pa[-2] if ends[a][1] == 'end' else pa[1]
                            nb = pb[1] if ends[b][1] == 'start' else pb[-2]
                            is_straight = (na[0] == x == nb[0]) or (na[1] == y == nb[1])
                            if is_straight == straight and pair is None:
                                pair = (ends[a], ends[b])
                if pair is not None:
                    (ca, sa), (cb, sb) = pair
                    pa = chains[ca][1] if sa == 'end' else chains[ca][1][::-1]
                    if sa == 'start' and chains[ca][2]:
                        pair = None
                    else:
                        pb = chains[cb][1] if sb == 'start' else chains[cb][1][::-1]
                        via_end = chains[cb][2] if sb == 'start' else None
                        if sb == 'end' and chains[cb][2]:
                            pair = None
                        else:
                            chains[ca] = [layer, pa + pb[1:], via_end]
                            del chains[cb]
                            changed = True
                            continue
                # no two path ends left: end a path with a via that lands here
                folded = False
                for vid, (lo, hi, p, v) in list(via_at.items()):
                    if p != j or layer not in (lo, hi):
                        continue
                    for cid, (cl, pts, via_end) in chains.items():
                        if cl != layer or via_end is not None:
                            continue
                        if pts[-1] == j or pts[0] == j:
                            chains[cid] = [layer, pts if pts[-1] == j else pts[::-1], v]
                            del via_at[vid]
                            folded = changed = True
                            break
                    if folded:
                        break
                if not folded:
                    log.write('%s: %s %d %d keeps %d items\n' % (name, layer, x, y, items()[key]))
                    break
        if not changed:
            return stmts
        out = []
        for k, s in enumerate(stmts):
            if k in chains:
                out.append(fmt_path(*chains[k]))
            elif k in via_at or (not SEGMENT.match(s) and not (VIA.match(s) and VIA.match(s).group(4) in vias)):
                out.append(s)
        log.write('%s: %d statements -> %d\n' % (name, len(stmts), len(out)))
        return out
    return transform

if __name__ == '__main__':
    parser = argparse.ArgumentParser(description='Join routed DEF segments at crowded points')
    parser.add_argument('input')
    parser.add_argument('output')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--trigger', type=int, default=5, help='rewrite points with this many items or more')
    parser.add_argument('--target', type=int, default=3, help='join paths until a point has at most this many items')
    args = parser.parse_args()
    vias = via_layers(args.input, [args.tech_lef])
    nets_section(args.input, args.output, make_transform(vias, args.trigger, args.target, sys.stdout))
