#!/usr/bin/env python3
# ==========================================================================
# eco_design.py  design.json of a patched source copy, from the root
# ==========================================================================

import json
import os
import sys


def main(argv):
    if len(argv) != 3:
        print('usage: eco_design.py COPY_FOLDER OUTPUT')
        return 2
    copy, output = argv[1], argv[2]
    with open(os.path.join(copy, 'design.json')) as handle:
        design = json.load(handle)

    # The sign-off command takes every path from the project root, so the
    # copy's own files get its folder in front. Files that only the
    # checkout holds (specification, flow, constraints) keep their paths.
    def rooted(path):
        if os.path.exists(os.path.join(copy, path)):
            return os.path.join(copy, path)
        return path

    bench = design['bench']
    design['files'] = [rooted(path) for path in design['files']]
    design['inc'] = [rooted(path) for path in design['inc']]
    design['model'] = rooted(design['model'])
    design['spec'] = rooted(design['spec'])
    bench['files'] = [rooted(path) for path in bench['files']]
    bench['inc'] = [rooted(path) for path in bench['inc']]
    bench['data'] = [rooted(path) for path in bench['data']]

    # The bench reads its case folders at run time, from the folder it
    # runs in, which is the root.
    bench['defines'] = bench.get('defines', []) + [
        'CASE_ROOT="%s"' % os.path.join(copy, 'tests', 'cases')]

    with open(output, 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
