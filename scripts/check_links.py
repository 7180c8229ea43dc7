#!/usr/bin/env python3
"""Checks that the links of the project's documents resolve.

Markdown files: every relative link and image names an existing file, and a section anchor after '#' names a
heading of that file. reStructuredText files: the parser reports nothing at warning level or above (an unknown
or duplicate reference target is an error there), every relative file that a reference or image names exists,
and a section anchor names a section of it. Links with a scheme (https:, mailto:) are not followed.

Prints one line a file, 'ok' or 'FAIL' with each broken link, and exits 1 when any file fails or none is given.
"""

import argparse
import io
import os
import re
import sys

import docutils.core
import docutils.nodes
import docutils.utils

MARKDOWN_LINK = re.compile(r"!?\[[^\]]*\]\(([^)\s]+)\)")
MARKDOWN_HEADING = re.compile(r"^#{1,6}\s+(.*?)\s*#*\s*$")
SCHEME = re.compile(r"^[a-z][a-z0-9+.-]*:", re.IGNORECASE)


def markdown_slug(heading):
    """The anchor that a Markdown renderer gives a heading: lower case, punctuation dropped, spaces to hyphens."""
    text = re.sub(r"[`*_]", "", heading).strip().lower()
    text = re.sub(r"[^\w\- ]", "", text)
    return text.replace(" ", "-")


def parse_rst(path):
    """The document tree of a reStructuredText file; raises docutils' SystemMessage at a warning or above."""
    with open(path, encoding="utf-8") as handle:
        source = handle.read()
    settings = {"halt_level": 2, "report_level": 5, "warning_stream": io.StringIO(),
                "file_insertion_enabled": False, "raw_enabled": False}
    return docutils.core.publish_doctree(source, source_path=path, settings_overrides=settings)


def anchors(path, cache):
    """The section anchors of a document, or None if it is neither Markdown nor reStructuredText."""
    if path not in cache:
        if path.endswith(".md"):
            with open(path, encoding="utf-8") as handle:
                found = {markdown_slug(m.group(1)) for m in map(MARKDOWN_HEADING.match, handle) if m}
        elif path.endswith(".rst"):
            tree = parse_rst(path)
            found = {ident for section in tree.findall(docutils.nodes.section) for ident in section["ids"]}
        else:
            found = None
        cache[path] = found
    return cache[path]


def check_target(document, target, cache):
    """A problem with one relative link target of a document, or None."""
    if SCHEME.match(target):
        return None
    name, _, anchor = target.partition("#")
    resolved = os.path.normpath(os.path.join(os.path.dirname(document), name)) if name else document
    if not os.path.exists(resolved):
        return f"{target}: no such file"
    if anchor:
        try:
            found = anchors(resolved, cache)
        except docutils.utils.SystemMessage as message:
            return f"{target}: the target does not parse ({message})"
        if found is None:
            return f"{target}: an anchor into a file that has no sections"
        if anchor not in found:
            return f"{target}: no section '{anchor}' in {name or document}"
    return None


def check_markdown(path, cache):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    targets = MARKDOWN_LINK.findall(text)
    problems = [p for p in (check_target(path, t, cache) for t in targets) if p]
    return len(targets), problems


def check_rst(path, cache):
    try:
        tree = parse_rst(path)
    except docutils.utils.SystemMessage as message:
        return 0, [f"parser: {message}"]
    targets = [node["refuri"] for node in tree.findall(docutils.nodes.reference) if "refuri" in node]
    targets += [node["uri"] for node in tree.findall(docutils.nodes.image)]
    internal = sum(1 for node in tree.findall(docutils.nodes.reference) if "refid" in node)
    problems = [p for p in (check_target(path, t, cache) for t in targets) if p]
    return len(targets) + internal, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="*", help="Markdown (.md) and reStructuredText (.rst) files")
    args = parser.parse_args()
    if not args.files:
        print("FAIL  no document given")
        return 1
    cache = {}
    failed = 0
    for path in args.files:
        if not os.path.isfile(path):
            print(f"FAIL  {path}: no such file")
            failed += 1
            continue
        if path.endswith(".md"):
            count, problems = check_markdown(path, cache)
        elif path.endswith(".rst"):
            count, problems = check_rst(path, cache)
        else:
            print(f"FAIL  {path}: neither Markdown nor reStructuredText")
            failed += 1
            continue
        if problems:
            failed += 1
            for problem in problems:
                print(f"FAIL  {path}: {problem}")
        else:
            print(f"ok    {path}: {count} link{'' if count == 1 else 's'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
