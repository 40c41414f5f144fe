#!/usr/bin/env python3
# ==========================================================================
# handoff_manifest.py  sizes and SHA-256 of the hand-off files
# ==========================================================================

import hashlib
import os
import sys
from pathlib import Path

if len(sys.argv) < 3:
    print("usage: handoff_manifest.py MANIFEST FILE...")
    sys.exit(2)

manifest = Path(sys.argv[1])
files = [Path(name) for name in sys.argv[2:]]

# An old manifest must not stand beside an incomplete hand-off.
manifest.unlink(missing_ok=True)

# Every listed file present and not empty
missing = []
for file in files:
    if not file.is_file():
        missing.append(f"{file} missing")
    elif file.stat().st_size == 0:
        missing.append(f"{file} empty")
for line in missing:
    print(f"handoff: FAIL {line}")
if missing:
    print(f"handoff: FAIL {len(missing)} of {len(files)} listed files missing or empty, no manifest written")
    sys.exit(1)

# Sizes and digests
rows = []
for file in files:
    digest = hashlib.sha256()
    with file.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    name = os.path.relpath(file, manifest.parent)
    rows.append((digest.hexdigest(), file.stat().st_size, name))

width = max(len(str(size)) for _, size, _ in rows)
with manifest.open("w") as stream:
    stream.write(f"# sha256{' ' * 58}{'bytes'.rjust(width)}  file\n")
    for digest, size, name in rows:
        stream.write(f"{digest}  {str(size).rjust(width)}  {name}\n")

total = sum(size for _, size, _ in rows)
print(f"handoff: {len(rows)} files, {total} bytes, listed in {manifest}")
