# Hand-off folder against its manifest
import hashlib
import os
import re
import sys

folder = sys.argv[1]
manifest = os.path.join(folder, "MANIFEST")
failures = []
commits = []
trees = []
changed = 0
listed = {}

if not os.path.isfile(manifest):
    print(f"FAIL {manifest} does not exist")
    sys.exit(1)
with open(manifest) as stream:
    for number, line in enumerate(stream, 1):
        line = line.rstrip("\n")
        words = line.split()
        if not words or line.startswith("#"):
            continue
        kind = words[0]
        if kind == "commit" and len(words) == 2 and re.fullmatch(r"[0-9a-f]{40}", words[1]):
            commits.append(words[1])
        elif kind == "tree" and len(words) == 2 and words[1] in ("clean", "dirty"):
            trees.append(words[1])
        elif kind == "changed" and len(words) >= 3:
            changed += 1
        elif kind in ("differs", "stale", "note") and len(words) >= 3:
            pass
        elif kind == "file" and len(words) == 6:
            path, size, digest, commit, state = words[1:]
            if path in listed:
                failures.append(f"{path} is listed twice")
            if os.path.isabs(path) or ".." in path.split("/") or path == "MANIFEST":
                failures.append(f"line {number}: {path} is not a file inside the folder")
            if not size.isdigit() or not re.fullmatch(r"[0-9a-f]{64}", digest):
                failures.append(f"line {number}: size or checksum not read: {line}")
            if state not in ("committed", "modified", "unknown"):
                failures.append(f"line {number}: state {state} not read")
            listed[path] = (size, digest, commit)
        else:
            print(f"FAIL {manifest} line {number} not read: {line}")
            sys.exit(1)

if len(commits) != 1 or len(trees) != 1:
    failures.append(f"{len(commits)} commit lines and {len(trees)} tree lines, one of each expected")
elif (trees[0] == "clean") != (changed == 0):
    failures.append(f"tree {trees[0]} with {changed} changed files")
if not listed:
    failures.append("no files listed")

for path, (size, digest, commit) in sorted(listed.items()):
    full = os.path.join(folder, path)
    if commits and commit != commits[0]:
        failures.append(f"{path}: commit {commit}, the manifest's is {commits[0]}")
    if not os.path.isfile(full):
        failures.append(f"{path}: listed, not in the folder")
        continue
    if os.path.getsize(full) != int(size):
        failures.append(f"{path}: {os.path.getsize(full)} bytes, listed with {size}")
        continue
    hasher = hashlib.sha256()
    with open(full, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    if hasher.hexdigest() != digest:
        failures.append(f"{path}: checksum {hasher.hexdigest()}, listed with {digest}")

for directory, names, files in os.walk(folder):
    for name in names + files:
        path = os.path.relpath(os.path.join(directory, name), folder)
        if os.path.islink(os.path.join(folder, path)):
            failures.append(f"{path}: a link, not a file")
        elif name in files and path != "MANIFEST" and path not in listed:
            failures.append(f"{path}: in the folder, not listed")

for failure in failures:
    print(f"  {failure}")
if failures:
    print(f"FAIL {manifest}: {len(failures)} differences from the folder")
    sys.exit(1)
print(f"PASS {manifest}: {len(listed)} files, sizes and checksums match, nothing unlisted in {folder}")
