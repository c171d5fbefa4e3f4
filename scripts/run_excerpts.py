#!/usr/bin/env python3
# ============================================================================
# run_excerpts.py    Cut the committed excerpts of a make signoff log
# ============================================================================
# Writes runs/excerpts/LEVEL_signoff_RUN.txt (the verdict lines, fail details,
# figures and SIGNOFF line of each level's sign-off), flat_timing_RUN.txt and
# clock_tree_RUN.txt (the own checks' summary lines with their indented paths).
# Each file's first line names the run, the source and this script.
#
#   python3 scripts/run_excerpts.py LOG RUN "DESCRIPTION" [OUTDIR]
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit('usage: run_excerpts.py LOG RUN "DESCRIPTION" [OUTDIR]')
    log_path, run, desc = sys.argv[1:4]
    out = sys.argv[4] if len(sys.argv) > 4 else 'runs/excerpts'
    log = open(log_path).read().splitlines()
    made = f'cut by scripts/run_excerpts.py from the make signoff log'

    blocks, cur = {}, None
    for line in log:
        m = re.match(r'signoff \S+: (\w+) \(', line)
        if m:
            cur = m.group(1)
            blocks[cur] = []
            continue
        if cur is None:
            continue
        if re.match(r'(PASS|FAIL|N/A|SKIP)\s', line) or line.startswith('figures:') \
                or re.match(r'\s+fail ', line):
            blocks[cur].append(line)
        if line.startswith('SIGNOFF'):
            blocks[cur].append(line)
            cur = None
    if not blocks:
        sys.exit(f'run_excerpts: no sign-off run found in {log_path}')
    for level, lines in blocks.items():
        if not lines or not lines[-1].startswith('SIGNOFF'):
            sys.exit(f'run_excerpts: the sign-off of {level} has no SIGNOFF line in {log_path}')
        with open(f'{out}/{level}_signoff_{run}.txt', 'w') as f:
            f.write(f'# signoff run signoff/{level}.toml (run {run}, {desc}): verdict lines, {made}\n')
            f.write('\n'.join(lines) + '\n')

    # The two checks may run side by side under make -j, so their lines
    # interleave. An indented line goes to the check that its shape names:
    # a slack and a clock for flat timing, anything else for the clock tree.
    flat_path = re.compile(r'^\s+-?[\d.]+ ps\s')

    def segment(prefix):
        found, on = [], False
        for line in log:
            if line.startswith(prefix + ':'):
                on = True
                found.append(line)
            elif on and line.startswith(' '):
                if bool(flat_path.match(line)) == (prefix == 'flat_timing'):
                    found.append(line)
        return found

    for prefix, what in (('flat_timing', 'the worst paths of each check, every mode and corner'),
                         ('clock_tree', 'insertion delay and skew flat across both levels, every mode at SS and FF')):
        lines = segment(prefix)
        if not any(re.match(rf'{prefix}: (PASS|FAIL)', line) for line in lines):
            sys.exit(f'run_excerpts: no {prefix} verdict in {log_path}')
        with open(f'{out}/{prefix}_{run}.txt', 'w') as f:
            f.write(f'# scripts/{prefix}.tcl in run {run} ({desc}): {what}, {made}\n')
            f.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
