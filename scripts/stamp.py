#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py  Content hash of a stage's inputs for make
# ----------------------------------------------------------------------------
"""Write STAMP with the SHA-256 of the named files and words.

The stamp is rewritten only when the hash changes, so make redoes a stage
when the content of its inputs changes and not when only their dates do.
"""

import hashlib
import pathlib
import sys


def main(arguments):
    if len(arguments) < 2:
        sys.exit("usage: stamp.py STAMP INPUT... [--words WORD...]")
    stamp = pathlib.Path(arguments[0])
    inputs = arguments[1:]
    words = []
    if "--words" in inputs:
        at = inputs.index("--words")
        inputs, words = inputs[:at], inputs[at + 1:]

    digest = hashlib.sha256()
    lines = []
    for name in inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: input {name} is missing")
        file_hash = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{file_hash}  {name}")
    lines.append("words " + hashlib.sha256(" ".join(words).encode()).hexdigest())
    text = "\n".join(lines) + "\n"

    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main(sys.argv[1:])
