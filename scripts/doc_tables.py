# ----------------------------------------------------------------------
# doc_tables.py   reStructuredText pieces for generated documents
# ----------------------------------------------------------------------

import hashlib
import os
import re
import sys
import textwrap

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


class SourceError(Exception):
    pass


def fail(generator, message):
    print(f"{generator}: {message}", file=sys.stderr)
    sys.exit(2)


def literal(text):
    return f"``{text}``" if text not in ("", "-") else "-"


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()[:12]


def paragraph(*sentences):
    """Sentences joined and wrapped as one paragraph, with the blank line after it."""
    # Spaces inside inline literals are held, so that no literal is split across lines
    text = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\0"), " ".join(sentences))
    lines = textwrap.wrap(text, width=96, break_long_words=False, break_on_hyphens=False)
    return [line.replace("\0", " ") for line in lines] + [""]


def title(text, mark="=", over=False):
    rule = mark * len(text)
    return ([rule] if over else []) + [text, rule, ""]


def simple_table(header, rows, wrap=None):
    """A simple table; empty cells become '-', since a blank first cell continues the row above.

    With wrap, the last column is wrapped at that width onto lines whose other cells are blank.
    """
    cells = [[str(cell) if str(cell).strip() else "-" for cell in row] for row in [header] + rows]
    for row in cells:
        if len(row) != len(header):
            raise SourceError(f"table row {row} has {len(row)} cells for {len(header)} columns")
    if wrap:
        wrapped = [cells[0]]
        for row in cells[1:]:
            held = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\0"), row[-1])
            lines = [line.replace("\0", " ") for line in
                     textwrap.wrap(held, width=wrap, break_long_words=False, break_on_hyphens=False)] or ["-"]
            wrapped.append(row[:-1] + [lines[0]])
            wrapped += [[""] * (len(row) - 1) + [line] for line in lines[1:]]
        cells = wrapped
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]


# ----------------------------------------------------------------------
# Plain-text reports of the project's checks
# ----------------------------------------------------------------------

def aligned_table(lines, start):
    """A header, a rule of dashes and rows up to the next blank line; returns rows and the next index."""
    if start + 1 >= len(lines) or not re.fullmatch(r"-+(  -+)*", lines[start + 1].strip()):
        raise SourceError(f"no table under '{lines[start].strip()}'")
    rule = lines[start + 1]
    spans = [match.span() for match in re.finditer(r"-+", rule)]

    def split(text):
        cells = []
        for index, (begin, end) in enumerate(spans):
            stop = spans[index + 1][0] if index + 1 < len(spans) else len(text)
            cells.append(text[begin:stop].strip())
        return cells

    header = split(lines[start])
    rows = []
    index = start + 2
    while index < len(lines) and lines[index].strip():
        text = lines[index]
        for begin, _ in spans[1:]:
            if begin <= len(text) and text[begin - 2:begin] != "  ":
                raise SourceError(f"a row does not line up with its header: {text.strip()}")
        rows.append(split(text))
        index += 1
    return header, rows, index


def section_lines(lines, heading, following):
    """The lines of a numbered section, up to the next heading of the list; fails if it is absent."""
    try:
        begin = lines.index(heading)
    except ValueError:
        raise SourceError(f"no section '{heading}'")
    end = len(lines)
    for other in following:
        if other in lines[begin + 1:]:
            end = min(end, lines.index(other, begin + 1))
    return lines[begin + 1:end]
