#!/usr/bin/env python3
# ============================================================================
# eco_signoff_input.py : whether a sign-off run read this file
# ============================================================================
"""Exit 0 when the sign-off report exists and states the file's present
content among its inputs, else 1."""

import hashlib
import json
import sys


def main():
    report_path, file_path = sys.argv[1:3]
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError):
        return 1
    digest = hashlib.sha256(open(file_path, 'rb').read()).hexdigest()
    return 0 if report.get('inputs', {}).get(file_path) == digest else 1


if __name__ == '__main__':
    sys.exit(main())
