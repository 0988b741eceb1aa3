"""Splice the ECO's routes from the scratch session into the edited DEF.

Routed nets take their new wiring whole. The clock leaf keeps its wiring and gains the branch to the new sink.
"""
import argparse
import re
import sys


def sections(lines):
    """Index of the NETS section's entries, and the VIAS section's text."""
    start = next(i for i, line in enumerate(lines) if line.startswith('NETS '))
    end = next(i for i, line in enumerate(lines) if line.startswith('END NETS'))
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        match = re.match(r'    - (\S+)', line)
        if current is None:
            if not match:
                sys.exit(f'FAIL eco_splice: unparsed line {index + 1} in NETS: {line.strip()}')
            current = [match.group(1), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(';'):
            entries[current[0]] = current[1]
            order.append(current[0])
            current = None
    vias = [line for line in lines if False]
    try:
        via_start = next(i for i, line in enumerate(lines) if line.startswith('VIAS '))
        via_end = next(i for i, line in enumerate(lines) if line.startswith('END VIAS'))
        vias = lines[via_start:via_end + 1]
    except StopIteration:
        pass
    return start, end, entries, order, vias


def pins(entry):
    text = ''.join(entry)
    head = text.split('+')[0]
    return sorted(re.findall(r'\( (\S+) (\S+) \)', head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--edited', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True, help='names of the routed nets, one a line')
    parser.add_argument('--clock', required=True, help='file that names the clock leaf')
    parser.add_argument('--branch', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    edited = open(args.edited).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    start, end, edited_entries, order, edited_vias = sections(edited)
    _, _, routed_entries, _, routed_vias = sections(routed)
    if edited_vias != routed_vias:
        sys.exit('FAIL eco_splice: the scratch session wrote vias of its own')

    names = open(args.nets).read().split()
    clock_name = open(args.clock).read().strip()
    for name in names:
        if name not in edited_entries or name not in routed_entries:
            sys.exit(f'FAIL eco_splice: net {name} is missing from a DEF')
        if pins(edited_entries[name]) != pins(routed_entries[name]):
            sys.exit(f'FAIL eco_splice: net {name} has other pins in the scratch session')
        if not any('ROUTED' in line for line in routed_entries[name]):
            sys.exit(f'FAIL eco_splice: net {name} has no wires in the scratch session')
        edited_entries[name] = routed_entries[name]

    # the branch's wires join the leaf's
    branch = routed_entries.get(args.branch)
    clock = edited_entries.get(clock_name)
    if branch is None or clock is None:
        sys.exit('FAIL eco_splice: no branch or no clock leaf')
    wiring = [line for line in branch if not re.match(r'    - ', line)]
    if not wiring or '+ ROUTED' not in wiring[0]:
        sys.exit('FAIL eco_splice: the branch has no wires')
    if any('NONDEFAULTRULE' in line for line in clock):
        sys.exit('FAIL eco_splice: the clock leaf has a non-default rule, which the branch would take')
    wiring[0] = wiring[0].replace('+ ROUTED', 'NEW')
    last = clock[-1].rstrip()
    if not last.endswith(';'):
        sys.exit('FAIL eco_splice: unparsed end of the clock leaf')
    clock = clock[:-1] + [last[:-1].rstrip() + '\n'] + wiring
    edited_entries[clock_name] = clock

    with open(args.out, 'w') as target:
        target.writelines(edited[:start + 1])
        for name in order:
            target.writelines(edited_entries[name])
        target.writelines(edited[end:])
    print(f'eco_splice: {len(names)} nets and the branch of {clock_name} spliced into {args.out}')


if __name__ == '__main__':
    main()
