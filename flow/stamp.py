#!/usr/bin/env python3
"""Content stamp for a flow stage

Writes the SHA-256 of the named files (and of earlier stamps among them) to
the stamp file, and leaves the stamp untouched when the digest is unchanged,
so make rebuilds a stage only when the content of its inputs changes.
An input written FILE#Section counts only the lines under the comment
header "# Section" of that file, up to the next header.
"""
import hashlib
import pathlib
import sys


def section_text(text, section, file_name):
    lines = text.splitlines()
    header = f"# {section}"
    if header not in lines:
        sys.exit(f"stamp.py: no section {section} in {file_name}")
    start = lines.index(header)
    end = start + 1
    while end < len(lines) and not (lines[end].startswith("# ") and end > 0 and lines[end - 1] == ""):
        end += 1
    return "\n".join(lines[start:end])


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [INPUT ...]")
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        file_name, _, section = name.partition("#")
        path = pathlib.Path(file_name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {file_name}")
        content = path.read_bytes()
        if section:
            content = section_text(content.decode(), section, file_name).encode()
        digest.update(name.encode() + b"\0")
        digest.update(content)
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
