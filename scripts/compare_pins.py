#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_pins.py : abstract's pins against a released abstract
# ----------------------------------------------------------------------------
# Usage: scripts/compare_pins.py RELEASED.lef NEW.lef
import sys


def read_abstract(path):
    """Size and pins of the one macro: {name: (direction, use, shapes)}."""
    size = None
    pins = {}
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split('#', 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(';').split()
            if pin is not None:
                if words[0] == 'END' and len(words) == 2 and words[1] == pin:
                    pins[pin]['shapes'] = sorted(pins[pin]['shapes'])
                    pin = None
                elif words[0] in ('DIRECTION', 'USE') and len(words) == 2:
                    pins[pin][words[0].lower()] = words[1]
                elif words == ['PORT'] or words == ['END']:
                    layer = None
                elif words[0] == 'LAYER' and len(words) == 2:
                    layer = words[1]
                elif words[0] == 'RECT' and len(words) == 5 and layer:
                    box = tuple(round(float(value) * 1000) for value in words[1:])
                    pins[pin]['shapes'].append((layer,) + box)
                else:
                    raise SystemExit(f'FAIL: {path}:{number}: unparsed line in pin {pin}: {line}')
            elif section == 'OBS':
                if words == ['END']:
                    section = None
            elif words[0] == 'PIN' and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise SystemExit(f'FAIL: {path}:{number}: pin {pin} given twice')
                pins[pin] = {'direction': None, 'use': None, 'shapes': []}
            elif words[0] == 'SIZE' and len(words) == 4 and words[2] == 'BY':
                size = (words[1], words[3])
            elif words == ['OBS']:
                section = 'OBS'
    if size is None or not pins:
        raise SystemExit(f'FAIL: {path} holds no macro size or no pins')
    return size, pins


released_path, new_path = sys.argv[1:3]
released_size, released = read_abstract(released_path)
new_size, new = read_abstract(new_path)

failures = []
if new_size != released_size:
    failures.append(f'size {new_size[0]} x {new_size[1]} um, released {released_size[0]} x {released_size[1]} um')
for name in sorted(set(released) - set(new)):
    failures.append(f'pin {name} is missing')
for name in sorted(set(new) - set(released)):
    failures.append(f'pin {name} is new')
equal = 0
for name in sorted(set(released) & set(new)):
    keys = [key for key in ('direction', 'use', 'shapes') if new[name][key] != released[name][key]]
    for key in keys:
        failures.append(f'pin {name}: {key} not as released')
    equal += not keys

for text in failures[:20]:
    print(f'FAIL: {text}')
if len(failures) > 20:
    print(f'FAIL: {len(failures) - 20} more differences')

print(f'pins: {equal} of {len(released)} equal to {released_path}, size {new_size[0]} x {new_size[1]} um')
if failures:
    print(f'PINS FAIL: {new_path}')
    sys.exit(1)
print(f'PINS PASS: {new_path}')
