#!/usr/bin/env python3
# ============================================================================
# stage.py : rerun a flow stage only when its inputs' content changes
# ============================================================================
"""usage: stage.py NAME INPUT... -- COMMAND...

INPUT entries are files, folders or glob patterns. The stage is skipped when
the SHA-256 over the command and every input file's path and content matches
the stamp of its last successful run in build/stamps/.
"""

import glob
import hashlib
import os
import subprocess
import sys


def input_files(patterns):
    files = set()
    for pattern in patterns:
        matches = glob.glob(pattern, recursive=True) or [pattern]
        for match in matches:
            if os.path.isdir(match):
                for root, _, names in os.walk(match):
                    files.update(os.path.join(root, name) for name in names)
            elif os.path.isfile(match):
                files.add(match)
            else:
                sys.exit(f"stage: input {match} does not exist")
    return sorted(files)


def main():
    if "--" not in sys.argv:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    name, patterns = sys.argv[1], sys.argv[2:split]
    command = sys.argv[split + 1:]

    digest = hashlib.sha256(" ".join(command).encode())
    for path in input_files(patterns):
        digest.update(path.encode())
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp_path = os.path.join("build", "stamps", name + ".sha256")
    stamp = digest.hexdigest()

    if os.environ.get("FORCE") != "1" and os.path.exists(stamp_path):
        with open(stamp_path) as handle:
            if handle.read().strip() == stamp:
                print(f"{name}: inputs unchanged since its last run, skipped")
                return 0

    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    os.makedirs(os.path.dirname(stamp_path), exist_ok=True)
    with open(stamp_path, "w") as handle:
        handle.write(stamp + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
