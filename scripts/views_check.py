#!/usr/bin/env python3
# ============================================================================
# views_check.py  Read-back of the hand-off views
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import views_manifest  # noqa: E402

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CHECKS = ('unit', 'gds', 'spef', 'manifest')
FILE_CORNERS = {'SS': 'slow', 'TT': 'typical', 'FF': 'fast'}
EXPECTED = [(level, kind, condition)
            for level in views_manifest.LEVELS
            for kind, conditions in (('gds', ['-']), ('lef', ['-']), ('netlist', ['-']), ('netlist_physical', ['-']),
                                     ('odb', ['-']), ('liberty', list(FILE_CORNERS)), ('spef', list(FILE_CORNERS)),
                                     ('sdc', list(views_manifest.MODES)))
            for condition in conditions]
EXPECTED += [('tcu', 'chain_map', '-'), ('tcu', 'mbist_sequence', '-')]


def run(command, log, timeout, env=None):
    """Lines of a tool run that begin with PASS or FAIL, with a FAIL line for
    a crash, a time-out, a tool error or a run that gave no verdict."""
    name = os.path.basename(log)
    try:
        with open(log, 'w') as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, **(env or {})))
        code = result.returncode
    except subprocess.TimeoutExpired:
        return [f'FAIL {name}: no verdict within {timeout} s']
    except OSError as error:
        return [f'FAIL {name}: {error}']
    text = open(log).read()
    lines = [line for line in text.splitlines() if re.match(r'(PASS|FAIL) ', line)]
    for line in text.splitlines():
        if re.match(r'\[ERROR|Error:|Traceback', line):
            lines.append(f'FAIL {name}: {line.strip()}')
    if code != 0 and not any(line.startswith('FAIL') for line in lines):
        lines.append(f'FAIL {name}: exit code {code}')
    if not lines:
        lines.append(f'FAIL {name}: no verdict')
    return lines


def write_wrapper(netlist, path):
    """Module tcu_wrapper holding one tcu with every port taken to its own."""
    text = open(netlist).read()
    start = re.search(r'\bmodule\s+tcu\b', text)
    if not start:
        raise ValueError(f'module tcu not found in {netlist}')
    body = text[start.end():text.find('endmodule', start.end())]
    declarations = re.findall(r'^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);', body, re.M)
    ports = []
    lines = []
    for direction, width, names in declarations:
        for name in names.split(','):
            name = name.strip()
            ports.append(name)
            lines.append(f'  {direction} {width + " " if width else ""}{name};')
    with open(path, 'w') as wrapper:
        wrapper.write(f'module tcu_wrapper ({", ".join(ports)});\n')
        wrapper.write('\n'.join(lines) + '\n')
        connections = ',\n    '.join(f'.{name}({name})' for name in ports)
        wrapper.write(f'  tcu u_tcu (\n    {connections});\nendmodule\n')
    return len(ports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--views', required=True, help='folder that the manifest paths start from')
    parser.add_argument('--manifest', help='default: manifest.txt in the views folder')
    parser.add_argument('--work', required=True)
    parser.add_argument('--technology', required=True, help="the kit's KLayout technology file")
    parser.add_argument('--only', default=','.join(CHECKS))
    parser.add_argument('--use', action='append', default=[], metavar='PATH=FILE',
                        help='read FILE in place of the view at manifest PATH')
    parser.add_argument('--timeout', type=int, default=1800)
    parser.add_argument('--jobs', type=int, default=2)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    checks = args.only.split(',')
    if set(checks) - set(CHECKS):
        print(f'FAIL unknown checks {sorted(set(checks) - set(CHECKS))}')
        print('VIEWS FAIL')
        return 1
    manifest = args.manifest or os.path.join(args.views, 'manifest.txt')
    replaced = dict(entry.split('=', 1) for entry in args.use)
    results = []

    # Views named by the manifest
    try:
        rows = views_manifest.read(manifest)
    except (OSError, ValueError) as error:
        print(f'FAIL manifest: {error}')
        print('VIEWS FAIL')
        return 1
    views = {}
    for row in rows:
        views[(row['level'], row['kind'], row['corner'])] = replaced.get(row['path'], os.path.join(args.views, row['path']))
    missing = [key for key in EXPECTED if key not in views]
    for level, kind, condition in missing:
        results.append([f'FAIL manifest: no {kind} {condition} of {level}'])

    def view(level, kind, condition='-'):
        return views.get((level, kind, condition))

    jobs = []
    python_klayout = os.environ.get('PYTHON_EXE', '')
    flow_home = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        # Unit LEF and Liberty in a wrapper, one session per corner
        if 'unit' in checks and view('tcu', 'netlist') and view('tcu', 'lef'):
            wrapper = os.path.join(args.work, 'tcu_wrapper.v')
            try:
                write_wrapper(view('tcu', 'netlist'), wrapper)
            except (OSError, ValueError) as error:
                results.append([f'FAIL unit wrapper: {error}'])
            else:
                for corner in FILE_CORNERS:
                    if not view('tcu', 'liberty', corner):
                        continue
                    environment = {'VIEWS_CORNER': FILE_CORNERS[corner], 'VIEWS_LEF': view('tcu', 'lef'),
                                   'VIEWS_LIB': view('tcu', 'liberty', corner), 'VIEWS_WRAPPER': wrapper,
                                   'VIEWS_SDC': os.path.join(SCRIPTS, 'views_wrapper.sdc'), 'FLOW_HOME': flow_home}
                    command = ['openroad', '-no_init', '-threads', '1', '-exit',
                               os.path.join(SCRIPTS, 'views_unit_check.tcl')]
                    log = os.path.join(args.work, f'unit_{FILE_CORNERS[corner]}.log')
                    jobs.append(pool.submit(run, command, log, args.timeout, environment))

        # GDS against LEF
        if 'gds' in checks and not python_klayout:
            results.append(['FAIL gds: PYTHON_EXE, the Python with the klayout module, is not set'])
        elif 'gds' in checks:
            for level in views_manifest.LEVELS:
                if view(level, 'gds') and view(level, 'lef'):
                    command = [python_klayout, os.path.join(SCRIPTS, 'views_gds.py'),
                               '--gds', view(level, 'gds'), '--lef', view(level, 'lef'),
                               '--technology', args.technology, '--label', level]
                    jobs.append(pool.submit(run, command, os.path.join(args.work, f'gds_{level}.log'), args.timeout))

        # SPEF against the netlist without physical-only cells
        if 'spef' in checks:
            for level in views_manifest.LEVELS:
                spefs = [view(level, 'spef', corner) for corner in FILE_CORNERS if view(level, 'spef', corner)]
                if view(level, 'netlist') and spefs:
                    command = [sys.executable, os.path.join(SCRIPTS, 'views_spef.py'), '--netlist', view(level, 'netlist'),
                               '--module', level, '--label', level] + spefs
                    jobs.append(pool.submit(run, command, os.path.join(args.work, f'spef_{level}.log'), args.timeout))

        # Checksums
        if 'manifest' in checks:
            lines = []
            for row in rows:
                path = os.path.join(args.views, row['path'])
                if not os.path.isfile(path):
                    lines.append(f'FAIL manifest {row["path"]}: missing')
                elif str(os.path.getsize(path)) != row['bytes']:
                    lines.append(f'FAIL manifest {row["path"]}: {os.path.getsize(path)} bytes, listed {row["bytes"]}')
                elif views_manifest.sha256(path) != row['sha256']:
                    lines.append(f'FAIL manifest {row["path"]}: sha256 differs from the manifest')
                else:
                    lines.append(f'PASS manifest {row["path"]}: {row["bytes"]} bytes, sha256 {row["sha256"][:12]}')
            results.append(lines)

        results += [job.result() for job in jobs]

    lines = [line for result in results for line in result]
    for line in lines:
        print(line)
    failed = [line for line in lines if line.startswith('FAIL')]
    passed = [line for line in lines if line.startswith('PASS')]
    verdict = 'PASS' if passed and not failed else 'FAIL'
    print(f'VIEWS {verdict}: {len(passed)} passed, {len(failed)} failed')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
