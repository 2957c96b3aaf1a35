#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_docs.py   reStructuredText parse of every document
# ----------------------------------------------------------------------

import argparse
import glob
import io
import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

parser = argparse.ArgumentParser(description="Fails on any docutils warning or error in the documents.")
parser.add_argument("files", nargs="*", help="documents to parse; by default every .rst in doc/ and runs/")
options = parser.parse_args()

try:
    from docutils import nodes
    from docutils.core import publish_doctree
except ImportError:
    print("check_docs: docutils is not installed, so no document was checked", file=sys.stderr)
    sys.exit(2)

files = options.files or sorted(glob.glob(os.path.join(ROOT, "doc", "*.rst")) +
                                glob.glob(os.path.join(ROOT, "runs", "*.rst")))
if not files:
    print("check_docs: no documents found", file=sys.stderr)
    sys.exit(2)

# Every message of level WARNING and above counts. Docutils keeps going
# after a malformed table and renders it as a quoted block, so the messages
# are collected from the tree rather than from the exit status.
problems = 0
for path in files:
    name = os.path.relpath(path, ROOT)
    try:
        with open(path, encoding="utf-8") as stream:
            source = stream.read()
    except OSError as error:
        print(f"{name}: {error.strerror}")
        problems += 1
        continue
    tree = publish_doctree(source, source_path=name,
                           settings_overrides={"report_level": 5, "halt_level": 5,
                                               "warning_stream": io.StringIO(),
                                               "file_insertion_enabled": False,
                                               "raw_enabled": False})
    messages = [message for message in tree.findall(nodes.system_message) if message["level"] >= 2]
    for message in messages:
        line = message.get("line", "?")
        text = message.children[0].astext() if message.children else ""
        print(f"{name}:{line}: {message['type']}: {text.splitlines()[0] if text else ''}")
    problems += len(messages)

print(f"check_docs: {len(files)} documents, {problems} problems")
sys.exit(1 if problems else 0)
