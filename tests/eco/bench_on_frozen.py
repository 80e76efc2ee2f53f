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


def run_log(out, run):
    log = Path(out) / 'bench' / f'run.test={run}.log'
    if not log.exists():
        sys.exit(f'bench_on_frozen: no log of run {run} in {out}')
    return log.read_text(errors='replace').splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--config', required=True, help="the change's sign-off configuration")
    parser.add_argument('--expect-fail', nargs='+', required=True, help='runs that test the change')
    parser.add_argument('--patched', default='build/eco/src/',
                        help="folder of the patched sources in the design's RTL files")
    parser.add_argument('--frozen', default='',
                        help='folder whose RTL replaces it (the project root for the frozen RTL)')
    parser.add_argument('--frozen-name', default='frozen RTL')
    parser.add_argument('--failing-cases', nargs='+', default=[],
                        help='case names that must each print BENCH FAIL on the frozen RTL and run clean on the '
                             'patched RTL')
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
    frozen['files'] = []
    for name in design['files']:
        if not name.startswith(args.patched):
            sys.exit(f'bench_on_frozen: {name} of {design_path} is not in {args.patched}')
        replaced = args.frozen + name[len(args.patched):]
        if not Path(replaced).is_file():
            sys.exit(f'bench_on_frozen: no {args.frozen_name} file {replaced}')
        frozen['files'].append(replaced)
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
        print(f'{verdict} {args.frozen_name}, run {run}: {status}, expected {expected}: {text[:160]}')
    missing = set(args.expect_fail) - set(on_frozen)
    for run in sorted(missing):
        print(f'FAIL {args.frozen_name}, run {run}: not run')
        failures += 1

    # each case of the change fails on its own, not only the first one of its run
    checked = len(patched) + len(on_frozen)
    if args.failing_cases:
        runs = sorted(set(args.expect_fail) & set(on_frozen) & set(patched))
        frozen_fails = [line for run in runs for line in run_log(work / 'frozen', run) if 'BENCH FAIL' in line]
        patched_lines = [line for run in runs for line in run_log(work / 'patched', run)]
        for line in frozen_fails:
            print(f'  {line}')
        for case in args.failing_cases:
            ran = any(line.startswith(f'{case}:') for line in patched_lines)
            fired = [line for line in frozen_fails if f' {case}:' in line]
            verdict = 'PASS' if ran and fired else 'FAIL'
            if verdict == 'FAIL':
                failures += 1
            print(f'{verdict} case "{case}": {"run" if ran else "not run"} on the patched RTL, '
                  f'{len(fired)} failed checks on the {args.frozen_name}')
        checked += len(args.failing_cases)
    print(f'{checked - failures} passed, {failures} failed')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
