#!/usr/bin/env python3
# =============================================================================
# stage.py : run a flow stage when the content of its inputs changed
# =============================================================================

import argparse
import hashlib
import os
import subprocess
import sys
import time


# The stamp holds a SHA-256 of the command and of each input's path and
# content. Stamps of earlier stages are among the inputs, so a change reaches
# every later stage. A stamp is written only after its command succeeds.
def digest(command, inputs):
    total = hashlib.sha256()
    total.update(" ".join(command).encode())
    for path in sorted(set(inputs)):
        total.update(b"\0" + path.encode() + b"\0")
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
        else:
            total.update(b"<absent>")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--input", action="append", default=[])
    words = sys.argv[1:]
    if "--" not in words:
        parser.error("no command after --")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        parser.error("no command after --")

    wanted = digest(command, args.input)
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.stamp}: up to date")
                return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    started = time.time()
    result = subprocess.run(command)
    elapsed = time.time() - started

    # wall time of every run of a stage, kept beside its stamp
    stage = os.path.basename(args.stamp).removesuffix(".sha256")
    times = os.path.join(os.path.dirname(args.stamp) or ".", "stage_times.txt")
    with open(times, "a") as handle:
        ended = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime())
        handle.write(f"{stage:<10} {elapsed:9.0f} s  exit {result.returncode}  ended {ended} UTC\n")
    if result.returncode != 0:
        return result.returncode
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
