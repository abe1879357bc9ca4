#!/usr/bin/env python3
"""Give each tracked file back the date it had when its content was last seen.

A fresh checkout dates every file now, so make would redo every stage. Sources whose
content is unchanged since the last build get their recorded date back, and a stage
is then redone only when the content of one of its inputs has changed.
"""
import hashlib
import json
import os
import subprocess
import sys

record_path = os.path.join("build", "content_dates.json")

try:
    listed = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout
except (OSError, subprocess.CalledProcessError):
    sys.exit(0)

try:
    with open(record_path) as handle:
        record = json.load(handle)
except (OSError, ValueError):
    record = {}

changed = 0
for path in listed.decode().split("\0"):
    if not path or not os.path.isfile(path) or os.path.islink(path):
        continue
    with open(path, "rb") as handle:
        digest = hashlib.sha1(handle.read()).hexdigest()
    seen = record.get(path)
    if seen and seen[0] == digest:
        os.utime(path, (seen[1], seen[1]))
    else:
        record[path] = [digest, os.stat(path).st_mtime]
        changed += 1

os.makedirs("build", exist_ok=True)
with open(record_path + ".tmp", "w") as handle:
    json.dump(record, handle)
os.replace(record_path + ".tmp", record_path)
print(changed)
