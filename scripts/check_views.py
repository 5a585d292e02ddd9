#!/usr/bin/env python3
"""Usability check of the hand-off views"""

import argparse
import os
import re
import subprocess
import sys
import time

MODES = ['func', 'tap', 'mbist', 'shift', 'capture']
CORNERS = ['SS', 'TT', 'FF']


class Check:
    def __init__(self, args):
        self.args = args
        self.work = os.path.join(args.views, 'check')
        os.makedirs(self.work, exist_ok=True)
        self.passed = 0
        self.failed = 0

    def view(self, name):
        return os.path.join(self.args.views, name)

    def result(self, ok, item, detail):
        print(f'check-views: {"PASS" if ok else "FAIL"} {item}: {detail}', flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def run(self, name, command, env):
        """Run one tool session, count its result lines, and fail it if it ends badly."""
        log = os.path.join(self.work, f'{name}.log')
        start = time.time()
        print(f'check-views: running {name}', flush=True)
        with open(log, 'w') as output:
            process = subprocess.run(command, env={**os.environ, **env}, stdout=output, stderr=subprocess.STDOUT)
        items = 0
        failed = 0
        session = False
        for line in open(log):
            match = re.match(r'check-views: (PASS|FAIL) (.*)', line)
            if not match:
                if line.startswith('check-views:'):
                    print(line.rstrip(), flush=True)
                continue
            if ' session, ' in match.group(2):
                session = True
                continue
            print(line.rstrip(), flush=True)
            items += 1
            failed += match.group(1) == 'FAIL'
        self.passed += items - failed
        self.failed += failed
        # A session that stops before its last line, or fails without a failed item, is a failure of its own.
        if not session or process.returncode not in (0, 1) or (process.returncode == 1) != (failed > 0):
            self.result(False, name, f'session ended with status {process.returncode} after {items} items, see {log}')
        print(f'check-views: {name} took {time.time() - start:.0f} s', flush=True)
        return process.returncode

    def sta(self, name, env):
        command = ['sta', '-no_init', '-no_splash', '-threads', str(self.args.threads), '-exit',
                   'scripts/check_views_timing.tcl']
        return self.run(name, command, env)


def check_files(check):
    names = ['mimas_wdf.gds', 'mimas_wdf.lef', 'mimas_wdf.v', 'mimas_wdf_pg.v', 'mimas_wdf_SS.lib', 'mimas_wdf_FF.lib']
    names += [f'mimas_wdf_{corner}.spef' for corner in CORNERS]
    names += [f'mimas_wdf_{mode}.sdc' for mode in MODES]
    missing = [name for name in names if not os.path.isfile(check.view(name)) or os.path.getsize(check.view(name)) == 0]
    check.result(not missing, 'views present', f'{len(names) - len(missing)} of {len(names)} files in {check.args.views}'
                 + (f', missing {" ".join(missing)}' if missing else ''))
    return not missing


def check_gds(check):
    try:
        import klayout.db
    except ImportError as error:
        check.result(False, 'layout mimas_wdf.gds', f'klayout.db cannot be imported: {error}')
        return
    layout = klayout.db.Layout()
    try:
        layout.read(check.view('mimas_wdf.gds'))
    except RuntimeError as error:
        check.result(False, 'layout mimas_wdf.gds', f'not read: {error}')
        return
    tops = [cell.name for cell in layout.top_cells()]
    size = re.search(r'SIZE ([0-9.]+) BY ([0-9.]+)', open(check.view('mimas_wdf.lef')).read())
    box = layout.top_cells()[0].dbbox() if tops else None
    ok = tops == ['mimas_wdf'] and size and box is not None
    if ok:
        ok = abs(box.width() - float(size.group(1))) < 1.0 and abs(box.height() - float(size.group(2))) < 1.0
    check.result(ok, 'layout mimas_wdf.gds', f'top cells {" ".join(tops)}, {layout.cells()} cells, '
                 + (f'{box.width():.3f} x {box.height():.3f} um' if box else 'no extent')
                 + (f' against the abstract {size.group(1)} x {size.group(2)} um' if size else ', abstract has no SIZE'))


def check_abstract(check, lef):
    command = ['openroad', '-no_init', '-no_splash', '-threads', str(check.args.threads), '-exit',
               'scripts/check_views_lef.tcl']
    env = {'CHECK_LEF': lef, 'CHECK_NETLIST': check.view('mimas_wdf.v'), 'CHECK_BUMPS': check.args.bumps,
           'CHECK_WORK': check.work}
    return check.run('abstract', command, env)


def check_models(check, corner, lib):
    flat = os.path.join(check.work, f'flat_{corner}.tsv')
    command = [sys.executable, 'scripts/check_views_model.py', '--lib', lib, '--flat', flat, '--corner', corner,
               '--bound', str(check.args.bound)]
    process = subprocess.run(command, capture_output=True, text=True)
    for line in process.stdout.splitlines():
        print(line, flush=True)
        match = re.match(r'check-views: (PASS|FAIL) ', line)
        if match:
            if match.group(1) == 'PASS':
                check.passed += 1
            else:
                check.failed += 1
    if process.returncode not in (0, 1) or process.stderr:
        check.result(False, f'{corner} model comparison', f'status {process.returncode}: {process.stderr.strip()[-300:]}')
    return process.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--views', required=True)
    parser.add_argument('--bumps', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--bound', type=float, default=1.0, help='ps between the models and flat timing')
    parser.add_argument('--bad', action='store_true', help='run the abstract and model checks on broken copies')
    args = parser.parse_args()
    check = Check(args)

    if args.bad:
        return bad(check)

    # Files, layout and abstract
    if not check_files(check):
        print(f'check-views: {check.passed} passed, {check.failed} failed')
        return 1
    check_gds(check)
    check_abstract(check, check.view('mimas_wdf.lef'))

    # Netlist with supply pins against the kit's abstracts
    command = ['openroad', '-no_init', '-no_splash', '-threads', str(args.threads), '-exit',
               'scripts/check_views_netlist.tcl']
    check.run('supply_netlist', command, {'CHECK_NETLIST': check.view('mimas_wdf_pg.v')})

    # Typical parasitics and every mode's constraints
    check.sta('constraints_TT', {'CHECK_CORNER': 'TT', 'CHECK_NETLIST': check.view('mimas_wdf.v'),
                                 'CHECK_SPEF': check.view('mimas_wdf_TT.spef'),
                                 'CHECK_MODE_SDCS': ' '.join(check.view(f'mimas_wdf_{mode}.sdc') for mode in MODES)})

    # Models against flat timing at SS and FF
    for corner in ('SS', 'FF'):
        env = {'CHECK_CORNER': corner, 'CHECK_NETLIST': check.view('mimas_wdf.v'),
               'CHECK_SPEF': check.view(f'mimas_wdf_{corner}.spef'), 'CHECK_LIB': check.view(f'mimas_wdf_{corner}.lib'),
               'CHECK_SDC': os.path.join(args.views, 'work', f'timing_model_{corner}.sdc'),
               'CHECK_OUT': os.path.join(check.work, f'flat_{corner}.tsv')}
        check.sta(f'timing_{corner}', env)
        if os.path.isfile(env['CHECK_OUT']):
            check_models(check, corner, env['CHECK_LIB'])
        else:
            check.result(False, f'{corner} model comparison', 'no flat port timing was written')

    print(f'check-views: {check.passed} passed, {check.failed} failed')
    return 1 if check.failed else 0


def bad(check):
    """Each broken copy must fail its own item."""
    bad_dir = os.path.join(check.work, 'bad')
    os.makedirs(bad_dir, exist_ok=True)
    outcomes = []

    # An abstract without one signal pin
    text = open(check.view('mimas_wdf.lef')).read()
    pin = 'rsp_data[0]'
    start = text.index(f'  PIN {pin}\n')
    end = text.index(f'  END {pin}\n') + len(f'  END {pin}\n')
    lef = os.path.join(bad_dir, 'mimas_wdf_no_pin.lef')
    open(lef, 'w').write(text[:start] + text[end:])
    print(f'check-views-bad: abstract without pin {pin}', flush=True)
    check.passed = check.failed = 0
    status = check_abstract(check, lef)
    log = open(os.path.join(check.work, 'abstract.log')).read()
    outcomes.append(('abstract without a pin', status == 1 and
                     re.search(r'FAIL signal pins: .*missing 1 rsp_data\[0\]', log) is not None))

    # A model whose setup arc on one sampled port is 100 ps later
    flat = os.path.join(check.work, 'flat_SS.tsv')
    if not os.path.isfile(flat):
        print('check-views-bad: FAIL: no flat timing at SS; run make check-views first', flush=True)
        return 1
    text = open(check.view('mimas_wdf_SS.lib')).read()
    pin_start = text.index(f'pin("{pin}")')
    arc = re.compile(r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)')
    match = arc.search(text, pin_start)
    value = float(match.group(2))
    lib = os.path.join(bad_dir, 'mimas_wdf_SS_shifted.lib')
    open(lib, 'w').write(text[:match.start(2)] + f'{value + 100.0:.5f}' + text[match.end(2):])
    print(f'check-views-bad: setup of {pin} at SS moved from {value:.2f} to {value + 100.0:.2f} ps', flush=True)
    check.passed = check.failed = 0
    status = check_models(check, 'SS', lib)
    outcomes.append(('model with a shifted arc', status == 1 and check.failed >= 1))

    for name, ok in outcomes:
        print(f'check-views-bad: {"PASS" if ok else "FAIL"}: {name} {"is refused" if ok else "was not refused"}')
    failed = sum(not ok for name, ok in outcomes)
    print(f'check-views-bad: {len(outcomes) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
