#!/usr/bin/env python3
import hashlib
import pathlib
import sys

USAGE = "usage: stamp.py KEY_FILE [--list FILE_LIST] [--text TEXT] FILE..."


def listed_files(path):
    names = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        for word in line.split():
            if word.startswith(("+", "-")):
                continue
            names.append(word)
    return names


def main(argv):
    if len(argv) < 2:
        sys.exit(USAGE)
    key_path = pathlib.Path(argv[0])
    digest = hashlib.sha256()
    words = iter(argv[1:])
    for word in words:
        if word == "--text":
            digest.update(b"text\0" + next(words).encode() + b"\0")
            continue
        names = [word]
        if word == "--list":
            listing = next(words)
            names = [listing] + listed_files(listing)
        for name in names:
            path = pathlib.Path(name)
            if not path.is_file():
                sys.exit(f"stamp.py: missing input {name}")
            digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    # The key file is rewritten only when the inputs differ, so its date moves only then.
    key = digest.hexdigest() + "\n"
    if key_path.is_file() and key_path.read_text() == key:
        return
    key_path.parent.mkdir(parents=True, exist_ok=True)
    key_path.write_text(key)
    print(f"stamp.py: {key_path} changed")


if __name__ == "__main__":
    main(sys.argv[1:])
