#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py : content stamp of a stage's inputs
# ----------------------------------------------------------------------------

import hashlib
import sys
from pathlib import Path


def main():
    target = Path(sys.argv[1])
    digest = hashlib.sha256()
    words = []
    for word in sys.argv[2:]:
        # @list stands for the list and every file that it names
        if word.startswith("@"):
            listing = Path(word[1:])
            words.append(str(listing))
            if listing.is_file():
                for line in listing.read_text().split():
                    words.append(str(listing.parent / line))
        else:
            words.append(word)
    for word in words:
        path = Path(word)
        digest.update(word.encode())
        if path.is_file():
            digest.update(path.read_bytes())
    line = digest.hexdigest() + "\n"

    # The stamp is rewritten only when the inputs' content changed, so make
    # redoes a stage for content and not for dates.
    if not target.exists() or target.read_text() != line:
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
