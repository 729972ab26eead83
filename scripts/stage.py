#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

# Warnings that mean a constraint or a query named nothing.
FATAL = [
    re.compile(r"\[ERROR "),
    re.compile(r"\[WARNING STA-\d+\].* not found"),
    re.compile(r"\[WARNING STA-\d+\].*matches nothing"),
]


def digest(arguments):
    hasher = hashlib.sha256()
    hasher.update(" ".join(arguments.command).encode())
    for name in sorted(arguments.var):
        hasher.update(f"\0{name}={os.environ.get(name, '')}".encode())
    for section in arguments.section:
        path, names = section.split(":")
        wanted = names.split(",")
        current = None
        with open(path) as handle:
            for line in handle:
                heading = re.fullmatch(r"# ([A-Z][A-Z ]+)\n", line)
                if heading:
                    current = heading.group(1)
                if current in wanted:
                    hasher.update(line.encode())
    for path in arguments.input:
        hasher.update(f"\0{path}\0".encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--input", nargs="*", default=[], action="extend")
    parser.add_argument("--output", nargs="*", default=[], action="extend")
    parser.add_argument("--var", nargs="*", default=[], action="extend")
    parser.add_argument("--section", nargs="*", default=[], action="extend")
    if "--" not in sys.argv:
        sys.exit("stage: give the command after --")
    split = sys.argv.index("--")
    arguments = parser.parse_args(sys.argv[1:split])
    arguments.command = sys.argv[split + 1:]

    missing = [path for path in arguments.input if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{arguments.name}: missing input {' '.join(missing)}")

    os.makedirs(os.path.join(arguments.dir, "logs"), exist_ok=True)
    stamp = os.path.join(arguments.dir, arguments.name + ".hash")
    log = os.path.join(arguments.dir, "logs", arguments.name + ".log")
    wanted = digest(arguments)
    if os.path.isfile(stamp) and all(os.path.isfile(path) for path in arguments.output):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{arguments.name}: inputs unchanged, kept")
                return

    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"{arguments.name}: running, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(arguments.command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log) as handle:
        text = handle.read()
    faults = [line for line in text.splitlines() if any(pattern.search(line) for pattern in FATAL)]
    if result.returncode != 0 or faults:
        print("\n".join(text.splitlines()[-30:]))
        for line in faults[:20]:
            print(f"{arguments.name}: {line}")
        sys.exit(f"{arguments.name}: failed after {seconds:.0f} s (exit {result.returncode}, {len(faults)} fatal lines)")
    missing = [path for path in arguments.output if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{arguments.name}: did not write {' '.join(missing)}")

    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    with open(os.path.join(arguments.dir, "runtime.txt"), "a") as handle:
        handle.write(f"{arguments.name} {seconds:.0f}\n")
    print(f"{arguments.name}: done in {seconds:.0f} s")


if __name__ == "__main__":
    main()
