#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# content_stamps.py : give make the content of the sources, not their dates
# -----------------------------------------------------------------------------
# make rebuilds a target when a prerequisite is newer. A checkout laid anew
# gives every file a new date, so a build folder kept from an earlier
# checkout would be rebuilt from the start although no input changed. This
# script keeps a manifest in the build folder with the SHA-256 and the date
# of every file that git tracks. A file whose content is the one recorded
# gets its recorded date back, so make sees it as old as the build that used
# it; a file whose content differs keeps its own date and is recorded anew,
# so every target that depends on it is rebuilt. Files that are not tracked
# (the build folder among them) are not touched.
#
# The Makefile runs it before make reads any date. A failure stops make,
# since a build judged on wrong dates is not a build of these sources.
#
#   content_stamps.py --manifest build/.content_stamps.json [--root .] [--quiet]
# -----------------------------------------------------------------------------
import argparse
import fcntl
import hashlib
import json
import os
import subprocess
import sys


def tracked_files(root):
    """Files that git tracks under root, relative to it."""
    out = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True,
                         capture_output=True).stdout
    return [name for name in out.decode().split("\0") if name]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def restamp(root, manifest_path):
    """Restore recorded dates; return counts (kept, restored, recorded)."""
    os.makedirs(os.path.dirname(os.path.abspath(manifest_path)), exist_ok=True)
    lock_path = manifest_path + ".lock"
    with open(lock_path, "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        manifest = {}
        if os.path.exists(manifest_path):
            with open(manifest_path) as handle:
                manifest = json.load(handle)
            if not isinstance(manifest, dict) or manifest.get("format") != 1:
                raise SystemExit(f"CONTENT-STAMPS-ERROR: {manifest_path} is not a manifest of format 1")
        files = manifest.get("files", {})
        kept = restored = recorded = 0
        for name in tracked_files(root):
            path = os.path.join(root, name)
            if os.path.islink(path) or not os.path.isfile(path):
                continue
            stat = os.stat(path)
            entry = files.get(name)
            if entry and entry["size"] == stat.st_size and entry["mtime_ns"] == stat.st_mtime_ns:
                kept += 1
                continue
            digest = sha256(path)
            if entry and entry["sha256"] == digest:
                os.utime(path, ns=(stat.st_atime_ns, entry["mtime_ns"]))
                restored += 1
            else:
                files[name] = {"sha256": digest, "size": stat.st_size, "mtime_ns": stat.st_mtime_ns}
                recorded += 1
        manifest = {"format": 1, "files": files}
        temporary = manifest_path + ".part"
        with open(temporary, "w") as handle:
            json.dump(manifest, handle, indent=0, sort_keys=True)
        os.replace(temporary, manifest_path)
    return kept, restored, recorded


def main():
    parser = argparse.ArgumentParser(description="Date the tracked sources by their content.")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()
    try:
        kept, restored, recorded = restamp(args.root, args.manifest)
    except (OSError, ValueError, subprocess.CalledProcessError, KeyError) as error:
        print(f"CONTENT-STAMPS-ERROR: {error}", file=sys.stderr)
        return 1
    if not args.quiet:
        print(f"content stamps: {kept} unchanged, {restored} dates restored, {recorded} recorded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
