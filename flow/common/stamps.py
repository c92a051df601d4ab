import argparse
import hashlib
import json
import os
import stat
import sys
import time

SUFFIX = '.stamp'
CHUNK = 1 << 20
STEP_NS = 1_000_000

# a cached hash is trusted only for a file last changed this long before it was read,
# because a write in the same tick of the kernel's clock can keep size, mtime and ctime
SETTLED_SECONDS = 2.0


class StampError(Exception):
    pass


class Unsettled(StampError):
    pass


def relative(path):
    full = os.path.abspath(path)
    root = os.getcwd()
    if full.startswith(root + os.sep):
        return full[len(root) + 1:]
    return full


def signature(status):
    return [status.st_dev, status.st_ino, status.st_size, status.st_mtime_ns, status.st_ctime_ns]


def write_atomic(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    temporary = f'{path}.{os.getpid()}.tmp'
    with open(temporary, 'w') as file:
        file.write(text)
    os.replace(temporary, path)


class Hashes:
    def __init__(self, path):
        self.path = path
        self.known = {}
        self.used = {}
        try:
            with open(path) as file:
                entries = json.load(file)
            for name, (key, value) in entries.items():
                self.known[name] = (list(key), str(value))
        except (OSError, ValueError, TypeError, AttributeError):
            self.known = {}

    def digest(self, path):
        try:
            before = os.stat(path)
        except FileNotFoundError:
            return None
        except OSError as error:
            raise StampError(f'{path}: {error.strerror}')
        if not stat.S_ISREG(before.st_mode):
            raise StampError(f'{path} is not a regular file')
        key = signature(before)
        entry = self.used.get(path) or self.known.get(path)
        if entry and entry[0] == key:
            self.used[path] = entry
            return entry[1]

        started = time.time()
        try:
            digest = hashlib.sha256()
            with open(path, 'rb') as file:
                while block := file.read(CHUNK):
                    digest.update(block)
            value = digest.hexdigest()
            after = os.stat(path)
        except OSError as error:
            raise StampError(f'{path}: {error.strerror}')
        if signature(after) != key:
            raise Unsettled(f'{path} changed while it was read')
        if started - after.st_ctime_ns / 1e9 > SETTLED_SECONDS:
            self.used[path] = (key, value)
        return value

    # a file whose date is set here is cached at once, because any later write moves its
    # mtime to the present, away from the value set
    def set_mtime(self, path, mtime_ns, value):
        os.utime(path, ns=(os.stat(path).st_atime_ns, mtime_ns))
        if mtime_ns / 1e9 < time.time() - SETTLED_SECONDS:
            self.used[path] = (signature(os.stat(path)), value)

    def save(self, keep_known):
        entries = dict(self.known) if keep_known else {}
        entries.update(self.used)
        write_atomic(self.path, json.dumps(entries, sort_keys=True))


def read_stamp(path, target):
    try:
        with open(path) as file:
            stamp = json.load(file)
    except (OSError, ValueError):
        return None
    if not isinstance(stamp, dict):
        return None
    for part in ('inputs', 'outputs'):
        files = stamp.get(part)
        if not isinstance(files, dict):
            return None
        for name, value in files.items():
            if not isinstance(value, str) or len(value) != 64:
                return None
    if target not in stamp['outputs']:
        return None
    return stamp


def stale_reason(stamp, hashes):
    if stamp is None:
        return 'stamp unreadable'
    for part, verb in (('inputs', 'changed'), ('outputs', 'changed since it was built')):
        for path, value in stamp[part].items():
            try:
                current = hashes.digest(path)
            except Unsettled as error:
                return str(error)
            if current is None:
                return f'{path} missing'
            if current != value:
                return f'{path} {verb}'
    return None


def restore(build):
    folder = os.path.join(build, 'stamps')
    stamps = {}
    for directory, _, names in os.walk(folder):
        for name in names:
            if name.endswith(SUFFIX):
                path = os.path.join(directory, name)
                target = os.path.relpath(path, folder)[:-len(SUFFIX)]
                stamps[target] = read_stamp(path, target)
    if not stamps:
        return

    # dependency order, through every file a stamped recipe writes
    owner = {}
    for target, stamp in stamps.items():
        owner[target] = target
        for output in (stamp or {}).get('outputs', {}):
            owner.setdefault(output, target)
    order = []
    visited = set()

    def visit(target):
        if target in visited:
            return
        visited.add(target)
        for path in (stamps[target] or {}).get('inputs', {}):
            upstream = owner.get(path)
            if upstream is not None and upstream != target:
                visit(upstream)
        order.append(target)

    for target in sorted(stamps):
        visit(target)

    hashes = Hashes(os.path.join(folder, 'hashes.json'))
    present = current = 0
    for target in order:
        if not os.path.isfile(target):
            continue
        present += 1
        stamp = stamps[target]
        reason = stale_reason(stamp, hashes)
        if reason is not None:
            print(f'stamps: {target} is out of date ({reason})', file=sys.stderr)
            os.utime(target, ns=(os.stat(target).st_atime_ns, 0))
            continue
        current += 1
        newest = max((os.stat(path).st_mtime_ns for path in stamp['inputs']), default=None)
        if newest is None:
            continue
        for path, value in stamp['outputs'].items():
            if os.stat(path).st_mtime_ns <= newest:
                hashes.set_mtime(path, newest + STEP_NS, value)
    hashes.save(keep_known=False)
    print(f'stamps: {current} of {present} targets match their inputs', file=sys.stderr)


def record(build, target, prerequisites, outputs, start, threads):
    end = time.time()
    name = relative(target)
    if os.path.isabs(name):
        raise StampError(f'{target} lies outside the checkout')
    folder = os.path.join(build, 'stamps')
    hashes = Hashes(os.path.join(folder, 'hashes.json'))

    inputs = {}
    for path in prerequisites:
        value = hashes.digest(relative(path))
        if value is None:
            raise StampError(f'{path} is missing')
        inputs[relative(path)] = value
    written = {}
    for path in [target] + outputs:
        value = hashes.digest(relative(path))
        if value is None:
            raise StampError(f'{path} was not written')
        written[relative(path)] = value

    stamp = {'inputs': inputs, 'outputs': written}
    write_atomic(os.path.join(folder, name + SUFFIX), json.dumps(stamp, indent=1, sort_keys=True) + '\n')
    hashes.save(keep_known=True)
    log_time(build, name, start, end, threads)


def log_time(build, name, start, end, threads):
    def clock(seconds):
        return time.strftime('%Y-%m-%d %H:%M:%S', time.localtime(seconds))

    line = f'{name}\t{clock(start)}\t{clock(end)}\t{end - start:.1f}\t{threads}\n'
    path = os.path.join(build, 'stage_times.tsv')
    try:
        descriptor = os.open(path, os.O_WRONLY | os.O_CREAT | os.O_EXCL | os.O_APPEND, 0o644)
        line = 'target\tstart\tend\tseconds\tthreads\n' + line
    except FileExistsError:
        descriptor = os.open(path, os.O_WRONLY | os.O_APPEND)
    try:
        os.write(descriptor, line.encode())
    finally:
        os.close(descriptor)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    restoring = commands.add_parser('restore')
    restoring.add_argument('build')
    recording = commands.add_parser('record')
    recording.add_argument('build')
    recording.add_argument('--start', type=float, required=True)
    recording.add_argument('--threads', required=True)
    recording.add_argument('--output', action='append', default=[])
    recording.add_argument('target')
    recording.add_argument('prerequisites', nargs='*')
    arguments = parser.parse_args()

    try:
        if arguments.command == 'restore':
            restore(arguments.build)
        else:
            record(arguments.build, arguments.target, arguments.prerequisites, arguments.output,
                   arguments.start, arguments.threads)
    except StampError as error:
        print(f'stamps: {error}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
