#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_ports.py : block's port slack against sign-off's own timing
# ----------------------------------------------------------------------------
# Usage: scripts/signoff_ports.py BLOCK.txt STA.tsv LABEL PORT...
#
# BLOCK.txt is written by scripts/port_slack.tcl, STA.tsv by sign-off's
# timing of one mode and corner. Times are in ps there and in ns here.
import sys

block_path, table_path, label = sys.argv[1:4]
ports = sys.argv[4:]
tolerance = 0.01

failures = []


def fail(text):
    failures.append(text)
    print(f'FAIL: {text}')


# Block figures
references = {}
block = {}
with open(block_path) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == 'reference' and len(words) == 6:
            references[words[1]] = (float(words[4]), words[5])
        elif words[0] == 'port' and len(words) == 4:
            block[words[1]] = {'setup': float(words[2]), 'hold': float(words[3])}
        else:
            raise SystemExit(f'FAIL: {block_path}: unread line: {line.rstrip()}')

# Sign-off's reference registers and the slack rows that begin or end at a port
signoff_references = {}
ends = {}
starts = {}
with open(table_path) as handle:
    for line in handle:
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'reference':
            if len(fields) != 4:
                raise SystemExit(f'FAIL: {table_path}: unread line: {line.rstrip()}')
            signoff_references[fields[1]] = (float(fields[3]) * 1000, fields[2])
        elif fields[0] == 'slack':
            if len(fields) != 7 or fields[1] not in ('max', 'min'):
                raise SystemExit(f'FAIL: {table_path}: unread line: {line.rstrip()}')
            side = 'setup' if fields[1] == 'max' else 'hold'
            slack = float(fields[4]) * 1000
            if fields[2].startswith('output '):
                ends[(fields[5], side)] = slack
            else:
                starts.setdefault((fields[6], side), []).append(slack)

if not signoff_references:
    fail(f'{table_path} gives no reference register')
for clock, (mean, pin) in sorted(signoff_references.items()):
    if clock not in references:
        fail(f'{label}: the block figures give no reference of {clock}')
        continue
    own_mean, own_pin = references[clock]
    if own_pin != pin or abs(own_mean - mean) > tolerance:
        fail(f'{label}: reference of {clock} is {own_pin} at {own_mean:.3f} ps, sign-off {pin} at {mean:.3f} ps')
    else:
        print(f'signoff {label} reference {clock}: {pin}, mean {mean:.3f} ps, equal')

# An output's row is its own path. An input's rows are those of the ends
# whose worst path starts at it, so its own worst slack can only be lower.
compared = 0
for port in ports:
    if port not in block:
        fail(f'{label}: the block figures give no slack of {port}')
        continue
    for side in ('setup', 'hold'):
        own = block[port][side]
        if (port, side) in ends:
            listed = ends[(port, side)]
            verdict = 'equal' if abs(own - listed) <= tolerance else None
        elif (port, side) in starts:
            listed = min(starts[(port, side)])
            if abs(own - listed) <= tolerance:
                verdict = 'equal'
            elif own < listed:
                verdict = 'below the worst end that it starts'
            else:
                verdict = None
        else:
            print(f'signoff {label} {port} {side}: block {own:+.3f} ps, no row of sign-off begins or ends here')
            continue
        if verdict is None:
            fail(f'{label}: {port} {side} is {own:+.3f} ps in the block and {listed:+.3f} ps in sign-off')
            continue
        print(f'signoff {label} {port} {side}: block {own:+.3f} ps, sign-off {listed:+.3f} ps, {verdict}')
        compared += verdict == 'equal'

if not compared:
    fail(f'{label}: no port slack of sign-off to compare')
if failures:
    print(f'SIGNOFF-PORTS FAIL: {label}')
    sys.exit(1)
print(f'SIGNOFF-PORTS PASS: {label}, {compared} figures equal within {tolerance} ps')
