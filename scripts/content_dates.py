#!/usr/bin/env python3
"""Content dates: make a fresh checkout look as old as the build that it matches.

The flows decide what to redo by file dates (make and the flow's own rules), but a checkout
laid anew gives every file the date of the checkout, which would redo every stage of a kept
build folder. The Makefile calls this script before it reads any rule. For each file that git
tracks, the build folder's manifest holds its SHA-256 and the date it had when the manifest was
last written. A file whose content matches takes that date back; a changed or new file keeps
its own date, so that the stages that read it are redone. The manifest is then written again
with the dates as they now stand.

Usage: content_dates.py MANIFEST
"""

import hashlib
import json
import os
import subprocess
import sys
import tempfile


def tracked_files(root):
    result = subprocess.run(["git", "-C", root, "ls-files", "-z"], capture_output=True, check=True)
    return [name for name in result.stdout.decode().split("\0") if name]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    manifest_path = sys.argv[1]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        with open(manifest_path) as stream:
            manifest = json.load(stream)
    except FileNotFoundError:
        manifest = {}
    restored = 0
    current = {}
    for name in tracked_files(root):
        path = os.path.join(root, name)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        sha = digest(path)
        entry = manifest.get(name)
        if entry and entry[0] == sha and os.stat(path).st_mtime != entry[1]:
            os.utime(path, (entry[1], entry[1]))
            restored += 1
        current[name] = [sha, os.stat(path).st_mtime]
    os.makedirs(os.path.dirname(os.path.abspath(manifest_path)), exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=os.path.dirname(os.path.abspath(manifest_path)))
    with os.fdopen(handle, "w") as stream:
        json.dump(current, stream, sort_keys=True)
    os.replace(temporary, manifest_path)
    print(f"content dates: {restored} of {len(current)} tracked files took back their build's date")


if __name__ == "__main__":
    main()
