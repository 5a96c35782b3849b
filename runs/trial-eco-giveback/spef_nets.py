# ============================================================================
# spef_nets.py  Compare two SPEF files of one slice net by net
# ============================================================================
#
#   python3 spef_nets.py BEFORE.spef AFTER.spef
#       prints how many nets keep their pins, change them or are new, and how
#       far the total capacitance of the nets that keep their pins moved.
#   python3 spef_nets.py BEFORE.spef AFTER.spef OUT.spef kept
#       writes AFTER's extraction with each net whose pins are unchanged
#       taken from BEFORE, as if only the changed and new nets had been
#       routed again.
#   python3 spef_nets.py BEFORE.spef AFTER.spef OUT.spef unrouted
#       the same, with the changed and new nets left out, so that they are
#       timed on their pins alone, as an ECO round times them before routing.
#
# OUT is written without a name map. Used for runs/trial-eco-giveback.rst.

import re
import statistics
import sys

INDEX = re.compile(r'\*(\d+)')


def load(path):
    """Header, ports section and {net: (pins, section)} of a SPEF file."""
    with open(path) as f:
        text = f.read()
    if '*NAME_MAP' not in text or '*D_NET' not in text:
        sys.exit(f'spef_nets: {path} has no name map or no nets')
    head = text[:text.index('*NAME_MAP')]
    mid = text[text.index('*NAME_MAP'):text.index('*D_NET')]
    names = {}
    for line in mid.splitlines()[1:]:
        line = line.strip()
        if line.startswith('*PORTS'):
            break
        if line:
            key, value = line.split(None, 1)
            names[key] = value

    def expand(s):
        return INDEX.sub(lambda m: names.get('*' + m.group(1), m.group(0)), s)

    ports = expand(mid[mid.index('*PORTS'):]) if '*PORTS' in mid else ''
    nets = {}
    order = []
    for part in text[text.index('*D_NET'):].split('*D_NET')[1:]:
        section = expand('*D_NET' + part)
        fields = section.split()
        name, cap = fields[1], float(fields[2])
        if '*CONN' not in section:
            sys.exit(f'spef_nets: net {name} of {path} has no *CONN')
        end = section.index('*CAP') if '*CAP' in section else section.index('*END')
        conn = section[section.index('*CONN') + 5:end]
        pins = frozenset(l.split()[1] for l in conn.splitlines() if l.strip())
        nets[name] = (pins, section, cap * 1000.0)
        order.append(name)
    return head, ports, nets, order


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__ or 'usage: spef_nets.py BEFORE AFTER [OUT kept|unrouted]')
    _, _, before, _ = load(sys.argv[1])
    head, ports, after, order = load(sys.argv[2])
    same = [n for n in order if n in before and before[n][0] == after[n][0]]
    changed = [n for n in order if n in before and before[n][0] != after[n][0]]
    new = [n for n in order if n not in before]
    print(f'spef_nets: {len(before)} nets before, {len(after)} after; '
          f'{len(same)} keep their pins, {len(changed)} changed, {len(new)} new')
    if len(sys.argv) == 3:
        delta = [after[n][2] - before[n][2] for n in same]
        size = sorted(abs(d) for d in delta)
        pick = lambda q: size[min(len(size) - 1, int(q * len(size)))]
        print(f'spef_nets: unchanged nets, capacitance moved by {statistics.mean(delta):+.4f} fF '
              f'on average; |change| median {pick(0.5):.3f}, 90% {pick(0.9):.3f}, '
              f'99% {pick(0.99):.3f}, largest {size[-1]:.3f} fF; '
              f'{sum(d > 1.0 for d in size) / len(size):.1%} of them by more than 1 fF')
        return
    mode = sys.argv[4]
    if mode not in ('kept', 'unrouted'):
        sys.exit(f'spef_nets: unknown mode {mode}')
    with open(sys.argv[3], 'w') as f:
        f.write(head)
        f.write(ports)
        for n in order:
            if n in same:
                f.write(before[n][1])
            elif mode == 'kept':
                f.write(after[n][1])
    print(f'spef_nets: wrote {sys.argv[3]} ({mode})')


main()
