#!/usr/bin/env python3
"""the patched testbench on the frozen RTL and on the patched RTL"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


def bench(signoff, config, out):
    run = subprocess.run([signoff, 'run', str(config), '--only', 'design,bench', '-j', '4', '--out', str(out)],
                         capture_output=True, text=True)
    report = Path(out) / 'report.json'
    if not report.exists():
        print(run.stdout[-2000:], run.stderr[-2000:])
        sys.exit(f'bench_on_frozen: no report from {config}')
    checks = json.loads(report.read_text())['checks']
    if checks.get('design', {}).get('status') != 'pass':
        sys.exit(f'bench_on_frozen: the design check of {config} did not pass')
    items = checks['bench']['items']
    return {item['name'].split('test=')[-1]: (item['status'], item.get('text', '')) for item in items
            if item['name'].startswith('run/')}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--config', required=True, help="the change's sign-off configuration")
    parser.add_argument('--expect-fail', nargs='+', required=True, help='runs that test the change')
    parser.add_argument('--signoff', default='signoff')
    parser.add_argument('--work', required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    config_text = Path(args.config).read_text()
    design_path = re.search(r'^design\s*=\s*"([^"]+)"', config_text, re.M).group(1)
    design = json.loads(Path(design_path).read_text())

    # the frozen RTL with the patched bench and model
    frozen = dict(design)
    frozen['files'] = [re.sub(r'^build/eco/src/', '', f) for f in design['files']]
    frozen_design = work / 'design.json'
    frozen_design.write_text(json.dumps(frozen, indent=2) + '\n')
    frozen_config = work / 'frozen_rtl.toml'
    frozen_config.write_text(re.sub(r'^design\s*=.*$', f'design = "{frozen_design}"', config_text, count=1,
                                    flags=re.M))

    failures = 0
    patched = bench(args.signoff, args.config, work / 'patched')
    on_frozen = bench(args.signoff, frozen_config, work / 'frozen')
    for run in sorted(patched):
        status, text = patched[run]
        if status != 'pass':
            print(f'FAIL patched RTL, run {run}: {text}')
            failures += 1
    for run in sorted(on_frozen):
        status, text = on_frozen[run]
        expected = 'fail' if run in args.expect_fail else 'pass'
        verdict = 'PASS' if (status == 'pass') == (expected == 'pass') else 'FAIL'
        if verdict == 'FAIL':
            failures += 1
        print(f'{verdict} frozen RTL, run {run}: {status}, expected {expected}: {text[:160]}')
    missing = set(args.expect_fail) - set(on_frozen)
    for run in sorted(missing):
        print(f'FAIL frozen RTL, run {run}: not run')
        failures += 1
    checked = len(patched) + len(on_frozen)
    print(f'{checked - failures} passed, {failures} failed')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
