#!/usr/bin/env python3
"""Print the bank's port nets whose global-route guides span the most.

Reads route.guide files as the global router writes them (a net name, then
"(", one "x0 y0 x1 y1 layer" box per line in database units, then ")") and,
for each file, lists the port nets whose guide boxes have the largest joint
bounding box, by half-perimeter in um. A net whose box is far larger than the
distance from its pin to its loads has been routed round an obstacle.

usage: guide_extent.py [--top N] route.guide [route.guide ...]
"""
import argparse
import re
import sys

# the bank's port groups (doc/specification.rst, Bank floorplan)
PORT = re.compile(r'^(fill|elem|credit|wb|memreq|retire|ctrl|scan)_[a-z_]*(\[\d+\])?$')
DBU = 1000.0


def load(path):
    guides = {}
    name = None
    boxes = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ['(']:
                boxes = []
            elif fields == [')']:
                if name is None or boxes is None:
                    sys.exit(f'{path}:{number}: ")" without a net')
                guides[name] = boxes
                name, boxes = None, None
            elif boxes is not None and len(fields) == 5:
                boxes.append(tuple(int(value) for value in fields[:4]))
            elif boxes is None and len(fields) == 1:
                name = fields[0]
            else:
                sys.exit(f'{path}:{number}: line not understood: {line.strip()}')
    if not guides:
        sys.exit(f'{path}: no guides')
    return guides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', type=int, default=8)
    parser.add_argument('guides', nargs='+')
    args = parser.parse_args()
    for path in args.guides:
        rows = []
        for name, boxes in load(path).items():
            if not PORT.match(name) or not boxes:
                continue
            x0 = min(box[0] for box in boxes)
            y0 = min(box[1] for box in boxes)
            x1 = max(box[2] for box in boxes)
            y1 = max(box[3] for box in boxes)
            rows.append(((x1 - x0) + (y1 - y0), name, x0, y0, x1, y1))
        if not rows:
            sys.exit(f'{path}: no port net')
        rows.sort(reverse=True)
        print(f'{path}: {len(rows)} port nets')
        for span, name, x0, y0, x1, y1 in rows[:args.top]:
            print(f'  {name:22s} half-perimeter {span / DBU:6.1f} um, box '
                  f'({x0 / DBU:.1f} {y0 / DBU:.1f}) to ({x1 / DBU:.1f} {y1 / DBU:.1f})')


if __name__ == '__main__':
    main()
