#!/usr/bin/env python3
"""Patched copy of the sources for an ECO: python3 scripts/eco_src.py ECO_DIR OUT_DIR"""
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "model", "tb", "tests", "sim", "designs", "doc"]


def main():
    eco_dir, out_dir = sys.argv[1], sys.argv[2]
    patches = sorted(glob.glob(os.path.join(eco_dir, "*.patch")))
    if not patches:
        sys.exit(f"eco_src: no patch in {eco_dir}")

    digest_path = os.path.join(out_dir, ".rtl_digest")
    try:
        with open(digest_path) as handle:
            old_digest = handle.read().strip()
        old_stat = os.stat(digest_path)
    except OSError:
        old_digest = None
        old_stat = None

    shutil.rmtree(out_dir, ignore_errors=True)
    os.makedirs(out_dir)
    for folder in COPIED:
        shutil.copytree(folder, os.path.join(out_dir, folder),
                        ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))

    for patch in patches:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-",
                                     "-d", out_dir], stdin=handle, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            sys.exit(f"eco_src: {patch} does not apply\n{result.stderr}")

    # The design files name the copy's sources from the project's root, as sign-off reads them
    prefix = out_dir.rstrip("/") + "/"

    def moved(path):
        return prefix + path if path.split("/")[0] in COPIED else path

    for design in glob.glob(os.path.join(out_dir, "designs", "*.json")):
        with open(design) as handle:
            config = json.load(handle)
        config["files"] = [moved(path) for path in config["files"]]
        config["inc"] = [moved(path) for path in config["inc"]]
        bench = config.get("bench")
        if bench:
            for key in ("files", "inc", "data"):
                bench[key] = [moved(path) for path in bench.get(key, [])]
        for key in ("spec", "model"):
            if config.get(key):
                config[key] = moved(config[key])
        with open(design, "w") as handle:
            json.dump(config, handle, indent=2)
            handle.write("\n")

    # The copy's bench reads the copy's case files
    bench = os.path.join(out_dir, "tb", "cpd_tb.sv")
    with open(bench) as handle:
        text = handle.read()
    if '"tests/cases/"' not in text:
        sys.exit(f"eco_src: {bench} names no case folder")
    with open(bench, "w") as handle:
        handle.write(text.replace('"tests/cases/"', f'"{prefix}tests/cases/"'))

    # Synthesis follows the RTL's content alone: the digest file keeps its date while the RTL is unchanged
    digest = hashlib.sha1()
    for path in sorted(glob.glob(os.path.join(out_dir, "rtl", "**", "*"), recursive=True)):
        if os.path.isfile(path):
            digest.update(os.path.relpath(path, out_dir).encode())
            with open(path, "rb") as handle:
                digest.update(handle.read())
    with open(digest_path, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    if old_digest == digest.hexdigest() and old_stat is not None:
        os.utime(digest_path, (old_stat.st_atime, old_stat.st_mtime))

    print(f"eco_src: {len(patches)} patches applied to {out_dir}")


if __name__ == "__main__":
    main()
