#!/usr/bin/env python3
"""Every pipe table of a Markdown file renders as a table with all of its rows.

Renders the file with markdown-it (CommonMark with the GitHub table extension, whose rule is that
the delimiter row has as many cells as the header) and holds each block of lines that start with
'|' to one rendered table of the same lines, and each of its rows to the header's cell count.
"""
import sys

from markdown_it import MarkdownIt


def cells(line):
    text = line.strip()
    if text.startswith("|"):
        text = text[1:]
    if text.endswith("|") and not text.endswith("\\|"):
        text = text[:-1]
    count, escaped, code = 1, False, False
    for character in text:
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character == "`":
            code = not code
        elif character == "|" and not code:
            count += 1
    return count


def main():
    if len(sys.argv) != 2:
        print("usage: readme_tables.py FILE", file=sys.stderr)
        return 2
    path = sys.argv[1]
    lines = open(path, encoding="utf-8").read().splitlines()
    blocks = []
    for number, line in enumerate(lines):
        if line.startswith("|"):
            if blocks and blocks[-1][1] == number:
                blocks[-1][1] = number + 1
            else:
                blocks.append([number, number + 1])
    if not blocks:
        print(f"error: {path}: no pipe table")
        return 1

    tokens = MarkdownIt("commonmark").enable("table").parse("\n".join(lines) + "\n")
    rendered = {}
    for index, token in enumerate(tokens):
        if token.type == "table_open":
            rows = 0
            for other in tokens[index + 1:]:
                if other.type == "table_close":
                    break
                if other.type == "tr_open":
                    rows += 1
            rendered[token.map[0]] = (token.map[1], rows)

    failed = 0
    for first, last in blocks:
        header = cells(lines[first])
        wrong = [first + offset + 1 for offset, line in enumerate(lines[first:last]) if cells(line) != header]
        table = rendered.get(first)
        if table is None:
            print(f"error: {path}:{first + 1}: table of {last - first} lines does not render as a table "
                  f"(header of {header} cells, delimiter row of {cells(lines[first + 1]) if last - first > 1 else 0})")
            failed += 1
        elif table[0] != last or table[1] != last - first - 1:
            print(f"error: {path}:{first + 1}: {last - first - 1} rows written, {table[1]} rendered")
            failed += 1
        elif wrong:
            print(f"error: {path}:{first + 1}: lines {wrong} have a cell count other than the header's {header}")
            failed += 1
        else:
            print(f"{path}:{first + 1}: table of {header} columns and {table[1]} rows renders")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
