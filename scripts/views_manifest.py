import argparse
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("manifest")
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()

rows = []
missing = []
for path in arguments.files:
    if not os.path.isfile(path):
        missing.append(f"{path} is missing")
        continue
    size = os.path.getsize(path)
    if size == 0:
        missing.append(f"{path} is empty")
        continue
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    rows.append((os.path.relpath(path, os.path.dirname(arguments.manifest)), size, digest.hexdigest()))

# A manifest is written only for a whole set, so that a stale one never stands for a broken build.
if os.path.exists(arguments.manifest):
    os.remove(arguments.manifest)
for problem in missing:
    print(f"FAIL views: {problem}")
if missing:
    sys.exit(1)

width = max(len(name) for name, _, _ in rows)
with open(arguments.manifest, "w") as manifest:
    manifest.write(f"{'file':<{width}}  {'bytes':>11}  sha256\n")
    for name, size, digest in rows:
        manifest.write(f"{name:<{width}}  {size:>11}  {digest}\n")
print(f"PASS views: {len(rows)} files in {arguments.manifest}")
