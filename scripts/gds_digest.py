#!/usr/bin/env python3
# ==========================================================================
# gds_digest.py  a GDS against the SHA-256 committed for its level
# ==========================================================================

# gds_digest.py DIGEST_FILE GDS: the digest file holds one SHA-256 in hex on
# a line of its own, and comment lines starting with '#'. The GDS passes
# only when its SHA-256 is that one.

import hashlib
import re
import sys

DIGEST = re.compile(r"^[0-9a-f]{64}$")


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: gds_digest.py DIGEST_FILE GDS")
    digest_file, gds = sys.argv[1:]

    try:
        with open(digest_file) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        fail(f"no digest to compare with: {error}")
    entries = [line for line in lines if line and not line.startswith("#")]
    if len(entries) != 1 or not DIGEST.match(entries[0].lower()):
        fail(f"{digest_file} holds {len(entries)} lines besides comments, not one SHA-256 in hex")
    expected = entries[0].lower()

    digest = hashlib.sha256()
    try:
        with open(gds, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"the GDS cannot be read: {error}")
    found = digest.hexdigest()

    print(f"GDS     {gds}")
    print(f"SHA-256 {found}")
    print(f"wanted  {expected} ({digest_file})")
    if found != expected:
        fail("the GDS is not the one whose digest is committed")
    print("PASS  the GDS is the one whose digest is committed")


if __name__ == "__main__":
    main()
