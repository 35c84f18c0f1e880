#!/usr/bin/env python3
"""Content stamp for make.

Usage: stamp.py STAMP INPUT...

Each INPUT is a file, whose content is hashed, or a NAME=VALUE setting. The
stamp is rewritten only when the list of hashes differs from the one it holds,
so a target that depends on the stamp is remade for new content and never for
a new date alone.
"""

import hashlib
import pathlib
import sys


def describe(item):
    path = pathlib.Path(item)
    if path.is_file():
        return f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {item}"
    if "=" in item and not path.exists():
        return f"setting  {item}"
    raise SystemExit(f"stamp.py: no such input: {item}")


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    stamp = pathlib.Path(sys.argv[1])
    text = "".join(describe(item) + "\n" for item in sys.argv[2:])
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp.py: {stamp} renewed")


if __name__ == "__main__":
    main()
