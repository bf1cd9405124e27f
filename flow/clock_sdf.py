"""Clock network delays of an SDF file, for the global-route hold repair.

Reads an SDF written by OpenSTA's write_sdf and a file of clock network
names (the clock ports and the buffers, inverters and clock gates that the
clocks pass), and writes an SDF with only the interconnect delays driven
from those names and the cell delays of those cells, without timing checks.
Used by flow/global_route.tcl; fails on a file that it cannot read.

    clock_sdf.py IN.sdf NAMES.txt OUT.sdf
"""
import sys


def elements(text):
    """The elements at depth two of the DELAYFILE, as (start, end)."""
    depth = 0
    pos = 0
    start = None
    found = []
    while pos < len(text):
        char = text[pos]
        if char == '\\':
            pos += 2
            continue
        if char == '"':
            pos = text.index('"', pos + 1) + 1
            continue
        if char == '(':
            depth += 1
            if depth == 2:
                start = pos
        elif char == ')':
            if depth == 2:
                found.append((start, pos + 1))
            depth -= 1
        pos += 1
    if depth != 0:
        raise SystemExit('clock_sdf: unbalanced parentheses')
    return found


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    source, names_file, target = sys.argv[1:]
    clock = {line.strip().replace('\\', '') for line in open(names_file) if line.strip()}
    if not clock:
        raise SystemExit('clock_sdf: no clock names in ' + names_file)
    text = open(source).read()
    if not text.lstrip().startswith('(DELAYFILE'):
        raise SystemExit('clock_sdf: ' + source + ' is not an SDF file')
    out = ['(DELAYFILE\n']
    wires = 0
    cells = 0
    for start, end in elements(text):
        element = text[start:end]
        if not element.startswith('(CELL'):
            out.append(element + '\n')
            continue
        lines = element.split('\n')
        instance = [line.strip() for line in lines if line.strip().startswith('(INSTANCE')]
        if len(instance) != 1:
            raise SystemExit('clock_sdf: a CELL without one INSTANCE')
        name = instance[0][len('(INSTANCE'):-1].strip().replace('\\', '')
        kept = []
        if name == '':
            for line in lines:
                item = line.strip()
                if item.startswith('(INTERCONNECT'):
                    driver = item.split()[1].replace('\\', '')
                    if driver in clock or driver.rsplit('/', 1)[0] in clock:
                        kept.append(line)
                        wires += 1
                else:
                    kept.append(line)
        elif name in clock:
            depth = 0
            for line in lines:
                if depth == 0 and line.strip().startswith('(TIMINGCHECK'):
                    depth = line.count('(') - line.count(')')
                    continue
                if depth > 0:
                    depth += line.count('(') - line.count(')')
                    continue
                kept.append(line)
            cells += 1
        else:
            continue
        out.append('\n'.join(kept) + '\n')
    out.append(')\n')
    if not wires or not cells:
        raise SystemExit('clock_sdf: no clock delays found in ' + source)
    with open(target, 'w') as handle:
        handle.write(''.join(out))
    print(f'clock_sdf: {wires} interconnects and {cells} cells of {len(clock)} clock names')


main()
