#!/usr/bin/env python3
"""Content stamp for a flow stage

Writes the SHA-256 of the named files (and of earlier stamps among them) to
the stamp file, and leaves the stamp untouched when the digest is unchanged,
so make rebuilds a stage only when the content of its inputs changes.
"""
import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [INPUT ...]")
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        digest.update(name.encode() + b"\0")
        digest.update(path.read_bytes())
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
