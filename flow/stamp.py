#!/usr/bin/env python3
# ============================================================================
# stamp.py  Content-hash stamp for flow stages
# ============================================================================

# The stamp file is rewritten only when the hash of the named files and
# words changes, so make reruns a stage on changed content and never on a
# touched date alone.

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE | =WORD]...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        if item.startswith("="):
            digest.update(b"word\0" + item[1:].encode() + b"\0")
            continue
        path = Path(item)
        if not path.is_file():
            sys.exit(f"stamp.py: input {item} does not exist")
        digest.update(b"file\0" + item.encode() + b"\0" + path.read_bytes() + b"\0")
    text = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
