#!/usr/bin/env python3
"""Print a pipeline.m counterexample one core cycle at a time.

Usage: model/trace.py RUN.out

The run must have been built with --counterexample-trace full. Each cycle
shows the store in sequence order (ref), the SRAM array (mem, "!" marks a
bad codeword), the directory, the stash, the window and the controller.
An entry prints as key/op, with o or s for the open or sealed interval and
(prev<next>) for its links. A hidden entry prints as H with its links.
"""

import re
import sys

NSLOT = 4
NWIN = 3


def parse(path):
    text = open(path).read()
    if 'The following is the error trace' not in text:
        sys.exit('%s: no error trace' % path)
    body = text.split('The following is the error trace for the error:')[-1]
    cause = body.strip().splitlines()[0].strip()
    cycles, state, rule = [], None, None
    for line in body.splitlines():
        fired = re.match(r'(Startstate|Rule) (.*) fired\.', line)
        if fired:
            if state is not None:
                cycles.append((rule, state))
            rule = fired.group(2)
            state = dict(cycles[-1][1]) if cycles else {}
            continue
        field = re.match(r'^([A-Za-z_][\w\[\]\.]*):(.*)$', line.strip())
        if field and state is not None:
            state[field.group(1)] = field.group(2)
    if state is not None:
        cycles.append((rule, state))
    return cause, cycles


def entry(st, base):
    kind = st.get(base + '.kind')
    if kind in (None, 'Undefined', 'EMPTY'):
        return '-'
    if kind == 'HIDDEN':
        return 'H(%s<%s>)' % (st.get(base + '.prev'), st.get(base + '.next'))
    text = st.get(base + '.key', '?').replace('Key_', 'K')
    op = st.get(base + '.op', '')
    if op not in ('', 'Undefined', 'CLEAN'):
        text += '/' + op[:3] + {'0': 'o', '1': 's'}.get(st.get(base + '.iv'), '')
        text += '(%s<%s>)' % (st.get(base + '.prev'), st.get(base + '.next'))
    return text


def request(st, base):
    kind = st.get(base + '.kind', '?')[2:]
    text = '%s@%s' % (kind, st.get(base + '.slot'))
    if kind in ('TAG', 'COMP', 'FULL') and st.get(base + '.reader') != 'R_WIN':
        text += ' for %s' % st.get(base + '.reader', '?')[2:].lower()
    elif kind in ('TAG', 'COMP', 'FULL'):
        text += ' for %s' % st.get(base + '.pos')
    elif kind == 'WRITE':
        text += '=' + entry(st, base + '.data') + ('' if st.get(base + '.links') == 'true' else ' w0')
    elif kind == 'PATCH':
        text += ' %s %s->%s' % (st.get(base + '.link'), st.get(base + '.old'), st.get(base + '.new'))
    return text


def record(st, base):
    phase = st.get(base + '.phase', '?')[2:]
    if phase == 'DECIDE':
        return 'DECIDE'
    text = '%s@%s' % (phase, st.get(base + '.slot'))
    if st.get(base + '.same') == 'false':
        text += 'x'
    if st.get(base + '.stale') == 'true':
        text += ' stale'
    return text


def show(st):
    codes = ['' if st.get('code[%d]' % s) != 'false' else '!' for s in range(NSLOT)]
    store = 'ref %s | mem %s | dir open %s..%s sealed %s..%s | stash %s' % (
        ' '.join(entry(st, 'ref[%d]' % s) for s in range(NSLOT)),
        ' '.join(entry(st, 'mem[%d]' % s) + codes[s] for s in range(NSLOT)),
        st.get('dir[0].head'), st.get('dir[0].tail'), st.get('dir[1].head'), st.get('dir[1].tail'),
        st.get('stash_key', '').replace('Key_', 'K') if st.get('stash_valid') == 'true' else '-')

    ops = []
    for p in range(NWIN):
        base = 'win[%d]' % p
        if st.get(base + '.valid') != 'true':
            continue
        text = st.get(base + '.otype', '?')[2:]
        text += ' ' + st.get(base + '.key', '').replace('Key_', 'K').replace('Undefined', '')
        if st.get(base + '.decided') == 'true':
            text += ' decided'
        else:
            text += ' ' + st.get(base + '.step', '?')[2:]
            seen = ''
            for s in range(NSLOT):
                seen += {'UNSEEN': '.', 'TAG': 't', 'FULL': 'F'}.get(st.get(base + '.seen[%d]' % s), '?')
                seen += 'x' if st.get(base + '.same[%d]' % s) == 'false' else ''
            text += ' read ' + seen
        for flag in ('waiting', 'stale', 'follower', 'taken', 'early', 'forwarded'):
            if st.get(base + '.' + flag) == 'true':
                text += ' ' + flag
        ops.append('[%s]' % text)

    lane = []
    if st.get('lane.valid') == 'true':
        lane.append('pop ' + record(st, 'lane.pop'))
        for flag in ('taken',):
            if st.get('lane.' + flag) == 'true':
                lane.append(flag)
        if st.get('lane.ahead', 'Undefined') != 'Undefined':
            lane.append('behind ' + st.get('lane.ahead'))
    if st.get('lane.prefetch') == 'true':
        lane.append('next ' + record(st, 'lane.next'))

    posts = [request(st, 'post[%d]' % i) for i in range(8) if st.get('post[%d].valid' % i) == 'true']
    queue = [request(st, 'queue[%d]' % i) for i in range(8) if st.get('queue[%d].valid' % i) == 'true']
    out = []
    for age in range(1, 5):
        base = 'rpipe[%d]' % age
        if st.get(base + '.valid') != 'true':
            continue
        if st.get(base + '.patch') == 'true':
            out.append('%d:patch@%s %s %s->%s' % (age, st.get(base + '.slot'), st.get(base + '.link'),
                                                 st.get(base + '.old'), st.get(base + '.new')))
        elif st.get(base + '.reader') == 'R_WIN':
            out.append('%d:read for %s' % (age, st.get(base + '.pos')))
        else:
            out.append('%d:read for %s' % (age, st.get(base + '.reader')[2:].lower()))
    return '%s\n    window %s | lane %s\n    post %s | queue %s | out %s' % (
        store, ' '.join(ops), ' '.join(lane) or '-', posts, queue, out)


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: model/trace.py RUN.out')
    cause, cycles = parse(sys.argv[1])
    print(cause)
    for number, (rule, st) in enumerate(cycles):
        print('%3d %s\n    %s' % (number, rule, show(st)))


if __name__ == '__main__':
    main()
