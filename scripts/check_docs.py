#!/usr/bin/env python3
# ============================================================================
# check_docs.py : every committed reStructuredText file parses cleanly
# ============================================================================
# Parses each .rst file that git tracks (or the files named) with docutils
# and fails on any message of warning level or above: a malformed table, a
# short title underline, an unknown role or directive, a broken reference.

import subprocess
import sys
from pathlib import Path

import docutils.frontend
import docutils.parsers.rst
import docutils.utils

QUIET = docutils.utils.Reporter.SEVERE_LEVEL + 1


def tracked():
    listing = subprocess.run(["git", "ls-files", "*.rst"], capture_output=True,
                             text=True, check=True)
    return [Path(name) for name in listing.stdout.split()]


def parse(path):
    settings = docutils.frontend.get_default_settings(docutils.parsers.rst.Parser)
    settings.report_level = QUIET
    settings.halt_level = QUIET
    settings.file_insertion_enabled = False
    settings.raw_enabled = False
    document = docutils.utils.new_document(str(path), settings)
    messages = []

    def observe(message):
        if message["level"] >= docutils.utils.Reporter.WARNING_LEVEL:
            messages.append(message.astext().split("\n")[0][:200])

    document.reporter.attach_observer(observe)
    docutils.parsers.rst.Parser().parse(path.read_text(encoding="utf-8"), document)
    return messages


def main():
    paths = [Path(name) for name in sys.argv[1:]] or tracked()
    if not paths:
        print("check_docs: FAIL, no .rst files found")
        return 1
    messages = [message for path in paths for message in parse(path)]
    for message in messages:
        print(f"check_docs: {message}")
    if messages:
        print(f"check_docs: FAIL, {len(messages)} messages in {len(paths)} files")
        return 1
    print(f"check_docs: PASS, {len(paths)} files parse with no warning")
    return 0


if __name__ == "__main__":
    sys.exit(main())
