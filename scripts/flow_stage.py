#!/usr/bin/env python3
"""Run one flow stage unless the contents of its inputs have changed."""
import argparse
import hashlib
import pathlib
import subprocess
import sys


# The previous stage's key is part of this one, so a change redoes every later stage.
# The checkout's own path is left out, so that a build made in another
# checkout of the same files is taken as it is.
def key_of(previous, command, inputs):
    root = str(pathlib.Path.cwd())
    digest = hashlib.sha256()
    digest.update(previous.encode())
    digest.update(b"\0".join(word.replace(root, "<root>").encode() for word in command))
    for name in sorted(set(inputs)):
        path = pathlib.Path(name)
        digest.update(b"\0" + name.encode() + b"\0")
        digest.update(path.read_bytes() if path.is_file() else b"missing")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True, help="key file of this stage")
    parser.add_argument("--after", default="", help="key file of the previous stage")
    parser.add_argument("--result", required=True, help="file that the stage leaves")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command

    previous = ""
    if options.after:
        after = pathlib.Path(options.after)
        if not after.is_file():
            sys.exit(f"{options.after} is missing: run the previous stage first")
        previous = after.read_text().strip()

    stamp = pathlib.Path(options.stamp)
    key = key_of(previous, command, options.inputs)
    if stamp.is_file() and stamp.read_text().strip() == key and pathlib.Path(options.result).is_file():
        print(f"{stamp.stem}: inputs unchanged, {options.result} kept")
        return

    stamp.unlink(missing_ok=True)
    print(f"{stamp.stem}: running", " ".join(command), flush=True)
    if subprocess.run(command).returncode != 0:
        sys.exit(f"{stamp.stem}: failed")
    if not pathlib.Path(options.result).is_file():
        sys.exit(f"{stamp.stem}: {options.result} was not written")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(key + "\n")


if __name__ == "__main__":
    main()
