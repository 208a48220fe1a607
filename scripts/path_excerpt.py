#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_excerpt.py: worst setup and hold paths of a sign-off run, for runs/
# ----------------------------------------------------------------------------
# Run as: python3 scripts/path_excerpt.py SIGNOFF_DIR RUN COMMIT OUT
# [REPORT ENDPOINT TITLE]
# SIGNOFF_DIR is a sign-off run's folder (--out). OUT gets the worst path of
# group clk from timing/func/SS/setup.rpt and the worst path of
# timing/func/FF/hold.rpt, each up to its slack line, and with REPORT the
# first path of that report whose endpoint line holds ENDPOINT, under TITLE.
# It fails when a report is missing or holds no such path.
import re
import sys


def paths(report):
    with open(report) as stream:
        text = stream.read()
    parts = re.split(r'\n(?=Startpoint: )', text)
    return [part.rstrip('\n') for part in parts if part.startswith('Startpoint: ')]


def up_to_slack(path):
    lines = path.split('\n')
    for index, line in enumerate(lines):
        if 'slack (' in line:
            return '\n'.join(lines[:index + 1])
    sys.exit('path_excerpt: a path without a slack line')


def main():
    if len(sys.argv) not in (5, 8):
        sys.exit('usage: path_excerpt.py SIGNOFF_DIR RUN COMMIT OUT [REPORT ENDPOINT TITLE]')
    folder, run, commit, out = sys.argv[1:5]
    setup = [path for path in paths(f'{folder}/timing/func/SS/setup.rpt')
             if '\nPath Group: clk\n' in path]
    hold = paths(f'{folder}/timing/func/FF/hold.rpt')
    if not setup or not hold:
        sys.exit('path_excerpt: no clk setup path at SS or no hold path at FF')
    extra = None
    if len(sys.argv) == 8:
        report, endpoint, title = sys.argv[5:]
        found = [path for path in paths(report) if endpoint in path.split('\n')[2]]
        if not found:
            sys.exit(f'path_excerpt: no path to {endpoint} in {report}')
        extra = (title, found[0])
    with open(out, 'w') as stream:
        stream.write(f'Run {run} (flow of commit {commit}), sign-off record run, excerpts of\n'
                     'timing/func/SS/setup.rpt (worst path of group clk) and '
                     'timing/func/FF/hold.rpt (worst path),\n'
                     'made by scripts/path_excerpt.py\n\n\n')
        stream.write(up_to_slack(setup[0]) + '\n\n\n' + up_to_slack(hold[0]) + '\n')
        if extra:
            stream.write(f'\n\n{extra[0]}\n\n' + up_to_slack(extra[1]) + '\n')


if __name__ == '__main__':
    main()
